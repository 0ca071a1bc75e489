Runs
====

One row for each run of the flow that decided something. Setup and hold are
the worst slack at the slow corner (hold at the fast corner), in ps, with the
5% derates and the clock uncertainty. A dash means the stage did not reach
that figure.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 8 8 8 9 8 17

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (placed instances)
   * - first netlist, ``PIPES`` = 16
     - working tree before 1e95009
     - detailed placement
     - +27
     - 0
     - \-
     - \-
     - \-
     - 19,275 um2 after scan (142,817)
   * - first netlist, ``PIPES`` = 8
     - cfb320c
     - detailed placement
     - +20
     - 0
     - \-
     - \-
     - \-
     - 14,135 um2 (105,755)
   * - clean ``make ci`` run, reset controller revised, scan stitched
     - bd116c2
     - detailed placement
     - +22
     - 0
     - \-
     - \-
     - \-
     - 14,175 um2 (105,719)
   * - leaner splat path, clean ``make ci`` run
     - e8b0087
     - detailed placement
     - +23
     - 0
     - \-
     - \-
     - \-
     - 12,345 um2 (88,033)

   * - flow run 2: first routed block, builder's clock tree
     - e8b0087 RTL, flow of b1d6fb7
     - GDS, whole sign-off
     - +1.8
     - 0
     - +9.6
     - 0
     - 0
     - 13,703 um2 (98,241)
   * - flow run 3: resolve gate on an early tap, padding trimmed
     - e8b0087 RTL, flow of b1c0aa6
     - GDS, timing groups of sign-off
     - +5
     - 0
     - -5.9
     - 0
     - 0
     - 13,688 um2 (98,117)
   * - flow run 4: grid halo, balanced tree, wider trunk guides
     - e8b0087 RTL, flow of f7af70a
     - GDS, whole sign-off
     - +15.5
     - 0
     - -1.2
     - 0
     - 0
     - 13,740 um2 (98,569)
   * - flow run 5: fanout limit and hold margin at global route
     - e8b0087 RTL, flow of 24ae929
     - GDS, whole sign-off
     - -13.0
     - -37.7
     - -0.8
     - 0
     - 0
     - 14,294 um2 (104,338)

   * - flow run 6: macro tap level, high-fanout trees, own clock trunks
     - e8b0087 RTL, flow of the commit adding routed_run6.rst
     - GDS, whole sign-off
     - -1.8
     - -1.8
     - +2.8
     - 0
     - 0
     - 14,380 um2 (104,236)

   * - flow run 7: trunk clearances, layout-keeping ECO in the chain
     - 81a22ee
     - GDS, whole sign-off
     - +5.0
     - 0
     - +5.5
     - 0
     - 14 (V6 cuts)
     - 14,380 um2 (104,236)
   * - flow run 8: far leaf sinks moved, strong leaf buffers
     - placement at 81a22ee, the rest at da5d069
     - GDS, whole sign-off
     - +5.2
     - 0
     - +1.8
     - 0
     - 14 (V6 cuts)
     - 14,389 um2 (104,328)
   * - flow run 9: release 1.0, trunk search without reversals
     - run 8's build, trunk stage on at cca58ca
     - GDS, whole sign-off
     - +5.5
     - 0
     - +1.4
     - 0
     - 1 (M6 corner spacing)
     - 14,389 um2 (104,328)
   * - flow run 10: release 1.0, feed buffers for the west macros, one
       net's trunk pieces kept apart
     - 693034f, from an empty build folder
     - GDS, whole sign-off
     - +6.7
     - 0
     - +10.3
     - 0
     - 0
     - 14,328 um2 (103,730)
   * - release 1.1 ECO trial on a copy of flow run 10's build
     - 6b52789 to 22abb8a
     - GDS, whole sign-off
     - +6.7
     - 0
     - +10.3
     - 0
     - 0
     - 14,329 um2 (103,748)
   * - flow run 11: release 1.1, rebuild of 1.0 and the stale history ECO
     - b081a60 from an empty build folder, ECO at 22abb8a
     - GDS, whole sign-off of both releases
     - +6.7
     - 0
     - +10.3
     - 0
     - 0
     - 14,329 um2 (103,748)
   * - flow run 12: release 1.2 ECO on run 11's build, metal-only trial
     - 4192abb
     - GDS, whole sign-off of 1.2 and the trial
     - +6.7
     - 0
     - +10.3
     - \-
     - 0
     - 14,353 um2 (104,937)
   * - flow run 13: release run of 1.2, one ``make release-1.2`` from an
       empty build folder
     - 77e272f
     - GDS of 1.0, 1.1 and 1.2, sign-off of each and the trial
     - +6.7
     - 0
     - +10.3
     - 0
     - 0
     - 14,353 um2 (104,937), layouts equal to runs 11 and 12
   * - flow run 14: release 2.0, ``make gds`` from an empty build folder,
       then ``make signoff``
     - 9348904 (flow), ed2638f (sign-off)
     - GDS, sign-off (FAIL on routing, electrical, record)
     - +10.5
     - 0
     - +5.7
     - 0
     - 9
     - 15,349 um2 (112,808)
   * - flow run 15: release 2.0 from the clock trunks on, on run 14's build
       folder, with the slew repair stage, then ``make signoff``
     - 85965c5 and 39852e6 (flow), 5a2b27e (sign-off)
     - GDS, sign-off (PASS, recorded)
     - +7.3
     - 0
     - +5.9
     - 0
     - 0
     - 15,353 um2 (112,833)
   * - flow run 16: release 2.0, ``make signoff`` from an empty build
       folder in one run, port budgets from sign-off's reference at each
       corner
     - c84dcee
     - GDS, sign-off (FAIL on routing)
     - +9.5
     - 0
     - +5.2
     - 0
     - 1 (M6 corner spacing)
     - 15,341 um2 (112,720)
   * - flow run 17: release 2.0, ``make signoff`` from an empty build
       folder in one run, south pins of M5's minimum width inside the die
     - 24622a8
     - GDS, sign-off (FAIL on slack, and on routing's stale pending row)
     - -73.6
     - -225.6
     - +6.4
     - 0
     - 0
     - 15,341 um2 (112,692)

Setup and hold of flow runs 2 to 10 are sign-off's, in both modes at every
corner; the hold misses of runs 3 to 5 are scan inputs. The overflow is the global
router's, and DRC counts the detailed router's markers.

Records
-------

.. list-table::
   :header-rows: 1

   * - record
     - what it decided
   * - place_first_netlists.rst
     - ``PIPES`` = 8, and that placement meets setup with ideal clocks
   * - check_floorplan_flipped_macro.rst
     - the floorplan check fails on a flipped macro
   * - power_stack_drc.rst
     - power stacks limited to 8 cuts so that the M6 landing stays under
       0.64 um
   * - clock_tree_first.rst
     - root buffer at the port and leaf clusters of 30 flops
   * - routed_first.rst
     - the misses of the first whole sign-off run and their fixes
   * - clock_tree_balance.rst
     - the resolve gate's early tap and the trimmed delay padding
   * - routed_run4.rst
     - grid halo and tree balancing met IR drop and insertion delay; the
       remaining slew and hold misses, and the ECO stage that crashed
   * - routed_run5.rst
     - the fanout limit cleared the slew misses and cost 13 ps of setup
       into one macro
   * - routed_run6.rst
     - trunk shapes below M6 from 3,827 to 48,
       hold met, setup -1.8 ps, trunk extraction open
   * - routed_run7.rst
     - runs 7 and 8: slack, electrical, parasitics and clock slew met; the
       V6 cut pairs traced to the trunk search, the macro leads to the taps
       in reach of the west column
   * - routed_run9.rst
     - the first release layout: 27 sign-off checks pass, one M6 corner
       spacing marker open, banks 0 and 6 outside their clock lead
   * - release_run.rst
     - flow run 10, the release layout: SIGNOFF PASS from an empty build
       folder, every own step passes
   * - timing_agreement.rst
     - the flow picked the port budgets' reference register before any
       wires were loaded; it now times within 2 ps of sign-off on run 5
   * - high_fanout.rst
     - high-fanout nets rebuilt as trees by location at placement, except
       roots with under 150 ps of setup slack, in place of a fanout limit
   * - clock_trunks.rst
     - clock trunks routed by their own stage and held around the detailed
       router; the router crashes on held pins, so they are taken off
   * - eco_stage.rst
     - the cause of run 3's router breakdown (extraction rewrites wires);
       the ECO stage stops at buffer repair and is not yet in the flow
   * - rebuild_repeatability.rst
     - two builds of release 1.0 part at the tool's mirroring in detailed
       placement (one cell's orientation), not at the flow's scripts, and
       what the 1.1 ECO may not take from a rebuild
   * - eco_stale_history.rst
     - the release 1.1 ECO on run 10's database: the router reroutes only
       the changed nets; what stopped the trials and what changed
   * - release_run_1_1.rst
     - flow run 11: SIGNOFF PASS for release 1.1 with its frozen table,
       and for release 1.0 on the same rebuild
   * - est0104.rst
     - EST-0104 comes from database edits between an estimate and the next
       resizer command, not from the SPEF; timing on extracted parasitics
       with only edited nets estimated
   * - eco_spares.rst
     - release 1.2 trials: spares on free sites broke the router; sites
       clear of M2 and clock wiring, registers within 16 um
   * - release_run_1_2.rst
     - flow run 12: release 1.2 built on run 11's build, every own step
       passes, sign-off open on the frozen clock_tree item; the metal-only
       trial
   * - release_run_1_2_clean.rst
     - flow run 13: the release run from an empty build folder; 1.0 and
       1.1 signed off again, 1.2 open on the same item, layouts and figures
       equal to runs 11 and 12
   * - release_run_2_0.rst
     - flow run 14: release 2.0 on the frozen outline; timing, clocks, DRC,
       LVS and IR pass, sign-off fails on 83 slew pins on one resolve net
       and 9 M5 end-of-line markers between slot clock trunks
   * - release_run_2_0_slew.rst
     - flow run 15: trunk clearance on M4 and M5 at 50 nm, a slew repair
       stage that splits and buffers the nets over the limit and routes the
       block again (an incremental route stopped on DRT-1231); SIGNOFF PASS
       for release 2.0
   * - release_run_2_0_clean.rst
     - flow run 16: the flow's two-corner sessions count the port budgets
       from sign-off's reference at each corner (compare-timing within
       2 ps); one run from an empty build folder fails sign-off on one M6
       corner spacing marker between a clock trunk and a signal wire
   * - release_run_2_0_pins.rst
     - flow run 17: the south pins mended (M5.W.3, half out of the die);
       setup misses by 73.6 ps behind ``s_hist_tuser``, two trunk nets
       partly below M6, and the kit's rules measured over the whole die
       (42,957 gaps at short edges, no W.3 width)
