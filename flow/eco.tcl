# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source flow/settings.tcl
set build $::env(FLOW_BUILD)
read_db $build/11_route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_thread_count 8

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2        0.50
set_global_routing_layer_adjustment Metal3        0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# ---------------------------------------------------------------- extracted slack
# Timing reads the extracted wires only from SPEF
proc extracted_slack {label} {
  global build platform
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $build/12_eco_$label.spef
  read_spef $build/12_eco_$label.spef
  foreach corner {slow fast} {
    puts "$label eco, corner $corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
  }
  report_tns -max -digits 3
  report_tns -min -digits 3
}

extracted_slack before
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
puts [format "eco: routed worst setup %.3f ns, worst hold %.3f ns" $setup_slack $hold_slack]

set block [ord::get_db_block]
if {$setup_slack >= 0.0 && $hold_slack >= 0.0} {
  puts "eco: no violation, the routed database is kept as it is"
} else {
  # ---------------------------------------------------------------- room
  # Fillers and decap give way to new and resized cells and come back after.
  # Every other cell is locked, so only the repaired nets are routed again.
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]] || [string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "eco: removed $removed fill and decap cells"

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # ---------------------------------------------------------------- repair
  global_route -start_incremental
  repair_design -max_utilization 95
  repair_timing -setup -setup_margin $setup_margin -max_utilization 95
  repair_timing -hold -hold_margin 0.05 -max_utilization 95
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  filler_placement -prefix FILLER_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose

  # ---------------------------------------------------------------- route changes
  detailed_route -output_drc $build/12_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
  check_antennas -report_file $build/12_eco_antenna.rpt
  detailed_route -check_only -output_drc $build/12_eco_drc.rpt
}

write_db  $build/12_eco.odb
write_def $build/12_eco.def

# ---------------------------------------------------------------- reports
extracted_slack after
puts [format "eco: final worst setup %.3f ns, worst hold %.3f ns" [worst_slack -max] [worst_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $build/12_eco_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $build/12_eco_paths.txt
