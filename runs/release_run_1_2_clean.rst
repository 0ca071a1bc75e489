Flow run 13: the release run of 1.2 from an empty build folder
==============================================================

Flow run 13 is one ``make release-1.2`` in a clean clone of commit 77e272f
whose build folder began empty. It built release 1.0 to GDS, applied the
release 1.1 ECO to that routed database and the release 1.2 ECO to 1.1's,
signed off each release, and ran the metal-only trial. Every figure below
comes from this run unless it says otherwise.

The clone stood outside the project's working checkout, with no locked
copy of the limits beside it, so sign-off's ``lock`` check was not
applicable in each of its runs. ``signoff lock`` and ``signoff run
signoff/timewarp_spares.toml --only lock`` in the working checkout, whose
locked files are those of 77e272f, passed (``0 of 1 locked files are
missing or changed``).

Order and times
---------------

``eco/spares/release.sh`` runs the three layouts as one chain and starts
each sign-off run as soon as its layout exists, beside the chain at a
lower priority, with the thread counts pinned as in every other run. Times
are wall-clock seconds on this machine with the other jobs of the run
beside each step.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - step
     - seconds
     - result
   * - platform copy
     - 5
     - PASS
   * - synthesis of the 1.1 and 1.2 sources, for equivalence
     - 171, 172
     - PASS (beside gds-1.0)
   * - gds-1.0 (``make gds``: synthesis to GDS)
     - 8,614
     - PASS
   * - gds-1.1 (``make eco-gds``)
     - 1,840
     - PASS
   * - gds-1.2 (``make spares-gds``)
     - 1,665
     - PASS
   * - release-1.0 (``make signoff``: sign-off run and every own step)
     - 5,628
     - PASS: ``SIGNOFF PASS timewarp: 28 passed; not applicable: lock,
       frozen, antenna, rebuilt, levels, faults``; 22 of 22 steps
   * - release-1.1-bars (``signoff run signoff/timewarp_eco.toml
       --release``)
     - 1,774
     - PASS: ``SIGNOFF PASS timewarp_eco: 29 passed; not applicable:
       lock, antenna, rebuilt, levels, faults``; ``record`` 16 of 16
       figures equal to flow run 11's rows
   * - release-1.2 (``make spares-signoff``: sign-off run and every own
       step)
     - 4,226
     - FAIL as counted by the step runner, which wants SIGNOFF PASS:
       ``SIGNOFF OPEN timewarp_spares (not signed off): 28 passed; open:
       frozen; not applicable: lock, antenna, rebuilt, levels, faults``;
       every own step passes (24 of the runner's 25 steps pass, the 25th
       being the sign-off run itself)
   * - release-1.2-bars (``signoff run signoff/timewarp_spares.toml
       --release``)
     - 1,889
     - FAIL: ``SIGNOFF FAIL timewarp_spares (not signed off): 28 passed;
       failed: frozen; not applicable: lock, antenna, rebuilt, levels,
       faults``; ``record`` 16 of 16 figures equal to flow run 12's rows
   * - metal-only trial (``make metal-signoff``)
     - 2,449
     - ``SIGNOFF OPEN timewarp_metal (not signed off): 27 passed; open:
       goals; not applicable: lock, antenna, rebuilt, levels, faults,
       record``; base layers kept, the two ``tool:`` rows of the goals as
       in flow run 12

The run ended at 11:33 UTC, 4 hours 36 minutes after it began; it
counted 8 passed, 2 failed (release-1.2 and release-1.2-bars, both on the
``clock_tree`` item). Its result lines, without the log tails that it
prints after each failed step:

::

    PASS platform (5 s)
    PASS synth-1.1 (171 s)
    PASS synth-1.2 (172 s)
    PASS gds-1.0 (8614 s)
    PASS gds-1.1 (1840 s)
    PASS gds-1.2 (1665 s)
    PASS release-1.1-bars (1774 s)
    FAIL release-1.2-bars (1889 s)
    PASS release-1.0 (5628 s)
    FAIL release-1.2 (4226 s)
    trial metal-signoff: not signed off (2449 s), see build/signoff/release_1_2/metal-trial.log
    release run 1.2: 8 passed, 2 failed

