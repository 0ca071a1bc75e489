Timewarp engine: design plan
============================

The engine is one hardened level, ``timewarp``, laid out flat on ASAP7 at
1.0 GHz. What it does at its ports is defined in the interface specification
(doc/interface.rst). This document describes how it is built: the units and
the signals between them, the pipelines, the memories, clocks and resets, the
floorplan, and the budgets that the implementation is held to.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - unit
     - module (instance)
     - function
   * - warp lane
     - ``warp_lane`` (``gen_lane[l].u_lane``), 2
     - four stages: unpack and source coordinates, parallax (each 16 x 16
       multiply split into two 16 x 8 products in ``parallax_product``),
       pose offset and rounding, bounds, bank and address
   * - crossbar
     - ``bank_xbar`` (``u_xbar``)
     - two splats per cycle to 16 banks, credits and lane stall
   * - bank pipe
     - ``bank_rmw`` (``gen_pipe[p].u_rmw``), ``PIPES`` of them
     - read, depth test, blend, write back, forwarding
   * - bank pair
     - ``bank_pair`` (``gen_pair[k].u_pair``), 8
     - the resolve-side port of macros 2k and 2k + 1: request queue, credits
       and in-order read data
   * - bank port
     - ``bank_port`` (``gen_bank[b].u_port``), 16
     - arbitration of one macro between its pipe and the resolve side
   * - bank memory
     - ``bank_sram`` (``gen_bank[b].u_bank_sram``), 16
     - wrapper of one ``fakeram7_128x64`` (``u_ram``)
   * - tile control
     - ``tile_ctrl`` (``u_tile_ctrl``)
     - splats and side jobs in turn, buffer hand-over, descriptors, working
       set, restart, status
   * - resolve
     - ``resolve`` (``u_resolve``)
     - buffer read-out, fill flag, ``m_warp`` and ``m_hist`` with output skids
   * - tile mover
     - ``tile_mover`` (``u_mover``)
     - ``s_hist`` into the free buffer, age increment
   * - ring node
     - ``ring_slave`` (``u_ring``)
     - packet parser, registers, descriptor writes, responses
   * - descriptor queue
     - ``desc_fifo`` (``u_desc_fifo``)
     - four-entry asynchronous FIFO, ring to core
   * - frame crossing
     - ``frame_sync`` (``u_frame_sync``)
     - commit handshake, restart request, status read handshake
   * - resets
     - ``reset_ctrl`` (``u_rst_core``, ``u_rst_ring``)
     - synchronizer, stretcher, crossing flush handshake, distribution
   * - wrappers
     - ``clock_gate``, ``sync_cell``
     - the kit's ICG with the domain's reset ORed into the enable; a
       two-flop synchronizer

``PIPES`` is a parameter of ``timewarp`` (8 to 16). Below 16, the first
16 - ``PIPES`` pipes each serve banks p and p + 8, and the others one bank
each, so at 8 every pipe serves a pair of banks b and b + 8. At a constant offset the two splats of a beat land in
banks b and b + 1, which then never share a pipe.

Signals between units
---------------------

Every signal below is driven by a flop at its source, and every control path
that crosses the floorplan is registered again at its destination, with
three exceptions that each take a cycle off every swap: lane 0 uses
``splat_start`` as it arrives, and tile control so uses ``splat_taken`` and
``splat_done``. Resolve's ``idle`` is decoded from its credit counters and
is registered in tile control. All are in ``clk_core`` unless the ring is
named.

Tile control to the splat path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - signal
     - width
     - meaning
   * - ``splat_start``
     - 1
     - pulse: begin splatting the tile described below
   * - ``splat_buffer``
     - 1
     - buffer of the tile, which each beat takes as it is accepted and
       carries as address bit 6 to the pipes; changes at ``splat_start``
   * - ``win_w``, ``win_h``
     - 6, 6
     - window size (``win_w`` bit 0 ignored), stable until ``splat_taken``
   * - ``win_x``, ``win_y``, ``pose_x``, ``pose_y``, ``tx``, ``ty``
     - 16 each
     - descriptor fields, stable until ``splat_taken``
   * - ``weight``
     - 16 x 8
     - working weight table, stable until ``splat_done`` of the tile's
       buffer
   * - ``tolerance``
     - 24
     - working depth tolerance, stable until ``splat_done`` of the tile's
       buffer
   * - ``pix_halted``
     - 1
     - level: lanes accept and discard every ``s_pix`` beat and clear their
       ``tuser`` sync flag
   * - ``splat_taken``
     - 1
     - pulse from lane 0: the window's last beat has left P, the last stage
       that reads the descriptor fields
   * - ``splat_done``
     - 2
     - pulse from lane 0, one bit per buffer: the window's last beat was
       accepted and no splat of that buffer is left in the lanes, the
       crossbar or a pipe
   * - ``splat_drops``
     - 2
     - count of splats dropped in this cycle (0 to 2), from lane 0 for both
       lanes
   * - ``pix_framing``
     - 1
     - pulse from the lanes: a ``tuser`` or ``tlast`` mismatch on ``s_pix``

