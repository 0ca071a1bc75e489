#!/usr/bin/env python3
"""Cells, flops and cell area of each unit of the synthesized timewarp netlist."""

import argparse
import re
import sys
from collections import defaultdict

UNITS = [
    ("gen_lane", "warp lanes", "warp_lane"),
    ("u_xbar", "crossbar", "bank_xbar"),
    ("gen_pipe", "bank pipes", "bank_rmw"),
    ("gen_pair", "pair queues", "bank_pair"),
    ("gen_bank", "bank ports and memories", "bank_port, bank_sram"),
    ("u_tile_ctrl", "tile control", "tile_ctrl"),
    ("u_resolve", "resolve", "resolve"),
    ("u_mover", "tile mover", "tile_mover"),
    ("u_ring", "ring slave", "ring_slave"),
    ("u_desc_fifo", "descriptor queue", "desc_fifo"),
    ("u_frame_sync", "frame crossing", "frame_sync"),
    ("u_rst", "resets", "reset_ctrl"),
]
TOP_GLUE = "top-level logic"
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")


def unit_of(path):
    """Unit of a hierarchical name inside timewarp, or None for a top-level name."""
    first = re.split(r"[./]", path, maxsplit=1)[0]
    first = re.sub(r"\[\d+\]$", "", first)
    for prefix, label, _ in UNITS:
        if first == prefix or (prefix == "u_rst" and first.startswith("u_rst_")):
            return label
    return None


