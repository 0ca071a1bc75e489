Timewarp engine: integration notes
==================================

The engine is one hard block, ``timewarp``, laid out flat on ASAP7 as a
234.900 x 156.600 um rectangle with its wide side east-west. The SoC places
two of them beside the display pipe, one per eye. Rendered pixels enter on
the west edge, warped pixels leave on the east edge, the history streams and
the register ring use the north edge, and the core clock, core reset and scan
ports use the south edge. Power comes in on M9 straps over the whole block,
and every fourth M7 track is left open for the SoC's own routes.

These notes are for release 2.0, the layout of the main tree, whose ``ID``
register reads 0x5457_0200. Its RTL changes are listed in the release 2.0
notes (doc/release_2.0.rst, section "What changed"). The outline and the
pins are those of release 1.0, except the ``clk_core`` and ``rst_core_n``
pins (section "Pins"), and so are the port budgets and the resets.
Every figure measured on the layout comes from flow run 17
(runs/release_run_2_0_pins.rst), the latest complete layout of release 2.0,
and the text or the table title names that run.
Figures that rest on the typical-only model of the bank macro are marked as
estimates. Release 2.0 is not signed off: flow run 17, the one ``make
signoff`` from an empty build folder at one commit, misses setup at SS by
73.6 ps behind ``s_hist_tuser``, and two of its clock trunk nets run
partly below M6, so a layout handed over from it carries both faults
(section "What was not checked"). What sign-off leaves unchecked is listed
there too.

Releases 1.0 to 1.2 are built from a checkout of commit dde49b7, and the
copy of these notes in that checkout covers them, with the ECO views, spare
cells and revision field of releases 1.1 and 1.2. Release 2.0 has no spare
cells and no metal-set revision field.

Hand-off views
--------------

``make handoff`` collects the views in ``build/flow/handoff``: the GDS, two
netlists (with and without the physical-only cells), the SPEF, the abstract
LEF (``timewarp.lef``), the slow, typical and fast Liberty views, the
constraints written out for each mode and corner, the rule check report and
a manifest. The DEF of the routed block is ``build/flow/final.def``. The kit
has no layout for the bank macro, so its cell is empty in the GDS and the
SoC must fill its 16 instances with the macro's own layout. The Liberty
views and the hand-off SDC carry no OCV derate or clock uncertainty, so the
SoC applies its own. ``make check-views`` reads every view back, and on
flow run 17 all 73 of its view checks pass.

Pins
----

Signal pins lie on the die edge at a pitch of 0.096 um (every second
track), in one group for each interface. The abstract LEF and the DEF
(section ``PINS``) give the exact coordinates. The table gives the span of
each group along its edge, measured from the south-west corner of the die.

.. list-table:: Pin groups, DEF of flow run 17
   :header-rows: 1
   :widths: 34 10 9 9 38

   * - ports
     - edge
     - layer
     - pins
     - span along the edge (um)
   * - ``s_pix_tvalid``, ``tuser``, ``tlast``, ``tready``, ``tdata[127:0]``
     - west
     - M4
     - 132
     - y 66.49 to 79.07
   * - ``m_warp_tdata[63:0]``, ``tready``, ``tvalid``, ``tuser``, ``tlast``
     - east
     - M4
     - 68
     - y 77.53 to 83.96
   * - ``clk_ring``, ``rst_ring_n``, ``ring_in_*``, ``ring_out_*``
     - north
     - M5
     - 20
     - x 38.08 to 39.90
   * - ``s_hist_*``
     - north
     - M5
     - 132
     - x 117.28 to 131.48
   * - ``m_hist_*``
     - north
     - M5
     - 132
     - x 143.29 to 165.47
   * - ``scan_in[15:0]``
     - south
     - M5
     - 16
     - x 70.52 to 71.96
   * - ``scan_en``
     - south
     - M5
     - 1
     - x 110.36
   * - ``clk_core``, ``rst_core_n``
     - south
     - M5
     - 2
     - x 117.47 and 118.43
   * - ``scan_out[15:0]``
     - south
     - M5
     - 16
     - x 124.57 to 126.01
   * - ``VDD`` (22 straps), ``VSS`` (23 straps)
     - over the block
     - M9
     - 2
     - x 3.36 to 230.24, each strap from y 2.151 to 154.449

