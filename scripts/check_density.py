#!/usr/bin/env python3
# ============================================================================
# check_density.py : local density of Activ and Metal1 to Metal5 over the L
# ============================================================================
"""Usage: check_density.py LAYOUT.gds

Steps a window of 800 um by 400 um over the bounding box of the boundary
(189/0), with windows added flush with the top and right edges, and measures
the density of Activ and of Metal1 to Metal5 (drawing and fill, Metal slits
taken out) over the part of each window that lies inside the L. The limits
are those of the kit's rules AFil.g2 and AFil.g3 (Activ, 25 to 65%) and
MFil.h and MFil.k (Metal1 to Metal5, 25 to 75%) for any 800 x 800 um area.

For each layer it prints the windows measured, the lowest and highest
density inside the L with their windows, and, for the lowest, the density
over the whole window as well, with the part outside the L counted empty.
Exits 1 on a window outside the limits, a missing boundary or layer, or a
file it cannot read. Runs in KLayout's Python module."""

import sys

import klayout.db as db

OUTLINE = (189, 0)
WINDOW = 800.0
STEP = 400.0

# name: (drawing and fill layers, slit layer or None, minimum, maximum)
LAYERS = {
    "Activ":  ([(1, 0), (1, 20), (1, 22)], None, 0.25, 0.65),
    "Metal1": ([(8, 0), (8, 22)], (8, 24), 0.25, 0.75),
    "Metal2": ([(10, 0), (10, 22)], (10, 24), 0.25, 0.75),
    "Metal3": ([(30, 0), (30, 22)], (30, 24), 0.25, 0.75),
    "Metal4": ([(50, 0), (50, 22)], (50, 24), 0.25, 0.75),
    "Metal5": ([(67, 0), (67, 22)], (67, 24), 0.25, 0.75),
}


def starts(low, high):
    """Window origins from low with STEP, plus one flush with high."""
    origins = []
    x = low
    while x + WINDOW <= high + 1e-6:
        origins.append(x)
        x += STEP
    if not origins or origins[-1] + WINDOW < high - 1e-6:
        origins.append(max(low, high - WINDOW))
    return origins


def region_of(layout, top, pairs, box):
    region = db.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region.insert(top.begin_shapes_rec_touching(index, box))
    return region


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    gds = sys.argv[1]

    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"check_density: {len(tops)} top cells in {gds}")
    top = tops[0]
    dbu = layout.dbu

    outline_index = layout.find_layer(*OUTLINE)
    if outline_index is None:
        raise SystemExit("check_density: no boundary layer 189/0")
    outline = db.Region(top.begin_shapes_rec(outline_index)).merged()
    if outline.is_empty():
        raise SystemExit("check_density: the boundary layer is empty")
    bbox = outline.bbox()
    left, bottom = bbox.left * dbu, bbox.bottom * dbu
    right, topedge = bbox.right * dbu, bbox.top * dbu
    print(f"boundary: {outline.count()} polygon(s), {outline.area() * dbu * dbu / 1e6:.4f} mm2 inside "
          f"a box of {right - left:.1f} x {topedge - bottom:.1f} um")

    windows = []
    for x in starts(left, right):
        for y in starts(bottom, topedge):
            box = db.Box(round(x / dbu), round(y / dbu), round((x + WINDOW) / dbu), round((y + WINDOW) / dbu))
            inside = outline & db.Region(box)
            area = inside.area()
            if area > 0:
                windows.append((x, y, box, inside, area))
    if not windows:
        raise SystemExit("check_density: no window overlaps the boundary")
    partial = sum(1 for w in windows if w[4] < w[2].area() - 1)
    print(f"windows: {len(windows)} of {WINDOW:.0f} um at a step of {STEP:.0f} um, "
          f"{partial} of them partly outside the L")

    failed = False
    for name, (pairs, slit, low, high) in LAYERS.items():
        present = [p for p in pairs if layout.find_layer(*p) is not None]
        if not present:
            raise SystemExit(f"check_density: no shapes layer for {name}")
        results = []
        for x, y, box, inside, area in windows:
            material = region_of(layout, top, present, box)
            if slit is not None:
                material -= region_of(layout, top, [slit], box)
            covered = (material & inside).merged().area()
            results.append((covered / area, covered / box.area(), x, y))
        if all(r[0] == 0 for r in results):
            raise SystemExit(f"check_density: {name} is empty in every window")
        lowest = min(results)
        highest = max(results)
        below = [r for r in results if r[0] < low]
        above = [r for r in results if r[0] > high]
        verdict = "PASS" if not below and not above else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{name}: lowest {lowest[0] * 100:.2f}% at ({lowest[2]:.0f}, {lowest[3]:.0f}) "
              f"({lowest[1] * 100:.2f}% of the whole window), highest {highest[0] * 100:.2f}% "
              f"at ({highest[2]:.0f}, {highest[3]:.0f}); limits {low * 100:.0f} to {high * 100:.0f}%; "
              f"{len(below)} below, {len(above)} above: {verdict}")
        whole_low = [r for r in results if r[1] < low]
        if whole_low:
            print(f"  {len(whole_low)} window(s) under {low * 100:.0f}% when the part outside the L counts empty, "
                  f"lowest {min(r[1] for r in whole_low) * 100:.2f}%")

    print("DENSITY FAIL" if failed else "DENSITY PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
