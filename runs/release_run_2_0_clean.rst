Flow run 16: release 2.0 from an empty build folder
===================================================

Flow run 16 is ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone
of commit c84dcee with an empty build folder, in one run: synthesis to GDS,
then the whole sign-off run and every own step. Commit c84dcee counts the
port budgets of the flow's two-corner sessions from the reference that
sign-off uses at each corner, runs detailed routing on 14 threads and runs
the three chains after the sign-off run side by side. The RTL is that of
release 2.0 (commit 9348904), and the stages up to detailed placement gave
the figures of flow run 14 (96,360 instances, +27 ps), since the reference
only moves once the tree is built.

Port budgets
------------

On flow run 15 ``make compare-timing`` failed on one path from the
``s_hist_tvalid`` port, 13.9 ps of setup slack in the flow against 10.8
ps in sign-off. The flow's sessions load SS and FF together, and the
constraints then took one register nearest the mean at both corners,
while sign-off, one corner a session, takes the nearest at each. OpenSTA
keeps one reference pin for each port and clock edge (a second
``-add_delay`` with another pin replaces the first for both sides), so
the constraints now take the register whose SS-to-FF arrival difference
lies nearest to that of sign-off's two references, and shift the delays
so that ``-max`` meets SS's reference and ``-min`` FF's. On flow run 15's
layout:

::

    reference of clk_core: register gen_pipe[1].u_rmw/gen_queue[0].gen_slot[1].slot_color[28]/CLK
      late_shift 4.49 ps  early_shift 3.79 ps  residual 0.83 ps
      slow u_resolve/slot_word[1014]/CLK  fast gen_pair[1].u_pair/gen_slot[3].slot_data[36]/CLK
    60 paths compared, 0 differ from sign-off by more than 2.0 ps or are timed in one view only

The worst difference left is 0.6 ps, at setup at FF from ``m_hist_tready``,
where the register is off by the residual. ``make compare-timing-bad`` asks
for a residual of 0.01 ps and sees the flow view stop. On flow run 16's own
layout the register chosen (``u_mover.word_1[55]``) is 0.005 ps off, and
``make compare-timing`` in the run found every one of the 60 paths within
0.05 ps of sign-off.

With the budgets as sign-off reads them, global routing's setup repair
started from 124 violating endpoints at its estimate (worst -60.7 ps),
against 58 (-38.7 ps) on flow run 14, and ended at +6.9 ps.

Stages
------

The flow took 4 hours 12 minutes to GDS, the stages on 8 threads and
detailed routing on 14. Setup is the stage's own figure with ``scan_en``
low at SS, and hold at FF.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - instances
     - setup (ps)
     - hold (ps)
   * - synthesis to detailed placement
     - 21
     - 96,360
     - +27
     - \-
   * - clock tree (8,509 hold buffers)
     - 27
     - 106,951
     - -25
     - +13
   * - global route (5,695 hold buffers)
     - 78
     - 112,702
     - +4
     - +19
   * - clock trunks (515 nets)
     - 29
     - 112,702
     - \-
     - \-
   * - detailed route, 0 markers at the end (31 minutes in the router)
     - 34
     - 112,702
     - \-
     - \-
   * - slew repair: 6 nets, 41 pins over, 18 cells, routing again
     - 39
     - 112,720
     - \-
     - \-
   * - ECO (5 swaps), 1 slew pin cleared
     - 11
     - 112,720
     - +9.5
     - +5.2
   * - finish and GDS
     - 13
     - 112,720
     - +9
     - +5

The slew repair stage listed six nets on extracted parasitics, the resolve
select net ``u_resolve/net8544`` among them again (112 loads, 23 pins
over, worst 329.1 ps against 176.1 ps estimated), which it split into 8
groups. After routing again one pin stayed over, ``rs_wdata[119]`` at
321.6 ps, and the ECO stage's SLVT swap cleared it.

Sign-off
--------

The sign-off run at the same commit, which wrote its figures into
runs/signoff.csv:

::

    FAIL  routing      4 of 5 items passed
            fail rules/Corner_Spacing/M6: 1 in .../routing/violations.txt: clknet_0_gen_pair[6].u_pair/gen_slot[0].slot_clk
            and gen_bank[13].u_port.write_data[41] at 179.437 95.472 um
    SIGNOFF FAIL timewarp (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, the lock comparison among them. The marker lies
between a clock trunk wire on M6 and a signal wire that the detailed
router laid beside it, and the router ended with 0 markers of its own
check. The trunk stage holds the trunk shapes around the router with a
20 nm routing keep-out only below M6 (flow/clock_trunks.tcl), since on M2
to M4 the router had left corner spacing short against them on flow run 6.
On M6 and M7 the router keeps only its own spacing to the held shapes. The
mend belongs in the flow (the keep-out on M6 and M7 too, or a repair of
the one signal net after routing), and it needs another run from an empty
build folder. It is open in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - flow run 15
     - flow run 16
   * - setup at SS
     - +7.3 ps
     - +9.5 ps (func, ``u_resolve`` ``out_beat[1]`` to ``full[3]``)
   * - hold at FF
     - +5.9 ps
     - +5.2 ps (``gen_pair[5]`` ``slot_write`` to ``rs_rvalid``, both modes)
   * - signal slew at SS
     - 319.5 ps, no pin over
     - 316.3 ps (``place9689/A``), no pin over
   * - clock insertion at SS, macro leads
     - 329.7 ps, 43.9 to 59.2 ps
     - 329.7 ps, 44.2 to 60.0 ps (bank 6 at the upper edge)
   * - clock-pin slew at TT, port skew at SS
     - 43.1 ps, 34.1 ps
     - 43.6 ps, 33.8 ps
   * - IR drop, power at TT
     - 1.24% and 1.20%, 112.2 mW
     - 1.24% and 1.20%, 112.2 mW
   * - routing check
     - 0 markers
     - 1 M6 corner spacing marker
   * - cell area, routed instances
     - 15,353 um2, 112,833
     - 15,341 um2, 112,720

Every own step passed but one: ``make compare-timing-bad``. Its first bad
input (900 ps pixel budgets) failed the comparison on 20 of 80 paths, as it
must. Its second, a 0.01 ps limit on the two-corner reference register,
stopped the flow view, but on ``clk_ring`` (nearest 0.23 ps), while the
step looked for ``clk_core`` alone, whose register is 0.005 ps off on this
layout. The step now accepts either clock, and ``make compare-timing-bad``
with that change, run on this build after the run, passes. The run ended with
``signoff steps: 20 passed, 2 failed``. ``make compare-timing`` found every
one of the 60 paths within 0.05 ps of sign-off, ``make check-views`` passed
with the unconstrained counts of the integration notes (77 gates, 14,396
flops, 22,970 endpoints), and ``make power-ss`` gave 108.8 mW at SS.
