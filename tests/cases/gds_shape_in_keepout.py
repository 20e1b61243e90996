#!/usr/bin/env python3
"""Write a copy of a GDS with one M3 rectangle in the middle of the keep-out.

Usage: gds_shape_in_keepout.py IN.gds OUT.gds
"""

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
index = layout.layer(30, 0)
# The keep-out's centre lies 60 um from the die's west edge at mid-height;
# the die of this design is 178.2 um high, so the centre is at (60.0, 89.1)
top.shapes(index).insert(kdb.DBox(59.9, 89.0, 60.1, 89.2).to_itype(layout.dbu))
layout.write(sys.argv[2])
print(f"gds_shape_in_keepout: wrote {sys.argv[2]} with an M3 shape at (60.0, 89.1)")
