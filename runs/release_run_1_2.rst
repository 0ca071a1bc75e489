Flow run 12: release 1.2 and the metal-only trial
=================================================

Flow run 12 applied the release 1.2 ECO to flow run 11's build (release 1.0
at b081a60, release 1.1 at 22abb8a, both signed off there) with the scripts
of commit 4192abb, and then ran the metal-only trial on its final database.
It is not the release run that the release asks for, one ``make
release-1.2`` from a clean checkout with an empty build folder: that is
flow run 13 (runs/release_run_1_2_clean.rst), which repeated this run's
layouts and figures. Every figure below comes from this run.

Steps
-----

``make spares-gds`` placed, patched, routed and finished the ECO (19.6
minutes, 8 threads), and ``eco/spares/run_signoff.sh`` ran the whole
sign-off beside the own steps. Two own steps failed on the spare registers
at first and were mended in the checks, not in the design, and run again:

- ``spares-check-scan-enable`` took the 120 spare SE pins, tied low, as
  untimed. The check now counts SE pins that only tie cells drive apart
  (``se_pins_tied 120``) and passes: 15,195 of 15,195 pins timed, +4,363.7
  ps at SS, hold +173.4 ps at SS and +104.2 ps at FF.
- ``spares-check-views`` failed its ``check_setup clean`` item in every
  hand-off SDC on the 120 unclocked spare clock pins. The item now allows
  unclocked pins where every one is a spare register's clock pin on a tie
  cell, and says how many.

``spares-check-unclocked-bad`` failed at first through a fault of its own
make rule (a negated command list), fixed and passed. The own steps added
during the run (``spares-check-clock-tree`` and its bad twin) were run
alone.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - result
   * - rule check, and its planted violations
     - RULES PASS, 0 on reserved M7 tracks; the bad copy fails each rule
   * - check-clock
     - insertion 332.8 ps (clk_core), 113.0 ps (clk_ring), macro leads
       41.5 to 58.0 ps, SLVT 12.71%, 120 tied clock pins counted apart
   * - check-floorplan
     - pass; 15,118 SDFH with SE from scan_en, 120 spare SDFH with every
       input tied
   * - check-spares, and its floating input and missing cluster
     - SPARES PASS: 1,040 of 1,040 spares, 40 clusters, 0 untied of 2,600
       inputs, farthest cell 21.96 um, 0 padding faults, 0 M7 shapes on
       80 routed tie nets; both bad copies fail
   * - check-unclocked in func and shift, and its cut clock
     - 120 unclocked pins, all spare clock pins; the cut clock fails
   * - check-clock-tree against release 1.1, and its moved buffer
     - 1,633 clock nets, 2,148 tree cells and 15,134 sinks, all equal; the
       moved buffer fails
   * - timing on extracted parasitics, and its unwired net
     - setup +6.7 ps (SS), +170.9 ps (FF); hold +32.9 ps (SS), +10.3 ps
       (FF); the unwired net fails
   * - scan-sim, fourstate
     - pass
   * - mutants of the revision value
     - 97 of 97 caught
   * - buffer hand-over check on the 1.2 copy
     - 12 of 12 runs pass
   * - hand-off and its bad views
     - 73 checks pass on the views, with 21,784 unconstrained shift
       endpoints behind the gates as in release 1.1; the bad views fail
   * - timing comparison with sign-off
     - 60 paths compared, none apart by more than 2 ps
   * - power at SS
     - 106.0 mW, 77.5 mW of it in the macros (estimate), 4.6 mW leakage

Sign-off
--------

The recording run, ``signoff run signoff/timewarp_spares.toml --record``,
ended ``SIGNOFF OPEN timewarp_spares (not signed off): 28 passed; open:
frozen``. Its one failing item is ``frozen``'s ``clock_tree``:

::

    fail clock_tree: 120 changes: spare_c00_SDFHx1_0 (added), spare_c00_SDFHx1_1 (added), ... and 115 more

