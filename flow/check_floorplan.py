#!/usr/bin/env python3
"""Hold the placed database and the flow's settings to the floorplan and scan targets.

    openroad -python check_floorplan.py PLACED_ODB SCAN_ODB PLATFORM_DIR

The starting utilization is taken from SCAN_ODB, the database after the scan
swap and before port buffers and repair. Each target prints one line.
The outline is fixed at RTL freeze, so a later netlist is held to the frozen
die, and its starting utilization is printed beside it.
"""

import re
import sys
from pathlib import Path

import odb

# Targets
# At RTL freeze (commit e8b0087) the die of aspect 1.5 that held the
# scan-inserted cells and macros at 52% came to 234.900 x 156.600 um.
FROZEN_DIE_UM = (234.900, 156.600)
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
MACRO_MASTER = "fakeram7_128x64"
MACRO_HALO_UM = 1.08
NARROW_CHANNEL_UM = 10.0
PINS_PER_EDGE = {"west": 132, "east": 68, "north": 284, "south": 35}
SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]
POWER_ONLY_LAYERS = ["M8", "M9"]
# Supply shapes shorter than this are via landings, not straps.
STRAP_MIN_UM = 5.0
M7_RESERVED_OFFSET_UM = 0.016
M7_RESERVED_PITCH_UM = 0.256
M7_MIDDLE_TRACK_UM = 0.144
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_\w+$")
PLAIN_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDFL)")

results = []


def check(name, ok, detail=""):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")


def load(path):
    if not path.is_file():
        sys.exit(f"error: no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None or db.getChip() is None:
        sys.exit(f"error: cannot read {path}")
    return db, db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, box):
    return um(block, box.dx()) * um(block, box.dy())


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def bank_of(inst):
    match = re.search(r"gen_bank\\?\[(\d+)\\?\]", inst.getName())
    return int(match.group(1)) if match else None


def check_frozen_outline(scan_block):
    core = scan_block.getCoreArea()
    cells = macros = 0.0
    for inst in scan_block.getInsts():
        master = inst.getMaster()
        area = um(scan_block, master.getWidth()) * um(scan_block, master.getHeight())
        if master.isBlock():
            macros += area
        elif not master.getName().startswith("TAPCELL") and not inst.getName().startswith("scan_tie_lo"):
            cells += area
    utilization = (cells + macros) / area_um2(scan_block, core)
    die = scan_block.getDieArea()
    width, height = um(scan_block, die.dx()), um(scan_block, die.dy())
    frozen = abs(width - FROZEN_DIE_UM[0]) < 0.001 and abs(height - FROZEN_DIE_UM[1]) < 0.001
    check("outline fixed at RTL freeze", frozen,
          f"{width:.3f} x {height:.3f} um against {FROZEN_DIE_UM[0]:.3f} x {FROZEN_DIE_UM[1]:.3f}, starting "
          f"utilization {100 * utilization:.2f}% (cells {cells:.1f} um2 after scan, macros {macros:.1f} um2)")


def check_outline(block):
    die = block.getDieArea()
    width, height = um(block, die.dx()), um(block, die.dy())
    check("aspect", abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
          f"{width:.3f} x {height:.3f} um, {width / height:.4f}")
    check("wide side east-west", width > height)


def macro_pin_edge(block, inst):
    """The edge of the macro (west or east) that its signal pins lie on."""
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        rect = iterm.getBBox()
        xs.append((rect.xMin() + rect.xMax()) / 2)
    if not xs:
        return None
    middle = (box.xMin() + box.xMax()) / 2
    if all(x < middle for x in xs):
        return "west"
    if all(x > middle for x in xs):
        return "east"
    return "mixed"


