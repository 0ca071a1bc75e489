#!/usr/bin/env python3
"""Copy a GDS with one M5 shape of twice the minimum width (48 nm) beside the die.

    plant_wide.py GDS TOP OUT

The shape is 48 nm wide and 480 nm long, as the south pins once were, 2 um
east of the top cell's box, so that it touches nothing else: the deck must
mark it under M5.W.3 (the deck judges W.3 on shapes under 481 nm long).
"""

import sys

import klayout.db as kdb

source, top_name, out = sys.argv[1:]
layout = kdb.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"plant_wide: no top cell {top_name}")
box = top.bbox()
x = box.right + int(round(2.0 / layout.dbu))
x -= x % int(round(0.024 / layout.dbu))
y = box.bottom
width, length = int(round(0.048 / layout.dbu)), int(round(0.48 / layout.dbu))
top.shapes(layout.layer(50, 0)).insert(kdb.Box(x, y, x + width, y + length))
layout.write(out)
print(f"planted: M5 shape 48 x 480 nm at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um")
