#!/usr/bin/env python3
"""Wrapper netlist for the timing model, and the port-by-port comparison of model and flat block slack."""

import argparse
import re
import sys
from pathlib import Path

# A model may be optimistic by the interpolation of its tables alone. Pessimism is safe for the parent, so
# ports beyond the second figure are listed but do not fail.
ROUNDING_PS = 2.0
PESSIMISM_PS = 10.0

# Slack columns of a table, for each check and each edge at the port
CHECKS = ("setup rise", "setup fall", "hold rise", "hold fall")

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", re.M)


def write_wrapper(netlist, out):
    text = netlist.read_text()
    header = text[:text.index(");")]
    top = re.match(r"\s*module\s+(\w+)", header).group(1)
    body = text[text.index(");") + 2:]
    ports = []
    for match in DECLARATION.finditer(body):
        ports.append(match.groups())
        if len(ports) > 1 and body[:match.start()].count("\n") > 20000:
            break
    if not ports:
        sys.exit(f"compare_model: FAIL no ports read from {netlist}")
    lines = [f"module {top}_wrapper ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines += [f"  {top} u_block (\n    {connections}\n  );", "endmodule", ""]
    out.write_text("\n".join(lines))
    print(f"compare_model: wrapper with {len(ports)} ports written to {out}")


def read_table(path):
    table = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2 + len(CHECKS):
            raise ValueError(f"{path}: unparsed line: {line}")
        table[fields[0]] = tuple(fields[1:])
    if not table:
        raise ValueError(f"{path} holds no ports")
    return table


def side(name):
    for prefix, label in (("pl_", "west"), ("l1_", "north"), ("req_", "south"), ("hit_", "south"),
                          ("core_rst_n", "south"), ("s_axi_", "east AXI"), ("axi_rst_n", "east AXI")):
        if name.startswith(prefix):
            return label
    return "east other"


def compare(flat_path, model_path, corner):
    faults = []
    notes = []
    try:
        flat = read_table(flat_path)
        model = read_table(model_path)
    except (OSError, ValueError) as error:
        print(f"compare_model: FAIL {error}")
        return 1
    for name in sorted(set(flat) ^ set(model)):
        faults.append(f"{name} is timed in only one of the two")

    groups = {}
    for name in sorted(set(flat) & set(model)):
        for index, check in enumerate(CHECKS, start=1):
            flat_value, model_value = flat[name][index], model[name][index]
            if flat_value == "-" and model_value == "-":
                continue
            if "-" in (flat_value, model_value):
                faults.append(f"{name} {check}: flat {flat_value}, model {model_value}")
                continue
            difference = float(model_value) - float(flat_value)
            key = (side(name), flat[name][0], check)
            worst = groups.setdefault(key, [0, None, None, float("inf")])
            worst[0] += 1
            if worst[1] is None or difference > worst[1][0]:
                worst[1] = (difference, name)
            if worst[2] is None or difference < worst[2][0]:
                worst[2] = (difference, name)
            worst[3] = min(worst[3], float(flat_value))
            if difference > ROUNDING_PS:
                faults.append(f"{name} {check}: the model is {difference:.1f} ps optimistic "
                              f"(flat {flat_value}, model {model_value})")
            elif difference < -PESSIMISM_PS:
                notes.append(f"{name} {check}: the model is {-difference:.1f} ps pessimistic "
                             f"(flat {flat_value}, model {model_value})")

    print(f"compare_model: {corner}: model minus flat slack, by side, direction, check and edge at the port (ps)")
    print(f"{'side':<11} {'dir':<7} {'check':<10} {'ports':>5} {'lowest':>8} {'highest':>8} {'worst flat':>10}  highest at")
    for (where, direction, check), (count, high, low, worst_flat) in sorted(groups.items()):
        print(f"{where:<11} {direction:<7} {check:<10} {count:>5} {low[0]:>8.1f} {high[0]:>8.1f} {worst_flat:>10.1f}  {high[1]}")
    for note in notes:
        print(f"compare_model: note {corner}: {note}")
    shown = faults[:20]
    for fault in shown:
        print(f"compare_model: FAIL {corner}: {fault}")
    if len(faults) > len(shown):
        print(f"compare_model: FAIL {corner}: {len(faults) - len(shown)} more")
    if faults:
        return 1
    print(f"compare_model: {corner}: PASS, no port is more than {ROUNDING_PS} ps optimistic, "
          f"{len(set(name.split()[0] for name in notes))} ports more than {PESSIMISM_PS} ps pessimistic")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist", type=Path)
    wrapper.add_argument("out", type=Path)
    table = commands.add_parser("compare")
    table.add_argument("flat", type=Path)
    table.add_argument("model", type=Path)
    table.add_argument("corner")
    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args.netlist, args.out)
    else:
        sys.exit(compare(args.flat, args.model, args.corner))


if __name__ == "__main__":
    main()
