#!/usr/bin/env python3
"""Current drawn at each feed point of one rail, from the drop check's current report.

The feed point's nodes are the report's M7 nodes inside its square (0.544 um, as sign-off's power sources are
drawn), or, where the strap's nodes (0.64 um apart) miss the square, the nearest M7 node within one pitch of its
centre. The point's current is the sum of the currents of the report's resistors that have one end on those
nodes and the other end off them: a source node is at the supply, so every such current leaves it. Prints the
count, the sum, the average, the least and the most, and fails on a missing file, an unparsed line, or a feed
point with no M7 node that near.
"""
import argparse
import re
import sys

HALF = 272  # nm, half the side of a feed point
PITCH = 640  # nm, between a strap's nodes in the report


def read_sources(path, net):
    text = open(path).read()
    block = re.search(r"sources\.%s = \[(.*?)\]\n" % net, text, re.S)
    if not block:
        sys.exit(f"feed_currents: FAIL {path} has no sources.{net}")
    points = re.findall(r'"M7", ([\d.]+), ([\d.]+)', block.group(1))
    if not points:
        sys.exit(f"feed_currents: FAIL sources.{net} in {path} has no M7 point")
    return [(round(float(x) * 1000), round(float(y) * 1000)) for x, y in points]


def read_report(path, points):
    """Current entering the grid at each feed point, in A."""
    by_place = {(round(x / 1000), round(y / 1000)): index for index, (x, y) in enumerate(points)}

    def point_of(layer, x, y):
        """The feed point within one pitch of an M7 node, or None."""
        if layer != "M7":
            return None
        for key in ((round(x / 1000) + dx, round(y / 1000) + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)):
            index = by_place.get(key)
            if index is not None and abs(x - points[index][0]) <= PITCH and abs(y - points[index][1]) <= PITCH:
                return index
        return None

    resistors = []
    with open(path) as report:
        header = report.readline().strip()
        if not header.startswith("Node0 Layer,"):
            sys.exit(f"feed_currents: FAIL {path} has no current report header")
        for number, line in enumerate(report, start=2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 7:
                    raise ValueError
                amps = abs(float(fields[6]))
                ends = [(fields[0], round(float(fields[1]) * 1000), round(float(fields[2]) * 1000)),
                        (fields[3], round(float(fields[4]) * 1000), round(float(fields[5]) * 1000))]
            except ValueError:
                sys.exit(f"feed_currents: FAIL {path} line {number} is not parsed: {line.strip()}")
            near = [point_of(*end) for end in ends]
            if near != [None, None]:
                resistors.append((ends, near, amps))

    # Each point's source nodes
    candidates = [set() for _ in points]
    for ends, near, _ in resistors:
        for end, index in zip(ends, near):
            if index is not None:
                candidates[index].add(end)
    sources = []
    for index, (x, y) in enumerate(points):
        inside = {node for node in candidates[index] if abs(node[1] - x) <= HALF and abs(node[2] - y) <= HALF}
        if not inside and candidates[index]:
            inside = {min(candidates[index], key=lambda node: abs(node[1] - x) + abs(node[2] - y))}
        if not inside:
            sys.exit(f"feed_currents: FAIL no M7 node of the report near the feed point at ({x / 1000:.3f}, {y / 1000:.3f})")
        sources.append(inside)

    current = [0.0] * len(points)
    for ends, near, amps in resistors:
        for end, other, index in ((ends[0], ends[1], near[0]), (ends[1], ends[0], near[1])):
            if index is not None and end in sources[index] and other not in sources[index]:
                current[index] += amps
    return current


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources_file", help="sign-off's power sources (signoff/valencia_pfa.sources.toml)")
    parser.add_argument("ir_folder", help="the ir folder of a sign-off run")
    parser.add_argument("net")
    args = parser.parse_args()

    points = read_sources(args.sources_file, args.net)
    currents = [amps * 1000 for amps in read_report(f"{args.ir_folder}/{args.net}.current.csv", points)]
    worst = max(range(len(points)), key=lambda index: currents[index])
    print(f"feed_currents: {args.net} {len(points)} points, {sum(currents):.1f} mA in all, "
          f"{sum(currents) / len(points):.2f} mA on average, {min(currents):.2f} to {max(currents):.2f} mA, "
          f"most at ({points[worst][0] / 1000:.3f}, {points[worst][1] / 1000:.3f})")


if __name__ == "__main__":
    main()
