Flow run 4: grid halo, balanced tree, wider trunk guides
=========================================================

Flow run 4 rebuilt the block from the power grid on with the fixes that runs
2 and 3 called for: the macro grid's halo of 1.0 um, the resolve gate on an
early tap with the surplus delay buffers removed, leaf clusters held to
40 um, trunk guides on both M6 and M7 and one gcell wider, and slew repair
with a 10% margin. The whole ``signoff run`` took 26 minutes at six jobs and
passed 23 checks. IR drop, structure and clock insertion are now met:

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 4
   * - static drop, worst rail
     - 2.27% (VSS)
     - 1.23% (8.6 mV)
   * - clock insertion at SS, latest sink
     - 375.8 ps
     - 338.7 ps (mean 282.1 ps)
   * - clock-pin slew at TT over 60 ps
     - 14 pins, 80.4 ps
     - 1 pin, 75.1 ps
   * - setup WNS, functional mode, SS
     - +1.8 ps
     - +15.5 ps
   * - hold WNS
     - +9.6 ps
     - -1.2 ps (SS, one scan input)
   * - pins over the 320 ps slew limit (SS / FF)
     - 22 / 45
     - 39 / 60
   * - clock trunk shapes below M6 (farther than 0.5 um from a pin)
     - 4,435 (1,052)
     - 3,940 (472)

Three misses remain, each with a cause read from the reports:

::

    fail slew/func/TT: 75.076 ps (at most 60), gen_lane[0].u_lane/ty_held[12]$_DFF_P_/CLK; 1 of 15118 pins over
    fail slew/func/SS: 39 pins over; worst gen_pipe[3].u_rmw/_7498_/A 0.3514 ns (at most 0.32)
    fail hold/func/SS: -0.001182 ns (at least 0), scan_in[7] to gen_pipe[6].u_rmw/gen_queue[0].gen_slot[0].slot_color[1]$_DFF_P_/SI

The flop over the clock slew limit hangs directly on
``clknet_2_0__leaf_clk_core_root_regs``, an H-tree net that also drives eight
leaf buffers and is routed on the lower layers as a leaf. The signal slew
misses sit on one net of 105 loads behind a BUFx10, as in run 3, where the
scan enable branch of 108 loads reached 434 ps. The hold miss is a scan input
into the first flop of a chain, 1 ps short with the flow's 10 ps margin.

The next run (flow run 5) holds every net to 32 loads during repair, a limit
that the flow sets and the constraints do not, and repairs hold at global
route with a 20 ps margin. A clock tree pass that moves such flops to the
nearest leaf net was written and ran once in the clock tree stage (one flop
moved), but the run was stopped to leave the cores to flow run 5, so that
change is not in the flow.

An ECO stage on the routed database was tried as well, on flow run 3:
extraction, slew and hold repair, legalization with only new cells free, the
wires of every changed net removed, and detailed routing again. Repair found
16 slew violations and one hold endpoint, but the router stopped with a
segmentation fault after many "pin not visited" guide errors
(``checkConnectivity break, net s_hist_tdata[9]``), so these repairs were
moved ahead of routing instead.

The rule check still counts trunk shapes below M6. Of the 3,940, 3,468 lie
within 0.5 um of a buffer pin: the router's escape from the M1 pin to M6 jogs
over a few tracks instead of stacking straight up, which the check reads as
trunk wiring (it allows 0.2 um). The other 472 are short trunk stretches on
M4 and M5.