The signal pins are 0.084 um deep and 0.024 um wide, except ``clk_core`` and
``rst_core_n``, which are 0.024 um wide and 0.48 um deep, on M5 tracks at x
= 117.456 to 117.480 um and 118.416 to 118.440 um, each from y = 0 to
0.48 um. Every pin lies inside the die and is an odd multiple of its
layer's minimum width across (``make check-floorplan``). Bit 0 of each bus
is at the low end of its span.

These two pins are not those of releases 1.0 to 1.2, whose ``clk_core``
and ``rst_core_n`` are 0.048 um wide on M5, centred at x = 117.456 um and
x = 118.464 um, from y = -0.24 to 0.24 um. The centre of ``clk_core`` has
moved 0.012 um east and that of ``rst_core_n`` 0.036 um west, more than
its new width, so a connection made to release 1.0's pins must be made
again.

Clocks
------

The ``clk_core`` tree starts at a root buffer next to its pin at the south
centre, and ``clk_ring`` has a small tree from the north-west corner. The SoC
balances its own trees against the insertion delay below, which we measured
on the routed database with its extracted parasitics, the functional
constraints and propagated clocks, one corner per OpenSTA session
(``make clock-corners``). The earliest figure is the early arrival at any
register clock pin, with the constraints' 5% early derate, and the mean and
latest figures are late arrivals with the 5% late derate. The port budgets
count from the mean arrival that sign-off computes in its own session, given
here as the port reference.

.. list-table:: Register clock arrivals, flow run 17
   :header-rows: 1

   * - clock
     - corner
     - registers
     - earliest (ps)
     - mean (ps)
     - latest (ps)
     - port reference (ps)
   * - ``clk_core``
     - SS
     - 15,302
     - 218.0
     - 292.3
     - 327.4
     - 271.2
   * - ``clk_core``
     - TT
     - 15,302
     - 172.7
     - 232.0
     - 268.1
     - 215.7
   * - ``clk_core``
     - FF
     - 15,302
     - 149.1
     - 201.5
     - 239.8
     - 187.6
   * - ``clk_ring``
     - SS
     - 976
     - 84.8
     - 107.2
     - 114.9
     - 98.2
   * - ``clk_ring``
     - TT
     - 976
     - 64.4
     - 81.7
     - 89.2
     - 75.1
   * - ``clk_ring``
     - FF
     - 976
     - 54.1
     - 69.1
     - 76.9
     - 63.6

The bank macros are clocked earlier than the registers on purpose. Their
inputs need 50 ps of hold, and the read path has slack to give, so their
clock pins hang on earlier taps of the tree. The lead is the register mean
minus the macro mean, and the macro figures are late arrivals. The plan
asks for a lead of 50 +/- 10 ps at SS on every macro, and on flow run 17
the 16 macros have 44.4 to 59.8 ps (``make check-clock``).

.. list-table:: Bank macro clock arrivals, flow run 17
   :header-rows: 1

   * - corner
     - earliest macro (ps)
     - mean (ps)
     - latest macro (ps)
     - lead over the registers (ps)
   * - SS
     - 232.5
     - 240.4
     - 248.0
     - 52.0
   * - TT
     - 183.6
     - 191.5
     - 197.1
     - 40.5
   * - FF
     - 157.8
     - 166.6
     - 172.9
     - 34.9

The two clocks are asynchronous. ``clk_core`` runs at 1.0 GHz and
``clk_ring`` at 100 MHz, and both run at 100 MHz in scan shift. The nominal
ratio is therefore 10:1, and the range of ratios that the reset controller
tolerates is derived in section "Clock ratio" of the interface
specification: with ``clk_core`` at 1.0 ns, ``clk_ring`` may run from 7.0
to 10.2 ns. Both clocks must keep running while either reset is asserted,
because each domain leaves reset only after the other domain has
acknowledged (see Resets).

``make sim-ratio``, which CI runs on every landing, drives the two reset
controllers alone, with 1 ns on each handshake wire and every synchronizer
at its slowest, through double resets at every offset and 16 phases of the
other clock. The handshake holds at 7.03 and 10.19 ns, just inside both
ends. The same testbench fails, as it must, at 0.53 and 20.03 ns, where a
leftover acknowledge is taken. It measures the real limits at about 0.6 and
18.4 ns, so the derived range is a safe one, not a tight one (tb/README.rst,
section "Reset handshake over the clock ratio").

