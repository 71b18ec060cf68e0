#!/usr/bin/env python3
"""Draw the global router's congestion report as a PNG, with the macros of a DEF in grey."""

import argparse
import re
import struct
import zlib
from pathlib import Path

SCALE = 4  # pixels per um
ENTRY = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs:[^\n]*\n\tcomment: capacity:\d+ usage:\d+ congestion:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
)


def macro_boxes(def_file, lef_dir):
    text = def_file.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = {}
    for lef in lef_dir.glob("fakeram*.lef"):
        found = re.search(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", lef.read_text(), re.S | re.M)
        sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    boxes = []
    for master, x, y in re.findall(r"^\s*-\s+\S+\s+(fakeram\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        width, height = sizes[master]
        boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    return die, boxes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 6))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path)
    parser.add_argument("picture", type=Path)
    parser.add_argument("--def", dest="def_file", type=Path, help="a DEF of the same layout, for the macros")
    parser.add_argument("--lef-dir", type=Path, help="the folder of the macros' LEF files")
    args = parser.parse_args()

    entries = [(kind, int(value), *map(float, box)) for kind, value, *box in ENTRY.findall(args.report.read_text())]
    die, boxes = (0.0, 0.0, 0.0, 0.0), []
    if args.def_file:
        die, boxes = macro_boxes(args.def_file, args.lef_dir)
    right = max([die[2]] + [entry[4] for entry in entries])
    top = max([die[3]] + [entry[5] for entry in entries])
    width, height = int(right * SCALE) + 1, int(top * SCALE) + 1
    pixels = bytearray(width * height * 3)

    def paint(x0, y0, x1, y1, colour, add=False):
        for row in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            offset = (height - 1 - row) * width * 3
            for column in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                for channel in range(3):
                    index = offset + column * 3 + channel
                    pixels[index] = min(255, pixels[index] + colour[channel]) if add else colour[channel]

    for box in boxes:
        paint(*box, (70, 70, 70))
    # Brightness grows with the overflow of the gcell, full at 10 tracks
    for kind, value, x0, y0, x1, y1 in entries:
        level = min(255, 60 + 20 * value)
        paint(x0, y0, x1, y1, (level, 0, 0) if kind == "Horizontal" else (0, 0, level), add=True)
    write_png(args.picture, width, height, pixels)
    print(f"congestion_picture: {len(entries)} congested gcells, {len(boxes)} macros, {args.picture}")


if __name__ == "__main__":
    main()
