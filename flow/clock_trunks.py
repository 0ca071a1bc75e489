#!/usr/bin/env python3
"""Clock trunk routing on M6 and M7, ahead of the detailed router.

    openroad -exit -no_init -no_splash -python clock_trunks.py IN_ODB OUT_ODB REPORT

Every trunk net gets a via stack from each of its pins straight up to M6,
and M6 and M7 wiring between the stacks, written as the net's regular
routing. The nets carry the property clock_trunk, by which the routing
stages hold them as fixed shapes (flow/clock_trunks.tcl).
"""

import heapq
import sys
import time
from collections import defaultdict

import odb

CLOCK_PORTS = ("clk_core", "clk_ring")

# Track grids in database units (1 nm): offset and pitch of each layer's
# tracks across its preferred direction. M2 has six tracks in every 270 nm
# row, the seventh being the supply rail.
M2_ROW = 270
M2_TRACKS = (45, 81, 117, 153, 189, 225)
M3_X = (9, 36)
M4_Y = (12, 48)
M5_X = (12, 48)
M6_Y = (16, 64)
M7_X = (16, 64)
M7_RESERVED_EVERY = 4
WIDTH = {"M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
HORIZONTAL = {"M2": True, "M3": False, "M4": True, "M5": False, "M6": True, "M7": False}

# Shortest wire on each layer that meets the LEF's minimum area at its
# width, ends included
MIN_LENGTH = {"M2": 37, "M3": 37, "M4": 84, "M5": 84, "M6": 69, "M7": 69}

# Clearance kept from shapes of other nets, by layer. It covers the spacing,
# end-of-line and corner rules of the technology LEF with some room. On M4
# and M5 the end-of-line keep-out reaches 48 nm ahead of a line end narrower
# than 25 nm and takes any corner of another shape in it, so the clearance
# there is 50. On cut layers it is the LEF's cut spacing (18 nm on V1 and
# V2, 34 nm above) with a few nm of room, and it holds between vias of one
# net as well.
CLEARANCE = {"M1": 20, "M2": 40, "M3": 40, "M4": 50, "M5": 50, "M6": 55, "M7": 55,
             "V1": 22, "V2": 22, "V3": 38, "V4": 38, "V5": 38, "V6": 38}
CUT_LAYERS = ("V1", "V2", "V3", "V4", "V5", "V6")

# Wide metal: the spacing tables of M4 to M7 ask 72 nm from a shape wider than
# the layer's minimum width (24 nm on M4 and M5, 32 nm on M6 and M7), such as
# the M5 supply straps and the pads of the supply via stacks. The clearance
# to such a shape is that spacing: a pin under the middle of a strap has its
# stack land on M5 beside it, and with more room some found no landing
# within reach of the pin.
WIDE_ABOVE = {"M4": 24, "M5": 24, "M6": 32, "M7": 32}
WIDE_CLEARANCE = 72

# Shapes below M6 stay within this distance of the pin that they serve.
# A pin with no stack within it (one under a supply via column, on flow
# run 6) may reach farther, still inside the rule check's 0.2 um allowance.
STACK_REACH = 180
LAST_REACH = 196

# Cost of a via between M6 and M7, in track steps, and the most nodes that
# one connection may search. The longest trunks need about a million.
VIA_COST = 4
SEARCH_LIMIT = 12000000

# Free M6 and M7 nodes that a stack's top must reach, so that it is not
# walled in
OPEN_AREA = 400

lines = []


def say(text=""):
    lines.append(text)
    print(text, flush=True)


class TrunkError(Exception):
    pass


def tracks_near(value, grid, count):
    offset, pitch = grid
    base = (value - offset) // pitch
    found = [offset + (base + k) * pitch for k in range(-count, count + 2)]
    return sorted(found, key=lambda track: (abs(track - value), track))


def m2_tracks_in(low, high):
    found = []
    row = (low // M2_ROW) * M2_ROW
    while row <= high:
        for offset in M2_TRACKS:
            if low <= row + offset <= high:
                found.append(row + offset)
        row += M2_ROW
    return found


def segment_rect(layer, a, b):
    half = WIDTH[layer] // 2
    return (min(a[0], b[0]) - half, min(a[1], b[1]) - half, max(a[0], b[0]) + half, max(a[1], b[1]) + half)


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Shapes of other nets, in buckets of 2 um
class ShapeIndex:
    BUCKET = 2000

    def __init__(self):
        self.buckets = defaultdict(list)

    def keys(self, rect):
        for bx in range(rect[0] // self.BUCKET, rect[2] // self.BUCKET + 1):
            for by in range(rect[1] // self.BUCKET, rect[3] // self.BUCKET + 1):
                yield bx, by

    def add(self, layer, rect, owner):
        margin = clearance_to(layer, rect)
        for key in self.keys(rect):
            self.buckets[(layer,) + key].append((rect, owner, margin))

    # A stack's shapes are owned by (net, stack). A strict check keeps them
    # clear of the net's other stacks as well, since shapes of one net meet
    # the same spacing, end-of-line and cut rules as those of two.
    # Cuts of one net keep the cut spacing whatever the check, unless they
    # are one and the same via.
    def clashes(self, layer, rect, owner, strict):
        cut = layer in CUT_LAYERS
        for key in self.keys(grow(rect, WIDE_CLEARANCE)):
            for other, other_owner, margin in self.buckets.get((layer,) + key, ()):
                if other_owner == owner:
                    continue
                if other_owner == owner[0] and not cut:
                    continue
                if not strict and not cut and isinstance(other_owner, tuple) and other_owner[0] == owner[0]:
                    continue
                if cut and other == rect:
                    continue
                if overlaps(grow(rect, max(margin, CLEARANCE[layer])), other):
                    return True
        return False


def is_wide(layer, rect):
    return layer in WIDE_ABOVE and min(rect[2] - rect[0], rect[3] - rect[1]) > WIDE_ABOVE[layer]


def clearance_to(layer, rect):
    return WIDE_CLEARANCE if is_wide(layer, rect) else CLEARANCE[layer]


# Vias
class Vias:
    def __init__(self, tech):
        self.by_name = {}
        self.boxes = {}
        for name in ("VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67"):
            via = tech.findVia(name)
            if via is None:
                raise TrunkError(f"the technology has no via {name}")
            self.by_name[name] = via
            self.boxes[name] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                for box in via.getBoxes()]

    def shapes(self, name, x, y):
        return [(layer, (x + x0, y + y0, x + x1, y + y1)) for layer, x0, y0, x1, y1 in self.boxes[name]
                if layer in CLEARANCE]


# Clock nets from the ports through buffers, inverters and clock gates
def is_tree_cell(inst, iterm):
    master = inst.getMaster()
    if master.isBlock():
        return False
    name = master.getName()
    if name.startswith("ICG"):
        return iterm.getMTerm().getName() == "CLK"
    terms = [t for t in master.getMTerms() if t.getSigType() not in ("POWER", "GROUND")]
    inputs = [t for t in terms if t.getIoType() == "INPUT"]
    return len(terms) == 2 and len(inputs) == 1 and inputs[0].getSigType() != "CLOCK"


def trunk_nets(block):
    trunks = []
    seen = set()
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise TrunkError(f"no net on clock port {port}")
        queue = [bterm.getNet()]
        while queue:
            net = queue.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            sinks = 0
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if is_tree_cell(inst, iterm):
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            queue.append(output.getNet())
                else:
                    sinks += 1
            if sinks == 0:
                trunks.append(net)
    return trunks


# Pin shapes
def pin_rects(iterm):
    found = []
    for layer, rect in iterm.getGeometries():
        if layer is not None and layer.getType() == "ROUTING":
            found.append((layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
    return found


def placed_rect(transform, box):
    low = odb.Point(box.xMin(), box.yMin())
    high = odb.Point(box.xMax(), box.yMax())
    transform.apply(low)
    transform.apply(high)
    return (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))


def bterm_rects(bterm):
    found = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            found.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return found


# Via stack from a pin to M6
# Each candidate is a list of (kind, layer or via, geometry) and ends on M6 at
# the returned point. Jogs stay on the grid of each layer, as the router's
# own stacks do.
def stack_candidates(pin_layer, rect, die):
    """Yield stacks (shapes, top point) from one pin rectangle up to M6."""
    x0, y0, x1, y1 = rect
    if pin_layer == "M1":
        points = []
        for y in m2_tracks_in(y0 + 11, y1 - 11):
            if x1 - x0 <= 40:
                points.append(((x0 + x1) // 2, y))
            else:
                for x in range(x0 + 9, x1 - 8, 18):
                    points.append((x, y))
        for x, y in points:
            for x3 in tracks_near(x, M3_X, 2):
                if abs(x3 - x) < 18 or abs(x3 - x) > 60:
                    continue
                yield from upper_stack([("via", "VIA12", (x, y)), landing("M2", (x, y), (x3, y)),
                                        ("via", "VIA23", (x3, y))], x3, y, "M3")
    elif pin_layer == "M2":
        y = (y0 + y1) // 2
        for x3 in tracks_near((x0 + x1) // 2, M3_X, 12):
            if x0 + 14 <= x3 <= x1 - 14:
                yield from upper_stack([("via", "VIA23", (x3, y))], x3, y, "M3")
    elif pin_layer == "M5":
        # A port on the die edge: the first and last M6 tracks are not used,
        # since a via there would reach past the die.
        x = (x0 + x1) // 2
        y = (y0 + y1) // 2
        for y6 in tracks_near(y, M6_Y, 4):
            if die[1] + M6_Y[0] + M6_Y[1] <= y6 <= die[3] - M6_Y[0] - M6_Y[1]:
                yield [landing("M5", (x, y), (x, y6)), ("via", "VIA56", (x, y6))], (x, y6)
    else:
        raise TrunkError(f"no stack from a pin on {pin_layer}")


def landing(layer, a, b):
    """A wire on its layer's preferred direction from a to b, lengthened
    evenly at both ends to the layer's minimum area."""
    axis = 0 if HORIZONTAL[layer] else 1
    low, high = sorted((a[axis], b[axis]))
    short = MIN_LENGTH[layer] - WIDTH[layer] - (high - low)
    if short > 0:
        low -= (short + 1) // 2
        high += (short + 1) // 2
    if axis == 0:
        return ("wire", layer, (low, a[1]), (high, a[1]))
    return ("wire", layer, (a[0], low), (a[0], high))


def upper_stack(shapes, x3, y, layer):
    for y4 in tracks_near(y, M4_Y, 3)[:5]:
        below = shapes + [landing("M3", (x3, y), (x3, y4)), ("via", "VIA34", (x3, y4))]
        for x5 in tracks_near(x3, M5_X, 6)[:12]:
            middle = below + [landing("M4", (x3, y4), (x5, y4)), ("via", "VIA45", (x5, y4))]
            for y6 in tracks_near(y4, M6_Y, 2)[:4]:
                yield middle + [landing("M5", (x5, y4), (x5, y6)), ("via", "VIA56", (x5, y6))], (x5, y6)


def stack_geometry(stack, vias):
    found = []
    for item in stack:
        if item[0] == "via":
            found.extend(vias.shapes(item[1], *item[2]))
        else:
            found.append((item[1], segment_rect(item[1], item[2], item[3])))
    return found


def within_reach(geometry, pin_box, reach):
    limit = grow(pin_box, reach)
    for layer, rect in geometry:
        if layer in ("M6", "M7"):
            continue
        if rect[0] < limit[0] or rect[1] < limit[1] or rect[2] > limit[2] or rect[3] > limit[3]:
            return False
    return True


# M6 and M7 grid
class Grid:
    def __init__(self, die, reserved_offset):
        self.columns = (die[2] - M7_X[0]) // M7_X[1] + 1
        self.rows = (die[3] - M6_Y[0]) // M6_Y[1] + 1
        self.reserved_phase = ((reserved_offset - M7_X[0]) // M7_X[1]) % M7_RESERVED_EVERY
        size = self.columns * self.rows
        # Per layer: 0 free, -1 blocked, net number n > 0 taken by net n.
        self.owner = {"M6": [0] * size, "M7": [0] * size}
        # Per layer: 0 nobody near, n only net n near, -1 several nets near
        self.near = {"M6": [0] * size, "M7": [0] * size}
        # M7 nodes kept above stacks and not yet wired
        self.way_up = set()
        for column in range(self.columns):
            if self.reserved(column):
                for row in range(self.rows):
                    self.owner["M7"][row * self.columns + column] = -1
        # The outermost tracks stay empty, since a via on them reaches past
        # the die.
        for layer in ("M6", "M7"):
            for row in range(self.rows):
                for column in (0, self.columns - 1):
                    self.owner[layer][row * self.columns + column] = -1
            for column in range(self.columns):
                for row in (0, self.rows - 1):
                    self.owner[layer][row * self.columns + column] = -1

    def reserved(self, column):
        return column % M7_RESERVED_EVERY == self.reserved_phase

    def x(self, column):
        return M7_X[0] + column * M7_X[1]

    def y(self, row):
        return M6_Y[0] + row * M6_Y[1]

    def column_of(self, x):
        return max(0, min(self.columns - 1, round((x - M7_X[0]) / M7_X[1])))

    def row_of(self, y):
        return max(0, min(self.rows - 1, round((y - M6_Y[0]) / M6_Y[1])))

    def node_rect(self, layer, column, row):
        x, y = self.x(column), self.y(row)
        if layer == "M6":
            return (x - 32, y - 16, x + 32, y + 16)
        return (x - 16, y - 32, x + 16, y + 32)

    def block_rect(self, layer, rect):
        probe = grow(rect, clearance_to(layer, rect))
        first_column = max(0, (probe[0] - M7_X[0] - 32) // M7_X[1])
        last_column = min(self.columns - 1, (probe[2] - M7_X[0] + 32) // M7_X[1] + 1)
        first_row = max(0, (probe[1] - M6_Y[0] - 32) // M6_Y[1])
        last_row = min(self.rows - 1, (probe[3] - M6_Y[0] + 32) // M6_Y[1] + 1)
        for row in range(first_row, last_row + 1):
            for column in range(first_column, last_column + 1):
                if overlaps(self.node_rect(layer, column, row), probe):
                    self.owner[layer][row * self.columns + column] = -1

    def free(self, layer, index, net):
        owner = self.owner[layer][index]
        if owner == net:
            return True
        near = self.near[layer][index]
        return owner == 0 and (near == 0 or near == net)

    def take(self, layer, column, row, net):
        index = row * self.columns + column
        if self.owner[layer][index] not in (0, net):
            raise TrunkError(f"node {layer} ({column}, {row}) is taken")
        self.owner[layer][index] = net
        for dr in (-1, 0, 1):
            for dc in (-1, 0, 1):
                r, c = row + dr, column + dc
                if 0 <= r < self.rows and 0 <= c < self.columns:
                    i = r * self.columns + c
                    if self.near[layer][i] == 0:
                        self.near[layer][i] = net
                    elif self.near[layer][i] != net:
                        self.near[layer][i] = -1

    # Nodes that the net can reach from an M6 node, counted up to a limit:
    # a stack whose top is walled in by supply pads and macros can never be
    # wired, so it is not chosen.
    def open_area(self, column, row, net, limit):
        start = (0, column, row)
        seen = {start}
        queue = [start]
        while queue and len(seen) < limit:
            layer, c, r = queue.pop()
            steps = [(1 - layer, c, r)]
            if layer == 0:
                steps += [(0, c - 1, r), (0, c + 1, r)]
            else:
                steps += [(1, c, r - 1), (1, c, r + 1)]
            for key in steps:
                if key in seen or not (0 <= key[1] < self.columns and 0 <= key[2] < self.rows):
                    continue
                if self.free("M6" if key[0] == 0 else "M7", key[2] * self.columns + key[1], net):
                    seen.add(key)
                    queue.append(key)
        return len(seen)

    # Pieces of one net on one layer that do not join break the corner and
    # end-of-line rules just as pieces of two nets do: the one routing marker
    # of flow run 9 was a stack's M6 landing one track diagonally from the
    # end of a wire of its own net's tree (Corner_Spacing, 34 by 32 nm between
    # the two via pads). A node of a net touches another of its pieces when a
    # node of the net lies among its eight neighbours on its layer and is not
    # one that it joins. The M7 node kept above each stack is no piece until
    # a path takes it, so it does not count.
    def touches(self, layer, column, row, net, joined):
        own = self.owner[layer]
        for dc in (-1, 0, 1):
            for dr in (-1, 0, 1):
                c, r = column + dc, row + dr
                if (dc or dr) and 0 <= c < self.columns and 0 <= r < self.rows \
                        and own[r * self.columns + c] == net and (c, r) not in joined \
                        and not (layer == "M7" and (c, r) in self.way_up):
                    return True
        return False

    def span_free(self, layer, row, first, last, net):
        for column in range(min(first, last), max(first, last) + 1):
            if not self.free(layer, row * self.columns + column, net):
                return False
        return True


# Maze search on M6 (horizontal) and M7 (vertical) toward the tree so far
def search(grid, net, start, tree, box, net_vias):
    columns = grid.columns
    own6, own7 = grid.owner["M6"], grid.owner["M7"]
    near6, near7 = grid.near["M6"], grid.near["M7"]

    def usable(layer, index):
        owner = own6[index] if layer == 0 else own7[index]
        if owner == net:
            return True
        near = near6[index] if layer == 0 else near7[index]
        return owner == 0 and (near == 0 or near == net)

    # A turn needs a via, which the distance alone would not count. Ties go to
    # the deeper node, so that open ground is crossed in a straight line.
    def estimate(layer, column, row):
        dx = box[0] - column if column < box[0] else (column - box[2] if column > box[2] else 0)
        dy = box[1] - row if row < box[1] else (row - box[3] if row > box[3] else 0)
        turn = (layer == 0 and dy > 0) or (layer == 1 and dx > 0)
        return dx + dy + (VIA_COST if turn else 0)

    # A state carries the steps taken on its layer since the last via,
    # up to two, and the direction of the last step. Two vias of one net one
    # track apart, straight or diagonal, would break the V6 spacing, so a via
    # needs two steps since the one before, and none may sit next to a via
    # that the net already has. A step may not reverse the one before: on
    # flow run 7 the search stepped off and back to count two steps, and 14
    # nets got vias one track apart.
    def via_allowed(column, row):
        for dc in (-1, 0, 1):
            for dr in (-1, 0, 1):
                if (dc or dr) and (column + dc, row + dr) in net_vias:
                    return False
        return True

    # A step may join the node it comes from and, along its track, a node of
    # the tree, which ends the search on the next step; any other node of
    # the net beside it is a piece that it would not join.
    def touches(layer, column, row, previous):
        if (layer, column, row) in tree:
            return False
        joined = set()
        if previous[0] == layer:
            joined.add(previous[1:])
        if layer == 0:
            along = ((column - 1, row), (column + 1, row))
        else:
            along = ((column, row - 1), (column, row + 1))
        for c, r in along:
            if (layer, c, r) in tree:
                joined.add((c, r))
        return grid.touches("M6" if layer == 0 else "M7", column, row, net, joined)

    start_key = (0, start[0], start[1], 2, 0)
    cost = {start_key: 0}
    parent = {start_key: None}
    heap = [(estimate(0, start[0], start[1]), 0, start_key)]
    expanded = 0
    while heap:
        _, depth, key = heapq.heappop(heap)
        spent = -depth
        if spent > cost.get(key, 1 << 60):
            continue
        layer, column, row, run, heading = key
        if (layer, column, row) in tree:
            path = []
            while key is not None:
                path.append(key[:3])
                key = parent[key]
            return path[::-1], expanded
        expanded += 1
        if expanded > SEARCH_LIMIT:
            break
        moves = []
        after = min(2, run + 1)
        for direction in (-1, 1):
            if direction == -heading:
                continue
            if layer == 0:
                c = column + direction
                if 0 <= c < columns:
                    moves.append(((0, c, row, after, direction), 1))
            else:
                r = row + direction
                if 0 <= r < grid.rows:
                    moves.append(((1, column, r, after, direction), 1))
        if run >= 2 and via_allowed(column, row):
            moves.append(((1 - layer, column, row, 0, 0), VIA_COST))
        for next_key, step in moves:
            next_layer, c, r, _, _ = next_key
            index = r * columns + c
            if not usable(next_layer, index) or touches(next_layer, c, r, key[:3]):
                continue
            total = spent + step
            if total < cost.get(next_key, 1 << 60):
                cost[next_key] = total
                parent[next_key] = key
                heapq.heappush(heap, (total + estimate(next_layer, c, r), -total, next_key))
    return None, expanded


# A pin's record again after its cell moved
def pin_record(record, pin_objects):
    net, owner, k, name, _, _ = record
    iterm = pin_objects[(net.getName(), name)][1]
    bbox = iterm.getBBox()
    return (net, owner, k, name, pin_rects(iterm), (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()))


# Moves a cell to the nearest place, on a row of its site and clear of other
# cells and placement blockages, where fits() holds; returns the offset in
# database units and rows, or None with the cell where it was.
def free_place(block, inst, fits):
    box = inst.getBBox()
    width, height = box.xMax() - box.xMin(), box.yMax() - box.yMin()
    x0, y0 = box.xMin(), box.yMin()
    location, orient = inst.getLocation(), inst.getOrient()
    reach = 10000
    near = []
    for other in block.getInsts():
        other_box = other.getBBox()
        if other != inst and other_box.xMax() > x0 - reach and other_box.xMin() < x0 + width + reach \
                and other_box.yMax() > y0 - 10 * height and other_box.yMin() < y0 + 11 * height:
            near.append((other_box.xMin(), other_box.yMin(), other_box.xMax(), other_box.yMax()))
    for blockage in block.getBlockages():
        other_box = blockage.getBBox()
        near.append((other_box.xMin(), other_box.yMin(), other_box.xMax(), other_box.yMax()))
    rows = {}
    for row in block.getRows():
        row_box = row.getBBox()
        rows[row_box.yMin()] = (row_box.xMin(), row_box.xMax(), row.getSpacing(), row.getOrient())
    site = rows.get(y0, (0, 0, 54, None))[2]
    spots = sorted(((step, rows_away) for step in range(-reach // site, reach // site + 1)
                    for rows_away in range(-10, 11) if step or rows_away),
                   key=lambda spot: (abs(spot[0]) * site + abs(spot[1]) * height, spot))
    for step, rows_away in spots:
        x, y = x0 + step * site, y0 + rows_away * height
        if y not in rows:
            continue
        row_low, row_high, spacing, row_orient = rows[y]
        if x < row_low or x + width > row_high or (x - row_low) % spacing:
            continue
        if any(o[0] < x + width and x < o[2] and o[1] < y + height and y < o[3] for o in near):
            continue
        inst.setOrient(row_orient)
        inst.setLocation(x, y)
        if fits():
            return (step * site, rows_away)
        inst.setOrient(orient)
        inst.setLocation(*location)
    return None


def main(argv):
    if len(argv) != 4:
        raise TrunkError("usage: clock_trunks.py IN_ODB OUT_ODB REPORT")
    source, target, report = argv[1:]
    started = time.time()
    db = odb.dbDatabase.create()
    if odb.read_db(db, source) is None or db.getChip() is None:
        raise TrunkError(f"cannot read {source}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    if block.getDbUnitsPerMicron() != 1000:
        raise TrunkError("the grids here assume 1000 database units per micron")
    die_box = block.getDieArea()
    die = (die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax())
    vias = Vias(tech)
    layers = {name: tech.findLayer(name) for name in ("M1", "M2", "M3", "M4", "M5", "M6", "M7")}

    # Obstacles: supplies, macros, block pins
    index = ShapeIndex()
    grid = Grid(die, 16)
    supply_shapes = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    boxes = [(box.getTechLayer().getName(),
                              (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                             for box in via.getBoxes() if box.getTechLayer() is not None]
                else:
                    boxes = [(sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))]
                for layer, rect in boxes:
                    if layer in CLEARANCE:
                        index.add(layer, rect, -1)
                        supply_shapes += 1
                        if layer in ("M6", "M7"):
                            grid.block_rect(layer, rect)
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        transform = inst.getTransform()
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes.extend(mpin.getGeometry())
        for box in boxes:
            layer = box.getTechLayer()
            if layer is None or layer.getName() not in CLEARANCE:
                continue
            shape = placed_rect(transform, box)
            index.add(layer.getName(), shape, -1)
            if layer.getName() in ("M6", "M7"):
                grid.block_rect(layer.getName(), shape)
    # Pins of every trunk net, and every cell pin on M1 as an obstacle below
    trunks = trunk_nets(block)
    number = {net.getName(): k + 1 for k, net in enumerate(trunks)}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        owner = number.get(net.getName(), -2 - bterm.getId()) if net is not None else -2 - bterm.getId()
        for layer, rect in bterm_rects(bterm):
            if layer in CLEARANCE:
                index.add(layer, rect, owner)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            owner = number.get(net.getName(), -3) if net is not None else -3
            for layer, rect in pin_rects(iterm):
                if layer in ("M1", "M2"):
                    index.add(layer, rect, owner if owner > 0 else -10 - iterm.getId())
    say(f"trunk nets: {len(trunks)}; supply shapes read: {supply_shapes}")

    # Stacks
    # Pins are taken in order of how few stacks they have against the fixed
    # shapes (supplies, macros, pins), so that a pin under a strap or beside
    # a buffer's other pin gets its stack before an easier neighbour takes
    # the room: on flow run 6 a buffer's output stack shut out its input.
    stacks = {}
    pin_objects = {}
    failed = []
    records = []
    for net in trunks:
        owner = number[net.getName()]
        terms = [(iterm.getInst().getName() + "/" + iterm.getMTerm().getName(), pin_rects(iterm), iterm.getBBox())
                 for iterm in net.getITerms()]
        terms += [(bterm.getName(), bterm_rects(bterm), bterm.getBBox()) for bterm in net.getBTerms()]
        for iterm in net.getITerms():
            pin_objects[(net.getName(), iterm.getInst().getName() + "/" + iterm.getMTerm().getName())] = \
                ("iterm", iterm, iterm.isOutputSignal())
        for bterm in net.getBTerms():
            pin_objects[(net.getName(), bterm.getName())] = ("bterm", bterm, bterm.getIoType() == "INPUT")
        driver_first = sorted(terms, key=lambda term: 0 if any(
            it.isOutputSignal() for it in net.getITerms()
            if it.getInst().getName() + "/" + it.getMTerm().getName() == term[0]) else 1)
        for k, (name, rects, bbox) in enumerate(driver_first):
            records.append((net, owner, k, name, rects, (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())))
        stacks[net.getName()] = []
    pins = len(records)

    # M6 nodes of a stack's stub from its top to the M7 node at column
    def stub_nodes(top, column):
        return [c for c in range(min(column, grid.column_of(top[0] - 32)), max(column, grid.column_of(top[0] + 32)) + 1)
                if abs(grid.x(c) - top[0]) <= 40 or min(column, grid.column_of(top[0])) <= c <= max(column, grid.column_of(top[0]))]

    # A stack's stub wire runs over every M6 node that the stub holds, and
    # the stub joins the tree at each of them, so that a path may end on any
    # of those nodes and not only on the one under the stub's M7 node. The
    # wire keeps the clearance of a stack's shapes, since it may reach a node
    # past the stack's top.
    def stub_wire(top, column):
        xs = [top[0]] + [grid.x(c) for c in stub_nodes(top, column)]
        return landing("M6", (min(xs), top[1]), (max(xs), top[1]))

    def stub_rect(top, column):
        return segment_rect("M6", *stub_wire(top, column)[2:])

    def choices(record, strict, open_check, reach=STACK_REACH):
        net, owner, k, name, rects, pin_box = record
        stack_owner = (owner, k)
        for layer, rect in sorted(rects, key=lambda item: ["M1", "M2", "M5"].index(item[0])
                                  if item[0] in ("M1", "M2", "M5") else 9):
            if layer not in ("M1", "M2", "M5"):
                continue
            for stack, top in stack_candidates(layer, rect, die):
                geometry = stack_geometry(stack, vias)
                if not within_reach(geometry, pin_box, reach):
                    continue
                if any(index.clashes(shape_layer, shape, stack_owner, strict)
                       for shape_layer, shape in geometry
                       if shape_layer in CLEARANCE and shape_layer != "M1"):
                    continue
                row = grid.row_of(top[1])
                if grid.y(row) != top[1]:
                    continue
                # The stub on M6 ends under a free M7 track, and that M7 node
                # is kept for the net, so that every stack has a way up that
                # later nets cannot close.
                nearest = grid.column_of(top[0])
                for c in sorted(range(nearest - 2, nearest + 3), key=lambda c: abs(grid.x(c) - top[0])):
                    if not 0 <= c < grid.columns or grid.reserved(c):
                        continue
                    first = min(c, grid.column_of(top[0] - 32))
                    last = max(c, grid.column_of(top[0] + 32))
                    stub = stub_nodes(top, c)
                    joined = {(n, row) for n in stub}
                    if grid.span_free("M6", row, first, last, owner) and \
                            grid.free("M7", row * grid.columns + c, owner) and \
                            not any(grid.touches("M6", n, row, owner, joined) for n in stub) and \
                            not grid.touches("M7", c, row, owner, {(c, row)}) and \
                            not index.clashes("M6", stub_rect(top, c), stack_owner, strict) and \
                            (not open_check or grid.open_area(c, row, owner, OPEN_AREA) >= OPEN_AREA):
                        yield stack, top, c, row, geometry
                        break

    COUNT_LIMIT = 40
    options = []
    for order, record in enumerate(records):
        count = 0
        for _ in choices(record, True, False):
            count += 1
            if count >= COUNT_LIMIT:
                break
        options.append((count, order))


    # A pin with no stack at all sits under a supply via column, where the
    # straps, pads and cuts leave no landing within reach (one buffer on
    # flow run 6). Its cell moves to the nearest free place, up to 10 um and
    # ten rows away, that gives each of its trunk pins a stack, if every
    # signal pin of the cell is on a trunk net: their wiring is all made
    # here, so no global route goes stale.
    for count, order in list(options):
        if count > 0:
            continue
        record = records[order]
        kind, iterm, _ = pin_objects[(record[0].getName(), record[3])]
        if kind != "iterm":
            continue
        inst = iterm.getInst()
        if any(it.getNet() is None or it.getNet().getName() not in number
               for it in inst.getITerms() if it.getSigType() not in ("POWER", "GROUND")):
            say(f"  {inst.getName()} has a pin off the trunk nets and stays")
            continue
        mine = [k for k, other in enumerate(records)
                if pin_objects[(other[0].getName(), other[3])][0] == "iterm"
                and pin_objects[(other[0].getName(), other[3])][1].getInst() == inst]
        place = free_place(block, inst, lambda: all(
            next(choices(pin_record(records[k], pin_objects), True, False), None) is not None for k in mine))
        if place is None:
            say(f"  no free place within 10 um gives {inst.getName()} its stacks")
            continue
        for k in mine:
            records[k] = pin_record(records[k], pin_objects)
            for layer, rect in records[k][4]:
                if layer in ("M1", "M2"):
                    index.add(layer, rect, records[k][1])
        options = [(1 if order_ in mine else count_, order_) for count_, order_ in options]
        say(f"  moved {inst.getName()} by {place[0] / 1000:.3f} um and {place[1]} rows to give its pins stacks")
    scarce = sum(1 for count, _ in options if count < COUNT_LIMIT)
    say(f"pins with fewer than {COUNT_LIMIT} stacks against the fixed shapes: {scarce}, "
        f"with none: {sum(1 for count, _ in options if count == 0)}")
    placed_by_net = defaultdict(list)
    for _, order in sorted(options):
        record = records[order]
        net, owner, k, name, rects, pin_box = record
        chosen = None
        for strict, reach in ((True, STACK_REACH), (False, STACK_REACH), (True, LAST_REACH), (False, LAST_REACH)):
            chosen = next(choices(record, strict, True, reach), None)
            if chosen:
                if reach != STACK_REACH:
                    say(f"  {name}: stack reaches {reach} nm from the pin")
                break
        if chosen is None:
            failed.append(f"{net.getName()} at {name}")
            continue
        stack, top, column, row, geometry = chosen
        for shape_layer, shape in geometry:
            if shape_layer in CLEARANCE:
                index.add(shape_layer, shape, (owner, k))
        index.add("M6", stub_rect(top, column), (owner, k))
        for c in stub_nodes(top, column):
            grid.take("M6", c, row, owner)
        grid.take("M7", column, row, owner)
        grid.way_up.add((column, row))
        placed_by_net[net.getName()].append((k, (name, stack, top, column, row)))
    for name, entries in placed_by_net.items():
        stacks[name] = [entry for _, entry in sorted(entries, key=lambda item: item[0])]
    say(f"via stacks: {pins - len(failed)} of {pins} pins")
    if failed:
        say(f"  no stack found for {len(failed)} pins: " + "; ".join(failed[:10]))

    # Wiring on M6 and M7
    routed = {}
    unrouted = []
    expanded_total = 0
    close_vias = 0
    self_touches = 0
    # Long nets first: they are the upper levels of the tree and want the
    # straightest wiring.
    def span(net):
        tops = [item[2] for item in stacks[net.getName()]]
        if not tops:
            return 0
        return max(x for x, _ in tops) - min(x for x, _ in tops) + max(y for _, y in tops) - min(y for _, y in tops)

    def stub_joins(top, column, row):
        return {(0, c, row) for c in stub_nodes(top, column)}

    order = sorted(trunks, key=lambda net: (-span(net), net.getName()))
    for net in order:
        owner = number[net.getName()]
        placed = stacks[net.getName()]
        if len(placed) < 2 or len(placed) < net.getITermCount() + net.getBTermCount():
            unrouted.append(net.getName())
            continue
        tree = stub_joins(*placed[0][2:])
        net_vias = set()
        box = [min(c for _, c, _ in tree), placed[0][4], max(c for _, c, _ in tree), placed[0][4]]
        paths = []
        remaining = sorted(placed[1:], key=lambda item: abs(item[3] - placed[0][3]) + abs(item[4] - placed[0][4]))
        ok = True
        for name, stack, top, column, row in remaining:
            if (0, column, row) in tree:
                continue
            path, expanded = search(grid, owner, (column, row), tree, box, net_vias)
            expanded_total += expanded
            if path is None:
                say(f"  {net.getName()}: no path from {name} after {expanded} nodes")
                if "TRUNK_DEBUG" in __import__("os").environ:
                    for layer_name in ("M6", "M7"):
                        for r in range(row + 4, row - 5, -1):
                            say(layer_name + " " + " ".join(
                                f"{grid.owner[layer_name][r * grid.columns + c]:4d}/{grid.near[layer_name][r * grid.columns + c]:4d}"
                                for c in range(column - 4, column + 5)))
                    say(f"  own {owner} tree box {box} start {(column, row)}")
                    for origin in [(0, column, row), (0, placed[0][3], placed[0][4])]:
                        seen = {origin}
                        queue = [origin]
                        while queue and len(seen) < 200000:
                            l, c, r = queue.pop()
                            for nl, nc, nr in ((l, c + 1, r), (l, c - 1, r), (l, c, r + 1), (l, c, r - 1), (1 - l, c, r)):
                                if (nl == 0 and nr != r) or (nl == 1 and nc != c and nl == l):
                                    continue
                                if not (0 <= nc < grid.columns and 0 <= nr < grid.rows):
                                    continue
                                k = (nl, nc, nr)
                                if k in seen:
                                    continue
                                idx = nr * grid.columns + nc
                                o = grid.owner["M6" if nl == 0 else "M7"][idx]
                                n = grid.near["M6" if nl == 0 else "M7"][idx]
                                if o == owner or (o == 0 and n in (0, owner)):
                                    seen.add(k)
                                    queue.append(k)
                        say(f"  reachable from {origin}: {len(seen)}")
                ok = False
                break
            # The search checks a step against the net's earlier paths, not
            # against its own path so far, so a path that comes back beside
            # itself is counted here.
            on_path = set(path)
            for k, (layer, c, r) in enumerate(path):
                linked = {path[j] for j in (k - 1, k + 1) if 0 <= j < len(path)}
                self_touches += sum(1 for dc in (-1, 0, 1) for dr in (-1, 0, 1)
                                    if (dc or dr) and (layer, c + dc, r + dr) in on_path
                                    and (layer, c + dc, r + dr) not in linked)
            for key in path:
                layer, c, r = key
                grid.take("M6" if layer == 0 else "M7", c, r, owner)
                if layer == 1:
                    grid.way_up.discard((c, r))
                tree.add(key)
                box = [min(box[0], c), min(box[1], r), max(box[2], c), max(box[3], r)]
            for key in stub_joins(top, column, row):
                tree.add(key)
                box = [min(box[0], key[1]), box[1], max(box[2], key[1]), box[3]]
            for a, b in zip(path, path[1:]):
                if a[0] != b[0]:
                    net_vias.add((a[1], a[2]))
            paths.append(path)
        if not ok:
            unrouted.append(net.getName())
            continue
        routed[net.getName()] = paths
        close_vias += sum(1 for c, r in net_vias for dc, dr in ((1, 0), (0, 1), (1, 1), (1, -1))
                          if (c + dc, r + dr) in net_vias)
    say(f"M6 and M7 wiring: {len(routed)} of {len(trunks)} nets, {expanded_total} nodes searched")
    say(f"V6 cuts of one net one track apart: {close_vias}")
    say(f"nodes of a path beside the same path elsewhere: {self_touches}")
    if unrouted:
        say(f"  left to the router: {len(unrouted)} nets: " + ", ".join(unrouted[:10]))

    # Write the routing and hold the nets
    wire_length = defaultdict(int)
    for net in trunks:
        name = net.getName()
        if name not in routed:
            continue
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        wires = []
        cuts = []
        for pin_name, stack, top, column, row in stacks[name]:
            for item in stack:
                if item[0] == "via":
                    cuts.append((item[1], item[2]))
                else:
                    wires.append((item[1], item[2], item[3]))
            _, _, first, last = stub_wire(top, column)
            wires.append(("M6", first, last))
        segments = set()
        via_points = set()
        for path in routed[name]:
            for a, b in zip(path, path[1:]):
                if a[0] != b[0]:
                    via_points.add((a[1], a[2]))
                else:
                    segments.add((a[0],) + tuple(sorted([(a[1], a[2]), (b[1], b[2])])))
        for layer_index in (0, 1):
            layer_name = "M6" if layer_index == 0 else "M7"
            steps = sorted(step for step in segments if step[0] == layer_index)
            for first, last in merge_runs(steps, layer_index):
                wires.append((layer_name, (grid.x(first[0]), grid.y(first[1])), (grid.x(last[0]), grid.y(last[1]))))
        for column, row in sorted(via_points):
            cuts.append(("VIA67", (grid.x(column), grid.y(row))))
        for layer_name, a, b in wires:
            wire_length[layer_name] += abs(a[0] - b[0]) + abs(a[1] - b[1])
        pins = []
        for pin_name, stack, top, column, row in stacks[name]:
            first = stack[0]
            if first[0] == "via":
                node = (vias.by_name[first[1]].getBottomLayer().getName(),) + tuple(first[2])
            else:
                node = (first[1],) + tuple(first[2])
            pins.append((node,) + pin_objects[(name, pin_name)])
        write_pieces(net, wires, cuts, layers, vias, pins)
        net.clearGuides()
        odb.dbBoolProperty_create(net, "clock_trunk", True)

    say("trunk wire by layer: " + ", ".join(f"{layer} {length / 1000:.1f} um"
                                           for layer, length in sorted(wire_length.items())))
    say(f"nets marked as clock trunks: {len(routed)}")
    say(f"time {time.time() - started:.0f} s")
    odb.write_db(db, target)
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    # A net left unwired keeps its guides and goes to the detailed router,
    # and the rule check then counts its shapes below M6.
    return 0


# The wiring is written as one tree from the driver: each path goes on from
# where the last one stopped, a branch starts at a junction of the tree, and
# the net is marked as ordered. The extractor builds its resistor network
# from that order; wiring written as loose paths left some pins without
# parasitics (a via or a wire end inside another wire was not joined).
# Each wire is cut at every via and wire end that lies on it, so that every
# meeting is a point of the tree; the pieces cover the same rectangles.
def write_pieces(net, wires, cuts, layers, vias, pins):
    points = defaultdict(set)
    for name, at in cuts:
        via = vias.by_name[name]
        points[via.getBottomLayer().getName()].add(at)
        points[via.getTopLayer().getName()].add(at)
    for layer_name, a, b in wires:
        points[layer_name].add(a)
        points[layer_name].add(b)
    edges = defaultdict(set)
    for layer_name, a, b in wires:
        if a == b:
            continue
        axis = 0 if a[1] == b[1] else 1
        if a[1 - axis] != b[1 - axis]:
            raise TrunkError(f"{net.getName()}: wire {a} to {b} on {layer_name} is not straight")
        low, high = sorted((a[axis], b[axis]))
        stops = sorted({low, high} | {point[axis] for point in points[layer_name]
                                      if point[1 - axis] == a[1 - axis] and low < point[axis] < high})
        for first, last in zip(stops, stops[1:]):
            u = (layer_name,) + ((first, a[1]) if axis == 0 else (a[0], first))
            v = (layer_name,) + ((last, a[1]) if axis == 0 else (a[0], last))
            edges[u].add((v, None))
            edges[v].add((u, None))
    for name, at in set(cuts):
        via = vias.by_name[name]
        u = (via.getBottomLayer().getName(),) + tuple(at)
        v = (via.getTopLayer().getName(),) + tuple(at)
        edges[u].add((v, name))
        edges[v].add((u, name))
    # pins: (node, "iterm" or "bterm", object, drives the net)
    drivers = [pin for pin in pins if pin[3]]
    if len(drivers) != 1:
        raise TrunkError(f"{net.getName()}: {len(drivers)} drivers among the trunk's pins")
    start = drivers[0][0]
    pin_at = defaultdict(list)
    for node, kind, obj, _ in pins:
        if node not in edges:
            raise TrunkError(f"{net.getName()}: pin point {node} is not on the wiring")
        pin_at[node].append((kind, obj))

    # The same calls are kept as a program on the net (property
    # clock_trunk_wire), by which the routing stages write the tree again
    # after holding the net as fixed shapes (flow/clock_trunks.tcl).
    program = []

    def mark_pins(node):
        for kind, obj in pin_at.get(node, ()):
            if kind == "iterm":
                encoder.addITerm(obj)
                program.append(f"I {obj.getMTerm().getName()} {obj.getInst().getName()}")
            else:
                encoder.addBTerm(obj)
                program.append(f"B {obj.getName()}")

    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    # Depth first; a node's first edge goes on in the current path, each
    # other edge starts a branch at the node's junction.
    seen = {start}
    encoder.newPath(layers[start[0]], "ROUTED")
    junction = {start: encoder.addPoint(start[1], start[2])}
    program.append(f"P {start[0]}")
    program.append(f"A {start[1]} {start[2]} {junction[start]}")
    mark_pins(start)
    stack = [start]
    last = start
    while stack:
        node = stack[-1]
        pending = sorted(edge for edge in edges[node] if edge[0] not in seen)
        if not pending:
            stack.pop()
            continue
        target, via_name = pending[0]
        if node != last:
            encoder.newPath(junction[node], "ROUTED")
            program.append(f"J {junction[node]}")
        if via_name is None:
            junction[target] = encoder.addPoint(target[1], target[2])
            program.append(f"A {target[1]} {target[2]} {junction[target]}")
        else:
            junction[target] = encoder.addTechVia(vias.by_name[via_name])
            program.append(f"V {via_name} {junction[target]}")
        mark_pins(target)
        last = target
        seen.add(target)
        stack.append(target)
    encoder.end()
    net.setWireOrdered(True)
    old = odb.dbStringProperty_find(net, "clock_trunk_wire")
    if old is not None:
        odb.dbProperty_destroy(old)
    odb.dbStringProperty_create(net, "clock_trunk_wire", "\n".join(program))
    missing = set(edges) - seen
    if missing:
        raise TrunkError(f"{net.getName()}: {len(missing)} wiring points not joined to the driver, "
                         f"first {sorted(missing)[0]}")


def merge_runs(steps, layer_index):
    """Join unit steps ((layer, a, b)) along one track into maximal runs."""
    by_track = defaultdict(list)
    for _, a, b in steps:
        track = a[1] if layer_index == 0 else a[0]
        position = (a[0], b[0]) if layer_index == 0 else (a[1], b[1])
        by_track[track].append(position)
    runs = []
    for track, spans in by_track.items():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:]:
            if low <= end:
                end = max(end, high)
            else:
                runs.append((start, end, track))
                start, end = low, high
        runs.append((start, end, track))
    result = []
    for start, end, track in runs:
        if layer_index == 0:
            result.append(((start, track), (end, track)))
        else:
            result.append(((track, start), (track, end)))
    return result


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except TrunkError as error:
        print(f"clock_trunks: {error}", file=sys.stderr)
        sys.exit(2)