Port budgets
------------

Each budget is the external part of the path, counted from the clock's
mean arrival at the block's registers (the port reference above). An input
budget of 400 ps therefore means that the SoC must deliver the data at the
pin within 400 ps of that edge, and the block takes the rest of the period.
An output budget of 450 ps is the time that the SoC needs from the pin to
its own capture, setup included. Every minimum delay is 0, so the SoC's
input data must hold until the reference edge, and the block's outputs
never change before it.

.. list-table::
   :header-rows: 1
   :widths: 22 38 14 13 13

   * - interface
     - ports
     - clock
     - functional (ps)
     - scan shift (ps)
   * - rendered pixels in
     - ``s_pix_tdata``, ``tvalid``, ``tuser``, ``tlast`` in, ``s_pix_tready``
       out
     - ``clk_core``
     - 400
     - 5,000
   * - warped pixels out
     - ``m_warp_tdata``, ``tvalid``, ``tuser``, ``tlast`` out,
       ``m_warp_tready`` in
     - ``clk_core``
     - 450
     - 5,000
   * - history in
     - ``s_hist_*``
     - ``clk_core``
     - 550
     - 5,000
   * - history out
     - ``m_hist_*``
     - ``clk_core``
     - 550
     - 5,000
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - 5,000
     - 5,000
   * - scan, chains 0 to 14
     - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_core``
     - 500
     - 5,000
   * - scan, chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_ring``
     - 5,000
     - 5,000
   * - resets
     - ``rst_core_n``, ``rst_ring_n``
     - none
     - 1,000 to the first synchronizer stage, no hold check
     - same

The budget applies in both directions of an interface, to inputs as input
delay and to outputs as output delay. Every input, clocks and resets
included, is timed as driven by a ``BUFx4_ASAP7_75t_R``, and every output
drives 5 fF. On flow run 17 the registers on port paths sit within 32.4 ps
of the mean clock arrival at SS and within 34.6 ps at FF (sign-off's port
skew), and sign-off times each of them at its own arrival.

Resets
------

Each reset pin is active low and asynchronous at the pin. It is caught by a
two-flop synchronizer in its own domain, stretched, and released only after
the other domain has flushed its end of every crossing between the clocks.
While a domain is in reset, no port of that domain accepts or offers a
transfer.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - ``rst_core_n``
     - ``rst_ring_n``
   * - minimum assertion at the pin
     - 4 ``clk_core`` cycles (4 ns)
     - 4 ``clk_ring`` cycles (40 ns)
   * - ports quiet after the pin falls
     - within 8 ``clk_core`` cycles
     - within 8 ``clk_ring`` cycles
   * - internal reset ends after the pin rises
     - at most 120 ns
     - at most 24 ``clk_ring`` cycles
   * - low in reset
     - ``s_pix_tready``, ``s_hist_tready``, and ``tvalid``, ``tuser`` and
       ``tlast`` of ``m_warp`` and ``m_hist``
     - ``ring_out_valid``
   * - undefined in reset
     - ``m_warp_tdata`` and ``m_hist_tdata``, since datapath flops are not
       reset
     - ``ring_out_data``
   * - state after the reset
     - halted, so every ``s_pix`` and ``s_hist`` beat is taken and
       discarded and nothing is sent; descriptor queue empty
     - registers at their reset values, descriptor queue empty, the core
       finishes its tile

``scan_out`` carries the last flop of each chain in every mode, so it holds
no defined value during or after a reset.

With both resets asserted together, as at power-up, each domain leaves reset
on its own schedule and the engine comes up halted. A reset of one domain
alone also flushes the other domain's end of the descriptor queue, the commit
and status handshakes and the restart request, so the other domain's clock
must run, though its own reset pin may be high or low.

After a core reset the engine stays halted until software restarts it.
Software first commits its settings (the committed set is copied at once
while the core is halted), makes sure that the pixel source and the history
reader will start again at tile 0 of a frame, and then writes ``restart``:
a ring write packet to ``CONTROL`` (address 0x01) with data 0x0000_0001. It
then reads ``CORE_STATUS`` (address 0x04) until ``halted`` (bit 16) reads 0,
and only then lets the sources start. Each input stream discards beats until
one with ``tuser``, which is taken as the first beat of tile 0. Descriptors
written before the reset are lost and must be written again.

