Flow run 10: release 1.0
========================

Flow run 10 is the layout of release 1.0 and the block's sign-off run. It
is one ``make signoff SIGNOFF_RECORD=--record`` in a fresh checkout of commit
693034f with an empty build folder, so every stage from synthesis to GDS,
the whole ``signoff run`` and every own step ran in that one command. The
run wrote runs/signoff.csv, which the next commit carries.

It ended with:

::

    SIGNOFF PASS timewarp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Changes since flow run 9
------------------------

Run 9 missed two things: one M6 corner spacing marker on a clock trunk net
(routing) and the clock lead of banks 0 and 6 (``make check-clock``).

The marker lay between two pieces of one trunk net, the M6 landing of a via
stack and the end of a wire of the same net's tree, one track diagonally
apart. The trunk search kept its clearance to other nets only. It now keeps
one net's pieces apart as well: a node may not have another node of its own
net among its eight neighbours on its layer unless it joins it (the node it
comes from, or a tree node along its track), and the same holds for the
stubs of the via stacks. A first version of the rule left two nets without
a path, because a stub's nodes that its wire did not cover could be neither
joined nor passed. The stub wire now covers every node it holds, keeps a
stack's clearance, and joins the tree at each of them.

The west column of macros was late because the trunk nets near banks 0, 4
and 6 reach their pins at 222 to 234 ps, and one tap buffer adds about
35 ps. A macro more than 5 ps off its target after settling now gets a feed
buffer on another trunk net ahead of its tap buffer (doc/plan.rst, section
"Bank macro clock"), and every buffer size is held to 55 ps of slew at its
load. In this run banks 0, 4, 6, 12 and 15 are fed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - trunk search, one net's pieces beside each other
     - not checked
     - refused (0 nodes of a path beside itself)
   * - M6 corner spacing markers of one net, trunk stage's database
       (drt::check_drc)
     - 1
     - 0
   * - sign-off routing
     - 1 violation
     - 0 violations
   * - macro leads after the tree stage, placement parasitics
     - 28.6 to 60.9 ps
     - 45.4 to 54.6 ps
   * - macro leads, final layout (window 40 to 60 ps)
     - 36.9 to 59.2 ps, banks 0 and 6 outside
     - 41.5 to 58.0 ps
   * - latest ``clk_core`` register at SS
     - 328.7 ps
     - 332.8 ps

The whole-die ``drt::check_drc`` of a trunk stage database also reports
about 10,000 short markers on M7 (941 between two nets and 9,044 against
the reserved-track blockages on run 10, 959 and 9,026 on run 9), which
neither the detailed router nor sign-off reports on the final layout. The
ones we looked at lie where an M6 and an M7 trunk wire cross. Only the
corner spacing class was therefore compared between the two runs. On run
10 the check also shows one end-of-line keep-out marker between two trunk
nets at (155.68, 134.30) um. Its box fits the end of one net's M5 wire
taken as M6, and sign-off's routing check reports nothing there.

Detailed placement mirrored 25,239 instances, against 25,240 in run 9 on
the same input (same stage stamps and the same scan-stitched database), so
the flow is not bit-exact between runs at a fixed thread count. The tree
stage still gave the macro taps of its trial on run 9's placement.

Stage figures
-------------

Setup is at SS with ``scan_en`` low and hold at SS and FF, in the flow's own
view at the end of each stage.

.. list-table::
   :header-rows: 1

   * - stage
     - run 10
   * - detailed placement: instances, setup
     - 89,154, +26 ps
   * - clock tree: macros fed, far flops moved, leaves upsized, setup, hold
       SS / FF
     - 5, 16, 4, -13 ps, +24 / +9 ps
   * - global route: instances, hold buffers, setup
     - 103,730, 4,685, +6 ps
   * - trunk stage: nets wired, stacks, V6 pairs one track apart
     - 526 of 526, 2,181 of 2,181, 0
   * - detailed route: violations after iteration 0, markers at the end
     - 38,727, 0 (29.5 minutes)
   * - ECO: setup before and after, cells swapped, nets changed
     - -17.3 / +6.7 ps, 6, 0
   * - finish: setup, hold SS / FF
     - +7 ps, +33 / +10 ps

The trunk stage's report:

::

    via stacks: 2181 of 2181 pins
    M6 and M7 wiring: 526 of 526 nets, 61513932 nodes searched
    V6 cuts of one net one track apart: 0
    nodes of a path beside the same path elsewhere: 0
    trunk wire by layer: M2 61.0 um, M3 43.4 um, M4 143.3 um, M5 131.3 um, M6 7349.5 um, M7 5148.4 um

Sign-off
--------

::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  routing      5 of 5 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS timewarp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
   * - setup, func SS
     - +6.7 ps, ``gen_pipe[3].u_rmw/r_valid`` to bank 11's ``addr_in[0]``
   * - hold, FF, both modes
     - +10.3 ps, ``gen_pair[0].u_pair`` slot data to bank 1's ``wd_in[57]``
   * - hold, SS and TT
     - +32.7 ps and +20.5 ps, scan inputs
   * - clock-pin slew at TT
     - 54.6 ps at ``u_mover.start``
   * - signal slew at SS
     - 314.2 ps at ``fanout_buffer_1491/A`` against 320 ps
   * - port register skew, ``clk_core`` at SS
     - 31.0 ps
   * - IR drop, VDD and VSS
     - 1.18% and 1.23%
   * - power, workload at TT
     - 108.9 mW, 77.5 mW of it in the macros
   * - routed wire, vias
     - 670,350 um, 1,040,717
   * - DRC deck
     - 0 violations, 34,371 markers in the rules that stock blocks break too

Own steps
---------

::

    PASS gds (7566 s)
    PASS check-rules (20 s)
    PASS check-rules-bad (45 s)
    PASS check-clock (155 s)
    PASS check-clock-bad (144 s)
    PASS check-floorplan (11 s)
    PASS scan-sim (76 s)
    PASS scan-sim-cut (72 s)
    PASS fourstate (19 s)
    PASS fourstate-cut (36 s)
    PASS handoff (694 s)
    PASS check-views (325 s)
    PASS check-views-bad (98 s)
    PASS route-image (10 s)
    PASS trunk-image (9 s)
    PASS clock-corners (185 s)
    PASS signoff-run (1899 s)
    PASS compare-timing (714 s)
    PASS compare-timing-bad (294 s)
    PASS power-ss (349 s)
    signoff steps: 20 passed, 0 failed

Every step passed. check-rules finds no clock trunk shape below M6, no
padding fault and no shape on a reserved M7 track, and check-rules-bad sees
each planted fault. check-clock holds the 16 macros at 41.5 to 58.0 ps of
lead, insertion at 332.8 ps and the SLVT share at 12.9%. check-views passes
its 73 checks. compare-timing finds none of the 60 worst paths of the two
modes more than 2 ps apart between the flow's timing and sign-off's.
power-ss gives 106.0 mW at SS. The hand-off manifest names 693034f as
dirty, because the run had rewritten runs/signoff.csv by the time the
hand-off step ran.

Not checked
-----------

- The DRC deck ran on 77 of the die's 384 windows, as sign-off draws them.
- The trunk stage's own rule check reads its database with the crossing
  markers above, so it is not a stand-in for sign-off's routing check.
