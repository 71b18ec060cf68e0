#!/usr/bin/env python3
"""Mark the arcs of a timing model that rest on the SRAMs' typical-only views as estimates."""

import argparse
import re
import sys
from pathlib import Path

NOTE = "estimate: arcs through the SRAM macros, whose Liberty is typical-only"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", type=Path)
    parser.add_argument("ports", type=Path, help="ports with a path into or out of an SRAM, one a line")
    args = parser.parse_args()

    ports = set(args.ports.read_text().split())
    text = args.model.read_text()
    marked = 0

    def mark(match):
        nonlocal marked
        if match.group(2) not in ports:
            return match.group(0)
        marked += 1
        return f"{match.group(0)}\n{match.group(1)}  /* {NOTE} */"

    text = re.sub(r'^(\s*)pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', mark, text, flags=re.M)
    if marked != len(ports):
        sys.exit(f"mark_estimates: {marked} of {len(ports)} listed ports found in {args.model}")
    header = f"  /* {marked} pins carry the mark '{NOTE}' */"
    text = re.sub(r"^(library\s*\([^)]*\)\s*\{)$", lambda m: f"{m.group(1)}\n{header}", text, count=1, flags=re.M)
    args.model.write_text(text)
    print(f"mark_estimates: {args.model.name}: {marked} pins marked as estimates")


if __name__ == "__main__":
    main()
