#!/usr/bin/env python3
"""Check that the power grid of a routed DEF leaves enough M6 and M7 tracks to the signals."""

import argparse
import re
import sys

LAYERS = ("M6", "M7")


def layer_rules(lef_text, layer):
    """Direction, default width and the spacing table of one routing layer, in um."""
    match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", lef_text, re.M | re.S)
    if not match:
        raise ValueError(f"the technology LEF has no layer {layer}")
    body = match.group(1)
    direction = re.search(r"DIRECTION\s+(HORIZONTAL|VERTICAL)", body).group(1)
    width = float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M).group(1))
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.]+\s+(.*?);", body, re.S)
    if table:
        rows = [(float(w), float(s)) for w, s in re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", table.group(1))]
    else:
        rows = [(0.0, float(re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M).group(1)))]
    return direction, width, sorted(rows)


def spacing(rows, width):
    """Spacing that a wire of this width needs, from the table's last row at or below it."""
    return [space for least, space in rows if least <= width][-1]


def read_def(path):
    """Units, die, track grids and the supply nets' straps (layer, width, two points) of a DEF."""
    units = None
    die = None
    tracks = {}
    straps = []
    unread = []
    in_special = False
    net_use = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", text)]
            elif text.startswith("TRACKS"):
                match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text)
                if match and match.group(5) in LAYERS:
                    axis, start, count, step, layer = match.groups()
                    tracks.setdefault(layer, {})[axis] = (int(start), int(count), int(step))
            elif text.startswith("SPECIALNETS"):
                in_special = True
            elif text.startswith("END SPECIALNETS"):
                break
            elif in_special:
                if text.startswith("- "):
                    net_use = None
                use = re.search(r"\+ USE (\w+)", text)
                if use:
                    net_use = use.group(1)
                wire = re.search(r"(?:ROUTED|NEW) (M\d+) (\d+)(.*)", text)
                if not wire or wire.group(1) not in LAYERS:
                    continue
                layer, width, rest = wire.group(1), int(wire.group(2)), wire.group(3)
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
                if width == 0 and len(points) == 1:
                    continue
                if width == 0 or len(points) != 2:
                    unread.append(text)
                    continue
                (x0, y0), (x1, y1) = points
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                straps.append((net_use, layer, width, int(x0), int(y0), int(x1), int(y1)))
    return units, die, tracks, straps, unread


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("tech_lef")
    parser.add_argument("--limit", type=float, default=20.0, help="largest share of a layer's tracks, in percent")
    args = parser.parse_args()

    faults = []
    with open(args.tech_lef) as handle:
        lef_text = handle.read()
    units, die, tracks, straps, unread = read_def(args.def_file)
    if units is None or not die or len(die) != 4:
        sys.exit("check_grid_tracks: FAIL the DEF has no units or die area")
    for text in unread[:5]:
        faults.append(f"unread special wire: {text}")

    for layer in LAYERS:
        direction, default_width, rows = layer_rules(lef_text, layer)
        # A horizontal layer's tracks are rows of constant y, which the DEF lists as TRACKS Y
        axis = "Y" if direction == "HORIZONTAL" else "X"
        if axis not in tracks.get(layer, {}):
            faults.append(f"{layer} has no TRACKS {axis} in the DEF")
            continue
        start, count, step = tracks[layer][axis]
        low, high = (die[0], die[2]) if axis == "Y" else (die[1], die[3])

        # A track is taken along a strap where a wire of the default width on it would be closer to the
        # strap than the spacing that the strap's width calls for.
        taken = {}
        supply_straps = 0
        for use, strap_layer, width, x0, y0, x1, y1 in straps:
            if strap_layer != layer or use not in ("POWER", "GROUND"):
                continue
            across = (y0, y1) if axis == "Y" else (x0, x1)
            along = (x0, x1) if axis == "Y" else (y0, y1)
            if across[0] != across[1]:
                continue
            supply_straps += 1
            reach = width / 2 + default_width * units / 2 + spacing(rows, width / units) * units
            first = max(0, int((across[0] - reach - start) // step) + 1)
            last = min(count - 1, int((across[0] + reach - start) // step))
            if (across[0] + reach - start) % step == 0:
                last -= 1
            begin, end = max(min(along), low), min(max(along), high)
            if end <= begin:
                continue
            for index in range(first, last + 1):
                taken.setdefault(index, []).append((begin, end))
        if not supply_straps:
            faults.append(f"no supply strap on {layer}, so the DEF is not a layout with its grid")
            continue

        covered = 0
        for spans in taken.values():
            spans.sort()
            reach_end = None
            for begin, end in spans:
                if reach_end is None or begin > reach_end:
                    covered += end - begin
                    reach_end = end
                elif end > reach_end:
                    covered += end - reach_end
                    reach_end = end
        share = 100.0 * covered / (count * (high - low))
        print(f"check_grid_tracks: {layer}: {supply_straps} supply straps take {share:.1f}% of "
              f"{count} tracks, limit {args.limit:g}%")
        if share > args.limit:
            faults.append(f"the power grid takes {share:.1f}% of the {layer} tracks, over {args.limit:g}%")

    for fault in faults:
        print(f"check_grid_tracks: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("check_grid_tracks: PASS")


if __name__ == "__main__":
    main()
