#!/usr/bin/env python3
import sys

import klayout.db as kdb

# A layer outside the kit inside the outline, and an M2 wire 0.5 um
# beyond the east edge
source, damaged = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
outline = top.dbbox_per_layer(layout.find_layer(235, 0))
top.shapes(layout.layer(31, 0)).insert(kdb.DBox(10, 10, 11, 11))
top.shapes(layout.layer(20, 0)).insert(kdb.DBox(outline.right, 40, outline.right + 0.5, 40.1))
layout.write(damaged)
