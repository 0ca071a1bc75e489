--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -19,10 +19,10 @@
 
 from soc_model import (Box, Pose, Scene, SocSide, eye_image, history_beats, ideal_image, render,
                        tile_window, window_beats)
-from timewarp_model import (ADDR_CONTROL, CONTROL_COMMIT, STATUS_DESC_DROPPED, STATUS_HIST_FRAMING,
-                            STATUS_PIX_FRAMING, TILE, TILE_BEATS, TILE_PIXELS, Beat, Descriptor, FrameSet,
-                            RegisterFile, TimewarpModel, frame_set_writes, make_color, pack_history,
-                            pack_pixel, phase_schedule)
+from timewarp_model import (ADDR_CONTROL, AGE_MAX, CONTROL_COMMIT, RESET_TOLERANCE, STATUS_DESC_DROPPED,
+                            STATUS_HIST_FRAMING, STATUS_PIX_FRAMING, TILE, TILE_BEATS, TILE_PIXELS, Beat,
+                            Descriptor, FrameSet, RegisterFile, TimewarpModel, frame_set_writes, make_color,
+                            pack_history, pack_pixel, phase_schedule, unpack_history)
 
 REPOSITORY = Path(__file__).resolve().parent.parent
 CASES = REPOSITORY / "tests" / "cases"
@@ -198,6 +198,11 @@
 OVERLAP_SPACINGS = range(8)
 OLDER_RESULTS = ("blended", "replaced", "occluded")
 
+# History that arrives with age 62 or 63 is stored with confidence 0 and is
+# replaced by its first splat, so a word that must blend is drawn younger.
+OLDER_AGES = (0, 1, 5, 62, 63)
+BLENDED_AGES = (0, 1, 5, 60, 61)
+
 
 def overlap_depth(pixels, rng):
     """24-bit depth whose parallax is exactly `pixels` at |tx| = 2048, ty = 64."""
@@ -257,7 +262,7 @@
                     word_depth = min(max(a_depth + int(rng.integers(-30000, 30000)), 0), 0xFF_FFFF)
                 else:
                     word_depth = (a_depth + 0x30_0000) & 0xFF_FFFF
-                age = int(rng.choice([0, 1, 5, 62, 63]))
+                age = int(rng.choice(BLENDED_AGES if older == "blended" else OLDER_AGES))
                 history[row * TILE + target] = pack_history(int(rng.integers(200, 800)) * 0x100401,
                                                             4 if older == "blended" else 6, word_depth, age)
                 plans.append((tile, row * TILE + target, sources, older, spacing))
@@ -500,6 +505,10 @@
 BLEND_MEET_SIGNS = (1, 1, -1, -1)
 BLEND_BANKS = 16
 
+# Ages below 62, since older history arrives with confidence 0 and is
+# replaced rather than blended.
+BLEND_AGES = 62
+
 
 def booth_digits(weight):
     code = weight << 1
@@ -520,7 +529,7 @@
     return history, source
 
 
-def flat_tile(rng, tile, blends):
+def flat_tile(rng, tile, blends, planned):
     """Every pixel hit once, at its own place, mostly within the tolerance."""
     tolerance = BLEND_SET.tolerance
     words = []
@@ -539,9 +548,10 @@
             offset = int(rng.integers(0, tolerance + 1))
         word_depth = depth + (offset if rng.random() < 0.5 else -offset)
         history.append(pack_history(make_color(*(pair[0] for pair in pairs)), confidence, word_depth,
-                                    int(rng.integers(0, 64))))
+                                    int(rng.integers(0, BLEND_AGES))))
         words.append(pack_pixel(make_color(*(pair[1] for pair in pairs)), depth, int(rng.integers(0, 1024))))
         if confidence and offset <= tolerance:
+            planned.append((tile, address))
             bank = (x + 4 * y) % BLEND_BANKS
             for channel, (old, new) in enumerate(pairs):
                 if abs(new - old) >= 64:
@@ -578,7 +588,8 @@
         target = (address % TILE, address // TILE)
         depth = firsts.get(target, int(rng.integers(0, 1 << 24)))
         depth = min(max(depth + int(rng.integers(-BLEND_SET.tolerance, BLEND_SET.tolerance + 1)), 0), 0xFF_FFFF)
-        history.append(pack_history(random_color(rng), int(rng.integers(1, 16)), depth, int(rng.integers(0, 64))))
+        history.append(pack_history(random_color(rng), int(rng.integers(1, 16)), depth,
+                                    int(rng.integers(0, BLEND_AGES))))
     descriptor = Descriptor(tile, False, TILE, TILE, -16 if sign > 0 else 16, 0, 0, 0, sign * OVERLAP_TX, 0)
     return descriptor, words, history
 
@@ -601,9 +612,10 @@
     pix = []
     hist = []
     blends = {}
+    planned = []
     for tile in range(BLEND_FLAT_TILES + len(BLEND_MEET_SIGNS)):
         if tile < BLEND_FLAT_TILES:
-            descriptor, words, history = flat_tile(rng, tile, blends)
+            descriptor, words, history = flat_tile(rng, tile, blends, planned)
         else:
             descriptor, words, history = meet_tile(rng, tile, BLEND_MEET_SIGNS[tile - BLEND_FLAT_TILES])
         descriptors.append(descriptor)
@@ -623,6 +635,11 @@
     case.register_writes = frame_set_writes(BLEND_SET) + [(ADDR_CONTROL, CONTROL_COMMIT)]
     result = case.run(descriptors, pix, hist, {0: BLEND_SET}, trace=True)
 
+    # every blend counted above is one in the model
+    for tile, address in planned:
+        if result.tiles[tile].loaded[address][1] == 0:
+            raise AssertionError(f"blend: tile {tile} pixel {address} is counted as a blend on an empty history word")
+
     # in the meeting tiles every splat lands, and on a pixel that its partner also hits
     for tile in result.tiles[BLEND_FLAT_TILES:]:
         if tile.drops or any(len(splats) < 2 for splats in tile.trace.values()):
@@ -630,6 +647,115 @@
     return case
 
 
+# Stale history
+
+STALE_AGES = (60, 61, 62, 63)
+STALE_CONFIDENCES = (0, 1, 15)
+STALE_OUTCOMES = ("none", "inside", "outside", "two")
+STALE_SIGNS = (1, -1)
+STALE_MOVE = 0.25
+STALE_LEAST = 2
+
+
+def stale_tile(rng, tile, sign):
+    """History at the ages around the stale limit, hit in place, not at all,
+    or by its own splat and a neighbour's.
+
+    A splat of parallax 0 lands in place. One with the depth of a 1-pixel
+    parallax lands on the neighbour in the direction of tx, which then gets
+    two splats and leaves its own pixel unreached. No two neighbours move, so
+    every pixel gets zero, one or two splats. The word's depth is set inside
+    or outside the tolerance of the first splat that reaches it."""
+    tolerance = RESET_TOLERANCE
+    depths = np.zeros((TILE, TILE), dtype=np.int64)
+    moved = np.zeros((TILE, TILE), dtype=bool)
+    for y in range(TILE):
+        for x in range(TILE):
+            moved[y, x] = rng.random() < STALE_MOVE and not (x and moved[y, x - 1])
+            depths[y, x] = overlap_depth(1, rng) if moved[y, x] else int(rng.integers(0, 0x4_0000))
+
+    words = []
+    history = []
+    for y in range(TILE):
+        for x in range(TILE):
+            words.append(pack_pixel(random_color(rng), int(depths[y, x]), int(rng.integers(0, 1024))))
+            arrivals = [] if moved[y, x] else [x]
+            source = x - sign
+            if 0 <= source < TILE and moved[y, source]:
+                arrivals.insert(0 if sign > 0 else len(arrivals), source)
+            depth = int(rng.integers(0, 1 << 24))
+            if arrivals:
+                first = int(depths[y, arrivals[0]])
+                if rng.random() < 0.5:
+                    if rng.random() < 0.2:
+                        offset = int(rng.choice([0, tolerance]))
+                    else:
+                        offset = int(rng.integers(0, tolerance))
+                    depth = first + (offset if rng.random() < 0.5 else -offset)
+                else:
+                    offset = tolerance + 1 + int(rng.integers(0, 0x2_0000))
+                    depth = first - offset if first >= offset and rng.random() < 0.5 else first + offset
+                depth = min(max(depth, 0), 0xFF_FFFF)
+            age = int(rng.choice(STALE_AGES)) if rng.random() < 0.9 else int(rng.integers(0, 64))
+            confidence = int(rng.choice(STALE_CONFIDENCES)) if rng.random() < 0.9 else int(rng.integers(0, 16))
+            history.append(pack_history(random_color(rng), confidence, depth, age))
+    descriptor = Descriptor(tile, tile == len(STALE_SIGNS) - 1, TILE, TILE, 0, 0, 0, 0, sign * OVERLAP_TX, 0)
+    return descriptor, words, history
+
+
+def stale():
+    """History that arrives with age 60 to 63 at confidence 0, 1 and 15,
+    under splats inside and outside the tolerance, two splats or none."""
+    rng = np.random.default_rng(505)
+    case = Case("stale")
+    descriptors = []
+    pix = []
+    hist = []
+    arrived = []
+    for tile, sign in enumerate(STALE_SIGNS):
+        descriptor, words, history = stale_tile(rng, tile, sign)
+        descriptors.append(descriptor)
+        pix += [Beat(words[2 * k] | (words[2 * k + 1] << 64), k == 0, k == TILE_BEATS - 1)
+                for k in range(TILE_BEATS)]
+        hist += history_beats(history)
+        arrived.append([unpack_history(word) for word in history])
+    result = case.run(descriptors, pix, hist, trace=True)
+
+    # each age, confidence and outcome in both halves of a beat
+    seen = {}
+    for tile, words in zip(result.tiles, arrived):
+        number = tile.descriptor.tile
+        for address, (_, confidence, depth, age) in enumerate(words):
+            splats = tile.trace.get(address, [])
+            if len(splats) > 2:
+                raise AssertionError(f"stale: tile {number} pixel {address} gets {len(splats)} splats")
+            if not splats:
+                outcome = "none"
+            elif len(splats) == 2:
+                outcome = "two"
+            else:
+                outcome = "inside" if abs(splats[0][2] - depth) <= RESET_TOLERANCE else "outside"
+            key = (age, confidence, outcome, address % 2 == 1)
+            seen[key] = seen.get(key, 0) + 1
+
+            # loaded as empty and replaced by the first splat
+            stored = tile.loaded[address]
+            if age >= 62 and (stored[1] != 0 or stored[3] != AGE_MAX):
+                raise AssertionError(f"stale: tile {number} pixel {address} of age {age} is loaded "
+                                     f"with confidence {stored[1]} and age {stored[3]}")
+            if age >= 62 and splats and tile.words[address][1] != 1:
+                raise AssertionError(f"stale: tile {number} pixel {address} of age {age} leaves "
+                                     f"confidence {tile.words[address][1]} after a splat")
+    for age in STALE_AGES:
+        for confidence in STALE_CONFIDENCES:
+            for outcome in STALE_OUTCOMES:
+                for half in ("left", "right"):
+                    if seen.get((age, confidence, outcome, half == "right"), 0) < STALE_LEAST:
+                        raise AssertionError(f"stale: too few {half} words of age {age} and confidence "
+                                             f"{confidence} with outcome {outcome}")
+    return case
+
+
 # Short scene cases
 
 def scene_case(name, scene, motion, frames_in_case, warm_frames=1):
@@ -731,6 +857,7 @@
     "framing": framing,
     "fields": fields,
     "blend": blend_codes,
+    "stale": stale,
 }
 
 