The smallest case, release 1.1's routed database with one spare SDFH whose
every input is on one TIELO cell, fails the same way with ``1 changes:
spare_case_SDFHx1 (added)``. The plan keeps spare clocks tied, so the item
is a ``tool:`` row in signoff/pending. Goals: 1,141 cells added (1,189
placed; the 48 tie cells without connections are not counted), 0 moved,
resized or removed, 320 nets rerouted, within 1,189 and 340. Sign-off's
constrained check passes, so it does not take the tied spare clock pins as
unclocked.

Metal-only trial
----------------

``make metal-change`` on ``build/spares/flow/final.odb`` (with fill) found
the OR gate of bit 0 from the D pin of ``response_shift[8]``, moved
``revision_net_value_0`` from ``revision_low_0`` to ``revision_high_0``,
and routed that net alone:

::

    revision_bit 0
    old_driver revision_low_0 TIELOx1_ASAP7_75t_L
    new_driver revision_high_0 TIEHIx1_ASAP7_75t_L
    cells_changed 0
    nets_rerouted 1 revision_net_value_0
    router_drc_markers 0
    changed_net_M7_shapes 0

The rule check passed (0 on reserved M7 tracks), timing on the extracted
parasitics of the changed layout equals release 1.2's (setup +6.7 ps at SS,
hold +10.3 ps at FF), and its copy's function checks passed with ``ID``
expected as 0x5457_0103. Sign-off of the trial, ``signoff run
signoff/timewarp_metal.toml --record``, passed 28 checks, ``frozen`` among
them with all 10 items (``base_layers`` kept: the same cells, fill too, in
the same places) and equivalence with the 0x5457_0103 RTL, but failed
``goals``:

::

    fail cells_added: 1 (at most 0)
    fail cells_removed: 1 (at most 0)

The count leaves out cells without connections: the TIEHI that now drives
the net counts as added and the TIELO that no longer does as removed,
although both stand where they stood. Both items are ``tool:`` rows in
signoff/pending. Run again with them, without recording, the trial ended
``SIGNOFF OPEN timewarp_metal (not signed off): 29 passed; open: goals``,
``record`` passing against the figures the first run wrote. The trial did
not reach SIGNOFF PASS.

Compared with the README
------------------------

Each release 1.2 figure of the README's table was read from this run:

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - README row
     - README
     - this run
   * - sustained throughput
     - 1.8346
     - ``bench_sustained_pixels_per_clock`` 1.8346
   * - ECO against release 1.1
     - 1,141 added, 320 rerouted
     - goals ``cells_added`` 1141, ``nets_rerouted`` 320
   * - setup at SS, hold
     - +6.7 ps, +10.3 ps
     - ``setup_slack_ns`` 0.006749, ``hold_slack_ns`` 0.010308
   * - extracted parasitics
     - 0 of 100,373
     - parasitics SS, TT, FF: 0 of 100373 loaded nets
   * - clock insertion, macro leads
     - 332.8 ps, 113.0 ps; 41.5 to 58.0 ps
     - check_clock.rpt
   * - clock-pin slew, port skew
     - 54.7 ps, 31.0 ps
     - ``clock_slew_ps`` 54.70, ``port_skew_ns`` 0.031017
   * - SLVT share
     - 12.7%
     - ``slvt_share_pct 12.71``
   * - scan enable
     - +4,363.7 ps; hold +173.4 ps SS, +104.2 ps FF
     - check_scan_enable.rpt and its fast twin
   * - timing comparison
     - 0 of 60 paths apart
     - compare.rpt
   * - size
     - 87,881 synthesized; 104,937 routed instances
     - ``synth_cells`` 87881; finish summary, instances 104937
   * - IR drop
     - 1.18%, 1.23%
     - ir: VDD 1.1826%, VSS 1.2286%
   * - power at TT and SS
     - 108.9 mW, 106.0 mW
     - ``power_mw`` 108.86 and 105.97
   * - hand-off views
     - 73 checks pass
     - 45 + 4 + 6 x 4 items of check-views
   * - spare check
     - 21.96 um farthest cell
     - check_spares.rpt
