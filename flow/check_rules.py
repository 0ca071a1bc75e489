#!/usr/bin/env python3
"""Check the routed database against the three manufacturability rules.

    openroad -exit -no_init -no_splash -python check_rules.py ROUTED_ODB PLATFORM_DIR REPORT

The exit status is 0 when every rule holds, 1 on a violation and 2 when a
rule cannot be checked.
"""

import math
import re
import sys
import time
from bisect import bisect_left
from pathlib import Path

import odb

# Rules
CLOCK_PORTS = ("clk_core", "clk_ring")
TRUNK_LAYERS = ("M6", "M7")
# A trunk shape below M6 (wire or via) belongs to the via stack at a pin when
# its bounding box lies within this distance of the bounding box of a pin of
# the same net. The distance covers the jogs between the track grids of M1 to
# M6 at one pin, and is well under the 0.27 um row height.
STACK_REACH_UM = 0.2
# Violations are split at this distance from the nearest pin, to tell the
# router's pin escapes from trunk wiring on the lower layers.
NEAR_PIN_UM = 0.5
PADDING_MIN_SIGNAL_PINS = 5
PADDING_SITES = 1
M7_TRACK_OFFSET_UM = 0.016
M7_TRACK_PITCH_UM = 0.064
M7_RESERVED_EVERY = 4
LISTED = 20

lines = []


class CheckError(Exception):
    pass


def say(text=""):
    lines.append(text)
    print(text, flush=True)


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def at(block, box):
    return f"({um(block, (box[0] + box[2]) // 2):.3f}, {um(block, (box[1] + box[3]) // 2):.3f})"


def listing(offenders):
    for text in offenders[:LISTED]:
        say(f"  {text}")
    if len(offenders) > LISTED:
        say(f"  ... and {len(offenders) - LISTED} more")


# Masters
signal_cache = {}


def signal_terms(master):
    name = master.getName()
    if name not in signal_cache:
        terms = [t for t in master.getMTerms() if t.getSigType() not in ("POWER", "GROUND")]
        inputs = [t for t in terms if t.getIoType() == "INPUT"]
        outputs = [t for t in terms if t.getIoType() == "OUTPUT"]
        signal_cache[name] = (terms, inputs, outputs)
    return signal_cache[name]


def is_clock_gate(master):
    return master.getName().startswith("ICG")


def is_buffer(master):
    """Buffers, inverters and delay cells: one signal input, one output, no clock pin."""
    terms, inputs, outputs = signal_terms(master)
    return (master.isCore() and not master.isBlock() and len(terms) == 2 and len(inputs) == 1
            and len(outputs) == 1 and inputs[0].getSigType() != "CLOCK")


# Shapes
via_cache = {}


def via_boxes(via):
    """Boxes of a via relative to its bounding box's lower left corner, by layer name."""
    key = (via.getName(), isinstance(via, odb.dbTechVia))
    if key not in via_cache:
        box = via.getBBox()
        via_cache[key] = [(b.getTechLayer().getName(), b.xMin() - box.xMin(), b.yMin() - box.yMin(),
                           b.xMax() - box.xMin(), b.yMax() - box.yMin()) for b in via.getBoxes()]
    return via_cache[key]


