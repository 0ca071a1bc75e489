#!/usr/bin/env python3
"""Check the spare cell clusters of the final database against the spare plan.

    openroad -exit -no_init -no_splash -python check_spares.py FINAL_ODB PLAN PLATFORM_DIR REPORT

The exit status is 0 when every figure meets the plan, 1 when one misses it
and 2 when the check cannot run.
"""

import json
import math
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
from check_rules import (PADDING_MIN_SIGNAL_PINS, PADDING_SITES, CheckError, corners, load,  # noqa: E402
                         read_flow_rules, signal_terms, via_layers, wire_patches, wire_shapes)

PLACED = ("PLACED", "LOCKED", "FIXED")
# Cells that stand for no logic and so need no spare nearby
UNCOUNTED_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL")
UNCOUNTED_PREFIXES = ("FILLER", "DECAP", "TAPCELL", "TIEHI", "TIELO")
LISTED = 20

lines = []
figures = []


def say(text=""):
    lines.append(text)
    print(text, flush=True)


def figure(key, value, passed, detail=""):
    figures.append((key, value, detail, passed))


def listing(offenders):
    for text in offenders[:LISTED]:
        say(f"  {text}")
    if len(offenders) > LISTED:
        say(f"  ... and {len(offenders) - LISTED} more")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def place(block, point):
    return f"({um(block, point[0]):.3f}, {um(block, point[1]):.3f})"


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def short(name):
    return name.split("_ASAP7")[0]


