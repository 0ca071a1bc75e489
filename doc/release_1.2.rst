Release 1.2: spare cells and a metal-set revision
=================================================

Release 1.2 prepares the block for fixes that change metal and via layers
only. It adds clusters of spare cells over the standard cell area, and it
takes the low byte of ``ID`` (the minor revision) from tie cells that a
metal change can swap. The engine's behaviour is that of release 1.1, and
``ID`` reads 0x5457_0102. The change is an ECO on the routed database of
release 1.1 before fill, in the same form as release 1.1, so ``make
signoff`` still rebuilds and signs off release 1.0 and ``make
eco-signoff`` release 1.1.

The main tree now holds release 2.0, a new layout with other RTL, and its
build no longer includes the ECO targets. This release is rebuilt from a
checkout of commit dde49b7 with ``make spares-signoff`` (or ``make release-1.2`` for the whole chain).

Sources
-------

The patches in ``eco/spares/patches`` apply on top of those of release 1.1
(``eco/patches``) to a copy of the sources in ``build/spares/src``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - patch
     - contents
   * - ``40-ring-slave.patch``
     - ``ID_VALUE`` takes its low byte from ``ID_REVISION``, 0x02
   * - ``50-model.patch``
     - the reference model's ``ID`` value and its unit test
   * - ``60-bench.patch``
     - the bench expects 0x5457_0102, and a mutant script for the
       revision value

In the RTL the revision is a constant, which synthesis folds into the read
multiplexer. The layout does not: the ECO builds the bits from tie cells,
and equivalence shows that the two agree. A full resynthesis of this RTL
would fold the bits again, so a later release built from RTL must keep the
tie cells as instances (a black box in synthesis) to stay metal-settable.

Revision field
--------------

The ring slave answers a read with a response register, ``response_shift``,
whose bits 15:8 take the low byte of the register value when the response
is loaded. For a read of ``ID`` (address 0x00) that value is the minor
revision. The register loads ``ID`` exactly when a read is pending, no
status read is waiting, no response is going out and the read address is
zero. In the 1.1 netlist these terms are the QN pins of ``read_pending``,
``status_waiting``, ``response_left[2:0]`` and ``read_address[7:0]`` (the
scan flops have QN only, and their D pin takes the true next state). The
ECO finds those flops by their register names, which survive synthesis.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - cell
     - master
     - function
   * - ``revision_address_low``, ``revision_address_high``
     - AND4x1, LVT
     - read address bits 3:0 and 7:4 all zero
   * - ``revision_idle``
     - AND4x1, LVT
     - no status read waiting and ``response_left`` zero
   * - ``revision_pending``
     - INVx1, LVT
     - ``read_pending`` from its QN
   * - ``revision_select``
     - AND4x1, LVT
     - the response register loads ``ID``
   * - ``revision_or_B``
     - AO21x1, LVT
     - D of ``response_shift[8+B]``: the old D net, or the select ANDed
       with revision bit B
   * - ``revision_high_B``, ``revision_low_B``
     - TIEHIx1, TIELOx1, LVT
     - the pair for bit B; the one of the bit's value drives
       ``revision_net_value_B``, the other's output is open

That is 29 cells. The AND4 gates have five signal pins and take the
padding rule. In release 1.1 bits 15:8 load 0 for ``ID``, so ORing the
revision into the D input changes nothing else. A metal-only change sets a
bit by moving the AO21's A2 pin from one cell of the pair to the other:
one net changes its driver, and no cell is added or moved. The pair of a
bit is found by query, from the AO21 whose output drives the D pin of
``response_shift[8+B]``.

The revision logic runs on ``clk_ring`` (10 ns). The AO21 adds one gate to
the response register's D paths, which have several nanoseconds of setup
slack, and only adds hold margin.

Spare cells
-----------

A metal-only fix of this RTL mostly needs simple gates, a few complex
gates, a multiplexer and a register or two near the logic it changes. Each
cluster holds the mix below, all LVT, at the drive strengths that
synthesis used most for each function. The library has no 2:1 multiplexer,
so a multiplexer is an AO22 with a spare inverter on its select.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - master
     - count
     - use
   * - INVx1, INVx2, INVx4
     - 3
     - inversion, select of a multiplexer, small buffering
   * - BUFx2, BUFx4
     - 2
     - buffering and delay
   * - NAND2x1, NOR2x1
     - 2 each
     - any logic in two levels
   * - AND2x2, OR2x2
     - 2 each
     - gating and enables
   * - AOI21x1, OAI21x1
     - 2 each
     - set and clear terms
   * - AOI22x1
     - 2
     - two-term select
   * - XOR2x2, XNOR2x2
     - 1 each
     - compare and parity
   * - AO22x1
     - 2
     - 2:1 multiplexer with an inverter
   * - SDFHx1
     - 3
     - register, the scan flop of the design
   * - TIELOx1
     - 2
     - ties every spare input of the cluster
   * - TIEHIx1
     - 1
     - a constant 1 for a fix, output open

