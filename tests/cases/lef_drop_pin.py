#!/usr/bin/env python3
"""Copy of an abstract LEF with one pin taken out."""

import re
import sys
from pathlib import Path

source, target, name = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
text, count = re.subn(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", "", source.read_text(),
                      flags=re.M | re.S)
if count != 1:
    sys.exit(f"lef_drop_pin: no pin {name} in {source}")
target.write_text(text)
print(f"lef_drop_pin: {name} taken out of {target}")
