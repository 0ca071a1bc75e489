Power stacks against the KLayout deck
=====================================

Each M5-to-M8 stack is a single column of cuts on the middle free M7 track
between two reserved tracks. The first grid let the column run the full
width of the M8 strap: 20 cuts at 0.08 um. To see what the deck makes of it
before routing, the power grid of the PIPES = 8 database (commit cfb320c) was
written to DEF, streamed with the platform's LEF/DEF layer map, clipped to a
20 x 20 um window at (100, 60) um, and run through the flow's KLayout deck
(``klayout -b -r asap7.lydrc``).

With 20 cuts the window held 16 markers of a rule that stock blocks never
break:

::

    'M6.W.2' polygon: (118.389,69.933;118.389,71.507;118.443,71.507;118.443,69.933)
    M6.W.2 : Max. vertical width of M6 : 640nm

The M6 landing of the stack stands 1.574 um across the M6 direction. The
connection is now limited to 8 rows (``add_pdn_connect -max_rows 8``), which
makes the landing 0.614 um, and the window shows only rules that stock blocks
break too (the self-aligned via rules ``V5.M6.AUX.2`` and ``V7.M8.AUX.2``,
and window-edge slivers of clipped M1 rail vias).

.. list-table::
   :header-rows: 1

   * - stack
     - M6 landing
     - M6.W.2 markers
     - V6 and V7 spacing
   * - 20 cuts at 0.08 um
     - 0.054 x 1.574 um
     - 16
     - clean
   * - 8 cuts at 0.08 um
     - 0.054 x 0.614 um
     - 0
     - clean

The change left the placed timing as it was (+0.020 ns worst slack). The
whole die, the macro grid and the routed design have not been through the
deck; sign-off runs it on the final GDS.
