# ============================================================================
# Makefile : ceq synthesis and layout through placement
# ============================================================================

.DEFAULT_GOAL := all

include $(sort $(wildcard tools/*.mk))

BUILD             := build/flow
export FLOW_BUILD := $(BUILD)
export FLOW_HOME  ?= /opt/orfs/flow

RTL      := rtl/ceq_pkg.sv $(filter-out rtl/ceq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC      := $(sort $(wildcard constraints/*.sdc))
SETTINGS := flow/settings.tcl flow/libraries.tcl

.PHONY: all synth floorplan macros pins pdn scan place picture picture-routed early check-floorplan clean-flow FORCE

all: place picture check-floorplan

# ---------------------------------------------------------------- content stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns on content and not on file dates.
define stamp
	@mkdir -p $(BUILD)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl)

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v flow/floorplan.tcl $(SETTINGS) $(SDC))

$(BUILD)/macros.stamp: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,$(BUILD)/1_floorplan.def flow/macros.tcl $(SETTINGS))

$(BUILD)/pins.stamp: $(BUILD)/2_macros.odb FORCE
	$(call stamp,$(BUILD)/2_macros.def flow/pins.tcl $(SETTINGS))

$(BUILD)/pdn.stamp: $(BUILD)/3_pins.odb FORCE
	$(call stamp,$(BUILD)/3_pins.def flow/pdn.tcl $(SETTINGS))

$(BUILD)/scan.stamp: $(BUILD)/4_pdn.odb FORCE
	$(call stamp,$(BUILD)/4_pdn.def flow/scan.tcl $(SETTINGS))

$(BUILD)/place.stamp: $(BUILD)/5_scan.odb FORCE
	$(call stamp,$(BUILD)/5_scan.def flow/place.tcl $(SETTINGS) $(SDC) $(FLOW_HOOK))

# ---------------------------------------------------------------- synthesis
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(SYNTHESIZE) $(BUILD) $(RTL) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)

synth: $(BUILD)/synth.v

# ---------------------------------------------------------------- layout stages
$(BUILD)/1_floorplan.odb: $(BUILD)/floorplan.stamp
	$(LAYOUT) flow/floorplan.tcl > $(BUILD)/1_floorplan.log 2>&1 || (tail -20 $(BUILD)/1_floorplan.log; exit 1)

$(BUILD)/2_macros.odb: $(BUILD)/macros.stamp
	$(LAYOUT) flow/macros.tcl > $(BUILD)/2_macros.log 2>&1 || (tail -20 $(BUILD)/2_macros.log; exit 1)

$(BUILD)/3_pins.odb: $(BUILD)/pins.stamp
	$(LAYOUT) flow/pins.tcl > $(BUILD)/3_pins.log 2>&1 || (tail -20 $(BUILD)/3_pins.log; exit 1)

$(BUILD)/4_pdn.odb: $(BUILD)/pdn.stamp
	$(LAYOUT) flow/pdn.tcl > $(BUILD)/4_pdn.log 2>&1 || (tail -20 $(BUILD)/4_pdn.log; exit 1)

$(BUILD)/5_scan.odb: $(BUILD)/scan.stamp
	$(LAYOUT) flow/scan.tcl > $(BUILD)/5_scan.log 2>&1 || (tail -20 $(BUILD)/5_scan.log; exit 1)

$(BUILD)/6_place.odb: $(BUILD)/place.stamp
	$(LAYOUT) flow/place.tcl > $(BUILD)/6_place.log 2>&1 || (tail -20 $(BUILD)/6_place.log; exit 1)

floorplan: $(BUILD)/1_floorplan.odb
macros:    $(BUILD)/2_macros.odb
pins:      $(BUILD)/3_pins.odb
pdn:       $(BUILD)/4_pdn.odb
scan:      $(BUILD)/5_scan.odb
place:     $(BUILD)/6_place.odb

# ---------------------------------------------------------------- stages after placement
.PHONY: cts spares groute decap route eco final gds views congestion

LATE := flow/settings.tcl flow/corners.tcl flow/modes.tcl $(FLOW_HOOK)

$(BUILD)/cts.stamp: $(BUILD)/6_place.odb FORCE
	$(call stamp,$(BUILD)/6_place.def flow/cts.tcl $(LATE) $(SDC))

$(BUILD)/spares.stamp: $(BUILD)/7_cts.odb FORCE
	$(call stamp,$(BUILD)/7_cts.def flow/spares.tcl $(LATE))

$(BUILD)/groute.stamp: $(BUILD)/8_spares.odb FORCE
	$(call stamp,$(BUILD)/8_spares.def flow/groute.tcl $(LATE) $(SDC))

$(BUILD)/decap.stamp: $(BUILD)/9_groute.odb FORCE
	$(call stamp,$(BUILD)/9_groute.def flow/decap.tcl $(LATE))

$(BUILD)/route.stamp: $(BUILD)/10_decap.odb FORCE
	$(call stamp,$(BUILD)/10_decap.def flow/route.tcl $(LATE) $(SDC))

$(BUILD)/eco.stamp: $(BUILD)/11_route.odb FORCE
	$(call stamp,$(BUILD)/11_route.def flow/eco.tcl $(LATE) $(SDC))

$(BUILD)/final.stamp: $(BUILD)/12_eco.odb FORCE
	$(call stamp,$(BUILD)/12_eco.def flow/final.tcl scripts/fill_gaps.py $(LATE))

$(BUILD)/7_cts.odb: $(BUILD)/cts.stamp
	$(LAYOUT) flow/cts.tcl > $(BUILD)/7_cts.log 2>&1 || (tail -20 $(BUILD)/7_cts.log; exit 1)

$(BUILD)/8_spares.odb: $(BUILD)/spares.stamp
	$(LAYOUT) flow/spares.tcl > $(BUILD)/8_spares.log 2>&1 || (tail -20 $(BUILD)/8_spares.log; exit 1)

$(BUILD)/9_groute.odb: $(BUILD)/groute.stamp
	$(LAYOUT) flow/groute.tcl > $(BUILD)/9_groute.log 2>&1 || (tail -20 $(BUILD)/9_groute.log; exit 1)

$(BUILD)/10_decap.odb: $(BUILD)/decap.stamp
	$(LAYOUT) flow/decap.tcl > $(BUILD)/10_decap.log 2>&1 || (tail -20 $(BUILD)/10_decap.log; exit 1)

$(BUILD)/11_route.odb: $(BUILD)/route.stamp
	$(LAYOUT) flow/route.tcl > $(BUILD)/11_route.log 2>&1 || (tail -20 $(BUILD)/11_route.log; exit 1)

$(BUILD)/12_eco.odb: $(BUILD)/eco.stamp
	$(LAYOUT) flow/eco.tcl > $(BUILD)/12_eco.log 2>&1 || (tail -20 $(BUILD)/12_eco.log; exit 1)

$(BUILD)/13_final.odb: $(BUILD)/final.stamp
	$(LAYOUT) flow/final.tcl > $(BUILD)/13_final.log 2>&1 || (tail -20 $(BUILD)/13_final.log; exit 1)

# The GDS is streamed from the final DEF with the cells' and SRAMs' layouts
$(BUILD)/gds.stamp: $(BUILD)/13_final.odb FORCE
	$(call stamp,$(BUILD)/final.def scripts/def2gds.py flow/settings.tcl)

$(BUILD)/views.stamp: $(BUILD)/13_final.odb FORCE
	$(call stamp,$(BUILD)/final.def flow/views.tcl $(LATE) $(SDC))

$(BUILD)/final.gds: $(BUILD)/gds.stamp
	python3 scripts/def2gds.py $(BUILD)/final.def $@ $(FLOW_HOME)/platforms/ihp-sg13g2 flow/settings.tcl \
	  > $(BUILD)/final_gds.log 2>&1 || (tail -20 $(BUILD)/final_gds.log; exit 1)

# Hand-off views, one session a corner
$(BUILD)/views/ceq_slow.lib: $(BUILD)/views.stamp
	VIEW_CORNER=slow $(LAYOUT) flow/views.tcl > $(BUILD)/views_slow.log 2>&1 || (tail -20 $(BUILD)/views_slow.log; exit 1)

$(BUILD)/views/ceq_fast.lib: $(BUILD)/views.stamp
	VIEW_CORNER=fast $(LAYOUT) flow/views.tcl > $(BUILD)/views_fast.log 2>&1 || (tail -20 $(BUILD)/views_fast.log; exit 1)

# The abstract's obstructions are cut back to the L, so the notch stays free
views: $(BUILD)/views/ceq_slow.lib $(BUILD)/views/ceq_fast.lib $(BUILD)/final.gds
	python3 scripts/lef_notch.py $(BUILD)/views/ceq_box.lef $(BUILD)/views/ceq.lef flow/settings.tcl
	cp $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/views/

cts:    $(BUILD)/7_cts.odb
spares: $(BUILD)/8_spares.odb
groute: $(BUILD)/9_groute.odb
decap:  $(BUILD)/10_decap.odb
route:  $(BUILD)/11_route.odb
eco:    $(BUILD)/12_eco.odb
final:  $(BUILD)/13_final.odb
gds:    $(BUILD)/final.gds

# Global route stops on overflow, so the map reads the report beside the spares DEF
$(BUILD)/9_groute_congestion.png: $(BUILD)/9_groute_congestion.rpt scripts/congestion_map.py
	python3 scripts/congestion_map.py $(BUILD)/8_spares.def $< $(FLOW_HOME)/platforms/ihp-sg13g2/lef $@

congestion: $(BUILD)/9_groute_congestion.png

# ---------------------------------------------------------------- target checks
.PHONY: check-decap check-spares check-utilization check-notch check-density check-route checks

LEF_DIRS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

check-decap: $(BUILD)/13_final.odb
	python3 scripts/check_decap.py $(BUILD)/final.def $(LEF_DIRS)

check-spares: $(BUILD)/13_final.odb
	python3 scripts/check_spares.py $(BUILD)/final.def $(LEF_DIRS)

check-utilization: $(BUILD)/13_final.odb
	python3 scripts/check_utilization.py $(BUILD)/final.def $(LEF_DIRS) --settings flow/settings.tcl

# Nothing of ceq in the notch of the GDS, and the boundary drawing the L
check-notch: $(BUILD)/final.gds
	python3 scripts/check_notch.py $(BUILD)/final.gds flow/settings.tcl

# Window density of Activ and Metal1 to Metal5 over the part of each window inside the L
check-density: $(BUILD)/final.gds
	python3 scripts/check_density.py $(BUILD)/final.gds

checks: check-decap check-spares check-utilization check-notch check-density

# Router markers of the final routed database and extracted slack after the
# ECO stage, against the pending list
check-route: $(BUILD)/12_eco.odb
	python3 scripts/check_route.py $(BUILD)/12_eco_drc.rpt $(BUILD)/12_eco.log signoff/pending

# ---------------------------------------------------------------- picture and checks
$(BUILD)/6_place.png: $(BUILD)/6_place.odb flow/picture.tcl
	$(PICTURE) flow/picture.tcl > $(BUILD)/picture.log 2>&1 || (tail -20 $(BUILD)/picture.log; exit 1)

picture: $(BUILD)/6_place.png

# The README's picture of the routed layout
$(BUILD)/12_eco.png: $(BUILD)/12_eco.odb flow/picture.tcl
	PICTURE_STAGE=12_eco PICTURE_WIDTH=800 $(PICTURE) flow/picture.tcl > $(BUILD)/picture_routed.log 2>&1 \
	  || (tail -20 $(BUILD)/picture_routed.log; exit 1)

picture-routed: $(BUILD)/12_eco.png

check-floorplan: $(BUILD)/6_place.odb
	python3 scripts/check_floorplan.py $(BUILD)/6_place.def flow/settings.tcl

early: $(BUILD)/6_place.odb
	$(EARLY) $(BUILD)/6_place.def --out $(BUILD)/early

clean-flow:
	rm -rf $(BUILD)/*

# ---------------------------------------------------------------- checks of the sources
.PHONY: lint unit signoff-bench ci

LINT_CELLS := tb/sg13g2_slgcp_1.v

LINT_LANES := 6 8 10 12 14 16

# Every lane count elaborates, and no net has two drivers at any of them
lint:
	verilator --lint-only -Wno-fatal -Wno-style -DFUNCTIONAL --top-module ceq \
	  $(RTL) $(SIM_MACROS) $(LINT_CELLS)
	@for lanes in $(LINT_LANES); do \
	  verilator --lint-only -Wno-fatal -Wno-style -Werror-MULTIDRIVEN -DFUNCTIONAL --top-module ceq -GLANES=$$lanes \
	    $(RTL) $(SIM_MACROS) $(LINT_CELLS) > /dev/null 2>&1 || { echo "lint: LANES=$$lanes fails"; exit 1; }; \
	  echo "lint: LANES=$$lanes elaborates"; \
	done

unit:
	python3 -m unittest discover -s tests -p 'test_*.py'

# The solver's SINR loss against floating-point CG at every lane count, 1,350
# channel draws each (Specification, section 2.5); fails over a stated figure
LOSS_JOBS ?= 8
.PHONY: loss
loss:
	mkdir -p build
	cd model && OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 python3 loss.py --jobs $(LOSS_JOBS) > ../build/loss.log 2>&1; \
	  status=$$?; grep '^ECN0\|^LOSS' ../build/loss.log || tail -20 ../build/loss.log; exit $$status

signoff-bench:
	signoff run signoff/ceq.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/bench

# ---------------------------------------------------------------- sign-off
# The whole flow from a clean checkout, the project's own checks, then the
# sign-off command on the filled GDS. Its failures are listed in signoff/pending.
.PHONY: signoff own-checks

own-checks: checks check-route
	$(MAKE) scan-check SCAN_NETLIST=$(BUILD)/final.v
	$(MAKE) reset-check
	$(MAKE) probe-sweep
	$(MAKE) probe-lanes
	$(MAKE) probe-enable
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/final.v EQUIV_SYNTH=$(BUILD)/synth.v EQUIV_STAGES=$(BUILD)/stages

signoff: gds views
	@status=0; \
	$(MAKE) own-checks || status=1; \
	signoff run signoff/ceq.toml -j 2 --out build/signoff/ceq || status=1; \
	exit $$status

# ---------------------------------------------------------------- continuous integration
# Sources, the solver loss run, bench and coverage, the slot probe at 14 lanes
# and below, the ENABLE probe, the full-size flow through detailed routing and
# the ECO with its router and slack check, the early sign-off on the placed DEF,
# and equivalence of the last netlist to the RTL
ci: lint unit loss signoff-bench probe-sweep probe-lanes probe-enable all early check-route final
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/final.v EQUIV_SYNTH=$(BUILD)/synth.v EQUIV_STAGES=$(BUILD)/stages
