#!/usr/bin/env python3
"""Bad input for check_gds_layers: a copy of a GDS with a wire on M8, a via on V7 and a pin label on M9."""

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
top.shapes(layout.layer(80, 0)).insert(db.Box(10000, 10000, 12000, 10200))
top.shapes(layout.layer(75, 0)).insert(db.Box(10000, 10000, 10064, 10064))
top.shapes(layout.layer(90, 251)).insert(db.Text("VDD", db.Trans(db.Point(11000, 10100))))
layout.write(sys.argv[2])