def check_macros(block):
    tech = block.getDb().getTech()
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == MACRO_MASTER]
    banks = {bank_of(inst): inst for inst in macros}
    numbered = sorted(bank for bank in banks if bank is not None)
    check("bank macros", len(macros) == 16 and numbered == list(range(16)),
          f"{len(macros)} {MACRO_MASTER}, banks {numbered}")
    if numbered != list(range(16)):
        return

    wrong = []
    for bank, inst in banks.items():
        orientation = "MY" if bank % 2 else "R0"
        edge = "east" if bank % 2 else "west"
        if inst.getOrient() != orientation or macro_pin_edge(block, inst) != edge:
            wrong.append(f"bank {bank} {inst.getOrient()} pins {macro_pin_edge(block, inst)}")
    check("macro orientation and pin edges", not wrong, "; ".join(wrong) or "R0 pins west, MY pins east")

    # Rows k hold banks 2k, 2k+1, 2k+8, 2k+9 from west to east, rows from south
    wrong = []
    row_y = []
    for row in range(4):
        members = [banks[b] for b in (2 * row, 2 * row + 1, 2 * row + 8, 2 * row + 9)]
        ys = {inst.getBBox().yMin() for inst in members}
        xs = [inst.getBBox().xMin() for inst in members]
        if len(ys) != 1 or xs != sorted(xs):
            wrong.append(f"row {row} out of order")
        for west, east in ((members[0], members[1]), (members[2], members[3])):
            if west.getBBox().xMax() != east.getBBox().xMin():
                wrong.append(f"pair {bank_of(west)},{bank_of(east)} not back to back")
        row_y.append(min(ys))
    if row_y != sorted(row_y):
        wrong.append("rows not ordered south to north")
    check("bank array", not wrong, "; ".join(wrong) or "4 rows of two back-to-back pairs")

    core = block.getCoreArea()
    grid = tech.getManufacturingGrid()
    m4_tracks = set(block.findTrackGrid(tech.findLayer("M4")).getGridY())
    wrong = []
    for bank, inst in sorted(banks.items()):
        box = inst.getBBox()
        x, y = inst.getOrigin()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            wrong.append(f"bank {bank} is {inst.getPlacementStatus()}")
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and
                core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            wrong.append(f"bank {bank} outside the core")
        if x % grid or y % grid:
            wrong.append(f"bank {bank} off the manufacturing grid")
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            rect = iterm.getBBox()
            if (rect.yMin() + rect.yMax()) // 2 not in m4_tracks:
                wrong.append(f"bank {bank} pin {iterm.getMTerm().getName()} off the M4 tracks")
                break
        for other, other_inst in banks.items():
            if other > bank and overlap(box, other_inst.getBBox()):
                wrong.append(f"banks {bank} and {other} overlap")
    check("macros legal", not wrong, "; ".join(wrong) or "placed, inside the core, on grid and M4 tracks")

    # Keep-outs: no row within the halo, soft blockages in narrow channels
    halo = round(MACRO_HALO_UM * block.getDbUnitsPerMicron())
    wrong = []
    for row in block.getRows():
        row_box = row.getBBox()
        for bank, inst in banks.items():
            box = inst.getBBox()
            keepout = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
            if overlap(keepout, row_box):
                wrong.append(f"row {row.getName()} within the halo of bank {bank}")
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    limit = round(NARROW_CHANNEL_UM * block.getDbUnitsPerMicron())
    channels = 0
    for bank, inst in sorted(banks.items()):
        box = inst.getBBox()
        west, east, south, north = core.xMin(), core.xMax(), core.yMin(), core.yMax()
        for other in banks.values():
            o = other.getBBox()
            beside = o.yMin() < box.yMax() and box.yMin() < o.yMax()
            above = o.xMin() < box.xMax() and box.xMin() < o.xMax()
            if beside and o.xMax() <= box.xMin():
                west = max(west, o.xMax())
            if beside and o.xMin() >= box.xMax():
                east = min(east, o.xMin())
            if above and o.yMax() <= box.yMin():
                south = max(south, o.yMax())
            if above and o.yMin() >= box.yMax():
                north = min(north, o.yMin())
        gaps = [(box.xMin() - west, (west, box.yMin(), box.xMin(), box.yMax())),
                (east - box.xMax(), (box.xMax(), box.yMin(), east, box.yMax())),
                (box.yMin() - south, (box.xMin(), south, box.xMax(), box.yMin())),
                (north - box.yMax(), (box.xMin(), box.yMax(), box.xMax(), north))]
        for gap, (x1, y1, x2, y2) in gaps:
            if 0 < gap < limit:
                channels += 1
                if not any(b.xMin() <= x1 and b.yMin() <= y1 and b.xMax() >= x2 and b.yMax() >= y2
                           for b in soft):
                    wrong.append(f"narrow gap at bank {bank} ({um(block, gap):.2f} um) has no soft blockage")
    check("macro keep-outs", not wrong,
          "; ".join(wrong[:4]) or f"halo {MACRO_HALO_UM} um clear of rows, "
          f"{channels} macro sides with a gap under {NARROW_CHANNEL_UM:.0f} um, each under a soft blockage")