After a ring reset alone, the ring must stay idle from the fall of
``rst_ring_n`` until 24 ``clk_ring`` cycles after it rises. Software then
reads the expected tile number from ``CORE_STATUS``, writes descriptors from
that tile on, and commits its settings again.

Scan
----

Scan uses 16 chains of scan flops (``SDFH``), stitched by placement after
global placement. Chains 0 to 14 hold the ``clk_core`` flops and chain 15
the ``clk_ring`` flops, so no chain mixes domains. In shift mode
``scan_en`` is high and both clocks run at 100 MHz. In functional mode
``scan_en`` must be held low. Every clock gate takes ``scan_en`` as its test
enable, so the gates are open during shift.

.. list-table:: Scan chains, flow run 17
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
     - ``scan_out`` in shift cycle n
   * - 0 to 6, 8 to 11, 13, 14
     - ``clk_core``
     - 1,020
     - ``scan_in`` of cycle n - 1,020
   * - 7, 12
     - ``clk_core``
     - 1,021
     - ``scan_in`` of cycle n - 1,021, inverted
   * - 15
     - ``clk_ring``
     - 976
     - ``scan_in`` of cycle n - 976

Each scan flop feeds the next one's ``SI`` from its inverted output, so a
chain of odd length inverts as a whole. The flow writes the chain order to
``scan_chains.txt`` in its build folder, and ``make scan-sim`` shifts
patterns through every chain of the final netlist. ATPG patterns were not
generated.

Scan enable timing
~~~~~~~~~~~~~~~~~~

Neither sign-off mode times a transition of ``scan_en``, because the
functional mode holds it at 0 and shift mode at 1. ``make
check-scan-enable`` times it on its own, on the final database with the
flow's extracted parasitics, in one OpenSTA session at SS and one at FF. We
assume that ``scan_en`` falls after the last shift edge and that the
capture edge comes one shift period (10 ns) later on both clocks, with the
edges of the two clocks aligned at their pins. Its rise before the next
shift follows a capture edge in the same way.

``scan_en`` has the shift budget of every port, counted from the
``clk_core`` reference edge (section "Port budgets"). On flow run 17 the
reference at SS is the register
``gen_pair[6].u_pair/gen_slot[2].slot_data[51]``, at 292.2 ps late and
250.3 ps early arrival, and at FF it is
``gen_pair[2].u_pair/gen_slot[3].slot_write``, at 201.4 ps and 173.7 ps.
The maximum of 50% of the period lets ``scan_en`` arrive 5,000 ps after that
edge, and the step times this for setup against the capture edge. The
minimum of 0 lets it change at the reference edge itself, and the step
times this for hold against the last shift edge. A change leaves the port
at the reference register's early clock arrival plus the minimum input
delay, and reaches each SE pin of a scan flop or clock gate after the
shortest path through the tree. It must not arrive before the pin's hold
requirement, which is the late clock arrival at that flop or gate plus its
library hold time and the 8 ps hold uncertainty. The hold slack is the
difference and moves one for one with the minimum input delay, so
``scan_en`` may change at the port as early as the worst hold slack before
the reference edge (the step reports this as ``hold_earliest_change_ps``).

The port is driven by a ``BUFx4_ASAP7_75t_R``, and the paths carry the
30 ps setup and 8 ps hold uncertainty and the 5% OCV derate of sign-off.
The step fails on a negative setup or hold slack, and also when the number
of SE pins that it times for setup or for hold differs from the number in
the netlist. ``make check-scan-enable-bad`` must fail on three copies, and
on flow run 17 it does: limits with a maximum of 95% (setup slack
-189.1 ps), limits with a minimum of -10%, so that ``scan_en`` may change
1,000 ps before the reference edge (hold slack -840.1 ps, setup still
passing), and a database with one SE pin cut from the tree.

