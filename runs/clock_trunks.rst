Clock trunks routed as a stage of their own
===========================================

The manufacturability rule check of flow run 5 found 3,827 clock trunk
shapes below M6 on 429 of the 523 trunk nets, 3,344 of them within 0.5 um
of a buffer pin. The global route stage had already rebuilt every trunk
net's guides on M6 and M7, with a stack of guides from M1 to M7 in each
pin's gcell. Reading the wiring of one net shows what the detailed router
did with that stack (``clknet_0_u_xbar.bus_clk``, 17 buffer pins within a
10 um square, run 5):

::

    clknet_0_u_xbar.bus_clk: 20 shapes, 8.18 um on M2 M3 M4 M5 VIA23 VIA34 VIA45 VIA56
    M2 45.144 66.564 46.368 66.582      (1.2 um of M2 between two A pins)
    M2 43.920 64.944 45.054 64.962
    M3 47.592 75.636 47.610 76.734

Guides are whole gcells, so the pin gcells of neighbouring buffers offered
every layer from M1 to M7, and the router joined close pins on M2 and M3
where that was cheaper than two full stacks. No guide can be smaller than a
gcell, so the fix could not come from the guides.

Fix
---

``flow/clock_trunks.py`` routes every trunk net after global routing, ahead
of the signals. Each pin gets a via stack on the track grid of every layer,
as the router's own stacks are built (V1 on the pin, one jog on M2, M3, M4
and M5 each to the next layer's track, up to M6), with its shapes checked
against the supply grid, macro obstructions and the stacks of other nets.
The stacks end under a free M7 track that the net keeps. The nets are then
joined on M6 (horizontal) and M7 (vertical) by a maze search, longest nets
first, with the reserved M7 tracks, the supply landings and one free track
beside every other net kept clear. The nets carry the property
``clock_trunk``.

Around the detailed router (``flow/clock_trunks.tcl``), each trunk net is
held as a special net: its wiring is copied into special shapes, its guides
are cleared and its pins are taken off it. After routing the pins go back
and the regular wiring is written again from the special shapes.

Trials
------

All trials started from run 5's ``9_global_route.odb``.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - trunk stage alone
     - 2,167 of 2,167 pins stacked, 523 of 523 nets wired, 150 s; M6
       7,124 um, M7 4,974 um, M2 to M5 160 um (run 5's router: M6 6,683 um,
       M7 4,415 um, M2 to M5 812 um)
   * - detailed routing of the whole block, nets held with their pins on
     - 0 violations after 38 minutes, then signal 11 in
       ``odb::dbITerm::setAccessPoint`` from
       ``drt::io::Writer::updateDbAccessPoints``; no database written
   * - clock nets only, pins on (same crash)
     - crash reproduced
   * - clock nets only, pins off while held
     - routed, 0 violations; the router had dropped the held nets' regular
       wiring, which is now written back from the special shapes
   * - hold and release alone, wiring rebuilt from the special shapes
     - rule check: 0 trunk shapes off M6 and M7 (19,487 stack shapes, at
       most 0.179 um out of a pin), padding 0, reserved M7 tracks 0

The last trial ran on the clock nets only, so its rule check says nothing
about DRC, LVS or timing. Those come with flow run 6, which is the first
full run with the stage.
