Runs
====

One row for each run of the flow that decided something. Setup and hold are
the worst slack at the slow corner (hold at the fast corner), in ps, with the
5% derates and the clock uncertainty. A dash means the stage did not reach
that figure.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 8 8 8 9 8 17

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (placed instances)
   * - first netlist, ``PIPES`` = 16
     - working tree before 1e95009
     - detailed placement
     - +27
     - 0
     - \-
     - \-
     - \-
     - 19,275 um2 after scan (142,817)
   * - first netlist, ``PIPES`` = 8
     - cfb320c
     - detailed placement
     - +20
     - 0
     - \-
     - \-
     - \-
     - 14,135 um2 (105,755)
   * - clean ``make ci`` run, reset controller revised, scan stitched
     - bd116c2
     - detailed placement
     - +22
     - 0
     - \-
     - \-
     - \-
     - 14,175 um2 (105,719)
   * - leaner splat path, clean ``make ci`` run
     - e8b0087
     - detailed placement
     - +23
     - 0
     - \-
     - \-
     - \-
     - 12,345 um2 (88,033)

Records
-------

.. list-table::
   :header-rows: 1

   * - record
     - what it decided
   * - place_first_netlists.rst
     - ``PIPES`` = 8, and that placement meets setup with ideal clocks
   * - check_floorplan_flipped_macro.rst
     - the floorplan check fails on a flipped macro
   * - power_stack_drc.rst
     - power stacks limited to 8 cuts so that the M6 landing stays under
       0.64 um
