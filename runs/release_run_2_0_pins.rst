Flow run 17: south pins of the kit's minimum width, and the kit's rules over the whole die
==========================================================================================

Flow run 17 is ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone
of commit 24622a8 with an empty build folder, in one run. The RTL is that of
release 2.0, and the flow is that of flow run 16 but for the floorplan's two
south pins.

Cause
-----

The layout of flow run 16 broke the kit's width rule M5.W.3 (an M5 width
may not be an even multiple of the 24 nm minimum) at the ``clk_core`` and
``rst_core_n`` pins, at (117.456, 0.240) and (118.464, 0.240) um. The
floorplan placed both with ``place_pin -pin_size {0.048 0.48}``, centred on
the die's south edge, so each pin was 48 nm wide, off the M5 track, and
reached 0.24 um below the die. Sign-off's drc passed, since it runs the
flow's deck on a draw of 77 of the die's 384 windows of 10 um (``--seed 1``
draws the first place), and the deck marks W.3 only on shapes shorter than
481 nm.

The floorplan now gives both pins M5's minimum width (24 nm) on the nearest
M5 track, from the die's edge 0.48 um into the die (117.456 to 117.480 um
and 118.416 to 118.440 um). ``make check-floorplan`` fails a pin that is an
even multiple of its layer's minimum width across or that reaches beyond
the die, and ``make check-floorplan-bad`` sees both checks fail on a copy
with ``clk_core`` widened to 48 nm and moved half out of the die. All 519
pins pass on flow run 17.

Stages
------

The flow took 3 hours 14 minutes to GDS (11,621 s), the stages on 8 threads
and detailed routing on 14. Setup is the stage's own figure with
``scan_en`` low at SS, and hold at FF.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - instances
     - setup (ps)
     - hold (ps)
   * - synthesis to detailed placement
     - 15
     - 96,379
     - +19
     - \-
   * - clock tree (8,586 hold buffers)
     - 23
     - 107,061
     - +11
     - +8
   * - global route (5,349 hold buffers)
     - 66
     - 112,663
     - -59
     - +19
   * - clock trunks (521 nets)
     - 19
     - 112,663
     - \-
     - \-
   * - detailed route, 0 markers at the end
     - 24
     - 112,663
     - \-
     - \-
   * - slew repair, routing again
     - 29
     - \-
     - \-
     - \-
   * - ECO (11 swaps, 2 swaps of another layout undone)
     - 9
     - 112,692
     - -73.6
     - +6.4
   * - finish and GDS
     - 10
     - 112,692
     - -74
     - +6

Global routing's repair left setup at -59 ps, against +4 ps on flow run 16.
The worst paths run from the ``s_hist_tuser`` port to ``u_mover``, and each
carries three HB4xp67 hold cells (``hold20584``, ``hold20585``,
``hold18763`` on the worst) that the hold repair put there for FF. The ECO
stage swaps only cells of the same layout, so it undid its swaps of
``hold20584`` and ``hold20585`` and ended at -73.6 ps:

::

    figure                             before        after
    setup_wns_slow_ps                   -73.4        -73.6
    setup_tns_slow_ps                  -361.7       -225.6
    hold_wns_fast_ps                      6.4          6.4
    swaps_of_another_layout_undone 2 hold20584 hold20585

Sign-off
--------