def read_lef(paths):
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, outputs


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
WIRE = re.compile(r"^\s*(?:wire|input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")\s*;")


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Modules with their vector widths and instances (type, name, {pin: expression})."""
    modules = {}
    module = None
    instance = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("module "):
                name = strip_escape(line.split()[1].split("(")[0])
                module = {"widths": {}, "instances": []}
                modules[name] = module
                continue
            if module is None:
                continue
            if line.startswith("endmodule"):
                module = None
                continue
            if instance is not None:
                if line.strip() == ");":
                    module["instances"].append(instance)
                    instance = None
                    continue
                match = CONNECTION.match(line)
                if not match:
                    sys.exit(f"unparsed connection line in {path}: {line.rstrip()}")
                instance[2][match.group(1)] = match.group(2)
                continue
            match = WIRE.match(line)
            if match:
                if match.group(1) is not None:
                    module["widths"][strip_escape(match.group(3))] = (int(match.group(1)), int(match.group(2)))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "wire", "input", "output", "assign"):
                instance = (strip_escape(match.group(1)), strip_escape(match.group(2)), {})
            elif line.strip().startswith("assign"):
                sys.exit(f"assign statement in {path} is not handled: {line.rstrip()}")
    return modules


def bits(expression, widths):
    """Single-bit net names of a connection expression, constants left out."""
    text = expression.strip()
    if text.startswith("{"):
        text = text[1:-1]
    names = []
    for item in re.findall(r"\\\S+|[^,\s]+", text):
        if re.match(r"^\d+'[bhd]", item):
            continue
        name = strip_escape(item)
        select = re.match(r"^(.*)\[(\d+)(?::(\d+))?\]$", name)
        if item.startswith("\\") or name not in widths and not select:
            names.append(name)
        elif select and select.group(1) in widths:
            high = int(select.group(2))
            low = int(select.group(3)) if select.group(3) else high
            step = 1 if high >= low else -1
            names.extend(f"{select.group(1)}[{index}]" for index in range(high, low - step, -step))
        elif name in widths:
            high, low = widths[name]
            step = 1 if high >= low else -1
            names.extend(f"{name}[{index}]" for index in range(high, low - step, -step))
        else:
            names.append(name)
    return names


def leaf_cells(modules, name, sizes):
    """Masters of the leaf cells below a module."""
    found = []
    for master, _, _ in modules[name]["instances"]:
        if master in modules:
            found.extend(leaf_cells(modules, master, sizes))
        elif master in sizes:
            found.append(master)
        else:
            sys.exit(f"cell {master} has no LEF size")
    return found


def attribute_top(modules, top, outputs):
    """Unit of each leaf cell placed directly in the top module."""
    widths = modules[top]["widths"]
    cells = {}
    driver = {}
    loads = defaultdict(list)
    for master, name, pins in modules[top]["instances"]:
        if master in modules:
            unit = unit_of(name) or TOP_GLUE
            for expression in pins.values():
                for net in bits(expression, widths):
                    loads[net].append(("unit", unit))
            continue
        cells[name] = {"master": master, "unit": unit_of(name), "outputs": []}
        for pin, expression in pins.items():
            for net in bits(expression, widths):
                if pin in outputs[master]:
                    driver[net] = name
                    cells[name]["outputs"].append(net)
                else:
                    loads[net].append(("cell", name))

    # Named outputs
    for name, cell in cells.items():
        if cell["unit"] is None:
            units = {unit_of(net) for net in cell["outputs"]} - {None}
            if len(units) == 1:
                cell["unit"] = units.pop()

    # Forward to the unit that a cone feeds
    # Logic is acyclic between flops, so every cone settles once its loads have.
    changed = True
    while changed:
        changed = False
        for name, cell in cells.items():
            if cell["unit"] is not None:
                continue
            units = set()
            waiting = False
            for net in cell["outputs"]:
                for kind, item in loads[net]:
                    if kind == "unit":
                        units.add(item)
                    elif cells[item]["unit"] is None:
                        waiting = True
                    else:
                        units.add(cells[item]["unit"])
            if waiting:
                continue
            cell["unit"] = units.pop() if len(units) == 1 else TOP_GLUE
            changed = True

    for cell in cells.values():
        if cell["unit"] is None:
            cell["unit"] = TOP_GLUE
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist (build/flow/1_synth.v)")
    parser.add_argument("lef", nargs="+", help="cell and macro LEF files")
    parser.add_argument("--top", default="timewarp")
    parser.add_argument("--expect-cells", type=int, help="fail unless the netlist holds this many cells")
    arguments = parser.parse_args()

    sizes, outputs = read_lef(arguments.lef)
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"no module {arguments.top} in {arguments.netlist}")

    # Cells by unit
    table = defaultdict(lambda: {"cells": 0, "flops": 0, "gates": 0, "macros": 0, "area": 0.0, "macro_area": 0.0})

    def add(unit, master):
        row = table[unit]
        if master.startswith("fakeram"):
            row["macros"] += 1
            row["macro_area"] += sizes[master]
            return
        row["cells"] += 1
        row["area"] += sizes[master]
        if SEQUENTIAL.match(master):
            row["flops"] += 1
        elif CLOCK_GATE.match(master):
            row["gates"] += 1

    for master, name, _ in modules[arguments.top]["instances"]:
        if master in modules:
            for leaf in leaf_cells(modules, master, sizes):
                add(unit_of(name) or TOP_GLUE, leaf)
    for cell in attribute_top(modules, arguments.top, outputs).values():
        add(cell["unit"], cell["master"])

    # Table
    labels = [(label, modules_named) for _, label, modules_named in UNITS] + [(TOP_GLUE, "")]
    total = {"cells": 0, "flops": 0, "gates": 0, "macros": 0, "area": 0.0, "macro_area": 0.0}
    for row in table.values():
        for key in total:
            total[key] += row[key]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["unit", "modules", "cells", "share", "flops", "clock gates", "cell area (um2)"]
    print("   * - " + "\n     - ".join(header))
    for label, modules_named in labels:
        if label not in table:
            continue
        row = table[label]
        share = 100.0 * row["cells"] / total["cells"]
        names = ", ".join(f"``{module}``" for module in modules_named.split(", ")) if modules_named else ""
        values = [label, names, f"{row['cells']:,}", f"{share:.1f}%", f"{row['flops']:,}", f"{row['gates']:,}",
                  f"{row['area']:,.0f}"]
        print("   * - " + "\n     - ".join(values))
    values = ["total", "", f"{total['cells']:,}", "100%", f"{total['flops']:,}", f"{total['gates']:,}",
              f"{total['area']:,.0f}"]
    print("   * - " + "\n     - ".join(values))
    print()
    all_cells = total["cells"] + total["macros"]
    print(f"standard cells {total['cells']}, macros {total['macros']} ({total['macro_area']:.1f} um2), "
          f"cells with macros {all_cells}")

    if arguments.expect_cells is not None and all_cells != arguments.expect_cells:
        sys.exit(f"counted {all_cells} cells, expected {arguments.expect_cells}")


if __name__ == "__main__":
    main()
