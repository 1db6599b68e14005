# ============================================================================
# final.tcl : metal fill and the hand-off netlist and DEF
# ============================================================================

source flow/settings.tcl
set build $::env(FLOW_BUILD)
read_db $build/12_eco.odb
source flow/corners.tcl
set_thread_count 8

# ---------------------------------------------------------------- metal fill
# Fill goes in after the last routing change. The kit's fill shapes of 5 x 2 um
# with 1 um of clearance left Metal2 to Metal5 at 13 to 23% in the routed 800 um
# windows, against the 25% minimum, so those layers take shapes down to the
# 1 um minimum width at 0.45 um from fill and metal (rules 0.42). TopMetal1 gets
# none, because its widened straps alone cover about 60% of the L, between the
# 25% minimum and the 70% maximum.
set fill_rules $build/fill.json
exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
del rules["layers"]["TopMetal1"]
for name in ("Metal2", "Metal3", "Metal4", "Metal5"):
    along, across = [5.0, 3.0, 2.0, 1.0], [1.6, 1.2, 1.0, 1.0]
    shape = rules["layers"][name]["non-opc"]
    vertical = name in ("Metal2", "Metal4")
    shape["width"], shape["height"] = (across, along) if vertical else (along, across)
    shape["space_to_fill"], shape["space_to_non_fill"] = 0.45, 0.45
json.dump(rules, open(sys.argv[2], "w"), indent=2)
} $platform/fill.json $fill_rules
density_fill -rules $fill_rules
global_connect

# ---------------------------------------------------------------- hand-off
write_db      $build/13_final.odb
write_def     $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
