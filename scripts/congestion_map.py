#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : picture of global route overflow over the macros
# ============================================================================
"""Draws the overflow of a global route congestion report as a PNG.

Usage: congestion_map.py PLACED.def CONGESTION.rpt LEF_DIR OUT.png
"""

import re
import struct
import sys
import zlib
from pathlib import Path

SCALE = 2.5  # um per pixel


def macro_sizes(lef_dir):
    sizes = {}
    for lef in Path(lef_dir).glob("RM_IHPSG13_*.lef"):
        text = lef.read_text()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def placed_macros(def_file, sizes):
    text = Path(def_file).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    boxes = []
    pattern = r"- \S+ (RM_IHPSG13_\S+) \+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\w+)"
    for master, x, y, orient in re.findall(pattern, text):
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes.append((int(x) / dbu, int(y) / dbu, width, height))
    return die, boxes


def overflow(report):
    text = Path(report).read_text()
    pattern = r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    return [(int(over), *map(float, box)) for over, *box in re.findall(pattern, text)]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def main():
    def_file, report, lef_dir, out = sys.argv[1:5]
    die, macros = placed_macros(def_file, macro_sizes(lef_dir))
    width = int(die[2] / SCALE) + 1
    height = int(die[3] / SCALE) + 1
    pixels = bytearray([255] * width * height * 3)

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 / SCALE)), min(height, int(y1 / SCALE) + 1)):
            flipped = height - 1 - row
            for column in range(max(0, int(x0 / SCALE)), min(width, int(x1 / SCALE) + 1)):
                at = (flipped * width + column) * 3
                pixels[at:at + 3] = bytes(colour)

    # Notch, macros, then overflow from yellow (1 track) to red (8 and more)
    fill(die[2] / 2, die[3] / 2, die[2], die[3], (200, 200, 200))
    for x, y, w, h in macros:
        fill(x, y, x + w, y + h, (150, 180, 220))
    total = 0
    for over, x0, y0, x1, y1 in overflow(report):
        total += over
        level = min(over, 8) / 8.0
        fill(x0, y0, x1, y1, (255, int(230 * (1 - level)), 0))
    write_png(out, pixels, width, height)
    print(f"{out}: {total} tracks of overflow drawn, {len(macros)} macros")


if __name__ == "__main__":
    main()