A cluster holds 26 spares and 3 tie cells. There are 40 clusters, so 1,040
spares, 1.00% of the 103,732 standard cells of release 1.1, and 1,160 cells
with the tie cells. Spare LVT cells lower the SLVT share (12.9% of the standard cells in
release 1.1, physical-only cells left out) and never raise it. A metal-only change cannot swap a cell's
threshold voltage, and ``clk_core`` closes with a few picoseconds of setup
slack, so a fix on a critical ``clk_core`` path may find the LVT spares too
slow. Such a fix needs a new base.

Cluster centres lie on an 8 by 5 grid over the core (28.8 um by 30.5 um).
A grid point on an SRAM, or within 4 um of one, moves to the nearest point
outside every macro, since the macros abut in pairs. On the cell centres of
release 1.1 the grid points lie within 21.0 um of every standard cell, in a
straight line, under the 25 um aim. Wires run along x and y, so a fix may
need up to about 30 um of wire to reach a spare. The check on the final
database measures the figure again, from each cluster's centre (the mean of
its cells' centres).

Every spare input is tied to one of its cluster's two TIELO cells, so
each tie net carries 32 or 33 pins. A
metal-only change frees an input by cutting its tie wire. Every spare
output is open. Spares with five or more signal pins (AOI22, AO22 and
SDFH) take one site of padding on each side, like every such cell of the
block. Tie nets are routed on M2 to M4 only, so none uses a reserved M7
track.

Spare registers
~~~~~~~~~~~~~~~

