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

M7 short markers of the trunk stage's database
----------------------------------------------

``drt::check_drc`` over the whole die of flow run 10's
``9_1_clock_trunks.odb`` lists 29,785 markers. Among them are 9,044 M7
shorts of a trunk net against a reserved-track obstruction and 941 M7
shorts between two trunk nets. Neither the detailed router nor sign-off
reports anything like them on the final layout. The same check run in eight
boxes of 58.7 x 78.3 um that tile the die lists 48,274 markers, with 19,506
and 2,028 shorts of the two kinds. The whole-die run lists no M7 short east
of x = 109.6 um, so its counts fall short of the checker's own, and we have
not found out why. The figures below are from the eight boxes.

Every short marker is a 32 x 32 nm box (or less, where a via landing ends
inside the track) at which a horizontal M6 trunk wire crosses a vertical M7
shape. That shape is either the 32 nm obstruction over a reserved track or
another trunk net's M7 wire. Apart from the same net's VIA56 landing at two
of them, the database holds nothing else there on M6 or M7, so there is no
V6 cut, supply shape, pin or macro obstruction under the marker (the supply
shapes near some of them are M8 straps and M9 pins). The checker puts the M6
wire on M7. We listed ten markers of each kind, spread over the die, and
read the same boxes in the final GDS, which is streamed from the DEF:

.. list-table::
   :header-rows: 1

   * - marker at (um)
     - M6 trunk wire in the database, x from and to (um)
     - crosses
     - final GDS in the box
   * - (16.576, 82.112)
     - 13.312 to 40.928
     - M7 wire of another trunk net
     - M6 and M7, no V6
   * - (33.728, 23.040)
     - 33.600 to 40.160
     - M7 wire of another trunk net
     - M6 and M7, no V6
   * - (65.344, 135.360)
     - 61.120 to 76.371
     - M7 wire of another trunk net
     - M6 and M7, no V6
   * - (95.040, 32.448)
     - 87.377 to 99.808
     - M7 wire of another trunk net
     - M6 and M7, no V6
   * - (99.904, 89.984)
     - 99.721 to 104.416
     - M7 wire of another trunk net
     - M6 and M7, no V6
   * - (134.848, 147.904)
     - 134.720 to 140.128
     - M7 wire of another trunk net
     - M6 and M7, no V6
   * - (141.888, 51.904)
     - 141.632 to 143.008
     - M7 wire of another trunk net
     - M6 and M7, no V6
   * - (163.904, 98.048)
     - 163.793 to 164.576
     - M7 wire of another trunk net
     - M6 and M7, no V6
   * - (193.088, 31.360)
     - 192.832 to 194.272
     - M7 wire of another trunk net
     - M6 and M7, no V6
   * - (200.512, 129.664)
     - 198.464 to 200.928
     - M7 wire of another trunk net
     - M6 and M7, no V6
   * - (10.240, 98.368)
     - 10.193 to 17.888
     - reserved track x = 10.256
     - M6 only
   * - (32.512, 23.808)
     - VIA56 landing and stub, 32.448 to 33.760
     - reserved track x = 32.528
     - M6 only
   * - (64.000, 135.360)
     - 61.120 to 76.371
     - reserved track x = 64.016
     - M6 only
   * - (110.592, 2.304)
     - 110.400 to 117.984
     - reserved track x = 110.608
     - M6 only
   * - (114.176, 71.104)
     - 82.368 to 114.848
     - reserved track x = 114.192
     - M6 only
   * - (129.024, 151.808)
     - 125.913 to 134.368
     - reserved track x = 129.040
     - M6 only
   * - (161.024, 102.848)
     - 146.240 to 172.768
     - reserved track x = 161.040
     - M6 only
   * - (175.616, 18.112)
     - 143.488 to 185.923
     - reserved track x = 175.632
     - M6 only
   * - (200.448, 141.952)
     - 179.648 to 200.544
     - reserved track x = 200.464
     - M6 only
   * - (224.256, 71.104)
     - VIA56 landing and stub, 224.192 to 224.291
     - reserved track x = 224.272
     - M6 only

The checker's line and the database's shapes for one of them:

::

    violation type: Short
        srcs: obstruction:  net:clknet_1_1__leaf_gen_pipe\[1\].u_rmw\/pipe_clk
        bbox = (175.6160, 18.1120) - (175.6480, 18.1440) on Layer M7

    net clknet_1_1__leaf_gen_pipe\[1\].u_rmw\/pipe_clk: M6 (143.488, 18.112) - (185.923, 18.144) width 32
    obstruction M7 (175.616, 0.000) - (175.648, 156.600) width 32

