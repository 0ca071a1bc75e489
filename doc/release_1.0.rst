Timewarp engine 1.0: release note
=================================

Release 1.0 is the per-eye timewarp engine with history fill as one hard
block, ``timewarp``, on ASAP7 at 1.0 GHz. The block holds two warp lanes, a
16-bank crossbar, 8 bank read-modify-write pipes (``PIPES`` = 8, each serving
banks b and b + 8) on 16 SRAM macros (``fakeram7_128x64``), resolve, a tile
mover and a register-ring node. It is laid out flat on a 234.900 x
156.600 um die with 103,730 placed instances and 16 scan chains. The RTL is
frozen at commit e8b0087, and the layout is that of flow run 10
(runs/release_run.rst), one ``make signoff`` of commit 693034f from an empty
build folder.

The main tree now holds release 2.0, a new layout with other RTL, and its
build no longer includes the ECO targets. This release is rebuilt from a
checkout of commit dde49b7 with ``make signoff``.

Sign-off state
--------------

The block is signed off. ``make signoff`` ended with ``SIGNOFF PASS
timewarp: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record``, and every one of the project's own steps passed,
``make check-clock`` and the manufacturability rule check at zero among
them.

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
     - +6.7 ps (func, into bank 11's address)
   * - hold at SS, TT and FF
     - at least 0
     - +10.3 ps at FF (into bank 1's write data, both modes)
   * - clock insertion delay at SS
     - at most 350 ps
     - 332.8 ps
   * - bank macro clock lead
     - 50 +/- 10 ps
     - 41.5 to 58.0 ps
   * - clock-pin slew at TT
     - at most 60 ps
     - 54.6 ps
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

None of these is a sign-off check. Each has a row in ``signoff/pending``.

- The ECO stage repairs only by swaps that keep a cell's layout, and gives no
  buffers.
- The block holds 87,848 synthesized cells against the first estimate of
  about 50,000 placed instances. The plan gives the breakdown by unit.
- Five mutants survive with no effect that the specification lets the
  testbench see.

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
