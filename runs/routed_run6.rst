Flow run 6: macro tap level, high-fanout trees, own clock trunks
================================================================

Flow run 6 is the first routed block with the fixes found on run 5. RTL is
the frozen e8b0087. The run started from run 5's stitched placement
(``6_1_scan_stitch.odb``, whose stages are unchanged but for the constraint
reading in the shared script), and every stage from detailed placement on
ran with the committed scripts of this record's commit: high-fanout trees at
placement, the macro tap level and the sink move in the clock tree stage, no
fanout limit and a hold cell at every scan chain head at global route, the
clock trunk stage, trunks held around the detailed router, and constraints
read on extracted wires. The ECO stage is not in the chain.

Stage figures
-------------

Setup is at SS with ``scan_en`` low and hold at SS and FF, in the flow's own
view at the end of each stage.

.. list-table::
   :header-rows: 1

   * - stage
     - run 5
     - run 6
   * - detailed placement: instances, setup
     - 88,033, +23 ps
     - 89,154, +26 ps
   * - clock tree: setup, hold SS / FF
     - +6 ps, +26 / +1 ps
     - -11 ps, +26 / +9 ps
   * - global route: instances, hold buffers, setup
     - 104,338, 4,596, -2 ps
     - 104,236, 4,973, -2 ps
   * - detailed route: router markers
     - 0
     - 0
   * - finish: setup, hold SS / FF
     - see routed_run5.rst
     - -2 ps, +27 / +3 ps

The global route stage took 43 minutes, most of it in hold repair (about
7 minutes in run 4). Its cause was not looked into.

Clock
-----

``make check-clock`` on the final layout:

::

    clk_core insertion_max_ps 329.6 gen_pipe[3].u_rmw/d_color[9]$_DFF_P_/CLK
    clk_core   macros          16    250.9    229.6    239.3
    sinks_on_trunk_nets 0 PASS
    slvt_share_pct 12.78 PASS
    CLOCK FAIL: gen_bank[0].u_bank_sram/u_ram/clk lead 34.1 ps, gen_bank[4].u_bank_sram/u_ram/clk
    lead 39.0 ps, gen_bank[6].u_bank_sram/u_ram/clk lead 37.2 ps, unannotated_clock_pins 56

The macros now arrive within 21.3 ps of each other (run 5: 122 ps), and 13
of 16 leads lie in the 50 +/- 10 ps window. Banks 0, 4 and 6 ended at 34 to
39 ps. At the end of the clock tree stage they were already at 29.7 to
37.9 ps, after the hold repair that follows the tap settling, which is the
drift foreseen in CR-2. Insertion delay fell from 341.1 to 329.6 ps.

56 clock pins of trunk nets have no parasitics in the final SPEF. The
released trunk wiring is written as separate paths with no junctions, and
the extractor did not join some of them to their pins (CR-9). Those
branches are timed without their wire.

Clock trunks
------------

``make check-rules``:

::

    trunk wire by layer: M2 61.6 um, M3 43.2 um, M4 140.1 um, M5 156.6 um, M6 7277.4 um, M7 5163.8 um
    via stacks at pins: 19509 shapes below M6 with 371.8 um of wire, at most 0.179 um out of the pin
    violations: 48 shapes (wires, patches and vias) on 1 nets, 29.8 um of wire
    clock_trunk_violations 48
    padding_violations 0
    reserved_m7_violations 0

The trunk stage wired 520 of 521 trunk nets. Its search for
``delaynet_31_clk_core`` gave up after 4,000,000 nodes, so the detailed
router routed that net, and all 48 shapes are its. Run 5 had 3,827 shapes on
429 nets.

.. image:: timewarp_trunks.png

Sign-off
--------

Whole ``signoff run`` (``build/signoff/full``): 22 checks pass, among them
bench, gatesim, coverage, equiv, rtl, crossings, structure, lvs, grid, ir,
power, sdc, constrained and exceptions. Hold is met in both modes at every
corner (worst +2.8 ps at FF). Open with a row in ``signoff/pending``:

::

    fail setup/func/SS: -0.001816 ns (at least 0), gen_pipe[3].u_rmw/r_valid$_SDFF_PP0_/QN to
         gen_bank[11].u_bank_sram/u_ram/addr_in[0]; 1 of 31481 endpoints miss
    fail slew/func/SS: 2 pins over; worst fanout_buffer_324/A 0.3544 ns (at most 0.32)
    fail slew/func/TT: 65.969 ps (at most 60), gen_pipe[3].u_rmw/d_color[9]$_DFF_P_/CLK; 6 of 15118 pins over

Failing, and listed in ``signoff/pending`` as well:

::

    fail SS: 30 of 100760 loaded nets have no or partial parasitics (unrouted or open?): clknet_2_0__leaf_clk_core_root_regs, ...
    fail rules/Metal_Spacing/M5: 138 ... VDD and clk_core_root_regs at 87.606 87.046 um
    fail rules/Corner_Spacing/M2: 110 ... bus_depth[7] and clknet_0_gen_pipe[5].u_rmw/gen_queue[0].gen_slot[0].slot_clk
    fail rules/Lef58CutSpacingTable/V6: 16 ... clknet_0_gen_pipe[0].u_rmw/gen_queue[1].gen_slot[0].slot_clk at 98.128 60.848 um
    fail rule/M2.S.6: 48 of 'Min. corner-to-corner spacing between two M2 : 20nm'

All of the drc and routing faults sit at the trunk stage's via stacks. The
stage keeps 45 nm on M4 and M5 from other shapes, but the M5 straps are wide
metal, for which the LEF asks 72 nm, and its clearances do not model the
corner-spacing rules against the signal wires that the router adds later.
The V6 faults are vias of one net where a route reaches its tree beside an
existing via, which the two-step rule of the search does not cover. The
parasitics fault comes from the written-back wiring, as in the clock section.
These are the next changes to the trunk stage: clearances from the LEF's
width table, corner spacing in the stack check, the two-step rule at tree
junctions, and the wiring written as connected paths from each pin.

The project's own steps ran as two parallel groups of the targets that
``make signoff`` runs one after another (``build/signoff/steps``): the rule
check and the clock check fail as above; check-rules-bad, check-clock-bad,
check-floorplan, scan-sim, scan-sim-cut, fourstate, fourstate-cut,
route-image, trunk-image, handoff, check-views, check-views-bad and
bench-order pass. compare-timing first failed on a half-written Liberty copy
read by a parallel session (STA-0164), which load.tcl now avoids; run again
it passed:

::

    60 paths compared, 0 differ from sign-off by more than 2.0 ps or are timed in one view only

compare-timing-bad did not run on this block after the rerun.
