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
# of the routed logic, against the 25% minimum. Metal2 to Metal4 take squares
# of up to 5 um where there is room, and strips down to the 1 um minimum width,
# all at the 0.42 um minimum space to fill and to metal (run 21). Metal5 keeps
# 1.2 um between fill shapes, because its straps already carry half of the
# global density. TopMetal1 gets none, because its widened straps alone cover
# about 60% of the L, inside its 25 to 70% range.
set fill_rules $build/fill.json
exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
del rules["layers"]["TopMetal1"]
for name in ("Metal2", "Metal3", "Metal4", "Metal5"):
    if name == "Metal5":
        across, along, to_fill, to_metal = [1.6, 1.2, 1.0, 1.0], [5.0, 3.0, 2.0, 1.0], 1.2, 0.45
    else:
        across, along = [5.0, 3.0, 2.0, 1.6, 1.2, 1.0, 1.0], [5.0, 5.0, 5.0, 5.0, 3.0, 2.0, 1.0]
        to_fill, to_metal = 0.42, 0.42
    vertical = name in ("Metal2", "Metal4")
    shape = rules["layers"][name]["non-opc"]
    shape["width"], shape["height"] = (across, along) if vertical else (along, across)
    shape["space_to_fill"], shape["space_to_non_fill"] = to_fill, to_metal
json.dump(rules, open(sys.argv[2], "w"), indent=2)
} $platform/fill.json $fill_rules

# The filler ignores routing blockages, so it is kept out of the notch by
# filling the L as two rectangles. The seam between them is wider than any
# layer's fill spacing (3 um on TopMetal2).
set fill_seam 5.0
density_fill -rules $fill_rules -area [list 0 0 $notch_x $die_height]
density_fill -rules $fill_rules -area [list [expr {$notch_x + $fill_seam}] 0 $die_width $notch_y]

# The grid filler leaves Metal3 at 33.6% of the L against the 35% global
# minimum (rule M3.j, run 22): its fixed shapes do not fit the gaps between
# the routed wires. scripts/fill_gaps.py cuts fill pieces from those gaps
# themselves, at the same widths and spacings, and they are added here.
write_def $build/13_grid_fill.def
exec python3 scripts/fill_gaps.py $build/13_grid_fill.def $platform flow/settings.tcl Metal3 \
    $build/13_gap_fill_Metal3.txt >@ stdout 2>@ stderr
set block [ord::get_db_block]
set gap_layer [[ord::get_db_tech] findLayer Metal3]
set gap_file [open $build/13_gap_fill_Metal3.txt]
set gap_count 0
while {[gets $gap_file line] >= 0} {
    lassign $line x1 y1 x2 y2
    odb::dbFill_create $block 0 0 $gap_layer $x1 $y1 $x2 $y2
    incr gap_count
}
close $gap_file
if {$gap_count == 0} {
    error "final: no gap fill on Metal3"
}
puts "final: $gap_count gap fill rectangles on Metal3"
file delete $build/13_grid_fill.def
global_connect

# ---------------------------------------------------------------- hand-off
write_db      $build/13_final.odb
write_def     $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