The lanes own ``s_pix_tready``. Outside ``pix_halted`` they keep a sync flag:
while it is clear they accept and discard beats without ``tuser``, and a beat
with ``tuser`` sets it without being accepted. With the flag set they accept
beats only between ``splat_start`` and the window's last beat. A window of
size 0 gives ``splat_taken`` and ``splat_done`` without taking a beat.

Lane 0 tracks the splats of each buffer from the beat's acceptance to the
pipes. The lanes' stages and their splat registers carry the beat's buffer,
the crossbar flags by buffer the splats that it sent in the last two cycles
(``flight``), and each pipe flags by buffer every splat from its arrival to
its R stage (``busy``, registered, one cycle behind). Lane 0 registers the
pipes' flags once more, and the crossbar's two flight cycles cover the gap
between a send and the pipes' flags reaching lane 0. Because each pipe's
snoops compare the buffer bit too, splats of two tiles can share a pipe.

Tile control and resolve
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - signal
     - width
     - meaning
   * - ``resolve_start``, ``load_start``
     - 1, 1
     - pulses: begin the resolve of one buffer, or the load of its next
       history
   * - ``side_buffer``
     - 1
     - the buffer of the side job, stable until its last request is issued
   * - ``resolve_done``, ``load_done``
     - 1, 1
     - pulses from resolve: the last read, or the last history write, has
       been issued to the pair ports (not yet served)
   * - ``idle``
     - 1
     - level from resolve: no job left and every pair credit home, so the
       pair queues hold no request of the side job

Tile control starts a tile's splat only with ``idle`` and both done flags
seen, so no splat reaches a buffer whose resolve reads or history writes
are still waiting in the pair queues.

Resolve side to the bank ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Resolve reads and history loads use one port per macro pair k (banks 2k and
2k + 1, k = 0 to 7), since both pixels of a beat lie in one pair at the same
address.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - signal
     - width
     - meaning
   * - ``rs_valid[k]``
     - 1
     - a request; only while the requester holds a credit for pair k
   * - ``rs_write[k]``
     - 1
     - 1 for a history load write, 0 for a resolve read
   * - ``rs_addr[k]``
     - 7
     - word address, bit 6 the buffer
   * - ``rs_wdata[k]``
     - 128
     - bank 2k in [63:0], bank 2k + 1 in [127:64]
   * - ``rs_credit[k]``
     - 1
     - pulse from the port: one request has been served on both macros
   * - ``rs_rvalid[k]``, ``rs_rdata[k]``
     - 1, 128
     - read data of a served read, in request order

The requester starts with ``RS_CREDITS`` = 4 credits per pair. The ports
serve a pair's requests in order, so a load write issued after the resolve
read of the same address always follows it. Each macro's port grants, in
order of priority: the pipe's write-back that is due in this cycle, the oldest
resolve-side request, then the pipe's next read. A pipe's write-back is never
delayed.

Crossings to tile control
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - signal
     - width
     - meaning
   * - ``desc_valid``, ``desc_data``
     - 1, 128
     - head of the descriptor queue (byte 0 in [7:0])
   * - ``desc_pop``
     - 1
     - pulse from tile control: remove the head
   * - ``frame_pending``
     - 1
     - level: the committed set waits to be copied
   * - ``frame_weight``, ``frame_tolerance``
     - 16 x 8, 24
     - the committed set (ring domain flops, stable while
       ``frame_pending``)
   * - ``frame_ack``
     - 1
     - pulse from tile control: the committed set has been copied
   * - ``restart``
     - 1
     - pulse: software wrote ``restart``
   * - ``status_*``
     - 13, 1, 1, 1, 1, 16
     - expected tile, halted, desc_dropped, pix_framing, hist_framing,
       splat drop count, from tile control to the read handshake

