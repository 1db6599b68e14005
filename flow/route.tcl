# ============================================================================
# route.tcl : detailed route, checks and extracted timing
# ============================================================================

source flow/settings.tcl
set build $::env(FLOW_BUILD)
read_db $build/10_decap.odb
source flow/corners.tcl
set ::clock_tree_built 1
source flow/modes.tcl
set_thread_count 8

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ---------------------------------------------------------------- detailed route
detailed_route -output_drc $build/11_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# ---------------------------------------------------------------- checks
check_antennas -report_file $build/11_route_antenna.rpt
check_wiring
detailed_route -check_only -output_drc $build/11_route_drc.rpt

# Extraction drops the router's patches, so the layout is written first
write_db  $build/11_route.odb
write_def $build/11_route.def

# ---------------------------------------------------------------- extracted timing
# Timing reads the extracted wires only from SPEF
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/11_route.spef
read_spef $build/11_route.spef
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
}
report_tns -max -digits 3
report_tns -min -digits 3
report_scenes route
report_clock_skew -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $build/11_route_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $build/11_route_paths.txt
