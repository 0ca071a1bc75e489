#!/usr/bin/env python3
"""Measure the gaps at short edges (line ends) on M1 to M9 and the widths of M4 to M7 over the whole GDS.

    check_metal_rules.py GDS TOP REPORT

Reads every drawing and pin shape of each metal, flattened over the whole
die and merged, and measures against the kit's design rule manual (ASAP7
design rule manual, sections "M1-M3 Design Rules", "M4-M5 Design Rules",
"M6-M7 Design Rules" and "M8-M9 Design Rules"):

- M1 to M3, by the lengths of the two facing edges: side to side (both
  over 36 nm) 18 nm (S.1), tip to side (one of 36 nm or less, the other
  longer) 25 nm (S.2), tip to tip with both edges of 24 to 36 nm 27 nm
  (S.3), both under 24 nm 31 nm (S.4), one of 24 to 36 nm and one under
  24 nm 31 nm (S.5); corner to corner 20 nm (S.6).
- M4 to M7, between line ends (the edges across the routing direction):
  tip to tip on one track 40 nm (S.2); on adjacent tracks with no parallel
  run, the gap along the track 40 nm (S.3); on adjacent tracks with a
  parallel run, the offset of two ends that face the same way 40 nm (S.4;
  ends that line up exactly are not counted).
- M8 and M9, by the lengths of the two facing edges: side to side (both
  80 nm or more) 40 nm (S.1), tip to side 43 nm (S.2), tip to tip (both
  under 80 nm) 46 nm (S.3).

- M4 to M7, the width across the routing direction may not be an even
  multiple of the minimum width (24 nm on M4 and M5, 32 nm on M6 and M7)
  up to the maximum width (W.3).

Facing edges are measured square to them (projection); S.6 takes the
corner-to-corner distance of edges that do not overlap in projection.
Pairs whose two edges both lie on the layout of one standard cell instance
and on no wiring (a cell rail under the supply rails counts as the cell's)
are the kit's cell layout and are counted apart, not judged. Every other gap is listed with what drew its two edges:
supply, clock or signal wiring (by the net that the GDS gives the wire or
the wires at a via) or a cell. Not measured: the width-dependent spacings of M8 and M9
(S.4 to S.8), which concern wide lines, and the side spacing and parallel
run of M4 to M7 (S.1, S.5), which are no short-edge gaps.

Exit status: 0 when no judged gap is under its rule and no width breaks
W.3, 1 otherwise, 2 when
the check cannot run (a missing file, top cell or metal layer).
"""

import sys
import time
from collections import defaultdict
from pathlib import Path

import klayout.db as kdb

DRAWING = 0
PIN = 251
# name: (GDS layer, kind, routing direction, pitch in nm)
LAYERS = {
    "M1": (19, "length", None, None),
    "M2": (20, "length", None, None),
    "M3": (30, "length", None, None),
    "M4": (40, "track", "horizontal", 48),
    "M5": (50, "track", "vertical", 48),
    "M6": (60, "track", "horizontal", 64),
    "M7": (70, "track", "vertical", 64),
    "M8": (80, "wide", None, None),
    "M9": (90, "wide", None, None),
}
# Minimum and maximum width across the routing direction, nm (W.1, W.2)
WIDTHS = {"M4": (24, 480), "M5": (24, 480), "M6": (32, 640), "M7": (32, 640)}
TIP_GAP_NM = 40
VIA_PREFIX = "VIA_"
SUPPLY_NETS = {"VDD", "VSS"}
# An upper bound for length filters. Each filter call names all three
# arguments: with two, the binding takes the (length, inverse) form.
BIG = 2 ** 30
LISTED = 20


class CannotRun(Exception):
    pass


