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
# with 1 um of clearance left Metal2 to Metal5 at 13 to 23% in 800 um windows
# of the routed logic, against the 25% minimum. Those layers take shapes down to
# the 1 um minimum width, 0.42 to 0.45 um from metal (rule 0.42). Space between
# fill shapes is set by layer, so that the densest windows reach 25% while the
# whole L stays under the 60% maximum. TopMetal1 gets none, because its
# widened straps alone cover about 60% of the L, inside its 25 to 70% range.
set fill_rules $build/fill.json
exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
del rules["layers"]["TopMetal1"]
spacing = {"Metal2": (0.45, 0.45), "Metal3": (0.42, 0.42), "Metal4": (0.6, 0.45), "Metal5": (1.2, 0.45)}
for name, (to_fill, to_metal) in spacing.items():
    along, across = [5.0, 3.0, 2.0, 1.0], [1.6, 1.2, 1.0, 1.0]
    vertical = name in ("Metal2", "Metal4")
    shape = rules["layers"][name]["non-opc"]
    shape["width"], shape["height"] = (across, along) if vertical else (along, across)
    shape["space_to_fill"], shape["space_to_non_fill"] = to_fill, to_metal
json.dump(rules, open(sys.argv[2], "w"), indent=2)
} $platform/fill.json $fill_rules
density_fill -rules $fill_rules
global_connect

# ---------------------------------------------------------------- hand-off
write_db      $build/13_final.odb
write_def     $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
