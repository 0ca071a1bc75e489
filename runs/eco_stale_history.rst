Release 1.1 ECO: trials on flow run 10's database
=================================================

The stale history ECO (doc/release_1.1.rst) was brought up on a copy of
flow run 10's build folder, whose ``11_eco.odb`` is the released routed
database before fill. This record covers those trials, what stopped them
and what was changed. The release run of 1.1 is recorded in
runs/release_run_1_1.rst.

Routing on the routed block
---------------------------

The release 1.0 ECO stage gives no buffers, because its detailed router
broke down in the first iteration on flow runs 3 and 6 (runs/eco_stage.rst).
The first question was therefore whether the router can route a few changed
nets on this block at all. The patch of 14 cells was placed, the twenty
``load_data`` nets that gain or lose a pin lost their wires, an incremental
global route gave guides to those and to the 14 new nets, and
``detailed_route`` ran with the clock trunks held as in the 1.0 routing
stage. Nothing else was done to the database: no extraction in the session,
no guide widening and no other net's wire removed.

::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 32.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

The router kept every other net as it was. Between the start database and
the result, 34 nets differ shape for shape (every segment and via of every
wire compared), exactly the 20 changed and 14 new nets. So on this block
the router reroutes only nets without wiring, and the breakdowns of the 1.0
stage came from what that stage did to the database before routing: flow
run 3's extraction in the same session had rewritten every wire and dropped
the router's patches, and the trial on run 6 had widened the guides of
58,094 kept nets. The route took about 14 minutes, most of it pin access for
the whole block.

Estimates for the repair
------------------------

The repair session first read the start database's SPEF for every routed
net and estimated the patch nets from placement. Every timing query after
the patch went in then stopped:

::

    [ERROR EST-0104] inconsistent parasitics state

We took this to mean that the estimator does not follow edits on nets
whose parasitics came from a SPEF. That was wrong: runs/est0104.rst shows
that the SPEF plays no part. An estimate leaves the estimator following
database edits until the next resizer command, and that command stops on
any edit made meanwhile through the database, with or without a SPEF. A global route estimate needs a
full global route first (EST-0005 after only ``-start_incremental``), and a
full global route would replace the guides that every kept wire follows.
So the repair session estimates every net from its placement, as stated in
the ECO plan. On those estimates the whole block reads -28.6 ps of hold at
FF, against +10.3 ps at sign-off, because the clock nets are estimated too.
The resizer's own hold repair therefore found 2,235 endpoints under its
margin and stopped on the first patch net whose loads were dont_touch:

::

    [INFO RSZ-0046] Found 2235 endpoints with hold violations.
    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'stale_confidence_95/Y'.

Hold is now judged only through the patch, and a patch output that drives
start cells gets a hold cell while the worst hold slack through it is under
the 20 ps margin. On the estimates that gave four HB1 cells, on bits 94 to
97.

Repair and timing
-----------------

.. list-table::
   :header-rows: 1

   * - figure, flow's view
     - start (1.0)
     - patched, estimated
     - repaired, estimated
     - final, extracted
   * - setup through the patch at SS
     - \-
     - +202.5 ps
     - +193.2 ps
     - +182.1 ps
   * - hold through the patch
     - \-
     - +13.5 ps
     - +25.3 ps
     - +51.0 ps (bit 31)
   * - through the confidence bits of ``load_data``, setup at SS
     - +515.3 ps
     - \-
     - \-
     - +458.9 ps (bit 97)
   * - through the confidence bits of ``load_data``, hold
     - +32.8 ps (bit 96)
     - \-
     - \-
     - +51.0 ps (bit 31)

Hold is the worst of the three corners. The extracted figures come from the
ECO's final SPEF and the start's from the 1.0 final SPEF, timed as the flow
times them. Bits 30 to 33 got no
hold cell and hold +51.0 to +56.0 ps, so the four hold cells on bits 94 to
97 were not needed: the placement estimate read hold through the patch
about 40 ps lower than the extraction does. They stay, since they cost only setup on paths with 180 ps to
spare, and the repair cap of 16 cells (review row RR-4) bounds what such an
estimate can add.

Sign-off of the trial
---------------------

The whole ``signoff run`` on the trial's layout passed 27 checks, among
them ``frozen`` (9 of 9 items), ``goals`` (cells added 18, moved, removed and
resized 0, nets rerouted 38), ``equiv`` against the patched RTL synthesized
with the 1.0 settings, ``rtl``, ``slack`` (+6.7 ps setup, +10.3 ps hold, as
in release 1.0), ``drc``, ``lvs`` and ``routing``. Three failed:

- ``structure``, ``crossings`` and ``equiv`` stopped in an earlier run,
  since Yosys refused the final netlist: ``Cannot add cell
  `\stale_age_high_0' because a signal with the same name was already
  added``. The ECO's nets are now named ``stale_net_*``.
- ``power`` and ``ir``: the workload was named ``test=workload``, but every
  run of the copy carries ``+cases=``, and sign-off names the run
  ``test=workload,cases=cases``. With that name both pass (108.85 mW, and
  1.23% of drop as in release 1.0).
- ``record``: runs/signoff.csv had no row for ``timewarp_eco``. The release
  run writes them with ``--record``.

Not checked
-----------

- The four hold cells were not taken out again, and no repair on extracted
  parasitics was tried.
- The route session's shape comparison and its stop on a net beyond the
  plan came after the trials, from the reading review (RR-5). The count
  above was made with the same comparison by a separate script.
- The buffer hand-over check (``make bench-order``) runs on the 1.0 sources
  only, so it was not run on the release 1.1 copy.
