# ============================================================================
# decap.tcl : decoupling cells and fillers in the free sites
# ============================================================================

source flow/settings.tcl
set build $::env(FLOW_BUILD)
read_db $build/9_groute.odb
source flow/corners.tcl
set_thread_count 8

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Row area not taken by cells
proc free_area {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + [$box dx] * double([$box dy])}]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]]} {
      set area [expr {$area - [$master getWidth] * double([$master getHeight])}]
    }
  }
  return [expr {$area / $dbu / $dbu}]
}

# ---------------------------------------------------------------- decap and fill
# Decap goes in before detailed routing, because placed after it it breaks the
# kit's Metal1 spacing rule M1.b. Gaps narrower than a decap cell, or left over
# beside one, take fill cells in the same pass.
set free_before [free_area]
filler_placement -prefix FILLER_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_decap_* [$master getName]]} {
    set decap_area [expr {$decap_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
global_connect
check_placement -verbose

puts [format "decap: %.0f of %.0f um2 free, %.1f%%, %.0f um2 left unfilled" \
  $decap_area $free_before [expr {100.0 * $decap_area / $free_before}] [free_area]]

write_db  $build/10_decap.odb
write_def $build/10_decap.def
