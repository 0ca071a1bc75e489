Clock tree on the placed PIPES = 8 database
===========================================

The clock tree stage (``flow/cts.tcl``) was built on the placed database of
commit cfb320c (105,755 instances). Insertion delay is the late arrival at
every register and macro clock pin at SS, with the 5% derates, on placement
parasitics and the clock wire estimate of M5 (19 ohm/um). The limit is
350 ps.

Trials of the tree
------------------

The first tree left the builder's settings alone apart from SLVT buffers. It
reached 377 ps. Two causes showed in the path to the latest flop:

::

     2   21.9   96.5   54.9   54.9 ^ clk_core (in)
               112.2    0.0   54.9 ^ clkbuf_0_clk_core/A (BUFx16f_ASAP7_75t_SL)
     ...
    11    7.8   18.5   28.3  364.9 ^ clkbuf_leaf_39_gen_pipe[0].u_rmw/pipe_clk/Y (BUFx8_ASAP7_75t_SL)

The port's driver drove the whole trunk to the builder's root buffer at the
centre of the sinks (55 ps), and the 7,085 ungated flops, spread over
170 x 100 um, got an H-tree of six levels on leaf clusters of nine flops each.
The clock gates' branches were then padded to match with delay buffers.

A root buffer of our own now sits at the south centre right above the
``clk_core`` pin, so the builder's trunk starts from it, and leaf clusters of
up to 30 flops on a BUFx12f take one H-tree level out.

.. list-table::
   :header-rows: 1

   * - tree
     - latest sink
     - mean
     - clock buffers
   * - builder settings, port drives the trunk
     - 377 ps
     - 336 ps
     -
   * - root buffer at the port
     - 335 ps
     - 316 ps
     - 2,096
   * - and clusters of 30 on BUFx12f, 60 um across
     - 316 ps
     - 294 ps
     - 666
   * - root buffer and two levels of clustering instead
     - 344 ps
     - 314 ps
     - 2,201

Macro taps
----------

The macros' clock pins are taken off the tree before it is built. Each then
gets a BUFx8 of its own at its pin, fed from the ancestor of its nearest leaf
buffer whose arrival comes closest to 50 ps ahead of the mean register
arrival less the buffer's own delay. With that delay taken as 40 ps the
macros landed 20 to 35 ps ahead of the mean. The tap net and the buffer
add about 70 ps in fact, and with that figure the macros land 55 to 60 ps
ahead, but every one of them then hangs on a first-level net of the
register tree. Its extra load slowed the registers below it by 20 ps.

.. list-table::
   :header-rows: 1

   * - buffer delay taken
     - macros, late
     - register mean
     - latest sink
   * - 40 ps
     - 259 to 277 ps
     - 296 ps
     - 320 ps
   * - 70 ps
     - 234 to 249 ps
     - 304 ps
     - 340 ps

Repair after the tree
---------------------

The first repair stalled at -121 ps on 2,880 endpoints that start at
``scan_en``:

::

    Endpoint: gen_pipe[5].u_rmw/u_clock_gate.u_icg
              (rising clock gating-check end-point clocked by clk_core)
    ...
                             -112.1   slack (VIOLATED)
    Endpoint: u_desc_fifo/write_gray[1]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk_ring)
    ...
                             -130.1   slack (VIOLATED)

The flow constraints leave ``scan_en`` free with a 500 ps budget at 1 GHz,
counted from the reference register's arrival (313 ps). That cannot reach a
clock gate's SE pin, whose clock arrives at about 155 ps, nor a ``clk_ring``
flop under the 1 ns crossing bound, which does not discount the reference
latency. Neither sign-off mode has these paths, since both hold ``scan_en``
by case analysis. Setup is now repaired with ``scan_en`` held low and hold
with it free.

.. list-table::
   :header-rows: 1

   * - after the tree stage
     - first run
     - setup with scan_en low
   * - setup WNS at SS, scan_en low
     -
     - +0.011 ns
   * - setup WNS at SS, flow constraints
     - -0.123 ns
     - -0.274 ns
   * - hold WNS at SS / FF
     - +0.039 / +0.013 ns
     - +0.039 / +0.013 ns
   * - hold buffers
     - 957
     - 1,767
   * - SLVT share
     - 13.0%
     - 13.0%

The second column also has the macros 55 to 60 ps early, which put 810 more
hold buffers on the paths into the macros and the scan shift paths.

Not checked here: clock slew at the pins, and the tree's layers, which the
routing stages handle.
