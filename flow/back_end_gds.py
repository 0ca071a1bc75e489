#!/usr/bin/env python3
"""Copy a GDS with only its routing layers: M1 to M9 and V1 to V9, drawing datatype.

    back_end_gds.py GDS OUT [LOWEST_MISSING_METAL]

Every metal below LOWEST_MISSING_METAL (default 10: M1 to M9) must have
drawing in the GDS, or the copy is not written.

The flow's deck runs on the copy. Its front-end rules (well, fin, gate,
active, select, threshold, local interconnect and V0 layers) lie inside the
kit's cells, and on the whole die they ran for many minutes a rule, so
drc-full leaves them to sign-off's windows.
"""

import sys

import klayout.db as kdb

# GDS layer numbers of M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7,
# V7, M8, V8, M9, V9 in the platform's layer map
BACK_END = {19, 21, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}

source, out = sys.argv[1:3]
lowest_missing = int(sys.argv[3]) if len(sys.argv) > 3 else 10
layout = kdb.Layout()
layout.read(source)
kept, dropped = [], []
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer in BACK_END and info.datatype == 0:
        kept.append(f"{info.layer}/{info.datatype}")
    else:
        dropped.append(f"{info.layer}/{info.datatype}")
        layout.delete_layer(index)
METALS = {19, 20, 30, 40, 50, 60, 70, 80, 90}
METALS = {gds for number, gds in enumerate(sorted(METALS), start=1) if number < lowest_missing}
missing = sorted(METALS - {int(k.split("/")[0]) for k in kept})
if missing:
    sys.exit(f"back_end_gds: {source} has no drawing on the metal GDS layers {missing}")
layout.write(out)
print(f"back_end_gds: kept {len(kept)} layers, dropped {len(dropped)}: {' '.join(sorted(dropped))}")
