#!/usr/bin/env python3
# ============================================================================
# check_utilization.py : placed area over the L outline
# ============================================================================
"""Usage: check_utilization.py LAYOUT.def LEF_DIR... [--settings flow/settings.tcl]

Prints the utilization over the L and over its core, and exits 1 above the
settings' utilization_max or on anything it cannot read."""

import argparse
import glob
import os
import re
import subprocess
import sys

TARGET = 0.62
SPACER = re.compile(r"sg13g2_(fill|decap)_\d+$")
SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------- settings
def read_settings(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no settings file {path}")
    script = f"source {{{path}}}\nforeach name [lsort [info vars]] {{ if {{[array exists $name]}} continue; puts \"$name\\t[set $name]\" }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise Unreadable(f"tclsh cannot source {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def number(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        raise Unreadable(f"the settings give no number for {name}")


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
    units, die, masters = None, None, []
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif line.startswith("COMPONENTS "):
                for entry in statements(layout, "END COMPONENTS"):
                    found = re.match(r"-\s+(\S+)\s+(\S+)(\s*;|\s.*?\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)\b)", entry, re.S)
                    if not found:
                        raise Unreadable(f"component not understood: {entry[:80]}")
                    masters.append(found.groups()[:2])
                break
    if units is None:
        raise Unreadable("no UNITS DISTANCE MICRONS")
    if not die or len(die) < 2:
        raise Unreadable("no DIEAREA")
    if not masters:
        raise Unreadable("no COMPONENTS")
    return units, [(x / units, y / units) for x, y in die], masters


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def main():
    parser = argparse.ArgumentParser(description="Placed area over the L outline")
    parser.add_argument("layout")
    parser.add_argument("lef_dirs", nargs="+")
    parser.add_argument("--settings", default=SETTINGS)
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.settings)
        units, die, masters = read_def(arguments.layout)
        sizes = lef_sizes(arguments.lef_dirs)
        width, height = number(settings, "die_width"), number(settings, "die_height")
        notch_x, notch_y = number(settings, "notch_x"), number(settings, "notch_y")
        core = [number(settings, name) for name in ("core_x0", "core_y0", "core_x1", "core_y1")]
        limit = number(settings, "utilization_max")
    except (OSError, Unreadable) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1

    # ------------------------------------------------------------ outline
    # A DIEAREA of two points is the bounding box, and the notch comes from the
    # settings. A polygon is taken as drawn.
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        if abs(x1 - x0 - width) > 0.01 or abs(y1 - y0 - height) > 0.01:
            print(f"FAIL the die is {x1 - x0} x {y1 - y0} um, the settings give {width} x {height} um")
            return 1
        outline = width * height - (width - notch_x) * (height - notch_y)
    else:
        outline = polygon_area(die)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - (core[2] - notch_x) * (core[3] - notch_y)

    # ------------------------------------------------------------ placed area
    missing = sorted({master for _, master in masters if master not in sizes})
    if missing:
        print(f"FAIL no LEF view of {', '.join(missing[:10])}")
        return 1
    cells = sum(sizes[master][0] * sizes[master][1] for _, master in masters
                if master.startswith("sg13g2_") and not SPACER.match(master))
    blocks = sum(sizes[master][0] * sizes[master][1] for _, master in masters if not master.startswith("sg13g2_"))
    placed = cells + blocks
    share = placed / outline
    print(f"utilization: {cells / 1e6:.3f} mm2 of cells and {blocks / 1e6:.3f} mm2 of SRAMs, fill and decap left out")
    print(f"utilization: {100 * placed / core_area:.1f}% of the core of the L ({core_area / 1e6:.3f} mm2)")
    print(f"utilization: {100 * share:.1f}% of the L ({outline / 1e6:.3f} mm2), the figure held to the "
          f"{100 * TARGET:.0f}% target, limit {100 * limit:.0f}%")
    if share > limit:
        print(f"FAIL utilization {100 * share:.1f}% of the L exceeds {100 * limit:.0f}%")
        return 1
    print("utilization check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
