#!/usr/bin/env python3
"""usage: plant_m8_shape.py GOOD_GDS BAD_GDS"""

import sys

import klayout.db as db

if len(sys.argv) != 3:
    print(__doc__)
    sys.exit(2)
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]

# One 1 um square of M8 (80/0 in the kit's layer map) at the middle of the top cell.
center = top.bbox().center()
half = int(0.5 / layout.dbu)
top.shapes(layout.layer(80, 0)).insert(db.Box(center.x - half, center.y - half, center.x + half, center.y + half))
layout.write(sys.argv[2])
print(f'plant_m8_shape: {sys.argv[2]} has an M8 square at {center * layout.dbu} um')
