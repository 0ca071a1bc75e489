Flow runs 7 and 8: trunk clearances, layout-keeping ECO, far leaf sinks
======================================================================

Both runs began with an empty build folder and ran ``make signoff``. Run 7
is commit 81a22ee throughout: the trunk stage's clearances from the spacing
tables, cut spacing between stacks, the wiring written as one tree, keep-outs
around held stacks, the cell move for a pin under a supply via column, and
the ECO stage in the chain to GDS with repairs that keep the layout. Run 8
placed at 81a22ee and redid every stage from the clock tree on at commit
da5d069, which adds the far-sink pass of the clock tree stage. The stamps of
synthesis to detailed placement are equal in both builds, and so is the
placed database.

Stage figures
-------------

Setup is at SS with ``scan_en`` low and hold at SS and FF, in the flow's own
view at the end of each stage.

.. list-table::
   :header-rows: 1

   * - stage
     - run 6
     - run 7
     - run 8
   * - detailed placement: instances, setup
     - 89,154, +26 ps
     - 89,154, +26 ps
     - 89,154, +26 ps
   * - clock tree: setup, hold SS / FF
     - -11 ps, +26 / +9 ps
     - -11 ps, +26 / +9 ps
     - -11 ps, +26 / +9 ps
   * - global route: instances, hold buffers, setup
     - 104,236, 4,973, -2 ps
     - 104,236, 4,973, -2 ps
     - 104,328, 5,056, +8 ps
   * - trunk stage: nets wired, stacks
     - 520 of 521, 2,164
     - 521 of 521, 2,171 of 2,171
     - 521 of 521, 2,171 of 2,171
   * - detailed route: violations after iteration 0, markers at the end
     - 32,136, 0
     - 38,366, 0
     - 38,334, 0
   * - ECO: setup before and after, cells swapped
     - not in the chain
     - -17.6 / +5.0 ps, 11
     - -26.9 / +5.2 ps, 6
   * - finish: setup, hold SS / FF
     - -2 ps, +27 / +3 ps
     - +5 ps, +19 / +6 ps
     - +5 ps, +14 / +2 ps

The far-sink pass of run 8 moved 16 flops to a nearer leaf and gave four
leaves a BUFx16f. Among the moved flops are four of run 6's six clock-slew
pins (``d_color[9]``, ``[17]``, ``[5]`` and ``[6]`` of ``gen_pipe[3]``):

::

    far sink gen_pipe\[3\].u_rmw/d_color\[9\]$_DFF_P_/CLK: clknet_leaf_17_gen_pipe\[3\].u_rmw\/pipe_clk at 49.9 um, 332.7 ps, to clknet_leaf_0_gen_pipe\[3\].u_rmw\/pipe_clk at 3.3 um, 331.7 ps
    leaf clknet_leaf_17_gen_pipe\[3\].u_rmw\/pipe_clk reaches 45.7 um: BUFx12f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL
    far sinks moved to a nearer leaf: 16, left beyond the reach: 77, leaf buffers upsized: 4

ECO stage
---------

Run 7's summary (``reports/eco_summary.rpt``), in the stage's own timing on
extracted parasitics:

::

    figure                             before        after
    slew_violations                        11            0
    setup_wns_slow_ps                   -17.6          5.0
    setup_tns_slow_ps                   -54.7          0.0
    hold_wns_fast_ps                      5.5          5.5
    cells_swapped_same_layout 11
    nets_changed 0
    cells_swapped_for_slew 2 _09186_ u_resolve/_08040_
    swaps_of_another_layout_undone 0
    database_written_by flow/eco_apply.tcl

Nine threshold voltage swaps cleared setup and two SLVT drivers cleared the
slew pins. No net changed and no cell was added, so every wire stayed as
routed. Run 8 swapped five cells for setup and one for slew.

Sign-off
--------

Whole ``signoff run`` on each final layout:

