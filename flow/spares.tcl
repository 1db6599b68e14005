# ============================================================================
# spares.tcl : spare cell groups on a grid over the core
# ============================================================================

source flow/settings.tcl
set build $::env(FLOW_BUILD)
read_db $build/7_cts.odb
source flow/corners.tcl
set_thread_count 8

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- group size
# The groups together take 2.1% of the standard cell area at this stage, so
# that they keep 2% of it after repair on the routes and the ECO, which added
# 1.4% of cell area in run 17. Each group fills its share from this list in
# turn, ties included.
set spare_share   0.021
set spare_list    {sg13g2_dfrbpq_1 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_mux2_2
                   sg13g2_a21oi_2 sg13g2_buf_4 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_and2_2}
set tie_master    [$db findMaster sg13g2_tielo]
set tie_fanout    8

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# ---------------------------------------------------------------- grid
# Tiles split each leg evenly, so no tile crosses the notch edges, and are at
# most 200 um on a side. A group stands on the row nearest each tile centre.
set tile_pitch 200.0
set reach_max  150.0
set reach_aim  140.0
set columns    [expr {int(ceil($notch_x / $tile_pitch))}]
set rows       [expr {int(ceil($notch_y / $tile_pitch))}]
set tile_x     [expr {$notch_x / $columns}]
set tile_y     [expr {$notch_y / $rows}]

# Nearest point on a placement row to a given point
proc nearest_row_point {x y} {
  set best ""
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin] / double($dbu)), [$box xMax] / double($dbu))}]
    set row_y [expr {[$box yMin] / double($dbu)}]
    set distance [expr {hypot($row_x - $x, $row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row_x $row_y]
    }
  }
  return [lrange $best 1 2]
}

# Standard cells farther than a limit from every point, searched over the
# points in the five by five tiles round each cell
proc cells_beyond {points limit} {
  global tile_x tile_y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bins {}
  foreach point $points {
    dict lappend bins [expr {int([lindex $point 0] / $tile_x)}],[expr {int([lindex $point 1] / $tile_y)}] $point
  }
  set far {}
  set reach 0.0
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set column [expr {int($x / $tile_x)}]
    set row    [expr {int($y / $tile_y)}]
    set nearest 1e9
    for {set i -2} {$i <= 2} {incr i} {
      for {set j -2} {$j <= 2} {incr j} {
        set key [expr {$column + $i}],[expr {$row + $j}]
        if {[dict exists $bins $key]} {
          foreach point [dict get $bins $key] {
            set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
          }
        }
      }
    }
    set reach [expr {max($reach, $nearest)}]
    if {$nearest > $limit} {
      lappend far [list $x $y]
    }
  }
  return [list $reach $far]
}

set points {}
for {set row 0} {$row < 2 * $rows} {incr row} {
  for {set column 0} {$column < 2 * $columns} {incr column} {
    set x [expr {($column + 0.5) * $tile_x}]
    set y [expr {($row + 0.5) * $tile_y}]
    if {$x > $notch_x && $y > $notch_y} {
      continue
    }
    lappend points [nearest_row_point $x $y]
  }
}

# Where a macro pushed a group off its tile centre, cells left out of reach
# get a group of their own
set tiles [llength $points]
lassign [cells_beyond $points $reach_aim] reach far
foreach cell $far {
  set covered 0
  foreach point [lrange $points $tiles end] {
    if {hypot([lindex $cell 0] - [lindex $point 0], [lindex $cell 1] - [lindex $point 1]) <= $reach_aim} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend points $cell
  }
}
set group_area [expr {$spare_share * $cell_area / [llength $points]}]
puts [format "spares: %d groups (%d tiles) of %.1f um2 for %.0f um2 of cells" [llength $points] $tiles $group_area $cell_area]

# ---------------------------------------------------------------- groups
# A group takes cells from the list in turn until they and their ties reach
# its share. Every input is tied low, at most 8 to a tie cell.
proc cell_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc input_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

set spare_area 0.0
set spare_cells {}
set group 0
foreach point $points {
  set masters {}
  set area 0.0
  set inputs 0
  set index 0
  while {$area + ceil($inputs / double($tie_fanout)) * [cell_area $tie_master] < $group_area} {
    set master [$db findMaster [lindex $spare_list [expr {$index % [llength $spare_list]}]]]
    lappend masters $master
    set area [expr {$area + [cell_area $master]}]
    incr inputs [input_count $master]
    incr index
  }
  set ties [expr {int(ceil($inputs / double($tie_fanout)))}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set masters [linsert $masters $tie $tie_master]
  }

  # Cells of a group stand side by side, centred on the point
  set width 0.0
  foreach master $masters {
    set width [expr {$width + [$master getWidth] / double($dbu)}]
  }
  set x [expr {round(([lindex $point 0] - $width / 2.0) / $site_width) * $site_width}]
  set y [lindex $point 1]

  set pin 0
  set cell 0
  set tie_nets {}
  foreach master $masters {
    if {$master eq $tie_master} {
      set inst [odb::dbInst_create $block $master spare_${group}_tie_[llength $tie_nets]]
      set net  [odb::dbNet_create $block spare_${group}_low_[llength $tie_nets]]
      [$inst findITerm L_LO] connect $net
      lappend tie_nets $net
    } else {
      set inst [odb::dbInst_create $block $master spare_${group}_$cell]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect [lindex $tie_nets [expr {$pin / $tie_fanout}]]
          incr pin
        }
      }
      incr cell
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth] / double($dbu)}]
    lappend spare_cells [$inst getName]
    set spare_area [expr {$spare_area + [cell_area $master]}]
  }
  incr group
}
puts [format "spares: %d cells, %.0f um2, %.2f%% of the cell area" [llength $spare_cells] $spare_area [expr {100.0 * $spare_area / $cell_area}]]

global_connect
set_dont_touch [get_cells $spare_cells]
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reach
# Distances count from the centre of each group's cells
set sums {}
foreach name $spare_cells {
  regexp {^spare_(\d+)_} $name -> index
  set box [[$block findInst $name] getBBox]
  dict lappend sums $index [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set centres {}
dict for {index places} $sums {
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  lappend centres [list $x $y]
}
lassign [cells_beyond $centres $reach_max] reach far
puts [format "spares: farthest cell %.1f um from a group, %d cells beyond %.0f um" $reach [llength $far] $reach_max]
if {[llength $far]} {
  error "spare groups leave [llength $far] cells out of reach"
}

write_db  $build/8_spares.odb
write_def $build/8_spares.def