def wire_shapes(wire):
    """(via or None, layer, box) for every wire segment and via of a routed net."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            box = corners(shape)
            if shape.isVia():
                yield shape.getTechVia() or shape.getVia(), None, box
            else:
                yield None, shape.getTechLayer(), box


def wire_patches(wire):
    """(layer, box) for every patch rectangle of a routed net.

    The path iterator leaves these out. Each patch is stored as four offsets
    from the path's last point.
    """
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = 0
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            yield decoder.getLayer(), (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))
        opcode = decoder.next()


def via_layers(via):
    return via.getBottomLayer(), via.getTopLayer()


def load(path):
    if not path.is_file():
        raise CheckError(f"no database {path}")
    db = odb.dbDatabase.create()
    try:
        result = odb.read_db(db, str(path))
    except Exception as error:
        raise CheckError(f"cannot read {path}: {error}")
    if result is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise CheckError(f"cannot read {path}")
    return db, db.getChip().getBlock()


def read_flow_rules(platform):
    path = platform / "rules.tcl"
    if not path.is_file():
        raise CheckError(f"no {path}")
    text = path.read_text()
    rules = {name: value.split() for name, value in re.findall(r"^set\s+(\w+)\s+\{([^}]*)\}", text, re.M)}
    rules.update({name: value for name, value in re.findall(r"^set\s+(\w+)\s+([^{\s]\S*)\s*$", text, re.M)})
    needed = ("clock_trunk_layers", "m7_reserved_offset", "m7_reserved_pitch", "padded_masters", "padding_sites")
    missing = [name for name in needed if name not in rules]
    if missing:
        raise CheckError(f"{path} has no {', '.join(missing)}")
    return rules


# Rule 1: clock trunks on M6 and M7
def clock_nets(block):
    """Clock nets found from the clock ports through buffers, inverters and clock gates.

    Each entry gives the clock, the register and macro clock pins that the
    net drives, and its loads that are neither those nor a clock tree cell.
    """
    nets = {}
    passed = {"buffer": set(), "clock gate": set()}
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None:
            raise CheckError(f"no clock port {port}")
        if bterm.getNet() is None:
            raise CheckError(f"clock port {port} has no net")
        queue = [bterm.getNet()]
        while queue:
            net = queue.pop()
            if net.getName() in nets:
                continue
            sinks = []
            others = []
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                if master.isBlock():
                    sinks.append(iterm)
                    continue
                if is_clock_gate(master) and iterm.getMTerm().getSigType() == "CLOCK":
                    kind = "clock gate"
                elif is_buffer(master):
                    kind = "buffer"
                elif iterm.getMTerm().getSigType() == "CLOCK":
                    sinks.append(iterm)
                    continue
                else:
                    others.append(iterm)
                    continue
                passed[kind].add(inst.getName())
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        queue.append(output.getNet())
            nets[net.getName()] = (net, port, sinks, others)
    return nets, passed


def pin_boxes(net):
    boxes = [corners(iterm.getBBox()) for iterm in net.getITerms()]
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            boxes.extend(corners(box) for box in bpin.getBoxes())
    return boxes


def reach(box, pins):
    """The distance by which a box reaches out of the nearest pin's bounding box."""
    best = None
    for pin in pins:
        out = max(pin[0] - box[0], box[2] - pin[2], pin[1] - box[1], box[3] - pin[3], 0)
        best = out if best is None else min(best, out)
    return best


def segment_length(box):
    dx, dy = box[2] - box[0], box[3] - box[1]
    return max(dx, dy) - min(dx, dy)


