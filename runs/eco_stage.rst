ECO stage on the routed block
=============================

The ECO stage (``flow/eco.tcl``, target ``make eco``) reads the routed
database ``10_detail_route.odb`` and times it on parasitics extracted in a
session of its own. It repairs only by swaps that keep a cell's layout:
threshold voltage swaps for setup, and for each pin over its slew limit the
driver's SLVT twin. A swap that the resizer makes to a cell of another
layout is undone. The stage then checks that no net's pins changed and that
no cell was added or removed, writes the swaps to ``eco_swaps.txt``, and
puts them onto the routed database in a fresh session
(``flow/eco_apply.tcl``), which writes ``11_eco.odb``. The finish stage, the
GDS, the views and sign-off read that database. The clock network is held
dont_touch for the whole stage: every net and cell found from ``clk_core``
and ``clk_ring`` through buffers, inverters and clock gates, and every
register and macro that it clocks. The summary is
``reports/eco_summary.rpt``.

Earlier versions of the stage also gave buffers and hold buffers and routed
the changed nets again. The sections below show why that part was taken
out.

The crash of flow run 3
-----------------------

The first version of the stage ran on flow run 3's database. Repair went as
planned, and the detailed router then broke down in its first iteration:

::

    [INFO RSZ-0038] Inserted 16 buffers in 16 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO DRT-0184] Done with 407255 vertical wires in 9 frboxes and 293722 horizontal wires in 6 frboxes.
        Completing 30% with 1217862 violations.
        Completing 100% with 3086628 violations.
    Error: _00001_ 2 pin not visited #guides = 44
    Error: checkConnectivity break, net _00001_
    Error: checkConnectivity break, net s_hist_tdata[9]
    exit 139

The log holds 14,030 "pin not visited" lines and 1,943 nets with a
connectivity break before the segmentation fault. We rebuilt the database
that the router was given (same script, same repairs, 17 cells moved at most
8.4 um) and compared it with the routed database, net by net.

The first net named, ``_00001_``, was not touched by the ECO. It has nine
pins and 23 guides. The router's list of objects that it could not reach
from the net's pins starts with an M2 segment from (49.707, 73.629) to
(50.373, 73.629) and a VIA12 at (49.707, 73.629), which is where the wire
lands on pin ``_11162_/A``. That via and the M2 segment lie in the gcell
from (49.59, 73.53) to (50.16, 74.10), where the net has no guide on any
layer, and six more pieces of its M2 and M3 wiring lie outside its guides
too. The guides in the database are the global router's. The first
detailed route strayed from them by a gcell, which it may do, and did not
write back the widened guides it used (``[INFO DRT-0245] skipped writing
guide updates to database``). In flow run 3's routed block, 52,047 of
93,945 nets have some wire outside their stored guides. The last net named,
``s_hist_tdata[9]``, has its port, its one pin and its whole wire inside
its eight guides in both databases, so it was a casualty of the broken
iteration and not a cause of it.

The stage had also run the extractor in the same session, and the extractor
rewrites the wires that it reads:

.. list-table::
   :header-rows: 1

   * - wire records
     - routed database
     - after extraction
   * - paths
     - 1,905,582
     - 94,641 (and 142,947 junctions)
   * - patches (``RECT``)
     - 152,002 on 58,925 nets
     - 0
   * - vias
     - 978,429
     - 975,342 (the 17 rerouted nets)

Every net became one ordered tree and every patch of the router was
dropped, so the router read a block that no longer matched what it had
written. Run again on the unchanged routed database of flow run 3, with no
extraction and no edit, the router instead stopped in its first iteration
with the fault that the sign-off notes describe:

::

    [ERROR DRT-1231] Pin u_resolve/slot_word\[836\]$_DFFE_PP_/SE does not have access point

Fix
---

Extraction runs in a session of its own on the routed database, and the
stage reads only its SPEF, so the wires reach the router as it wrote them.
Before routing, the guides of every net that keeps its wires are widened to
every gcell that its wires and patches use, and every rerouted net must have
guides. Should the router still stop with DRT-1231 on a kept net, that net
loses its wires and the router runs again, at most five times. The figures
after the ECO come from a second extraction made after ``11_eco.odb`` is
written, as the finish stage does.

Three more faults were met on flow run 5 on the way, each stopping a run
before routing. The timer crashed in its fanout check (signal 11 in
``CheckFanouts``), so the summary leaves fanout out. The incremental round
of global routing loads the database's global routes, and the resizer
builds its buffer trees on them. The route of
``gen_lane[0].u_lane/_2886_`` reaches only one of its pins, and buffering
stopped on it:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'gen_lane\[0\].u_lane/_7300_/Y' and net 'gen_lane\[0\].u_lane/_2886_' at grid (33915, 56145): found route to 1 pins

