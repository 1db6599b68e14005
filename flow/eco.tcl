# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source flow/settings.tcl
set build $::env(FLOW_BUILD)
read_db $build/11_route.odb
source flow/corners.tcl
set ::clock_tree_built 1
source flow/modes.tcl
set_thread_count 8

# Settings of the layout tool that OpenROAD lacks
if {[info exists ::env(FLOW_HOOK)]} {
  source $::env(FLOW_HOOK)
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2        0.50
set_global_routing_layer_adjustment Metal3        0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# ---------------------------------------------------------------- extracted slack
# Timing reads the extracted wires only from SPEF. Sign-off's extraction
# corners lie about 11% from nominal, so the slow scenes read the capacitance
# scaled up by rc_spread_max and the fast scenes scaled down by rc_spread_min.
proc extracted_slack {label} {
  global build platform rc_spread_max rc_spread_min
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  set nominal $build/12_eco_$label.spef
  write_spef $nominal
  foreach {side spread scenes} [list max $rc_spread_max {slow shift_slow mbist_slow} \
                                     min $rc_spread_min {fast shift_fast mbist_fast}] {
    set scaled $build/12_eco_${label}_$side.spef
    exec sed -e "1,40s/^\\*C_UNIT 1 PF/*C_UNIT $spread PF/" $nominal > $scaled
    foreach scene $scenes {
      read_spef -corner $scene $scaled
    }
  }
  foreach corner {slow fast} {
    puts "$label eco, corner $corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
  }
  report_tns -max -digits 3
  report_tns -min -digits 3
}

# ---------------------------------------------------------------- SRAM clocks
# An SRAM's read path binds at the slow corner, while its inputs have about
# 5 ns to spare. Where a read path misses the setup margin, the SRAM's leaf
# buffer is fed from the driver one buffer further up the tree, which clocks
# the SRAM earlier by that buffer's delay.
proc advance_macro_clocks {} {
  global eco_setup_margin
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match RM_* [[$inst getMaster] getName]]} {
      continue
    }
    set paths [find_timing_paths -from [get_cells [$inst getName]] -path_delay max -group_path_count 1]
    if {![llength $paths] || [get_property [lindex $paths 0] slack] >= $eco_setup_margin} {
      continue
    }
    set leaf_net [[$inst findITerm A_CLK] getNet]
    set leaf [[lindex [$leaf_net getITerms] [lsearch -exact [lmap term [$leaf_net getITerms] {$term isOutputSignal}] 1]] getInst]
    set leaf_input [$leaf findITerm A]
    set middle_net [$leaf_input getNet]
    set middle [[lindex [$middle_net getITerms] [lsearch -exact [lmap term [$middle_net getITerms] {$term isOutputSignal}] 1]] getInst]
    if {![string match sg13g2_buf_* [[$middle getMaster] getName]]} {
      continue
    }
    set upper_net [[$middle findITerm A] getNet]
    puts [format "eco: %s read slack %.3f ns, %s moved from %s to %s" [$inst getName] \
            [get_property [lindex $paths 0] slack] [$leaf getName] [$middle_net getName] [$upper_net getName]]
    $leaf_input disconnect
    $leaf_input connect $upper_net
    foreach net [list $middle_net $upper_net] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# ---------------------------------------------------------------- scan order
# A synchronizer's first stage must feed its second stage alone. Where the
# placement order puts one in front of the lockup latch, it trades places
# with the flop before it in the chain, which changes three scan nets.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc first_stage {inst} {
  regexp {(^|\.)stage1(\W|$)} [string map {\\ {}} [$inst getName]]
}

proc clear_lockup {} {
  global build scan_lockup
  set block [ord::get_db_block]
  set changed {}
  global_route -start_incremental
  foreach latch [$block getInsts] {
    if {[[$latch getMaster] getName] ne $scan_lockup} {
      continue
    }
    set latch_d [$latch findITerm D]
    set stage_net [$latch_d getNet]
    set stage [driver_of $stage_net]
    if {$stage eq "NULL" || ![first_stage $stage]} {
      continue
    }
    set stage_scd [$stage findITerm SCD]
    set before_net [$stage_scd getNet]
    set before [driver_of $before_net]
    if {$before eq "NULL" || [first_stage $before]} {
      error "eco: no flop to trade with [$stage getName] in front of [$latch getName]"
    }
    set before_scd [$before findITerm SCD]
    if {$before_scd eq "NULL"} {
      error "eco: [$stage getName] is fed through [$before getName], not from a flop"
    }
    set feed_net [$before_scd getNet]
    puts "eco: [$stage getName] trades places with [$before getName] in front of [$latch getName]"

    foreach iterm [list $latch_d $stage_scd $before_scd] {
      $iterm disconnect
    }
    $stage_scd  connect $feed_net
    $before_scd connect $stage_net
    $latch_d    connect $before_net
    lappend changed $feed_net $stage_net $before_net
  }
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {[llength $changed]} {
    detailed_route -output_drc $build/12_eco_scan_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
  }
}

# ---------------------------------------------------------------- one round
# Fillers and decap give way to new and resized cells and come back after.
# Every other cell is locked, so only the repaired nets are routed again. The
# repair aims past zero because rerouted nets come out a little slower than
# their global routes.
proc eco_round {round} {
  global build eco_cap_margin eco_setup_margin eco_hold_margin
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "eco: round $round removed $removed fill and decap cells"

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  advance_macro_clocks
  repair_design -cap_margin $eco_cap_margin -max_utilization 95
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization 95
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 95
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  filler_placement -prefix FILLER_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose

  detailed_route -output_drc $build/12_eco_round${round}_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
  check_antennas -report_file $build/12_eco_round${round}_antenna.rpt
}

# ---------------------------------------------------------------- rounds
# Rounds go on while setup comes within half its margin, hold within half its
# margin or a capacitance limit is broken, up to eco_rounds. The scaled
# extraction read setup 23 ps better than sign-off on run 19.
clear_lockup
extracted_slack before
report_scenes before
puts [format "eco: routed worst setup %.3f ns, worst hold %.3f ns" [worst_slack -max] [worst_slack -min]]

for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {[worst_slack -max] >= $eco_setup_margin / 2.0 && [worst_slack -min] >= $eco_hold_margin / 2.0 && [sta::max_capacitance_violation_count] == 0} {
    break
  }
  eco_round $round
  extracted_slack round$round
  report_scenes round$round
}
puts "eco: [expr {$round - 1}] rounds of repair"

# ---------------------------------------------------------------- route check
# The whole routed database is checked whether or not a round ran, so the
# route check reads the markers of what is handed on.
file delete -force $build/12_eco_drc.rpt
drt::check_drc -output_file $build/12_eco_drc.rpt

write_db  $build/12_eco.odb
write_def $build/12_eco.def

# ---------------------------------------------------------------- reports
report_scenes after
puts [format "eco: final worst setup %.3f ns, worst hold %.3f ns" [worst_slack -max] [worst_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $build/12_eco_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $build/12_eco_paths.txt