def check_clock_trunks(block, flow_rules):
    say("Rule 1: clock trunks, from the root to the last buffer level above the leaves, on M6 and M7 only")
    nets, passed = clock_nets(block)
    trunks = [entry for entry in nets.values() if not entry[2]]
    leaves = [entry for entry in nets.values() if entry[2]]
    say(f"  walked from {', '.join(CLOCK_PORTS)} through {len(passed['buffer'])} buffers and inverters and "
        f"{len(passed['clock gate'])} clock gates: {len(nets)} clock nets, {len(trunks)} trunk nets "
        f"(driving no register or macro clock pin), {len(leaves)} leaf nets")
    for port in CLOCK_PORTS:
        count = sum(1 for entry in trunks if entry[1] == port)
        sinks = sum(len(entry[2]) for entry in leaves if entry[1] == port)
        say(f"  {port}: {count} trunk nets, {sinks} register and macro clock pins")
    others = [f"{entry[0].getName()} drives {iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
              for entry in nets.values() for iterm in entry[3]]
    if others:
        say(f"  note: {len(others)} clock net loads are neither clock pins nor clock tree cells, for example "
            + "; ".join(others[:3]))
    if not trunks:
        raise CheckError("rule 1: no trunk net found from the clock ports")
    if tuple(flow_rules["clock_trunk_layers"]) != TRUNK_LAYERS:
        say(f"  note: the flow's rules.tcl gives the trunks {' '.join(flow_rules['clock_trunk_layers'])}")

    tech = block.getTech()
    levels_allowed = [tech.findLayer(name).getRoutingLevel() for name in TRUNK_LAYERS]
    low_level, top_level = min(levels_allowed), max(levels_allowed)
    limit = round(STACK_REACH_UM * block.getDbUnitsPerMicron())
    length = {}
    stacks = 0
    stack_length = 0
    farthest = 0
    bad = {}
    bad_layers = {}
    unrouted = []
    shapes = 0
    for net, port, _, _ in trunks:
        wire = net.getWire()
        if wire is None:
            unrouted.append(net.getName())
            continue
        pins = pin_boxes(net)
        items = list(wire_shapes(wire)) + [(None, layer, box) for layer, box in wire_patches(wire)]
        for via, layer, box in items:
            shapes += 1
            if via is None:
                levels = (layer.getRoutingLevel(),)
                name = layer.getName()
                size = segment_length(box)
                length[name] = length.get(name, 0) + size
            else:
                levels = tuple(layer.getRoutingLevel() for layer in via_layers(via))
                name = via.getName()
                size = 0
            if low_level <= min(levels) and max(levels) <= top_level:
                continue
            distance = reach(box, pins) if max(levels) <= top_level and pins else None
            if distance is not None and distance <= limit:
                stacks += 1
                stack_length += size
                farthest = max(farthest, distance)
                continue
            bad.setdefault(net.getName(), []).append((size, name, box, distance))
            bad_layers.setdefault(name, [0, 0])
            bad_layers[name][0] += 1
            bad_layers[name][1] += size
    if shapes == 0:
        raise CheckError("rule 1: the trunk nets have no routed shapes")

    by_level = sorted(length.items(), key=lambda item: tech.findLayer(item[0]).getRoutingLevel())
    say("  trunk wire by layer: " + ", ".join(f"{name} {um(block, value):.1f} um" for name, value in by_level))
    say(f"  via stacks at pins: {stacks} shapes below M6 with {um(block, stack_length):.1f} um of wire, "
        f"at most {um(block, farthest):.3f} um out of the pin")
    if unrouted:
        say(f"  note: {len(unrouted)} trunk nets have no routing: {', '.join(unrouted[:5])}")
    found = [item for items in bad.values() for item in items]
    above = sum(1 for item in found if item[3] is None)
    near = sum(1 for item in found if item[3] is not None and um(block, item[3]) <= NEAR_PIN_UM)
    wire = sum(item[0] for item in found)
    say(f"  violations: {len(found)} shapes (wires, patches and vias) on {len(bad)} nets, "
        f"{um(block, wire):.1f} um of wire; {near} of the shapes lie within {NEAR_PIN_UM} um of a pin, "
        f"{len(found) - near - above} farther, {above} above M7")
    if bad_layers:
        say("  violations by layer: " + ", ".join(
            f"{name} {number} vias" if name.startswith("VIA") else f"{name} {um(block, size):.1f} um"
            for name, (number, size) in sorted(bad_layers.items(), key=lambda item: (item[0][0] == "V", item[0]))))
    offenders = []
    for name, items in sorted(bad.items(), key=lambda item: -sum(size for size, *_ in item[1])):
        names = sorted({item[1] for item in items})
        size, shape, box, distance = max(items, key=lambda item: (item[3] is None, item[3] or 0))
        where = "above M7" if distance is None else f"{um(block, distance):.2f} um from the nearest pin"
        offenders.append(f"{name}: {len(items)} shapes, {um(block, sum(item[0] for item in items)):.2f} um "
                         f"on {' '.join(names)}; farthest {shape} at {at(block, box)}, {where}")
    listing(offenders)
    return len(found)


