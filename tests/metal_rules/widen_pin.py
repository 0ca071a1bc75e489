#!/usr/bin/env python3
"""Copy a placed database with the clk_core pin widened and moved half out of the die.

    openroad -exit -no_init -no_splash -python widen_pin.py IN.odb OUT.odb

The pin keeps its west edge and grows east by one minimum width (48 nm in
all), and its centre moves onto the die's edge, as the south pins once
were: check_floorplan's pin widths and pins inside the die must fail.
"""

import sys

import odb

source, out = sys.argv[1:]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
bterm = block.findBTerm("clk_core")
if bterm is None:
    sys.exit("widen_pin: no clk_core pin")
pin = bterm.getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
odb.dbBox_destroy(box)
half = (y2 - y1) // 2
odb.dbBox_create(pin, layer, x1, y1 - half, x1 + 2 * layer.getWidth(), y2 - half)
odb.write_db(db, out)
print(f"widened: clk_core on {layer.getName()} to {2 * layer.getWidth() / block.getDbUnitsPerMicron() * 1000:.0f} nm")
