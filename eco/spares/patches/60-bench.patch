--- a/tb/timewarp_tb.sv
+++ b/tb/timewarp_tb.sv
@@ -20,7 +20,7 @@
   localparam logic [7:0] TOLERANCE = 8'h08;
   localparam logic [7:0] WEIGHT = 8'h10;
 
-  localparam logic [31:0] ID_VALUE = 32'h5457_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5457_0102;
   localparam logic [31:0] RESTART = 32'h1;
   localparam logic [31:0] COMMIT = 32'h2;
   localparam logic [31:0] OVERFLOW = 32'h100;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -469,6 +469,74 @@
 of them on the stale flag and confidence lines) and the frozen
 ``tile_mover.sv`` as passing every run, and exited with status 1.
 
+Mutants of the revision lines
+-----------------------------
+
+``tests/revision_mutants.py`` checks that the bench sees every mutant of the
+two lines that release 1.2 adds to ``ring_slave.sv``, which set the minor
+revision and join it below the upper 24 bits of ``ID``. It runs from the
+project's root on the copy that ``make spares-src`` writes, and ``make
+spares-mutants`` calls it:
+
+.. code-block:: sh
+
+   python3 build/spares/src/tests/revision_mutants.py --copy build/spares/src --work build/spares/mutants
+
+The mutants are drawn as for the stale history lines. Every bit of the
+revision constant and of the upper constant is inverted, and every bit of
+the concatenation is inverted, stuck at 0 and stuck at 1. The concatenation
+holds only constants, so a bit stuck at the value that it already has leaves
+``ID`` unchanged. Those 32 mutants are equivalent and are not run. One more
+mutant swaps the two operands. ``ID`` is read only in the ``queue`` run, at
+the ring register checks and again while a packet arrives during the
+response, so the script plays that run alone (``--runs`` names others). It
+fails when the copy fails the run, when the frozen ``ring_slave.sv`` or a
+mutant passes it, or when an added line is not one of the two.
+
+Verilator rewrites every file of its output, so the script verilates each
+mutant into a staging folder and copies only the changed files into the
+object folder, and make compiles only the two files that hold the constant.
+After a first full build of about 12 s, each mutant takes about 3 s, and the
+whole script about 5 minutes.
+
+.. list-table:: Mutants of release 1.2's ``ring_slave.sv``
+   :header-rows: 1
+   :widths: 46 22 16 16
+
+   * - site
+     - kind
+     - mutants
+     - caught
+   * - ``8'h02`` (``ID_REVISION``)
+     - constant, 8 bits
+     - 8
+     - 8
+   * - ``24'h5457_01``
+     - constant, 24 bits
+     - 24
+     - 24
+   * - ``{24'h5457_01, ID_REVISION}``
+     - operator, 32 bits
+     - 64
+     - 64
+   * - the operands swapped
+     - order
+     - 1
+     - 1
+
+Every one of the 97 mutants fails the ``queue`` run at its first read of
+``ID``, for example
+
+.. code-block:: text
+
+   ERROR:    406.59 ns [ring registers] register 0x00 reads 0x54570103, expected 0x54570102 (mask 0xffffffff)
+
+and the frozen ``ring_slave.sv`` fails there with 0x54570100.
+
+As a bad input the script was given ``--runs edge``, a run that never reads
+``ID``. It reported all 97 mutants and the frozen ``ring_slave.sv`` as
+passing, and exited with status 1.
+
 Failing on a bad input
 ----------------------
 
--- /dev/null
+++ b/tests/revision_mutants.py
@@ -0,0 +1,225 @@
+#!/usr/bin/env python3
+"""Mutants of the revision lines of ring_slave against the bench runs that read ID."""
+
+import argparse
+import difflib
+import json
+import re
+import shutil
+import subprocess
+import sys
+from pathlib import Path
+
+MODULE = "ring_slave.sv"
+RUN_SECONDS = 120
+
+REVISION_LINE = re.compile(r"localparam logic \[7:0\] ID_REVISION = (8'h[0-9a-fA-F]{2});")
+VALUE_LINE = "localparam logic [31:0] ID_VALUE = {24'h5457_01, ID_REVISION};"
+CONCATENATION = "{24'h5457_01, ID_REVISION}"
+SWAPPED = "{ID_REVISION, 24'h5457_01}"
+UPPER = "24'h5457_01"
+
+
+def fail(message):
+    print(f"revision_mutants: {message}")
+    sys.exit(1)
+
+
+def collapse(line):
+    return " ".join(line.split())
+
+
+def added_lines(frozen, patched):
+    kept = {collapse(line) for line in frozen.splitlines()}
+    lines = []
+    for line in difflib.ndiff(frozen.splitlines(), patched.splitlines()):
+        text = collapse(line[2:])
+        if line.startswith("+ ") and text and not text.startswith("//") and text not in kept:
+            lines.append(text)
+    return lines
+
+
+def constant_value(text):
+    match = re.fullmatch(r"(\d+)'([bdh])([0-9a-fA-F_]+)", text)
+    if not match:
+        fail(f"constant {text} is not a sized binary, decimal or hex number")
+    return int(match.group(3).replace("_", ""), {"b": 2, "d": 10, "h": 16}[match.group(2)])
+
+
+def mutants(patched, added):
+    """Each mutant as its name, the ID value that it gives and the whole mutated file.
+
+    An operator has each bit of its result inverted, stuck at 0 and stuck at
+    1, and a constant has each bit inverted, as sign-off's mutation check
+    draws them. The concatenation is made of constants, so a bit stuck at the
+    value that it already holds changes nothing, and that mutant is counted
+    as equivalent and not run."""
+    lines = patched.splitlines(keepends=True)
+    revision_lines = [index for index, line in enumerate(lines) if REVISION_LINE.fullmatch(collapse(line))]
+    value_lines = [index for index, line in enumerate(lines) if collapse(line) == VALUE_LINE]
+    if len(revision_lines) != 1 or len(value_lines) != 1:
+        fail(f"the patched {MODULE} does not hold exactly one ID_REVISION line and one ID_VALUE line")
+    revision_index = revision_lines[0]
+    value_index = value_lines[0]
+    for index in (revision_index, value_index):
+        if collapse(lines[index]) not in added:
+            fail(f"line {index + 1} of the patched {MODULE} is not an added line")
+    for line in added:
+        if line not in (collapse(lines[revision_index]), VALUE_LINE):
+            fail(f"the added line '{line}' has no mutant")
+
+    revision_text = REVISION_LINE.fullmatch(collapse(lines[revision_index])).group(1)
+    revision = constant_value(revision_text)
+    upper = constant_value(UPPER)
+    value = upper << 8 | revision
+
+    def mutate(index, fragment, replacement):
+        if lines[index].count(fragment) != 1:
+            fail(f"'{fragment}' is not exactly once in line {index + 1}")
+        mutated = list(lines)
+        mutated[index] = lines[index].replace(fragment, replacement)
+        return "".join(mutated)
+
+    result = []
+    equivalent = []
+    for bit in range(8):
+        changed = revision ^ (1 << bit)
+        result.append((f"line {revision_index + 1} '{revision_text}' bit {bit} inverted", upper << 8 | changed,
+                       mutate(revision_index, revision_text, f"8'd{changed}")))
+    for bit in range(24):
+        changed = upper ^ (1 << bit)
+        result.append((f"line {value_index + 1} '{UPPER}' bit {bit} inverted", changed << 8 | revision,
+                       mutate(value_index, UPPER, f"24'd{changed}")))
+    for bit in range(32):
+        mask = f"32'b{1 << bit:032b}"
+        keep = f"32'b{0xFFFF_FFFF ^ (1 << bit):032b}"
+        for change, replacement, changed in (
+                (f"bit {bit} inverted", f"(({CONCATENATION}) ^ {mask})", value ^ (1 << bit)),
+                (f"bit {bit} stuck at 0", f"(({CONCATENATION}) & {keep})", value & ~(1 << bit)),
+                (f"bit {bit} stuck at 1", f"(({CONCATENATION}) | {mask})", value | (1 << bit))):
+            name = f"line {value_index + 1} concatenation {change}"
+            if changed == value:
+                equivalent.append(name)
+            else:
+                result.append((name, changed, mutate(value_index, CONCATENATION, replacement)))
+    result.append((f"line {value_index + 1} concatenation operands swapped", revision << 24 | upper,
+                   mutate(value_index, CONCATENATION, SWAPPED)))
+    return value, result, equivalent
+
+
+def build(work, design, copy, module_text, threads):
+    """Bench with the given ring_slave, in one object folder kept between builds."""
+    source = work / "src" / MODULE
+    source.parent.mkdir(parents=True, exist_ok=True)
+    source.write_text(module_text)
+    files = [str(source) if Path(name).name == MODULE else name for name in design["files"]]
+    log = work / "build.log"
+
+    # Verilator rewrites every file that it writes, so make would compile the
+    # whole bench for each mutant. We verilate into a staging folder and copy
+    # only the files whose content changed, which are the two or three that
+    # hold the ID constant.
+    staging = work / "staging"
+    shutil.rmtree(staging, ignore_errors=True)
+    command = ["verilator", "--cc", "--exe", "--main", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps",
+               "--top-module", design["bench"]["top"], "-Mdir", str(staging), "-o", "bench",
+               *design["bench"]["files"], *files, str(copy / "sim" / "ICGx2_ASAP7_75t_SL.sv")]
+    with log.open("w") as output:
+        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
+    if result.returncode != 0:
+        fail(f"the bench does not verilate, see {log}")
+    objects = work / "obj"
+    objects.mkdir(exist_ok=True)
+    for generated in staging.iterdir():
+        target = objects / generated.name
+        if not target.exists() or target.read_bytes() != generated.read_bytes():
+            shutil.copy2(generated, target)
+
+    top = design["bench"]["top"]
+    with log.open("a") as output:
+        result = subprocess.run(["make", "-C", str(objects), "-f", f"V{top}.mk", "-j", str(threads), "bench"],
+                                stdout=output, stderr=subprocess.STDOUT)
+    if result.returncode != 0:
+        fail(f"the bench does not build, see {log}")
+    return objects / "bench"
+
+
+def play(bench, plusargs, period, log):
+    """A run's verdict: None when it passed, or the reason it failed."""
+    command = [str(bench), *plusargs.split(), f"+period_ns={period}"]
+    try:
+        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS)
+    except subprocess.TimeoutExpired:
+        log.write_text("time-out\n")
+        return f"no verdict within {RUN_SECONDS} s"
+    log.write_text(result.stdout + result.stderr)
+    lines = result.stdout.splitlines()
+    if result.returncode == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines:
+        return None
+    errors = [line.strip() for line in lines if line.lstrip().startswith(("ERROR", "%Error"))]
+    return errors[0] if errors else f"exit {result.returncode}, no BENCH PASS"
+
+
+def run_name(plusargs):
+    return ",".join(item.lstrip("+") for item in plusargs.split() if not item.startswith("+cases="))
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--copy", type=Path, default=Path("build/spares/src"), help="the copy with the revision")
+    parser.add_argument("--frozen", type=Path, default=Path("rtl"), help="the release 1.0 RTL")
+    parser.add_argument("--work", type=Path, required=True, help="build and log folder, cleared first")
+    parser.add_argument("--runs", nargs="+", default=["queue"], help="tests of design.json to play")
+    parser.add_argument("-j", "--threads", type=int, default=4)
+    arguments = parser.parse_args()
+
+    design = json.loads((arguments.copy / "design.json").read_text())
+    runs = []
+    for test in arguments.runs:
+        found = [plusargs for plusargs in design["bench"]["plusargs"] if f"+test={test}" in plusargs.split()]
+        if not found:
+            fail(f"the copy's design.json has no run of test {test}")
+        runs += found
+    patched = (arguments.copy / "rtl" / MODULE).read_text()
+    frozen = (arguments.frozen / MODULE).read_text()
+    added = added_lines(frozen, patched)
+    if not added:
+        fail(f"the copy's {MODULE} adds no line to the frozen one")
+    value, variants, equivalent = mutants(patched, added)
+    variants = [("the copy", value, patched), ("the frozen RTL", None, frozen)] + variants
+    shutil.rmtree(arguments.work, ignore_errors=True)
+    arguments.work.mkdir(parents=True)
+    period = design["clocks"][0]["period_ns"]
+    print(f"revision_mutants: ID 0x{value:08x} in the copy, runs {' '.join(run_name(run) for run in runs)}, "
+          f"{len(variants) - 2} mutants, {len(equivalent)} equivalent and not run", flush=True)
+
+    # The copy must pass every run, the frozen RTL and each mutant must fail one.
+    survivors = []
+    for number, (name, mutant_value, text) in enumerate(variants):
+        folder = arguments.work / f"variant.{number:03d}"
+        folder.mkdir()
+        bench = build(arguments.work, design, arguments.copy, text, arguments.threads)
+        verdicts = [(run_name(run), play(bench, run, period, folder / f"run.{index:02d}.log"))
+                    for index, run in enumerate(runs)]
+        failed = [(run, verdict) for run, verdict in verdicts if verdict]
+        label = name if mutant_value is None else f"{name} (ID 0x{mutant_value:08x})"
+        if number == 0:
+            for run, verdict in failed:
+                print(f"FAIL {label}: {run}: {verdict}", flush=True)
+            if failed:
+                fail(f"{len(failed)} runs fail on the copy without a mutant")
+            print(f"PASS {label}: all {len(verdicts)} runs pass", flush=True)
+        elif failed:
+            print(f"CAUGHT {label}: fails {' '.join(run for run, _ in failed)}; first: {failed[0][1]}", flush=True)
+        else:
+            print(f"SURVIVED {label}: all {len(verdicts)} runs pass", flush=True)
+            survivors.append(name)
+    mutant_survivors = [name for name in survivors if name != "the frozen RTL"]
+    frozen_verdict = "passes every run" if "the frozen RTL" in survivors else "fails"
+    print(f"revision_mutants: {len(variants) - 2 - len(mutant_survivors)} of {len(variants) - 2} mutants caught, "
+          f"the frozen RTL {frozen_verdict}")
+    return 1 if survivors else 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
