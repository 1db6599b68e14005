# ============================================================================
# floorplan.tcl : L-shaped outline, rows, tracks and notch blockages
# ============================================================================

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $platform/lef/$memory.lef
}
source flow/libraries.tcl
set_thread_count 8

read_verilog $build/synth.v
link_design ceq
read_sdc constraints/func.sdc

# ---------------------------------------------------------------- outline
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# ---------------------------------------------------------------- tracks
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ---------------------------------------------------------------- notch
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set nx    [expr {round($notch_x * $dbu)}]
set ny    [expr {round($notch_y * $dbu)}]
set dx    [expr {round($die_width * $dbu)}]
set dy    [expr {round($die_height * $dbu)}]

# Rows that reach above y = H/2 end at x = W/2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ny || [$box xMax] <= $nx} continue
  set site   [$row getSite]
  set name   [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set pitch  [$row getSpacing]
  set sites  [expr {($nx - [lindex $origin 0]) / $pitch}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $pitch
}

odb::dbBlockage_create $block $nx $ny $dx $dy
foreach name $notch_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $nx $ny $dx $dy
}

# ---------------------------------------------------------------- netlist
# Synthesis leaves timing buffers to placement, which sizes and rebuilds them.
remove_buffers

write_db  $build/1_floorplan.odb
write_def $build/1_floorplan.def
