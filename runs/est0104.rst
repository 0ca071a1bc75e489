EST-0104 in the ECO sessions
============================

The release 1.1 repair session times on placement estimates because an
earlier trial stopped with

::

    [ERROR EST-0104] inconsistent parasitics state

after reading a SPEF, and the ECO trials record put that down to edits on
nets whose parasitics came from the SPEF. Release 1.2 and any later metal
change have to judge hold on the extracted layout, so we reproduced the
error on a copy of release 1.1's routed database before fill
(``build/eco/flow/11_eco.odb``), with OpenROAD 26Q2. The SPEF was extracted
from that database as the finish stage extracts, with the same rules and one
file read for each corner. It holds 100,272 nets, as the release's final SPEF
does. The edits were one ``BUFx2`` added by ``insert_buffer`` on the net of
``stale_confidence_95/Y``, and one ``BUFx2`` made with ``odb::dbInst_create``
whose input was connected to that net.

Cause
-----

The SPEF plays no part. The error is raised by the guard that every resizer
command opens around its edits (``insert_buffer``, ``repair_design``,
``repair_timing``, ``remove_buffers``, ``buffer_ports`` and others). The guard
stops when the estimator already holds a list of nets whose parasitics it
has marked invalid. The tool's source is not on this machine, so the call
site was found from the message string, the binary's symbols and its
disassembly, and the trials below confirm it.

The estimator fills that list from database callbacks.
``estimate_parasitics`` attaches them, and they stay attached until the
next resizer command ends. Only a resizer command empties the list, or a new
``estimate_parasitics``, which estimates every net again. An edit made
through odb after ``estimate_parasitics`` and before any resizer command is
therefore recorded, and the next resizer command stops. Without SPEF
parasitics the same sequence fails in the same way. Timing queries never
raised the error in these trials.

The opposite case is a hazard as well. Once a resizer command has ended, the
callbacks are gone, and a later odb edit is not followed at all. Its nets
keep parasitics that no longer match their pins, with no message.
``report_parasitic_annotation`` lists them as partially annotated.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - session, in order
     - result
   * - SPEF for each corner, ``insert_buffer``, timing
     - no error; both edited nets stay on the SPEF, 2 partially
       annotated drivers
   * - wire RC, ``estimate_parasitics -placement``, SPEF, ``insert_buffer``,
       timing
     - no error
   * - wire RC, SPEF, ``estimate_parasitics -placement``, ``insert_buffer``
     - no error; every net estimated, worst hold -28.6 ps
   * - wire RC, ``estimate_parasitics -placement``, SPEF, ``insert_buffer``,
       ``repair_design``
     - no error
   * - either order of estimate and SPEF with ``global_route
       -start_incremental`` open, ``insert_buffer``
     - no error
   * - wire RC, ``estimate_parasitics -placement``, odb edit,
       ``repair_design`` (no SPEF)
     - EST-0104
   * - wire RC, ``estimate_parasitics -placement``, odb edit,
       ``insert_buffer`` (no SPEF)
     - EST-0104
   * - SPEF, ``estimate_parasitics -placement``, SPEF again, odb edit,
       ``insert_buffer``
     - EST-0104
   * - incremental global route open, ``estimate_parasitics -placement``,
       odb edit, ``insert_buffer``
     - EST-0104
   * - SPEF, odb edit, ``repair_design``
     - no error, EST-0027 (no estimated parasitics, wire load models)
   * - SPEF, ``estimate_parasitics -placement`` without wire RC, odb edit,
       ``insert_buffer``
     - EST-0018 and nothing estimated, then no error
   * - wire RC, ``estimate_parasitics -placement``, ``insert_buffer``, odb
       edit, ``repair_design``
     - no error; the odb edit is not followed
   * - wire RC, ``estimate_parasitics -placement``, odb edit,
       ``estimate_parasitics -placement`` again, ``repair_design``
     - no error
   * - incremental global route open, ``estimate_parasitics
       -global_routing``
     - EST-0005 (a full global route is needed)
   * - SPEF, wire RC, ``est::set_parasitics_src placement``,
       ``insert_buffer``, timing
     - no error; the two edited nets estimated at both corners, every other
       net extracted, 0 partially annotated drivers
   * - SPEF, ``est::set_parasitics_src placement``, odb edit
     - 1 partially annotated driver, until a resizer command edits that net
   * - ``est::estimate_parasitic_net`` before any estimate or resizer
       command
     - crash (signal 11 in ``computeAverageCutResistance``)
   * - ``est::estimate_parasitic_net`` on the odb-edited net after a resizer
       command
     - estimated, 0 partially annotated drivers

Fix
---

