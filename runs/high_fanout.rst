High-fanout nets: trees by location in place of a fanout limit
==============================================================

Cause
-----

Every slew miss of flow run 4, and the worst of run 3, sat on a net that
timing-driven global placement had buffered and that no later stage looked
at again. In run 3 the
worst was a scan enable branch, 107 SE pins on one BUFx24 (``place9518``)
within a 12 x 14 um box of the ``gen_pipe[3]`` strip:

::

    gen_pipe[3].u_rmw/w_color[20]$_DFF_P_/SE    0.320000    0.434584   -0.114584 (VIOLATED)

In run 4 all 39 pins over the limit at SS were loads of one net,
``gen_pipe[3].u_rmw/net8401``: 104 loads on a BUFx10 (``place8401``), in a
13 x 15 um box at (87, 103) um, fed through a BUFx5 from the flop
``t_word_conf[0]`` of that pipe, which has 131 loads in all. The
stitched database already holds this net unchanged, so it was built before
detailed placement:

::

    fail slew/func/SS: 39 pins over; worst gen_pipe[3].u_rmw/_7498_/A 0.3514 ns (at most 0.32)
    gen_pipe[3].u_rmw/_7561_/A1             0.320000    0.322947   -0.002947 (VIOLATED)

At FF the same net led 60 pins, with three more nets just over the limit: a
95-load branch of ``gen_pair[1]``'s ``queue_get[0]`` select, an 85-load
scan enable branch in ``gen_pipe[7]`` and a 55-load net behind a BUFx5 in
the top level. The buffers of such nets are sized on placement wires, which
see a compact box of 100 loads as a short net. Once routed, their slew grew
by a third and more (the run 3 branch was within the limit at global route
and 434 ps after routing).

Flow run 5 held every net to 32 loads in the repair after global routing.
The repair found 746 nets over that limit and inserted 1,193 buffers in 752
nets, after the placement had been legalized and timed. Setup went from
+15.5 to -13.0 ps at sign-off. Of the 5,769 cells that run 5 added over
run 4, 4,596 are hold buffers from the 20 ps hold margin that came in the
same change, and the fanout limit accounts for the rest.

Distribution by plan
--------------------

Detailed placement now rebuilds every high-fanout net before any repair
(flow/fanout.tcl). A root is any signal net not driven by a tree buffer,
where a tree buffer is a buffer with no port on either side. A root whose
sinks, counted through tree buffers, exceed 32 has its old buffers removed
and gets a new tree:

- the sinks are cut by recursive bisection across the longer side into
  groups of at most 32 loads and 60 um of half-perimeter, and each group of
  four or more gets a BUFx4 at its centroid;
- the buffers and the loads of smaller groups are grouped again, at most 16
  within 150 um, with a BUFx8 at each centroid, until the root drives 16 or
  fewer;
- on placement wires every buffer grows through BUFx6f, x8, x12f and x16f
  until the worst slew at its loads is within 160 ps, half the limit.

Only the trees are new. The repair that follows in the same stage sees them,
sizes the root drivers and buffers their top nets where the slew requires
it. The stage writes every root, with its sinks, box, units and old and new
buffer counts, to ``reports/detail_place_fanout.rpt``. On the stitched
database of run 5 it found 560 roots with 57,461 sinks:

.. list-table::
   :header-rows: 1

   * - root
     - sinks
     - where the loads lie
     - old buffers
     - new buffers
     - levels
   * - ``scan_en``, behind its port buffer
     - 15,195 (15,118 flops and 77 clock gates)
     - the whole core, 27 units
     - 478
     - 510
     - 3
   * - unit resets ``u_ring``, ``u_xbar``, ``u_resolve``
     - 141, 129, 127
     - ring node (34 to 77, 128 to 144 um), crossbar band to the core centre
       (38 to 138, 66 to 142 um), resolve band (130 to 219, 91 to 136 um)
     - 2, 5, 4
     - 5, 8, 6
     - 1
   * - ``queue_get[0]`` of the 8 pair ports
     - 548 each
     - each pair's strip, up to 86 x 26 um
     - 9 to 13
     - 19
     - 2
   * - ``t_word_conf[0]`` of the 8 pipes
     - 130 or 131 each
     - each pipe's strip, up to 99 x 57 um
     - 2 to 5
     - 4 to 6
     - 1
   * - other roots of 256 to 999 sinks, mostly resolve and descriptor queue
       selects
     - 5,470 in 17 roots
     - resolve band, descriptor queue
     - 122
     - 189
     - 1 or 2
   * - roots of 33 to 255 sinks
     - 30,968 in 523 roots
     - mostly within one unit
     - 1,077
     - 1,751
     - 1 or 2
   * - all
     - 57,461 in 560 roots
     -
     - 1,796
     - 2,659
     -

``core_reset`` (20 loads, the unit reset flops) and ``ring_reset`` stay as
the RTL's registered tree builds them. Each unit reset above 32 loads gets a
single level of buffers, so a reset path at 1 GHz passes its flop, the root
net and one buffer. ``scan_en`` is held low in the functional mode and timed
at 10 ns in shift, so its three levels cost nothing there. The clock gate
enables (ENA) have one load each, and their test enables are among the
scan enable's sinks.

Results
-------