def read_plan(path, db):
    try:
        plan = json.loads(path.read_text())
        prefix = plan["prefix"]
        clusters = int(plan["grid"]["columns"]) * int(plan["grid"]["rows"])
        cells = {entry["master"]: int(entry["count"]) for entry in plan["cluster"]}
        ties = plan["ties"]
        low, high = ties["low"], ties["high"]
        tie_counts = {low: int(ties["low_count"]), high: int(ties["high_count"])}
        limit = float(plan["max_distance_um"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read the plan {path}: {error!r}")
    if not prefix or clusters <= 0 or not cells:
        raise CheckError(f"the plan {path} has no prefix, grid or cluster cells")
    for name in list(cells) + list(tie_counts):
        if db.findMaster(name) is None:
            raise CheckError(f"master {name} of the plan is not in the database's libraries")
    return {"prefix": prefix, "clusters": clusters, "cells": cells, "low": low, "high": high,
            "tie_counts": tie_counts, "limit": limit}


# Spare and tie cells by the cluster number in their names
def find_cells(block, plan):
    pattern = re.compile(re.escape(plan["prefix"]) + r"c(\d\d)_")
    spares = []
    ties = []
    number = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith(plan["prefix"]):
            continue
        match = pattern.match(name)
        value = int(match.group(1)) if match else None
        number[inst.getId()] = value if value is not None and value < plan["clusters"] else None
        if inst.getMaster().getName() in plan["tie_counts"]:
            ties.append(inst)
        else:
            spares.append(inst)
    if not spares and not ties:
        raise CheckError(f"no cell named {plan['prefix']}*")
    spares.sort(key=lambda inst: inst.getName())
    ties.sort(key=lambda inst: inst.getName())
    return spares, ties, number


def check_counts(block, plan, spares, ties, number):
    say("Cells by cluster and master")
    planned = dict(plan["cells"])
    planned.update(plan["tie_counts"])
    counts = {}
    members = {}
    placed = {}
    for inst in spares + ties:
        cluster = number[inst.getId()]
        master = inst.getMaster().getName()
        counts.setdefault(cluster, {}).setdefault(master, 0)
        counts[cluster][master] += 1
        members.setdefault(cluster, []).append(inst)
        if inst.isPlaced():
            placed.setdefault(cluster, []).append(inst)

    centres = {}
    widest = (0.0, None)
    off_plan = 0
    for cluster in range(plan["clusters"]):
        found = counts.get(cluster, {})
        if cluster not in members:
            say(f"  cluster {cluster:02d}: no cells")
            off_plan += len(planned)
            continue
        differences = [f"{short(master)} {found.get(master, 0)} of {count}" for master, count in planned.items()
                       if found.get(master, 0) != count]
        differences += [f"{short(master)} {count} of 0" for master, count in sorted(found.items())
                        if master not in planned]
        off_plan += len(differences)
        spare_count = sum(count for master, count in found.items() if master not in plan["tie_counts"])
        tie_count = sum(count for master, count in found.items() if master in plan["tie_counts"])
        text = f"  cluster {cluster:02d}"
        points = [centre(inst) for inst in placed.get(cluster, [])]
        if points:
            middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            centres[cluster] = middle
            spread = max(math.dist(p, middle) for p in points)
            widest = max(widest, (spread, cluster))
            text += f" at {place(block, middle)}"
        text += f": {spare_count} spares, {tie_count} tie cells"
        text += f", within {um(block, spread):.1f} um of the centre" if points else ", none placed"
        say(text + (", as planned" if not differences else "; off the plan: " + ", ".join(differences)))
    if None in members:
        names = [inst.getName() for inst in members[None]]
        say(f"  {len(names)} cells carry the prefix without a cluster number of the plan: {', '.join(names[:5])}")
        off_plan += len(names)

    say("  totals:")
    totals = {}
    for found in counts.values():
        for master, count in found.items():
            totals[master] = totals.get(master, 0) + count
    for master, count in planned.items():
        say(f"    {master} {totals.get(master, 0)} of {count * plan['clusters']}")
    for master in sorted(set(totals) - set(planned)):
        say(f"    {master} {totals[master]} of 0")
    spare_plan = sum(plan["cells"].values()) * plan["clusters"]
    tie_plan = sum(plan["tie_counts"].values()) * plan["clusters"]
    say(f"  {len(spares)} spares of {spare_plan} and {len(ties)} tie cells of {tie_plan}, "
        f"{off_plan} cluster and master counts off the plan")
    if widest[1] is not None:
        say(f"  widest cluster {widest[1]:02d}, with a cell {um(block, widest[0]):.1f} um from its centre")
    figure("counts_off_plan", off_plan, off_plan == 0,
           f"{len(spares)} of {spare_plan} spares, {len(ties)} of {tie_plan} tie cells")
    return centres


# Connections
def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]


def check_connections(block, plan, spares, ties, number):
    say("Tie connections")
    low = plan["low"]
    is_spare = {inst.getId() for inst in spares}
    inputs = 0
    clocks = 0
    clocks_tied = 0
    floating = []
    foreign = []
    outputs = 0
    on_nets = []
    tie_nets = {}
    for inst in ties:
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal():
                continue
            net = iterm.getNet()
            if inst.getMaster().getName() == low:
                if net is not None:
                    tie_nets[net.getName()] = (net, inst)
                continue
            outputs += 1
            if net is not None:
                on_nets.append(f"{inst.getName()}/{iterm.getMTerm().getName()} on {net.getName()}")

    for inst in spares:
        cluster = number[inst.getId()]
        for iterm in inst.getITerms():
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            net = iterm.getNet()
            if iterm.isOutputSignal():
                outputs += 1
                if net is not None:
                    on_nets.append(f"{pin} on {net.getName()}")
                continue
            if not iterm.isInputSignal():
                continue
            inputs += 1
            clock = iterm.getMTerm().getSigType() == "CLOCK"
            clocks += clock
            if net is None:
                floating.append(pin)
                continue
            sources = drivers(net)
            tie = tie_nets.get(net.getName())
            if tie is None or len(sources) != 1 or net.getBTerms():
                named = ", ".join(f"{d.getInst().getName()}/{d.getMTerm().getName()}" for d in sources)
                foreign.append(f"{pin} on {net.getName()}, driven by {named or 'nothing'}")
            elif cluster is None or number[tie[1].getId()] != cluster:
                foreign.append(f"{pin} on {net.getName()}, tied by {tie[1].getName()} of another cluster")
            else:
                clocks_tied += clock

    stray = []
    for name, (net, inst) in sorted(tie_nets.items()):
        cluster = number[inst.getId()]
        for bterm in net.getBTerms():
            stray.append(f"{name} of {inst.getName()} reaches port {bterm.getName()}")
        for iterm in net.getITerms():
            cell = iterm.getInst()
            if cell.getId() == inst.getId():
                continue
            pin = f"{cell.getName()}/{iterm.getMTerm().getName()}"
            if cell.getId() not in is_spare or not iterm.isInputSignal():
                stray.append(f"{name} of {inst.getName()} drives {pin}, not a spare input")
            elif cluster is None or number[cell.getId()] != cluster:
                stray.append(f"{name} of {inst.getName()} drives {pin} of another cluster")

    # Cells joined by shared tie nets should carry one cluster number.
    parent = {}

    def root(key):
        while parent.setdefault(key, key) != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    for inst in spares + ties:
        root(inst.getId())
    for net, inst in tie_nets.values():
        for iterm in net.getITerms():
            if iterm.getInst().getName().startswith(plan["prefix"]):
                parent[root(iterm.getInst().getId())] = root(inst.getId())
    groups = {}
    for inst in spares + ties:
        groups.setdefault(root(inst.getId()), set()).add(number[inst.getId()])
    mixed = [sorted(numbers, key=lambda value: -1 if value is None else value)
             for numbers in groups.values() if len(numbers) > 1]
    present = {value for value in number.values() if value is not None}
    split = {value for numbers in mixed for value in numbers}
    found = len(present - split)

    say(f"  {inputs} spare inputs: {len(floating)} on no net, {len(foreign)} not tied by a "
        f"{short(low)} of their own cluster")
    listing([f"floating {pin}" for pin in floating] + foreign)
    say(f"  {clocks} spare register clock pins, {clocks_tied} of them tied low in their own cluster")
    say(f"  {len(tie_nets)} tie nets: {len(stray)} loads that are not spare inputs of the tie cell's cluster")
    listing(stray)
    say(f"  {outputs} spare and {short(plan['high'])} outputs: {len(on_nets)} on a net")
    listing(on_nets)
    say(f"  {len(groups)} groups of cells joined by tie nets, {len(mixed)} of them holding more than one "
        f"cluster number")
    listing(["group with cells of clusters " + ", ".join("unnumbered" if value is None else f"{value:02d}"
                                                         for value in numbers) for numbers in mixed])
    say(f"  {found} clusters of {plan['clusters']} found, each with its own tie nets")
    figure("clusters_found", found, found == plan["clusters"] and None not in number.values(),
           f"of {plan['clusters']}")
    figure("untied_inputs", len(floating) + len(foreign), not floating and not foreign,
           f"of {inputs} spare inputs, {len(floating)} floating")
    figure("foreign_tie_loads", len(stray), not stray, f"on {len(tie_nets)} tie nets")
    figure("outputs_on_nets", len(on_nets), not on_nets, f"of {outputs} outputs")
    return tie_nets


# Distance from the logic to the nearest cluster
def check_distance(block, plan, centres):
    say("Distance from every logic cell to the nearest cluster centre")
    if not centres:
        raise CheckError("no cluster centre to measure from")
    points = sorted(centres.items())
    counted = 0
    worst = (-1.0, None, None)
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        name = master.getName()
        if not kind.startswith("CORE") or kind in UNCOUNTED_TYPES or name.startswith(UNCOUNTED_PREFIXES):
            continue
        if inst.getName().startswith(plan["prefix"]) or not inst.isPlaced():
            continue
        counted += 1
        x, y = centre(inst)
        nearest = min(points, key=lambda item: (item[1][0] - x) ** 2 + (item[1][1] - y) ** 2)
        distance = math.dist((x, y), nearest[1])
        if distance > worst[0]:
            worst = (distance, inst, nearest[0])
    if counted == 0:
        raise CheckError("no placed logic cell found")
    distance, inst, cluster = worst
    value = um(block, distance)
    say(f"  {counted} placed logic cells, largest distance {value:.2f} um against {plan['limit']:.1f} um: "
        f"{inst.getName()} ({inst.getMaster().getName()}) at {place(block, centre(inst))}, "
        f"nearest cluster {cluster:02d} at {place(block, centres[cluster])}")
    figure("farthest_cell_um", f"{value:.2f}", value <= plan["limit"],
           f"at most {plan['limit']:.1f}, {inst.getName()} at {place(block, centre(inst))}")


# Padding of spares with five or more signal pins
def check_padding(block, flow_rules, spares):
    say(f"Padding of {PADDING_SITES} site beside spares with {PADDING_MIN_SIGNAL_PINS} or more signal pins")
    rows = list(block.getRows())
    if not rows:
        raise CheckError("the database has no rows")
    site = rows[0].getSite()
    height = site.getHeight()
    gap = PADDING_SITES * site.getWidth()
    listed = set(flow_rules["padded_masters"])
    padded = [inst for inst in spares if inst.isPlaced() and (inst.getMaster().getName() in listed
              or len(signal_terms(inst.getMaster())[0]) >= PADDING_MIN_SIGNAL_PINS)]
    unlisted = sorted({inst.getMaster().getName() for inst in padded} - listed)
    if unlisted:
        say(f"  note: {', '.join(unlisted)} not in the flow's padded_masters")

    wanted = {}
    for inst in padded:
        box = inst.getBBox()
        for y in range((box.yMin() // height) * height, box.yMax(), height):
            wanted.setdefault(y, [])
    for inst in block.getInsts():
        if not inst.isPlaced() or inst.getMaster().getType() == "CORE_SPACER":
            continue
        box = inst.getBBox()
        for y in range((box.yMin() // height) * height, box.yMax(), height):
            if y in wanted:
                wanted[y].append((box.xMin(), box.xMax(), inst))

    offenders = []
    for inst in padded:
        box = inst.getBBox()
        for y in range((box.yMin() // height) * height, box.yMax(), height):
            for x_min, x_max, other in wanted[y]:
                if other.getId() == inst.getId() or x_max <= box.xMin() - gap or x_min >= box.xMax() + gap:
                    continue
                side = "west" if x_min < box.xMin() else "east"
                space = box.xMin() - x_max if side == "west" else x_min - box.xMax()
                offenders.append(f"{inst.getName()} ({short(inst.getMaster().getName())}): "
                                 f"{other.getName()} ({short(other.getMaster().getName())}) "
                                 f"{um(block, space):.3f} um to the {side}")
    masters = ", ".join(sorted({short(inst.getMaster().getName()) for inst in padded}))
    say(f"  {len(padded)} padded spares ({masters}), {len(offenders)} sides closer than "
        f"{um(block, gap):.3f} um to a cell other than fill")
    listing(offenders)
    figure("padding_violations", len(offenders), not offenders, f"on {len(padded)} padded spares")


# Routing of the spare nets
def check_routing(block, plan, spares, ties, tie_nets):
    say("Routing of the spare nets")
    nets = {}
    for inst in spares + ties:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                nets[net.getName()] = net
    on_m7 = []
    unrouted = []
    for name, net in sorted(nets.items()):
        wire = net.getWire()
        shapes = []
        if wire is not None:
            for via, layer, box in wire_shapes(wire):
                layers = [layer] if via is None else via_layers(via)
                shapes.append((via.getName() if via else "wire", layers, box))
            shapes += [("patch", [layer], box) for layer, box in wire_patches(wire)]
        for swire in net.getSWires():
            for box in swire.getWires():
                via = (box.getTechVia() or box.getBlockVia()) if box.isVia() else None
                layers = [box.getTechLayer()] if via is None else via_layers(via)
                shapes.append(("special " + (via.getName() if via else "wire"), layers, corners(box)))
        for kind, layers, box in shapes:
            if any(layer.getName() == "M7" for layer in layers):
                on_m7.append(f"{name}: {kind} at {place(block, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))}")
        if name in tie_nets and (wire is None or not shapes):
            unrouted.append(name)
    routed = len(tie_nets) - len(unrouted)
    expected = plan["tie_counts"][plan["low"]] * plan["clusters"]
    say(f"  {len(nets)} nets on spare and tie cells, {len(tie_nets)} of them tie nets "
        f"(plan {expected}), {routed} tie nets routed")
    listing([f"no routing on {name}" for name in unrouted])
    say(f"  {len(on_m7)} shapes on M7")
    listing(on_m7)
    figure("tie_net_m7_shapes", len(on_m7), not on_m7, f"on {len(nets)} nets")
    figure("tie_nets_routed", routed, routed == len(tie_nets) == expected,
           f"of {len(tie_nets)} tie nets, plan {expected}")


# Placement status and legality
def check_placement(block, spares, ties):
    say("Placement of spare and tie cells")
    core = block.getCoreArea()
    rows = {}
    for row in block.getRows():
        rows.setdefault(row.getBBox().yMin(), []).append(row)
    mirrored = {"R0": ("R0", "MY"), "MX": ("MX", "R180"), "MY": ("MY", "R0"), "R180": ("R180", "MX")}
    faults = []
    for inst in spares + ties:
        status = inst.getPlacementStatus()
        name = inst.getName()
        if status not in PLACED:
            faults.append(f"{name} is {status}")
            continue
        box = inst.getBBox()
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            faults.append(f"{name} at {place(block, centre(inst))} is outside the core")
            continue
        on_row = False
        for row in rows.get(box.yMin(), []):
            extent = row.getBBox()
            step = row.getSpacing() or row.getSite().getWidth()
            if (extent.xMin() <= box.xMin() and box.xMax() <= extent.xMax()
                    and (box.xMin() - extent.xMin()) % step == 0
                    and inst.getOrient() in mirrored.get(row.getOrient(), (row.getOrient(),))):
                on_row = True
        if not on_row:
            faults.append(f"{name} at {place(block, centre(inst))} ({inst.getOrient()}) is not on a row site")
    say(f"  {len(spares) + len(ties)} cells, {len(faults)} unplaced, outside the core or off the rows")
    listing(faults)
    figure("placement_faults", len(faults), not faults, f"of {len(spares) + len(ties)} cells")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    database, plan_path, platform, report = (Path(argument) for argument in sys.argv[1:])
    start = time.time()

    # A database that OpenDB cannot parse aborts OpenROAD, so the report
    # says so until the checks have run.
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(f"error: OpenROAD stopped while reading {database}\nSPARES FAIL\n")

    try:
        flow_rules = read_flow_rules(platform)
        db, block = load(database)
        plan = read_plan(plan_path, db)
        say(f"Spare cells on {database} against {plan_path}")
        say()
        spares, ties, number = find_cells(block, plan)
        centres = check_counts(block, plan, spares, ties, number)
        say()
        tie_nets = check_connections(block, plan, spares, ties, number)
        say()
        check_distance(block, plan, centres)
        say()
        check_padding(block, flow_rules, spares)
        say()
        check_routing(block, plan, spares, ties, tie_nets)
        say()
        check_placement(block, spares, ties)
        say()
        for key, value, detail, passed in figures:
            say(f"{key} {value} ({detail}) {'pass' if passed else 'FAIL'}")
        say(f"time {time.time() - start:.0f} s")
        status = 0 if all(item[3] for item in figures) else 1
    except CheckError as error:
        say(f"error: {error}")
        status = 2
    except Exception as error:
        say(f"error: the check stopped on {error!r}")
        status = 2
    say("SPARES PASS" if status == 0 else "SPARES FAIL")
    report.write_text("\n".join(lines) + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
