Flow run 11: release 1.1
========================

Flow run 11 is the release run of 1.1. A clean checkout of commit b081a60
with an empty build folder built release 1.0 to GDS with ``make gds``. The
checkout then moved to commit 22abb8a, whose flow stage inputs are the same
file for file (the stamps matched, so no 1.0 stage ran again), and ``make
eco-signoff ECO_SIGNOFF_RECORD=--record`` applied the ECO to that build's
routed database and signed it off. ``make signoff`` ran on the same build
beside it, for release 1.0. So the run is two ``make`` commands on one build
folder across two commits, not one command from an empty folder.

The release 1.1 sign-off ended with:

::

    SIGNOFF PASS timewarp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the release 1.0 sign-off on the same build with:

::

    SIGNOFF PASS timewarp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check compared the rebuild with flow run 10's rows of
runs/signoff.csv and passed 16 of 16 figures. The release 1.1 run wrote the
``timewarp_eco`` rows of that file, which this commit carries. With those rows in place,
``signoff run signoff/timewarp_eco.toml --release`` on the same build gave
``SIGNOFF PASS timewarp_eco: 30 passed; not applicable: antenna, rebuilt,
levels, faults``, with ``record`` passing 16 of 16 figures.

The rebuild of release 1.0
--------------------------

The rebuild parted from flow run 10 in one inverter's orientation at
detailed placement, the tool's own doing (runs/rebuild_repeatability.rst),
and its final layout gave every sign-off figure of run 10 to the last digit.
Its detailed routing was killed once by the kernel for want of memory while
two other routing jobs ran beside it, and ``make`` restarted the stage from
its saved input database. The 1.0 ECO stage swapped the same six cells and
took setup from -17.3 to +6.7 ps, as in run 10.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - session
     - result
   * - patch (``eco/stale_history.tcl``)
     - 14 cells placed in free sites, 0 start cells changed, 34 nets to
       route
   * - repair (``eco/stale_repair.tcl``)
     - no design rule or setup repair, 4 hold cells (bits 94 to 97) on the
       placement estimate, 18 cells and 38 nets in all
   * - routing (``eco/stale_route.tcl``)
     - 31 violations after iteration 0, 0 after iteration 1; 38 nets
       rerouted, none beyond the plan, 0 markers
   * - finish and GDS (release 1.0 scripts)
     - 103,748 instances, 502,808 fillers

::

    router_drc_markers 0
    nets_planned 38
    nets_rerouted 38
    nets_rerouted_beyond_plan 0
    planned_nets_without_wiring 0

The picture runs/timewarp_eco_area.png shows the patch cells and their nets
on the final layout (18 cells between 127 and 156 um east and 136 and 154 um
north).

Figures against the README
--------------------------

Every release 1.1 figure of the README's table was read from this run's
reports. Release 1.0 figures of the same build are equal to run 10's.

.. list-table::
   :header-rows: 1

   * - figure
     - README
     - flow run 11
   * - sustained throughput
     - 1.8346
     - 1.8346
   * - setup at SS, hold at FF
     - +6.7 ps, +10.3 ps
     - +6.704 ps, +10.335 ps
   * - cells added, moved, resized, removed
     - 18, 0, 0, 0
     - 18, 0, 0, 0 (``frozen``, ``goals``)
   * - nets rerouted
     - 38
     - 38
   * - extracted nets
     - 0 of 100,272 short
     - 0 of 100,272
   * - synthesized cells, routed instances
     - 87,893, 103,748
     - 87,893, 103,748
   * - clock insertion at SS
     - 332.8 ps, 113.0 ps
     - 332.8 ps, 113.0 ps
   * - bank macro clock lead
     - 41.5 to 58.0 ps
     - 41.5 to 58.0 ps
   * - clock-pin slew at TT, port skew at SS
     - 54.7 ps, 31.0 ps
     - 54.677 ps, 31.02 ps
   * - worst signal slew
     - 314.2 ps
     - 314.2 ps (``fanout_buffer_1491/A``)
   * - SLVT share
     - 12.9%
     - 12.87%
   * - scan enable slack
     - +4,358.7 ps
     - +4,358.7 ps
   * - IR drop
     - 1.18%, 1.23%
     - 1.1826%, 1.2286%
   * - power at TT
     - 108.9 mW
     - 108.854 mW
   * - coverage
     - 99.8%, 99.4%
     - 99.77%, 99.43%
   * - mutants
     - 28 of 30, 17 of 20
     - 93.3%, 85.0%
   * - rule check
     - zero
     - 0, 0, 0
   * - own steps
     - every one passes
     - 14 of 14 (release 1.1), 22 of 22 (release 1.0)

Hand-off manifests
------------------

Both hand-off manifests of the run listed runs/signoff.csv as an
unexplained local change, since the release 1.1 recording run had added its
rows beside the release 1.0 rows and the manifest held every row to one
run's figures:

::

    Unexplained local change, since the row
    'timewarp,bench_sustained_pixels_per_clock,1.8346' is not a figure of
    build/signoff/eco_full/report.json.

The manifest now holds only the rows that differ from the commit to the
recording run, and the other rows to the commit. Run again with it on this
build, the release 1.1 manifest reads "Its 14 figures of timewarp_eco are
those of the sign-off run in build/signoff/eco_full/report.json", and the
release 1.0 manifest, whose run did not record, still lists the file as
unexplained, as it must.

Not run or not checked
----------------------

- The buffer hand-over check, the timing comparison with sign-off and the
  power run at SS ran for release 1.0 only.
- The four hold cells were placed on a placement estimate and are not
  needed on the extracted layout (runs/eco_stale_history.rst).
