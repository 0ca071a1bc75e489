#!/usr/bin/env python3
"""Picture of the clock trunk nets, coloured by layer.

    openroad -exit -no_init -no_splash -python trunk_image.py dump ODB SHAPES
    trunk_image.py draw SHAPES PNG        (Python with the klayout module)
"""

import sys

WIDTH = 900
# Layer: fill and frame colour
COLOURS = {
    "OUTLINE": 0xa0a0a0,
    "M2": 0xe02020,
    "M3": 0xe08000,
    "M4": 0xc0c000,
    "M5": 0x20a020,
    "M6": 0x2060e0,
    "M7": 0x9040c0,
}


def dump(odb_path, shapes_path):
    import odb

    sys.path.insert(0, __file__.rsplit("/", 1)[0])
    from clock_trunks import trunk_nets

    db = odb.dbDatabase.create()
    if odb.read_db(db, odb_path) is None or db.getChip() is None:
        sys.exit(f"trunk_image: cannot read {odb_path}")
    block = db.getChip().getBlock()
    die = block.getDieArea()
    count = 0
    with open(shapes_path, "w") as stream:
        stream.write(f"OUTLINE {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
        for net in trunk_nets(block):
            wire = net.getWire()
            if wire is None:
                continue
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            item = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(item):
                    shape = item.shape
                    if shape.isVia():
                        continue
                    stream.write(f"{shape.getTechLayer().getName()} {shape.xMin()} {shape.yMin()} "
                                 f"{shape.xMax()} {shape.yMax()}\n")
                    count += 1
    if count == 0:
        sys.exit("trunk_image: the trunk nets have no wiring")
    print(f"{count} trunk shapes")


def draw(shapes_path, png_path):
    import klayout.db as kdb
    import klayout.lay as lay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("trunks")
    indexes = {}
    for number, name in enumerate(COLOURS):
        indexes[name] = layout.layer(kdb.LayerInfo(number + 1, 0, name))
    with open(shapes_path) as stream:
        for line in stream:
            name, *values = line.split()
            x0, y0, x1, y1 = (int(value) for value in values)
            box = kdb.Box(x0, y0, x1, y1)
            if name == "OUTLINE":
                top.shapes(indexes[name]).insert(kdb.Path([kdb.Point(x0, y0), kdb.Point(x1, y0), kdb.Point(x1, y1),
                                                           kdb.Point(x0, y1), kdb.Point(x0, y0)], 400))
            elif name in indexes:
                # Thin wires vanish at this scale, so each is drawn 0.4 um wide.
                grown = box.enlarged(max(0, (400 - box.width()) // 2), max(0, (400 - box.height()) // 2))
                top.shapes(indexes[name]).insert(grown)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, (name, colour) in enumerate(COLOURS.items()):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    box = layout.top_cell().bbox()
    height = round(WIDTH * box.height() / box.width())
    view.save_image(png_path, WIDTH, height)


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("dump", "draw"):
        sys.exit(__doc__)
    (dump if sys.argv[1] == "dump" else draw)(sys.argv[2], sys.argv[3])
