Flow run 15: release 2.0, slew repair and trunk spacing
=======================================================

Flow run 15 mends the two layout misses of flow run 14 (runs/release_run_2_0.rst)
on the same RTL and the same database up to global routing. It ran on run
14's build folder. The stages up to global routing kept their stamps.
``make detail_route`` with the trunk stage of commit 85965c5 redid the
trunks and detailed routing, and ``make gds`` at commit 39852e6 ran the
new slew repair stage, the ECO, finish and GDS. So this is not a build
from an empty folder, and every stage from the trunks on ran from the
committed scripts.

Trunk spacing
-------------

The 9 M5 markers of run 14 were ``Lef58EolKeepOut``: the technology LEF
keeps 48 nm clear ahead of an M4 or M5 line end narrower than 25 nm and
takes any corner of another shape inside that box. The trunk stage kept
45 nm from other nets' shapes on M4 and M5, so at three places an M5 stub
of one slot clock trunk ended 45 nm short of the via pad of another:

::

    net A  M5   136848 97248 136872 97288    (line end at y 97288)
    net B  via  136837 97333 136883 97379    (pad corner 45 nm ahead)

The clearance on M4 and M5 is now 50 nm. The trunk stage placed all 2,190
via stacks again (the same three pins with fewer than 40 choices, one
reaching 196 nm), and routed all 515 nets, in 1,940 s.

Slew repair
-----------

Run 14's slew misses were on nine nets. On extracted parasitics at the
start of the new stage:

::

    listed: u_resolve/net8544   112 loads,  75 pins over, worst 405.2 ps extracted, 176.1 ps estimated
    listed: bus_color[26]         5 loads,   3 pins over, worst 386.6 ps extracted, 303.8 ps estimated
    listed: rs_wdata[0]           6 loads,   2 pins over, worst 379.0 ps extracted, 298.2 ps estimated
    ...                         (six more long nets, 327.0 to 366.0 ps)

The resolve select net reads 2.3 times its placement estimate, so no
margin on the estimate would have reached it, and global routing's repair
(10% margin) did not. The stage splits a listed net of more than 24 loads
by location (eight BUFx4f, 16 loads at most within 20 um each) and gives
the rest to the resizer at a 40% slew margin with every other net and
cell held (17 buffers on eight long nets). The 25 new cells moved at most
7.4 um in legalization.

The first version then routed the changed nets alone on the routed block.
On run 14's database the router ripped up nets beside the new wiring in
its first iterations and stopped on a pin of an untouched net that it
found without an access point, once in each of three rounds:

::

    [ERROR DRT-1231] Pin gen_pipe\[4\].u_rmw/d_color\[6\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin gen_pair\[6\].u_pair/gen_slot\[2\].slot_data\[27\]$_DFF_P_/SI does not have access point

Each round took 10 to 20 minutes, so the stage now removes every wire but
the clock trunks' and routes the block again from its global routes, as
the routing stage does (about 50 minutes, 0 markers at the end).

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - pins over a slew limit, flow corners, after routing
     - 96
     - 1 (``bus_color[52]``, 322.8 ps), cleared by the ECO's SLVT swap
   * - setup at SS before the ECO stage
     - -42.6 ps
     - -7.2 ps
   * - setup at SS after the ECO stage
     - +10.5 ps (23 swaps)
     - +7.3 ps (5 swaps)
   * - hold at FF
     - +5.7 ps
     - +5.9 ps
   * - instances
     - 112,808
     - 112,833

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - clock trunks
     - 33
   * - detailed route, 0 markers at the end
     - 51
   * - slew repair: two extractions, repair, routing again (0 markers)
     - 62
   * - ECO (5 swaps), finish, GDS
     - 18

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` at commit 5a2b27e on the same
build folder, which wrote release 2.0's figures into runs/signoff.csv:

::

    SIGNOFF PASS timewarp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - flow run 14
     - flow run 15
   * - electrical, slew at SS
     - 83 pins over, worst 376.8 ps
     - 0 pins over, worst 319.5 ps (``fanout_buffer_308/A``)
   * - routing
     - 9 ``Lef58EolKeepOut`` markers on M5
     - 0 violations
   * - setup at SS
     - +10.5 ps
     - +7.3 ps (func, ``gen_pipe[2]`` ``w_valid`` to bank 2's address)
   * - hold at FF
     - +5.7 ps
     - +5.9 ps (``gen_pair[5]`` ``slot_write`` to ``rs_rvalid``)
   * - clock insertion at SS, macro leads
     - 329.4 ps, 43.7 to 59.0 ps
     - 329.7 ps, 43.9 to 59.2 ps
   * - clock-pin slew at TT, port skew at SS
     - 43.2 ps, 33.8 ps
     - 43.1 ps, 34.1 ps
   * - IR drop, power at TT
     - 1.24% and 1.20%, 112.2 mW
     - 1.24% and 1.20%, 112.2 mW
   * - record
     - fail (release 1.0's rows)
     - written

Every own step before the hand-off passed: check-rules at zero and its bad
input, check-clock and its bad input, check-scan-enable (+4,352.3 ps, hold
+117.2 ps at SS and +99.5 ps at FF) and its bad input, check-floorplan,
scan-sim and scan-sim-cut, fourstate and fourstate-cut, the two pictures
and clock-corners. ``make handoff`` and ``make check-views`` passed, the
latter with the unconstrained counts that the integration notes now give
for release 2.0 (77 gates, 14,396 flops, 22,970 endpoints).
``check-views-bad`` passed. ``make compare-timing`` failed on one path
from the ``s_hist_tvalid`` port, which the flow times 3.1 ps better than
sign-off:

::

    13.9     10.8     10.8      3.1  u_mover.fill[1]$_SDFF_PP0_/D from s_hist_tvalid  MISS
    61 paths compared, 1 differ from sign-off by more than 2.0 ps or are timed in one view only

The step's one-corner sessions (the ``mode`` column) equal sign-off on all
61 paths. The flow's session loads both corners, as the stages do, and the
constraints then count every port budget from one reference register
chosen for both corners (a ``gen_pipe[6]`` register here), while each
one-corner session picks its own. Run 14 showed the same on two paths of
the same port (2.5 ps). The row stays open in ``signoff/pending``.

``make power-ss`` passed: 108.9 mW on the workload at SS, 77.5 mW of it in
the macros (an estimate). The run ended with ``signoff steps: 21 passed, 1
failed``, the failure being compare-timing.
