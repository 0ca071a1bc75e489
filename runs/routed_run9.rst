Flow run 9: the first release layout
====================================

Flow run 9 was the first layout of release 1.0, which flow run 10 replaced
(runs/release_run.rst). Its build folder began empty at
commit 81a22ee, where synthesis to detailed placement ran. The clock tree,
global route and everything after it ran at da5d069 (flow run 8), and the
trunk stage and everything after it at cca58ca, which adds the trunk
search's rule against reversing a step. The stamps of the earlier stages,
which hold the content of every input, were unchanged at each step, and
the placed database is the same file as flow run 7's, which was built at
81a22ee alone. ``make signoff`` ran the whole chain with
``SIGNOFF_RECORD=--record``, which wrote runs/signoff.csv. The release
commit adds the pending row of the one open check and that file, and its
``make signoff`` on the same build folder redid no flow stage.

Stage figures
-------------

Setup is at SS with ``scan_en`` low and hold at SS and FF, in the flow's own
view at the end of each stage.

.. list-table::
   :header-rows: 1

   * - stage
     - run 9
   * - detailed placement: instances, setup
     - 89,154, +26 ps
   * - clock tree: far flops moved, leaves upsized, setup, hold SS / FF
     - 16, 4, -11 ps, +26 / +9 ps
   * - global route: instances, hold buffers, setup
     - 104,328, 5,056, +8 ps
   * - trunk stage: nets wired, stacks, V6 pairs one track apart
     - 521 of 521, 2,171 of 2,171, 0
   * - detailed route: violations after iteration 0, markers at the end
     - 38,295, 0 (49 iterations)
   * - ECO: setup before and after, cells swapped, nets changed
     - -26.5 / +5.5 ps, 6, 0
   * - finish: setup, hold SS / FF
     - +5 ps, +13 / +1 ps

The trunk stage's report:

::

    via stacks: 2171 of 2171 pins
    M6 and M7 wiring: 521 of 521 nets, 64234764 nodes searched
    V6 cuts of one net one track apart: 0
    trunk wire by layer: M2 60.7 um, M3 43.2 um, M4 142.7 um, M5 130.7 um, M6 7335.2 um, M7 5120.6 um

Sign-off
--------

The whole ``signoff run`` of the chain passed 27 checks and failed routing
on one marker, which had no pending row yet:

::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  routing      4 of 5 items passed
            fail rules/Corner_Spacing/M6: 1 ... clknet_3_3_0_gen_pair[2].u_pair/gen_slot[0].slot_clk at 59.428 97.264 um
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL timewarp (not signed off): 27 passed; failed: routing

The worst figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
   * - setup, func SS
     - +5.5 ps, ``gen_pipe[1].u_rmw/r_valid`` to bank 9's ``addr_in[0]``
   * - hold, FF, both modes
     - +1.4 ps, ``u_tile_ctrl.weight[46]`` to a scan input of
       ``gen_pair[3].u_pair``
   * - clock-pin slew at TT
     - 48.3 ps (run 6: 66.0 ps)
   * - signal slew at SS
     - 317.6 ps at ``fanout_buffer_650/A`` against 320 ps
   * - port register skew, clk_core at SS
     - 31.4 ps
   * - IR drop, VDD and VSS
     - 1.18% and 1.23%
   * - power, workload at TT
     - 108.9 mW

The marker is a same-net corner spacing fault. The net's stack lands on M6
at row 1520 and the search leaves it upwards, runs down on M7 and back along
M6 to row 1519 two tracks east. The end of the landing and the start of that
M6 wire are 34 nm apart in x and 32 nm in y (checker box (59.411, 97.248) to
(59.445, 97.280)). The search keeps its clearance to other nets' shapes, and
to the net's own vias, but not between its own pieces that do not follow
each other on the path. A line-end rule for one net's own M6 and M7 pieces
in the search, or an ECO patch that runs the lower wire under the landing,
is the next step. The trunk stage's own report cannot see the fault.

At the release commit eee389c, with that row in ``signoff/pending`` and
runs/signoff.csv committed, ``make signoff`` on the same build folder redid
no flow stage (``PASS gds (6 s)``), and the whole run ended:

::

    PASS  record       16 of 16 items passed
    SIGNOFF OPEN timewarp (not signed off): 28 passed; open: routing

Every figure of the two runs is the same, so the tables here and in the
README hold for both.

Own steps
---------

::

    PASS gds (2879 s)
    PASS check-rules (21 s)
    PASS check-rules-bad (49 s)
    FAIL check-clock (116 s)
    PASS check-clock-bad (139 s)
    PASS check-floorplan (9 s)
    PASS scan-sim (62 s)
    PASS scan-sim-cut (57 s)
    PASS fourstate (9 s)
    PASS fourstate-cut (22 s)
    PASS handoff (486 s)
    PASS check-views (235 s)
    PASS check-views-bad (72 s)
    PASS route-image (8 s)
    PASS trunk-image (7 s)
    FAIL signoff-run (1292 s)
    PASS compare-timing (556 s)
    PASS compare-timing-bad (237 s)
    signoff steps: 16 passed, 2 failed

The clock check fails on banks 0 and 6 at 36.9 and 39.8 ps of lead (window
40 to 60 ps), with insertion delay at 328.7 ps and the SLVT share at 12.8%,
both passing. compare-timing found none of the 60 worst paths of the two
modes more than 2 ps apart between the flow's timing and sign-off's.
check-rules finds no clock trunk shape below M6, no padding
fault and no shape on a reserved M7 track. check-views passes its 73 checks.

The ``make signoff`` of the release commit ran the same steps with the
same results (16 passed, 2 failed: check-clock as above, and signoff-run,
which passes only on SIGNOFF PASS). Steps whose outputs were current, such
as handoff and scan-sim, were not redone by make, so the hand-off manifest
names cca58ca. compare-timing again found 0 of 60 paths apart.

Not checked
-----------

- The DRC deck ran on 77 of the die's 384 windows, as sign-off draws them.
- The rest of the listed misses are in signoff/pending and the README.