Reset and gating
~~~~~~~~~~~~~~~~

``reset_ctrl`` gives each domain one synchronous reset, ``core_reset`` or
``ring_reset``, active high and registered, which every unit registers again
locally. Each unit gates its own clock through ``clock_gate``, whose enable
is a registered activity flag of the unit ORed with the domain's reset, and
whose test enable is ``scan_en``.

Bank pipe
---------

A splat reaches its bank's pipe from the crossbar and runs through six
stages, one cycle each:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - I
     - port arbitration and read issue
   * - D
     - read data from the macro
   * - T
     - depth test against the word, colour differences
   * - M
     - weight multiplies, radix-4 Booth code of the 8-bit weight
   * - R
     - one rounding, minimum step, confidence and age
   * - W
     - write issue, always five cycles after the read issue; a splat that
       leaves its word unchanged writes nothing
   * - forward
     - in every cycle each splat in D to R compares its address with the
       write in W and, on a match, takes that result as its word; this
       compare and select is the path that must close next to the macro

An older splat to the same address writes while the younger one is between
D and R, or before the younger one's read, so the younger always ends with
the newest word, and the same-frame rule then applies because that word has
age 0. Only writes of splats still in the pipe are watched, so words of an
earlier tile in the same buffer never match. The compare includes the
buffer bit, since the last splats of one tile and the first of the next can
be in one pipe together. Because the write-back slot is
fixed, the port arbiter never delays it, and a younger splat that waits at I
for a free port reads the macro after every older write. The blend's clamp
can never act (the step never passes the input), so the RTL holds it as an
assertion instead of logic.

Memories
--------

Sixteen ``fakeram7_128x64`` macros (16.72 x 21.6 um, pins on the left edge
on M4) hold two tile buffers. Address bit 6 selects the buffer, so each macro
holds 64 pixels of each tile. For pixel (x, y) of a tile:

.. code-block:: text

   bank    = (x + 4*y) mod 16
   address = {buffer, y[4:0], x[4]}

A raster run of 16 pixels visits all 16 banks, so the two splats of a beat
at a constant offset land in banks b and b + 1, and the two pixels of a
resolve beat land in banks 2k and 2k + 1 at one address. A macro's port is
about half busy at the planned rates: per eight cycles, two pipe accesses
(read and write-back of one splat) and two resolve-side accesses (one read,
one load write).

The kit ships no model for this macro. Ours (sim/fakeram7_128x64.sv) gives
read data one cycle after the clock edge and writes without read-through.
Its Liberty has a typical view only, so timing through the macro carries a
10% derate and every figure that depends on it is an estimate.

Tile flow and throughput
------------------------

Each tile has a splat of ``win_w / 2 * win_h`` cycles into its own buffer
and a side job in the other buffer, which resolves the tile before and
loads the history of the tile after, 512 cycles each, side by side (the
interface specification, section "Tile sequence"). Over 64 tiles the
workload runs 64 splats and the final resolve from the first accepted
``s_pix`` beat to the last ``m_warp`` beat. The target of 1.8 allows 36,409
cycles, 560 cycles a tile on average.

Three hand-overs set the pace, as the bench measures them with no port
stalls:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - from, to
     - cycles
   * - last beat of a tile, first beat of the next (the lanes' hand-over,
       4 cycles without a beat)
     - 5
   * - last beat of a tile, start of the side job that reads its buffer
     - 16
   * - start of a side job, start of the next tile's splat (512 reads,
       then every request served)
     - 522

The first keeps the splats in a row, 4 idle cycles apart. The other two
close a loop over two tiles: tile N-1's splat, its drain through the pipes
and tile N's side job must fit before tile N+1 can start, since the side job
must not read a buffer that splats still write, and the next splat must not
reach a buffer with resolve-side requests still in the pair queues. With
``W`` beats a window a tile takes the larger of ``W + 4`` and
``(W + 16 + 522) / 2`` cycles, so the side jobs set the pace below 530
beats and the splats from there on.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - case
     - cycles a tile
     - pixels per clock
   * - 32 x 32 windows on every tile
     - 525
     - 1.92
   * - 34 x 32 windows on every tile
     - 548
     - 1.84
   * - 34 x 33 windows on every tile
     - 565
     - 1.79
   * - 36 x 35 windows on every tile
     - 634
     - 1.59