Release 1.0 signed off again from an empty build folder, and release 1.1
passed with the release bars against its recorded figures. Release 1.2
reached SIGNOFF OPEN with the one ``tool:`` row of ``frozen``'s
``clock_tree`` item (signoff/pending), and its ``--release`` run, which
takes no pending row, failed on that item alone. Release 1.2 is therefore
not signed off. The ``--release`` run of release 1.2 is the ``tool:``
row's consequence, not a further miss: every other check passed, ``record``
among them.

The make of release 1.1's own steps (``make eco-signoff``, its own
sign-off run beside them) was not part of the run: its ``--release`` run
is its whole sign-off run with the release bars. Once the run had ended,
``make eco-signoff`` ran on the same build at the same commit, a second
command and so outside the release run (3970 s): ``SIGNOFF PASS
timewarp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels,
faults``, every own step passing (14 of 14 in its count, the sign-off run among them).

Against flow runs 11 and 12
---------------------------

``eco/spares/same_layout.py`` compared the final layouts of this build with
those of flow runs 11 (releases 1.0 and 1.1) and 12 (release 1.2 and the
trial), GDS record by record with the dates left out and DEF line by line
with comments left out:

::

    SAME flow/final.gds: 17534262 records, dates left out
    SAME flow/final.def: 2834788 lines, comments left out
    SAME eco/flow/final.gds: 17536938 records, dates left out
    SAME eco/flow/final.def: 2835176 lines, comments left out
    SAME spares/flow/final.gds: 17599280 records, dates left out
    SAME spares/flow/final.def: 2845360 lines, comments left out
    SAME metal/flow/final.gds: 17599282 records, dates left out
    SAME metal/flow/final.def: 2845360 lines, comments left out
    LAYOUTS SAME

So this build repeats runs 11 and 12 exactly; the mirrored inverter that
parted two earlier rebuilds of release 1.0 (runs/rebuild_repeatability.rst)
did not come back. ``eco/spares/release_figures.py`` compared every figure
of each sign-off report with flow run 11's (``full``, ``eco_release``) and
flow run 12's (``spares_record``, the recording run of 1.2, and
``metal_open``, the trial's second run); lines of checks whose state is the
same are left out here:

::

    == full (new) against full (old)
    verdict: new PASS, old PASS
      check lock           new n/a      old pass       <- differs
      90 figures equal, run times not compared: rtl_simulation_s
      0 figures differ, 1 check states differ
    == eco_release (new) against eco_release (old)
    verdict: new PASS, old PASS
      check lock           new n/a      old pass       <- differs
      95 figures equal, run times not compared: rtl_simulation_s
      0 figures differ, 1 check states differ
    == spares_full (new) against spares_record (old)
    verdict: new OPEN, old OPEN
      check frozen         new open     old open
      check lock           new n/a      old pass       <- differs
      check record         new pass     old n/a        <- differs
      95 figures equal, run times not compared: rtl_simulation_s
      0 figures differ, 2 check states differ
    == spares_release (new) against spares_record (old)
    verdict: new FAIL, old OPEN
      verdicts differ
      check frozen         new fail     old open       <- differs
      check lock           new n/a      old pass       <- differs
      check record         new pass     old n/a        <- differs
      95 figures equal, run times not compared: rtl_simulation_s
      0 figures differ, 3 check states differ
    == metal_full (new) against metal_open (old)
    verdict: new OPEN, old OPEN
      check goals          new open     old open
      check lock           new n/a      old pass       <- differs
      check record         new n/a      old pass       <- differs
      95 figures equal, run times not compared: rtl_simulation_s
      0 figures differ, 2 check states differ
    REPORTS DIFFER

