# ============================================================================
# pdn.tcl : Metal1 rails, Metal5 and TopMetal1 straps, SRAM grids
# ============================================================================

source flow/settings.tcl
set build $::env(FLOW_BUILD)
read_db $build/3_pins.odb
source flow/libraries.tcl

# ---------------------------------------------------------------- supplies
# VDDARRAY of every SRAM joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing -pitch $tm1_pitch -offset $tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------- upright SRAMs
# Metal5 straps cross the vertical Metal4 bars of VDD!, VDDARRAY! and VSS!.
define_pdn_grid -name sram_upright -macro -cells {RM_IHPSG13_.*} -orient {R0 MX MY R180} -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram_upright -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------- turned SRAMs
# Turned banks have horizontal bars. Metal5 straps lie on them, joining VDD! to
# VDDARRAY! along each bar, and TopMetal1 crosses both.
define_pdn_grid -name sram_turned -macro -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90} -voltage_domains CORE -starts_with POWER
foreach start $sram_bar_starts {
  add_pdn_stripe -grid sram_turned -layer Metal5 -width $sram_bar_width \
    -spacing [expr {$sram_bar_pitch / 2.0 - $sram_bar_width}] -pitch [expr {2 * $sram_bar_pitch}] \
    -offset [expr {$start + $sram_bar_width / 2.0}] -number_of_straps $sram_bar_sets
}
add_pdn_connect -grid sram_turned -layers {Metal4 Metal5}
add_pdn_connect -grid sram_turned -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------- wide TopMetal1
# The feed points lie along y = H/4, so the far end of the short leg draws its
# current about 2 mm up the TopMetal1 straps. Each strap widens away from its
# pair, VDD to the west and VSS to the east, over the part that pdngen drew
# without vias; the via stacks and TopVia1 arrays stay under the original
# width. Widened shapes keep off the core edges and the notch.
set block     [ord::get_db_block]
set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set drawn     [expr {round($tm1_width * $dbu)}]
set added     [expr {round($tm1_added_width * $dbu)}]
set west_edge [expr {round($core_x0 * $dbu)}]
set east_edge [expr {round($core_x1 * $dbu)}]
set notch_x0  [expr {round(($notch_x - $notch_keepout) * $dbu)}]
set notch_y0  [expr {round($notch_y * $dbu)}]
proc widened {box net} {
  upvar added added west_edge west_edge east_edge east_edge notch_x0 notch_x0 notch_y0 notch_y0
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {$net eq "VDD"} {
    set x0 [expr {max($x0 - $added, $west_edge)}]
  } else {
    set x1 [expr {min($x1 + $added, $east_edge)}]
    if {[$box yMax] > $notch_y0 && [$box xMax] <= $notch_x0} {
      set x1 [expr {min($x1, $notch_x0)}]
    }
  }
  return [list $x0 [$box yMin] $x1 [$box yMax]]
}
set widened_count 0
foreach net {VDD VSS} {
  set dbnet [$block findNet $net]
  foreach swire [$dbnet getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $topmetal1 || [$box getDX] != $drawn} continue
      lassign [widened $box $net] x0 y0 x1 y1
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $topmetal1 $x0 $y0 $x1 $y1 $shape
      incr widened_count
    }
  }
  # The block's supply pins follow the straps
  foreach bterm [$dbnet getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $topmetal1 || [$box getDX] != $drawn} continue
        lassign [widened $box $net] x0 y0 x1 y1
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $topmetal1 $x0 $y0 $x1 $y1
      }
    }
  }
}
puts "widened $widened_count TopMetal1 straps by $tm1_added_width um"

# ---------------------------------------------------------------- inner corner
# Core Metal5 straps narrow inside the window round the inner corner, where
# signals between the legs need Metal5. Their via pads keep the full width.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set full   [expr {round($m5_width * $dbu)}]
set thin   [expr {round($corner_m5_width * $dbu)}]
set left   [expr {round(($notch_x - $corner_window) * $dbu)}]
set right  [expr {round(($notch_x + $corner_window) * $dbu)}]
set bottom [expr {round(($notch_y - $corner_window) * $dbu)}]
set top    [expr {round(($notch_y + $corner_window) * $dbu)}]
set thinned 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $metal5 || [$box getDY] != $full} continue
      set y0 [$box yMin]
      set y1 [$box yMax]
      set x0 [$box xMin]
      set x1 [$box xMax]
      if {$y1 <= $bottom || $y0 >= $top || $x1 <= $left || $x0 >= $right} continue
      set middle [expr {($y0 + $y1) / 2}]
      set cut0 [expr {max($x0, $left)}]
      set cut1 [expr {min($x1, $right)}]
      odb::dbSBox_destroy $box
      if {$x0 < $cut0} {
        odb::dbSBox_create $swire $metal5 $x0 $y0 $cut0 $y1 STRIPE
      }
      odb::dbSBox_create $swire $metal5 $cut0 [expr {$middle - $thin / 2}] $cut1 [expr {$middle + $thin / 2}] STRIPE
      if {$cut1 < $x1} {
        odb::dbSBox_create $swire $metal5 $cut1 $y0 $x1 $y1 STRIPE
      }
      incr thinned
    }
  }
}
puts "thinned $thinned Metal5 straps at the inner corner"

# ---------------------------------------------------------------- SRAM pin edges
# Where a TopMetal1 strap runs along a turned bank's pin edge, its via stacks
# down to the rails land within half a micron of the pins and shut some in.
# Whole stacks outside a bank and within the clearance of its signal pins go,
# with their pads; the rails there keep their stacks under the channel's own
# strap pair.
set clearance [expr {round($sram_pin_clearance * $dbu)}]
set pin_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set rect [$iterm getBBox]
    lappend boxes [list [expr {[$rect xMin] - $clearance}] [expr {[$rect yMin] - $clearance}] \
                        [expr {[$rect xMax] + $clearance}] [expr {[$rect yMax] + $clearance}]]
  }
  set outline [$inst getBBox]
  lappend pin_boxes [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] $boxes
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1}]
}

proc grown {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

set stacks {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      foreach {outline boxes} $pin_boxes {
        if {[overlaps $outline $x0 $y0 $x1 $y1] || ![overlaps [grown $outline $clearance] $x0 $y0 $x1 $y1]} continue
        foreach pin $boxes {
          if {[overlaps $pin $x0 $y0 $x1 $y1]} {
            dict set stacks "$net [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]" 1
          }
        }
      }
    }
  }
}

set cleared 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set key "$net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
      if {[dict exists $stacks $key]} {
        odb::dbSBox_destroy $box
        incr cleared
      }
    }
  }
}
puts "cleared [dict size $stacks] grid via stacks ($cleared shapes) beside SRAM pins"

# ---------------------------------------------------------------- check
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db  $build/4_pdn.odb
write_def $build/4_pdn.def
