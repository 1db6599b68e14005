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

.PHONY: all synth floorplan macros pins pdn scan place picture early check-floorplan clean-flow FORCE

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
	$(call stamp,$(BUILD)/5_scan.def flow/place.tcl $(SETTINGS) $(SDC))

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

# ---------------------------------------------------------------- picture and checks
$(BUILD)/6_place.png: $(BUILD)/6_place.odb flow/picture.tcl
	$(PICTURE) flow/picture.tcl > $(BUILD)/picture.log 2>&1 || (tail -20 $(BUILD)/picture.log; exit 1)

picture: $(BUILD)/6_place.png

check-floorplan: $(BUILD)/6_place.odb
	python3 scripts/check_floorplan.py $(BUILD)/6_place.def flow/settings.tcl

early: $(BUILD)/6_place.odb
	$(EARLY) $(BUILD)/6_place.def --out $(BUILD)/early

clean-flow:
	rm -rf $(BUILD)/*
