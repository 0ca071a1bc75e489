#!/usr/bin/env python3
"""Render a placed DEF to a small PNG: cells, macros, soft blockages, pins and the M9 straps.

    layout_image.py DEF PNG TECH_LEF LEF...
"""

import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as lay

WIDTH = 900
# Layer: fill colour, frame colour, dither pattern (0 solid, 1 hollow).
# The macros show by their M4 obstruction.
SHOWN = {
    "OUTLINE": (0xffffff, 0xa0a0a0, 1),
    "M4.OBS": (0x404060, 0x404060, 0),
    "PLACEMENT_BLK": (0xf0d080, 0xd0a040, 2),
    "M9": (0x30a050, 0x30a050, 1),
    "M4.PIN": (0xd02020, 0xd02020, 0),
    "M5.PIN": (0xd02020, 0xd02020, 0),
}


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    def_file, png, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    # LEF paths in the reader count from the DEF's folder
    config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    config.produce_routing_blockages = False
    config.produce_lef_pins = False
    config.produce_obstructions = True
    config.produce_via_geometry = False

    view = lay.LayoutView()
    index = view.load_layout(def_file, options, True)
    view.max_hier()
    view.clear_layers()
    cellview = view.cellview(index)
    for info in cellview.layout().layer_infos():
        name = info.name or f"{info.layer}/{info.datatype}"
        if name not in SHOWN:
            continue
        fill, frame, dither = SHOWN[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    box = cellview.cell.dbbox()
    view.zoom_box(box)
    view.save_image(png, WIDTH, int(WIDTH * box.height() / box.width()))


if __name__ == "__main__":
    main()