The spare SDFH cells have CLK, D, SE and SI tied low, so they are off the
clock tree, which stays exactly as in release 1.1, and outside every scan
chain. A fix that uses one must connect its CLK pin to a nearby leaf net
of its clock by a metal change. That adds one clock pin (about 0.6 fF)
and up to 25 um of M2 to M4 wire to the leaf, a few picoseconds of
insertion delay on that leaf and a rise in its slew. Release 1.1's worst
clock slew at TT is 54.7 ps against the 60 ps limit, so the fix must pick a
leaf with room, by query of the leaf drivers' slew, and is judged by
sign-off's clock slew check. Most ``clk_core`` leaves hang behind the 77 clock
gates, so the leaf must be one of the register's own enable, or an
ungated one. The spare has no reset pin: like every register of the block
it takes a synchronous reset through logic on D, from spare gates. It has
QN only, so a fix that needs Q adds a spare inverter. A register that is
used must join the scan chains, since the block is full scan: the same
change splices it in (SI from a neighbour's QN, SE from the local
``scan_en`` branch, and the neighbour's old load moved to its QN), which
inverts the chain once more, and the scan shift simulation must be run
with the new chain order. The fix's own sign-off configuration then lists
the used register under ``except`` of ``clock_tree``, with this reason.

Until then the spare registers have no clock. OpenSTA reports their clock
pins as unclocked (``check_setup``), and the project's clock and floorplan
checks count them apart, as registers whose clock and every input sit on
a tie cell.

Finding spares
~~~~~~~~~~~~~~

Spare instances are named ``spare_`` followed by the cluster and the
master, but a fix must find them by query, never by the instance names or
places of one run. Take the cells whose names start with ``spare_`` and
whose master is the function needed, whose inputs are all on a tie net,
and choose the nearest to the logic being changed, for example in
OpenROAD::

  set candidates [get_cells -filter "ref_name == NAND2x1_ASAP7_75t_L" spare_*]

The cell is then used by disconnecting its inputs from the tie net and
connecting them, and its output, to the nets of the fix.

ECO sessions
------------

The ECO runs on ``build/eco/flow/11_eco.odb``, the routed database of
release 1.1 before fill. The block is routed, so a new cell can go only
where it sits under no signal wiring it would short to. A first trial that
legalized the spares into the nearest free sites, wherever they were, gave
the detailed router 1,045 violations after its first pass, nearly all on
M2: SDFH cells carry M2 shapes of their own, which shorted with start
wires running over them (220), and tie nets shorted with start wires where
they reached pins under them (about 280). The router then had to move
start nets, and stopped on a start pin without an access point (DRT-1231).
The record is runs/eco_spares.rst.

1. ``eco/spares/place_spares.py`` chooses every new cell's site, free of
   start cells and their padding and with the cell's own padding. A cell
   without M2 shapes goes only where start nets use at most three of the M2
   tracks over its width, so its pins can be reached and joined on M2. An
   SDFH has M2 shapes of its own over most of its width, so its site must
   be free of start M2 wiring (40 nm clearance), or else it displaces the M2
   wiring of start nets that are not clock nets, which are then routed
   again: at most two within 8 um and then 16 um of the target, then up to
   four and eight within 16 um, since a register further out would need a
   tie net across the macros. Fewer displaced nets win over a shorter
   distance. No new cell comes within 100 nm of clock wiring on M2 or M3. Tie cells go nearest the cluster centre, then the
   spares from the widest, and each spare's inputs go to the tie net with
   the fewest pins so far. The revision cells go around the ring slave
   flops that they join. On release 1.1 this places every cell within
   15.9 um of its cluster's grid point and displaces 178 start nets.
2. ``eco/spares/spares.tcl`` adds the revision field and the spare clusters
   in those sites, checks the placement with every start cell unchanged,
   and runs an incremental global route on M2 to M4 around the edits, so
   that no tie or revision net takes a reserved M7 track. Every changed net
   loses its wires.
3. ``eco/spares/spares_route.tcl`` runs the detailed router with the clock
   trunks held, keeps every shape of every net before and after, and stops
   on any net rerouted beyond the list of the first session or any rerouted
   net with M7 wiring.
4. The finish stage of release 1.0 adds fill, writes the final views and
   extracts the layout. Timing is judged on those extracted parasitics
   (``make spares-timing``) and by sign-off. No repair is planned, since
   the revision logic is on ``clk_ring`` and the spares load nothing.

Bounds
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - plan
     - sign-off goal
   * - cells moved, resized, removed
     - 0
     - 0
   * - cells added
     - 1,189 (1,160 spares and tie cells, 29 revision cells)
     - at most 1,189
   * - nets rerouted
     - 300 (80 tie nets, 5 new revision nets, 8 value nets, 8 new D nets,
       8 old D nets, 13 QN nets, 178 displaced start nets), and up to 40
       more start nets beside the new cells
     - at most 340

The trial routes are in runs/eco_spares.rst. The first, on free sites
alone, broke down in the router. On the later placements the router
finished clean but moved 18 to 30 start nets beyond its list, and one slot
clock leaf (``clknet_4_3__leaf_gen_pair[6]``) in every trial, wherever the
spares sat. The route stage therefore allows up to 40 further start nets,
clock leaves among them (the trunks are held), lists them, and stops
beyond that or on any new net with M7 wiring. Timing of the result is
judged on its extracted parasitics and by sign-off.

Metal-only trial
----------------

To show that the base can take a metal fix, a trial change on the final
1.2 database (``build/spares/flow/final.odb``, with fill) sets the revision
to 0x03. It is not a release. A real fix must start from the database that
went to the mask shop, kept as it was, not from a rebuild, because
rebuilds may differ in their base layers (runs/rebuild_repeatability.rst).
The trial starts from the 1.2 database of its own build. It finds the pair
of bit 0 from the OR gate that drives ``response_shift[8]``, moves
``revision_net_value_0`` from the TIELO cell to the TIEHI cell, removes that
net's wire and routes it again with the detailed router, with every other
net and the clock trunks untouched. No cell is added, removed, moved or
resized, so its timing comes only from the extracted parasitics of the
changed layout. Its source copy (``build/metal/src``) adds
``eco/metal/patches`` to those of release 1.2, and its sign-off
configuration keeps ``base_layers`` with cells added, removed, moved and
resized at 0 and at most 2 nets rerouted. The session itself stops on any
cell changed, any other net rerouted or any M7 shape on the changed net,
and the rule check runs on the result. The trial uses no spare cell, so
lifting a tie and wiring a spare by query are not exercised.

Result
------

The ECO ran on flow run 11's build (release 1.0 at b081a60, release 1.1 at
22abb8a) as flow run 12, at the commits of this release. The route stage
finished with no router marker and 330 nets rerouted against 300 planned,
30 of them start nets beside the new cells (one a slot clock leaf), and no
new net on M7. Timing equals release 1.1's to a tenth of a picosecond.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1
     - release 1.2
     - from
   * - cells added, moved, resized, removed
     - \-
     - 1,141, 0, 0, 0
     - sign-off goals
   * - nets rerouted
     - \-
     - 320
     - sign-off goals
   * - setup at SS
     - +6.7 ps
     - +6.7 ps
     - sign-off slack
   * - hold at FF
     - +10.3 ps
     - +10.3 ps
     - sign-off slack
   * - clock-pin slew at TT
     - 54.7 ps
     - 54.7 ps
     - sign-off clocks
   * - clock insertion at SS
     - 332.8 ps, 113.0 ps
     - 332.8 ps, 113.0 ps
     - ``make spares-check-clock``
   * - SLVT share of standard cells
     - 12.9%
     - 12.7%
     - ``make spares-check-clock``
   * - farthest standard cell from a cluster centre
     - \-
     - 21.96 um
     - ``make check-spares``
   * - power, workload at TT
     - 108.9 mW
     - 108.9 mW
     - sign-off power

