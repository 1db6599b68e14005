# ============================================================================
# probe.mk : slot timeline probe at chosen spacings and lane counts
# ============================================================================

PROBE_LANES   ?= 14
PROBE_DIR     ?= build/probe_slot$(if $(filter-out 14,$(PROBE_LANES)),_lanes$(PROBE_LANES))
PROBE_RTL_DIR ?= rtl
PROBE_THREADS ?= 3
PROBE_GAP     ?= 20
PROBE_SLOTS   ?= 2
PROBE_GAPS    ?= 20 90 99 400

PROBE_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PROBE_RTL     := $(PROBE_RTL_DIR)/ceq_pkg.sv \
                 $(filter-out $(PROBE_RTL_DIR)/ceq_pkg.sv,$(sort $(wildcard $(PROBE_RTL_DIR)/*.sv)))
PROBE_MACROS  := $(PROBE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(PROBE_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(PROBE_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                 $(PROBE_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v
PROBE_CELLS   := tb/sg13g2_slgcp_1.v
PROBE_BENCH   := tests/slot_probe_tb.sv tb/ceq_tb_source.sv tb/ceq_tb_ahb.sv
PROBE_BINARY  := $(PROBE_DIR)/obj/Vslot_probe_tb

# ---------------------------------------------------------------- Verilator
$(PROBE_BINARY): $(PROBE_RTL) $(PROBE_BENCH) $(PROBE_CELLS)
	mkdir -p $(PROBE_DIR)
	verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	  --top-module slot_probe_tb --timescale 1ns/1ps -j $(PROBE_THREADS) --output-split 4000 \
	  -GLANES=$(PROBE_LANES) --Mdir $(PROBE_DIR)/obj -o Vslot_probe_tb \
	  $(PROBE_RTL) $(PROBE_MACROS) $(PROBE_CELLS) $(PROBE_BENCH) > $(PROBE_DIR)/build.log 2>&1 \
	  || (tail -40 $(PROBE_DIR)/build.log; exit 1)

.PHONY: probe-build
probe-build: $(PROBE_BINARY)

# ---------------------------------------------------------------- runs
# One spacing, or each of PROBE_GAPS with the verdict line of each
.PHONY: probe
probe: $(PROBE_BINARY)
	mkdir -p $(PROBE_DIR)/logs
	$(PROBE_BINARY) +gap=$(PROBE_GAP) +slots=$(PROBE_SLOTS) > $(PROBE_DIR)/logs/gap$(PROBE_GAP).log 2>&1
	grep -v '^- ' $(PROBE_DIR)/logs/gap$(PROBE_GAP).log
	grep -q '^PROBE PASS' $(PROBE_DIR)/logs/gap$(PROBE_GAP).log

.PHONY: probe-sweep
probe-sweep: $(PROBE_BINARY)
	mkdir -p $(PROBE_DIR)/logs
	@failed=0; for gap in $(PROBE_GAPS); do \
	  $(PROBE_BINARY) +gap=$$gap +slots=$(PROBE_SLOTS) > $(PROBE_DIR)/logs/gap$$gap.log 2>&1; \
	  grep '^PROBE' $(PROBE_DIR)/logs/gap$$gap.log || echo "PROBE FAIL: gap $$gap, no verdict"; \
	  grep -q '^PROBE PASS' $(PROBE_DIR)/logs/gap$$gap.log || failed=1; \
	done; exit $$failed

# ---------------------------------------------------------------- lane counts
# The probe built at each of PROBE_LANE_COUNTS in its own folder and run at
# each of PROBE_LANE_GAPS, with both scrambling codes written. Every run must
# print PROBE PASS.
PROBE_LANES_DIR    ?= build/probe_lanes
PROBE_LANE_COUNTS  ?= 6 8 10 12
PROBE_LANE_GAPS    ?= 20.18 40
PROBE_LANE_SLOTS   ?= 3
PROBE_SCRAM0       ?= 2d0a7
PROBE_SCRAM1       ?= 11f35
PROBE_LANE_BINARIES := $(foreach lanes,$(PROBE_LANE_COUNTS),$(PROBE_LANES_DIR)/lanes$(lanes)/obj/Vslot_probe_tb)

$(PROBE_LANES_DIR)/lanes%/obj/Vslot_probe_tb: $(PROBE_RTL) $(PROBE_BENCH) $(PROBE_CELLS)
	mkdir -p $(PROBE_LANES_DIR)/lanes$*
	verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	  --top-module slot_probe_tb --timescale 1ns/1ps -j $(PROBE_THREADS) --output-split 4000 \
	  -GLANES=$* --Mdir $(PROBE_LANES_DIR)/lanes$*/obj -o Vslot_probe_tb \
	  $(PROBE_RTL) $(PROBE_MACROS) $(PROBE_CELLS) $(PROBE_BENCH) > $(PROBE_LANES_DIR)/lanes$*/build.log 2>&1 \
	  || (tail -40 $(PROBE_LANES_DIR)/lanes$*/build.log; exit 1)

.PHONY: probe-lanes
probe-lanes: $(PROBE_LANE_BINARIES)
	@failed=0; for lanes in $(PROBE_LANE_COUNTS); do \
	  mkdir -p $(PROBE_LANES_DIR)/lanes$$lanes/logs; \
	  for gap in $(PROBE_LANE_GAPS); do \
	    log=$(PROBE_LANES_DIR)/lanes$$lanes/logs/gap$$gap.log; \
	    $(PROBE_LANES_DIR)/lanes$$lanes/obj/Vslot_probe_tb +gap=$$gap +slots=$(PROBE_LANE_SLOTS) \
	      +scram0=$(PROBE_SCRAM0) +scram1=$(PROBE_SCRAM1) > $$log 2>&1; \
	    grep -q '^PROBE' $$log || echo "PROBE FAIL: gap $$gap, no verdict" >> $$log; \
	    grep '^PROBE' $$log | sed "s/^PROBE \([A-Z]*\):/PROBE \1: $$lanes lanes,/"; \
	    grep -q '^PROBE PASS' $$log || failed=1; \
	  done; \
	done; exit $$failed

# ---------------------------------------------------------------- random ports
# tests/random_ports_tb.sv over RANDOM_SEEDS seeds: how often random port
# traffic moves a sample of the registers listed as retimed. Each seed must
# print its RANDOM line; the last line counts the seeds that moved lane 0's
# control register.
RANDOM_DIR    ?= build/probe_random
RANDOM_SEEDS  ?= 64
RANDOM_BINARY := $(RANDOM_DIR)/obj/Vrandom_ports_tb

$(RANDOM_BINARY): $(PROBE_RTL) tests/random_ports_tb.sv $(PROBE_CELLS)
	mkdir -p $(RANDOM_DIR)
	verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	  --top-module random_ports_tb --timescale 1ns/1ps -j $(PROBE_THREADS) \
	  --Mdir $(RANDOM_DIR)/obj -o Vrandom_ports_tb \
	  $(PROBE_RTL) $(PROBE_MACROS) $(PROBE_CELLS) tests/random_ports_tb.sv > $(RANDOM_DIR)/build.log 2>&1 \
	  || (tail -40 $(RANDOM_DIR)/build.log; exit 1)

.PHONY: probe-random
probe-random: $(RANDOM_BINARY)
	mkdir -p $(RANDOM_DIR)/logs
	@failed=0; for seed in $$(seq 1 $(RANDOM_SEEDS)); do \
	  $(RANDOM_BINARY) +seed=$$seed +verilator+seed+$$seed +verilator+error+limit+1000000000 \
	    > $(RANDOM_DIR)/logs/seed$$seed.log 2>&1; \
	  grep -q '^RANDOM seed' $(RANDOM_DIR)/logs/seed$$seed.log || { echo "RANDOM FAIL: seed $$seed, no count line"; failed=1; }; \
	done; \
	cat $(RANDOM_DIR)/logs/seed*.log | grep '^RANDOM seed' | sort -k3 -n > $(RANDOM_DIR)/counts.txt; \
	moved=$$(awk '{ for (i = 1; i <= NF; i++) if ($$i == "ctl_q") { v = $$(i + 1); sub(",", "", v); if (v + 0 > 0) n++ } } END { print n + 0 }' $(RANDOM_DIR)/counts.txt); \
	echo "RANDOM $$moved of $(RANDOM_SEEDS) seeds moved lane 0's ctl_q"; exit $$failed

# ---------------------------------------------------------------- ENABLE cleared
# tests/enable_probe_tb.sv: the control run, then ENABLE cleared at each of
# ENABLE_CLEARS clk cycles into the solve of slot 14 (products 0, 7 and 15,
# the output stage, and after the solve ends) and set again ENABLE_OFF cycles
# later. The set made active is compared with the model's set from
# tests/enable_probe_ref.py. Every run must print PROBE PASS.
ENABLE_DIR    ?= build/probe_enable
ENABLE_CLEARS ?= 2000 49000 96000 98000 100000
ENABLE_OFF    ?= 2000
ENABLE_BINARY := $(ENABLE_DIR)/obj/Venable_probe_tb

$(ENABLE_BINARY): $(PROBE_RTL) tests/enable_probe_tb.sv tb/ceq_tb_source.sv tb/ceq_tb_ahb.sv $(PROBE_CELLS)
	mkdir -p $(ENABLE_DIR)
	verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	  --top-module enable_probe_tb --timescale 1ns/1ps -j $(PROBE_THREADS) --output-split 4000 \
	  --Mdir $(ENABLE_DIR)/obj -o Venable_probe_tb \
	  $(PROBE_RTL) $(PROBE_MACROS) $(PROBE_CELLS) tests/enable_probe_tb.sv tb/ceq_tb_source.sv tb/ceq_tb_ahb.sv \
	  > $(ENABLE_DIR)/build.log 2>&1 || (tail -40 $(ENABLE_DIR)/build.log; exit 1)

.PHONY: probe-enable
probe-enable: $(ENABLE_BINARY)
	mkdir -p $(ENABLE_DIR)/logs
	@failed=0; for clear in control $(ENABLE_CLEARS); do \
	  log=$(ENABLE_DIR)/logs/$$clear.log; \
	  args="+scram0=$(PROBE_SCRAM0) +scram1=$(PROBE_SCRAM1) +off=$(ENABLE_OFF) +verilator+error+limit+1000000"; \
	  args="$$args +dump=$(ENABLE_DIR)/logs/$$clear +model=tests/enable_probe_ref.py"; \
	  if [ $$clear != control ]; then args="$$args +clear=$$clear"; fi; \
	  $(ENABLE_BINARY) $$args > $$log 2>&1; \
	  grep -q '^PROBE' $$log || echo "PROBE FAIL: $$clear, no verdict" >> $$log; \
	  grep '^PROBE' $$log; \
	  grep -q '^PROBE PASS' $$log || failed=1; \
	done; exit $$failed