::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.073582 ns (at least 0), s_hist_tuser to u_mover.hist_framing$_SDFF_PP0_/D; 9 of 33801 endpoints miss, by 0.2256 ns in all
    FAIL  routing      5 of 6 items passed
            fail pending/*: nothing fails under the pending row timewarp:routing: remove the row
    PASS  drc          3 of 3 items passed
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
            note: 32040 markers lie in 15 rules that stock blocks break too, and are not judged
    SIGNOFF FAIL timewarp (not signed off): 26 passed; failed: routing, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routing check itself passed (0 router markers), and its only failure is
the pending row of flow run 16's M6 marker, which is gone from this
layout. The row is removed, and the setup miss is a new row
(``timewarp:slack``).

The own steps that failed:

- ``make check-rules``: 92 shapes of two clock trunk nets lie below M6
  (36.3 um of wire on M2 to M5, and vias), on
  ``clknet_0_gen_pair[2].u_pair/gen_slot[2].slot_clk`` (68 shapes, 35.0 um)
  and ``gen_pair[6].u_pair/gen_slot[0].slot_clk`` (24 shapes, 1.3 um). The
  trunk stage's database has none. The detailed router moved them (73
  shapes after detailed routing) and the slew repair's second routing added
  more. Flow run 16 had none.
- ``make check-metal-rules`` (below).
- ``make drc-full``: at the run's commit it ran the whole deck,
  hierarchically and with its front-end rules, on the whole die, and it was
  stopped by hand within two minutes, since on the placed die one rule of
  that deck had taken over ten minutes. The version on the routing layers,
  flat in tiles on 12 threads (commit d731462 and later), ran on the same
  GDS after the run (below).

Every other own step passed, among them ``check-clock`` (insertion 327.4 ps
for ``clk_core``, bank leads 44.4 to 59.8 ps), ``check-scan-enable``, the
scan and four-state simulations and every bad-input case.

The kit's rules over the whole die
-----------------------------------

``make check-metal-rules`` (commit eaf65fe, run on this GDS after the run)
measures every gap at a short edge and every W.3 width against the kit's
design rule manual. No width of M4 to M7 is an even multiple of the
minimum. The gaps under the manual's values:

.. list-table::
   :header-rows: 1

   * - rule
     - gaps
     - worst (nm)
     - limit (nm)
     - what draws the two edges
   * - M1.S.2 tip to side
     - 15,444
     - 18.0
     - 25
     - a cell's M1 and a via's M1 pad (15,429 signal, 15 clock)
   * - M1.S.4 tip to tip, both under 24 nm
     - 10,884
     - 19.0
     - 31
     - a cell's M1 and a via's M1 pad
   * - M1.S.5 tip to tip, 24 to 36 nm and under 24 nm
     - 4,543
     - 18.0
     - 31
     - a cell's M1 and a via's M1 pad
   * - M1.S.6 corner to corner
     - 8,636
     - 19.2
     - 20
     - a cell's M1 and a via's M1 pad
   * - M3.S.2 tip to side
     - 1,633
     - 19.0
     - 25
     - a supply via stack's M3 pad and a signal (1,515) or clock (118) wire
   * - M4.S.3 ends on adjacent tracks, no parallel run
     - 54
     - 1.0
     - 40
     - mostly a signal wire and a supply pad
   * - M4.S.4 ends on adjacent tracks, offset
     - 1,564
     - 1.0
     - 40
     - two signal wires (1,482)
   * - M5.S.4
     - 166
     - 3.0
     - 40
     - two signal wires (164)
   * - M6.S.4
     - 33
     - 8.0
     - 40
     - two signal wires (32)

Another 1,000 gaps lie inside one cell's own layout (893 of them M1.S.2)
and are not judged. The via pads, the supply stacks and the router's line
ends keep the spacings of the technology LEF that the router reads, which
has no tip-to-side rule on M1 to M3 and keeps line ends on adjacent tracks
apart only at corners. The mend is a rule set for the router that carries
these spacings, and another run; none was tried here.

``make drc-full`` (commit eaf65fe, after the run) ran the deck on the
routing layers of the whole die in 42 minutes on 12 threads. It found no
M5.W.3 or other W.3 marker, and it fails on 7 rules that the stock gcd
block does not break:

::

    rule             design  reference  verdict
    M1.S.4-5              1          0  FAIL
    M1.S.6              310          0  FAIL
    M4.S.3               78          0  FAIL
    M4.S.4               36          0  FAIL
    M4.S.5             4568          0  FAIL
    M5.S.5              486          0  FAIL
    V7.M8.AUX.2       10800          0  FAIL

All but M1.S.4-5 also lie in sign-off's own 77 windows (its
violations.txt), where sign-off counts them among the rules that stock
blocks break and does not judge them: gcd is routed on M1 to M6 only and
is too small to break them. The one M1.S.4-5 marker, at (97.264, 86.540)
um, lies between a VIA12 pad and the M1 of an AO31x2 cell, the kind of gap
that ``make check-metal-rules`` lists. ``signoff run --only drc --seed 1``
on the same GDS, whose windows hold flow run 16's first M5.W.3 place,
passes (34,069 markers in 15 stock rules, not judged).

After the sign-off run
----------------------

``make compare-timing`` found every one of the 60 worst paths within
0.12 ps of sign-off (reference register 0.11 ps off for ``clk_core``),
``make power-ss`` gave 108.8 mW at SS, ``make handoff`` passed, and
``make check-views`` passed its 73 checks with the unconstrained counts of
the integration notes (77 gates, 14,396 flops, 22,970 endpoints). The run
ended with ``signoff steps: 22 passed, 4 failed`` (the sign-off run,
``check-rules``, ``check-metal-rules`` and ``drc-full``).
