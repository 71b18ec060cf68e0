#!/usr/bin/env python3
"""Abstract LEF of valencia_pfa: the router's abstract with the block's own obstructions and feed-point supply pins."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

KEEPOUT_UM = 40.0
OPEN_OVER_KEEPOUT = ["M1", "M2", "M3", "M4"]
BLOCKED = ["M5", "M6", "M7"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def pin_blocks(text):
    """Start, end and name of each PIN block of the macro."""
    for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S):
        yield match.start(), match.end(), match.group(1)


def straps(block):
    """M7 rectangles of a supply pin, as (x0, y0, x1, y1)."""
    found = []
    layer = None
    for line in block.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "M7":
            found.append(tuple(float(value) for value in words[1:5]))
    return found


def supply_pin(name, use, points, width):
    half = width / 2
    lines = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
    for x, y in points:
        lines += ["    PORT", "      LAYER M7 ;",
                  f"        RECT  {x - half:.3f} {y - half:.3f} {x + half:.3f} {y + half:.3f} ;", "    END"]
    lines.append(f"  END {name}")
    return "\n".join(lines) + "\n"


def obstructions(width, height):
    keep_x = width - KEEPOUT_UM
    lines = ["  OBS"]
    for layer in OPEN_OVER_KEEPOUT:
        lines += [f"    LAYER {layer} ;",
                  f"     RECT  0 0 {keep_x:.3f} {height:.3f} ;",
                  f"     RECT  {keep_x:.3f} {KEEPOUT_UM:.3f} {width:.3f} {height:.3f} ;"]
    for layer in BLOCKED:
        lines += [f"    LAYER {layer} ;", f"     RECT  0 0 {width:.3f} {height:.3f} ;"]
    lines.append("  END")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", type=Path, help="abstract written by the router")
    parser.add_argument("sources", type=Path, help="sign-off's power sources, the parent's M7 feed points")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    text = args.raw.read_text()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        sys.exit(f"abstract_lef: no SIZE in {args.raw}")
    width, height = float(size.group(1)), float(size.group(2))
    sources = tomllib.loads(args.sources.read_text())["power"]["sources"]

    # Supply pins at the feed points
    # A point must lie on an M7 strap of its own net, and its pin is a square of that strap's width.
    pieces = []
    position = 0
    found = set()
    for start, end, name in pin_blocks(text):
        pieces.append(text[position:start])
        position = end
        if name not in SUPPLIES:
            pieces.append(text[start:end])
            continue
        found.add(name)
        rectangles = straps(text[start:end])
        points = []
        for layer, x, y in sources[name]:
            on = [r for r in rectangles if layer == "M7" and r[0] <= x <= r[2] and r[1] <= y <= r[3]]
            if not on:
                sys.exit(f"abstract_lef: {name} feed point ({x}, {y}) lies on no M7 strap of {name}")
            points.append((x, y))
        strap_width = min(r[2] - r[0] for r in rectangles)
        pieces.append(supply_pin(name, SUPPLIES[name], points, strap_width))
        print(f"abstract_lef: {name} has {len(points)} feed-point pins, {strap_width:.3f} um square, on M7")
    pieces.append(text[position:])
    text = "".join(pieces)
    if found != set(SUPPLIES):
        sys.exit(f"abstract_lef: supply pins {sorted(set(SUPPLIES) - found)} missing from {args.raw}")

    # Obstructions
    text, count = re.subn(r"^  OBS\n.*?^  END\n", lambda _: obstructions(width, height), text, count=1,
                          flags=re.M | re.S)
    if count != 1:
        sys.exit(f"abstract_lef: no OBS section in {args.raw}")
    text = re.sub(r"^# generated-by:.*\n", "", text, flags=re.M)
    args.out.write_text(text)
    print(f"abstract_lef: {width:.3f} x {height:.3f} um, M1 to M4 open over the {KEEPOUT_UM:.0f} um south-east "
          f"keep-out, written to {args.out}")


if __name__ == "__main__":
    main()