It did so with the estimates of changed nets set to Steiner trees, with the
routing layers set before or after the round opened, and after the net had
been routed again in a fresh round (15 times, the same tree each time). Run
before the round opened, sizing crashed instead in the global router's
callback (``grt::GlobalRouter::addDirtyNet`` under ``dbInst::swapMaster``).
The stage now opens the round first, and a net named by RSZ-0074 is held
dont_touch and left without buffers while the repair is repeated. The
summary lists such nets.

Run on flow run 5
-----------------

The stage was run on a copy of flow run 5's routed database with four
threads. It did not finish: every attempt stopped before routing, so there
is no ``11_eco.odb`` and no figure after routing. Extraction in its own
session took about 3 minutes, and reading the SPEF, timing and the clock
walk about 6 more. The clock walk held 1,631 nets and 17,280 cells. On the
extracted parasitics the block shows the misses of sign-off:

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - sign-off, run 5
     - ECO stage, before repair
     - after sizing (resizer's estimate)
   * - worst setup, scan_en low
     - -13.0 ps, 4 endpoints
     - -13.0 ps, 4 endpoints (TNS -37.7 ps)
     - +5.8 ps, 4 cells sized up
   * - pins over the 320 ps slew limit
     - 1 (place7454/A, 321.8 ps)
     - 1 (place7454/A, 321.8 ps)
     - not reached
   * - worst hold
     - -0.8 ps (scan_in[7])
     - -1.7 ps (scan_in[7])
     - not reached

::

    [INFO RSZ-0094] Found 4 endpoints with setup violations.
    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'gen_pipe\[7\].u_rmw/_6092_/Y' and net 'gen_pipe\[7\].u_rmw/_2252_' at grid (186675, 143355): found route to 1 pins, expected 5
    [ERROR FLW-0096] buffer repair failed (RSZ-0074), see build/eco_dev/reports/eco_repair_design.log

Buffer repair stopped with RSZ-0074 on 21 different nets in turn, each a
plain logic net. The stage held 20 of them and then gave up, at its limit.
A trial copy of the stage that ran a full global route of the block before
opening the round stopped on the same nets, so the routes were not stale:
the resizer cannot build its trees for these nets while a round is open.
The global route stage of the flow runs the same buffer repair after a full
global route with no round open, and there it works. That order (full
global route, repairs, then the incremental round around legalization and
the changed nets) is the next thing to try. It gives every kept net new
guides as well, which the guide widening has to cover.

The trial on run 6's trunk fixes
--------------------------------

With the trunk stage's fixes, run 6's global route database was routed
again with the trunks held (no violation left), and the stage ran on that
routed block. Sizing found the setup misses and cleared them, and sizing
the two drivers behind the slew misses cleared those, so the buffer repair
(now run only where a pin is still over its limit) had nothing to do. The
sizing moved six cells, whose 13 nets went to the detailed router with the
other nets' guides widened, and the router broke down in its first
iteration as on flow run 3:

::

    ECO: 0 cells added, 6 resized, 0 removed, 13 nets to reroute
    guides: 304507 gcells added on 58094 kept nets
        Completing 30% with 1310915 violations.
        Completing 60% with 2091459 violations.

The run was stopped there. So the stage was changed to repairs that keep
the layout, and routes nothing: setup by threshold voltage swaps only, and
each slew driver swapped for the same cell at SLVT (the LVT and SLVT views
of a cell differ only in their implant layers, which the stage checks cell
by cell before it counts a net as unchanged). On the same routed block
this cleared setup (19 swaps, worst +9.7 ps in the stage's own timing) and
both slew misses (2 swaps), with no net changed. Buffers, hold buffers and
larger cells are not given; what is left over is counted in the summary,
and the stage stops (FLW-97) if any net has changed. It is now in the chain
to GDS, between detailed routing and the finish stage.

Not checked
-----------

- The routing half of the stage (guide widening, the DRT-1231 retry,
  detailed routing of the changed nets) broke down on the trial above and
  was taken out. Why the router's first iteration counts millions of
  violations on a routed block with its guides widened was not found.
- The crash of flow run 3 was not rerun to the end. The database given to
  the router was rebuilt with the same script and compared, and the
  router's lines above are those of the earlier run. Whether the dropped
  patches or the wires outside the guides did more to break that run was
  not separated.
- Special clock nets were not tried. A copy of run 5 with its first six
  trunk nets turned into special nets with special wiring was prepared, but
  there was no time to run the stage on it.
- The stops of ``flow/eco_apply.tcl`` were each seen to fail once on a bad
  input, with a copy of the tree stage's database standing in for the
  routed one: a swap line without a master (FLW-110), an instance that does
  not exist (FLW-111) and, with an empty swap list, the unrouted nets of
  that database (FLW-112). The stops of ``flow/eco.tcl`` on a changed net
  (FLW-97) and on an added or removed cell (FLW-98) were not driven to fail.
- ``make eco`` ran as a stage of the chain on flow run 7.
