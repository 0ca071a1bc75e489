Release 1.2 ECO trials: spare cells on a routed block
=====================================================

The release 1.2 ECO adds 1,189 cells to the routed database of release 1.1
(``build/eco/flow/11_eco.odb``, flow run 11's rebuild): 40 spare clusters
of 29 cells and the 29 cells of the revision field. Every trial below ran
the same patch session, then the detailed router with the clock trunks
held, on 8 threads, and was judged by the route session's own summary:
router markers, nets rerouted beyond the planned list, clock nets among
them, and new nets with M7 wiring.

Free sites are not enough
-------------------------

The first trial legalized every new cell into the nearest free sites, as
the release 1.1 ECO did with its 14 cells. After the router's first pass
there were 1,045 violations, after the second 548, and in the third the
router stopped on a pin of a start net that no new cell touched:

::

    [ERROR DRT-1231] Pin gen_pipe\[3\].u_rmw/t_word_color\[7\]$_DFF_P_/SI does not have access point

The markers of the first pass, by kind:

.. list-table::
   :header-rows: 1
   :widths: 50 15

   * - kind
     - markers
   * - M2 short, a start net against an SDFH spare's own M2 shapes
     - 172
   * - M2 end-of-line keep-out, start net against an SDFH spare
     - 45
   * - M2 short, a tie net against a start net
     - 195
   * - M2 end-of-line and spacing, tie net against start net
     - 79
   * - other (revision nets, M3, start against start)
     - 57

The SDFH cell carries M2 shapes of its own over most of its width. Placed
under a start net's M2 wire it shorts with it, and only a reroute of the
start net can mend that. The tie nets' pins sat under busy M2 tracks, so
their access vias collided with start wiring as well. Once the router
began to move start nets it reached pins whose access it had not computed,
which is the DRT-1231 of the ECO section of the kit's closing notes.

Sites clear of wiring
---------------------

``eco/spares/place_spares.py`` now picks every site itself from the start
database's cells and wiring. A register's site must be clear of start M2
wiring over its whole width, and any other cell needs free M2 tracks over
it. Clusters in the centre of the block, where the crossbar's wiring is
densest, then had no clear site for a register within 70 um or more, so a
register may displace the M2 wiring of a few start nets that are not clock
nets, which are then routed again as planned nets.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 10 10 16

   * - placement rule
     - displaced
     - widest cluster (um)
     - markers after pass 1
     - beyond the plan
     - clock nets beyond
     - new nets on M7
   * - nearest free sites
     - 0
     - 11.6
     - 548, then DRT-1231
     - \-
     - \-
     - \-
   * - three used tracks at most; register displaces two nets, up to 32 um
     - 87
     - 29.3
     - 62, 0 after pass 3
     - 30
     - 2
     - 1 (cluster c27's tie net)
   * - two used tracks, never under clock M2; register within 16 um,
       displacing up to eight nets
     - 101
     - 15.4
     - 35, 0 after pass 3
     - 18
     - 1
     - 0
   * - as above, 100 nm off clock wiring on M2 and M3 (flow run 12)
     - 178
     - 15.9
     - 79, 0 after pass 3
     - 30
     - 1
     - 0

In the second row cluster c27, in a channel between two macro rows, had
two registers 25 and 29 um away across a macro, and its tie net climbed to
M7 to reach them. Keeping registers within 16 um cured that. In the third
row the one clock net moved was the leaf ``clknet_4_3__leaf_gen_pair[6]``
of a slot clock, whose M3 wire ran over three spares of cluster c28, 0.2 um
from their pins. New cells now keep 100 nm off clock wiring on M2 and M3,
and a net that reaches any clock pin counts as a clock net. A router limit
of M2 to M6 for the whole route was tried too, to keep every rerouted net
off M7, but the start nets' guides reach M7 and the router refused them
(DRT-0155), so the route keeps M7 and the session checks the new nets.

The last row is flow run 12's placement. Keeping off clock wiring cost
more displaced nets, since the channels between the macros carry the macro
clocks, and still the same slot clock leaf moved: it moved in all three
clean routes, whatever the spares' sites, so the route stage now allows
clock leaves among its 40 further start nets and lists them. The trunks
are held throughout. Timing after extraction equals release 1.1's
(runs/release_run_1_2.rst).

Not tried: spares placed before the release 1.0 route, which would avoid
all of this but is not an ECO, and a search that weighs displaced nets by
their slack.
