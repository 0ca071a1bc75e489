Release 2.0: overlapped swaps
=============================

Release 2.0 is a new layout of the timewarp engine from changed RTL, on the
same 234.900 x 156.600 um outline as release 1.0. Its splat of one tile
follows the last beat of the tile before after 4 idle cycles instead of
17, so the engine holds 1.8 pixels per clock with a 34 x 32 window on every
tile (1.8408 on the bench's ``sideways`` case, 1.7994 before). It also
carries release 1.1's stale history rule, and ``ID`` reads 0x5457_0200.
The layout is that of flow run 14 (runs/release_run_2_0.rst).

Releases 1.0 to 1.2 stay as released. Their ECO scripts and patches are
kept in ``eco/``, outside the build and CI, and run from a checkout of
commit dde49b7 (``make signoff``, ``make eco-signoff``, ``make
spares-signoff`` or ``make release-1.2``).

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - unit
     - change
   * - tile control
     - runs splats and side jobs as an alternating chain instead of
       phases: a tile's splat starts once the lanes are free and the side
       job before it has been served, and its side job once the tile
       before has left the pipes (interface specification, section "Tile
       sequence"); a tile start that copies a new frame set waits for the
       tile before to leave the pipes
   * - warp lanes
     - carry each beat's buffer to the crossbar, report the lanes free
       (``splat_taken``) and each buffer drained (``splat_done``, two bits)
   * - crossbar
     - carries the buffer bit on its buses and flags, by buffer, the
       splats sent in the last two cycles
   * - bank pipes
     - take the buffer from the splat's address instead of a global bit,
       so their snoops compare it too, and report busy by buffer
   * - resolve
     - two reorder slots for each pair instead of one, and an ``idle``
       flag for tile control
   * - tile mover
     - release 1.1's stale history rule (a word stored with age 63 gets
       confidence 0)
   * - ring slave
     - ``ID`` 0x5457_0200

The RTL grows from 87,864 to 94,919 synthesized cells, about 5,900 of them
in the second reorder slots, and the starting utilization on the frozen
outline from 52.02% to 54.76% (doc/plan.rst, section "RTL freeze").

Release 2.0 has no spare cells and no metal-set revision field. Release
1.2 placed them by an ECO on release 1.1's routed block, and that stage
was not carried to the new layout.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - bench run
     - limit
     - release 1.0 RTL
     - release 2.0
   * - ``workload`` (``sustained_pixels_per_clock``)
     - at least 1.8
     - 1.8346
     - 1.8532
   * - ``sideways``, 34 x 32 windows on every tile
       (``sideways_pixels_per_clock``)
     - at least 1.8
     - 1.7994
     - 1.8408

On the sideways case every swap costs 4 idle cycles. With 32 x 32 windows
the side jobs set the pace instead, at about 525 cycles a tile (doc/plan.rst,
section "Tile flow and throughput").

Sign-off state
--------------

Release 2.0 is not signed off. ``make signoff`` on flow run 14 ended with
``SIGNOFF FAIL timewarp (not signed off): 26 passed; failed: routing,
electrical, record``. Every own step before the hand-off passed, the
manufacturability rule check at zero and ``make check-clock`` among them.
``make handoff`` passed, and ``make check-views`` failed on its count of
the registers that the shift hand-off SDC leaves unconstrained (14,396
flops behind gates and 22,970 endpoints against release 1.0's 13,250 and
21,784, which the integration notes state), with its 73 view checks
passing, and ``make compare-timing`` failed on 2 of 61 paths.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 2.0
   * - setup at SS
     - at least 0
     - +10.5 ps (func, into a bank pipe's R stage)
   * - hold at SS, TT and FF
     - at least 0
     - +5.7 ps at FF (both modes)
   * - clock insertion delay at SS
     - at most 350 ps
     - 329.4 ps
   * - bank macro clock lead
     - 50 +/- 10 ps
     - 43.7 to 59.0 ps
   * - clock-pin slew at TT
     - at most 60 ps
     - 43.2 ps
   * - signal slew at SS
     - at most 320 ps
     - 376.8 ps, 83 pins over
   * - router's checker on the final layout
     - no marker
     - 9 M5 end-of-line keep-out markers
   * - static IR drop
     - at most 2%
     - 1.24%
   * - power, workload at TT
     - none
     - 112.2 mW (77.5 mW of it in the macros, an estimate)
   * - manufacturability rules
     - zero violations
     - zero

Listed misses
-------------

Each has a row in ``signoff/pending``.

- Slew: 83 pins at SS over the 320 ps limit, worst 376.8 ps. Most are the
  AND2 loads of one resolve net, ``u_resolve/net8544``, which one BUFx10
  from placement's repair drives with 112 loads. The high-fanout pass at
  placement leaves roots with under 150 ps of setup slack to the repair,
  and the ECO stage swaps cells only, so the net keeps its one buffer.
- Routing: 9 M5 end-of-line keep-out markers, three at each of three
  places, between two clock trunk nets of one pair port's slot clocks
  (``gen_pair[1]``, ``gen_pair[4]`` and ``gen_pair[6]``). The detailed
  router ended with no marker, and the kit's DRC deck passes.
- ``make check-views``: the unconstrained register counts are compared
  with release 1.0's figures; the integration notes are not yet written
  for release 2.0.
- ``make compare-timing``: 2 of 61 paths 2.5 ps apart from sign-off, both
  from the ``s_hist_tvalid`` port into the tile mover.
- ``record``: runs/signoff.csv holds release 1.0's figures until a passing
  run records release 2.0's.
- No spare cells and no metal-set revision field (release 1.2's).
- With 32 x 32 windows the side jobs set the pace at about 525 cycles a
  tile, so the swaps there cost more than 4 cycles. The target holds.
