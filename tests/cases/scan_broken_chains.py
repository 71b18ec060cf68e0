#!/usr/bin/env python3
"""Bad input for the scan shift check: a netlist copy with two chains' links swapped and a third chain cut."""

import re
import sys
from pathlib import Path

SWAPPED = (3, 17)
CUT = 9


def read_chains(path):
    chains = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "chain":
            current = chains.setdefault(int(words[1]), [])
        else:
            current.append(words[1])
    return chains


def si_span(text, name):
    instance = re.search(r"(?<=\s)" + re.escape(name) + r"\s*\(", text)
    if not instance:
        sys.exit(f"scan_broken_chains: no instance {name}")
    end = text.index(";", instance.end())
    pin = text.find(".SI(", instance.end(), end)
    if pin < 0:
        sys.exit(f"scan_broken_chains: {name} has no SI pin")
    start = pin + len(".SI(")
    return start, text.index(")", start)


netlist, listing, bad = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
chains = read_chains(listing)
for chain in SWAPPED + (CUT,):
    if len(chains.get(chain, [])) < 4:
        sys.exit(f"scan_broken_chains: chain {chain} is missing or too short")

# Flops at a third of one chain and half of the other trade scan inputs, so both chains change length
first = chains[SWAPPED[0]][len(chains[SWAPPED[0]]) // 3]
second = chains[SWAPPED[1]][len(chains[SWAPPED[1]]) // 2]
cut = chains[CUT][len(chains[CUT]) // 2]

text = netlist.read_text()
edits = []
first_span, second_span = si_span(text, first), si_span(text, second)
edits.append((first_span, text[second_span[0]:second_span[1]]))
edits.append((second_span, text[first_span[0]:first_span[1]]))
edits.append((si_span(text, cut), ""))
for (start, end), net in sorted(edits, reverse=True):
    text = text[:start] + net + text[end:]
bad.write_text(text)

print(f"scan_broken_chains: SI of {first} and {second} swapped, SI of {cut} left open")
print("broken chains:", *sorted(SWAPPED + (CUT,)))