Sign-off counts 1,141 cells added, 48 fewer than the plan's 1,189: the 40
spare TIEHI cells and the 8 unused cells of the revision pairs connect to
nothing, and a netlist comparison does not see them.

Sign-off state
--------------

``signoff run signoff/timewarp_spares.toml`` passes every check but one:
``frozen`` fails its ``clock_tree`` item on the 120 spare registers, each
counted as an added member of the clock tree although its clock pin is on
a TIELO net. The smallest case, release 1.1 with one such register added
(``eco/spares/one_spare_case.tcl``, ``signoff/timewarp_spare_case.toml``
run with ``--only frozen``), fails the same way. The plan keeps the spare
clocks tied, so the item is open in signoff/pending with a ``tool:``
reason, and ``make spares-check-clock-tree`` stands in for it: every clock
net, tree cell with its place and orientation, and sink of release 1.2
equals release 1.1's. Release 1.2 is therefore not signed off: its best
verdict is SIGNOFF OPEN with that one row.

Flow run 13 (runs/release_run_1_2_clean.rst) is the release run: one
``make release-1.2`` in a clean clone of commit 77e272f with an empty
build folder. It rebuilt releases 1.0 and 1.1 on the way (1.0: ``SIGNOFF
PASS timewarp: 28 passed`` with every own step; 1.1: ``--release`` gave
``SIGNOFF PASS timewarp_eco: 29 passed``, its recorded figures equal),
and its layouts of all three releases and the trial equal flow runs 11's
and 12's, GDS record by record apart from dates. Release 1.2 ended
``SIGNOFF OPEN timewarp_spares (not signed off): 28 passed; open:
frozen`` with every own step passing, and its ``--release`` run, which
takes no pending row, ``SIGNOFF FAIL`` on the ``clock_tree`` item alone,
``record`` passing 16 of 16 figures against flow run 12's. The row and
its smallest case were tried again with signoff 1.6d in that session and
fail as before.

The metal-only trial kept the base layers and every cell, rerouted one net
and left timing unchanged, but its goals count the TIEHI that now drives
the net as added and the TIELO that no longer does as removed, since the
count leaves out cells without connections. Both items are ``tool:`` rows,
and the trial ends SIGNOFF OPEN (runs/release_run_1_2.rst).

Listed misses
-------------

- Release 1.2 is not signed off: the ``frozen`` check's ``clock_tree``
  item is open with a ``tool:`` row, and ``--release`` cannot pass while
  it stands.
- The release run (flow run 13, runs/release_run_1_2_clean.rst) did not
  run release 1.1's own steps, only its ``--release`` run; ``make
  eco-signoff`` ran them on the same build after it, as a second command
  (SIGNOFF PASS, every own step passing (14 of 14 in its count, the sign-off run among them)). Sign-off's ``lock``
  check was not applicable inside the run's clone, which had no locked copy
  of the limits beside it; ``signoff lock`` in the working checkout passes.
- The router moved 30 start nets beyond the planned list, within the
  plan's 40, one slot clock leaf among them.
- The metal-only trial uses no spare cell, so lifting a tie and wiring a
  spare by query are not exercised (review row SR-3).
- The bench reaches the revision select only through reads of ``ID``, and
  equivalence covers the rest (SR-8).
- The spares are LVT only (SR-6), and spare registers need a metal change
  to a clock leaf and a scan splice before use (SR-5).
- ``ID`` of release 1.1 still reads as release 1.0's (RR-1).
