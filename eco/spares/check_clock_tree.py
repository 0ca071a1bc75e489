"""Compares the clock trees of two databases: every cell from the clock ports to the sinks, with master, place and
orientation, and every sink pin. Stands in for sign-off's frozen clock_tree item, which counts an added register
whose clock pin is tied as a change of the tree (signoff/pending).

Usage: openroad -exit -no_init -no_splash -python eco/spares/check_clock_tree.py START.odb FINAL.odb REPORT
"""

import re
import sys

import odb

CLOCK_PORTS = ("clk_core", "clk_ring")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE = re.compile(r"^ICG")


def tree(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    cells = {}
    sinks = set()
    queue = []
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            sys.exit(f"check_clock_tree: no clock port {port} in {path}")
        queue.append(bterm.getNet())
    seen = set()
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            follows = REPEATER.match(master) or (GATE.match(master) and pin == "CLK")
            if not follows:
                sinks.add(f"{inst.getName()}/{pin}")
                continue
            cells[inst.getName()] = (master, tuple(inst.getLocation()), inst.getOrient())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    queue.append(output.getNet())
    return cells, sinks, len(seen)


def main():
    start, final, report = sys.argv[1:4]
    start_cells, start_sinks, start_nets = tree(start)
    final_cells, final_sinks, final_nets = tree(final)
    changed = sorted(name for name in set(start_cells) | set(final_cells)
                     if start_cells.get(name) != final_cells.get(name))
    added = sorted(final_sinks - start_sinks)
    removed = sorted(start_sinks - final_sinks)
    lines = [
        f"clock_nets {start_nets} {final_nets}",
        f"tree_cells {len(start_cells)} {len(final_cells)}",
        f"tree_cells_changed {len(changed)} {' '.join(changed[:10])}",
        f"sinks {len(start_sinks)} {len(final_sinks)}",
        f"sinks_added {len(added)} {' '.join(added[:10])}",
        f"sinks_removed {len(removed)} {' '.join(removed[:10])}",
    ]
    verdict = not changed and not added and not removed and start_cells and start_sinks
    lines.append("CLOCK TREE PASS" if verdict else "CLOCK TREE FAIL")
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
