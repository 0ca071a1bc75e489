Release 2.0: overlapped swaps
=============================

Release 2.0 is a new layout of the timewarp engine from changed RTL, on the
same 234.900 x 156.600 um outline as release 1.0. Its splat of one tile
follows the last beat of the tile before after 4 idle cycles instead of
17, so the engine holds 1.8 pixels per clock with a 34 x 32 window on every
tile (1.8408 on the bench's ``sideways`` case, 1.7994 before). It also
carries release 1.1's stale history rule, and ``ID`` reads 0x5457_0200.
The layout is that of flow run 17 (runs/release_run_2_0_pins.rst), built
from an empty build folder in one run at commit 24622a8, with the slew
repair stage after detailed routing that flow run 15
(runs/release_run_2_0_slew.rst) added and the south pins that flow run 17
mends.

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

Release 2.0 is not signed off. It is signed off once one ``make signoff
SIGNOFF_RECORD=--record`` from a clean checkout with an empty build folder,
at one commit, gives ``SIGNOFF PASS`` and every own step passes. Flow run
17 (runs/release_run_2_0_pins.rst) is that run at commit 24622a8. It ended
with ``SIGNOFF FAIL timewarp (not signed off): 26 passed; failed: routing,
slack``. Setup at SS misses by 73.6 ps on 9 endpoints behind the
``s_hist_tuser`` port, whose paths carry three hold cells each from global
routing's hold repair. The routing check found no marker and failed only
on the pending row of flow run 16's M6 marker, which this layout no longer
has. Of the own steps, ``make check-rules`` fails on 92 shapes of two clock
trunk nets that the detailed router moved below M6, ``make
check-metal-rules`` on 42,957 gaps at short edges under the kit's design
rule manual, and ``make drc-full`` did not end within the run. Every other
own step passed. The figures below are flow run 17's.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 2.0
   * - setup at SS
     - at least 0
     - -73.6 ps (func, ``s_hist_tuser`` into ``u_mover``, open)
   * - hold at SS, TT and FF
     - at least 0
     - +6.4 ps at FF (both modes)
   * - clock insertion delay at SS
     - at most 350 ps
     - 327.4 ps
   * - bank macro clock lead
     - 50 +/- 10 ps
     - 44.4 to 59.8 ps
   * - clock-pin slew at TT
     - at most 60 ps
     - 54.1 ps
   * - signal slew at SS
     - at most 320 ps
     - 319.7 ps, no pin over
   * - router's checker on the final layout
     - no marker
     - no marker
   * - sign-off routing check
     - no marker
     - no marker
   * - static IR drop
     - at most 2%
     - 1.24%
   * - power, workload at TT
     - none
     - 112.2 mW (77.5 mW of it in the macros, an estimate)
   * - power, workload at SS
     - none
     - 108.8 mW (77.5 mW of it in the macros, an estimate)
   * - manufacturability rules
     - zero violations
     - 92 clock trunk shapes below M6 on 2 nets (open)
   * - kit's W.3 widths over the whole die
     - none
     - none
   * - kit's gaps at short edges over the whole die
     - none
     - 42,957 (open)

Flow run 16's layout broke the kit's width rule M5.W.3 at the ``clk_core``
and ``rst_core_n`` pins, which were 48 nm wide, and both pins reached
0.24 um below the die. Sign-off's drc passed, since it reads a draw of 77
of the die's 384 windows and its deck marks W.3 only on shapes under
481 nm long. Both pins are now 24 nm wide on M5 tracks and run 0.48 um
into the die, and ``make check-floorplan`` holds every pin to both rules.
``make check-metal-rules`` measures every gap at a short edge and every
W.3 width over the whole GDS, and ``make drc-full`` runs the deck on the
routing layers of the whole die.

Flow run 14 had failed sign-off on two layout items, which flow run 15
mends. The AND2 loads of one resolve select net, ``u_resolve/net8544``,
read up to 405 ps of slew once extracted, against 176 ps on placement's
estimate, so placement's and global routing's repairs left that net
behind one buffer with 112 loads. A slew repair stage after detailed
routing now lists the nets over a limit on extracted parasitics, splits
the loads of such a net by location and buffers the rest, and routes the
block again. The clock trunk stage kept 45 nm from other nets on M4 and
M5, 3 nm short of the end-of-line keep-out, and now keeps 50 nm.

Port budgets in the flow: sign-off times one corner a session and counts
each port budget from the register nearest the mean clock arrival at that
corner, while the flow's stages load SS and FF together. They used to
count from one register chosen for both corners, and read port paths up
to 3.1 ps better than sign-off (flow run 15: ``s_hist_tvalid`` into the
tile mover). The constraints now find the registers that sign-off picks at
SS and at FF, and count each port from one register with shifts that meet
SS's reference on ``-max`` and FF's on ``-min``, since OpenSTA keeps one
reference pin for each port and clock edge. Setup at FF and hold at SS are
then off by at most 2 ps, or the session stops. On flow run 17 the
register chosen is 0.11 ps off for ``clk_core``, and ``make
compare-timing`` finds every one of the 60 worst paths within 0.12 ps of
sign-off.

Listed misses
-------------

Each has a row in ``signoff/pending`` where it is open.

- Release 2.0 is not signed off: flow run 17 fails sign-off's slack
  check by 73.6 ps at SS behind ``s_hist_tuser`` (rows ``release_run`` and
  ``timewarp:slack``).
- Two clock trunk nets run partly below M6 on flow run 17 (row
  ``clock_trunk_rule``).
- 42,957 gaps at short edges lie under the kit's design rule manual, most
  between the router's via pads and the cells' M1 (row ``metal_rules``).
- Sign-off's drc reads only a draw of the die's windows, and its deck
  misses gaps at short edges (row ``drc_windows``, a ``tool:`` row).
- Bank 7's clock lead is 59.8 ps, near the upper edge of the plan's band.
- The ECO stage after the slew repair still swaps cells only, so a hold
  miss left after routing has no repair in the flow.
- No spare cells and no metal-set revision field (release 1.2's).
- With 32 x 32 windows the side jobs set the pace at about 525 cycles a
  tile, so the swaps there cost more than 4 cycles. The target holds.
