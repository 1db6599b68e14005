# ============================================================================
# pins.tcl : ports on the west, south and notch edges
# ============================================================================

source flow/settings.tcl
set build $::env(FLOW_BUILD)
read_db $build/2_macros.odb
source flow/libraries.tcl

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regexp {\[(\d+)\]$} $name -> bit
  lappend ports [list [regsub {\[\d+\]$} $name {}] [expr {[info exists bit] ? $bit : -1}] $name]
  unset -nocomplain bit
}
set ports [lmap entry [lsort -index 1 -integer [lsort -index 0 $ports]] { lindex $entry 2 }]

# Pins on the notch edges stand back from its routing blockage by one spacing
set notch_setback 0.5

# ---------------------------------------------------------------- groups
set taken {}
foreach {edge patterns span} $pin_groups {
  set names {}
  foreach name $ports {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $name ni $taken} {
        lappend names $name
        lappend taken $name
        break
      }
    }
  }
  if {![llength $names]} {
    error "pin group $patterns matches no port"
  }

  lassign $span low high
  set step [expr {($high - $low) / [llength $names]}]
  set along [expr {$low + $step / 2.0}]
  foreach name $names {
    switch $edge {
      west {
        set y [expr {round($along / $track_y_pitch) * $track_y_pitch}]
        place_pin -pin_name $name -layer $pin_layer_west -pin_size [list $pin_length 0.24] \
          -location [list [expr {$pin_length / 2.0}] $y]
      }
      notch_west {
        set y [expr {round($along / $track_y_pitch) * $track_y_pitch}]
        place_pin -pin_name $name -layer $pin_layer_west -pin_size [list $pin_length 0.24] \
          -location [list [expr {$notch_x - $notch_setback - $pin_length / 2.0}] $y]
      }
      south {
        set x [expr {round($along / $track_x_pitch) * $track_x_pitch}]
        place_pin -pin_name $name -layer $pin_layer_south -pin_size [list 0.24 $pin_length] \
          -location [list $x [expr {$pin_length / 2.0}]]
      }
      notch_south {
        set x [expr {round($along / $track_x_pitch) * $track_x_pitch}]
        place_pin -pin_name $name -layer $pin_layer_south -pin_size [list 0.24 $pin_length] \
          -location [list $x [expr {$notch_y - $notch_setback - $pin_length / 2.0}]]
      }
    }
    set along [expr {$along + $step}]
  }
}

# ---------------------------------------------------------------- every port placed
set left [lmap name $ports { expr {$name in $taken ? [continue] : $name} }]
if {[llength $left]} {
  error "ports without a pin group: $left"
}

write_db  $build/3_pins.odb
write_def $build/3_pins.def