.. list-table:: Scan enable timing, flow run 17
   :header-rows: 1
   :widths: 34 66

   * - item
     - figure
   * - SE pins timed for setup and for hold
     - 16,355 of 16,355 (15,302 scan flops on ``clk_core``, 976 on
       ``clk_ring`` and the 77 clock gates)
   * - ``scan_en`` tree
     - 550 buffers, every net extracted
   * - latest arrival at an SE pin, SS
     - 5,685.3 ps after the edge, which is 393.2 ps after the budget
       (``gen_pipe[5].u_rmw/d_color[7]``)
   * - worst setup slack, SS
     - +4,310.9 ps (``u_ring/byte_index[0]``, on ``clk_ring``)
   * - worst setup slack at a clock gate, SS
     - +4,369.9 ps (``u_resolve/u_clock_gate.u_icg``)
   * - earliest arrival at an SE pin, FF
     - 306.4 ps after the edge (``gen_pipe[7].u_rmw/r_step[15]``)
   * - worst hold slack, SS
     - +159.9 ps (``gen_pipe[7].u_rmw/r_step[13]``, on ``clk_core``)
   * - worst hold slack, FF
     - +116.4 ps (``u_resolve/slot_word[841]``, on ``clk_core``)
   * - worst hold slack at a clock gate, FF
     - +200.7 ps (``gen_pipe[0].u_rmw/gen_queue[1].gen_slot[1].u_clock_gate.u_icg``)

For setup the ``clk_ring`` flops are the tightest, because their clock
arrives about 205 ps before that of the ``clk_core`` reference, from which
the budget counts. With this clocking, ``scan_en`` may reach its pin as
late as 9,311 ps after the reference edge. For hold the ``clk_core`` flops
are the tightest, and FF is the worst corner. There a change at the
reference edge leaves the port at 173.7 ps and reaches
``u_resolve/slot_word[841]`` through five buffers at 358.1 ps. That
flop's clock arrives at 235.0 ps, and with the 8 ps uncertainty and its
hold time of -1.3 ps the pin needs the change no earlier than 241.7 ps.
``scan_en`` may therefore change as early as 116.4 ps before the reference
edge, so the SoC's minimum of 0 keeps that much margin.

Clock gates in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~

In shift mode ``scan_en`` holds the test enable of every clock gate at 1,
so every gate passes the clock. The kit's Liberty model of
``ICGx2_ASAP7_75t_SL`` makes its falling CLK to GCLK arc conditional on
``(ENA) + (!ENA * SE)``, and OpenSTA then passes only the falling edge
through a gate whose SE is held at 1. A timer that reads the hand-off
netlist, SPEF and shift-mode SDC with the kit's Liberty therefore gives the
registers behind the 77 gates no rising edge, so they are neither launched
nor captured, and ``check_setup`` reports 22,970 unconstrained endpoints at
every corner on flow run 17 (``make check-views`` prints that count for
each shift SDC).

``make check-views`` also counts them, in a step of its own that runs
alone as ``make check-unconstrained``. In an OpenSTA session at SS on the
hand-off netlist, SPEF and shift SDC with the kit's libraries, the step
takes the gates whose SE is at 1, follows each one's output through the
clock buffers to the flops that it clocks, and sorts every endpoint that
``check_setup`` lists by its cause. It fails on an endpoint that no held
gate explains, and when the number of held gates, of flops behind them or
of unconstrained endpoints differs from the figures here. ``make
check-unconstrained-bad`` states no unconstrained endpoint, and the step
fails on that count, as it must. On flow run 17 the step explains every
endpoint, and the gates clock 14,396 of the 16,278 flops.

.. list-table:: Flops behind the held clock gates, flow run 17
   :header-rows: 1
   :widths: 40 8 14 12 12 14

   * - unit
     - gates
     - flops per gate
     - flops
     - D pins
     - SI pins
   * - warp lanes (``gen_lane[1:0].u_lane``)
     - 2
     - 322 and 347
     - 669
     - 361
     - 626
   * - crossbar (``u_xbar``)
     - 1
     - 122
     - 122
     - 122
     - 113
   * - bank pair slots (``gen_pair[7:0].u_pair``, ``gen_slot[3:0]``)
     - 32
     - 136
     - 4,352
     - 4,352
     - 4,296
   * - RMW pipelines (``gen_pipe[7:0].u_rmw``)
     - 8
     - 532
     - 4,256
     - 3,176
     - 4,217
   * - RMW queue slots (``gen_pipe[7:0].u_rmw``, ``gen_queue[1:0].gen_slot[1:0]``)
     - 32
     - 61
     - 1,952
     - 0
     - 1,924
   * - resolve (``u_resolve``)
     - 1
     - 2,769
     - 2,769
     - 366
     - 2,733
   * - tile mover (``u_mover``)
     - 1
     - 276
     - 276
     - 0
     - 274
   * - behind gates
     - 77
     -
     - 14,396
     - 8,377
     - 14,183

