#!/usr/bin/env python3
"""Write MANIFEST.txt of the hand-off folder of timewarp."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap
from datetime import datetime, timezone
from pathlib import Path

MACRO = "fakeram7_128x64"


class GitError(Exception):
    pass


def git(*words):
    # No optional locks, so git status never rewrites the index of the checkout.
    environment = {**os.environ, "GIT_OPTIONAL_LOCKS": "0"}
    try:
        done = subprocess.run(["git", *words], capture_output=True, text=True, env=environment)
    except OSError as error:
        raise GitError(f"git {' '.join(words)}: {error}") from error
    if done.returncode != 0:
        raise GitError(f"git {' '.join(words)}: {done.stderr.strip() or f'exit {done.returncode}'}")
    return done.stdout


# Letters of git status --porcelain, index first and working tree second
STATES = {"M": "modified", "T": "type changed", "A": "added", "D": "deleted", "R": "renamed",
          "C": "copied", "U": "unmerged"}

# The one file that a step of make signoff writes into the checkout
SIGNOFF_CSV = "runs/signoff.csv"
CSV_WRITER = ("Its known writer is signoff run --record, which make signoff SIGNOFF_RECORD=--record "
              "(release 1.0) and make eco-signoff ECO_SIGNOFF_RECORD=--record (release 1.1) run.")


def differences():
    # -z keeps paths whole and gives the old path of a rename a field of its own
    fields = git("status", "--porcelain=v1", "-z", "--untracked-files=all").split("\0")
    found = []
    while fields and fields[0]:
        entry = fields.pop(0)
        if len(entry) < 4 or entry[2] != " ":
            raise GitError(f"git status: unparsed entry {entry!r}")
        code, path = entry[:2], entry[3:]
        if code == "??":
            found.append((code, path, "untracked"))
            continue
        if code[0] in "RC":
            path = f"{fields.pop(0)} -> {path}"
        parts = []
        for letter, where in zip(code, ("in the index", "in the working tree")):
            if letter == " ":
                continue
            if letter not in STATES:
                raise GitError(f"git status: unknown state {code!r} of {path}")
            parts.append(f"{STATES[letter]} {where}")
        found.append((code, path, ", ".join(parts)))
    return found


def recorded_by(top, report_path):
    # The file counts as the sign-off run's only when that run recorded and
    # every row that differs from the commit holds one of its figures, which
    # the file keeps to 6 digits. Rows of other configurations must be the
    # commit's own.
    if not report_path.is_file():
        return None, f"there is no sign-off report {report_path}"
    try:
        report = json.loads(report_path.read_text())
        notes = report["checks"]["record"]["notes"]
        figures = report["figures"]
        name = report["name"]
    except (ValueError, KeyError, TypeError) as error:
        return None, f"{report_path} cannot be read ({type(error).__name__}: {error})"
    if not any("written to runs/signoff.csv" in note for note in notes):
        return None, f"the sign-off run of {report_path} did not record ({'; '.join(notes) or 'no note'})"
    rows = (top / SIGNOFF_CSV).read_text().splitlines()
    if rows[:1] != ["name,figure,value"] or len(rows) < 2:
        return None, f"{SIGNOFF_CSV} has no figures"
    try:
        committed = set(git("show", f"HEAD:{SIGNOFF_CSV}").splitlines())
    except GitError:
        committed = set()
    written = [row for row in rows[1:] if row.split(",")[0] == name or row not in committed]
    for row in written:
        cells = row.split(",")
        try:
            value = float(cells[2])
        except (IndexError, ValueError):
            return None, f"{SIGNOFF_CSV} has the unparsed row {row!r}"
        figure = figures.get(cells[1]) if cells[0] == name else None
        if not isinstance(figure, (int, float)):
            return None, f"the row {row!r} is not a figure of {report_path}"
        if abs(value - figure) > 1e-5 * abs(figure):
            return None, f"{cells[1]} is {cells[2]} in the file and {figure} in {report_path}"
    return (f"Its {len(written)} figures of {name} are those of the sign-off run in {report_path}, so that run "
            f"rewrote it, and its other rows are the commit's."), None


def explain(top, code, path, report_path):
    if path != SIGNOFF_CSV:
        return "Unexplained local change."
    if code != " M":
        return (f"{CSV_WRITER} Unexplained local change, since a sign-off run only rewrites the file "
                "in the working tree.")
    explained, reason = recorded_by(top, report_path)
    if explained:
        return f"{CSV_WRITER} {explained}"
    return f"{CSV_WRITER} Unexplained local change, since {reason}."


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
    parser.add_argument("--signoff-report", type=Path, default=Path("build/signoff/full/report.json"),
                        help="report.json of the sign-off run that may have rewritten runs/signoff.csv")
    args = parser.parse_args()

    # A manifest left from an earlier run must not outlive a failed one.
    (args.folder / "MANIFEST.txt").unlink(missing_ok=True)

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

    # Commit and what differs from it
    git_error = None
    try:
        top = Path(git("rev-parse", "--show-toplevel").strip())
        commit = git("rev-parse", "--verify", "HEAD").strip()
        changed = differences()
    except GitError as error:
        git_error = str(error)
    if git_error:
        checkout = [f"Commit unknown: the checkout cannot be read ({git_error})."]
    elif not changed:
        checkout = [f"Commit {commit} (clean)"]
    else:
        count = f"{len(changed)} path{'s' if len(changed) > 1 else ''}"
        checkout = [f"Commit {commit} with {count} differing from it (git status --porcelain):", ""]
        for code, path, state in changed:
            checkout.append(f"  {code} {path}")
            cause = explain(top, code, path, args.signoff_report)
            checkout += textwrap.wrap(f"{state[0].upper()}{state[1:]}. {cause}", width=76, initial_indent="     ",
                                      subsequent_indent="     ", break_on_hyphens=False)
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

    lines = ["timewarp hand-off views", "", *checkout, "",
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
    if git_error:
        sys.exit(f"error: {git_error}")


if __name__ == "__main__":
    main()