The check states that differ are ``lock`` (not applicable here, see
above), ``record`` (not applicable in a recording run: flow run 12's
recording run of 1.2, and this run's trial, since ``make metal-signoff``
records by default; the trial rewrote its rows of runs/signoff.csv with the
same values, and the clone's tree stayed clean) and ``frozen`` under
``--release`` (failed, where the pending row makes it open in a plain run).
The header of ``eco/spares/release.sh`` said that nothing in the run
rewrites runs/signoff.csv; that comment was corrected after the run, with
no change to the script's commands. The own steps' reports of release 1.2 are
the same files as flow run 12's but for the run times in the rule and spare
check reports; release 1.0's differ from flow run 11's in run times only.

Compared with the README
------------------------

Every figure of the README's table comes from flow runs 10, 11 and 12, and
flow run 10's sign-off figures equal flow run 11's (runs/release_run_1_1.rst).
Read from this run:

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - README row
     - README (1.0 / 1.1 / 1.2)
     - this run
   * - sustained throughput
     - 1.8346 in each
     - ``bench_sustained_pixels_per_clock`` 1.8346 in each report
   * - bench, gatesim, coverage, mutants
     - 16 of 16, 24 of 24, 99.8% and 99.4%, 28 of 30 and 17 of 20
     - the same items and figures in each report
   * - mutants of the revision value
     - 97 of 97
     - ``spares-mutants`` PASS
   * - buffer hand-over on the 1.2 copy
     - 12 of 12
     - ``spares-bench-order`` PASS
   * - ECO against the previous release
     - 1.1: 18 added, 38 rerouted; 1.2: 1,141 added, 320 rerouted,
       ``clock_tree`` open
     - ``cells_added`` 18 and 1141, ``nets_rerouted`` 38 and 320,
       0 moved, resized or removed; ``clock_tree`` fails on the 120 spare
       registers
   * - setup at SS, hold
     - +6.7 ps, +10.3 ps in each
     - ``setup_slack_ns`` 0.006704 (1.0, 1.1) and 0.006749 (1.2);
       ``hold_slack_ns`` 0.010335 and 0.010308
   * - extracted parasitics
     - 0 of 100,254 / 100,272 / 100,373
     - the same counts
   * - clock insertion, macro leads, SLVT share
     - 332.8 ps, 113.0 ps; 41.5 to 58.0 ps; 12.9% / 12.9% / 12.7%
     - check_clock.rpt of 1.0 and 1.2, the same files as runs 11 and 12
       (``slvt_share_pct`` 12.87 and 12.71)
   * - clock-pin slew, port skew
     - 54.6 / 54.7 / 54.7 ps, 31.0 ps
     - sign-off clocks, figures equal to runs 11 and 12
   * - scan enable
     - +4,358.7 ps (1.0, 1.1), +4,363.7 ps (1.2); hold +108.0 / +104.2 ps
       at FF
     - check_scan_enable reports of 1.0 and 1.2, the same files
   * - timing comparison
     - 0 of 60 paths apart (1.0, 1.2)
     - compare.rpt of 1.0 and 1.2: 60 paths, 0 apart
   * - size
     - 87,848 / 87,893 / 87,881 synthesized
     - ``synth_cells`` equal in each report
   * - IR drop, power at TT and SS
     - 1.18%, 1.23%; 108.9 mW; 106.0 mW
     - equal figures; ``power-ss`` 105.95 mW (1.0) and 105.97 mW
       (1.2)
   * - hand-off views
     - 73 checks pass in each
     - ``check-views`` and ``spares-check-views`` PASS, their bad views
       fail
   * - spare check
     - 21.96 um farthest cell
     - check_spares.rpt, the same but for its run time

What was not run or not met
---------------------------

- Release 1.2 is not signed off: ``frozen``'s ``clock_tree`` item counts
  the 120 spare registers with tied clocks (``tool:`` row, tried again with
  signoff 1.6d in this session, smallest case failing as before).
- The metal-only trial's goals count its two tie cells as one added and
  one removed (two ``tool:`` rows, tried again in this session).
- ``lock`` was not applicable inside the clone (see above).
- Release 1.1's own steps were not part of the run; ``make eco-signoff``
  ran them on the same build after it (see above).
