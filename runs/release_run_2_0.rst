Flow run 14: release 2.0
========================

Flow run 14 is the layout of release 2.0 and its sign-off run. It began
with an empty build folder on a new machine: ``make gds`` at commit 9348904
(the RTL and flow scripts of release 2.0), then ``make signoff`` at
commit ed2638f on the same build folder, with only documents changed beside it. The
commits between them changed the bench, the model, the documents and the
make files, and no input of a flow stage, so no stage ran again.

It ended with:

::

    SIGNOFF FAIL timewarp (not signed off): 26 passed; failed: routing, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Why the RTL changed
-------------------

The bench's ``sideways`` case (64 tiles, a 34 x 32 window on every tile)
measured 1.7994 pixels per clock on the RTL of release 1.0, under the
target of 1.8. Every tile took 561 cycles, 544 beats and 17 idle cycles at
the swap:

::

    FIGURE sideways_pixels_per_clock 1.7994
    ERROR:  38801.06 ns [sideways: final status] sideways_pixels_per_clock 1.7994 is below the target of 1.8

The next tile's splat started only once the last splat of the tile before
had passed the lanes, the crossbar and the six pipe stages and its done
flag had passed tile control's registered hand-offs. Resolve and the load
of the same phase waited with it. Release 2.0 carries each splat's buffer
with it as address bit 6, reports each buffer's drain on its own, and runs
a tile's splat and its side job as two overlapping jobs (interface
specification, section "Tile sequence"). A first version of the change
left resolve with one reorder slot a pair. It measured 1.8212: resolve's
reads stalled 27 cycles a tile on a slot held by a read that its pair
served late behind the write-backs of the splat beside it, so the side job
(549 cycles) set the pace at 554 cycles a tile. With two slots the reads
never stall, and every swap of the sideways case costs 4 idle cycles.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``sideways``
     - ``workload``
     - idle cycles at a sideways swap
   * - release 1.0
     - 1.7994
     - 1.8346
     - 17
   * - overlapped jobs, one reorder slot
     - 1.8212
     - 1.8498
     - 10
   * - release 2.0, two reorder slots
     - 1.8408
     - 1.8532
     - 4

Outline
-------

The floorplan stage used to size the die for 52% of the netlist's area.
With the release 2.0 netlist it made a die of 236.142 x 157.410 um, over
the outline fixed at RTL freeze and over the die area limit of 36,786 um2.
That run was stopped at placement. ``flow/floorplan.tcl`` now sets the
frozen die, 234.900 x 156.600 um, and ``make check-floorplan`` holds the
placed design to it. Given the database of the stopped run it fails as it
must:

::

    FAIL outline fixed at RTL freeze: 236.142 x 157.410 um against 234.900 x 156.600, starting utilization 51.94% (cells 12655.0 um2 after scan, macros 5778.4 um2)

On the frozen die the release 2.0 netlist starts at 54.76%:

::

    PASS outline fixed at RTL freeze: 234.900 x 156.600 um against 234.900 x 156.600, starting utilization 54.76% (cells 13450.9 um2 after scan, macros 5778.4 um2)

Stages
------

The flow took 3 hours 21 minutes to GDS on 8 threads. Figures are the
stages' own summaries, setup with ``scan_en`` low at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - instances
     - setup (ps)
     - hold (ps)
   * - synthesis to detailed placement
     - 22
     - 96,360
     - +27
     - \-
   * - clock tree
     - 20
     - 106,951
     - -23
     - +13
   * - global route (5,801 hold buffers)
     - 71
     - 112,808
     - +8
     - +19
   * - clock trunks (515 nets)
     - 24
     - 112,808
     - \-
     - \-
   * - detailed route, 0 markers at the end
     - 45
     - 112,808
     - \-
     - \-
   * - ECO (23 swaps) and finish
     - 12
     - 112,808
     - +10
     - +6

Global routing ended without overflow. The ECO stage cleared setup (-42.6
to +10.5 ps) but left 90 of 96 slew pins, since it only swaps cells that
keep their layout:

::

    figure                             before        after
    slew_violations                        96           90
    setup_wns_slow_ps                   -42.6         10.5
    hold_wns_fast_ps                      5.7          5.7
    pins_left_over_slew_or_capacitance_limit 90

Most of them are the B pins of AND2 cells in resolve on one net,
``u_resolve/net8544``, which a BUFx10 from placement's repair drives with
112 loads: a select of the new reorder slots, whose root had too little
setup slack at placement for the high-fanout pass to rebuild it as a tree.

Sign-off
--------

``make signoff`` (without ``--record``) on the same build: the whole
``signoff run`` beside the own steps.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass: setup +10.5 ps (func SS, gen_pipe[4] m_weight to r_step),
       hold +5.7 ps (FF, gen_pair[5] slot_write to rs_rvalid), both modes
   * - electrical
     - fail: slew 83 pins over at SS (worst 376.8 ps at
       u_resolve/_17557_/B), 74 at TT, 79 at FF, both modes
   * - routing
     - fail: 9 Lef58EolKeepOut markers on M5, between two slot clock trunk
       nets of gen_pair[1] (85.3, 47.4 um), gen_pair[4] (135.1, 26.8 um)
       and gen_pair[6] (136.9, 97.3 um)
   * - record
     - fail: runs/signoff.csv holds release 1.0's rows
   * - clocks
     - pass: clock-pin slew 43.2 ps at TT, port skew 33.8 ps at SS
   * - parasitics, drc, lvs, ir, power
     - pass: 0 of 109,167 nets short, 0 DRC violations, IR 1.24% and
       1.20%, 112.2 mW at TT
   * - bench, gatesim, coverage, mutants
     - pass: 16 of 16, 24 of 24, 99.8% and 99.5%, 29 of 30 and 17 of 20
   * - equiv, rtl, crossings, structure, sdc, constrained, exceptions,
       size, goals, grid, placement, macros, corners, design, lock
     - pass

Own steps that ran before the hand-off all passed: check-rules (zero) and
its bad input, check-clock (329.4 ps at SS, leads 43.7 to 59.0 ps, SLVT
13.5%) and its bad input, check-scan-enable (+4,355.7 ps, hold +117.4 ps
at SS and +98.8 ps at FF) and its bad input, check-floorplan, scan-sim and
scan-sim-cut, fourstate and fourstate-cut, the two pictures and
clock-corners. After the sign-off run, ``make handoff`` passed and ``make
check-views`` failed: its 73 view checks passed, but the count of
registers that the shift hand-off SDC leaves unconstrained is compared with
release 1.0's figures.

::

    Failed: flops_behind_gates 14396 where 13250 is stated, unconstrained_endpoints 22970 where 21784 is stated

``check-views-bad`` passed. ``make compare-timing`` failed on two paths
from the ``s_hist_tvalid`` port, which the flow times 2.5 ps later than
sign-off:

::

    15.5     13.0     13.0      2.5  u_mover.beat_count[8]$_SDFFE_PP0P_/D from s_hist_tvalid  MISS
    16.6     14.1     14.1      2.5  u_mover.fill[1]$_SDFF_PP0_/D from s_hist_tvalid  MISS
    61 paths compared, 2 differ from sign-off by more than 2.0 ps or are timed in one view only

``make power-ss`` was still running when this record was written.

What is left
------------

The slew miss wants the net split into buffers near its loads, either by
the high-fanout pass at placement or by an ECO that can add cells and
route them, and the routing markers a look at the trunk stage's M5 line
ends. Neither was tried in this run.
