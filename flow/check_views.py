#!/usr/bin/env python3
"""Hold the abstract and timing views of timewarp to the routed database."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

import odb

# Load of the functional constraints on every output (fF)
OUTPUT_LOAD_FF = 5.0
M7_HALF_WIDTH_UM = 0.016
LOWER_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")

LEF_USES = {"SIGNAL": {"SIGNAL", "CLOCK"}, "CLOCK": {"SIGNAL", "CLOCK"}, "POWER": {"POWER"}, "GROUND": {"GROUND"}}
LIBERTY_DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
PG_TYPES = {"POWER": "primary_power", "GROUND": "primary_ground"}
INPUT_ARCS = re.compile(r"^(setup|hold|recovery|removal)_(rising|falling)$")
OUTPUT_ARCS = {"rising_edge", "falling_edge"}

results = []


def check(name, ok, detail=""):
    ok = bool(ok)
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
    return ok


def listed(names, limit=6):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


class ParseError(Exception):
    pass


# Database ports
def load_ports(path):
    db = odb.dbDatabase.create()
    if not path.is_file() or odb.read_db(db, str(path)) is None or db.getChip() is None:
        sys.exit(f"error: cannot read {path}")
    block = db.getChip().getBlock()
    ports = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        iterms = list(net.getITerms()) if net else []
        tied = any(iterm.getInst().getMaster().getName().startswith("TIE") for iterm in iterms)
        shapes = {(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        ports[bterm.getName()] = {
            "direction": bterm.getIoType(),
            "type": bterm.getSigType(),
            "unloaded": bterm.getIoType() == "INPUT" and not iterms,
            "tied": bterm.getIoType() == "OUTPUT" and tied,
            "shapes": shapes,
        }
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    # Instances, and those of physical-only masters (no signal pin)
    masters = {}
    counts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        masters[master.getName()] = master
        counts[master.getName()] = counts.get(master.getName(), 0) + 1
    physical = {name for name, master in masters.items()
                if not any(mterm.getSigType() in ("SIGNAL", "CLOCK") for mterm in master.getMTerms())}
    instances = {"all": sum(counts.values()), "logical": sum(count for name, count in counts.items() if name not in physical)}
    return ports, die.dx(), die.dy(), dbu, instances


# LEF abstract
def parse_lef(path):
    tokens = re.findall(r'"[^"]*"|[^\s;]+|;', path.read_text())
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ParseError("unexpected end of file")
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while True:
            word = take()
            if word == ";":
                return words
            words.append(word)

    def end(name):
        if [take(), take()] != ["END", name]:
            raise ParseError(f"no END {name} near token {position}")

    def shapes(owner):
        found = []
        layer = None
        while True:
            word = take()
            if word == "END":
                return found
            words = [word] + statement()
            if words[0] == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                found.append((layer, *map(float, words[1:])))
            else:
                raise ParseError(f"unexpected {' '.join(words)} in {owner}")

    macro = {"pins": {}, "obstructions": []}
    while position < len(tokens):
        word = take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif word == "UNITS":
            statement()
            end("UNITS")
        elif word == "END" and tokens[position:position + 1] == ["LIBRARY"]:
            take()
        elif word == "MACRO":
            macro["name"] = take()
            while True:
                word = take()
                if word == "END":
                    if take() != macro["name"]:
                        raise ParseError("MACRO closed by another name")
                    break
                if word == "PIN":
                    name = take()
                    pin = {"rects": []}
                    while True:
                        word = take()
                        if word == "END":
                            if take() != name:
                                raise ParseError(f"PIN {name} closed by another name")
                            break
                        if word == "PORT":
                            pin["rects"] += shapes(f"PIN {name}")
                        elif word in ("DIRECTION", "USE", "SHAPE"):
                            pin[word] = statement()[0]
                        else:
                            raise ParseError(f"unexpected {word} in PIN {name}")
                    macro["pins"][name] = pin
                elif word == "OBS":
                    macro["obstructions"] = shapes("OBS")
                elif word in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                    macro[word] = statement()
                elif word == "SIZE":
                    words = statement()
                    if len(words) != 3 or words[1] != "BY":
                        raise ParseError(f"bad SIZE {' '.join(words)}")
                    macro["SIZE"] = (float(words[0]), float(words[2]))
                else:
                    raise ParseError(f"unexpected {word} in MACRO")
        else:
            raise ParseError(f"unexpected {word} at token {position}")
    return macro


def read_reserved_tracks(rules):
    text = rules.read_text()
    values = {}
    for key in ("m7_reserved_offset", "m7_reserved_pitch", "m7_track_pitch"):
        match = re.search(rf"^set {key} ([0-9.]+)$", text, re.M)
        if not match:
            sys.exit(f"error: no {key} in {rules}")
        values[key] = float(match.group(1))
    return values["m7_reserved_offset"], values["m7_reserved_pitch"], values["m7_track_pitch"]


def covered(intervals, low, high):
    reach = low
    for start, end in sorted(intervals):
        if start > reach + 1e-6:
            break
        reach = max(reach, end)
    return reach >= high - 1e-6


def check_lef(path, ports, width, height, dbu, rules):
    try:
        macro = parse_lef(path)
    except (ParseError, ValueError) as error:
        return check(f"{path.name} parses", False, str(error))
    check(f"{path.name} block", macro.get("name") == "timewarp" and macro.get("CLASS") == ["BLOCK"],
          f"MACRO {macro.get('name')} CLASS {' '.join(macro.get('CLASS', []))}")
    size = macro.get("SIZE", (0.0, 0.0))
    check(f"{path.name} size", round(size[0] * dbu) == width and round(size[1] * dbu) == height,
          f"{size[0]} x {size[1]} um, die {width / dbu} x {height / dbu} um")

    pins = macro["pins"]
    missing = set(ports) - set(pins)
    check(f"{path.name} every port is a pin", not missing, f"{len(pins)} pins" + (f", missing {listed(missing)}" if missing else ""))
    check(f"{path.name} no pin outside the design", not set(pins) - set(ports), listed(set(pins) - set(ports)))
    wrong = [name for name, port in ports.items() if name in pins and (
        pins[name].get("DIRECTION") != port["direction"]
        or pins[name].get("USE") not in LEF_USES[port["type"]])]
    check(f"{path.name} pin direction and use", not wrong, listed(wrong))
    empty = [name for name in pins if not pins[name]["rects"]]
    check(f"{path.name} every pin has a shape", not empty, listed(empty))

    # Pins as placed
    signals = [name for name, port in ports.items() if port["type"] not in PG_TYPES and name in pins]
    moved = [name for name in signals
             if {(layer, *(round(value * dbu) for value in box)) for layer, *box in pins[name]["rects"]} != ports[name]["shapes"]]
    check(f"{path.name} signal pins as in the database", signals and not moved,
          f"{len(signals)} pins" + (f", other shapes at {listed(moved)}" if moved else ""))
    inside = [name for name in signals if not any(
        x1 <= 0 or y1 <= 0 or x2 >= width / dbu or y2 >= height / dbu for _, x1, y1, x2, y2 in pins[name]["rects"])]
    check(f"{path.name} signal pins on the die edge", not inside, listed(inside))
    supplies = [name for name, port in ports.items() if port["type"] in PG_TYPES]
    off_m9 = [name for name in supplies if name not in pins or not pins[name]["rects"]
              or any(layer != "M9" for layer, *_ in pins[name]["rects"])]
    check(f"{path.name} supply pins on M9", supplies and not off_m9, listed(supplies) + (f", not M9 only: {listed(off_m9)}" if off_m9 else ""))

    # Lower layers closed
    die = (0.0, 0.0, width / dbu, height / dbu)
    open_layers = [layer for layer in LOWER_LAYERS if not any(
        shape[0] == layer and all(abs(a - b) < 1e-6 for a, b in zip(shape[1:], die)) for shape in macro["obstructions"])]
    check(f"{path.name} M1 to M6 obstructed over the die", not open_layers, f"open: {listed(open_layers)}" if open_layers else "")

    # A reserved M7 track must stay open for the SoC's own routes, and every
    # other track is the block's own.
    offset, pitch, track_pitch = read_reserved_tracks(rules)
    every = round(pitch / track_pitch)
    m7 = [shape for shape in macro["obstructions"] if shape[0] == "M7"]
    blocked = []
    uncovered = []
    count = 0
    others = 0
    index = 0
    track = offset
    while track + M7_HALF_WIDTH_UM <= width / dbu:
        low, high = track - M7_HALF_WIDTH_UM, track + M7_HALF_WIDTH_UM
        if index % every == 0:
            count += 1
            if any(x1 < high and x2 > low for _, x1, _, x2, _ in m7):
                blocked.append(f"{track:.3f}")
        elif low >= 0:
            others += 1
            spans = [(y1, y2) for _, x1, y1, x2, y2 in m7 if x1 <= low + 1e-6 and x2 >= high - 1e-6]
            if not covered(spans, 0.0, height / dbu):
                uncovered.append(f"{track:.3f}")
        index += 1
        track = offset + index * track_pitch
    check(f"{path.name} reserved M7 tracks open", count > 0 and not blocked,
          f"{count} tracks" + (f", blocked at x = {listed(blocked)}" if blocked else ""))
    check(f"{path.name} other M7 tracks obstructed", others > 0 and not uncovered,
          f"{others} tracks" + (f", open at x = {listed(uncovered)}" if uncovered else ""))


# Netlists
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def check_netlist(path, expected, what):
    if not check(f"{path.name} exists", path.is_file() and path.stat().st_size > 0):
        return
    text = path.read_text()
    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    count = sum(1 for cell, _ in INSTANCE.findall(text) if cell != "module")
    check(f"{path.name} module timewarp", modules == ["timewarp"], f"modules {listed(modules)}")
    check(f"{path.name} {what}", count == expected, f"{count} instances, {expected} in the database")


# Liberty timing model
class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = path.read_text()
    token = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!]+|[(){}:;,]', re.S)
    tokens = []
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"line {line}: unexpected {text[position:position + 20]!r}")
        word = match.group()
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            tokens.append((word, text.count("\n", 0, position) + 1))
        position = match.end()
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise ParseError("unexpected end of file")
        word, line = tokens[index]
        if expected and word != expected:
            raise ParseError(f"line {line}: expected {expected!r}, found {word!r}")
        index += 1
        return word

    def arguments():
        args = []
        take("(")
        while tokens[index][0] != ")":
            word = take()
            if word != ",":
                args.append(word.strip('"'))
        take(")")
        return args

    def body(group):
        take("{")
        while tokens[index][0] != "}":
            name = take()
            if tokens[index][0] == ":":
                take(":")
                value = take().strip('"')
                take(";")
                group.attributes[name] = value
            else:
                args = arguments()
                if tokens[index][0] == "{":
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    take(";")
                    group.attributes.setdefault(name, []).append(args)
        take("}")

    library = Group(take("library"), arguments())
    body(library)
    if index != len(tokens):
        raise ParseError(f"line {tokens[index][1]}: text after the library")
    return library


def numbers(group, kind):
    values = []
    for table in group.find(kind):
        for row in table.attributes.get("values", []):
            for item in row:
                values += [float(value) for value in item.split(",")]
    return values


def clock_to_output(timing):
    # Worst of rise and fall at the constraints' output load
    worst = None
    for kind in ("cell_rise", "cell_fall"):
        for table in timing.find(kind):
            values = [float(value) for row in table.attributes.get("values", []) for item in row for value in item.split(",")]
            index = [float(value) for row in table.attributes.get("index_1", []) for item in row for value in item.split(",")]
            if len(index) != len(values) or len(values) < 2:
                delay = max(values) if values else None
            else:
                place = min(max(1, sum(1 for load in index if load < OUTPUT_LOAD_FF)), len(index) - 1)
                low, high = index[place - 1], index[place]
                delay = values[place - 1] + (values[place] - values[place - 1]) * (OUTPUT_LOAD_FF - low) / (high - low)
            if delay is not None:
                worst = delay if worst is None else max(worst, delay)
    return worst


def check_liberty(path, ports, clocks, held):
    try:
        library = parse_liberty(path)
    except (ParseError, IndexError) as error:
        check(f"{path.name} parses", False, str(error) or "unexpected end of file")
        return None
    cells = library.find("cell")
    if not check(f"{path.name} one cell timewarp", [cell.args for cell in cells] == [["timewarp"]],
                 f"cells {[cell.args for cell in cells]}"):
        return None
    cell = cells[0]

    pins = {}
    for pin in cell.find("pin"):
        pins[pin.args[0]] = (pin, pin.attributes.get("direction"))
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.args[0]] = (pin, pin.attributes.get("direction", bus.attributes.get("direction")))
    pg_pins = {pin.args[0]: pin for pin in cell.find("pg_pin")}

    signals = {name: port for name, port in ports.items() if port["type"] not in PG_TYPES}
    supplies = {name: port for name, port in ports.items() if port["type"] in PG_TYPES}
    missing = set(signals) - set(pins)
    check(f"{path.name} every signal port is a pin", not missing,
          f"{len(pins)} pins" + (f", missing {listed(missing)}" if missing else ""))
    wrong = [name for name in signals if name in pins and LIBERTY_DIRECTIONS.get(pins[name][1]) != signals[name]["direction"]]
    check(f"{path.name} signal pin direction", not wrong, listed(wrong))
    bad_supplies = [name for name, port in supplies.items() if name not in pg_pins
                    or pg_pins[name].attributes.get("pg_type") != PG_TYPES[port["type"]]
                    or LIBERTY_DIRECTIONS.get(pg_pins[name].attributes.get("direction")) != port["direction"]]
    check(f"{path.name} every supply port is a pg_pin", supplies and not bad_supplies,
          f"{listed(pg_pins)}" + (f", wrong or missing {listed(bad_supplies)}" if bad_supplies else ""))
    extra = (set(pins) | set(pg_pins)) - set(ports)
    check(f"{path.name} no pin outside the design", not extra, listed(extra))

    # Clock pins and the arcs of the clocked ports
    arcs = {name: [(timing.attributes.get("related_pin"), timing.attributes.get("timing_type"), timing)
                   for timing in pin.find("timing")] for name, (pin, _) in pins.items()}
    count = sum(len(found) for found in arcs.values())
    bad_clocks = [clock for clock in clocks if clock not in pins or pins[clock][0].attributes.get("clock") != "true"
                  or {kind for _, kind, _ in arcs[clock]} != {"min_clock_tree_path", "max_clock_tree_path"}]
    check(f"{path.name} clock pins", not bad_clocks, f"{listed(clocks)}" + (f", bad {listed(bad_clocks)}" if bad_clocks else ""))
    no_arcs = []
    for name, port in signals.items():
        if name in clocks or name not in pins or port["unloaded"] or port["tied"]:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in held):
            continue
        kinds = {kind for related, kind, _ in arcs[name] if related in clocks}
        if port["direction"] == "INPUT" and not any(INPUT_ARCS.match(kind or "") for kind in kinds):
            no_arcs.append(name)
        elif port["direction"] == "OUTPUT" and not kinds & OUTPUT_ARCS:
            no_arcs.append(name)
    exempt = sum(1 for port in signals.values() if port["unloaded"] or port["tied"])
    check(f"{path.name} arcs of the clocked ports", count > 0 and not no_arcs,
          f"{count} arcs, {exempt} unloaded or tied ports" + (f", no arc at {listed(no_arcs)}" if no_arcs else ""))

    setup = {name: max(numbers(timing, "rise_constraint") + numbers(timing, "fall_constraint"))
             for name, found in arcs.items() for _, kind, timing in found if kind and kind.startswith("setup")}
    outputs = {name: clock_to_output(timing) for name, found in arcs.items()
               for _, kind, timing in found if kind in OUTPUT_ARCS}
    return library.args[0], setup, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", type=Path)
    parser.add_argument("rules", type=Path)
    parser.add_argument("design", type=Path)
    parser.add_argument("lef", type=Path)
    parser.add_argument("libs", type=Path, nargs="+")
    parser.add_argument("--held", nargs="*", default=[])
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--physical-netlist", type=Path)
    args = parser.parse_args()

    ports, width, height, dbu, instances = load_ports(args.odb)
    clocks = [clock["port"] for clock in json.loads(args.design.read_text())["clocks"]]
    if check(f"{args.lef.name} exists", args.lef.is_file() and args.lef.stat().st_size > 0):
        check_lef(args.lef, ports, width, height, dbu, args.rules)

    if args.netlist:
        check_netlist(args.netlist, instances["logical"], "every instance but fillers and taps")
    if args.physical_netlist:
        check_netlist(args.physical_netlist, instances["all"], "every instance")

    views = {}
    for path in args.libs:
        if check(f"{path.name} exists", path.is_file() and path.stat().st_size > 0):
            found = check_liberty(path, ports, clocks, args.held)
            if found:
                views[found[0]] = found[1:]
    check("library names differ", len(views) == len(args.libs), listed(views))

    # The fast view must not carry the slow clock-to-output.
    if "timewarp_slow" in views and "timewarp_fast" in views:
        slow, fast = views["timewarp_slow"][1], views["timewarp_fast"][1]
        common = set(slow) & set(fast)
        late = [name for name in common if fast[name] >= slow[name]]
        check("fast clock-to-output below slow", common and not late,
              f"{len(common)} outputs" + (f", not below at {listed(late)}" if late else ""))
    else:
        check("fast clock-to-output below slow", False, "no slow or fast view")

    print(f"{'view':16} {'worst setup':>12} {'worst clock-to-output':>22}")
    for name, (setup, outputs) in sorted(views.items()):
        worst_setup = max(setup.items(), key=lambda item: item[1], default=("-", 0.0))
        worst_output = max(outputs.items(), key=lambda item: item[1] or 0.0, default=("-", 0.0))
        print(f"{name:16} {worst_setup[1]:9.1f} ps {worst_output[1]:9.1f} ps at {worst_output[0]}")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
