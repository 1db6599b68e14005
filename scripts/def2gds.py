# ============================================================================
# def2gds.py : stream the routed DEF with cell and SRAM layouts
# ============================================================================
"""Usage: python def2gds.py DEF OUT.gds PLATFORM_DIR SETTINGS.tcl

Reads the DEF with the platform's LEF/DEF layer map, puts the layout of every
standard cell and SRAM in place of its abstract, draws the L outline on the
boundary layer and the die-area layer and writes OUT.gds. Runs in KLayout's Python module.
"""

import re
import sys

import klayout.db as db

BOUNDARY = (189, 0)
DIE_AREA = (189, 4)


def settings_value(path, name):
    pattern = re.compile(r"^set\s+" + name + r"\s+(\S+)")
    for line in open(path):
        match = pattern.match(line)
        if match:
            return float(match.group(1))
    raise SystemExit(f"def2gds: {name} not found in {path}")


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    def_path, out_path, platform, settings = sys.argv[1:]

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
    config.produce_obstructions = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"def2gds: {len(tops)} top cells in {def_path}")
    top = tops[0]

    # ---------------------------------------------------------------- cell layouts
    # Each library is read into the layout, and its cells overwrite the LEF
    # abstracts of the same name. Cells that are empty in the libraries
    # themselves (the SRAMs' bit-cell kit corners) stay empty.
    sources = [f"{platform}/gds/sg13g2_stdcell.gds"] + [f"{platform}/gds/{name}.gds" for name in MEMORIES]
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for path in sources:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
        layout.read(path, merge)
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted(name for name in used if name not in drawn and not name.startswith("VIA_")
                     and layout.cell(name).is_empty())
    if missing:
        raise SystemExit(f"def2gds: no layout for {missing}")
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # ---------------------------------------------------------------- fill
    # The DEF reader puts the metal fill into a cell of its own. Its shapes
    # move up into the top cell, so that the GDS holds no cell that the
    # database lacks.
    for inst in list(top.each_inst()):
        if inst.cell.name == f"{top.name}_DEF_FILL":
            fill = inst.cell_index
            inst.flatten()
            layout.delete_cell(fill)

    # ---------------------------------------------------------------- unnamed layers
    # Layers that the map gives no number would be dropped by the writer, so any
    # such layer with shapes is an error.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0:
            if not top.begin_shapes_rec(index).at_end():
                raise SystemExit(f"def2gds: shapes on unmapped layer {info}")
            layout.delete_layer(index)

    # ---------------------------------------------------------------- L outline
    width = settings_value(settings, "die_width")
    height = settings_value(settings, "die_height")
    dbu = layout.dbu
    w = round(width / dbu)
    h = round(height / dbu)
    corner_x = round(width / 2.0 / dbu)
    corner_y = round(height / 2.0 / dbu)
    outline = db.Polygon([
        db.Point(0, 0), db.Point(w, 0), db.Point(w, corner_y),
        db.Point(corner_x, corner_y), db.Point(corner_x, h), db.Point(0, h),
    ])
    top.shapes(layout.layer(*BOUNDARY)).insert(outline)
    # The DEF's die area is the bounding box of the L, since the database's die
    # is a rectangle with the notch blocked. Its box is drawn again as the L, so
    # that no boundary shape of ceq claims the notch.
    die_area = top.shapes(layout.layer(*DIE_AREA))
    die_area.clear()
    die_area.insert(outline)

    # No write dates in the stream, so that the same DEF gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(out_path, options)
    print(f"def2gds: wrote {out_path}, top cell {top.name}, {len(used)} cells")


MEMORIES = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
]

if __name__ == "__main__":
    main()
