# ============================================================================
# place.tcl : timing-driven placement and repair at the slow corner
# ============================================================================

source flow/settings.tcl
set build $::env(FLOW_BUILD)
read_db $build/5_scan.odb
source flow/libraries.tcl
read_sdc constraints/func.sdc
set_thread_count 8

# Settings of the layout tool that OpenROAD lacks
if {[info exists ::env(FLOW_HOOK)]} {
  source $::env(FLOW_HOOK)
}

# scan_en is left free in the layout so that shift paths are timed and get
# their buffer tree; the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------- electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -max_utilization 90
detailed_placement

# ---------------------------------------------------------------- timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization 90
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $build/6_place_paths.txt

write_db  $build/6_place.odb
write_def $build/6_place.def
