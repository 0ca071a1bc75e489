Rebuild repeatability of release 1.0
====================================

Detailed placement mirrored 25,239 instances in flow run 10 and 25,240 in
flow run 9 from the same scan-stitched database, so two builds of release
1.0 are not bit-exact. The release 1.1 ECO starts from a rebuilt 1.0
database, so we compared the builds stage by stage and re-ran single stages
from flow run 10's own input databases to find where they part and why.

Four builds were compared: flow run 10 (commit 693034f), flow run 9, flow
run 7, and a clean rebuild at b081a60, whose flow scripts are those of
693034f. Every stage's stamp holds the hash of each of its inputs, input
databases included, so equal stamps mean identical inputs. Databases were
compared first by hash and, where the hashes differed, by sorted text dumps
of their content: every instance with its master, location, orientation,
placement status and dont_touch flag, every net with its pins, wire type
and the raw encoding of its wire, every block pin, row, track grid,
blockage, obstruction, special wire and route guide, the capacity and usage
of every gcell, the properties, and the preferred pin access point of every
pin. The dump was seen to fail on a copy of run 10's placed database with
one cell moved by a site, one cell flipped and one pin moved to another net.

Cause
-----

The builds first part at detailed placement, in the tool's
``optimize_mirroring``. All four placed databases hold the same instances,
nets, pins and locations. The only difference is the orientation of one
inverter, ``gen_lane[1].u_lane/_4786_`` (INVx1, at 10.098, 79.920 um),
which run 10 left in R0 and the other three builds flipped to MY. Its input
net ``_0477_`` has two pins and is driven by ``_4785_`` (AO21x1) beside it.
With both cells in R0 the net is 0.671 um long. Flipping ``_4786_`` alone
makes it 0.583 um, flipping ``_4785_`` alone 0.530 um, and flipping both
0.618 um. The driver is flipped in every build, for its other nets as well.
When the mirroring reaches the inverter first, both cells end up flipped.
When it reaches the driver first, flipping the inverter afterwards would add
0.088 um, so it stays in R0. That is the 0.1 um between the totals. Run 10
logged:

::

    [INFO DPL-0020] Mirrored 25239 instances
    [INFO DPL-0021] HPWL before          548231.9 u
    [INFO DPL-0022] HPWL after           542719.3 u

and runs 7 and 9 and the rebuild at b081a60:

::

    [INFO DPL-0020] Mirrored 25240 instances
    [INFO DPL-0021] HPWL before          548231.9 u
    [INFO DPL-0022] HPWL after           542719.4 u

Every other line of the stage's log is the same in all four builds. We
re-ran the stage twice from run 10's scan-stitched database with the flow's
settings (NUM_CORES = 8), writing the database after each step. The two
runs agreed at every step and ended on the majority result. Mirroring alone,
run in a fresh session on the legalized database that those runs wrote
before mirroring, gave run 10's result instead. The visit order turned out
to follow where the process's memory allocator places the database objects.
In the fresh sessions below the database, the command and the thread count
stay the same, and only the allocator's layout changes.

.. list-table::
   :header-rows: 1

   * - mirroring on one legalized database
     - runs
     - 25,239 (run 10)
     - 25,240
   * - in the placement stage, the four builds and the two re-runs
     - 6
     - 1
     - 5
   * - fresh session, 1 and 4 threads
     - 18
     - 18
     - 0
   * - fresh session, legalization and mirroring
     - 4
     - 4
     - 0
   * - fresh session, three other allocator settings
     - 6
     - 6
     - 0
   * - fresh session, large allocations mapped from 4 KiB
       (``GLIBC_TUNABLES=glibc.malloc.mmap_threshold=4096``)
     - 12
     - 6
     - 6
   * - as above, address space randomization off (``setarch -R``)
     - 12
     - 0
     - 12
   * - fresh session, randomization off
     - 6
     - 6
     - 0

The mirroring therefore orders its candidates by something that depends on
object addresses, which differ between processes. The project's scripts
have no part in it. ``flow/detail_place.tcl`` calls ``optimize_mirroring``
without options, and ``flow/load.tcl`` and ``flow/fanout.tcl`` walk only
lists in database order, sort with ``lsort`` (a stable sort) on numbers,
pin the thread count (``NUM_CORES`` in ``flow/flow.mk``), and use no time,
random seed or ``array names``. The same check of the other stage scripts
found no order taken from a hash or an address that reaches the layout.
The ECO stage sorts the clock cells' object handles, whose text holds their
addresses, but only to set dont_touch on each of them. The one Python set
of strings that is walked, the via cuts in ``flow/clock_trunks.py``, only
fills sets that are sorted before use, and the trunk stage gave run 10's database byte for byte at two
different ``PYTHONHASHSEED`` values. No script change can make the 1.0
flow repeat, and its scripts stay frozen.

Stage by stage
--------------

Run 10's database is the reference. A re-run starts from run 10's own input
database of that stage, with NUM_CORES = 8 held to at most four
processors.

