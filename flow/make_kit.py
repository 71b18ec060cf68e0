#!/usr/bin/env python3
"""Build the seven-metal copy of the ASAP7 platform: the kit without M8, M9 and the layers above them."""

import argparse
import re
import shutil
import sys
from pathlib import Path

# Everything above M7. Pad and its cut V9 sit on top of M9, so they go with it.
REMOVED_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]


def lef_blocks(lines):
    """Yield (start, end, kind, name, layers) for each LAYER, VIA and VIARULE block of a LEF file."""
    start = None
    for number, line in enumerate(lines):
        words = line.split()
        if start is None:
            if len(words) >= 2 and words[0] in ("LAYER", "VIA", "VIARULE") and not line[0].isspace():
                start, kind, name, layers = number, words[0], words[1], set()
            continue
        if len(words) >= 2 and words[0] == "LAYER":
            layers.add(words[1])
        if words[:2] == ["END", name]:
            yield start, number, kind, name, layers
            start = None


def strip_lef(text):
    lines = text.splitlines(keepends=True)
    drop = set()
    for start, end, kind, name, layers in lef_blocks(lines):
        gone = (kind == "LAYER" and name in REMOVED_LAYERS) or (kind != "LAYER" and layers & set(REMOVED_LAYERS))
        if gone:
            drop.update(range(start, end + 1))
            # The blank line after a block goes with it.
            if end + 1 < len(lines) and not lines[end + 1].strip():
                drop.add(end + 1)
    return "".join(line for number, line in enumerate(lines) if number not in drop)


def strip_lines(text, pattern):
    """Drop every line that names a removed layer as a whole word after the given command pattern."""
    names = "|".join(REMOVED_LAYERS)
    matcher = re.compile(pattern.format(names=names))
    return "".join(line for line in text.splitlines(keepends=True) if not matcher.search(line))


# Files of the copy that change, with the way each is stripped
EDITS = {
    "lef/asap7_tech_1x_201209.lef": strip_lef,
    "openRoad/make_tracks.tcl": lambda text: strip_lines(text, r"^\s*make_tracks\s+({names})\b"),
    "setRC.tcl": lambda text: strip_lines(text, r"^\s*set_layer_rc\s+.*-(layer|via)\s+({names})\b"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kit", type=Path, help="the installed platform, such as $FLOW_HOME/platforms/asap7")
    parser.add_argument("copy", type=Path, help="the folder to write, such as build/kit/asap7")
    args = parser.parse_args()

    if not (args.kit / "config.mk").is_file():
        sys.exit(f"make_kit: {args.kit} holds no platform")
    if args.copy.exists():
        shutil.rmtree(args.copy)
    shutil.copytree(args.kit, args.copy, symlinks=False)

    # Platform grid files name no layer above M6, so they are copied as they are
    for grid in sorted((args.kit / "openRoad" / "pdn").glob("*.tcl")):
        if any(re.search(rf"\b{layer}\b", grid.read_text()) for layer in REMOVED_LAYERS):
            sys.exit(f"make_kit: {grid} names a removed layer; add it to the edits")

    for relative, edit in EDITS.items():
        target = args.copy / relative
        before = (args.kit / relative).read_text()
        after = edit(before)
        if after == before:
            sys.exit(f"make_kit: nothing removed from {relative}")
        target.write_text(after)
        removed = len(before.splitlines()) - len(after.splitlines())
        print(f"make_kit: {relative}: {removed} lines removed")


if __name__ == "__main__":
    main()
