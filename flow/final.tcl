# ============================================================================
# final.tcl : metal fill and the hand-off netlist and DEF
# ============================================================================

source flow/settings.tcl
set build $::env(FLOW_BUILD)
read_db $build/12_eco.odb
source flow/corners.tcl
set_thread_count 8

# ---------------------------------------------------------------- metal fill
# Fill goes in after the last routing change, on every routing and top layer,
# with the kit's fill shapes and spacings.
density_fill -rules $platform/fill.json
global_connect

# ---------------------------------------------------------------- hand-off
write_db      $build/13_final.odb
write_def     $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