def pin_edge(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def check_pins(block):
    bterms = [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]
    edges = {}
    for bterm in bterms:
        edges.setdefault(pin_edge(block, bterm), []).append(bterm)
    counts = {edge: len(edges.get(edge, [])) for edge in PINS_PER_EDGE}
    check("pins per edge", counts == PINS_PER_EDGE and "inside" not in edges,
          ", ".join(f"{edge} {counts[edge]}" for edge in PINS_PER_EDGE))

    expected = [("s_pix_", "west"), ("m_warp_", "east"), ("s_hist_", "north"), ("m_hist_", "north"),
                ("ring_", "north"), ("clk_ring", "north"), ("rst_ring_n", "north"),
                ("clk_core", "south"), ("rst_core_n", "south"), ("scan_", "south")]
    wrong = []
    for bterm in bterms:
        for prefix, edge in expected:
            if bterm.getName().startswith(prefix):
                if pin_edge(block, bterm) != edge:
                    wrong.append(f"{bterm.getName()} on {pin_edge(block, bterm)}")
                break
        else:
            wrong.append(f"{bterm.getName()} has no edge")
    check("pin sides", not wrong, "; ".join(wrong[:5]) or "every interface on its edge")

    def span(prefixes):
        xs = [b.getBBox().xMin() for b in bterms if b.getName().startswith(prefixes)]
        return (min(xs), max(xs)) if xs else (None, None)
    ring = span(("ring_", "clk_ring", "rst_ring_n"))
    history_in = span(("s_hist_",))
    history_out = span(("m_hist_",))
    order = None not in ring + history_in + history_out and \
        ring[1] < history_in[0] and history_in[1] < history_out[0]
    die = block.getDieArea()
    centre = (die.xMin() + die.xMax()) / 2
    clock = block.findBTerm("clk_core")
    near_centre = clock is not None and abs(clock.getBBox().xMin() - centre) <= 0.05 * die.dx()
    check("pin order", order and near_centre,
          "north: ring west, history in middle, history out east; clk_core at the south centre")

    layers = {box.getTechLayer().getName() for b in bterms for pin in b.getBPins() for box in pin.getBoxes()}
    check("signal pin layers", layers <= set(SIGNAL_LAYERS), ", ".join(sorted(layers)))

    # The kit's rules forbid a width across the routing direction that is an
    # even multiple of the layer's minimum width (W.3 of M4 to M7), and no
    # pin may reach beyond the die.
    wide = []
    outside = []
    for bterm in bterms:
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                least = layer.getWidth()
                horizontal = layer.getDirection() == "HORIZONTAL"
                across = box.yMax() - box.yMin() if horizontal else box.xMax() - box.xMin()
                low, high = (box.yMin(), box.yMax()) if horizontal else (box.xMin(), box.xMax())
                if not (die.xMin() <= box.xMin() and box.xMax() <= die.xMax() and
                        die.yMin() <= box.yMin() and box.yMax() <= die.yMax()):
                    outside.append(f"{bterm.getName()} {layer.getName()} at {um(block, box.xMin()):.3f}, "
                                   f"{um(block, box.yMin()):.3f} to {um(block, box.xMax()):.3f}, {um(block, box.yMax()):.3f} um")
                if across % (2 * least) == 0:
                    wide.append(f"{bterm.getName()} {layer.getName()} {um(block, across) * 1000:.0f} nm "
                                f"at {um(block, low):.3f}-{um(block, high):.3f} um")
    check("pin widths", not wide, "; ".join(wide[:5]) or
          f"{len(bterms)} pins, each an odd multiple of its layer's minimum width across")
    check("pins inside the die", not outside, "; ".join(outside[:5]) or f"{len(bterms)} pins")


def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer().getName())
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            layers |= {via.getTopLayer().getName(), via.getBottomLayer().getName()}
        opcode = decoder.next()
    return layers