The figures come from the model's estimate (``model/gen_cases.py``), which
runs the three hand-overs tile by tile and adds 519 cycles from the final
resolve's start to the last ``m_warp`` beat. Windows are placed by the pose
offset and the tile's smallest parallax and widened only by the spread of
parallax inside the tile, so most tiles of a head-motion sequence have 32 x
32 or 34 x 32 windows. The two splats of a beat share a bank only where
their parallax differs, at depth edges, so crossbar stalls are rare. A full
eye of 90 x 90 tiles at the target rate takes about 4.6 ms.

Resolve keeps two reorder slots for each pair, so a read that its pair
serves late, behind the write-backs of the splat running beside it, holds up
the in-order output but not the next read of every other pair.

Clocks and resets
-----------------

``clk_core`` runs at 1.0 GHz and clocks everything but the ring node,
``clk_ring`` at 100 MHz. They are asynchronous. The crossings are the
descriptor queue (Gray pointers), the commit request and acknowledge
toggles with the committed set held stable between them, the restart
request, and the status read handshake with a held snapshot. Every crossing
is bounded by ``set_max_delay -ignore_clock_latency`` of 1.0 ns with
``set_false_path -hold``.

Each reset pin is caught by a two-flop synchronizer in its own domain and
then held by a stretcher for at least 16 cycles of that domain's clock. The
stretcher does not release its domain until the other domain has seen the
reset, flushed its end of every crossing and answered through a second
synchronizer, so a short reset of one domain always clears both ends of the
descriptor queue and the toggles. A registered tree of three levels carries
the reset to the units.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - ``rst_core_n``
     - ``rst_ring_n``
   * - minimum at the pin
     - 4 ``clk_core`` cycles (4 ns)
     - 4 ``clk_ring`` cycles (40 ns)
   * - what it must clear
     - 4-stage lanes, 6-stage pipes, resolve skid, mover, tile control, the
       core ends of the crossings
     - ring parser, registers, the ring ends of the crossings
   * - internal length after the pin rises
     - 16 ``clk_core`` cycles and the ring's answer, 28 to 94 ns measured,
       at most 120 ns
     - 16 ``clk_ring`` cycles and the core's answer, 180 to 200 ns
       measured, at most 24 ``clk_ring`` cycles
   * - effect on the other domain
     - ring side of the queue and the toggles flushed
     - core side of the queue and the toggles flushed; the tile in progress
       finishes

The deepest gated pipeline is the lane (4 stages) feeding the crossbar and
the pipe (6 stages), 11 cycles, so the stretcher's 16 cycles with every gate held open
clear every control flop even when a gate was closed when the reset arrived.

Scan uses 16 chains: 15 on ``clk_core`` and one on ``clk_ring``, never mixing
domains and never ending on a synchronizer's first stage. The flops are the
kit's ``SDFH`` cells, which have only an inverted output, so each chain
inverts. Every clock gate has its test enable on ``scan_en``.

Floorplan
---------

The outline is a rectangle of aspect 1.5, wide side east-west, sized for 52%
utilization at the floorplan stage: scan-inserted standard cells plus macros
over the core area. The macros take 16 x 16.72 x 21.6 = 5,778 um2. The
first estimate of 8,600 um2 of standard cells gave a core of about 204 x 136
um. The synthesis at ``PIPES`` = 8 of commit e8b0087 measured 11,384 um2 of
cells and 12,486 um2 after the scan swap, 1.5 times the estimate, so the die
is 234.9 x 156.6 um at 52.0% starting utilization. The outline is fixed at
RTL freeze from the measured synthesized area.

RTL freeze
~~~~~~~~~~

The RTL of release 1.0 is frozen at commit e8b0087, and its outline is the
die that 52% gives for that netlist. Every miss that the routed runs of
release 1.0 found was in the clock tree, the power grid or the routing.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - starting utilization (scan-inserted cells and macros over the core)
     - 52.02% (12,486.1 um2 of cells, 5,778.4 um2 of macros)
   * - die width x height
     - 234.900 x 156.600 um (aspect 1.500, wide side east-west)
   * - die area
     - 36,785 um2 (core 35,113 um2)

From here an RTL change needs a reason from a report, a review finding or a
failing test, and the outline stays as it is. Release 2.0 changes the RTL
for a failing test, the bench's sideways run (34 x 32 windows on every tile)
at 1.7994 pixels per clock, and keeps the outline. Its netlist has 13,450.9
um2 of cells after the scan swap, so its starting utilization on the same
core is 54.76%. ``flow/floorplan.tcl`` sets the frozen die, and ``make
check-floorplan`` holds the placed design to it.

