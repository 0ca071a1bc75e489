Placement of the first full netlists
====================================

The flow ran from RTL to a placed database (``make -f flow/flow.mk place``,
8 threads) on the first complete netlists, with ``constraints/flow.sdc``
(``scan_en`` free). Timing is at the slow corner with ideal clocks, the 5%
derates and 30 ps of setup uncertainty, on placement parasitics.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - PIPES = 16
     - PIPES = 8 (commit cfb320c)
   * - synthesized instances
     - 142,086
     - 104,880
   * - synthesized cell area
     - 17,760 um2
     - 13,084 um2
   * - cell area after scan
     - 19,275 um2
     - 14,269 um2
   * - die (core at 52.01%)
     -
     - 245.862 x 163.890 um
   * - scan flops (tie cells)
     -
     - 16,248 (1,016)
   * - placed instances
     - 142,817
     - 105,755
   * - SLVT share, synthesized / placed
     - 18.9% / 13.2%
     - 18.4% / 12.6%
   * - worst setup slack
     - +0.027 ns
     - +0.020 ns
   * - total negative slack
     - 0
     - 0

Both netlists are far above the planned 50,000 instances, and the PIPES = 8
one still lies above the ceiling of 100,000. Flops dominate: 20,775 at
PIPES = 16 and 16,248 at PIPES = 8. The PIPES = 8 figures were repeated
exactly by a second run of the committed RTL in an empty build folder, which
took 13 minutes: 2.5 for synthesis, 1.9 from floorplan to scan swap, 5.3 for
global placement and 3.1 for detailed placement with repair.

The worst paths at PIPES = 8 meet by about 20 ps:

.. list-table::
   :header-rows: 1

   * - path
     - slack
   * - ``scan_en`` (500 ps input delay) to ``u_tile_ctrl.weight[121]/SE``
     - +20.4 ps
   * - ``u_tile_ctrl.ty[1]`` to ``gen_lane[0].u_lane/p_y_low[14]`` (parallax multiply, 26 cells)
     - +21.4 ps
   * - ``scan_en`` to ``u_ring/staging_weight[99]/SE`` (1 ns crossing bound)
     - +21.9 ps
   * - an input port into ``u_resolve/u_hist_skid`` (history output skid)
     - +33.4 ps
   * - ``gen_bank[6]`` address input of the macro
     - +159 ps
   * - ``m_hist_tuser`` output (550 ps budget)
     - +192 ps

Stops on the way
----------------

The first run on the PIPES = 16 netlist stopped at the constraint check:

::

    Warning: There are 2 input ports missing set_input_delay.
      rst_core_n
      rst_ring_n
    Warning: There are 2 unconstrained endpoints.
      u_rst_core.u_pin_sync.stage1$_DFF_P_/D
      u_rst_ring.u_pin_sync.stage1$_DFF_P_/D

The reset pins had a ``set_max_delay`` bound but no input delay, so the
synchronizers' first stages were not timed. The constraints now give both
reset pins an input delay of 0 against their own clock. The check ran after
global placement then, so each stop cost 20 minutes of placement; it now runs
ahead of it.

The next run stopped after global placement:

::

    [WARNING PSM-0039] Unconnected instance gen_pipe\[2\].u_rmw/_5139_/VDD at location (5.038um, 56.253um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

Before legalization the cells sit off their rows, so ``check_power_grid``
finds none of them on a rail. Global placement now checks only that every
supply pin is on VDD or VSS, and the grid check runs after detailed
placement, where it passes on both nets.

Every stage reads the constraints through one procedure that stops on any
warning of the reader. With ``s_pix_tvalid`` misspelt in a copy of the
constraints it stopped as intended:

::

    [WARNING STA-0366] port 's_pix_valid' not found.
    [ERROR FLW-0002] constraints: 1 warnings, see .../bad_input_sdc.rpt:

``signoff run --early`` on the PIPES = 8 database passed lock, placement
(taps), constrained, exceptions and sdc (SIGNOFF PARTIAL).

Not checked
-----------

Hold (the clocks are ideal), the clock tree, routing, DRC of the
single-column power stacks on the middle free M7 track, and static IR drop
were not run at this stage.
