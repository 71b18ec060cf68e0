#!/usr/bin/env python3
"""Port groups at the block's edges: worst slack at sign-off's slow corner and register placement."""

import argparse
import csv
import fnmatch
import sys

GROUPS = [
    ("west", ["pl_*"]),
    ("north", ["l1_*"]),
    ("south", ["req_*", "hit_*"]),
    ("east", ["s_axi_*"]),
]


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def read_layout(path):
    rows = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["port"]] = row
    if not rows:
        sys.exit(f"boundary_report: FAIL no ports in {path}")
    return rows


def read_slack(path, ports):
    """Worst setup slack of each group's inputs and outputs, in ps.

    Sign-off lists each end once with its worst start. An input's slack is read at the ends whose worst start
    is that input, so an input path hidden behind a worse register path at the same end is not seen.
    """
    worst = {}
    outputs_seen = 0
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) < 7:
                sys.exit(f"boundary_report: FAIL unreadable slack line in {path}: {line.strip()}")
            check, value, end, start = fields[2], float(fields[4]) * 1000.0, fields[5], fields[6]
            if check == "output setup":
                outputs_seen += 1
                key = (group_of(end), "output")
            elif check == "setup" and start in ports and ports[start]["direction"] == "input":
                key = (group_of(start), "input")
            else:
                continue
            if key[0] is not None:
                worst[key] = min(worst.get(key, value), value)
    if not outputs_seen:
        sys.exit(f"boundary_report: FAIL no output setup slack in {path}")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="table from boundary_layout.tcl")
    parser.add_argument("timing", help="sign-off's sta.tsv of func mode at the slow corner")
    arguments = parser.parse_args()

    ports = read_layout(arguments.layout)
    worst = read_slack(arguments.timing, ports)

    header = ["group", "worst input", "worst output", "ports with a register", "output: longest", "most repeaters",
              "input: longest", "most repeaters"]
    lines = []
    failed = False
    for name, patterns in GROUPS:
        members = [row for port, row in ports.items() if group_of(port) == name]
        registers = [row for row in members if row["end"] == "register"]
        if not registers:
            print(f"boundary_report: FAIL no register found behind any port of {name}")
            failed = True
            continue
        cells = [
            f"{name} ({', '.join(patterns)})",
            f"{worst[(name, 'input')]:+.1f} ps" if (name, "input") in worst else "none timed",
            f"{worst[(name, 'output')]:+.1f} ps" if (name, "output") in worst else "none timed",
            f"{len(registers)} of {len(members)}",
        ]
        for direction in ("output", "input"):
            found = [row for row in registers if row["direction"] == direction]
            if not found:
                cells += ["none", "none"]
                continue
            farthest = max(found, key=lambda row: float(row["distance_um"]))
            most = max(found, key=lambda row: int(row["repeaters"]))
            cells += [
                f"{float(farthest['distance_um']):.1f} um ({farthest['port']})",
                f"{most['repeaters']} ({most['port']})",
            ]
        lines.append(cells)
    widths = [max(len(row[i]) for row in [header] + lines) for i in range(len(header))]
    for row in [header] + lines:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
