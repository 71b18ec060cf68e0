#!/usr/bin/env python3
"""Check that the seven-metal platform copy differs from the installed kit only by removed lines."""

import argparse
import difflib
import filecmp
import re
import sys
from pathlib import Path

ABOVE_M7 = ["V7", "M8", "V8", "M9", "V9", "Pad"]
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
ROUTING_FILES = [TECH_LEF, "openRoad/make_tracks.tcl", "setRC.tcl", "fastroute.tcl"] + [
    f"openRoad/pdn/{name}" for name in
    ("grid_strategy-M1-M2-M5-M6.tcl", "BLOCKS_grid_strategy.tcl", "BLOCK_grid_strategy.tcl")
]


def files_under(root):
    return {path.relative_to(root).as_posix() for path in root.rglob("*") if path.is_file()}


def read_lines(path):
    try:
        return path.read_text().splitlines(keepends=True)
    except UnicodeDecodeError:
        return None


def compare(kit, copy, faults):
    kit_files = files_under(kit)
    copy_files = files_under(copy)
    for name in sorted(kit_files - copy_files):
        faults.append(f"{name}: missing from the copy")
    for name in sorted(copy_files - kit_files):
        faults.append(f"{name}: not in the kit")

    changed = 0
    for name in sorted(kit_files & copy_files):
        if filecmp.cmp(kit / name, copy / name, shallow=False):
            continue
        changed += 1
        before = read_lines(kit / name)
        after = read_lines(copy / name)
        if before is None or after is None:
            faults.append(f"{name}: binary file changed")
            continue
        matcher = difflib.SequenceMatcher(None, before, after, autojunk=False)
        removed = 0
        for tag, low, high, new_low, new_high in matcher.get_opcodes():
            if tag == "equal":
                continue
            if tag == "delete":
                removed += high - low
                continue
            shown = (after[new_low] if new_low < new_high else before[low]).rstrip()
            faults.append(f"{name}:{low + 1}: {tag} of kit lines, not a removal: {shown!r}")
        print(f"check_kit: {name}: {removed} lines removed")
    return changed


def check_layers(copy, faults):
    pattern = re.compile(r"\b(" + "|".join(ABOVE_M7) + r")\b")
    for name in ROUTING_FILES:
        path = copy / name
        if not path.is_file():
            faults.append(f"{name}: missing from the copy")
            continue
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if line.lstrip().startswith("#"):
                continue
            found = pattern.search(line)
            if found:
                faults.append(f"{name}:{number}: still names {found.group(1)}")

    # The routing stack of the copy ends at M7
    routing = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING", (copy / TECH_LEF).read_text(), re.M)
    if routing != [f"M{level}" for level in range(1, 8)]:
        faults.append(f"{TECH_LEF}: routing layers are {routing}, not M1 to M7")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kit", type=Path)
    parser.add_argument("copy", type=Path)
    args = parser.parse_args()

    faults = []
    for root in (args.kit, args.copy):
        if not (root / TECH_LEF).is_file():
            faults.append(f"{root}: no {TECH_LEF}")
    if not faults:
        changed = compare(args.kit, args.copy, faults)
        check_layers(args.copy, faults)
        if changed == 0:
            faults.append("the copy equals the kit, so nothing was removed")

    for fault in faults:
        print(f"check_kit: FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"check_kit: PASS {args.copy} differs from {args.kit} only by removed lines")


if __name__ == "__main__":
    main()
