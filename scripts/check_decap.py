#!/usr/bin/env python3
# ============================================================================
# check_decap.py : decap share of the free row sites
# ============================================================================
"""Usage: check_decap.py LAYOUT.def LEF_DIR...

Prints the decap share of the row sites that no cell other than decap or
fill takes, and exits 1 below the limit or on anything it cannot read."""

import bisect
import glob
import os
import re
import sys

DECAP_SHARE_MIN = 0.70
DECAP = re.compile(r"sg13g2_decap_\d+$")
FILL = re.compile(r"sg13g2_fill_\d+$")
TURNED = ("W", "E", "FW", "FE")

EMPTY, CELL, DECAP_SITE, FILL_SITE = 0, 1, 2, 3


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------- views
def lef_sizes(folders):
    sizes = {}
    for folder in folders:
        paths = sorted(glob.glob(os.path.join(folder, "*.lef")))
        if not paths:
            raise Unreadable(f"no LEF file in {folder}")
        for path in paths:
            macro = None
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if words[:1] == ["MACRO"]:
                        macro = words[1]
                    elif words[:1] == ["SIZE"] and macro:
                        sizes[macro] = (float(words[1]), float(words[3]))
                    elif words[:1] == ["END"] and words[1:2] == [macro]:
                        macro = None
    return sizes


# ---------------------------------------------------------------- layout
def statements(lines, end):
    """Yields the statements of one DEF section, joined across lines."""
    text = ""
    for line in lines:
        if line.startswith(end):
            if text.strip():
                raise Unreadable(f"statement cut off before {end}: {text.strip()[:80]}")
            return
        text += line
        if line.rstrip().endswith(";"):
            yield text.strip()
            text = ""
    raise Unreadable(f"no {end}")


def complete(path):
    """A layout cut short is refused, whatever sections it still holds."""
    with open(path, "rb") as layout:
        layout.seek(0, os.SEEK_END)
        layout.seek(max(0, layout.tell() - 200))
        if b"END DESIGN" not in layout.read():
            raise Unreadable(f"{path} does not end with END DESIGN")


def read_def(path):
    complete(path)
    units = None
    rows, components = [], []
    row_pattern = re.compile(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
    placed = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                found = row_pattern.match(line)
                if not found:
                    raise Unreadable(f"row not understood: {line.strip()}")
                x, y, count_x, count_y, step_x, step_y = (int(value) for value in found.groups())
                if count_y != 1:
                    raise Unreadable(f"row of {count_y} rows is not handled: {line.strip()}")
                rows.append((x, y, count_x, step_x))
            elif line.startswith("COMPONENTS "):
                for entry in statements(layout, "END COMPONENTS"):
                    found = placed.match(entry)
                    if not found:
                        if re.match(r"-\s+\S+\s+\S+", entry) and "UNPLACED" in entry:
                            name, master = entry.split()[1:3]
                            raise Unreadable(f"cell {name} ({master}) is not placed")
                        raise Unreadable(f"component not understood: {entry[:80]}")
                    name, master, status, x, y, orient = found.groups()
                    components.append((name, master, int(x), int(y), orient))
                break
    if units is None:
        raise Unreadable("no UNITS DISTANCE MICRONS")
    if not rows:
        raise Unreadable("no ROW")
    if not components:
        raise Unreadable("no COMPONENTS")
    return units, rows, components


# ---------------------------------------------------------------- sites
class Sites:
    """One byte per row site, keyed by the row's lower edge."""

    def __init__(self, rows, row_height):
        self.by_y = {}
        for x, y, count, step in rows:
            self.by_y.setdefault(y, []).append((x, step, bytearray(count)))
        self.levels = sorted(self.by_y)
        self.row_height = row_height

    def paint(self, box, kind):
        """Marks the sites under a box and returns how many rows it meets."""
        x0, y0, x1, y1 = box
        first = bisect.bisect_left(self.levels, y0 - self.row_height + 1)
        met = 0
        for y in self.levels[first:]:
            if y >= y1:
                break
            for row_x, step, sites in self.by_y[y]:
                start = max(0, (x0 - row_x) // step)
                end = min(len(sites), -(-(x1 - row_x) // step))
                if end > start:
                    sites[start:end] = bytes([kind]) * (end - start)
                    met += 1
        return met

    def count(self, kind):
        return sum(sites.count(kind) for rows in self.by_y.values() for _, _, sites in rows)


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    try:
        units, rows, components = read_def(sys.argv[1])
        sizes = lef_sizes(sys.argv[2:])
    except (OSError, Unreadable) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1

    # ------------------------------------------------------------ row sites
    heights = {round(sizes[master][1] * units) for master in sizes if DECAP.match(master) or FILL.match(master)}
    if len(heights) != 1:
        print("FAIL no single row height among the decap and fill views")
        return 1
    sites = Sites(rows, heights.pop())
    total = sum(count for _, _, count, _ in rows)

    # Decap and fill go down first, so a cell over them takes the site
    faults = []
    decap_cells = fill_cells = 0
    ordered = sorted(components, key=lambda entry: not (DECAP.match(entry[1]) or FILL.match(entry[1])))
    for name, master, x, y, orient in ordered:
        if master not in sizes:
            faults.append(f"no LEF view of {master} ({name})")
            continue
        width, height = (round(value * units) for value in sizes[master])
        if orient in TURNED:
            width, height = height, width
        if DECAP.match(master):
            kind = DECAP_SITE
            decap_cells += 1
        elif FILL.match(master):
            kind = FILL_SITE
            fill_cells += 1
        else:
            kind = CELL
        met = sites.paint((x, y, x + width, y + height), kind)
        if not met and kind != CELL:
            faults.append(f"{master} {name} lies on no row")

    # ------------------------------------------------------------ figures
    taken = sites.count(CELL)
    decap = sites.count(DECAP_SITE)
    fill = sites.count(FILL_SITE)
    empty = sites.count(EMPTY)
    free = total - taken
    print(f"decap: {len(rows)} rows, {total} sites, {taken} taken by cells and spares")
    print(f"decap: {free} free sites, {decap} decap ({decap_cells} cells), {fill} fill ({fill_cells} cells), {empty} empty")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"decap check failed: {len(faults)} faults")
        return 1
    if free <= 0:
        print("FAIL no free site is left after the cells")
        return 1
    share = decap / free
    print(f"decap: {100 * share:.1f}% of the free sites, limit {100 * DECAP_SHARE_MIN:.0f}%")
    if share < DECAP_SHARE_MIN:
        print(f"FAIL decap takes {100 * share:.1f}% of the free sites, below {100 * DECAP_SHARE_MIN:.0f}%")
        return 1
    print("decap check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
