#!/usr/bin/env python3
"""Setup slack of one layout in three timers: the repair after routing, the flow check and sign-off."""

import argparse
import statistics
import sys

GROUPS = [
    ("west", ("pl_",)),
    ("north", ("l1_",)),
    ("south", ("req_", "hit_")),
    ("east", ("s_axi_",)),
]
WORST_COUNT = 20


class Unreadable(Exception):
    pass


def read_signoff(path):
    """Worst setup slack (ps) of each endpoint in sign-off's timing facts, with its start point."""
    ends = {}
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) != 7 or fields[3] not in ("0", "1"):
                raise Unreadable(f"{path}:{number}: unexpected slack line")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise Unreadable(f"{path}:{number}: slack is not a number") from None
            end, start = fields[5], fields[6]
            if end not in ends or slack < ends[end][0]:
                ends[end] = (slack, start, fields[3] == "1")
    if not ends:
        raise Unreadable(f"{path}: no setup slack")
    return ends


def is_port(name):
    return "/" not in name


def in_group(name, prefixes):
    return is_port(name) and name.startswith(prefixes)


def select(ends):
    """Rows (label, endpoint): the worst endpoints, then the worst of each port group, inputs and outputs apart."""
    ranked = sorted(ends, key=lambda end: (ends[end][0], end))
    rows = [(f"worst {rank}", end) for rank, end in enumerate(ranked[:WORST_COUNT], 1)]
    for side, prefixes in GROUPS:
        inputs = [end for end in ranked if in_group(ends[end][1], prefixes)]
        outputs = [end for end in ranked if ends[end][2] and in_group(end, prefixes)]
        for direction, found in (("in", inputs), ("out", outputs)):
            if not found:
                raise Unreadable(f"no {direction}put path of the {side} ports")
            rows.append((f"{side} {direction}", found[0]))
    return rows


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise Unreadable(f"{path}:{number}: unexpected line")
            try:
                slacks[fields[0]] = float(fields[1])
            except ValueError:
                raise Unreadable(f"{path}:{number}: slack is not a number") from None
    return slacks


def spread(values):
    return f"{min(values):+.1f} to {max(values):+.1f} ps, mean {statistics.mean(values):+.1f} ps"


def table(rows, ends, repair, check):
    lines = []
    widths = (10, max(len(end) for _, end in rows), 8, 8, 8, 8, 8)
    heading = ("Row", "Endpoint", "Repair", "Check", "Sign-off", "R - S", "C - S")
    lines.append("  ".join(title.ljust(width) for title, width in zip(heading, widths)))
    lines.append("  ".join("-" * width for width in widths))
    repair_gaps, check_gaps = [], []
    for label, end in rows:
        for name, slacks in (("repair", repair), ("flow check", check)):
            if end not in slacks:
                raise Unreadable(f"the {name} timed no slack at {end}")
        signoff = ends[end][0]
        repair_gaps.append(repair[end] - signoff)
        check_gaps.append(check[end] - signoff)
        cells = (label, end, f"{repair[end]:+.1f}", f"{check[end]:+.1f}", f"{signoff:+.1f}",
                 f"{repair_gaps[-1]:+.1f}", f"{check_gaps[-1]:+.1f}")
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)))
    lines.append("")
    lines.append(f"repair - sign-off: {spread(repair_gaps)}")
    lines.append(f"flow check - sign-off: {spread(check_gaps)}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off's timing facts of func at the slow corner (sta.tsv)")
    parser.add_argument("--endpoints", help="write the endpoints to time here and stop")
    parser.add_argument("--repair", help="slacks from the repair's session")
    parser.add_argument("--check", help="slacks from the flow check")
    arguments = parser.parse_args()
    try:
        ends = read_signoff(arguments.signoff)
        rows = select(ends)
        if arguments.endpoints:
            with open(arguments.endpoints, "w") as file:
                file.write("".join(f"{end}\n" for end in dict.fromkeys(end for _, end in rows)))
            return 0
        if not arguments.repair or not arguments.check:
            raise Unreadable("both --repair and --check are needed for the table")
        print(table(rows, ends, read_slacks(arguments.repair), read_slacks(arguments.check)))
    except (Unreadable, OSError) as error:
        print(f"timing_correlation: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
