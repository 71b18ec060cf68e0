#!/usr/bin/env python3
"""Pin order of valencia_pfa by side, from a DEF, checked against the floorplan's pin plan."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGE_MARGIN_UM = 2.0
KEEPOUT_UM = 40.0

# Pin plan: layer of each edge, and its ports in order from the edge's start (north end of the west and east
# edges, west end of the north and south edges)
WEST_PORT = ["pl_rd_req_valid", "pl_rd_req_ready", "pl_rd_req_wave", "pl_rd_req_offset", "pl_rd_req_tag",
             "pl_rd_rsp_valid", "pl_rd_rsp_ready", "pl_rd_rsp_error", "pl_rd_rsp_tag", "pl_rd_rsp_data",
             "pl_wr_valid", "pl_wr_ready", "pl_wr_wave", "pl_wr_offset", "pl_wr_tag", "pl_wr_data"]
NORTH = ["l1_req_valid", "l1_req_ready", "l1_req_write", "l1_rsp_valid", "l1_rsp_ready", "l1_rsp_error",
         "l1_req_addr"]
SOUTH = ["req_valid", "req_ready", "req_data", "core_rst_n", "hit_valid", "hit_ready", "hit_wave", "hit_lane",
         "hit_data"]
EAST = ["s_axi_awvalid", "s_axi_awready", "s_axi_awaddr", "s_axi_wvalid", "s_axi_wready", "s_axi_wdata",
        "s_axi_wstrb", "s_axi_bvalid", "s_axi_bready", "s_axi_bresp", "s_axi_arvalid", "s_axi_arready",
        "s_axi_araddr", "s_axi_rvalid", "s_axi_rready", "s_axi_rdata", "s_axi_rresp", "axi_clk_en", "axi_rst_n",
        "core_clk", "scan_en"]
LAYERS = {"west": "M4", "north": "M5", "south": "M5", "east": "M4"}
SUPPLIES = {"VDD", "VSS"}


def read_def(path):
    """Die size and each signal pin's layer and centre, in um."""
    pins = {}
    die = None
    units = 1000
    in_pins = False
    current = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                current = words[1]
                pins[current] = {}
            elif in_pins and current and "LAYER" in words:
                pins[current].setdefault("layer", words[words.index("LAYER") + 1])
            elif in_pins and current and ("FIXED" in words or "PLACED" in words):
                numbers = re.findall(r"-?\d+", line)
                pins[current].setdefault("at", (int(numbers[0]) / units, int(numbers[1]) / units))
    if die is None:
        raise ValueError(f"no DIEAREA in {path}")
    return die, {name: pin for name, pin in pins.items() if name not in SUPPLIES}


def bits(names, base):
    """The bits of one port, bit 0 first."""
    if base in names:
        return [base]
    found = sorted((int(m.group(1)), name) for name in names
                   if (m := re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)))
    if not found:
        raise ValueError(f"no port {base}")
    return [name for _, name in found]


def plan(names):
    """Ports of each edge in order from the edge's start."""
    west = []
    for port in range(8):
        for base in WEST_PORT:
            all_bits = bits(names, base)
            width = len(all_bits) // 8
            west += all_bits[port * width:(port + 1) * width]
    north = [name for base in NORTH for name in bits(names, base)]
    for request, response in zip(bits(names, "l1_req_data"), bits(names, "l1_rsp_data")):
        north += [request, response]
    south = [name for base in SOUTH for name in bits(names, base)]
    east = [name for base in EAST for name in bits(names, base)]
    for scan_in, scan_out in zip(bits(names, "scan_in"), bits(names, "scan_out")):
        east += [scan_in, scan_out]
    return {"west": west, "north": north, "south": south, "east": east}


def side_of(at, die):
    x, y = at
    width, height = die
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("out", type=Path, help="pin order file to write")
    args = parser.parse_args()

    faults = []
    try:
        die, pins = read_def(args.def_file)
        planned = plan(set(pins))
    except (OSError, ValueError) as error:
        print(f"pin_order: FAIL {error}")
        sys.exit(1)
    width, height = die

    # Built order along each edge
    built = defaultdict(list)
    for name, pin in pins.items():
        if "at" not in pin or "layer" not in pin:
            faults.append(f"{name} is not placed")
            continue
        built[side_of(pin["at"], die)].append(name)
    along = {"west": lambda n: -pins[n]["at"][1], "east": lambda n: -pins[n]["at"][1],
             "north": lambda n: pins[n]["at"][0], "south": lambda n: pins[n]["at"][0]}
    for side in built:
        built[side].sort(key=along[side])

    # Spans of the plan
    spans = {"west": (EDGE_MARGIN_UM, height - EDGE_MARGIN_UM), "east": (KEEPOUT_UM + EDGE_MARGIN_UM, height - EDGE_MARGIN_UM),
             "north": (EDGE_MARGIN_UM, width - EDGE_MARGIN_UM), "south": (EDGE_MARGIN_UM, width - KEEPOUT_UM - EDGE_MARGIN_UM)}

    lines = ["# side index port layer x_um y_um offset_um"]
    worst_offset = 0.0
    for side in ("west", "north", "east", "south"):
        expected = planned[side]
        got = built.get(side, [])
        if len(got) != len(expected):
            faults.append(f"{side} edge holds {len(got)} pins, the plan {len(expected)}")
        for index, (name, wanted) in enumerate(zip(got, expected)):
            if name != wanted:
                faults.append(f"{side} edge, pin {index}: {name} where the plan has {wanted}")
                break
        low, high = spans[side]
        step = (high - low) / len(expected)
        for index, name in enumerate(got):
            x, y = pins[name]["at"]
            if pins[name]["layer"] != LAYERS[side]:
                faults.append(f"{name} is on {pins[name]['layer']}, the plan has {LAYERS[side]}")
            position = y if side in ("west", "east") else x
            if not low <= position <= high:
                faults.append(f"{name} at {position:.3f} um lies outside the {side} span {low:.1f} to {high:.1f} um")
            # Distance from the plan's evenly spread slot; the plan places the west and east lists from the
            # south end, so their slots count down from the north
            slot = index if side in ("north", "south") else len(got) - 1 - index
            offset = position - (low + (slot + 0.5) * step)
            worst_offset = max(worst_offset, abs(offset))
            lines.append(f"{side} {index} {name} {pins[name]['layer']} {x:.3f} {y:.3f} {offset:+.3f}")
        print(f"pin_order: {side} edge, {len(got)} pins on {LAYERS[side]}, {step:.3f} um apart in the plan")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"pin_order: {sum(len(v) for v in built.values())} pins written to {args.out}, "
          f"at most {worst_offset:.3f} um from their planned slots")
    for fault in faults[:20]:
        print(f"pin_order: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("pin_order: PASS the DEF follows the pin plan on every edge")


if __name__ == "__main__":
    main()