The remaining 410 endpoints have the same cause, since every register in
their fanin is gated. They are 199 SI pins of ungated flops whose
predecessor in the chain is gated, and 211 outputs driven by gated flops:
every ``m_hist`` output, ``m_warp_tvalid``, ``tuser`` and ``tlast`` with
62 of the 64 ``m_warp_tdata`` bits, ``s_hist_tready`` and
``scan_out[14:0]`` except ``scan_out[9]``.

Sign-off times all of them. It reads its own copy of the sequential
libraries with that condition taken off the clock gate's arc, as the
block's flow also does, so the clock passes every gate in shift.
On flow run 17 its shift mode clocks all 16,294 register and macro clock
pins, finds no unconstrained endpoint, and times each of the 22,970
endpoints for setup and hold at SS, TT and FF. Among them the worst hold slack at SS is
+19.1 ps, into the SI pin of ``u_resolve/write_data[127]``, and
that is the worst hold slack of the whole shift mode at SS. At FF their
worst is +6.4 ps, into the SI pin of ``u_resolve/write_data[127]``
(``make compare-timing``). Their setup slack is at least the worst of the
shift mode, +522.7 ps at SS.

The SoC's timer must therefore let a clock gate pass the clock in shift
mode, and must not set these registers aside as false paths, since the
shift hold margin at SS is tightest among them. With OpenSTA, read the
ASAP7 sequential libraries with the ``when`` line taken out of the falling
CLK to GCLK arc of each ICG cell (ten per library). With such copies, the
hand-off views and the shift SDC of flow run 15 at SS leave no endpoint
unconstrained in our session, and every one of the 16,294 clock pins sees a
rising edge. A timer with its own model of an integrated clock gate may
keep the kit's view, but its ``check_timing`` in shift mode should then
also find no unclocked register and no unconstrained endpoint.

Port budgets of the shift hand-off SDC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift hand-off SDC was also written with the kit's gate model. The
registers behind the gates had no clock arrival in that session, so its
``clk_core`` port budgets count from a reference register chosen among the
ungated ones. Sign-off's shift mode counts them from the functional
reference, the register of the port reference above, and so does every
functional hand-off SDC. The header of each hand-off SDC names its
reference register and gives its arrivals. The ``clk_ring`` reference is
the same register in both, so only the ``clk_core`` budgets move. The
table gives the arrivals with the three decimals of the SDC files, from
which the offsets are computed.

.. list-table:: Shift hand-off SDC references, flow run 17
   :header-rows: 1
   :widths: 8 32 20 20 20

   * - corner
     - reference of the shift hand-off SDC
     - its arrival, late and early (ps)
     - sign-off's reference, late and early (ps)
     - offset, late and early (ps)
   * - SS
     - ``u_desc_fifo/desc_data[32]``
     - 305.686, 263.853
     - 292.152, 250.316
     - 13.5, 13.5
   * - TT
     - ``gen_pair[2].u_pair/queue_count[2]``
     - 243.470, 211.420
     - 231.768, 199.620
     - 11.7, 11.8
   * - FF
     - ``u_desc_fifo/desc_data[10]``
     - 213.519, 185.268
     - 201.438, 173.745
     - 12.1, 11.5

