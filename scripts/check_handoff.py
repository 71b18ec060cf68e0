#!/usr/bin/env python3
"""Read the hand-off views of valencia_pfa back and check that they agree with each other."""

import argparse
import gzip
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_gds_layers import ABOVE_M7, kit_layers  # noqa: E402

CORNERS = ["slow", "typical", "fast"]
SUPPLIES = {"VDD", "VSS"}
KEEPOUT_UM = 40.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]


def lef_ports(path):
    text = path.read_text()
    ports = set()
    supplies = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            supplies[name] = body.count("PORT")
        else:
            ports.add(name)
    layers = set(re.findall(r"^\s*LAYER (\S+) ;", text, re.M))
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    return ports, supplies, layers, size, obstructions.group(1) if obstructions else ""


def liberty_ports(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as file:
        text = file.read()
    return set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)), text


def liberty_clock(text):
    """Rising clock tree path of core_clk at the first slew index, early and late, and the minimum period."""
    figures = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path", "minimum_period"):
        match = re.search(rf"timing_type : {kind};.*?(?:cell_rise|rise_constraint)\([^)]*\) \{{\s*values\(\"([\d.]+)",
                          text, re.S)
        figures[kind] = float(match.group(1)) if match else None
    return figures


def netlist_ports(path):
    ports = set()
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports.add(name)
                else:
                    low, high = sorted((int(low), int(high)))
                    ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            elif re.match(r"\s*(wire|[A-Za-z_]\w*\s+[\\\w])", line) and ports:
                break
    return ports


def pin_order_ports(path):
    return {line.split()[2] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}


def keepout_blocked(obstructions, width):
    """Obstruction rectangles on M1 to M4 that reach into the south-east keep-out."""
    found = []
    layer = None
    for line in obstructions.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer in KEEPOUT_LAYERS:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            if x1 > width - KEEPOUT_UM + 1e-6 and y0 < KEEPOUT_UM - 1e-6:
                found.append(f"{layer} {x0} {y0} {x1} {y1}")
    return found


def check_gds(gds, properties, width, faults):
    names = kit_layers(properties)
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    keepout = db.Box(int(round((width - KEEPOUT_UM) / layout.dbu)), 0, int(round(width / layout.dbu)),
                     int(round(KEEPOUT_UM / layout.dbu)))
    used = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get(info.layer, f"{info.layer}/{info.datatype}")
        shapes = top.begin_shapes_rec(index)
        if shapes.at_end():
            continue
        used.add(name)
        if name in ABOVE_M7 or info.layer not in names:
            faults.append(f"the GDS holds shapes on {name}")
        if name in KEEPOUT_LAYERS:
            inside = top.begin_shapes_rec_overlapping(index, keepout)
            if not inside.at_end():
                faults.append(f"the GDS holds {name} ({info.layer}/{info.datatype}) shapes inside the keep-out, "
                              f"first at {inside.shape().bbox().transformed(inside.trans())}")
    return sorted(used)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", type=Path, help="the folder that make handoff writes")
    parser.add_argument("properties", type=Path, help="the installed kit's KLayout layer properties (.lyp)")
    args = parser.parse_args()
    folder = args.handoff

    faults = []
    views = {}
    try:
        lef, supplies, lef_layers, size, obstructions = lef_ports(folder / "valencia_pfa.lef")
        views["LEF"] = lef
        clocks = {}
        for corner in CORNERS:
            views[f"Liberty {corner}"], text = liberty_ports(folder / f"valencia_pfa_{corner}.lib")
            clocks[corner] = liberty_clock(text)
            clocks[corner]["estimates"] = text.count("/* estimate:")
        views["netlist"] = netlist_ports(folder / "valencia_pfa.v")
        views["netlist with physical cells"] = netlist_ports(folder / "valencia_pfa_physical.v")
        views["pin order"] = pin_order_ports(folder / "valencia_pfa_pins.txt")
    except (OSError, ValueError) as error:
        print(f"check_handoff: FAIL {error}")
        sys.exit(1)

    # Ports
    reference = views["netlist"]
    if not reference:
        faults.append("the netlist declares no ports")
    for view, ports in views.items():
        print(f"check_handoff: {view}: {len(ports)} ports")
        for name in sorted(reference - ports)[:5]:
            faults.append(f"{name} is missing from the {view}")
        for name in sorted(ports - reference)[:5]:
            faults.append(f"{name} in the {view} is no port of the netlist")
        if len(ports) != len(reference):
            faults.append(f"the {view} has {len(ports)} ports, the netlist {len(reference)}")

    # Clock figures of the models
    for corner, figures in clocks.items():
        if None in figures.values():
            faults.append(f"the {corner} model lacks a clock tree path or minimum period")
            continue
        print(f"check_handoff: Liberty {corner}: core_clk tree path {figures['min_clock_tree_path']:.1f} to "
              f"{figures['max_clock_tree_path']:.1f} ps at 0 ps slew, minimum period "
              f"{figures['minimum_period']:.1f} ps, {figures['estimates']} pins marked as estimates")

    # Supply pins and layers of the abstract
    for name in sorted(SUPPLIES - set(supplies)):
        faults.append(f"the LEF has no {name} pin")
    for name, count in sorted(supplies.items()):
        print(f"check_handoff: LEF: {name} has {count} feed-point pins")
    for layer in sorted(lef_layers & set(ABOVE_M7)):
        faults.append(f"the LEF names {layer}")
    if not size:
        faults.append("the LEF has no SIZE")
        sys.exit(1)
    width = float(size.group(1))
    for rect in keepout_blocked(obstructions, width):
        faults.append(f"a LEF obstruction reaches into the keep-out: {rect}")
    for layer in [f"M{level}" for level in range(1, 8)]:
        if not re.search(rf"^\s*LAYER {layer} ;", obstructions, re.M):
            faults.append(f"the LEF has no obstruction on {layer}")

    # Layout
    try:
        used = check_gds(folder / "valencia_pfa.gds", args.properties, width, faults)
        metals = [name for name in used if re.fullmatch(r"M\d", name)]
        print(f"check_handoff: GDS: metals {' '.join(metals)} in use")
    except (OSError, RuntimeError, ValueError) as error:
        faults.append(f"the GDS could not be read: {error}")

    for fault in faults:
        print(f"check_handoff: FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"check_handoff: PASS {len(reference)} ports agree in the LEF, the three Liberty models, both netlists "
          f"and the pin order; nothing above M7 in the LEF or GDS, and M1 to M4 free over the keep-out")


if __name__ == "__main__":
    main()
