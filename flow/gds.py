#!/usr/bin/env python3
"""Stream the final DEF to GDS with the platform's layer map, cells kept as instances.

    gds.py DEF GDS TOP LYT --lef LEF... --gds GDS... [--empty REGEX]
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb


KEYWORDS = {"NEW", "MASK", "RECT", "VIRTUAL", "SHAPE", "STYLE", "ROUTED", "FIXED", "COVER", "NOSHIELD"}


def undefined_vias(def_file, lefs):
    """Names of vias that the DEF's wiring uses but neither a LEF nor the DEF defines.

    The reader drops such a via with a warning only, so it is checked here.
    """
    defined = set()
    for lef in lefs:
        defined.update(re.findall(r"^\s*VIA\s+(\S+)", lef.read_text(), re.M))
    text = def_file.read_text()
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        defined.update(re.findall(r"^\s*-\s+(\S+)", section.group(1), re.M))
    used = set()
    for name in ("SPECIALNETS", "NETS"):
        block = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        if block:
            used.update(re.findall(r"\)\s+([A-Za-z_][\w\[\]]*)", block.group(1)))
    return used - defined - KEYWORDS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("gds_file", type=Path)
    parser.add_argument("top")
    parser.add_argument("lyt", type=Path)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--gds", type=Path, nargs="+", required=True)
    parser.add_argument("--empty", default="", help="cells that may stay empty (no layout in the kit)")
    args = parser.parse_args()

    technology = kdb.Technology()
    technology.load(str(args.lyt))
    options = technology.load_layout_options
    # The reader takes relative LEF paths from the DEF's folder, and a LEF that
    # is not found costs the vias with only a warning, so every path is
    # absolute and must exist.
    for lef in args.lef:
        if not lef.is_file():
            sys.exit(f"error: missing LEF {lef}")
    options.lefdef_config.lef_files = [str(lef.resolve()) for lef in args.lef]

    missing = undefined_vias(args.def_file, args.lef)
    if missing:
        sys.exit(f"error: the DEF uses vias that no LEF or DEF defines: {' '.join(sorted(missing)[:10])}")

    layout = kdb.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: no cell {args.top} in {args.def_file}")

    # Cell views from the LEFs are cleared and replaced by the kit's GDS.
    # The vias that the DEF reader makes stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        if not gds.is_file():
            sys.exit(f"error: missing GDS {gds}")
        layout.read(str(gds))

    final = kdb.Layout()
    final.dbu = layout.dbu
    final.create_cell(args.top).copy_tree(layout.cell(args.top))

    allowed = re.compile(args.empty) if args.empty else None
    errors = 0
    for cell in final.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"empty cell {cell.name}: allowed")
            else:
                print(f"error: cell {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"error: {errors} faults, no GDS written")

    final.write(str(args.gds_file))
    print(f"gds: {args.gds_file}, {final.cells()} cells")


if __name__ == "__main__":
    main()
