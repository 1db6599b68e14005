# ============================================================================
# sim.mk : testbench build and runs, Verilator and Poppy
# ============================================================================

SIM_DIR      ?= build/bench
SIM_THREADS  ?= 3
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

SIM_RTL_DIR  ?= rtl
SIM_RTL      := $(SIM_RTL_DIR)/ceq_pkg.sv $(filter-out $(SIM_RTL_DIR)/ceq_pkg.sv,$(sort $(wildcard $(SIM_RTL_DIR)/*.sv)))
SIM_MACROS   := $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v
SIM_CELLS    := tb/sg13g2_slgcp_1.v
SIM_BENCH    := $(filter-out tb/ceq_reset_tb.sv tb/ceq_scan_tb.sv,$(sort $(wildcard tb/*.sv)))
SIM_BINARY   := $(SIM_DIR)/obj/Vceq_tb
SIM_SEED     ?= 1

# ---------------------------------------------------------------- vectors
.PHONY: cases
cases:
	python3 model/gen_cases.py

# ---------------------------------------------------------------- Verilator
$(SIM_BINARY): $(SIM_RTL) $(SIM_BENCH) $(SIM_CELLS)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	  --top-module ceq_tb --timescale 1ns/1ps -j $(SIM_THREADS) --output-split 4000 \
	  --Mdir $(SIM_DIR)/obj -o Vceq_tb \
	  $(SIM_RTL) $(SIM_MACROS) $(SIM_CELLS) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || (tail -40 $(SIM_DIR)/build.log; exit 1)

.PHONY: bench-build
bench-build: $(SIM_BINARY)

# Every run of design.json, each checked for BENCH PASS on its last line
.PHONY: bench
bench: $(SIM_BINARY)
	mkdir -p $(SIM_DIR)/logs
	python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]' \
	  > $(SIM_DIR)/runs.txt
	@period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	  start=$$(date +%s.%N); \
	  timeout 120 $(SIM_BINARY) $$args +period_ns=$$period > $(SIM_DIR)/logs/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v '^- ' $(SIM_DIR)/logs/$$name.log | tail -1); \
	  printf '%-24s %6.1f s  %s\n' "$$name" "$$seconds" "$$verdict" | cut -c1-160; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done < $(SIM_DIR)/runs.txt; \
	echo "$$failed runs failed"; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------- Poppy
# Four-state run: no control output may be unknown after reset
$(SIM_DIR)/reset.f: $(SIM_RTL) tb/ceq_reset_tb.sv
	mkdir -p $(SIM_DIR)
	printf '%s\n' +define+FUNCTIONAL $(SIM_RTL) $(SIM_MACROS) $(SIM_CELLS) tb/ceq_reset_tb.sv > $@

.PHONY: reset-check
reset-check: $(SIM_DIR)/reset.f
	poppy sim -f $(SIM_DIR)/reset.f --top ceq_reset_tb --seed $(SIM_SEED) > $(SIM_DIR)/reset.log 2>&1 \
	  || (tail -20 $(SIM_DIR)/reset.log; exit 1)
	tail -1 $(SIM_DIR)/reset.log

# ---------------------------------------------------------------- scan shift
# Chains traced in the netlist, then shifted in four states from X with hclk
# in phase, late and early
SCAN_NETLIST   ?= build/flow/final.v
SCAN_DIR       ?= build/scan
SCAN_THREADS   ?= 2
SCAN_TIMEOUT   ?= 900
SCAN_HCLK_LAGS ?= 0 8 -8
SCAN_CELLS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: scan-check
scan-check:
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/scan_hclk*.log
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) $(SCAN_DIR)/scan_chains.svh \
	  $(SCAN_CELLS)/sg13g2_stdcell.v $(SIM_MACROS) > $(SCAN_DIR)/chains.log 2>&1; \
	status=$$?; cat $(SCAN_DIR)/chains.log; \
	[ $$status -eq 0 ] || { echo "SCAN FAIL"; exit 1; }
	@printf '%s\n' +define+FUNCTIONAL +incdir+$(SCAN_DIR) $(SCAN_CELLS)/sg13g2_udp.v $(SCAN_CELLS)/sg13g2_stdcell.v \
	  $(SIM_MACROS) $(SCAN_NETLIST) tb/ceq_scan_tb.sv > $(SCAN_DIR)/scan.f
	@failed=0; runs=0; \
	for lag in $(SCAN_HCLK_LAGS); do \
	  runs=$$((runs + 1)); \
	  log=$(SCAN_DIR)/scan_hclk$$lag.log; \
	  timeout $(SCAN_TIMEOUT) poppy sim -f $(SCAN_DIR)/scan.f --top ceq_scan_tb --seed $(SIM_SEED) -nospecify \
	    --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) +hclk_lag_ns=$$lag > $$log 2>&1; \
	  status=$$?; sed -n '/^chain  length/,/^shifted /p' $$log; \
	  if [ $$status -ne 0 ] || ! grep -qx 'SCAN PASS' $$log || grep -q 'SCAN FAIL' $$log; then \
	    sed '/^chain  length/,/^shifted /d; /^SCAN FAIL$$/d' $$log | tail -10; \
	    echo "simulator exit $$status"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -eq 0 ] && [ $$runs -gt 0 ]; then echo "SCAN PASS"; else echo "SCAN FAIL"; exit 1; fi
