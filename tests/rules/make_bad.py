#!/usr/bin/env python3
"""Plant one violation of each manufacturability rule in a copy of the routed database.

    openroad -exit -no_init -no_splash -python make_bad.py ROUTED_ODB BAD_ODB
"""

import sys

import odb

# The rules' own figures, typed in here apart from the check
PADDING_MIN_SIGNAL_PINS = 5
M7_RESERVED_OFFSET_UM = 0.016
M7_RESERVED_PITCH_UM = 0.256
# The planted trunk wire keeps at least this far from the net's pins.
PIN_CLEARANCE_UM = 2.0


def signal_pins(master):
    return sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))


def abut_padded_cell(block):
    """Move the first free cell with five or more signal pins west onto its neighbour."""
    site = block.getRows()[0].getSite().getWidth()
    rows = {}
    for inst in block.getInsts():
        if inst.isPlaced() and signal_pins(inst.getMaster()) > 0:
            box = inst.getBBox()
            rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
    for y in sorted(rows):
        cells = sorted(rows[y], key=lambda cell: cell[0])
        for west, cell, east in zip(cells, cells[1:], cells[2:]):
            inst = cell[2]
            master = inst.getMaster()
            if inst.getPlacementStatus() != "PLACED" or not master.isCore() or master.isBlock():
                continue
            if signal_pins(master) < PADDING_MIN_SIGNAL_PINS:
                continue
            if cell[0] - west[1] >= site and east[0] - cell[1] >= site:
                x, y = inst.getLocation()
                inst.setLocation(x - (cell[0] - west[1]), y)
                return f"moved {inst.getName()} ({master.getName()}) west by " \
                       f"{(cell[0] - west[1]) / block.getDbUnitsPerMicron():.3f} um onto {west[2].getName()}"
    sys.exit("error: no cell with five or more signal pins has a site free on both sides")


def wire_on_reserved_track(block):
    """A new net with an M7 wire and an M6 to M7 via on the reserved track nearest the die centre."""
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pitch = round(M7_RESERVED_PITCH_UM * dbu)
    x = die.xMin() + round(M7_RESERVED_OFFSET_UM * dbu) + (die.dx() // 2 // pitch) * pitch
    y = (die.yMin() + die.yMax()) // 2
    via = next(via for via in tech.getVias()
               if (via.getBottomLayer().getName(), via.getTopLayer().getName()) == ("M6", "M7"))
    net = odb.dbNet_create(block, "rules_bad_reserved_m7")
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    encoder.newPath(tech.findLayer("M7"), "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x, y + 2 * dbu)
    encoder.addTechVia(via)
    encoder.end()
    return f"added net {net.getName()}: M7 wire and {via.getName()} at x {x / dbu:.3f} um"


def trunk_wire_on_m4(block):
    """An M4 wire on the net of the clk_core port, away from its pins."""
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    net = block.findBTerm("clk_core").getNet()
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        register = iterm.getMTerm().getSigType() == "CLOCK" and not master.getName().startswith("ICG")
        if iterm.isInputSignal() and (master.isBlock() or register):
            sys.exit(f"error: {net.getName()} drives a clock pin of {master.getName()}, so it is no trunk")
    pins = [iterm.getBBox() for iterm in net.getITerms()]
    pins += [box for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    die = block.getDieArea()
    clearance = round(PIN_CLEARANCE_UM * dbu)
    x = (die.xMin() + die.xMax()) // 2
    for y in range((die.yMin() + die.yMax()) // 2, die.yMax(), clearance):
        if all(abs(x - (p.xMin() + p.xMax()) // 2) > 2 * clearance or
               abs(y - (p.yMin() + p.yMax()) // 2) > 2 * clearance for p in pins):
            break
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(tech.findLayer("M4"), "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x + 2 * dbu, y)
    encoder.end()
    return f"added an M4 wire to {net.getName()} at ({x / dbu:.3f}, {y / dbu:.3f}) um"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None or db.getChip() is None:
        sys.exit(f"error: cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()
    for plant in (trunk_wire_on_m4, abut_padded_cell, wire_on_reserved_track):
        print(f"planted: {plant(block)}")
    odb.write_db(db, sys.argv[2])


if __name__ == "__main__":
    main()