The banks form a 4 x 4 array in the middle of the core. Row k holds banks 2k,
2k + 1, 2k + 8 and 2k + 9, so a resolve pair (2k, 2k + 1) and, below 16 pipes,
a pipe pair (b, b + 8) stay within one row. Each row holds two back-to-back
pairs: the left macro of a pair is R0 and the right one MY, so every pin edge
faces outward into a strip of logic that holds its pipe and port. The warp
lanes and the crossbar sit in a band along the west edge next to the
``s_pix`` pins, and the splat bus runs east in the channels between bank
rows. Resolve sits along the east edge next to the ``m_warp`` pins and
gathers one macro pair per cycle through a registered stage in each row. The
tile mover and the ring node sit along the north edge, the ring node at the
west end next to the ring pins and the history output at the east end above
resolve. Macros have halos, and soft blockages keep the placer out of the
narrow channels in front of the pin edges.

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 28

   * - edge
     - ports
     - pins
     - mean spacing on the 234.9 x 156.6 um die
   * - west
     - ``s_pix_*``
     - 132
     - 1.2 um
   * - east
     - ``m_warp_*``
     - 68
     - 2.3 um
   * - north
     - ``s_hist_*`` (middle), ``m_hist_*`` (east part), ``ring_*``,
       ``clk_ring``, ``rst_ring_n`` (west part)
     - 284
     - 0.83 um
   * - south
     - ``clk_core``, ``rst_core_n`` (centre), ``scan_*``
     - 35
     - 6.7 um

One placement site of padding on each side of every cell with five or more
signal pins, which includes every scan flop, raises the effective density in
the pipe strips by several points, so the strips are sized from the padded
area.

Clock structure
---------------

The ``clk_core`` root enters at the south centre. A trunk on M7 runs north to
the core centre, and an H-tree on M6 and M7 reaches one tap per bank pair,
each lane, two for resolve and two for the mover. Leaf nets, from the last
buffer level to the sinks, are routed on M2 to M5. Trunk wires on M7 are
minimum width on the middle free track between reserved tracks. Clock buffers
and gates are SLVT, and each unit's clock gate drives its tap, so the gate
adds no level of its own.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - level
     - budget at SS
   * - root buffer and trunk to the centre
     - 70 ps
   * - H-tree to the taps
     - 100 ps
   * - unit clock gate
     - 35 ps
   * - leaf clusters
     - 60 ps
   * - total, against the 350 ps limit
     - 265 ps

Insertion delay is measured after the tree to every sink, macros included.
``clk_ring`` has a small tree from the north-west corner.

As built, the tree differs from this plan in one respect that matters. The
per-entry clock gates of the pipe and pair queues give ``clk_core`` 77 gated
branches, and the tree builder balances them by padding the shallower ones
with delay buffers. The deepest is the resolve gate, whose 1,705 flops take
176 ps below it, so the flow hangs that gate on an early tap of its own and
then removes the padding that the builder's estimate of it left in excess
(runs/clock_tree_balance.rst). The latest sink then arrived at 328.4 ps at SS
in flow run 3, and the plan's 265 ps was not reached because a gated branch
adds a whole subtree below its gate, not one level.

