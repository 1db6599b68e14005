# ============================================================================
# macros.tcl : SRAM banks placed in the L by data flow
# ============================================================================

source flow/settings.tcl
set build $::env(FLOW_BUILD)
read_db $build/1_floorplan.odb
source flow/libraries.tcl

set block [ord::get_db_block]

# Rounds a coordinate onto the site or row grid, away from the bank's anchor
proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$steps * $grid}]]
}

proc put {inst x y orient xdir ydir} {
  global site_width row_height
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [snap $x $site_width $xdir] [snap $y $row_height $ydir]]
  $inst setPlacementStatus FIRM
}

# Stack rows from the bottom, each on the row grid above the last
set stack_rows {}
set y $stack_y0
foreach slot {0 1 2 3 4 5} {
  set y [snap $y $row_height up]
  lappend stack_rows $y
  set y [expr {$y + $stack_height + ($slot % 2 ? $stack_back_gap : $stack_channel)}]
}

# ---------------------------------------------------------------- banks by name
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]

  # Bank pairs: sample bank at the edge, coefficient bank inward
  if {[regexp {g_pair\[(\d+)\]\.u_(smp|coef)_bank} $name -> pair kind]} {
    set inner [expr {$kind eq "coef"}]
    if {[set slot [lsearch $south_pairs $pair]] >= 0} {
      set y [expr {$core_y0 + $inner * ($smp_height + $pair_channel)}]
      put $inst [lindex $south_x $slot] $y $orient_south down [expr {$inner ? "up" : "down"}]
    } elseif {[set slot [lsearch $north_pairs $pair]] >= 0} {
      set y [expr {$core_y1 - $smp_height - $inner * ($pair_channel + $coef_height)}]
      put $inst [lindex $north_x $slot] $y $orient_north down down
    } elseif {$pair == $west_pair} {
      set x [expr {$west_x + $inner * ($smp_height + $west_channel)}]
      put $inst $x $side_y $orient_west [expr {$inner ? "up" : "down"}] up
    } elseif {$pair == $east_pair} {
      set x [expr {$east_x + (1 - $inner) * ($coef_height + $east_channel)}]
      put $inst $x $side_y $orient_east down up
    } else {
      error "no site planned for bank pair $pair"
    }
    incr placed
    continue
  }

  # Covariance and channel banks: facing pairs up the east end of the long leg
  if {[regexp {(g_(?:cov|chan)\[\d\])\.u_(?:cov|chan)_bank} $name -> group]} {
    set slot [lsearch -exact $stack_order $group]
    put $inst $stack_x [lindex $stack_rows $slot] [expr {$slot % 2 ? $orient_stack_up : $orient_stack_low}] down up
    incr placed
    continue
  }

  # Solver vectors: last slot of the south strip
  if {[regexp {u_vec_bank} $name]} {
    put $inst [lindex $south_x 3] $core_y0 $orient_south down down
    incr placed
    continue
  }

  error "no site planned for macro $name"
}
puts "placed $placed macros"

# ---------------------------------------------------------------- rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20

write_db  $build/2_macros.odb
write_def $build/2_macros.def
