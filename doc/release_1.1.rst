Release 1.1: stale history
==========================

Release 1.1 changes one rule of the engine. A history word that arrives on
``s_hist`` with age 62 or 63 is stored with confidence 0, so the first splat
that reaches the pixel replaces it instead of blending into it (interface
specification, section "History in"). Everything else stays as in release
1.0. The change is made as an ECO on the routed block of release 1.0: the
frozen RTL, model, tests and flow scripts are not edited, so ``make
signoff`` still rebuilds and signs off release 1.0.

The main tree now holds release 2.0, a new layout with other RTL, and its
build no longer includes the ECO targets. This release is rebuilt from a
checkout of commit dde49b7 with ``make eco-signoff``.

Sources
-------

The RTL, model and test changes are patches in ``eco/patches``, which
``make eco-src`` applies to a copy of the sources in ``build/eco/src``. The
copy's cases are written again by its own case generator, so they follow
the patched model.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - patch
     - contents
   * - ``10-tile-mover.patch``
     - the tile mover clears the confidence of a word whose raised age is 63
       as it hands the word to resolve (``load_data``)
   * - ``20-model.patch``
     - the same rule in the reference model's history load, and its unit
       tests
   * - ``30-bench.patch``
     - the bench's directed run for stale history and its case

No register is added or renamed, and no port changes.

ECO plan
--------

The patch is mapped by hand, because no tool here computes a functional
patch. In the 1.0 netlist each bit of ``load_data`` is one net from the
tile mover's age and data logic to one AND3 gate in resolve, which gates it
into ``write_data``. The net names come from the RTL's top-level signal and
survive synthesis, so the ECO finds the twenty nets it needs by name, and
nothing depends on instance names or places of one particular rebuild. For
each pixel half of the load word (bits 63:0 and 127:64):

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - cell
     - master
     - function
   * - ``stale_age_low_N``
     - AND3x1, LVT
     - age bits 58 to 60 of the half
   * - ``stale_age_high_N``
     - AND3x1, LVT
     - age bits 61 to 63
   * - ``stale_keep_N``
     - NAND2x1, LVT
     - low for a raised age of 63
   * - ``stale_confidence_B``
     - AND2x2, LVT
     - confidence bit B (30 to 33, 94 to 97) gated by ``stale_keep_N``;
       the loads of ``load_data[B]`` move to its output

That is 14 cells. None has five signal pins, so none takes placement
padding. The ECO runs on ``build/flow/11_eco.odb``, the routed database of
release 1.0 before fill, in three sessions:

1. ``eco/stale_history.tcl`` adds the cells and nets, places each cell at
   the mean of the pins it joins and legalizes it into free sites with every
   start cell locked, and runs an incremental global route around the edits.
   Every net whose pins changed loses its wires.
2. ``eco/stale_repair.tcl`` repairs what the patch leaves, on the patch
   alone, since every start cell and net is dont_touch for it: design rules,
   setup by sizing and then buffers with the 5 ps margin of the global route
   stage, and hold on the paths through the patch with its 20 ps margin, by
   a hold cell on a patch output. Timing here is estimated from placement.
3. ``eco/stale_route.tcl`` routes the changed nets with the detailed router,
   with the clock trunks held as in the release 1.0 routing stage, and
   counts every net whose wiring changed.

The finish stage and the GDS writer of release 1.0 then run on the result
in ``build/eco/flow``.

The plan bounds the change before it runs: no start cell moved, resized or
removed; at most 30 cells added (the 14 patch cells and up to 16 repair
cells); and at most 50 nets rerouted (the 20 ``load_data`` nets whose pins
change, the 14 patch nets and up to 16 nets of repair cells). The ECO's
sign-off configuration, ``signoff/timewarp_eco.toml``, holds these bounds
as goals beside its ``[frozen]`` table, which keeps ports, pins, pin order,
outline, clock tree and placement from the start database. Its equivalence
check compares the final netlist with the patched RTL synthesized with the
settings of release 1.0 (``make eco-synth``).

On the 1.0 layout the confidence bits reach ``write_data`` with 500 ps of
setup slack or more at SS and at least 33 ps of hold slack at FF, and they
gain one gate (the AND2). The path from the raised age bits to the
confidence bits is new. It takes three gates after the age increment, whose
own paths to ``write_data`` have 289 ps of setup slack or more, so we expect
setup to stay well met and hold to rise on every bit that the patch gates.

Sign-off
--------

Release 1.1 is signed off on flow run 11 (runs/release_run_1_1.rst): a
rebuild of release 1.0 from an empty build folder, with the ECO applied to
its routed database. ``signoff run signoff/timewarp_eco.toml`` gave
``SIGNOFF PASS timewarp_eco: 29 passed``, with ``frozen`` and the goals
among them, and every own step of ``make eco-signoff`` passed. ``make
signoff`` on the same build still gave ``SIGNOFF PASS`` for release 1.0.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - flow run 11
   * - cells added, start cells moved, resized or removed
     - at most 30, and 0
     - 18, and 0
   * - nets rerouted
     - at most 50
     - 38, every one of them planned
   * - setup at SS
     - at least 0
     - +6.7 ps, as in release 1.0
   * - hold at SS, TT and FF
     - at least 0
     - +10.3 ps at FF, as in release 1.0
   * - paths through the patch, flow's extracted view
     - none
     - setup +182.1 ps at SS, hold +51.0 ps
   * - throughput
     - at least 1.8 pixels per clock
     - 1.8346
   * - manufacturability rules
     - zero violations
     - zero

Hand-off views
--------------

``make eco-handoff`` writes the views of release 1.1 into
``build/eco/flow/handoff`` in the same form as release 1.0's
(doc/release_1.0.rst, section "Hand-off views"), and ``make
eco-check-views`` reads them back. Pins, ports, the outline, the abstract's
obstructions and the clock tree are those of release 1.0, so the chip team
can swap the views without touching the floorplan.

Listed misses
-------------

- The identification register reads 0x5457_0100 in both releases, so
  software cannot tell which rule a block applies (review row RR-1).
- The four hold cells of the repair were placed on a placement estimate and
  are not needed on the extracted layout. They cost nothing that any check
  sees. The repair timed on estimates because of EST-0104, whose cause
  (database edits between an estimate and the next resizer command, not
  the SPEF) is in runs/est0104.rst. With extracted parasitics kept for
  every unedited net, bits 94 to 97 hold +45.7 to +47.7 ps without the
  cells, over the 20 ps margin. Release 1.1 stays as released.
- The buffer hand-over check, the timing comparison with sign-off and the
  power run at SS were run for release 1.0 only.