Each input delay of the hand-off SDC is the budget plus the reference
arrival, and each output delay is the budget less it, with the late arrival
for the maximum and the early one for the minimum. Every ``clk_core``
budget in the shift SDC therefore differs from the one that sign-off timed
by the offset of its corner. The ports are the ``clk_core`` ports of
section "Port budgets" (pixels, history, warped pixels and scan chains 0 to
14). ``scan_en`` is held at 1 in this SDC, so its budget times nothing.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - budget
     - shift hand-off SDC against sign-off
     - effect for the SoC
   * - input maximum (5,000 ps)
     - the inputs may arrive up to 13.5 ps later
     - optimistic: the SoC may deliver up to 13.5 ps later than sign-off
       timed. Sign-off's worst shift setup slack on flow run 17,
       +522.7 ps at SS, covers it.
   * - input minimum (0 ps)
     - the inputs must hold 11.5 to 13.5 ps longer
     - pessimistic: the SoC holds its inputs up to 13.5 ps longer than the
       block needs.
   * - output maximum (5,000 ps)
     - the outputs may arrive up to 13.5 ps later, and the SoC's part of
       the path is that much shorter.
     - pessimistic: the SoC times the block's outputs up to 13.5 ps later
       than sign-off guarantees.
   * - output minimum (0 ps)
     - the outputs must hold 11.5 to 13.5 ps longer
     - optimistic: the SoC may count on the outputs holding up to 13.5 ps
       longer than sign-off checked. Sign-off's shift hold slack on the
       outputs, +43.0 ps at FF on flow run 17, covers it.

The block's own slack covers every optimistic case, so the SoC may use the
shift SDC as it is. To get sign-off's budgets exactly, subtract the offset
of the corner from every ``clk_core`` input delay of the shift SDC and add
it to every ``clk_core`` output delay, the late offset for the maximum
delays and the early one for the minimum delays.

Power
-----

The grid has M1 and M2 follow-pin rails, M5 straps over the whole core and
a mesh on M8 (horizontal) and M9 (vertical). The mesh straps are 1.6 um wide
at a pitch of 10.24 um for each net, and VDD and VSS alternate 5.12 um
apart. The M9 straps are the supply pins of the block, and the SoC joins its
grid to them by running its own M9 straps over them at the same x positions.
M6 and M7 carry no power inside the block.

The specification limits the static drop to 2% of the supply on each rail,
which is 14 mV at the typical corner's 0.7 V. Sign-off measures the block
alone, with ideal supplies on its M9 straps, the workload's power at TT and
2.0 mW for each macro. Drops at the two levels add, so if the SoC holds the
same 2% from its own supply to the block's cells, its grid may drop only the
remainder up to the M9 straps. The drop rests on the macro power, so it is
an estimate.

.. list-table:: Static IR drop, flow run 17 (estimate)
   :header-rows: 1

   * - rail
     - limit (mV)
     - taken inside the block (mV)
     - left to the SoC (mV)
   * - VDD
     - 14.0
     - 8.67 (at bank 11)
     - 5.33
   * - VSS
     - 14.0
     - 8.37 (at bank 4)
     - 5.63

Power comes from the 64-tile workload of the testbench at 1.0 GHz, in
sign-off's power check on flow run 17. The macro figure is an estimate.
The SS row comes from the same check with only its corner moved to SS
(``make power-ss``). The bank macro has no SS view, so its share repeats
the TT figure.

.. list-table:: Power on the workload, flow run 17
   :header-rows: 1

   * - corner
     - sequential (mW)
     - combinational (mW)
     - clock tree (mW)
     - macros (mW)
     - total (mW)
   * - TT, 0.7 V, 25 C
     - 13.3
     - 12.0
     - 9.4
     - 77.5 (estimate)
     - 112.2
   * - SS, 0.63 V, 100 C
     - 11.2
     - 11.4
     - 8.7
     - 77.5 (estimate)
     - 108.8

Sign-off reads its own copy of the macro's view, so a plain read of the
kit's view can give another macro figure for the same activity. The
activity comes from a simulation without cell delays, so glitch power is
left out.

Reserved M7 tracks and keep-outs
--------------------------------

Every fourth M7 track across the whole die is kept empty for the SoC: 918
vertical tracks at x = 0.016 + n x 0.256 um, from the south to the north
edge. The block places no signal, clock or power shape on them, and the
abstract LEF leaves them open while it obstructs the three tracks between
them. A shape wider than the 0.032 um minimum needs 0.072 um of spacing, so
the SoC may use these tracks only with minimum-width wires.

The abstract obstructs M1 to M6 over the whole die and shows the M8 and M9
mesh as drawn. The SoC's signals may therefore cross the block only on the
reserved M7 tracks, and its own M8 and M9 power must stay clear of the
block's mesh except where it joins the M9 straps. The pins are reached from
outside the outline only, on M4 at the west and east edges and on M5 at the
north and south edges. The pin shapes of ``clk_core`` and ``rst_core_n``
stay inside the die and reach 0.480 um into it from the south edge.

