#!/usr/bin/env python3
# ============================================================================
# check_notch.py : nothing of ceq inside the notch of the GDS
# ============================================================================
"""Usage: check_notch.py LAYOUT.gds SETTINGS.tcl

Counts the shapes, on every layer and at every level of the hierarchy, that
reach into the notch (x > notch_x and y > notch_y), boundary shapes included,
and checks that the boundary layer draws the L. Exits 1 on any shape in the
notch, a boundary that is not the L, or a file it cannot read. Runs in KLayout's Python module."""

import re
import sys

import klayout.db as db

BOUNDARY = 189
OUTLINE = (189, 0)


def settings_value(path, name):
    pattern = re.compile(r"^set\s+" + name + r"\s+(\S+)")
    for line in open(path):
        match = pattern.match(line)
        if match:
            return float(match.group(1))
    raise SystemExit(f"check_notch: {name} not found in {path}")


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    gds, settings = sys.argv[1:]

    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"check_notch: {len(tops)} top cells in {gds}")
    top = tops[0]
    dbu = layout.dbu

    # ---------------------------------------------------------------- outline
    width = round(settings_value(settings, "die_width") / dbu)
    height = round(settings_value(settings, "die_height") / dbu)
    notch_x, notch_y = width // 2, height // 2
    l_shape = db.Region(db.Polygon([
        db.Point(0, 0), db.Point(width, 0), db.Point(width, notch_y),
        db.Point(notch_x, notch_y), db.Point(notch_x, height), db.Point(0, height),
    ]))
    notch = db.Box(notch_x, notch_y, width, height)
    inside = db.Region(notch)

    failures = 0
    outline_index = layout.find_layer(*OUTLINE)
    drawn = db.Region() if outline_index is None else db.Region(top.begin_shapes_rec(outline_index))
    if not (drawn ^ l_shape).is_empty():
        print(f"check_notch: FAIL boundary {OUTLINE[0]}/{OUTLINE[1]} does not draw the L")
        failures += 1

    # ---------------------------------------------------------------- shapes in the notch
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = db.RecursiveShapeIterator(layout, top, index, notch, True)
        region = db.Region(shapes) & inside
        count = region.count()
        if count and info.layer == BOUNDARY:
            print(f"check_notch: FAIL {info.layer}/{info.datatype} boundary shape over the notch "
                  f"(bounding box {region.bbox().to_dtype(dbu)})")
            failures += 1
        elif count:
            area = region.area() * dbu * dbu
            print(f"check_notch: FAIL {info.layer}/{info.datatype} {count} shapes in the notch, {area:.1f} um2")
            failures += 1

    print(f"check_notch: notch ({notch_x * dbu:.1f}, {notch_y * dbu:.1f}) to "
          f"({width * dbu:.1f}, {height * dbu:.1f}) um, {len(layout.layer_indexes())} layers read, "
          f"{failures} failures")
    print("check_notch: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
