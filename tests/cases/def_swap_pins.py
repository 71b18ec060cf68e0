#!/usr/bin/env python3
"""The head and pins of a DEF, with the places of two pins swapped."""

import re
import sys
from pathlib import Path

source, target, first, second = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = []
with open(source) as file:
    for line in file:
        lines.append(line)
        if line.startswith("END PINS"):
            break
text = "".join(lines)
places = {}
for name in (first, second):
    match = re.search(rf"^    - {re.escape(name)} .*?\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M | re.S)
    if not match:
        sys.exit(f"def_swap_pins: no placed pin {name} in {source}")
    places[name] = match
for name, other in ((first, second), (second, first)):
    match = places[name]
    text = text.replace(match.group(0), match.group(0)[:match.start(2) - match.start(0)] +
                        f"{places[other].group(2)} {places[other].group(3)}" +
                        match.group(0)[match.end(3) - match.start(0):], 1)
target.write_text(text + "END DESIGN\n")
print(f"def_swap_pins: {first} and {second} swapped in {target}")
