#!/usr/bin/env python3
# ============================================================================
# lef_notch.py : clear the notch from the abstract's obstructions
# ============================================================================
"""Usage: lef_notch.py IN.lef OUT.lef SETTINGS.tcl

The layout carries routing obstructions over the notch so that nothing of ceq
is drawn there, and the abstract writer turns them into OBS of the block. The
notch belongs to the despreader, so every OBS rectangle is cut back to the L
and the result written to OUT.lef. Fails on a LEF it cannot read."""

import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)(\s*;.*)$")


def setting(path, name):
    for line in open(path):
        match = re.match(r"^set\s+" + name + r"\s+(\S+)", line)
        if match:
            return float(match.group(1))
    raise SystemExit(f"lef_notch: {name} not found in {path}")


def outside_notch(x0, y0, x1, y1, nx, ny):
    if x1 <= nx or y1 <= ny:
        return [(x0, y0, x1, y1)]
    pieces = []
    if x0 < nx:
        pieces.append((x0, y0, nx, y1))
    if y0 < ny:
        pieces.append((max(x0, nx), y0, x1, ny))
    return pieces


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    source, target, settings = sys.argv[1:]
    nx = setting(settings, "die_width") / 2.0
    ny = setting(settings, "die_height") / 2.0

    lines = open(source).read().split("\n")
    if not any(line.strip().startswith("OBS") for line in lines) or "END LIBRARY" not in lines[-1] + lines[-2]:
        raise SystemExit(f"lef_notch: {source} has no OBS section or no END LIBRARY")

    out = []
    in_obs = False
    cut = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        match = RECT.match(line) if in_obs else None
        if not match:
            out.append(line)
            continue
        x0, y0, x1, y1 = (float(match.group(k)) for k in range(2, 6))
        pieces = outside_notch(x0, y0, x1, y1, nx, ny)
        if pieces != [(x0, y0, x1, y1)]:
            cut += 1
        for px0, py0, px1, py1 in pieces:
            out.append(f"{match.group(1)}{px0:g} {py0:g} {px1:g} {py1:g}{match.group(6)}")

    open(target, "w").write("\n".join(out))
    print(f"lef_notch: {cut} obstruction rectangles cut back to the L (notch x > {nx:g}, y > {ny:g})")


if __name__ == "__main__":
    main()
