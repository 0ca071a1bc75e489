#!/usr/bin/env python3
"""Hold the hand-off GDS of timewarp to its abstract and physical netlist."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)

results = []


def check(name, ok, detail=""):
    ok = bool(ok)
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path)
    parser.add_argument("lef", type=Path)
    parser.add_argument("netlist", type=Path, help="netlist with the physical-only cells")
    parser.add_argument("--empty", nargs="*", default=[], help="cells without layout in the kit")
    args = parser.parse_args()

    for path in (args.gds, args.lef, args.netlist):
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"error: missing {path}")
    name = args.gds.name

    # Outline from the abstract
    # The layout may reach past the die only where a pin shape does.
    lef = args.lef.read_text()
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", lef, re.M)
    if not size:
        sys.exit(f"error: no SIZE in {args.lef}")
    outline = kdb.DBox(0, 0, float(size.group(1)), float(size.group(2)))
    for body in re.findall(r"^  PIN \S+\n(.*?)^  END \S+$", lef, re.M | re.S):
        for rect in re.findall(r"RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", body):
            outline += kdb.DBox(*map(float, rect))

    layout = kdb.Layout()
    layout.read(str(args.gds))
    tops = [cell.name for cell in layout.top_cells()]
    if not check(f"{name} one top cell timewarp", tops == ["timewarp"], f"top cells {', '.join(tops)}"):
        sys.exit(1)
    top = layout.top_cell()
    box = top.dbbox()
    check(f"{name} extent", box == outline, f"{box}, die and pins {outline}")

    # Cells and instances
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    check(f"{name} empty cells only where the kit has no layout", set(empty) <= set(args.empty),
          f"empty {', '.join(empty) or 'none'}")
    placed = {}
    for instance in top.each_inst():
        cell = instance.cell.name
        if not cell.startswith("VIA"):
            placed[cell] = placed.get(cell, 0) + instance.size()
    netlist = {}
    for cell, _ in INSTANCE.findall(args.netlist.read_text()):
        if cell != "module":
            netlist[cell] = netlist.get(cell, 0) + 1
    differ = sorted(cell for cell in set(placed) | set(netlist) if placed.get(cell, 0) != netlist.get(cell, 0))
    check(f"{name} cell instances as in {args.netlist.name}", not differ,
          f"{sum(placed.values())} instances of {len(placed)} cells"
          + (f", counts differ for {', '.join(differ[:6])}" if differ else ""))

    failed = results.count(False)
    print(f"{name}: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