What was not checked
--------------------

Release 2.0 is not signed off. Flow run 17 ended with ``SIGNOFF FAIL
timewarp (not signed off): 26 passed; failed: routing, slack``. Setup at SS
in the functional mode misses by 73.6 ps on 9 endpoints, from the
``s_hist_tuser`` port into ``u_mover`` (``hist_framing`` the worst), since
each of these paths carries three hold cells that the flow added for FF.
With the block as it is, ``s_hist_tuser`` must arrive 73.6 ps earlier than
its 550 ps budget allows, or the SoC must time those 9 endpoints as a
known miss. The routing check found no marker, and failed only on a
pending row of flow run 16 that no longer applies. Every other sign-off
check passed. The flow's sessions count each port budget from the
reference that sign-off uses at each corner, and ``make compare-timing``
finds every one of the 60 worst paths within 0.12 ps of sign-off on flow
run 17. The hand-off SDCs are written one corner a session.

On flow run 17 two clock trunk nets run partly below M6, against the
SoC's first manufacturability rule: 92 shapes with 36.3 um of wire on M2
to M5, on ``clknet_0_gen_pair[2].u_pair/gen_slot[2].slot_clk`` and
``gen_pair[6].u_pair/gen_slot[0].slot_clk``. The hand-off's rule check
report lists them, and ``make check-rules`` fails.

On flow run 17 sign-off's electrical check finds no pin over the 320 ps
slew limit, but the worst pin at SS (``gen_pipe[6].u_rmw/_8423_/B``,
319.7 ps) is within 0.3 ps of it.

Sign-off's drc runs the kit's deck on 77 of the die's 384 windows of
10 um, and that deck misses gaps at short edges. We measured the whole die
of flow run 17 against the kit's design rule manual (``make
check-metal-rules``). No width of M4 to M7 is an even multiple of the
minimum, and 42,957 gaps at short edges lie under the manual's values:

.. list-table:: Gaps at short edges, flow run 17
   :header-rows: 1

   * - where
     - gaps
     - worst against limit (nm)
   * - M1, between the router's via pads and the cells' own M1
     - 39,507
     - 18 against 25 (tip to side), 18 against 31 (tip to tip), 19.2 against 20 (corner)
   * - M3, between the supply via stacks' pads and wires
     - 1,633
     - 19 against 25
   * - M4 to M6, line ends on adjacent tracks
     - 1,817
     - offset of 1 against 40

The flow's deck over the routing layers of the whole die (``make
drc-full``) finds no width marker, and its other markers lie in rules
that sign-off also finds in its windows and does not judge, but for one
M1 marker of the same kind as the via pad gaps above. The hand-off folder
does not carry these two reports (``build/flow/reports/check_metal_rules.rpt``
and ``build/flow/reports/drc_full.rpt``).

On flow run 17 hold is met by 6.4 ps at FF inside the block, on a path
from ``u_tile_ctrl.tolerance[19]`` into the SI pin of
``u_resolve/write_data[127]``. A top timed flat with its own clock tree
and parasitics can read a few ps worse, so the SoC should time the block
flat rather than from the Liberty views alone.

These figures rest on the typical-only model of the bank macro, and are
estimates:

- every setup and hold path into and out of a macro, at every corner, and
  the macro arcs of the three Liberty views;
- the macro power in the power table, and through it the IR drop;
- the 50 ps macro hold that the clock lead is built for.

These were not checked:

- the clock insertion figures come from our own OpenSTA sessions on the
  flow's parasitics, with the block's derates, not from the SoC's timer;
- the IR drop is static, with ideal supplies at the M9 straps, and neither
  the SoC's grid, dynamic drop nor electromigration was analysed;
- the kit has no LVS deck, so LVS traces metal to the pins only;
- the front-end rules of the kit's deck (wells, fins, gates, local
  interconnect and V0) ran only on sign-off's 77 windows, not over the
  whole die;
- the full testbench runs the resets with ``clk_ring`` at 9.97 ns and, in
  the core reset run, at 10.19 ns; only the two reset controllers alone were
  run at the fast end of the range (``make sim-ratio``);
- no ATPG patterns were generated, and the chains were only shifted in
  simulation;
- the hold of ``scan_en`` against the last shift edge at TT, since
  ``make check-scan-enable`` times it at SS and FF only.
