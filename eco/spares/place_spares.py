"""Places the release 1.2 spare clusters and revision cells on the routed block of release 1.1.

The block is routed, so a new cell may go only where it neither overlaps a
placed cell nor sits under signal wiring on M2. SDFH cells carry M2 shapes
of their own, and every cell's pins need M2 above them, so a site is taken
only where no start net has an M2 wire or an M1-M2 or M2-M3 via over the
whole width of the cell.

Usage: openroad -exit -no_init -no_splash -python eco/spares/place_spares.py START.odb PLAN.json RULES.tcl OUT.txt
"""

import bisect
import json
import math
import re
import sys
from collections import defaultdict

import odb

WIRE_MARGIN = 40  # nm beyond an M2 shape that a new cell keeps clear
CLOCK_MARGIN = 100  # nm beyond an M2 or M3 shape of a clock net
MAX_TRACKS_USED = 2  # M2 tracks over a cell without M2 shapes that start nets may use
MAX_DISPLACED = 2  # start nets whose M2 wiring a cell with M2 shapes may displace at first
M2_MASTERS = ("SDFHx1_ASAP7_75t_L",)

# Revision cells, with the ring slave flops whose pins they join
REVISION_FLOPS = ["read_address[%d]$_DFFE_PP_" % bit for bit in range(8)] + [
    "status_waiting$_SDFFE_PP0P_", "read_pending$_SDFFE_PP0P_"] + [
    "response_left[%d]$_SDFFE_PP0P_" % bit for bit in range(3)] + [
    "response_shift[%d]$_DFFE_PP_" % bit for bit in range(8, 16)]


def revision_cells(bits):
    cells = [("revision_address_low", "AND4x1_ASAP7_75t_L"), ("revision_address_high", "AND4x1_ASAP7_75t_L"),
             ("revision_idle", "AND4x1_ASAP7_75t_L"), ("revision_pending", "INVx1_ASAP7_75t_L"),
             ("revision_select", "AND4x1_ASAP7_75t_L")]
    for bit in range(bits):
        cells += [("revision_or_%d" % bit, "AO21x1_ASAP7_75t_L"), ("revision_high_%d" % bit, "TIEHIx1_ASAP7_75t_L"),
                  ("revision_low_%d" % bit, "TIELOx1_ASAP7_75t_L")]
    return cells