The run started from run 5's stitched database (``6_1_scan_stitch.odb``)
with this detailed placement, the committed clock tree stage, and global
routing without ``set_max_fanout``, all at four threads. Run 5 shares run 4's placement and clock tree, so those columns
are run 4's reports.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4 / run 5
     - trees by location
   * - detailed placement: instances, cell area
     - 88,033, 12,345.3 um2
     - 89,235, 12,531.7 um2
   * - detailed placement: slew misses met by repair
     - 12 (27 buffers)
     - 156 (370 buffers)
   * - detailed placement: setup WNS at SS, ideal clocks
     - +23 ps
     - +21 ps
   * - clock tree: instances, cell area
     - 98,523, 13,732.9 um2
     - 99,678, 13,913.5 um2
   * - clock tree: setup WNS at SS, ``scan_en`` low
     - +6 ps
     - -11 ps
   * - clock tree: hold buffers inserted (area growth)
     - 5,021 (+4.6%)
     - 8,373 (+4.5%)
   * - global route: repair before routing again
     - 6 slew and 746 fanout misses, 1,193 buffers in 752 nets
     - 9 slew misses, 16 buffers in 9 nets
   * - global route: hold buffers (20 ps margin)
     - 4,596
     - 5,787
   * - global route: instances, cell area
     - 104,338, 14,293.9 um2
     - 105,492, 14,509.2 um2
   * - global route: setup WNS (TNS) at SS, ``scan_en`` low
     - -2 ps (-2 ps)
     - -42 ps (-339 ps)
   * - global route: hold WNS at SS / FF
     - +26 / +19 ps
     - +27 / +16 ps
   * - slew over 320 ps on global-route parasitics
     - 14 pins, worst 326.6 ps
     - 0
   * - slew over 250 ps on global-route parasitics
     - 8,739 pins
     - 26 pins, worst 298.1 ps
   * - signal nets over 32 loads after global route
     - 2 (42 and 34 loads)
     - 2 (33 loads each)

The slew figures of both columns come from one script that reads the saved
global-route database, estimates parasitics from its stored guides and
counts ``sta::max_slew_violation_count`` with the constraints' 320 ps, then
again with 250 ps. Run 5's 14 pins are SE pins of one scan enable branch in
``gen_pipe[2]``:

::

    gen_pipe[2].u_rmw/r_word_color[12]$_DFF_P_/SE  320.00  326.61   -6.61 (VIOLATED)

Most of run 5's 8,739 pins over 250 ps are scan enable loads. With the
trees, the 26 pins over 250 ps are mostly inputs of upper tree buffers, on
the long nets between levels:

::

    fanout_buffer_778/A                   250.00  298.05  -48.05 (VIOLATED)
    gen_pipe[5].u_rmw/_8654_/A            250.00  286.73  -36.73 (VIOLATED)

In the global-route session itself the count over 320 ps was 0 as well, and
43 pins were over 250 ps.

The trees leave the slew limit with a wide margin, but this run is worse
than run 5 in cells and in setup. Detailed placement gained 1,202 cells and
186 um2, because the trees use 863 more buffers than global placement's and
the repair then placed 377 more, 314 of them on tree nets. Of the 377, 283
are repeaters on long wires. Hold repair at global route added 1,191 more
hold buffers than in run 5. Setup with ``scan_en`` low was already 17 ps
below run 4 after the clock tree.

Roots with little slack left to repair
--------------------------------------

The setup loss came from treeing selects on the critical paths. The script
now leaves a root as timing-driven placement buffered it when its worst
setup slack on placement wires, with ``scan_en`` held low, is under 150 ps
(a tree puts two levels of about 40 ps each on every path through the net),
unless every sink is a scan enable pin. On run 5's stitched database this
rebuilt 488 roots with 51,400 sinks (1,633 buffers removed, 2,422 added)
and left 72 roots to repair (``reports/detail_place_fanout.rpt``):

::

    roots 488, sinks 51400, buffers removed 1633, buffers added 2422, resized 4
    worst load slew 155.8 ps, buffers over 160 ps: 0
    left to timing repair, under 150 ps of setup slack: 72 nets

.. list-table::
   :header-rows: 1

   * - detailed placement
     - run 4 / run 5
     - every root treed
     - roots with 150 ps or more treed
   * - instances
     - 88,033
     - 89,235
     - 89,154
   * - cell area
     - 12,345.3 um2
     - 12,531.7 um2
     - 12,521.8 um2
   * - setup WNS at SS, ideal clocks
     - +23 ps
     - +21 ps
     - +26 ps

That placement is the start of flow run 6, where the later stages and the
slew after routing are measured.

What failed or went unchecked
-----------------------------

- Setup at global route is -42 ps with ``scan_en`` low, against -2 ps in
  run 5. Read back from the saved database, the worst paths (-52 ps) run
  from ``gen_pipe[0].u_rmw/r_bank`` to the address pins of banks 0, 8 and
  9, which are clocked early, as in run 5's miss into bank 9. Each passes a
  leaf buffer of a select tree (``fanout_buffer_2014``, 30 loads, 78.8 ps)
  and two hold cells of 70 to 91 ps. The section above leaves such roots to
  repair; the trial of every root treed is kept as it ran.
- Upper levels span up to 150 um, and their nets drew 283 repeaters from
  the repair. A span of about 60 um for every level, or repeaters placed
  with the tree, was not tried.
- Detailed routing, extraction and sign-off were not run on this database,
  so the margin to the limit after routing is not measured.
- Run 5's column for slew comes from its saved database, not from its own
  session. Reading the guides back warned of missing routes on 24 and 26
  clock pins (EST-0026), which the signal slews do not depend on.
- The sizing pass found no buffer over 160 ps (worst 155.8 ps), so its
  resizing was not exercised on this design.
- The clock tree and global route stages ran from copies of the committed
  scripts, the global route one without ``set_max_fanout``.