--- a/tb/timewarp_tb.sv
+++ b/tb/timewarp_tb.sv
@@ -1071,7 +1071,7 @@
     case (test_name)
       "workload":   run_workload();
       "overlap":    run_chain("overlap", "blend");
-      "occlusion":  run_plain("occlusion");
+      "occlusion":  run_chain("occlusion", "stale");
       "edge":       run_plain("edge");
       "frames":     run_chain("frames", "framing", "fields");
       "queue":      run_queue();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -123,8 +123,11 @@
      - ``overlap``, ``blend``
      - a core reset and a restart between the cases; ``blend`` writes and
        commits its own weights and tolerance while the engine is halted
-   * - ``occlusion``, ``edge``
-     - the run's name
+   * - ``occlusion``
+     - ``occlusion``, ``stale``
+     - a core reset and a restart between the cases
+   * - ``edge``
+     - ``edge``
      - nothing
    * - ``frames``
      - ``frames``, ``framing``, ``fields``
@@ -183,9 +186,72 @@
 nearer (tiles 6 and 7), while resolve and the history load use the same bank
 ports, so a splat often waits at its bank while the next one arrives.
 
+The ``stale`` case is one frame of two tiles for the stale history rule of
+release 1.1 (interface specification, section "History in"). Nine history
+words in ten arrive with an age of 60, 61, 62 or 63, and nine in ten with a
+confidence of 0, 1 or 15. The rest take any age and confidence. As in
+``overlap``, tile 0 has tx = 2048 and tile 1 has tx = -2048, so a splat whose
+depth gives a parallax of 0 lands on its own pixel and one with a parallax
+of one pixel lands on its neighbour in the direction of tx. No two
+neighbours move. A pixel therefore gets no splat (its own splat moved away),
+one, or two (its own and the neighbour's). The moved splat is the nearer
+one, and it arrives first in tile 0 and second in tile 1. Each word's depth
+lies inside or outside the tolerance of the first splat that reaches it,
+with the reset tolerance of 0x01_0000. The generator checks that every age
+from 60 to 63, at every one of the three confidences, meets each outcome (no
+splat, one inside the tolerance, one outside, two splats) at least twice in
+each half of a beat. It also checks that every word arriving with age 62 or
+63 is loaded with confidence 0 and age 63 and that a splat on it leaves
+confidence 1. Under the release 1.0 rule 217 of the case's 1,024 ``m_warp``
+beats and 357 of its ``m_hist`` beats would differ.
+
+Sign-off allows twelve runs and release 1.0 already has twelve, so
+``stale`` is played in the ``occlusion`` run after a core reset and a
+restart, in the way ``overlap`` plays ``blend``. The other way to make room
+was to merge the two ``stalls`` runs into one run that plays both seeds. We
+did not do that because the seed also sets the phase of ``clk_ring`` and the
+number of filler beats, which are fixed at power-up, so a merged run would
+repeat neither of the old runs. With the chain, every run of release 1.0
+keeps its own stimulus, and ``occlusion`` still starts from power-up. Both
+cases use the reset set. The twelve runs take about 5 s together.
+
 Playing the ``reset`` case twice gives two frames in a row from one case,
 since the outputs of a frame depend only on its own inputs.
 
+Cases under the stale history rule
+----------------------------------
+
+The copy of release 1.1 writes its cases again from the patched model.
+Three cases of release 1.0 hold history that arrives with age 62 or 63 at a
+nonzero confidence, and the generator was changed so that they keep what
+they were built to cover:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 14 86
+
+   * - case
+     - change
+   * - ``overlap``
+     - The words that the "blended" pairs must blend draw their age from 0,
+       1, 5, 60 and 61 instead of 0, 1, 5, 62 and 63. Without this the
+       generator's own check fails (``overlap: blended case on an empty
+       history word``). The "replaced" and "occluded" pairs keep ages 62
+       and 63.
+   * - ``blend``
+     - History ages in all eight tiles are drawn from 0 to 61, so that every
+       pixel counted towards a weight code's blends blends. With ages up to
+       63, 125 of the 3,744 counted pixels would arrive stale and be
+       replaced, and the count would not notice. A new check after the
+       model run fails when a counted pixel meets a word of confidence 0.
+       The random draws are the same as before, so only the ages and the
+       outputs of the pixels that no splat reaches change.
+   * - ``fields``
+     - Unchanged. Its history words are random 64-bit values, so some of
+       them are now stale, and its expected outputs follow the new rule.
+
+Every other case is written exactly as in release 1.0.
+
 Checks outside the case
 -----------------------
 