The trunk stage writes each tree depth first, so one path of a net's wiring
can climb from M6 to M7 through a V6 and come back to M6 through the next
one. The DEF shows it on the net of the first two-net marker that we looked
at, at (26.560, 32.320) um, where this M6 run from 26.448 to 58.192 um
crosses the M7 wire of ``gen_slot[2].slot_clk``:

::

    - gen_pair\[0\].u_pair/gen_slot\[3\].slot_clk ...
      NEW M6 ( 26412 32464 ) ( 26448 * ) VIA67 ( * 32336 ) VIA67 ( 58192 * ) VIA67
     ( * 31376 ) VIA67 ( 59075 * ) ( 59088 * ) ( 59100 * ) VIA56 ( * 31360 )

Of the 3,539 horizontal M6 trunk wires that cross a reserved track, each of
the 1,795 that follow such a pair of vias in their path has markers, as a
rule one at every reserved track that it crosses. 364 more are branches that
start on such a wire. None of the other 1,380 has one. Since the detailed
router reads these nets differently (below), we checked that the shapes are
not at fault by writing the same wiring another way. In a copy of the
database each trunk net's wiring was encoded again as one path for each wire
and one for each via, every via entered from its bottom layer. Read back
through odb, the shapes of all 526 nets are the same as before. One more
copy got an M7 wire planted across four reserved tracks.

.. list-table::
   :header-rows: 1

   * - markers of ``drt::check_drc``, eight boxes
     - trunk stage
     - wiring encoded again
     - wiring encoded again, one M7 wire planted
   * - all
     - 48,274
     - 5
     - 15
   * - M7 short, trunk net and reserved-track obstruction
     - 19,506
     - 0
     - 4, at the planted wire
   * - M7 short, two trunk nets
     - 2,028
     - 0
     - 1, at the planted wire
   * - M6, at a VIA56 and a VIA67 of one net at (186.66, 53.82) um
     - 6
     - 5
     - 5

So the markers come from the way the checker reads the trunk stage's
wiring. The Rect Only, Min Area, enclosure and end-of-line markers on M2 to
M7 go with them, and so does the keep-out marker of run 10 at
(155.68, 134.30) um. The five that remain lie on
``clknet_0_gen_pair[5].u_pair/gen_slot[3].slot_clk`` in the 18 nm between the
M6 landings of a VIA56 and a VIA67. The net's own M6 wire from 186.624 to
186.720 um covers that gap in the database and in the GDS, so the layout has
no gap there, but we have not found out why the checker misses that wire.

Why the final layout shows none of them
---------------------------------------

The obstructions are not temporary. The floorplan places 918 of them, one
over each reserved track, 32 nm wide and the die's full height, and the
trunk stage's, the detailed route's and the final database hold 918 each.
The 20 nm keep-outs around the held trunk shapes exist only while the
detailed router runs, and only on M2 to M5. The shorts are not same-net
overlaps either. The two-net shorts name two nets, and no sampled box holds
a V6 cut.

The detailed router never reads the trunk nets' regular wiring. It sees them
as special shapes copied through odb's own path iterator, which puts these
wires on M6. It also reports no conflict between two fixed objects. In a
copy with the trunk nets held as special shapes and one special M7 box
planted across four reserved tracks, the whole-die check gives no marker at
all, and a box check around the planted box gives none either (196 on the
database as written). The router's zero therefore does not cover the trunks
against each other or against the reserved tracks. That rests on the trunk
search's own clearances, on ``make check-rules`` (no trunk shape on a
reserved track) and on the DRC deck, which reads the GDS.

At the release the same program writes the wiring back, so the final
database holds the same wiring as the trunk stage's (equal shapes on 526 of
526 nets), and the checker reads it the same way. In a box from (150, 40) to
(200, 100) um it gives 2,404 reserved-track shorts on both databases, and on
the final one also 153 M6 and 151 M7 shorts between a trunk net and a
signal net. Sign-off's routing check reports no violation on the final
layout. We did not look into how it reads the layout. None of the markers
of this kind is a fault of the layout.

Not checked
-----------

- Why the whole-die run lists fewer markers than its own boxes, and which
  of the branches that start on a misread wire the checker misreads too.
- In the box from (150, 40) to (200, 100) um the checker also gives 32
  markers on signal nets alone (spacing, end-of-line and one minimum width
  on M3 and M4), on the detailed route's database as well as the final one.
  The router reported 0 violations on that database. We have not looked
  into them.
- The GDS was read in the 21 marker boxes above only.
