#!/usr/bin/env python3
"""Static drop at given points of one rail, split by layer, from the drop check's current report and the DEF."""
import argparse
import collections
import heapq
import re
import sys

OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.38, "M7": 0.401,
        "V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2}
CUTS = {("M1", "M2"): "V1", ("M2", "M3"): "V2", ("M3", "M4"): "V3", ("M4", "M5"): "V4", ("M5", "M6"): "V5",
        ("M6", "M7"): "V6"}
VERTICAL = ("M3", "M5", "M7")
ORDER = ["M7", "V6", "M6", "V5", "M5", "V4", "M4", "V3", "M3", "V2", "M2", "V1", "M1"]

# Widths in nm of shapes that are not in the DEF's supply wiring: the SRAMs' M4 pins and the cell rails
PIN_WIDTH = {"M4": 96}
RAIL_WIDTH = 18

# Typical corner, at which the check runs
SUPPLY = 0.7

# The check's figures at the link-table macros are met within about 1 mV when a bar cut counts as the eight
# cuts of its cut class, and overshot by 4.4 mV when it counts as one
BAR_CUTS = 8


def read_def(path, net):
    """Straps by layer and centre line, and cut counts by place and lower layer, of one supply net."""
    text = open(path).read()
    cuts_of = {}
    vias_block = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if not vias_block:
        sys.exit("ir_breakdown: FAIL the DEF has no VIAS section")
    for entry in vias_block.group(1).split(";"):
        name = re.search(r"- (\S+)", entry)
        if not name:
            continue
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", entry)
        if rowcol:
            count = int(rowcol.group(1)) * int(rowcol.group(2))
            width, height = (int(value) for value in re.search(r"CUTSIZE (\d+) (\d+)", entry).groups())
            if max(width, height) > 2 * min(width, height):
                count *= BAR_CUTS
            lower = re.search(r"LAYERS (M\d) V\d M\d", entry).group(1)
        else:
            rects = re.findall(r"RECT V(\d) ", entry)
            count = len(rects)
            lower = "M%s" % rects[0]
        cuts_of[name.group(1)] = (count, lower)

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        sys.exit("ir_breakdown: FAIL the DEF has no SPECIALNETS section")
    straps = collections.defaultdict(list)
    vias = collections.defaultdict(int)
    found = False
    for block in special.group(1).split("\n    - "):
        words = block.strip().lstrip("- ").split()
        if not words or words[0] != net:
            continue
        found = True
        wire = r"(?:ROUTED|NEW) (M\d) (\d+)[^()]*\( (\d+) (\d+) \)(?: \( (\S+) (\S+) \))?(?: (\S+))?"
        for match in re.finditer(wire, block):
            layer, width, x0, y0, x1, y1, via = match.groups()
            x0, y0 = int(x0), int(y0)
            if x1 is None:
                if via in cuts_of:
                    count, lower = cuts_of[via]
                    vias[(x0, y0, lower)] += count
                continue
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            if layer in VERTICAL and x0 == x1:
                straps[(layer, x0)].append((min(y0, y1), max(y0, y1), int(width)))
            elif layer not in VERTICAL and y0 == y1:
                straps[(layer, y0)].append((min(x0, x1), max(x0, x1), int(width)))
    if not found:
        sys.exit(f"ir_breakdown: FAIL the DEF has no supply net {net}")
    return straps, vias


def read_sources(path, net):
    text = open(path).read()
    block = re.search(r"sources\.%s = \[(.*?)\]\n" % net, text, re.S)
    if not block:
        sys.exit(f"ir_breakdown: FAIL {path} has no sources.{net}")
    points = re.findall(r'"M7", ([\d.]+), ([\d.]+)', block.group(1))
    return [(round(float(x) * 1000), round(float(y) * 1000)) for x, y in points]


def strap_width(straps, layer, a, b):
    """Width of the widest strap whose band holds both ends of a resistor, or None."""
    across = (a[1], b[1]) if layer in VERTICAL else (a[2], b[2])
    along = (a[2], b[2]) if layer in VERTICAL else (a[1], b[1])
    width = None
    for offset in range(-272, 273):
        centre = across[0] + offset
        for low, high, strap in straps.get((layer, centre), []):
            if abs(offset) <= strap // 2 + 1 and abs(across[1] - centre) <= strap // 2 + 1 \
                    and low <= max(along) and min(along) <= high:
                width = max(width or 0, strap)
    return width, abs(along[0] - along[1])


