#!/usr/bin/env python3
"""Check that a GDS of valencia_pfa holds no shape, via, pin or label above M7."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

ABOVE_M7 = {"V7", "M8", "V8", "M9", "V9", "Pad"}


def kit_layers(properties):
    """GDS layer number of each layer name, from the kit's KLayout layer properties."""
    names = {}
    text = properties.read_text()
    for name, source in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+(\S+)[^<]*</name>\s*<source>(\d+)/\d+@\d+</source>", text):
        names.setdefault(int(source), name)
    if not names:
        raise ValueError(f"no layers read from {properties}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path)
    parser.add_argument("properties", type=Path, help="the installed kit's KLayout layer properties (.lyp)")
    args = parser.parse_args()

    faults = []
    try:
        names = kit_layers(args.properties)
        layout = db.Layout()
        layout.read(str(args.gds))
    except (OSError, RuntimeError, ValueError) as error:
        print(f"check_gds_layers: FAIL {error}")
        return 1

    tops = layout.top_cells()
    if len(tops) != 1:
        faults.append(f"{len(tops)} top cells")

    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if shapes:
            counts[(info.layer, info.datatype)] = shapes

    for (layer, datatype), shapes in sorted(counts.items()):
        name = names.get(layer)
        if name is None:
            faults.append(f"{shapes} shapes on {layer}/{datatype}, a layer the kit does not name")
        elif name in ABOVE_M7:
            faults.append(f"{shapes} shapes on {name} ({layer}/{datatype})")

    metals = sorted({names[layer] for layer, _ in counts if names.get(layer, "").startswith("M")})
    print(f"check_gds_layers: {args.gds.name}: metals {' '.join(metals)}, {len(counts)} layers in use")
    if "M7" not in metals:
        faults.append("no shape on M7, so the file is not a routed block")

    for fault in faults:
        print(f"check_gds_layers: FAIL {fault}")
    if faults:
        return 1
    print("check_gds_layers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
