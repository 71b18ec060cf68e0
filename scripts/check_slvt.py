#!/usr/bin/env python3
"""Check the specification's limit on SLVT cells in a DEF or a gate-level netlist of valencia_pfa."""

import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 25.0
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    declared = int(section.group(1))
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != declared:
        raise ValueError(f"COMPONENTS declares {declared} instances, {len(masters)} read")
    return masters


def netlist_masters(text):
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    masters = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)
    if not masters:
        raise ValueError("no instances found")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", type=Path, help="a DEF (.def) or a Verilog netlist (.v)")
    args = parser.parse_args()

    try:
        text = args.layout.read_text()
        masters = def_masters(text) if args.layout.suffix == ".def" else netlist_masters(text)
    except (OSError, ValueError) as error:
        print(f"check_slvt: FAIL {args.layout}: {error}")
        return 1

    counts = {"L": 0, "R": 0, "SL": 0}
    others = set()
    for master in masters:
        if PHYSICAL.match(master):
            continue
        found = CELL.match(master)
        if found:
            counts[found.group(1)] += 1
        elif not master.startswith("fakeram") and master not in ("module", "endmodule"):
            others.add(master)
    if others:
        print(f"check_slvt: FAIL cells of no known threshold: {', '.join(sorted(others)[:5])}")
        return 1

    cells = sum(counts.values())
    if not cells:
        print(f"check_slvt: FAIL {args.layout}: no standard cells")
        return 1
    share = 100.0 * counts["SL"] / cells
    print(f"check_slvt: {cells} cells, {counts['L']} LVT, {counts['R']} RVT, {counts['SL']} SLVT ({share:.2f}%)")
    if share > LIMIT_PCT:
        print(f"check_slvt: FAIL SLVT takes {share:.2f}% of the cells, over the limit of {LIMIT_PCT:.0f}%")
        return 1
    print("check_slvt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
