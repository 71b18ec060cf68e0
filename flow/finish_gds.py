#!/usr/bin/env python3
"""Finish the flow's merged GDS: pin shapes onto drawn metal, and no shape of the top cell off the kit's layers."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# ASAP7 layer numbers of M1 to M7, with pins on datatype 251 and drawn metal on 0
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
PIN = 251
DRAWN = 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("properties", type=Path, help="the installed kit's KLayout layer properties (.lyp)")
    args = parser.parse_args()

    kit_layers = {int(number) for number in re.findall(r"<source>(\d+)/\d+@\d+</source>", args.properties.read_text())}
    layout = db.Layout()
    layout.read(args.gds_in)
    tops = layout.top_cells()
    if len(tops) != 1 or not kit_layers:
        sys.exit(f"finish_gds: {len(tops)} top cells in {args.gds_in}, {len(kit_layers)} kit layers")
    top = tops[0]

    # The router ends its wires at the edge of each port's pin shape, which is written on the pin datatype
    # alone, so without a drawn copy the parent's wire would meet no metal there.
    copied = 0
    for number in METALS.values():
        source = layout.find_layer(number, PIN)
        if source is None:
            continue
        target = layout.layer(number, DRAWN)
        for shape in top.shapes(source).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1
    if not copied:
        sys.exit(f"finish_gds: no pin shape in the top cell of {args.gds_in}")

    # The DEF reader writes the keep-out's placement blockage on a free layer number of its own, which is no
    # mask layer, so shapes of the top cell on layers that the kit does not name are dropped.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = top.shapes(index).size()
        if count and info.layer not in kit_layers:
            top.shapes(index).clear()
            print(f"finish_gds: {count} shapes of {top.name} on {info.layer}/{info.datatype} dropped")

    layout.write(args.gds_out)
    print(f"finish_gds: {copied} pin shapes of {top.name} copied onto drawn metal")


if __name__ == "__main__":
    main()
