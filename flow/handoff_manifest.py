#!/usr/bin/env python3
"""Write MANIFEST.txt of the hand-off folder of timewarp."""

import argparse
import hashlib
import re
import subprocess
import sys
import textwrap
from datetime import datetime, timezone
from pathlib import Path

MACRO = "fakeram7_128x64"


def git(*words):
    done = subprocess.run(["git", *words], capture_output=True, text=True)
    if done.returncode != 0:
        sys.exit(f"error: git {' '.join(words)}: {done.stderr.strip()}")
    return done.stdout.strip()


def fill(paragraph):
    return textwrap.fill(paragraph, width=76, break_on_hyphens=False)


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def entries(modes, corners):
    # file, make target, script, contents
    rows = [
        ("timewarp.gds", "make gds", "flow/gds.py", "layout with filler cells, standard cells merged from the kit"),
        ("timewarp.v", "make handoff", "flow/handoff_netlist.tcl", "netlist without fillers and taps"),
        ("timewarp_physical.v", "make handoff", "flow/handoff_netlist.tcl",
         "netlist with every instance and the supply connections"),
    ]
    for mode in modes:
        for corner in corners:
            rows.append((f"timewarp_{mode}_{corner}.sdc", "make handoff", "flow/views.tcl",
                         f"constraints of mode {mode} resolved at the {corner} corner"))
    rows += [
        ("timewarp.spef", "make finish", "flow/finish.tcl", "extracted parasitics, every corner"),
        ("timewarp.lef", "make views", "flow/views.tcl", "abstract"),
    ]
    for corner in corners:
        rows.append((f"timewarp_{corner}.lib", "make views", "flow/views.tcl", f"timing view, {corner} corner"))
    rows.append(("check_rules.rpt", "make check-rules", "flow/check_rules.py", "manufacturability rule check"))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--database", type=Path, required=True)
    parser.add_argument("--rules", type=Path, required=True, help="the platform copy's rules.tcl")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    rows = entries(args.modes, args.corners)
    listed = {row[0] for row in rows} | {"MANIFEST.txt"}
    missing = [name for name, *_ in rows if not (args.folder / name).is_file() or (args.folder / name).stat().st_size == 0]
    extra = sorted(path.name for path in args.folder.iterdir() if path.name not in listed)
    if missing or extra:
        sys.exit(f"error: {args.folder}: missing or empty {missing}, not listed {extra}")

    # Rule check verdict and counts
    report = (args.folder / "check_rules.rpt").read_text().splitlines()
    verdict = report[-1].strip() if report else ""
    if verdict not in ("RULES PASS", "RULES FAIL"):
        sys.exit(f"error: check_rules.rpt ends without a verdict: {verdict!r}")
    counts = [line.strip() for line in report if line.split()[:1] and line.split()[0].endswith("_violations")]

    # Figures for the notes
    macros = len(re.findall(rf"^\s*{MACRO}\s", (args.folder / "timewarp.v").read_text(), re.M))
    decaps = len(re.findall(r"^\s*DECAP\w*\s", (args.folder / "timewarp_physical.v").read_text(), re.M))
    physical = "fillers and taps (the block has no decap cells)" if decaps == 0 else f"fillers, taps and {decaps} decap cells"
    lef = (args.folder / "timewarp.lef").read_text()
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", lef, re.M)
    if not size:
        sys.exit("error: no SIZE in timewarp.lef")
    width, height = float(size.group(1)), float(size.group(2))
    pin_layers = set()
    overhangs = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", lef, re.M | re.S):
        if "USE SIGNAL" in body or "USE CLOCK" in body:
            pin_layers.update(re.findall(r"LAYER (\S+) ;", body))
            reach = 0.0
            for rect in re.findall(r"RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", body):
                x1, y1, x2, y2 = map(float, rect)
                reach = max(reach, -x1, -y1, x2 - width, y2 - height)
            if reach > 1e-6:
                overhangs.append(f"{name} ({reach:.3f} um)")
    overhang = (f"These pin shapes reach past the die edge, as placed: {', '.join(overhangs)}."
                if overhangs else "No pin shape reaches past the die edge.")
    arrivals = [f"{'mode':6}  {'corner':8}  {'clock':9}  {'late (ps)':>9}  {'early (ps)':>10}"]
    for mode in args.modes:
        for corner in args.corners:
            sdc = (args.folder / f"timewarp_{mode}_{corner}.sdc").read_text()
            found = re.findall(r"^#   (\S+) late ([0-9.]+) early ([0-9.]+) at ", sdc, re.M)
            if not found:
                sys.exit(f"error: no reference arrivals in timewarp_{mode}_{corner}.sdc")
            for clock, late, early in found:
                arrivals.append(f"{mode:6}  {corner:8}  {clock:9}  {float(late):9.1f}  {float(early):10.1f}")

    rules = args.rules.read_text()
    reserved = {}
    for key in ("m7_reserved_offset", "m7_reserved_pitch"):
        match = re.search(rf"^set {key} ([0-9.]+)$", rules, re.M)
        if not match:
            sys.exit(f"error: no {key} in {args.rules}")
        reserved[key] = match.group(1)

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    state = "dirty, tracked files differ from it" if changed else "clean"
    source = f"{args.database} ({args.database.resolve()})" if args.database.is_symlink() else str(args.database)
    written = datetime.fromtimestamp(args.database.stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")

    name_width = max(len(name) for name, *_ in rows)
    table = [f"{'file':{name_width}}  {'bytes':>11}  {'make target':16}  {'script':26}  sha256 (first 16)  contents"]
    for name, target, script, contents in rows:
        path = args.folder / name
        table.append(f"{name:{name_width}}  {path.stat().st_size:>11}  {target:16}  {script:26}  "
                     f"{sha256(path)[:16]}   {contents}")

    corner_list = ", ".join(args.corners)
    layers = " and ".join(sorted(pin_layers))
    offset, pitch = reserved["m7_reserved_offset"], reserved["m7_reserved_pitch"]
    sections = [
        ("GDS", f"The standard cells are merged from the kit's layout. The kit has no layout for the bank macro "
                f"({MACRO}), so its cell is empty in this GDS and its {macros} instances must be filled with the "
                f"macro's own layout by the SoC. The kit gives no metal fill rules, so the fill is the filler "
                f"cells alone."),
        ("Netlists", f"timewarp.v leaves out the physical-only cells, which are the {physical}. "
                     "timewarp_physical.v holds every instance, with the VDD and VSS "
                     "connections, for LVS and power analysis."),
        ("Constraints", f"There is one SDC for each mode ({', '.join(args.modes)}) and corner ({corner_list}). The "
                        f"block's constraints count the port budgets from the clock arrival at a register near "
                        f"the mean of the built tree. That arrival differs by corner, so each file holds the "
                        f"budgets as plain numbers at its own corner, with these arrivals added to the input and "
                        f"taken off the output budgets.",
         "\n".join(arrivals),
         "Each file says in its first lines what it holds and what the SoC adds, which is its own OCV derates "
         "and clock uncertainty."),
        ("Parasitics", "ASAP7 has one extraction rule set, so timewarp.spef serves every corner."),
        ("Abstract", f"The signal pins lie on the die edges as placed, on {layers}, and VDD and VSS are the M9 "
                     f"straps. {overhang} M1 to M6 are obstructed over the whole block. On M7 the reserved "
                     f"tracks (x = {offset} + k * {pitch} um) are left open for the SoC's routes, and every "
                     f"other track is obstructed."),
        ("Timing views", f"Paths through the bank macros rest on their typical-only Liberty view at every corner "
                         f"({corner_list}), so the figures of those arcs are estimates. Each .lib says so in a "
                         f"comment at its top. The views carry no OCV derate or clock uncertainty."),
        ("Manufacturability rule check", "\n".join([f"Verdict: {verdict}", *counts])),
    ]

    lines = ["timewarp hand-off views", "", f"Commit {commit} ({state})",
             f"Routed database {source} of {written}", "", *table, "",
             fill("The make targets above write the files into the flow's build folder, and make handoff copies "
                  "them here or writes them from the routed database.")]
    for heading, *paragraphs in sections:
        lines += ["", heading]
        for number, paragraph in enumerate(paragraphs):
            if number:
                lines.append("")
            lines.append(paragraph if "\n" in paragraph or paragraph.startswith("Verdict") else fill(paragraph))
    text = "\n".join(lines) + "\n"
    (args.folder / "MANIFEST.txt").write_text(text)


if __name__ == "__main__":
    main()