class Rows:
    """Free sites of every row, against cells and the M2 wiring of start nets."""

    def __init__(self, block, padded):
        self.block = block
        self.padded = padded
        self.rows = []
        for row in block.getRows():
            box = row.getBBox()
            self.rows.append((box.yMin(), box.xMin(), box.xMax(), row.getOrient(), row.getSite().getWidth()))
        self.rows.sort()
        self.site = self.rows[0][4]
        self.height = block.getRows()[0].getBBox().dy()
        self.cells = defaultdict(list)
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            box = inst.getBBox()
            pad = self.site if inst.getMaster().getName() in padded else 0
            self.cells[box.yMin()].append((box.xMin() - pad, box.xMax() + pad))

        # M2 shapes by row and by bin of one micron, with their track and net
        self.nets = []
        self.movable = []
        self.bins = defaultdict(lambda: defaultdict(list))
        ys = sorted({row[0] for row in self.rows})
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            index = len(self.nets)
            self.nets.append(net.getName())
            self.movable.append(net.getSigType() != "CLOCK" and odb.dbBoolProperty_find(net, "clock_trunk") is None
                                and not net.getName().startswith("clknet")
                                and not any(iterm.getMTerm().getSigType() == "CLOCK" for iterm in net.getITerms()))
            paths = odb.dbWirePathItr()
            paths.begin(net.getWire())
            path = odb.dbWirePath()
            item = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(item):
                    shape = item.shape
                    if shape.isVia():
                        via = shape.getTechVia()
                        layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                    else:
                        layers = {shape.getTechLayer().getName()}
                    # Clock wiring keeps new cells further off, on M3 too,
                    # since pin access beside it made the router move it.
                    margin = WIRE_MARGIN if self.movable[index] else CLOCK_MARGIN
                    if not layers & ({"M2"} if self.movable[index] else {"M2", "M3"}):
                        continue
                    entry = (shape.xMin() - margin, shape.xMax() + margin,
                             (shape.yMin() + shape.yMax()) // 2, index)
                    first = bisect.bisect_right(ys, shape.yMin() - margin - self.height)
                    for y in ys[first:]:
                        if y >= shape.yMax() + margin:
                            break
                        for column in range(entry[0] // 1000, entry[1] // 1000 + 1):
                            self.bins[y][column].append(entry)

    def wires_over(self, row_y, x, width):
        found = {}
        row_bins = self.bins[row_y]
        for column in range(x // 1000, (x + width) // 1000 + 1):
            for entry in row_bins.get(column, ()):
                if entry[0] < x + width and entry[1] > x:
                    found[id(entry)] = entry
        return found.values()

    def cost(self, row_y, x, width, displace, limit):
        """None where the cell may not go, else the start nets it displaces.
        No cell goes under clock wiring."""
        wires = self.wires_over(row_y, x, width)
        if not all(self.movable[entry[3]] for entry in wires):
            return None
        if displace:
            nets = {entry[3] for entry in wires}
            if len(nets) > limit or not all(self.movable[net] for net in nets):
                return None
            return nets
        if len({entry[2] for entry in wires}) > MAX_TRACKS_USED:
            return None
        return set()

    def nearest(self, width, pad, x, y, radius, displace, limit=MAX_DISPLACED):
        """Site for a cell of this width near (x, y): the fewest displaced
        nets, then the shortest distance, or None."""
        best = None
        rows = sorted(self.rows, key=lambda row: abs(row[0] + self.height / 2 - y))
        for row_y, x0, x1, orient, site in rows:
            dy = row_y + self.height / 2 - y
            if abs(dy) > radius or (best is not None and best[0] == 0 and abs(dy) >= best[1]):
                break

            # A start x inside any of these open ranges overlaps a cell or
            # its padding.
            forbidden = sorted((a - width - pad, b + pad) for a, b in self.cells[row_y])
            allowed = []
            start = x0 + pad
            end = x1 - width - pad
            for a, b in forbidden:
                if a >= start:
                    allowed.append((start, min(a, end)))
                start = max(start, b)
            allowed.append((start, end))

            reach = math.sqrt(max(radius * radius - dy * dy, 0))
            for a, b in allowed:
                first = x0 + math.ceil((max(a, x - width / 2 - reach) - x0) / site) * site
                last = x0 + math.floor((min(b, x - width / 2 + reach) - x0) / site) * site
                for candidate in range(int(first), int(last) + 1, site):
                    distance = math.hypot(candidate + width / 2 - x, dy)
                    if best is not None and (best[0], best[1]) <= (0, distance):
                        continue
                    nets = self.cost(row_y, candidate, width, displace, limit)
                    if nets is None:
                        continue
                    key = (len(nets), distance)
                    if best is None or key < (best[0], best[1]):
                        best = (len(nets), distance, candidate, row_y, orient, nets)
        return best

    def take(self, x, y, width, pad):
        self.cells[y].append((x - pad, x + width + pad))


def cluster_centres(block, plan):
    core = block.getCoreArea()
    columns = plan["grid"]["columns"]
    rows = plan["grid"]["rows"]
    clearance = round(plan["grid"]["macro_clearance_um"] * 1000)
    zones = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            zones.append((box.xMin() - clearance, box.yMin() - clearance, box.xMax() + clearance,
                          box.yMax() + clearance))

    def in_zone(x, y):
        return any(left < x < right and bottom < y < top for left, bottom, right, top in zones)

    centres = []
    pitch_x = (core.xMax() - core.xMin()) / columns
    pitch_y = (core.yMax() - core.yMin()) / rows
    for column in range(columns):
        for row in range(rows):
            x = round(core.xMin() + (column + 0.5) * pitch_x)
            y = round(core.yMin() + (row + 0.5) * pitch_y)
            if in_zone(x, y):
                # Macros abut in pairs, so the centre goes to the nearest
                # edge point of any zone that lies outside every zone.
                points = [(px, py) for left, bottom, right, top in zones
                          for px, py in ((left, y), (right, y), (x, bottom), (x, top)) if not in_zone(px, py)]
                x, y = min(points, key=lambda point: math.hypot(point[0] - x, point[1] - y))
            centres.append((x, y))
    return centres


def main():
    start, plan_path, rules_path, out_path = sys.argv[1:5]
    plan = json.load(open(plan_path))
    found = re.search(r"^set padded_masters \{([^}]*)\}", open(rules_path).read(), re.MULTILINE)
    if found is None:
        sys.exit(f"place_spares: no padded_masters in {rules_path}")
    padded = set(found.group(1).split())
    db = odb.dbDatabase.create()
    odb.read_db(db, start)
    block = db.getChip().getBlock()
    rows = Rows(block, padded)

    def width_of(master_name):
        master = db.findMaster(master_name)
        if master is None:
            sys.exit(f"place_spares: master {master_name} is not in the libraries")
        return master.getWidth()

    displaced = set()

    def place(name, master, x, y, tie, lines):
        width = width_of(master)
        pad = rows.site if master in padded else 0
        # A register that finds no site within 16 um displaces more nets
        # rather than go further, since a long tie net would cross the
        # macros.
        found = None
        for radius, limit in ((8000, 2), (16000, 2), (16000, 4), (16000, 8), (32000, 2)):
            found = rows.nearest(width, pad, x, y, radius, master in M2_MASTERS, limit)
            if found is not None:
                break
        if found is None:
            sys.exit(f"place_spares: no site for {name} within 32 um of {x / 1000} {y / 1000}")
        count, distance, cell_x, cell_y, orient, nets = found
        rows.take(cell_x, cell_y, width, pad)
        displaced.update(rows.nets[net] for net in nets)
        lines.append(f"{name} {master} {cell_x} {cell_y} {orient} {tie}")
        return distance

    lines = []

    # Revision cells, around the ring slave flops that they join
    flops = []
    for flop in REVISION_FLOPS:
        name = "u_ring/" + flop.replace("[", "\\[").replace("]", "\\]")
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"place_spares: flop {name} not found")
        flops.append(inst.getBBox())
    x = sum((box.xMin() + box.xMax()) / 2 for box in flops) / len(flops)
    y = sum((box.yMin() + box.yMax()) / 2 for box in flops) / len(flops)
    spread = 0
    for name, master in revision_cells(plan["revision"]["bits"]):
        spread = max(spread, place(name, master, x, y, "-", lines))
    print(f"revision: {len(lines)} cells within {spread / 1000:.2f} um of {x / 1000:.2f} {y / 1000:.2f}")

    # Spare clusters
    # Tie cells go nearest the centre, then the spares from the widest.
    # Each spare's inputs go to the tie net with the fewest pins so far.
    ties = plan["ties"]
    spares = []
    for entry in plan["cluster"]:
        base = entry["master"].split("_")[0]
        for index in range(entry["count"]):
            spares.append((f"{base}_{index}", entry["master"]))
    spares.sort(key=lambda spare: -width_of(spare[1]))
    inputs = {}
    for _, master in spares:
        inputs[master] = sum(1 for mterm in db.findMaster(master).getMTerms()
                             if mterm.getSigType() not in ("POWER", "GROUND") and mterm.getIoType() == "INPUT")
    worst = 0
    for cluster, (x, y) in enumerate(cluster_centres(block, plan)):
        name = f"c{cluster:02d}"
        spread = 0
        for index in range(ties["low_count"]):
            spread = max(spread, place(f"spare_{name}_tielo_{index}", ties["low"], x, y, "-", lines))
        for index in range(ties["high_count"]):
            spread = max(spread, place(f"spare_{name}_tiehi_{index}", ties["high"], x, y, "-", lines))
        loads = [0] * ties["low_count"]
        for suffix, master in spares:
            tie = loads.index(min(loads))
            loads[tie] += inputs[master]
            spread = max(spread, place(f"spare_{name}_{suffix}", master, x, y, f"spare_net_{name}_tie_{tie}", lines))
        print(f"cluster {name} at {x / 1000:.3f} {y / 1000:.3f}: cells within {spread / 1000:.2f} um, "
              f"tie pins {loads}")
        lines.append(f"# centre {name} {x} {y}")
        worst = max(worst, spread)
    print(f"largest distance of a cell from its cluster centre: {worst / 1000:.2f} um")
    print(f"start nets displaced: {len(displaced)}")
    for net in sorted(displaced):
        lines.append(f"# displaced {net}")
    with open(out_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
