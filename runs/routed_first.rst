First routed block and whole sign-off run
=========================================

Flow run 2 took the RTL of commit e8b0087 through every stage to GDS with
the flow scripts of commit b1d6fb7, except that the global route stage
already walked the clock trees through inverters (commit 292cd2c has that
change). The whole ``signoff run`` on it took 29 minutes at six jobs. Setup
and hold passed in both modes at every corner, and so did the bench on the
synthesized and final netlists, equivalence, the RTL comparison, crossings,
DRC, LVS, the grid and routing. These missed:

::

    OPEN  ir           1 of 2 items passed, 1180 s
            fail drop/VSS: 2.2719 % (at most 2), 15.9 mV at clkbuf_leaf_48_u_resolve/gated_clk (168.912, 31.32)
    OPEN  clocks       14 of 16 items passed, 1096 s
            fail slew/func/TT: 80.444 ps (at most 60), gen_pipe[4].u_rmw/queue_valid[1]$_SDFF_PP0_/CLK; 14 of 15118 pins over
    OPEN  electrical   9 of 13 items passed, 612 s
            fail slew/func/SS: 22 pins over; worst gen_pipe[3].u_rmw/_7484_/C 0.3351 ns (at most 0.32)
            fail slew/func/FF: 45 pins over; worst u_resolve/write_data[50]$_DFFE_PP_/SE 0.3321 ns (at most 0.32)
    OPEN  structure    4 of 6 items passed, 56 s
            fail constant_output: 2 constant outputs not listed under [[allow]]: m_warp_tdata[31], m_warp_tdata[63]

Our own scripts found two more misses. The clock reaches its latest flop at
375.8 ps at SS, over the 350 ps target, and the rule check counts 4,435
shapes of clock trunk nets below M6:

::

    violations: 4435 shapes (wires, patches and vias) on 451 nets, 553.6 um of wire;
      3383 of the shapes lie within 0.5 um of a pin, 1052 farther, 0 above M7
    clock_trunk_violations 4435
    padding_violations 0
    reserved_m7_violations 0

Causes and fixes
----------------

IR drop. The worst 88 points lie on one M1 rail at y = 31.32 um, the first
row above banks 8 and 9. The bank grid's halo of 1.08 um ends exactly on
that rail, so the power grid generator left it without M2-to-M5 vias across
the whole macro row and it was fed from 40 um away. The macro grid's halo is
now 1.0 um, inside the 1.08 um that the rows are cut by.

Clock slew. The flops over 60 ps hang at the far end of leaf nets that the
tree builder clustered up to 60 um across, routed at minimum width on M2 and
M3. The leaf clusters are now held to 40 um. Routing every clock net at
double width and spacing was tried as well, on the clock tree of flow run 3,
but the first global route had not cleared its overflow after 40 of its 50
extra iterations (two were enough without it), so that was dropped.

Signal slew. The placement-based repair left slews within 5% of the limit,
which extraction pushed over it. Repair at global route now keeps a 10%
margin.

Insertion delay. The tree builder padded every gated branch with delay
buffers to its own estimate of the resolve gate's subtree, which came out
up to 65 ps above what timing gave (runs/clock_tree_balance.rst).

Trunk layers. Most of the shapes are the router's escapes from a buffer pin
to M6, 0.2 to 0.5 um out of the pin. The rest are trunk stretches on M4 and
M5 where a power stack's M6 landing crossed a one-gcell M6 guide. The trunk
guides are now on both M6 and M7 and one gcell wider on every side.

Structure. Bit 31 of each warped pixel word is zero and bits 63 to 54 of
each rendered pixel word are ignored by the interface specification, so
those ports are listed under ``[[allow]]`` with that reason.

.. list-table::
   :header-rows: 1

   * - figure (flow run 2)
     - value
   * - placed and routed instances
     - 98,241 (13,703 um2 of cells, 13.0% SLVT)
   * - setup WNS, functional mode, SS
     - +1.8 ps (sign-off)
   * - hold WNS
     - +9.6 ps (sign-off)
   * - router DRC markers, antenna violations
     - 0, 0 (the kit has no antenna rules)
   * - power on the workload
     - 108.4 mW
   * - clock insertion, latest sink at SS
     - 375.8 ps
   * - clock trunk wire off M6 and M7
     - 553.6 um of 12,112 um

Not checked on this run: the abstract and timing views and the scan shift
simulation of the final netlist, which were written after it.