# Rule 2: one site of padding on each side of cells with five or more signal pins
def check_padding(block, flow_rules):
    say("Rule 2: one placement site of padding on each side of every cell with "
        f"{PADDING_MIN_SIGNAL_PINS} or more signal pins")
    rows = list(block.getRows())
    if not rows:
        raise CheckError("rule 2: the database has no rows")
    sites = {row.getSite().getName(): row.getSite() for row in rows}
    site = max(sites.values(), key=lambda s: len([r for r in rows if r.getSite().getName() == s.getName()]))
    row_height = site.getHeight()
    gap = PADDING_SITES * site.getWidth()

    # Fillers and tap cells have no signal pins, so they may stand in a padding site.
    by_row = {}
    padded = []
    unplaced = 0
    widest = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        terms = signal_terms(master)[0]
        if not terms:
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        box = inst.getBBox()
        widest = max(widest, box.xMax() - box.xMin())
        entry = (box.xMin(), box.xMax(), inst)
        first = (box.yMin() // row_height) * row_height
        for y in range(first, box.yMax(), row_height):
            by_row.setdefault(y, []).append(entry)
        if master.isCore() and not master.isBlock() and len(terms) >= PADDING_MIN_SIGNAL_PINS:
            padded.append((inst, box))
    if not padded:
        raise CheckError(f"rule 2: no placed cell has {PADDING_MIN_SIGNAL_PINS} or more signal pins")
    for entries in by_row.values():
        entries.sort(key=lambda entry: entry[0])
    starts = {y: [entry[0] for entry in entries] for y, entries in by_row.items()}

    # Neighbours up to two sites away are looked at, so that the sides with
    # exactly the one site are counted as well.
    offenders = []
    bad_cells = set()
    tight = set()
    for inst, box in padded:
        low, high = box.xMin() - 2 * gap, box.xMax() + 2 * gap
        for y in range((box.yMin() // row_height) * row_height, box.yMax(), row_height):
            entries = by_row[y]
            first = bisect_left(starts[y], low - widest)
            for x_min, x_max, other in entries[first:]:
                if x_min >= high:
                    break
                if x_max <= low or other.getId() == inst.getId():
                    continue
                side = "west" if x_min < box.xMin() else "east"
                space = x_min - box.xMax() if side == "east" else box.xMin() - x_max
                if space == gap:
                    tight.add((inst.getId(), side))
                if space >= gap:
                    continue
                bad_cells.add(inst.getId())
                offenders.append(f"{inst.getName()} ({inst.getMaster().getName()}) at {at(block, corners(box))}: "
                                 f"{other.getName()} ({other.getMaster().getName()}) {um(block, space):.3f} um "
                                 f"to the {side}")
    masters = sorted({inst.getMaster().getName() for inst, _ in padded})
    say(f"  {len(padded)} cells of {len(masters)} masters need padding, site {site.getName()} "
        f"{um(block, site.getWidth()):.3f} um wide; signal pins counted in the database's masters")
    listed = set(flow_rules["padded_masters"])
    unlisted = [name for name in masters if name not in listed]
    if unlisted:
        say(f"  note: {len(unlisted)} of these masters are missing from the flow's padded_masters: "
            + ", ".join(unlisted[:5]))
    if flow_rules["padding_sites"] != str(PADDING_SITES):
        say(f"  note: the flow's rules.tcl pads by {flow_rules['padding_sites']} sites")
    if unplaced:
        say(f"  note: {unplaced} cells with signal pins are not placed")
    say(f"  {len(tight)} cell sides have exactly {PADDING_SITES} site to the next cell with signal pins")
    say(f"  violations: {len(offenders)} cell sides closer than {PADDING_SITES} site to a cell with "
        f"signal pins, on {len(bad_cells)} cells")
    listing(offenders)
    return len(offenders)


# Rule 3: every fourth M7 track empty
def master_has_layer(master, names):
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            if any(box.getTechLayer() is not None and box.getTechLayer().getName() in names
                   for box in mpin.getGeometry()):
                return True
    return any(box.getTechLayer() is not None and box.getTechLayer().getName() in names
               for box in master.getObstructions())


def check_reserved_m7(block, flow_rules):
    say(f"Rule 3: every {M7_RESERVED_EVERY}th M7 track across the block empty")
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    m7 = tech.findLayer("M7")
    if m7 is None:
        raise CheckError("rule 3: the technology has no M7")
    if m7.getDirection() != "VERTICAL":
        raise CheckError(f"rule 3: M7 runs {m7.getDirection()}, the check expects vertical tracks")
    pitch = round(M7_TRACK_PITCH_UM * dbu)
    if m7.getPitch() != pitch:
        raise CheckError(f"rule 3: the M7 pitch is {um(block, m7.getPitch())} um, not {M7_TRACK_PITCH_UM} um")
    grid = block.findTrackGrid(m7)
    tracks = sorted(set(grid.getGridX())) if grid is not None else []
    if not tracks:
        raise CheckError("rule 3: the database has no M7 tracks")

    # Reserved tracks
    # The kit's M7 grid starts at the offset with the layer's pitch. Every
    # fourth track from the first is reserved, whether or not the flow has
    # taken it out of the routing grid.
    die = block.getDieArea()
    base = die.xMin() + round(M7_TRACK_OFFSET_UM * dbu)
    step = M7_RESERVED_EVERY * pitch
    half = m7.getWidth() // 2
    last = base + ((die.xMax() - base) // step) * step
    reserved = (last - base) // step + 1
    off_grid = [x for x in tracks if (x - base) % pitch]
    kept = [x for x in tracks if (x - base) % step == 0]
    say(f"  {reserved} reserved tracks at x = {um(block, base):.3f} + k * {um(block, step):.3f} um, "
        f"{um(block, 2 * half):.3f} um wide; routing grid {len(tracks)} M7 tracks, {len(kept)} of them reserved, "
        f"{len(off_grid)} off the {M7_TRACK_PITCH_UM} um grid")
    flow = (float(flow_rules["m7_reserved_offset"]), float(flow_rules["m7_reserved_pitch"]))
    if flow != (M7_TRACK_OFFSET_UM, M7_TRACK_PITCH_UM * M7_RESERVED_EVERY):
        say(f"  note: the flow's rules.tcl reserves offset {flow[0]} pitch {flow[1]} um")

    def reserved_track(x_min, x_max):
        """The reserved track that a shape touches, or None and the shape's clearance to the nearest one."""
        index = max(0, math.ceil((x_min - half - base) / step))
        centre = base + index * step
        if centre <= last and centre - half <= x_max:
            return centre, 0
        clearance = centre - half - x_max if centre <= last else die.xMax() - base
        if index > 0:
            clearance = min(clearance, x_min - (centre - step + half))
        return None, clearance

    offenders = []
    bad_length = 0
    closest = None
    counted = {"wire": 0, "via": 0, "patch": 0, "special": 0, "pin": 0, "fill": 0, "cell": 0}
    layer_names = {"M7"}

    def test(owner, kind, x_min, y_min, x_max, y_max):
        nonlocal bad_length, closest
        counted[kind] += 1
        centre, clearance = reserved_track(x_min, x_max)
        if centre is None:
            closest = clearance if closest is None else min(closest, clearance)
            return
        bad_length += y_max - y_min
        offenders.append(f"{owner}: {kind} x {um(block, x_min):.3f}-{um(block, x_max):.3f} "
                         f"y {um(block, y_min):.3f}-{um(block, y_max):.3f} on the track at "
                         f"x {um(block, centre):.3f}")

    def test_via(owner, kind, via, x0, y0):
        for name, x_min, y_min, x_max, y_max in via_boxes(via):
            if name in layer_names:
                test(owner, kind, x0 + x_min, y0 + y_min, x0 + x_max, y0 + y_max)

    routed = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            routed += 1
            for via, layer, box in wire_shapes(wire):
                if via is None:
                    if layer.getName() in layer_names:
                        test(net.getName(), "wire", *box)
                else:
                    bottom, top = via_layers(via)
                    if "M7" in (bottom.getName(), top.getName()):
                        test_via(net.getName(), "via", via, box[0], box[1])
            for layer, box in wire_patches(wire):
                if layer.getName() in layer_names:
                    test(net.getName(), "patch", *box)
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    test_via(f"{net.getName()} special", "special", via, box.xMin(), box.yMin())
                elif box.getTechLayer().getName() in layer_names:
                    test(f"{net.getName()} special", "special", box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer().getName() in layer_names:
                        test(f"port {bterm.getName()}", "pin", box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if routed == 0:
        raise CheckError("the database has no routed nets")
    for fill in block.getFills():
        if fill.getTechLayer().getName() in layer_names:
            test("metal fill", "fill", *corners(fill.getRect()))

    # No cell of the kit has M7 geometry. Should one appear, its whole
    # outline is taken as M7, which can only overstate.
    masters = {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name not in masters:
            masters[name] = master_has_layer(inst.getMaster(), {"M7", "V6", "V7"})
        if masters[name]:
            box = inst.getBBox()
            test(f"cell {inst.getName()}", "cell", box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if sum(counted.values()) == 0:
        raise CheckError("rule 3: no M7 shape found")

    say(f"  M7 shapes: {counted['wire']} wire segments, {counted['patch']} patches and {counted['via']} via "
        f"landings on {routed} routed nets, {counted['special']} supply shapes and via landings, "
        f"{counted['pin']} port pins, {counted['fill']} fill shapes, {counted['cell']} cells with M7 geometry")
    if closest is not None:
        say(f"  the closest M7 shape clear of the reserved tracks is {um(block, closest):.3f} um from one")
    say(f"  violations: {len(offenders)} shapes touching a reserved track, "
        f"{um(block, bad_length):.1f} um along it")
    listing(offenders)
    return len(offenders)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    database, platform, report = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    start = time.time()

    # A database that OpenDB cannot parse aborts OpenROAD, so the report
    # says so until the checks have run.
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(f"error: OpenROAD stopped while reading {database}\nRULES FAIL\n")

    counts = {}
    try:
        flow_rules = read_flow_rules(platform)
        _, block = load(database)
        loaded = time.time()
        if not any(net.getWire() is not None for net in block.getNets()):
            raise CheckError(f"{database} has no detailed routing")
        say(f"Manufacturability rules on {database}")
        say()
        counts["clock_trunk_violations"] = check_clock_trunks(block, flow_rules)
        say()
        counts["padding_violations"] = check_padding(block, flow_rules)
        say()
        counts["reserved_m7_violations"] = check_reserved_m7(block, flow_rules)
        say()
        for key, count in counts.items():
            say(f"{key} {count}")
        say(f"time {time.time() - start:.0f} s, {loaded - start:.0f} s of it reading the database")
        status = 1 if any(counts.values()) else 0
    except CheckError as error:
        say(f"error: {error}")
        status = 2
    say("RULES PASS" if status == 0 else "RULES FAIL")
    report.write_text("\n".join(lines) + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