def check_layers(block, platform):
    config = (platform / "config.mk").read_text()
    settings = dict(re.findall(r"^export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*\??=\s*(\S+)", config, re.M))
    check("flow routing layers", settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS and
          settings.get("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[-1],
          f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")

    wrong = []
    routed = 0
    for net in block.getNets():
        power = net.getSigType() in ("POWER", "GROUND")
        if net.getWire() is not None and not power:
            routed += 1
            layers = wire_layers(net.getWire())
            if not layers <= set(SIGNAL_LAYERS):
                wrong.append(f"signal net {net.getName()} on {sorted(layers - set(SIGNAL_LAYERS))}")
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer().getName() if not box.isVia() else None
                if layer in POWER_ONLY_LAYERS and not power:
                    wrong.append(f"special net {net.getName()} on {layer}")
    supply_layers = set()
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            wrong.append(f"no net {name}")
            continue
        for swire in net.getSWires():
            supply_layers |= {box.getTechLayer().getName() for box in swire.getWires()
                              if not box.isVia() and um(block, max(box.getDX(), box.getDY())) > STRAP_MIN_UM}
        pins = {box.getTechLayer().getName() for bterm in net.getBTerms()
                for pin in bterm.getBPins() for box in pin.getBoxes()}
        if pins != {"M9"}:
            wrong.append(f"{name} block pins on {sorted(pins)}")
    if not set(POWER_ONLY_LAYERS) <= supply_layers or supply_layers & {"M6", "M7"}:
        wrong.append(f"supply straps on {sorted(supply_layers)}")
    check("power-only layers", not wrong, "; ".join(wrong[:4]) or
          f"{routed} routed signal nets within M1 to M7, M8 and M9 carry VDD and VSS only, "
          f"block pins on M9, straps on {', '.join(sorted(supply_layers))}")


def check_reserved_m7(block):
    tech = block.getDb().getTech()
    dbu = block.getDbUnitsPerMicron()
    m7 = tech.findLayer("M7")
    die = block.getDieArea()
    half = m7.getWidth() // 2
    offset, pitch = round(M7_RESERVED_OFFSET_UM * dbu), round(M7_RESERVED_PITCH_UM * dbu)
    reserved = list(range(offset, die.xMax() - half + 1, pitch))
    boxes = [o.getBBox() for o in block.getObstructions() if o.getBBox().getTechLayer().getName() == "M7"]
    blocked = {(b.xMin() + b.xMax()) // 2 for b in boxes if b.xMax() - b.xMin() >= m7.getWidth()
               and b.yMin() <= die.yMin() and b.yMax() >= die.yMax()}
    missing = [x for x in reserved if x not in blocked]
    tracks = set(block.findTrackGrid(m7).getGridX())
    on_reserved = [x for x in reserved if x in tracks]
    check("every fourth M7 track blocked", not missing and not on_reserved,
          f"{len(reserved) - len(missing)} of {len(reserved)} reserved tracks blocked over the die, "
          f"{len(on_reserved)} left in the track grid")

    # Power stacks: single columns, minimum width, on the middle free track
    middle = round(M7_MIDDLE_TRACK_UM * dbu)
    wrong = []
    stacks = 0
    for name in ("VDD", "VSS"):
        for swire in block.findNet(name).getSWires():
            for box in swire.getWires():
                shapes = []
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x0 = (box.xMin() + box.xMax()) // 2
                    for shape in via.getBoxes():
                        if shape.getTechLayer().getName() == "M7":
                            shapes.append((x0 + shape.xMin(), x0 + shape.xMax()))
                elif box.getTechLayer().getName() == "M7":
                    shapes.append((box.xMin(), box.xMax()))
                for x1, x2 in shapes:
                    stacks += 1
                    if x2 - x1 > m7.getWidth() or ((x1 + x2) // 2 - middle) % pitch:
                        wrong.append(f"{name} M7 shape {x1}-{x2}")
    check("power stacks on the middle free M7 track", not wrong and stacks > 0,
          "; ".join(wrong[:4]) or f"{stacks} M7 via landings of minimum width")


def tied_inputs(inst):
    for iterm in inst.getITerms():
        if not iterm.isInputSignal():
            continue
        net = iterm.getNet()
        drivers = [other for other in (net.getITerms() if net else []) if other.isOutputSignal()]
        if not drivers or not all(other.getInst().getMaster().getName().startswith("TIE") for other in drivers):
            return False
    return True


def check_scan(block):
    scan_port = block.findBTerm("scan_en")
    sources = set()
    net = scan_port.getNet() if scan_port else None
    # The port net and every net driven from it through buffers
    frontier = [net] if net else []
    while frontier:
        current = frontier.pop()
        sources.add(current.getName())
        for iterm in current.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and re.match(r"^BUFx", master):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        frontier.append(output.getNet())
    scan = plain = loose = spare = 0
    wrong = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if SCAN_FLOP.match(name) and tied_inputs(inst):
            # A spare register, every input on a tie cell and outside the
            # chains until a metal change uses it
            spare += 1
        elif SCAN_FLOP.match(name):
            scan += 1
            enable = inst.findITerm("SE").getNet()
            data = inst.findITerm("SI").getNet()
            if enable is None or enable.getName() not in sources or data is None:
                loose += 1
                if len(wrong) < 4:
                    wrong.append(f"{inst.getName()} SE or SI unconnected")
        elif PLAIN_SEQUENTIAL.match(name):
            plain += 1
            if len(wrong) < 4:
                wrong.append(f"{inst.getName()} is {name}")
    check("every flop a scan flop", scan > 0 and plain == 0 and loose == 0,
          "; ".join(wrong) or f"{scan} SDFH flops, SE from scan_en, SI connected; {spare} spare SDFH with every input tied")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    placed_path, scan_path, platform = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    _, block = load(placed_path)
    _, scan_block = load(scan_path)
    check_frozen_outline(scan_block)
    check_outline(block)
    check_macros(block)
    check_pins(block)
    check_layers(block, platform)
    check_reserved_m7(block)
    check_scan(block)
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