@@ -219,6 +285,9 @@
 A core reset keeps the committed set, so a case that commits its own set
 (``blend``) must come last in a run that plays several cases.
 
+A word that must blend has to arrive with an age below 62, since older
+history is stored with confidence 0 from release 1.1.
+
 What the bench cannot see
 -------------------------
 
@@ -320,6 +389,86 @@
 with at least 2 cycles left between the last service and the next splat,
 and fails only the workload's throughput target.
 
+Mutants of the stale history lines
+----------------------------------
+
+``tests/stale_mutants.py`` checks that the bench sees every mutant of the
+lines that release 1.1 adds to ``tile_mover.sv``. It runs from the project's
+root on the copy that ``make eco-src`` writes:
+
+.. code-block:: sh
+
+   python3 build/eco/src/tests/stale_mutants.py --work build/eco/stale_mutants
+
+The script compares the copy's ``tile_mover.sv`` with the frozen one and
+makes each mutant of the added lines in the way sign-off's mutation check
+draws them. Every bit of an operator's result is inverted, stuck at 0 and
+stuck at 1, and every bit of a constant is inverted. For each mutant it
+builds the bench with Verilator on four threads and plays every run of the
+copy's ``design.json``, four at a time. It fails when release 1.1 fails a
+run, when a mutant or the frozen ``tile_mover.sv`` passes every run, or when
+an added line is neither a mutant site nor one of the declarations and
+wiring lines that it lists. A line that the frozen file holds with other
+spacing has only moved and is left out. Each mutant takes 11 to 13 s, and
+the whole script 25 to 30 minutes.
+
+.. list-table:: Mutants of release 1.1's ``tile_mover.sv``, both halves of the beat
+   :header-rows: 1
+   :widths: 46 22 16 16
+
+   * - site
+     - kind
+     - mutants
+     - caught
+   * - ``&age_left``, ``&age_right`` in the stored age
+     - operator, 1 bit
+     - 6
+     - 6
+   * - ``age_left + 6'd1``, ``age_right + 6'd1``
+     - operator, 6 bits
+     - 36
+     - 36
+   * - the stored age's select
+     - operator, 6 bits
+     - 36
+     - 36
+   * - ``6'd1``
+     - constant
+     - 12
+     - 12
+   * - ``&stored_age_left``, ``&stored_age_right`` (stale flags)
+     - operator, 1 bit
+     - 6
+     - 6
+   * - the confidence select
+     - operator, 4 bits
+     - 24
+     - 24
+   * - ``4'd0``
+     - constant
+     - 8
+     - 8
+
+Every one of the 128 mutants fails the ``occlusion`` run, and 28 of them
+fail first in its ``stale`` case. Fourteen stale flag and confidence select
+mutants fail only three runs (``overlap``, ``occlusion`` and ``frames``),
+which are the runs whose cases hold history that arrives with age 62 or 63
+at a nonzero confidence. The frozen ``tile_mover.sv`` fails the same three
+runs, in ``occlusion`` with
+
+.. code-block:: text
+
+   ERROR:  14725.50 ns [stale: drain] m_hist beat 0 (tile 0 beat 0): got last 0 user 1 data fe57c1d3d34903380004e41c5ea827ea, expected last 0 user 1 data fe57c1d0134903380004e41c5ea827ea
+
+where the right word of the first beat, which no splat reaches, leaves with
+age 63 and confidence 15 instead of 0.
+
+As a bad input the script was given a copy whose ``design.json`` holds only
+the ``edge`` run, whose case has no history that arrives with age 62 or 63
+at a nonzero confidence. It reported 60 of the 128 mutants as survivors (6
+of them on the stale flag and confidence lines) and the frozen
+``tile_mover.sv`` as passing every run, and exited with status 1.
+
 Failing on a bad input
 ----------------------
 