class Check:
    def __init__(self, gds, top_name):
        if not gds.is_file():
            raise CannotRun(f"no GDS {gds}")
        self.layout = kdb.Layout()
        self.layout.read(str(gds))
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise CannotRun(f"no top cell {top_name} in {gds}")
        self.dbu = self.layout.dbu
        self.lines = []
        self.judged = defaultdict(list)   # rule -> [(gap nm, place text, origin)]
        self.in_cells = defaultdict(int)  # rule -> count inside one cell
        self.seen = set()

    def nm(self, value):
        return int(round(value * 1e-3 / self.dbu))

    def to_nm(self, value):
        return value * self.dbu * 1e3

    def say(self, text=""):
        self.lines.append(text)
        print(text, flush=True)

    # Shapes
    def region(self, gds_layer, top_only=False):
        region = kdb.Region()
        found = False
        for datatype in (DRAWING, PIN):
            index = self.layout.find_layer(gds_layer, datatype)
            if index is None:
                continue
            found = True
            if top_only:
                region.insert(self.top.shapes(index))
                # The GDS reader puts each via of the wiring in a cell of its
                # own (VIA_ and the via's name): those shapes are wiring too.
                for inst in self.top.each_inst():
                    if inst.cell.name.startswith(VIA_PREFIX):
                        shapes = kdb.Region(inst.cell.begin_shapes_rec(index))
                        region.insert(shapes.transformed(inst.cplx_trans) if not inst.is_regular_array()
                                      else self.array_shapes(shapes, inst))
            else:
                region.insert(self.top.begin_shapes_rec(index))
        # Shapes carry their net as a property, and shapes with different
        # properties are never merged: drop them, or wires of one net that
        # overlap stay apart and read as gaps.
        region.remove_properties()
        return region, found

    @staticmethod
    def array_shapes(shapes, inst):
        placed = kdb.Region()
        for index in inst.cell_inst.each_cplx_trans():
            placed.insert(shapes.transformed(index))
        return placed

    def edge_kind(self, edge):
        """What drew an edge, as (kind, cell).

        kind is 'supply', 'clock' or 'signal' for wiring of the top cell or
        its vias, named by the net that the GDS gives the shapes (a via
        carries none, so the wires that it joins name it), 'wiring' for
        wiring without a net, and 'cell' for a cell's own layout, with cell
        the instance. An edge that wiring and a cell share is the wiring's,
        except where the supply rails lie over the cell's own rail.
        """
        mid = kdb.Point((edge.p1.x + edge.p2.x) // 2, (edge.p1.y + edge.p2.y) // 2)
        probe = kdb.Box(mid.x - 1, mid.y - 1, mid.x + 1, mid.y + 1)
        nets = set()
        touched = False
        for index in self.indices:
            for shape in self.top.shapes(index).each_touching(probe):
                touched = True
                net = shape.property(1)
                if net is not None:
                    nets.add(str(net))
        cell = None
        for inst in self.top.each_touching_inst(probe):
            local = probe.transformed(inst.trans.inverted())
            if not any(True for index in self.indices for _ in inst.cell.shapes(index).each_touching(local)):
                # The instance has no shape of this metal at the edge.
                continue
            if inst.cell.name.startswith(VIA_PREFIX):
                touched = True
                if not nets:
                    # A via carries no net: the wires on its own metals
                    # that touch it name it.
                    for index in self.metal_indices:
                        if inst.cell.shapes(index).is_empty():
                            continue
                        for shape in self.top.shapes(index).each_touching(inst.bbox()):
                            net = shape.property(1)
                            if net is not None:
                                nets.add(str(net))
            elif cell is None:
                cell = (inst.cell.name, inst.bbox().left, inst.bbox().bottom)
        if touched:
            if cell is not None and nets and nets <= SUPPLY_NETS:
                # The supply rails lie over the cells' own rails.
                return "cell", cell
            if nets & SUPPLY_NETS:
                return "supply", None
            if any("clk" in net.lower() for net in nets):
                return "clock", None
            return ("signal" if nets else "wiring"), None
        return ("cell" if cell is not None else "other"), cell

    def origin(self, first, second, top_region):
        """Where the two edges come from: the kinds of both, joined, such as
        'cell/signal'; 'cell' when the layout of one cell instance holds both
        (the kit's layout, not judged)."""
        (a, cell_a), (b, cell_b) = self.edge_kind(first), self.edge_kind(second)
        if cell_a is not None and cell_a == cell_b:
            return "cell"
        return "/".join(sorted((a, b)))

    def place(self, first, second):
        box = kdb.Box(first.p1, first.p2) + kdb.Box(second.p1, second.p2)
        return f"({box.center().x * self.dbu:.3f}, {box.center().y * self.dbu:.3f})"

    def record(self, rule, gap, first, second, top_region):
        # One corner gives two edge pairs (its horizontal and its vertical
        # edges): a place is counted once per rule.
        key = (rule, self.place(first, second), round(gap, 3))
        if key in self.seen:
            return
        self.seen.add(key)
        origin = self.origin(first, second, top_region)
        if origin == "cell":
            self.in_cells[rule] += 1
        else:
            self.judged[rule].append((gap, self.place(first, second), origin))

    # Rules by edge length (M1 to M3, M8 and M9)
    def by_length(self, merged, top_region, rules, long_from, corner):
        """Facing edges under the widest limit, judged by the lengths of both edges.

        rules: "long-long" (rule, limit) for two edges of long_from database units or more,
        "classify" a function (shorter length, longer length) -> (rule, limit),
        "widest" the largest limit in nm.
        """
        pairs = merged.space_check(self.nm(rules["widest"]), True, kdb.Region.Projection)
        both_long = pairs.with_length_both(long_from, BIG, False)
        rule, limit = rules["long-long"]
        for pair in both_long.with_distance(0, self.nm(limit), False).each():
            self.record(rule, self.to_nm(pair.distance()), pair.first, pair.second, top_region)
        # At least one edge short (the inverse of a "both" filter is "neither").
        rest = pairs.with_length(0, long_from, False)
        for pair in rest.each():
            a, b = sorted((self.to_nm(pair.first.length()), self.to_nm(pair.second.length())))
            rule, limit = rules["classify"](a, b)
            gap = self.to_nm(pair.distance())
            if gap < limit - 1e-6:
                self.record(rule, gap, pair.first, pair.second, top_region)
        measured = pairs.count()
        if corner:
            rule, limit = corner
            # Edges whose projections on each other are under one database
            # unit: corner against corner.
            corners = merged.space_check(self.nm(limit), False, kdb.Region.Euclidian, None, None, 1)
            for pair in corners.each():
                self.record(rule, self.to_nm(pair.distance()), pair.first, pair.second, top_region)
        return measured

    # Rules between line ends (M4 to M7)
    def tips(self, name, merged, top_region, direction, pitch_nm):
        """Edges across the routing direction, as (u, v1, v2, facing, edge)."""
        horizontal = direction == "horizontal"
        found = []
        for edge in merged.edges().each():
            if horizontal and edge.dx() == 0:
                # The hull runs clockwise: an upward edge has the polygon to
                # its right, so it ends the line towards -x.
                facing = -1 if edge.dy() > 0 else 1
                found.append((edge.p1.x, min(edge.p1.y, edge.p2.y), max(edge.p1.y, edge.p2.y), facing, edge))
            elif not horizontal and edge.dy() == 0:
                facing = 1 if edge.dx() > 0 else -1
                found.append((edge.p1.y, min(edge.p1.x, edge.p2.x), max(edge.p1.x, edge.p2.x), facing, edge))
        pitch = self.nm(pitch_nm)
        gap_limit = self.nm(TIP_GAP_NM)
        buckets = defaultdict(list)
        for index, (u, v1, v2, facing, edge) in enumerate(found):
            for bucket in range((v1 - pitch) // pitch, (v2 + pitch) // pitch + 1):
                buckets[bucket].append((u, index))
        seen = set()
        for bucket in buckets.values():
            bucket.sort()
            for i, (u, a) in enumerate(bucket):
                for u_other, b in bucket[i + 1:]:
                    if u_other - u >= gap_limit:
                        break
                    key = (min(a, b), max(a, b))
                    if key in seen:
                        continue
                    seen.add(key)
                    self.tip_pair(name, found[a], found[b], pitch, gap_limit, top_region)
        return len(found)

    def even_widths(self, name, merged, top_region, direction):
        """Widths across the routing direction of 2N times the minimum (W.3)."""
        least, most = WIDTHS[name]
        pairs = merged.width_check(self.nm(most) + 1, False, kdb.Region.Projection)
        # Edges along the routing direction face each other across it.
        along = 0 if direction == "horizontal" else 90
        pairs = pairs.with_abs_angle_both(along, along + 1, False)
        found = 0
        for multiple in range(2, most // least + 1, 2):
            width = self.nm(multiple * least)
            for pair in pairs.with_distance(width, width + 1, False).each():
                self.record(f"{name}.W.3", self.to_nm(pair.distance()), pair.first, pair.second, top_region)
                found += 1
        return found

    def tip_pair(self, name, one, other, pitch, gap_limit, top_region):
        (u1, a1, a2, f1, e1), (u2, b1, b2, f2, e2) = sorted((one, other), key=lambda t: (t[0], -t[3]))
        overlap = min(a2, b2) - max(a1, b1)
        v_gap = -overlap
        offset = u2 - u1
        if f1 == 1 and f2 == -1:
            # Facing ends: the first ends the line towards +u, the second
            # starts a line beyond it.
            if overlap > 0 and offset < gap_limit:
                self.record(f"{name}.S.2", self.to_nm(offset), e1, e2, top_region)
            elif 0 < v_gap < pitch and offset < gap_limit:
                self.record(f"{name}.S.3", self.to_nm(offset), e1, e2, top_region)
        elif f1 == f2 and 0 < offset < gap_limit and 0 < v_gap < pitch:
            self.record(f"{name}.S.4", self.to_nm(offset), e1, e2, top_region)

    def run(self):
        started = time.time()
        self.metal_indices = [index for gds_layer, *_ in LAYERS.values() for d in (DRAWING, PIN)
                              for index in [self.layout.find_layer(gds_layer, d)] if index is not None]
        self.say("Gaps at short edges on M1 to M9 and widths on M4 to M7, whole die")
        self.say(f"top cell: {self.top.name}, database unit {self.dbu * 1e3:g} nm")
        for name, (gds_layer, kind, direction, pitch) in LAYERS.items():
            merged, found = self.region(gds_layer)
            self.indices = [index for index in (self.layout.find_layer(gds_layer, d) for d in (DRAWING, PIN))
                            if index is not None]
            if not found:
                raise CannotRun(f"no {name} layer ({gds_layer}/{DRAWING} or {gds_layer}/{PIN}) in the GDS")
            merged.merge()
            top_region, _ = self.region(gds_layer, top_only=True)
            top_region.merge()
            if kind == "length":
                def classify(a, b, name=name):
                    if a <= 36:
                        if b > 36:
                            return f"{name}.S.2", 25
                        if a >= 24:
                            return f"{name}.S.3", 27
                        if b >= 24:
                            return f"{name}.S.5", 31
                        return f"{name}.S.4", 31
                    return f"{name}.S.1", 18
                rules = {"long-long": (f"{name}.S.1", 18), "classify": classify, "widest": 31}
                measured = self.by_length(merged, top_region, rules, self.nm(36) + 1, (f"{name}.S.6", 20))
                what = f"{measured} pairs of facing edges under 31 nm"
            elif kind == "wide":
                def classify(a, b, name=name):
                    if b < 80:
                        return f"{name}.S.3", 46
                    if a < 80:
                        return f"{name}.S.2", 43
                    return f"{name}.S.1", 40
                rules = {"long-long": (f"{name}.S.1", 40), "classify": classify, "widest": 46}
                measured = self.by_length(merged, top_region, rules, self.nm(80), None)
                what = f"{measured} pairs of facing edges under 46 nm"
            else:
                measured = self.tips(name, merged, top_region, direction, pitch)
                widths = self.even_widths(name, merged, top_region, direction)
                what = f"{measured} line ends, {widths} widths of an even multiple"
            self.say(f"{name}: {merged.count()} merged polygons, {what}")
        self.say("")
        self.say("For W.3 the worst gap is the narrowest width found, the limit the minimum width.")
        self.say("rule      judged  worst gap nm  limit  in one cell (not judged)")
        failed = 0
        rules = sorted(set(self.judged) | set(self.in_cells), key=lambda r: (r.split(".")[0], r))
        for rule in rules:
            items = sorted(self.judged.get(rule, []))
            worst = f"{items[0][0]:.1f}" if items else "-"
            self.say(f"{rule:<9} {len(items):>6}  {worst:>12}  {self.limit(rule):>5}  {self.in_cells.get(rule, 0)}")
            failed += len(items)
        if not rules:
            self.say("(no gap under its rule on any layer)")
        for rule in rules:
            items = sorted(self.judged.get(rule, []))
            if not items:
                continue
            self.say("")
            if ".W." in rule:
                self.say(f"{rule}: {len(items)} widths of an even multiple of {self.limit(rule)} nm")
            else:
                self.say(f"{rule}: {len(items)} gaps under {self.limit(rule)} nm")
            by_origin = defaultdict(int)
            for _, _, origin in items:
                by_origin[origin] += 1
            self.say("  by origin: " + ", ".join(f"{k} {v}" for k, v in sorted(by_origin.items())))
            for gap, place, origin in items[:LISTED]:
                self.say(f"  {gap:.1f} nm at {place} um ({origin})")
            if len(items) > LISTED:
                self.say(f"  ... and {len(items) - LISTED} more")
        self.say("")
        self.say(f"metal_rule_violations {failed}")
        self.say(f"run time {time.time() - started:.0f} s")
        return failed

    @staticmethod
    def limit(rule):
        name, _, number = rule.partition(".")
        table = {
            "S.1": 18, "S.2": 25, "S.3": 27, "S.4": 31, "S.5": 31, "S.6": 20,
        }
        if name in ("M4", "M5", "M6", "M7"):
            return WIDTHS[name][0] if number == "W.3" else TIP_GAP_NM
        if name in ("M8", "M9"):
            return {"S.1": 40, "S.2": 43, "S.3": 46}[number]
        return table[number]


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    gds, top, report = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    try:
        check = Check(gds, top)
        failed = check.run()
    except CannotRun as error:
        print(f"error: {error}")
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text(f"check_metal_rules: cannot run: {error}\n")
        return 2
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(check.lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
