# ============================================================================
# groute.tcl : global route, repair on routes and antennas
# ============================================================================

source flow/settings.tcl
set build $::env(FLOW_BUILD)
read_db $build/8_spares.odb
source flow/corners.tcl
set ::clock_tree_built 1
source flow/modes.tcl
set_thread_count 8

# Settings of the layout tool that OpenROAD lacks
if {[info exists ::env(FLOW_HOOK)]} {
  source $::env(FLOW_HOOK)
}

# ---------------------------------------------------------------- layers
# Capacity is held back most on Metal2 and Metal3, where pin access and the
# rails crowd detailed routing, which then runs in about half the time.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2        0.50
set_global_routing_layer_adjustment Metal3        0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# ---------------------------------------------------------------- global route
# The chip pins on the notch's inner edges lie in gcells whose outer edges have
# no capacity, so global route reports a track or two of overflow at each pin.
# The detailed router reaches them from inside, so overflow is allowed here and
# the congestion report is kept for the map.
global_route -allow_congestion -congestion_report_file $build/9_groute_congestion.rpt

# ---------------------------------------------------------------- repair on routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin $eco_cap_margin -max_utilization 90
repair_timing -setup -setup_margin $setup_margin -max_utilization 90
repair_timing -hold -hold_margin $hold_margin -max_utilization 90
detailed_placement
global_route -end_incremental -congestion_report_file $build/9_groute_congestion.rpt

# ---------------------------------------------------------------- antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
check_placement -verbose
check_antennas

# ---------------------------------------------------------------- reports
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
}
report_tns -max -digits 3
report_tns -min -digits 3
report_scenes groute
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $build/9_groute_paths.txt

write_guides $build/9_groute.guide
write_db     $build/9_groute.odb
write_def    $build/9_groute.def
