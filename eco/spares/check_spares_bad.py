#!/usr/bin/env python3
"""Plant spare cell faults in copies of the final database.

    openroad -exit -no_init -no_splash -python check_spares_bad.py FINAL_ODB PLAN OUT_DIR

Writes OUT_DIR/floating.odb, with one spare input disconnected, and
OUT_DIR/missing.odb, without the cells of one cluster.
"""

import json
import re
import sys
from pathlib import Path

import odb


def read(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None or db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"error: cannot read {path}")
    return db, db.getChip().getBlock()


def clusters(block, prefix):
    pattern = re.compile(re.escape(prefix) + r"c(\d\d)_")
    found = {}
    for inst in block.getInsts():
        match = pattern.match(inst.getName())
        if match:
            found.setdefault(int(match.group(1)), []).append(inst)
    if not found:
        sys.exit(f"error: no cell named {prefix}c<NN>_*")
    return found


def float_input(block, prefix, ties):
    cells = clusters(block, prefix)
    for inst in sorted(cells[min(cells)], key=lambda inst: inst.getName()):
        if inst.getMaster().getName() in ties:
            continue
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                net = iterm.getNet().getName()
                iterm.disconnect()
                return f"disconnected {inst.getName()}/{iterm.getMTerm().getName()} from {net}"
    sys.exit("error: no spare input on a net")


def remove_cluster(block, prefix):
    cells = clusters(block, prefix)
    number = max(cells)
    nets = {iterm.getNet().getName(): iterm.getNet() for inst in cells[number] for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND")}
    for inst in cells[number]:
        odb.dbInst_destroy(inst)

    # The cluster's own nets go with it, so that no routed net is left without pins.
    removed = [net for net in nets.values() if not net.getITerms() and not net.getBTerms()]
    for net in removed:
        odb.dbNet_destroy(net)
    return f"removed the {len(cells[number])} cells of cluster {number:02d} and {len(removed)} nets"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    database, out = Path(sys.argv[1]), Path(sys.argv[3])
    plan = json.loads(Path(sys.argv[2]).read_text())
    ties = (plan["ties"]["low"], plan["ties"]["high"])
    out.mkdir(parents=True, exist_ok=True)

    db, block = read(database)
    print(f"planted: floating.odb {float_input(block, plan['prefix'], ties)}", flush=True)
    odb.write_db(db, str(out / "floating.odb"))
    odb.dbDatabase.destroy(db)

    db, block = read(database)
    print(f"planted: missing.odb {remove_cluster(block, plan['prefix'])}", flush=True)
    odb.write_db(db, str(out / "missing.odb"))


if __name__ == "__main__":
    main()