.. list-table::
   :header-rows: 1

   * - check
     - run 6
     - run 7
     - run 8
   * - slack
     - -1.8 ps setup
     - pass, setup +5.0 ps, hold +5.5 ps
     - pass, setup +5.2 ps, hold +1.8 ps
   * - electrical
     - 2 pins over the slew limit
     - pass
     - pass
   * - parasitics
     - 30 trunk nets partly unannotated
     - pass
     - pass
   * - clocks
     - 66.0 ps clock-pin slew at TT, 6 pins
     - 66.2 ps, 6 pins
     - pass
   * - routing
     - M5 spacing 138, corner spacing 138, V6 cuts 16
     - V6 cuts 14
     - V6 cuts 14
   * - drc
     - M2.S.6 48, M3.S.6 9, V6.S.1-2-3 6
     - V6.S.1-2-3 5
     - V6.S.1-2-3 5
   * - every other check
     - pass or not applicable
     - pass or not applicable
     - pass or not applicable

Both verdicts were SIGNOFF FAIL: with its misses gone, the pending rows of
slack, electrical, parasitics and (in run 8) clocks had nothing under them,
which sign-off counts as a failure, and no run had written runs/signoff.csv.

The V6 cuts
-----------

Every one of the 14 router markers is a pair of VIA67 cuts of one trunk net
on the same M7 track, one M6 track (64 nm) apart, so the cuts stand 32 nm
apart against 34 nm in the router's table and 45 nm in the deck. The trunk
search allows a via only after two steps on a layer, and a debug copy of the
stage printed how it met that rule on ``delaynet_38_clk_core``:

::

    path [(0, 773, 1200), ..., (0, 781, 1200), (1, 781, 1200), (1, 781, 1199), (1, 781, 1200), (1, 781, 1201), (0, 781, 1201), ...]

It stepped down one track on M7 and back again, which counts as two steps,
and then took its second via one track from the first. The search now
carries the direction of the last step and may not reverse it, so two steps
on a layer are two tracks. The trial of the fixed stage on run 8's global
route wired all 521 nets and reports no such pair:

::

    M6 and M7 wiring: 521 of 521 nets, 64234764 nodes searched
    V6 cuts of one net one track apart: 0

Macro leads
-----------

``make check-clock`` fails on both runs with banks 0 and 6 outside the 40 to
60 ps window on the final layout, at 36.7 and 39.9 ps of lead on run 7 and
36.7 and 39.7 ps on run 8. At the end of run 7's tap settling banks 0, 4 and
6 stood at 28.6, 36.8 and 35.2 ps. The tap settling itself
ends 21.4 ps off the target, before any repair, so the drift that CR-2
foresaw is not the main cause. A probe of run 8's tree database shows why.
Banks 0, 4 and 6 sit in the west column, and the nearest trunk net
(``clknet_0_clk_core_root_regs``, driven at 199.3 ps) reaches its tap points
beside them at 227 to 234 ps through its own wire. A tap buffer adds about
36 ps, which puts the pins at 262 to 271 ps against a target near 252 ps.
The earlier nets in reach are too early for one buffer, and the next ones
with a fitting arrival lie 34 um or more away. A second tap level for the
west column, or a tap window that admits earlier nets with a slower buffer,
is the next step.

Own steps
---------

Run 7: check-rules (0 violations), check-rules-bad, check-clock-bad,
check-floorplan, scan-sim, scan-sim-cut, fourstate, fourstate-cut,
handoff, check-views, check-views-bad, route-image, trunk-image,
compare-timing and compare-timing-bad pass; check-clock fails on the
macro leads as above. Run 8: the same, with compare-timing run after its
sign-off run as well.

Not checked
-----------

- The fixed trunk search ran as a trial only, up to its report. Its
  routed and signed-off result is flow run 9 (runs/release_run.rst).
- The 77 far flops that the pass left beyond 30 um were not looked at one
  by one. Sign-off's clock-pin slew passes with them.
