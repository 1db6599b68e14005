# ============================================================================
# cts.tcl : clock trees, reset tree and repair at both corners
# ============================================================================

source flow/settings.tcl
set build $::env(FLOW_BUILD)
read_db $build/6_place.odb
source flow/corners.tcl
read_sdc constraints/func.sdc
set_thread_count 8

# Settings of the layout tool that OpenROAD lacks
if {[info exists ::env(FLOW_HOOK)]} {
  source $::env(FLOW_HOOK)
}

# scan_en is freed so that shift paths are timed and its tree is buffered. It
# holds a constant in every sign-off mode, so paths from the port itself are
# not timed against the crossing bounds of func.sdc.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# ---------------------------------------------------------------- reset tree
# Placement repair left the core reset behind the test_mode mux as a chain of
# slew buffers many levels deep. Its buffers are removed and the net is
# buffered again as one tree under the fanout limit.
proc buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    lappend found [$inst getName]
    lappend found {*}[buffers_below [[$inst findITerm X] getNet]]
  }
  return $found
}

set reset_sync [$block findInst {u_rst_sync.stage2$_DFF_PN0_}]
set reset_mux  ""
foreach iterm [[[$reset_sync findITerm Q] getNet] getITerms] {
  if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
    set reset_mux [$iterm getInst]
  }
}
set reset_net    [[$reset_mux findITerm X] getNet]
set reset_chain  [buffers_below $reset_net]
puts "reset tree: [$reset_net getName] had [llength $reset_chain] buffers"
if {[llength $reset_chain]} {
  remove_buffers {*}[get_cells $reset_chain]
}

estimate_parasitics -placement
repair_design -max_utilization 90
detailed_placement

# ---------------------------------------------------------------- clock trees
# Leaves drive at most 8 sinks, the fanout limit of the library. The skew bound
# keeps the tree builder from spending skew on data paths.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
set_propagated_clock [all_clocks]
detailed_placement

# ---------------------------------------------------------------- constraints again
# Port budgets count from the mean clock arrival once the tree is built, and
# repair from here on sees the shift and mbist modes too.
set ::clock_tree_built 1
source flow/modes.tcl

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design -max_utilization 90
repair_timing -setup -setup_margin $setup_margin -max_utilization 90

# SRAM inputs need about 1 ns of hold at the slow corner, and paths into them
# are padded to 0.1 ns past it.
repair_timing -hold -hold_margin $hold_margin -max_utilization 90
detailed_placement
check_placement -verbose

write_db  $build/7_cts.odb
write_def $build/7_cts.def

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
}
report_tns -max -digits 3
report_tns -min -digits 3
report_scenes cts
report_clock_skew -digits 3
report_clock_latency -scenes slow -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

set reports $build/7_cts_paths.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $reports
report_checks -path_delay min_max -scenes slow -through [get_nets [$reset_net getName]] -digits 3 >> $reports
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    report_arrival -scene slow -digits 3 [$inst getName]/A_CLK >> $reports
  }
}