An ECO session that must keep the extracted parasitics reads the SPEF for
each corner, sets the wire RC, and sets the estimator's source to placement
with ``est::set_parasitics_src placement`` instead of running
``estimate_parasitics``. Each resizer command then attaches the callbacks for
its own run and, as it ends, estimates from placement exactly the nets that
it changed. Every other net keeps its extracted parasitics. Edits made
through odb must be re-estimated by hand or routed and extracted again, and
the annotation check shows any that are missed. The procedure
``estimate_edited_nets`` in ``eco/spares/extracted_timing.tcl`` does this.
On release 1.1's routed database it gave:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure (worse corner)
     - extracted
     - hold cell on bit 30
     - hold cells on bits 94 to 97 removed
   * - wire capacitance of ``stale_confidence_30/Y``'s load net
     - 1.496 fF
     - 1.450 fF (estimated)
     - \-
   * - hold through bit 30
     - +52.8 ps
     - +66.2 ps
     - +66.2 ps
   * - hold through bits 94 to 97
     - +56.7 to +59.0 ps
     - the same
     - +45.7 to +47.7 ps
   * - setup through bits 94 to 97
     - +182.1 to +182.6 ps
     - the same
     - +224.1 to +224.7 ps
   * - block hold at FF, at SS
     - +10.3, +32.7 ps
     - the same
     - the same
   * - unannotated or partially annotated drivers
     - 0
     - 0
     - 0

Without its four hold cells the patch keeps more than twice the repair's
20 ps hold margin on these parasitics, which agrees with the extracted
figures of the release 1.1 record. The cells were removed in memory only,
and the result was not routed.

Timing on the extracted layout
------------------------------

``eco/spares/extracted_timing.tcl`` reads a routed database, extracts it as
the finish stage does, reads the SPEF for each corner before and after the
constraints, and checks that every driver with a load has parasitics. It
then writes setup (``scan_en`` low) and hold (``scan_en`` free) worst slack
and TNS at both corners, the slew and capacitance violation counts and the
five worst endpoints of each check. It ends with ``PASS`` only when every
loaded driver is annotated, no slack is negative and there are no
violations. Otherwise it writes ``FAIL`` with the reasons and exits
nonzero. It runs as

::

    FLOW_PLATFORM=build/flow/platform FLOW_BUILD=<folder> FLOW_SDC=constraints/func.sdc NUM_CORES=4 \
      TIMING_DB=<routed.odb> TIMING_REPORT=<summary.rpt> \
      openroad -exit -no_init -no_splash -threads 4 eco/spares/extracted_timing.tcl

and writes the SPEF, the annotation report, the path reports and the
violators beside the summary. An ECO session sources the file without
``TIMING_DB`` set to get its procedures alone. On
``build/eco/flow/11_eco.odb`` it took under four minutes and gave:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - this script
     - release 1.1 finish summary
     - sign-off of release 1.1
   * - setup WNS at SS, ``scan_en`` low
     - +6.7 ps
     - +0.007 ns
     - +0.006704 ns (func)
   * - setup WNS at FF, ``scan_en`` low
     - +171.0 ps
     - +0.171 ns
     - +0.170962 ns (func)
   * - hold WNS at SS
     - +32.7 ps
     - +0.033 ns
     - +0.03267 ns (func and shift)
   * - hold WNS at FF
     - +10.3 ps
     - +0.010 ns
     - +0.010335 ns (func and shift)
   * - setup and hold TNS, both corners
     - 0
     - 0
     - \-
   * - slew and capacitance violations
     - 0 and 0
     - not reported
     - 0 pins over
   * - loaded nets without parasitics
     - 0
     - not reported
     - 0 of 100,272
   * - worst setup path at SS
     - ``gen_pipe[3].u_rmw/r_valid`` to bank 11 ``addr_in[0]``
     - \-
     - the same
   * - worst hold path at FF
     - ``gen_pair[0]`` slot 0 ``slot_data[121]`` to bank 1 ``wd_in[57]``
     - \-
     - the same

For the bad input, the wire of the first routed signal net by name
(``_00000_``) was destroyed in a copy of the database with
``eco/spares/extracted_timing_bad.tcl``. The script exited with status 1
and no ``PASS``:

::

    unannotated_loaded_drivers 1
    partially_annotated_drivers 0
      u_xbar.reset$_DFF_P_/QN
    FAIL 1 unannotated and 0 partially annotated drivers
    [ERROR UKN-0065] nets without extracted parasitics, see .../extracted_timing.rpt

With the extraction rules missing from a copy of the platform, extraction
stopped with ``[ERROR RCX-0468] Can't open extraction model file`` and the
tool crashed on exit (status 139) before any summary was written.

Not explained or not checked
----------------------------

- The trials record says that every timing query stopped after the patch.
  Here no timing query raised EST-0104, only resizer commands did. That
  trial's session was not kept, so which odb edit and which command met
  there cannot be told.
- The guard's condition was read from the binary. The source line and the
  reason the callbacks outlive the first estimate were not seen.
- ``est::estimate_parasitic_net`` crashes until the estimator has a block,
  and the extraction failure crashes the tool on exit. Neither was pursued.
- The script was run with ``constraints/func.sdc`` only. With
  ``constraints/flow.sdc`` it should give the same figures, since setup is
  read with ``scan_en`` held low and hold with it free in either case.
- The estimated figures of ``estimate_edited_nets`` were not compared with
  a route and extraction of the same edit.