--- /dev/null
+++ b/tests/stale_mutants.py
@@ -0,0 +1,216 @@
+#!/usr/bin/env python3
+"""Mutants of the stale history lines of tile_mover against every bench run of the release 1.1 copy."""
+
+import argparse
+import difflib
+import json
+import re
+import shutil
+import subprocess
+import sys
+from concurrent.futures import ThreadPoolExecutor
+from pathlib import Path
+
+MODULE = "tile_mover.sv"
+RUN_SECONDS = 120
+
+# Sites of the lines that release 1.1 adds to tile_mover: the line, a
+# fragment of it, the fragment's width and its kind. An operator is inverted,
+# stuck at 0 and stuck at 1 in each bit of its result, and a constant has
+# each bit inverted, as sign-off's mutation check draws them. Lines are
+# compared with their spaces collapsed.
+SITES = []
+for side, confidence in (("left", "head[33:30]"), ("right", "head[97:94]")):
+    age = f"age_{side}"
+    stored = f"assign stored_{age} = (&{age}) ? {age} : {age} + 6'd1;"
+    select = f"stale_{side} ? 4'd0 : {confidence}"
+    SITES += [
+        (stored, f"&{age}", 1, "operator"),
+        (stored, f"{age} + 6'd1", 6, "operator"),
+        (stored, f"(&{age}) ? {age} : {age} + 6'd1", 6, "operator"),
+        (stored, "6'd1", 6, "constant"),
+        (f"assign stale_{side} = &stored_{age};", f"&stored_{age}", 1, "operator"),
+        (f"assign confidence_{side} = {select};", select, 4, "operator"),
+        (f"assign confidence_{side} = {select};", "4'd0", 4, "constant"),
+    ]
+
+# Added lines that declare or route bits, with no operator or constant
+KEPT = [
+    "logic [5:0] stored_age_left;",
+    "logic [5:0] stored_age_right;",
+    "logic stale_left;",
+    "logic stale_right;",
+    "logic [3:0] confidence_left;",
+    "logic [3:0] confidence_right;",
+    "assign load_data = {stored_age_right,",
+    "head[121:98],",
+    "confidence_right,",
+    "head[93:64],",
+    "stored_age_left,",
+    "head[57:34],",
+    "confidence_left,",
+    "head[29:0]};",
+]
+
+
+def fail(message):
+    print(f"stale_mutants: {message}")
+    sys.exit(1)
+
+
+def collapse(line):
+    return " ".join(line.split())
+
+
+def added_lines(frozen, patched):
+    """Code lines of the patched file that the frozen file does not have.
+
+    A line that the frozen file holds with other spacing has only moved, so
+    the mutants of release 1.0 cover it."""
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
+    """Each mutant as its name and the whole mutated file."""
+    lines = patched.splitlines(keepends=True)
+    touched = set()
+    result = []
+    for line_text, fragment, width, kind in SITES:
+        places = [index for index, line in enumerate(lines) if collapse(line) == line_text]
+        if len(places) != 1 or line_text not in added:
+            fail(f"the site line '{line_text}' is not exactly one added line of the patched {MODULE}")
+        index = places[0]
+        if lines[index].count(fragment) != 1:
+            fail(f"'{fragment}' is not exactly once in '{line_text}'")
+        touched.add(line_text)
+        changes = []
+        for bit in range(width):
+            mask = f"{width}'b{1 << bit:0{width}b}"
+            keep = f"{width}'b{((1 << width) - 1) ^ (1 << bit):0{width}b}"
+            if kind == "operator":
+                changes += [(f"bit {bit} inverted", f"(({fragment}) ^ {mask})"),
+                            (f"bit {bit} stuck at 0", f"(({fragment}) & {keep})"),
+                            (f"bit {bit} stuck at 1", f"(({fragment}) | {mask})")]
+            else:
+                value = constant_value(fragment) ^ (1 << bit)
+                changes.append((f"bit {bit} inverted", f"{width}'d{value}"))
+        for change, replacement in changes:
+            mutated = list(lines)
+            mutated[index] = lines[index].replace(fragment, replacement)
+            result.append((f"line {index + 1} '{fragment}' {change}", "".join(mutated)))
+    for line in added:
+        if line not in touched and line not in KEPT:
+            fail(f"the added line '{line}' has no mutant")
+    return result
+
+
+def build(work, design, copy, module_text, threads):
+    """Bench with the given tile_mover, in one object folder kept between builds."""
+    source = work / "src" / MODULE
+    source.parent.mkdir(parents=True, exist_ok=True)
+    source.write_text(module_text)
+    files = [str(source) if Path(name).name == MODULE else name for name in design["files"]]
+    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps", "-j", str(threads),
+               "--top-module", design["bench"]["top"], "-Mdir", str(work / "obj"), "-o", "bench",
+               *design["bench"]["files"], *files, str(copy / "sim" / "ICGx2_ASAP7_75t_SL.sv")]
+    log = work / "build.log"
+    with log.open("w") as output:
+        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
+    if result.returncode != 0:
+        fail(f"the bench does not build, see {log}")
+    return work / "obj" / "bench"
+
+
+def play(bench, plusargs, period, log):
+    """A run's verdict: passed, or the reason it failed."""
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
+def run_all(bench, design, work, threads):
+    period = design["clocks"][0]["period_ns"]
+    runs = design["bench"]["plusargs"]
+    logs = [work / f"run.{index:02d}.log" for index in range(len(runs))]
+    with ThreadPoolExecutor(max_workers=threads) as pool:
+        verdicts = list(pool.map(lambda item: play(bench, item[0], period, item[1]), zip(runs, logs)))
+    return list(zip(runs, verdicts))
+
+
+def run_name(plusargs):
+    return ",".join(item.lstrip("+") for item in plusargs.split() if not item.startswith("+cases="))
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--copy", type=Path, default=Path("build/eco/src"), help="the release 1.1 copy")
+    parser.add_argument("--frozen", type=Path, default=Path("rtl"), help="the release 1.0 RTL")
+    parser.add_argument("--work", type=Path, required=True, help="build and log folder, cleared first")
+    parser.add_argument("-j", "--threads", type=int, default=4)
+    arguments = parser.parse_args()
+
+    design = json.loads((arguments.copy / "design.json").read_text())
+    if not design["bench"]["plusargs"]:
+        fail("the copy's design.json has no bench run")
+    patched = (arguments.copy / "rtl" / MODULE).read_text()
+    frozen = (arguments.frozen / MODULE).read_text()
+    added = added_lines(frozen, patched)
+    if not added:
+        fail(f"the copy's {MODULE} adds no line to the frozen one")
+    variants = [("release 1.1", patched), ("release 1.0", frozen)] + mutants(patched, added)
+    shutil.rmtree(arguments.work, ignore_errors=True)
+    arguments.work.mkdir(parents=True)
+
+    # Release 1.1 must pass every run, release 1.0 and each mutant must fail one.
+    survivors = []
+    for number, (name, text) in enumerate(variants):
+        folder = arguments.work / f"variant.{number:03d}"
+        folder.mkdir()
+        bench = build(arguments.work, design, arguments.copy, text, arguments.threads)
+        verdicts = run_all(bench, design, folder, arguments.threads)
+        failed = [(run_name(plusargs), verdict) for plusargs, verdict in verdicts if verdict]
+        if number == 0:
+            for run, verdict in failed:
+                print(f"FAIL {name}: {run}: {verdict}", flush=True)
+            if failed:
+                fail(f"{len(failed)} runs fail on release 1.1 without a mutant")
+            print(f"PASS {name}: all {len(verdicts)} runs pass", flush=True)
+        elif number == 1 and failed:
+            for run, verdict in failed:
+                print(f"CAUGHT {name}: {run}: {verdict}", flush=True)
+        elif failed:
+            runs = " ".join(run for run, _ in failed)
+            print(f"CAUGHT {name}: fails {runs}; first: {failed[0][1]}", flush=True)
+        else:
+            print(f"SURVIVED {name}: all {len(verdicts)} runs pass", flush=True)
+            survivors.append(name)
+    caught = len(variants) - 2 - len([name for name in survivors if name != "release 1.0"])
+    release = "passes every run" if "release 1.0" in survivors else "fails"
+    print(f"stale_mutants: {caught} of {len(variants) - 2} mutants caught, release 1.0 {release}")
+    return 1 if survivors else 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
