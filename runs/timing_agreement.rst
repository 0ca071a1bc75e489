Timing agreement between the flow and sign-off
==============================================

Sign-off of flow run 5 reads one hold miss, -0.8 ps at SS on ``scan_in[7]``
into ``gen_pipe[6].u_rmw/gen_queue[0].gen_slot[0].slot_color[1]/SI``, the
first flop of its chain, in both modes. The global route stage had repaired
hold with a 20 ps margin, and the finish stage's own report put the same
path at -3.4 ps, so the flow read that input differently from sign-off in
both places. We compared the two on run 5's database (``final.odb`` with the
``final.spef`` of the finish stage) with ``flow/compare_timing.tcl``
(``make compare-timing``). It times the block in the flow's way (flow SDC,
both corners in one session, constraints read where the stages read them)
and in sign-off's way (each mode's SDC, one corner per session), and sets
both next to the figures of a sign-off run folder. The sign-off figures came
from ``signoff run --only parasitics,slack`` on the same database, which
gave the figures of the whole run of record (setup -12.963 ns, hold
-0.763 ns).

Cause
-----

After the clock tree, the SDC counts every port budget from the register
nearest the mean clock arrival, which sign-off's ``at_mean_arrival`` picks
at the moment the SDC is read. Every flow stage after the tree read the SDC right
after the database, before any parasitics, so the pick was made on a tree
without wires. On run 5 it fell on a register whose early arrival at SS is
2.6 ps earlier than that of sign-off's choice, and every scan input, with
its minimum input delay of 0 from that pin, arrived 2.6 ps earlier in the
flow's view. From the finish stage (``finish_hold_slow_paths.rpt``):

::

                17.4    0.7  238.3 ^ gen_pipe[6].u_rmw/m_diff[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                        0.0  238.3 v input external delay
                99.4   26.9  303.8 v gen_pipe[6].u_rmw/gen_queue[0].gen_slot[0].slot_color[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                              -3.4   slack (VIOLATED)

From sign-off (``timing/func/SS/hold.rpt``):

::

                    0.0135    0.0017    0.2409 ^ gen_pipe[4].u_rmw/gen_queue[0].gen_slot[0].slot_color[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0000    0.2409 v input external delay
                    0.0994    0.0269    0.3064 v gen_pipe[6].u_rmw/gen_queue[0].gen_slot[0].slot_color[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                       -0.0008   slack (VIOLATED)

The other suspects were ruled out on the same database:

- The flow SDC differs from ``func.sdc`` only in leaving ``scan_en`` free.
  With ``scan_en`` held low for setup, as the stages repair it, the ten worst
  setup paths at SS agree to 0.0 ps. Left free for hold, it adds 14,219
  scan enable endpoints (45,906 against 31,687), none among the worst.
- The finish stage's SPEF holds the same values as sign-off's extraction.
  Only the header and the escaping of 912 net names differ.
- Derates and uncertainty come from ``timewarp.tcl``, which every mode
  sources. In a session of one corner with the mode's own SDC, our timing
  equals sign-off's on all 62 compared paths.
- With both corners loaded, ``at_mean_arrival`` picks one register for
  both. Once the wires are loaded first that is
  ``gen_pipe[6].u_rmw/r_step[32]``, 1.0 ps earlier at SS than sign-off's
  choice, and this 1.0 ps is what remains.

The sign-off way of timing also showed a library difference. The kit's
clock gates carry ``when : "(ENA) + (!ENA * SE)"`` on their CLK to GCLK arc,
and with ``scan_en`` held at 1, as in shift mode, OpenSTA passed no clock
edge through any gate. Our shift session then timed 4,785 hold endpoints
where sign-off times 31,687, because sign-off reads copies of the
sequential libraries without that condition. The flow stages never hold
``scan_en`` high, so their figures were not affected.

At global route the reference pick is not what hid the miss. On the
database after global route, with placement estimates, the path reads
29.3 ps at SS with the SDC read first and 30.8 ps with the wires loaded
first. The estimate puts the wire from ``scan_in_buffer_7`` to the flop at
42.9 ps and the buffer at 46.3 ps, against 26.9 ps and 37.2 ps extracted,
so the data arrives about 25 ps later than on the routed block. Hold on
these inputs can only be judged on extracted wires.

Fix
---

Three changes to ``flow/load.tcl``, none to ``constraints/flow.sdc``:

- ``read_constraints`` loads wires before it reads the SDC once the tree is
  built. A routed block is extracted with the kit's rules and read at both
  corners, as sign-off does. A placed block is estimated from placement
  unless the stage has already done so (the clock tree stage has). The
  finish and ECO stages therefore pick the reference on extracted wires, at
  the cost of a second extraction in each.
- The sequential libraries are read from copies without the clock gate
  condition, so a session with ``scan_en`` held at 1 times the gated
  registers.
- ``FLOW_CORNERS`` lets a session load one corner. The comparison uses it
  for the sign-off way of timing.

Results
-------

Slack in ps on run 5's database. Before is the flow's view with the old
``load.tcl`` and after the same view with the new one.

.. list-table::
   :header-rows: 1

   * - path
     - sign-off
     - flow before
     - flow after
   * - setup SS, ``gen_pipe[0].u_rmw/r_bank`` to bank 9 ``addr_in[1]``
     - -13.0
     - -13.0
     - -13.0
   * - setup FF, ``m_hist_tready`` to ``u_hist_skid.out_data[19]``
     - 173.6
     - 175.1
     - 173.3
   * - hold SS, ``scan_in[7]``
     - -0.8
     - -3.4
     - -1.7
   * - hold SS, ``scan_in[10]``
     - 23.7
     - 21.0
     - 22.7
   * - hold SS, worst register path (``u_resolve/write_data[94]``)
     - 34.2
     - 34.2
     - 34.2
   * - hold FF, ``scan_in[7]``
     - 2.9
     - 1.1
     - 2.7
   * - hold FF, ``scan_in[6]``
     - 12.0
     - 10.2
     - 11.8
   * - paths over 2 ps from sign-off
     - \-
     - 10 of 62
     - 0 of 62

Shift hold gives the same rows as functional hold, and the comparison gives
the same table against the folder of the whole sign-off run of record.

The comparison fails on a bad input. A copy of the flow SDC that gives the
rendered pixel inputs 900 ps in place of 400 ps (``make
compare-timing-bad``) puts 20 paths out of 82 beyond the tolerance, the
rendered pixel paths by about 500 ps:

::

    -417.1     83.8     83.8   -500.9  gen_lane[0].u_lane/row[4]$_SDFFE_PP0P_/D from s_pix_tvalid  MISS
  82 paths compared, 20 differ from sign-off by more than 2.0 ps or are timed in one view only

Not checked
-----------

- The typical corner is not compared, because the flow loads only the slow
  and fast corners. Shift setup at 100 MHz is not compared either, because
  the flow times setup at the functional period only.
- The stages were not rerun with the new ``load.tcl``, so run 5's database
  and its sign-off miss of -0.8 ps are unchanged. A stage that extracts
  after ``read_constraints`` now extracts twice.
- The global route figures above use placement estimates with the
  platform's wire values, while the stage itself times on global route
  estimates. They show the size of the estimate error, not the stage's own
  figure.
