Timewarp engine 1.0: release note
=================================

Release 1.0 is the per-eye timewarp engine with history fill as one hard
block, ``timewarp``, on ASAP7 at 1.0 GHz. The block holds two warp lanes, a
16-bank crossbar, 8 bank read-modify-write pipes (``PIPES`` = 8, each serving
banks b and b + 8) on 16 SRAM macros (``fakeram7_128x64``), resolve, a tile
mover and a register-ring node. It is laid out flat on a 234.900 x
156.600 um die with 104,328 placed instances and 16 scan chains. The RTL is
frozen at commit e8b0087, and the layout is that of flow run 9
(runs/release_run.rst).

Sign-off state
--------------

The block is not signed off. ``make signoff`` at the release commit ended
with ``SIGNOFF OPEN timewarp (not signed off): 28 passed; open: routing``.
The passing checks include bench, gatesim, coverage, mutants, equiv, rtl,
crossings, structure, slack, electrical, parasitics, clocks, sdc, drc, lvs,
grid, ir, power and record. The routing check stays open on one marker,
listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release
   * - sustained throughput, workload
     - at least 1.8 pixels per clock
     - 1.8346
   * - setup at SS
     - at least 0
     - +5.5 ps (func, into bank 9's address)
   * - hold at SS, TT and FF
     - at least 0
     - +1.4 ps at FF (a scan input, both modes)
   * - clock insertion delay at SS
     - at most 350 ps
     - 328.7 ps
   * - clock-pin slew at TT
     - at most 60 ps
     - 48.3 ps
   * - static IR drop
     - at most 2%
     - 1.23%
   * - power, workload at TT
     - none
     - 108.9 mW
   * - manufacturability rules
     - zero violations
     - zero

Listed misses
-------------

- Routing: one M6 corner spacing marker of the router's checker on the clock
  trunk net ``clknet_3_3_0_gen_pair[2].u_pair/gen_slot[0].slot_clk`` at
  (59.428, 97.264) um, where the landing of a via stack and a piece of the
  same net's trunk wire one track below come within the corner spacing. The
  kit's DRC deck passes on the windows it ran.
- Macro clock lead: banks 0 and 6 are clocked 36.9 and 39.8 ps ahead of the
  register mean, against the plan's 50 +/- 10 ps. Sign-off's hold and setup
  into every macro pass, with figures that rest on the macro's typical-only
  model.
- The ECO stage repairs only by swaps that keep a cell's layout, and gives no
  buffers.

Hand-off views
--------------

``make handoff`` writes every view of the final database into
``build/flow/handoff`` with a manifest that names each file, the target and
script that wrote it, and the commit. ``make check-views`` reads them back.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout with fill, cells and macros merged (the macro cell is empty, as
       the kit has no layout for it)
     - ``timewarp.gds``
   * - netlist, and netlist with the physical-only cells
     - ``timewarp.v``, ``timewarp_physical.v``
   * - constraints for each mode and corner, reference edges resolved
     - ``timewarp_func_slow.sdc`` and the other five
   * - parasitics (one extraction rule set serves every corner)
     - ``timewarp.spef``
   * - abstract with every fourth M7 track open
     - ``timewarp.lef``
   * - timing views at SS, TT and FF
     - ``timewarp_slow.lib``, ``timewarp_typical.lib``, ``timewarp_fast.lib``
   * - manufacturability rule check
     - ``check_rules.rpt``

The timing views and the constraints carry no OCV derate or clock
uncertainty, so the SoC adds its own. Paths through the bank macros rest on
the macro's typical-only model at every corner, so those arcs are estimates.
doc/integration.rst gives pins, clocks by corner, port budgets, resets,
scan, power and the keep-outs.
