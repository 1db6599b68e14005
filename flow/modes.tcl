# ============================================================================
# modes.tcl : the three sign-off modes as timing scenes, once the trees stand
# ============================================================================
#
# Sourced after corners.tcl, with ::clock_tree_built set. The functional mode
# keeps the scenes slow and fast that corners.tcl made; shift and mbist get a
# scene at each corner, shift_slow to mbist_fast. Repair then sees all six:
# hold into the SRAMs' BIST pins is timed only in mbist, and in shift clk and
# hclk are one tester clock, so the paths between them are timed there alone.

set_mode func
read_sdc constraints/func.sdc
# scan_en is left free so that shift paths are timed at speed and its tree is
# buffered. It holds a constant in every sign-off mode, so paths from the port
# itself are not timed against the crossing bounds of func.sdc.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]

set mode_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {[info exists ::env(VIEW_CORNER)]} {
  set mode_views [dict filter $mode_views key $::env(VIEW_CORNER)]
}

foreach mode {shift mbist} {
  read_sdc -mode $mode constraints/$mode.sdc
  dict for {corner views} $mode_views {
    lassign $views stdcell suffix
    set libraries [list $platform/lib/$stdcell.lib]
    foreach memory $memories {
      lappend libraries $::env(FLOW_BUILD)/lib/${memory}_$suffix.lib
    }
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

# Worst setup and hold slack of each scene, in one line each
proc report_scenes {label} {
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts [format "%s scene %-11s setup %8.3f ns, hold %8.3f ns" $label $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}
