# ============================================================================
# fill_gaps.py : fill the gaps that the grid filler leaves on one metal layer
# ============================================================================
"""Usage: python fill_gaps.py DEF PLATFORM_DIR SETTINGS.tcl LAYER OUT.txt

Reads the filled DEF, finds every part of the L on LAYER that keeps the fill
spacing to all metal and fill already there and to the SRAMs, keeps the parts
that are at least the minimum fill width across, cuts them on a grid of
squares no wider than the maximum fill width, and writes the rectangles that
make up the pieces to OUT.txt, one "x1 y1 x2 y2" line in database units each.
The placement tool adds them to the database as fill. Runs in KLayout's Python
module.

The grid filler places shapes of a few fixed sizes on a fixed pitch, so it
leaves gaps between the routed wires that are wide enough for fill but do not
fit its grid. Here the pieces follow the free space itself.
"""

import re
import sys

import klayout.db as db

# IHP SG13G2 metal fill rules (layout rules, section 5.18, Metal(n):filler):
# minimum width, maximum width, and minimum space to fill and to metal.
FILL_MIN_WIDTH = 1.00
FILL_MAX_WIDTH = 5.00
FILL_SPACE = 0.42

# GDS layer numbers of the routing layers that this script may fill.
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TEXT_DATATYPE = 25


def settings_value(path, name):
    pattern = re.compile(r"^set\s+" + name + r"\s+(\S+)")
    for line in open(path):
        match = pattern.match(line)
        if match:
            return float(match.group(1))
    raise SystemExit(f"fill_gaps: {name} not found in {path}")


def lef_size(path, name):
    inside = False
    for line in open(path):
        words = line.split()
        if words[:2] == ["MACRO", name]:
            inside = True
        elif inside and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    raise SystemExit(f"fill_gaps: no SIZE for {name} in {path}")


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    def_path, platform, settings, layer_name, out_path = sys.argv[1:]
    if layer_name not in LAYERS:
        raise SystemExit(f"fill_gaps: no fill rules for {layer_name}")
    gds_layer = LAYERS[layer_name]

    # ---------------------------------------------------------------- read DEF
    tech = db.Technology()
    tech.load(f"{platform}/sg13g2.lyt")
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = f"{platform}/sg13g2.map"
    config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] + [
        f"{platform}/lef/{name}.lef" for name in MEMORIES
    ]
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_blockages = False
    config.produce_obstructions = True
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"fill_gaps: {len(tops)} top cells in {def_path}")
    top = tops[0]
    dbu = layout.dbu

    def units(microns):
        return round(microns / dbu)

    # ---------------------------------------------------------------- metal there now
    metal = db.Region()
    datatypes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == gds_layer and info.datatype != TEXT_DATATYPE:
            metal.insert(top.begin_shapes_rec(index))
            datatypes.append(info.datatype)
    if not datatypes:
        raise SystemExit(f"fill_gaps: no {layer_name} shapes in {def_path}")
    metal.merge()
    before = metal.area() * dbu * dbu

    # ---------------------------------------------------------------- where fill may go
    # The L as two rectangles with the same seam as the grid filler, less the
    # SRAMs, whose layouts are not in the DEF.
    width = settings_value(settings, "die_width")
    height = settings_value(settings, "die_height")
    seam = 5.0
    area = db.Region()
    area.insert(db.Box(0, 0, units(width / 2.0), units(height)))
    area.insert(db.Box(units(width / 2.0 + seam), 0, units(width), units(height / 2.0)))
    sizes = {name: lef_size(f"{platform}/lef/{name}.lef", name) for name in MEMORIES}
    memories = db.Region()
    for inst in top.each_inst():
        if inst.cell.name in sizes:
            w, h = sizes[inst.cell.name]
            memories.insert(db.Box(0, 0, units(w), units(h)).transformed(inst.cplx_trans))
    if memories.is_empty():
        raise SystemExit(f"fill_gaps: no SRAM in {def_path}")
    space = units(FILL_SPACE)
    free = area - memories.sized(space) - metal.sized(space)

    # ---------------------------------------------------------------- pieces
    half = units(FILL_MIN_WIDTH) // 2
    free = free.sized(-half).sized(half)
    pitch = units(FILL_MAX_WIDTH + FILL_SPACE)
    side = units(FILL_MAX_WIDTH)
    grid = db.Region()
    box = area.bbox()
    for x in range(box.left - box.left % pitch, box.right, pitch):
        for y in range(box.bottom - box.bottom % pitch, box.top, pitch):
            grid.insert(db.Box(x, y, x + side, y + side))
    pieces = (free & grid).sized(-half).sized(half)
    pieces.merge()

    # The opening above works in x and y. Where two of its squares meet
    # corner to corner, a piece narrows below the minimum width across the
    # diagonal, and two pieces of one grid square can come closer than the
    # fill space corner to corner. Each such piece is cut back to its largest
    # rectangle; a rectangle that still comes too close to another piece is
    # dropped.
    min_width = units(FILL_MIN_WIDTH)
    faults = pieces.width_check(min_width).edges() + pieces.space_check(space).edges()
    faulty = pieces.interacting(faults)
    pieces = pieces.not_interacting(faults)
    cut = db.Region()
    for polygon in faulty.each():
        best = None
        for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            box = part.bbox()
            if part.is_box() and box.width() >= min_width and box.height() >= min_width:
                if best is None or box.area() > best.area():
                    best = box
        if best is not None:
            cut.insert(best)
    kept = cut.not_interacting(pieces.separation_check(cut, space).second_edges())
    kept = kept.not_interacting(kept.space_check(space).edges())
    pieces = pieces + kept
    pieces.merge()
    faults = pieces.width_check(min_width).count() + pieces.space_check(space).count()
    if faults:
        raise SystemExit(f"fill_gaps: {faults} width or space faults left in the pieces")

    rects = []
    for polygon in pieces.each():
        for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not part.is_box():
                raise SystemExit(f"fill_gaps: piece {part} is not a rectangle")
            rects.append(part.bbox())
    added = sum(r.area() for r in rects) * dbu * dbu
    with open(out_path, "w") as out:
        for r in rects:
            out.write(f"{r.left} {r.bottom} {r.right} {r.top}\n")
    l_area = width * height * 0.75
    print(f"fill_gaps: {layer_name} {len(faulty)} pieces cut back, {len(cut) - len(kept)} dropped; "
          f"{len(rects)} rectangles, {added / 1e6:.4f} mm2 added; "
          f"{layer_name} over the L {100 * before / l_area:.2f}% before, without the SRAMs' own shapes")


MEMORIES = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
]

if __name__ == "__main__":
    main()
