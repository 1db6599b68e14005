# ============================================================================
# picture.tcl : picture of the placed L with macros and notch
# ============================================================================

set build    $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $platform/lef/$memory.lef
}
read_def $build/6_place.def

# Cells, macros, pins and blockages; the grid and routing stay hidden
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Blockages/Placement true} \
  -display_option {Blockages/Routing true} \
  $build/6_place.png