With the macro taps described below, the placed database of run 5 gives
this budget at SS on placement parasitics after repair, along the path to
the latest sink (a pair queue flop behind its slot's clock gate) and to
bank 0:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - level
     - latest sink
     - bank 0
   * - port and root buffer
     - 28.1 ps
     - 28.1 ps
   * - trunk to the centre, first H-tree buffer
     - 49.3 ps
     - 49.3 ps
   * - H-tree levels and delay buffers to the tap
     - 147.7 ps
     - 107.4 ps
   * - unit clock gate
     - 30.0 ps
     -
   * - gated subtree, three levels and the pin
     - 78.3 ps
     -
   * - macro tap buffer and its input wire
     -
     - 61.1 ps
   * - arrival, against the 350 ps limit
     - 333.4 ps
     - 245.9 ps

In run 5 extraction gave the latest sink about 8 ps less than this estimate
(349.0 ps at the tree stage, 341.1 ps routed).

Every register and macro clock pin hangs on a leaf net, a net that drives no
buffer or inverter. The router takes any clock net that reaches a register
for a leaf and routes it on M2 to M5, so a flop left on an H-tree net pulls
that trunk net off M6 and M7 and sees the slow edge of a long wire. In flow
run 5 one flop sat on such a net (``gen_lane[0].u_lane/ty_held[12]`` on
``clknet_2_0__leaf_clk_core_root_regs``), and it reached 74.2 ps of clock
slew at TT against the 60 ps limit. The clock tree stage moves every
such pin to the nearest leaf net of the same branch (the same port or clock
gate, with the same polarity) that has fewer than 32 loads, and it stops with
an error if one is left after repair. Clock gates are tree cells and may hang
on a trunk net.

A leaf can also reach a flop far from its own buffer. In flow run 6 the leaf
``clknet_leaf_17_gen_pipe[3].u_rmw/pipe_clk`` ran from its buffer near bank
11 to flops 45 to 50 um away, and six of them saw up to 66.0 ps of clock slew
at TT. After the trunk sinks have moved, the stage therefore looks at every
flop more than 30 um (Manhattan) from its leaf buffer. Such a flop moves to
the nearest leaf of its own branch whose buffer lies within 30 um, at least
5 um closer than the old one, has fewer than 32 loads, is clocked within
10 ps of the old buffer at the placement estimate, and does not lie across a
bank macro, since leaf wires on M2 to M4 must go round the macros. A leaf
keeps its last flop. A leaf that still reaches beyond 30 um gets a BUFx16f in
place of its BUFx12f. Both buffers have the same input capacitance, so the
trunk above and the macro taps see no change in load.

Bank macro clock
~~~~~~~~~~~~~~~~

The macro has only a typical Liberty view, so the constraints derate its
delays and checks by 10%. Its 50 ps setup and hold become 55 ps, and its
218 ps clock-to-output becomes 240 ps late and 196 ps early. Every macro is
clocked a lead L ahead of the mean register arrival of ``clk_core`` at SS.
The lead takes L from each path into the macro and gives it to each path out
of it, and the reverse for hold. Flow run 5 clocked its macros between 21.6
and 143.7 ps ahead of the register mean, so its sign-off gives the slack of
each kind of path at a known lead:

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - path
     - worst in flow run 5 (lead of that macro)
     - bound on L
   * - into the macro, setup at SS
     - -13.0 ps, ``gen_pipe[0].u_rmw/r_bank`` to ``addr_in[1]`` of bank 9
       (73.4 ps), so +60.4 ps with no lead
     - at most 60 ps
   * - into the macro, hold at FF
     - +9.5 ps into ``wd_in[3]`` of bank 0 (25.7 ps), with 63 ps needed
       (55 ps and the 8 ps uncertainty)
     - at least 40 ps
   * - out of the macro, setup at SS
     - +475.4 ps from ``rd_out`` of bank 5 (43.3 ps)
     - none
   * - out of the macro, hold at SS
     - +58.7 ps from ``rd_out`` of bank 12 (143.7 ps)
     - about 200 ps

The hold bound needs one more step. At FF the tree runs at about two thirds
of its SS delay (the sign-off reference register of run 5 is clocked at
174 ps at FF and 261 ps at SS), so a lead of L at SS is about 0.67 L at FF.
A path into a macro from a register at the mean arrival must then bring
63 - 0.67 L ps of its own. At L = 40 ps that is 36 ps, which a scan flop's
clock-to-output of 28 ps at FF and one gate already give.

We take L = 50 ps, with a tolerance of 10 ps on every macro, so each macro
must be clocked 40 to 60 ps ahead of the register mean. The tolerance also
covers the change from the tree stage's placement estimate to extraction,
which in run 5 moved the macros by 12 to 21 ps and the register mean by about
15 ps. ``make check-clock`` holds every macro to this window on the final
layout.

Each macro has one buffer of its own beside its clock pin, outside the pin
edge, driven from a trunk net of the ungated register tree. That buffer is
the whole macro tap level. The levels of the register tree lie 20 to 40 ps
apart, so a tap on a whole level misses the target by up to half of that
and by whatever the wire to the macro adds (run 5 hung each macro on the
closest such level with a fixed 70 ps allowed for the buffer and its wire).
The stage therefore picks each macro's trunk net and buffer size from
measured arrivals. It tries a BUFx12f on each of the eight nearest trunk nets
whose driver arrives 15 to 110 ps before the target and keeps the closest,
then tries the sizes BUFx2 to BUFx16f on that net, and corrects the sizes for
up to three rounds, since macros that share a tap load each other. On the
placed database of run 5 this put the 16 macros at 243.8 to 253.6 ps against
a register mean of 295.9 ps (leads of 42.3 to 52.0 ps) on placement
parasitics.

The west column needs more than one level. Near banks 0, 4 and 6 the
earliest trunk net of the register tree reaches its pins at 222 to 234 ps
at SS, and a tap buffer with its wire adds about 35 ps, so in flow run 9
those banks stayed 14 to 22 ps late after settling, and banks 0 and 6 ended
outside the window once routed (36.9 and 39.8 ps of lead). A macro that is
still more than 5 ps off the target after settling, late or early,
therefore gets a second buffer ahead of its tap buffer. This feed buffer
sits at the nearest pin of another trunk net, one whose driver arrives 50 to
130 ps before the target, and drives the wire to the tap buffer. The stage
tries the six nearest such nets with a BUFx4, keeps the one that lands
closest and sizes the feed. A feed that ends no closer than its macro did
alone is taken out again. Every macro is then settled once more, because a
macro that leaves a shared tap unloads it and the others on that tap come
earlier.

The macro's clock pin is a heavy load, and a BUFx2 tap gave it 104 ps of
slew at SS in a trial. Every size is therefore measured for its slew as
well, at the macro's pin for a tap buffer and at the tap buffer's input for
a feed, and only sizes within 55 ps at SS on placement parasitics are kept.
That leaves room below the 60 ps clock-pin limit at TT after extraction.

Manufacturability rules
-----------------------

A build script copies the installed platform into the build folder and
tightens it:

- clock trunk nets, every clock net but the leaf nets, are routed on M6 and
  M7 only;
- every cell with five or more signal pins gets one site of padding on each
  side;
- every fourth M7 track across the block is kept empty by routing blockages,
  for power and clock too.

The reserved M7 tracks come every 0.256 um, and a shape wider than 0.033 um
needs 0.072 um of spacing, so only minimum-width M7 shapes on the three free
tracks between them are legal. One Python check reads the routed database
and reports all three rules.

Power grid
----------

VDD and VSS use M1 and M2 follow-pin rails, M5 straps over the whole core
(over the macros they also form the macro grid onto the macros' M4 pins), and
a mesh on M8 and M9 with the block's supply pins on M9. M5 is joined to M8 by
stacked vias, so M6 and M7 carry no straps and stay free for signals and the
clock trunks. Each stack is a single column of cuts on the middle free M7
track, and the M5 strap pitch is a multiple of 0.256 um so that this track
falls under every strap.

The core grid is cleared within 1.0 um of each macro, inside the 1.08 um by
which rows are cut, so that the first rail past a macro row still gets its
M2-to-M5 vias.

The static IR drop limit is 2% of the supply on each rail, 14 mV at the
typical corner's 0.7 V, with 2.0 mW added for each macro (32 mW for the 16).
We share it out as 4 mV for the M8 and M9 mesh, 5 mV for the M5 straps and
the stacks, and 5 mV for the rails between straps.

Synthesis and size
------------------

Adders and multipliers are mapped for delay: an empty adder map, Yosys
without its generic ABC pass, and LVT cells first with SLVT allowed. The M
stage uses a radix-4 Booth code of the 8-bit weight, and each parallax
multiply spans two lane stages. SLVT must stay at most 28% of the cells.

``PIPES`` (8 to 16) moves the size most. It is set at the first synthesis to
bring the placed instance count nearest 50,000, and neither padding nor cut
function is used to move it. The first synthesis counted:

.. list-table::
   :header-rows: 1

   * - figure
     - ``PIPES`` = 16
     - ``PIPES`` = 8
   * - synthesized instances
     - 142,086
     - 104,880
   * - flops
     - 20,775
     - 16,248
   * - cell area, after the scan swap
     - 19,275 um2
     - 14,269 um2
   * - placed instances
     - 142,817
     - 105,755
   * - workload, pixels per clock
     - 1.8347
     - 1.8346

``PIPES`` is therefore 8, the count nearest the plan. Both were far above the
planned 50,000, and 8 pipes still lay above the ceiling of 100,000 instances
(``runs/place_first_netlists.rst``). The splat path was then made leaner
without losing function: one splat bus per lane through the crossbar, clock
gates on the queue entries of the pipes and pair ports in place of hold
multiplexers, and four-stage lanes. At commit e8b0087 the block has 87,864
synthesized and 88,033 placed instances (15,118 flops, 12,486 um2 of cells
after the scan swap), so the core is 230.6 x 152.3 um at 52.0% and the die
234.9 x 156.6 um. The flops dominate: each bank pipe holds its six stages,
and each pair port queues four 128-bit requests.

Size by unit
~~~~~~~~~~~~

The requirements estimated about 50,000 placed instances. At ``PIPES`` = 8,
the smallest count that the specification allows, the RTL of release 1.0
synthesized to 87,864 cells, and that of release 2.0 (commit 9348904)
synthesizes to 94,919, about 5,900 of the difference in resolve's second
reorder slot of each pair. The plan takes the release 2.0 netlist as its
size: about 95,000 cells through synthesis and placement. The ceiling of
100,000 synthesized cells still holds, with 5% to spare.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - from
   * - estimate
     - about 50,000 placed instances
     - the requirements
   * - corrected plan
     - about 95,000 cells synthesized and placed, at most 100,000
       synthesized cells
     - this section
   * - synthesized cells
     - 94,919 (94,903 standard cells and 16 macros), 16,278 flops,
       12,264 um2 of standard cells before the scan swap
     - ``build/flow/1_synth.v``, commit 9348904
   * - placed instances
     - 96,360
     - placement of flow run 14
   * - synthesized cells of release 1.0
     - 87,864, 15,118 flops, 11,384 um2
     - commit e8b0087

The estimate was low because the flops set the size, not the arithmetic.
The bank pipes and the pair queues hold 10,752 of the 16,278 flops and 60%
of the cells. Each pipe keeps its input slots and six stages of splat and
history word (789 flops), and each pair queue holds four 128-bit requests
with their addresses (555 flops). The warp lanes and resolve, where the
multiplies, the reorder slots and the output skids sit, take another 27%.
The crossing and control units are small.

The breakdown below is written by ``flow/size_by_unit.py`` from the
synthesized netlist. Synthesis keeps the lanes, pipes, pair queues, resolve,
ring slave and descriptor queue as modules, and the script counts their
cells directly. The other units are flattened into the top level, where the
script takes a flop or clock gate by its instance path and any other cell by
the unit whose flops or modules its output cone feeds. Cells that feed more
than one unit are left in the top-level row. Areas are the cells' LEF
footprints, and the 16 macros (5,778 um2) are not in the table.

::

   python3 flow/size_by_unit.py build/flow/1_synth.v \
       build/flow/platform/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef \
       build/flow/platform/lef/fakeram7_128x64.lef --expect-cells 94919

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - cells
     - share
     - flops
     - clock gates
     - cell area (um2)
   * - warp lanes
     - ``warp_lane``
     - 9,942
     - 10.5%
     - 764
     - 2
     - 1,200
   * - crossbar
     - ``bank_xbar``
     - 760
     - 0.8%
     - 210
     - 1
     - 118
   * - bank pipes
     - ``bank_rmw``
     - 43,051
     - 45.4%
     - 6,312
     - 40
     - 5,530
   * - pair queues
     - ``bank_pair``
     - 14,216
     - 15.0%
     - 4,440
     - 32
     - 2,114
   * - bank ports and memories
     - ``bank_port``, ``bank_sram``
     - 2,784
     - 2.9%
     - 0
     - 0
     - 240
   * - tile control
     - ``tile_ctrl``
     - 1,278
     - 1.3%
     - 321
     - 0
     - 174
   * - resolve
     - ``resolve``
     - 15,500
     - 16.3%
     - 2,774
     - 1
     - 1,940
   * - tile mover
     - ``tile_mover``
     - 926
     - 1.0%
     - 279
     - 1
     - 138
   * - ring slave
     - ``ring_slave``
     - 1,589
     - 1.7%
     - 271
     - 0
     - 194
   * - descriptor queue
     - ``desc_fifo``
     - 3,924
     - 4.1%
     - 665
     - 0
     - 491
   * - frame crossing
     - ``frame_sync``
     - 659
     - 0.7%
     - 207
     - 0
     - 100
   * - resets
     - ``reset_ctrl``
     - 105
     - 0.1%
     - 35
     - 0
     - 16
   * - top-level logic
     - 
     - 169
     - 0.2%
     - 0
     - 0
     - 9
   * - total
     - 
     - 94,903
     - 100%
     - 16,278
     - 77
     - 12,264