.. list-table::
   :header-rows: 1

   * - stage
     - inputs against run 10
     - result
   * - synthesis
     - same stamp in all builds
     - 1_synth.v differs only in the ``src`` attributes, which name the
       checkout folder (16,211 of them). With those masked the text is the
       same in all four builds.
   * - floorplan
     - stamp differs by that netlist text
     - same database file in all four builds
   * - taps, power grid, scan, global placement, scan stitching
     - same stamps
     - same database files in all four builds
   * - detailed placement
     - same stamps in all four builds
     - run 10 alone differs, in one cell's orientation. Two re-runs give the
       other builds' file.
   * - clock tree
     - runs 7 and 9 ran older scripts, the b081a60 rebuild had the other
       placement
     - the re-run gives run 10's file. The b081a60 rebuild differs in the
       orientation of two cells (``_4786_`` again and
       ``u_resolve/_13111_``) and in nothing else.
   * - global route
     - re-run from run 10's clock tree
     - same content. The file differs in the numbering of the pin access
       points of the 16 ``scan_head_hold`` cells (same positions). The
       b081a60 rebuild also has the same content, and its file differs in
       one access point's list of pins, which names ``u_ring/_2305_/A``
       twice.
   * - clock trunks
     - re-run from run 10's global route at two hash seeds
     - run 10's file, both times. The b081a60 rebuild has the same content,
       wires included.
   * - detailed route
     - re-run from run 10's trunk database
     - run 10's file, with the same violation count after every iteration.
       The b081a60 rebuild has the same content, every wire included, and
       its file differs in the access point lists carried from global route.
   * - ECO
     - re-run from run 10's routed database
     - run 10's file, with the same six swaps
   * - finish
     - re-run from run 10's ECO database
     - run 10's final database, DEF and netlist, byte for byte. The SPEF
       differs only in its ``*DATE`` line.

The orientation difference does not last. The legalization in the global
route stage puts nearly every cell back into its row's orientation
(33,929 cells changed orientation between the clock tree and global route
databases of run 10, 30,417 of them without moving), so both cells above
are in R0 again in every build after global route. From there the b081a60
rebuild holds the same layout as run 10: the routed, ECO and final
databases have the same content, the ECO made the same six swaps, the
final DEF and netlist are the same files, the SPEF differs only in its
``*DATE`` line, and the GDS differs only in the dates of its library and
171 structure records (17,534,262 records compared with those masked). The
rebuild's detailed route was killed once when the machine ran out of
memory and was run again from the same trunk database. Its logs are those
of the second run.

What the ECO must not depend on
-------------------------------

The 1.1 ECO finds its logic by the RTL's net names and places its cells in
free sites of the database that it is given. In the rebuild compared, that
database (``11_eco.odb``) had the same content as run 10's and only its
bytes differed, but nothing in the flow makes this certain. A rebuild can
differ from run 10 in ways that the ECO must tolerate:

- Database files and hashes from detailed placement on, and so every later
  stamp. A rebuild redoes the whole chain after placement, even when each
  stage repeats on identical input.
- Orientation of single cells after placement and after the clock tree.
  In these builds it was back to the row's orientation after global route,
  but a different mirror can also move a repair decision, and that would
  move cells.
- Names made by a counter. Those are the buffers and cells that the tools
  and the flow add: ``hold*`` (12,469 in run 10), ``fanout_buffer_*``
  (2,422), ``place*`` (1,584), ``clkload*``, ``clkbuf_*``, ``wire*``,
  ``input*``, ``output*``, ``load*``, ``delaybuf*``, ``rebuffer*`` and
  ``scan_head_hold_<chain><counter>`` (the resizer adds its own counter to
  the stage's name). They came out the same in every build compared, but
  one repair decision that goes the other way renumbers every later one.
  The loads of an RTL net can likewise sit behind a different repair
  buffer.
- Coordinates of cells and wires, and so the free sites and free tracks.
  They must be read from the start database, never carried over from
  another build.
- Pin access point numbering and lists, which the global route stage does
  not repeat even on identical input.
- Time stamps and paths: the checkout folder in the netlist's ``src``
  attributes, the ``*DATE`` of every SPEF, the elapsed time at the end of
  the trunk stage's report, and the date in the hand-off manifest.

Synthesized names such as ``_4786_`` and register names were the same in
all four builds, since the netlist is the same, but they belong to the
synthesis run and are no safer than the counters once synthesis changes.
The ECO should record the hash of its start database. Run 10's are
``8dafe177`` for ``7_place.odb``, ``963836e7`` for ``11_eco.odb`` and
``308a8c6a`` for ``final.odb`` (first eight hex digits of the SHA-256).
Since a rebuild with the same layout still has another hash, a differing
hash calls for a comparison of content (instances, nets and wires) and not
for a stop. An ECO that must reproduce the signed-off layout exactly has to
start from run 10's databases, not from a rebuild.

Not checked
-----------

The clock tree, global route, trunk (twice), detailed route, ECO and
finish stages were each re-run once from run 10's inputs, and placement
parted in one run of six, so these re-runs cannot show that a stage always
repeats. The clock tree stage also calls ``optimize_mirroring`` and can
part the same way. No re-run spread its processes over eight processors,
since the re-runs were held to four. The hand-off views and the sign-off
run were not rebuilt or compared, and the GDS only for the b081a60 rebuild.
The tool's source was not at hand, so the way that the mirroring orders its
candidates is inferred from the runs above and not read.
