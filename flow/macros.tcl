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
    set bank($pair,$kind) $inst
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
    set bank($slot) $inst
    put $inst $stack_x [lindex $stack_rows $slot] [expr {$slot % 2 ? $orient_stack_up : $orient_stack_low}] down up
    incr placed
    continue
  }

  # Solver vectors: last slot of the south strip
  if {[regexp {u_vec_bank} $name]} {
    set vec_bank $inst
    put $inst [lindex $south_x 3] $core_y0 $orient_south down down
    incr placed
    continue
  }

  error "no site planned for macro $name"
}
puts "placed $placed macros"

# ---------------------------------------------------------------- channel blockages
# The banks block Metal1 to Metal4, so a channel between two banks drains only
# through its two mouths. Logic is kept out of its middle, and only a band along
# each pin edge takes the bank's own read and write registers.
proc channel_blockage {inst_a inst_b bands} {
  global channel_blockage_soft
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst_a getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ax0 ay0 ax1 ay1
  set box [$inst_b getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
  lassign $bands band_low band_high
  set band_low  [expr {round($band_low * $dbu)}]
  set band_high [expr {round($band_high * $dbu)}]
  if {$ay1 <= $by0 || $by1 <= $ay0} {
    set x0 [expr {max($ax0, $bx0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y0 [expr {min($ay1, $by1) + $band_low}]
    set y1 [expr {max($ay0, $by0) - $band_high}]
  } else {
    set x0 [expr {min($ax1, $bx1) + $band_low}]
    set x1 [expr {max($ax0, $bx0) - $band_high}]
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
  }
  if {$x1 <= $x0 || $y1 <= $y0} {
    error "no channel left between [$inst_a getName] and [$inst_b getName]"
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
  if {$channel_blockage_soft} {
    $blockage setSoft
  }
  puts [format "channel blockage %.1f %.1f %.1f %.1f" \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

# Pair channels: sample bank pins on the edge side of the channel only
foreach pair [concat $south_pairs $north_pairs $west_pair $east_pair] {
  set smp  $bank($pair,smp)
  set coef $bank($pair,coef)
  if {$pair in $south_pairs || $pair == $west_pair} {
    channel_blockage $smp $coef [list $channel_pin_band 0.0]
  } else {
    channel_blockage $coef $smp [list 0.0 $channel_pin_band]
  }
}

# Solver bank pins face the foot of the stack
channel_blockage $vec_bank $bank(0) [list $channel_pin_band 0.0]

# Stack channels: facing banks, pins on both sides
foreach {low high} {0 1 2 3 4 5} {
  channel_blockage $bank($low) $bank($high) [list $channel_pin_band $channel_pin_band]
}

# ---------------------------------------------------------------- rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20

write_db  $build/2_macros.odb
write_def $build/2_macros.def