def build(current_file, straps, vias):
    near = {}
    for key in vias:
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                near.setdefault((key[2], key[0] // 1000 + dx, key[1] // 1000 + dy), []).append(key)
    graph = collections.defaultdict(list)
    unmatched = collections.Counter()
    with open(current_file) as handle:
        header = next(handle)
        if not header.startswith("Node0 Layer"):
            sys.exit(f"ir_breakdown: FAIL {current_file} is not a current report")
        for line in handle:
            l0, x0, y0, l1, x1, y1, amps = line.strip().split(",")
            a = (l0, round(float(x0) * 1000), round(float(y0) * 1000))
            b = (l1, round(float(x1) * 1000), round(float(y1) * 1000))
            if l0 == l1:
                width, length = strap_width(straps, l0, a, b)
                if width is None:
                    width = PIN_WIDTH.get(l0, RAIL_WIDTH)
                    unmatched[l0] += 1
                ohms = OHMS[l0] * length / width
                kind = l0
            else:
                kind = CUTS[(l0, l1)]
                count = vias.get((a[1], a[2], l0), 0)
                if not count:
                    close = [vias[key] for key in near.get((l0, a[1] // 1000, a[2] // 1000), [])
                             if abs(key[0] - a[1]) <= 400 and abs(key[1] - a[2]) <= 400]
                    count = max(close, default=0)
                if not count:
                    unmatched[kind] += 1
                    count = 1
                ohms = OHMS[kind] / count
            graph[a].append((b, float(amps) * ohms, float(amps), kind))
            graph[b].append((a, float(amps) * ohms, float(amps), kind))
    return graph, unmatched


def drops(graph, sources):
    fed = [node for node in graph if node[0] == "M7" and
           any(abs(node[1] - x) <= 272 and abs(node[2] - y) <= 272 for x, y in sources)]
    if not fed:
        sys.exit("ir_breakdown: FAIL no node of the report lies on a feed point")
    dist = {node: 0.0 for node in fed}
    heap = [(0.0, node) for node in fed]
    while heap:
        drop, node = heapq.heappop(heap)
        if drop > dist[node]:
            continue
        for other, step, _, _ in graph[node]:
            if drop + step < dist.get(other, float("inf")):
                dist[other] = drop + step
                heapq.heappush(heap, (drop + step, other))
    return dist


def split(graph, dist, node):
    parts = collections.Counter()
    seen = {node}
    while dist[node] > 0:
        feeders = [(amps, other, kind) for other, _, amps, kind in graph[node]
                   if dist[other] < dist[node] or (dist[other] == dist[node] and other not in seen)]
        if not feeders:
            raise SystemExit(f"ir_breakdown: FAIL no node feeds {node}")
        _, above, kind = max(feeders)
        parts[kind] += dist[node] - dist[above]
        node = above
        seen.add(node)
    return parts, node


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("sources_file", help="sign-off's power sources (signoff/valencia_pfa.sources.toml)")
    parser.add_argument("ir_folder", help="the ir folder of a sign-off run")
    parser.add_argument("net")
    parser.add_argument("points", nargs="+", help="X:Y in um; the nearest M4 node, else M1 node, is taken")
    args = parser.parse_args()

    straps, vias = read_def(args.def_file, args.net)
    graph, unmatched = build(f"{args.ir_folder}/{args.net}.current.csv", straps, vias)
    dist = drops(graph, read_sources(args.sources_file, args.net))
    print(f"ir_breakdown: {args.net}: {len(graph)} nodes, mean drop {1000 * sum(dist.values()) / len(dist):.2f} mV")
    print(f"ir_breakdown: resistors taken as a rail or one cut: {dict(unmatched)}")

    # Against the check's own figures at the cells' supply pins
    errors = []
    with open(f"{args.ir_folder}/{args.net}.voltage.csv") as handle:
        next(handle)
        for line in handle:
            parts = line.rstrip().rsplit(",", 5)
            node = (parts[2], round(float(parts[3]) * 1000), round(float(parts[4]) * 1000))
            if node in dist:
                checked = float(parts[5])
                errors.append(dist[node] - (SUPPLY - checked if args.net == "VDD" else checked))
    if not errors:
        sys.exit("ir_breakdown: FAIL no cell pin of the voltage report matches a node")
    print(f"ir_breakdown: {len(errors)} cell pins against the check: mean {1000 * sum(errors) / len(errors):+.2f} mV, "
          f"from {1000 * min(errors):+.2f} to {1000 * max(errors):+.2f} mV")

    for point in args.points:
        x, y = (round(float(value) * 1000) for value in point.split(":"))
        for layer in ("M4", "M1"):
            nodes = [node for node in dist if node[0] == layer and abs(node[1] - x) < 500 and abs(node[2] - y) < 500]
            if nodes:
                break
        if not nodes:
            sys.exit(f"ir_breakdown: FAIL no node near {point}")
        node = min(nodes, key=lambda n: abs(n[1] - x) + abs(n[2] - y))
        parts, feed = split(graph, dist, node)
        where = f"{node[0]} ({node[1] / 1000:.3f}, {node[2] / 1000:.3f})"
        print(f"ir_breakdown: {point}: {1000 * dist[node]:.2f} mV at {where} "
              f"from the feed point at ({feed[1] / 1000:.3f}, {feed[2] / 1000:.3f})")
        print("    " + ", ".join(f"{kind} {1000 * parts[kind]:.2f}" for kind in ORDER if parts[kind]))


if __name__ == "__main__":
    main()
