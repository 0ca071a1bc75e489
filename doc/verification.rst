Timewarp engine: verification plan
==================================

The engine is checked against a Python reference model that is bit-exact at
the ports. The model is written from the interface specification, and a
committed generator uses it to write each test case into ``tests/cases/``.
The self-checking testbench in ``tb/`` drives a case into the RTL (or a
netlist), compares every output beat with the model's, and ends with
``BENCH PASS`` or ``BENCH FAIL``. The model, the cases and the bench follow
release 2.0, whose ``ID`` reads 0x5457_0200 and which stores history that
arrives with age 62 or 63 with confidence 0.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` of ``$readmemh`` files, one item a
line, written by ``model/gen_cases.py``. Every file starts with a comment line
that says it is generated.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - file
     - bits
     - contents
   * - ``counts.hex``
     - 32
     - line 0 descriptors, 1 ``s_pix`` beats, 2 ``s_hist`` beats, 3
       ``m_warp`` beats, 4 ``m_hist`` beats, 5 register writes, 6 tiles, 7
       expected ``CORE_STATUS``, 8 expected ``SPLAT_DROPS``, 9 index in
       ``desc.hex`` of the first tile that uses the set committed in
       ``regs_commit.hex`` (0 when none), 10 writes in ``regs_commit.hex``
   * - ``regs.hex``
     - 40
     - register writes before traffic: address in [39:32], data in [31:0]
   * - ``regs_commit.hex``
     - 40
     - register writes during traffic, the commit included, in order; the
       bench writes them after the first ``s_pix`` beat of tile K - 1 is
       accepted (K from line 9 of ``counts.hex``) and before descriptor K,
       or, for ``commit_swap``, with descriptor K already queued
   * - ``desc.hex``
     - 128
     - descriptors in order, byte 0 in [7:0]
   * - ``tiles.hex``
     - 32
     - per descriptor: index of its first ``s_pix`` beat in [15:0], its beat
       count in [31:16]; a descriptor that the engine discards has a count
       of 0
   * - ``pix.hex``
     - 130
     - ``s_pix`` beats: ``tlast`` [129], ``tuser`` [128], ``tdata``
       [127:0]
   * - ``hist.hex``
     - 130
     - ``s_hist`` beats, same layout
   * - ``warp.hex``
     - 66
     - expected ``m_warp`` beats: ``tlast`` [65], ``tuser`` [64], ``tdata``
       [63:0]
   * - ``mhist.hex``
     - 130
     - expected ``m_hist`` beats, same layout as ``pix.hex``

A case holds whole frames, so its history stream already contains the
history that the model wrote out in the frame before, reprojected as the
specification says. The bench never needs to feed an output back.

Runs
----

``design.json`` lists twelve runs, the most that sign-off's bench allows, so
five of them play more than one case, with a core reset and a restart
between the cases.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it shows
   * - ``+test=workload``
     - 64 tiles of head motion with guard bands, no stalls; prints ``FIGURE
       sustained_pixels_per_clock``; gives the activity for power
   * - ``+test=overlap``
     - two splats on one pixel at spacings 1 to 6 beats, nearer and
       farther, against blended, replaced and occluded older results (DR-1);
       then the ``blend`` case: committed weight codes that give every
       radix-4 Booth digit each of its values, and both splats of every
       beat on one pixel while resolve and the load share the bank ports
   * - ``+test=occlusion``
     - both arrival orders, and a static scene whose history starts with a
       removed near object, settling over frames (DR-2); then the ``stale``
       case: history arriving with age 60 to 63 and confidence 0, 1 and 15,
       on pixels that get no splat, one splat inside or outside the
       tolerance, or two splats
   * - ``+test=edge_sideways``
     - a near object across a tile edge under steady translation, every
       output pixel hit (DR-3, window side); then the ``sideways`` case: 64
       tiles of sideways motion over a floor, every window 34 x 32, no
       stalls; prints ``FIGURE sideways_pixels_per_clock``, held to 1.8 like
       the workload
   * - ``+test=frames``
     - continuous frames with a last tile, a one-tile frame, head turn with
       reprojected history (SR-1 to SR-3); then the ``framing`` case
       (misplaced ``tuser`` and ``tlast`` on both inputs) and the ``fields``
       case (empty and odd windows, ignored bits, exact sums at the ends of
       the field ranges; an empty tile 0, after which tile 1 must wait for
       the load of its history)
   * - ``+test=queue``
     - register values after reset, ``ID`` among them; a descriptor on a
       full queue, unexpected tile numbers, recovery (DR-5)
   * - ``+test=stalls +seed=1``, ``+test=stalls +seed=2``
     - random backpressure and gaps on every stream
   * - ``+test=commit``
     - ring writes in every ``clk_ring`` cycle around a commit, with the
       tile that first uses the new set (DR-8); then the ``commit_swap``
       case: a commit copied at the start of a tile while the last splats
       of the tile before are still in the bank pipes, which must blend
       with the set that their own tile started with; the last beat of
       that tile is held back on ``s_pix``, so its splats reach the pipes
       alone
   * - ``+test=reset_core +ring_period_ns=10.19``
     - core reset alone at beat 200 with two descriptors queued, the first
       access after the reset, restart (DR-6, DR-7, SR-5), with ``clk_ring``
       at the slow end of the range in the interface specification
       (section "Clock ratio")
   * - ``+test=reset_ring``
     - ring reset alone at beat 200 with two descriptors queued, the first
       packet after the reset (DR-6)
   * - ``+test=reset_min +seed=3``
     - each reset at its minimum length alone and both together, from
       random traffic, in each cycle of a transfer between the clocks, with
       every stream stalled (DR-7, SR-6)

On the RTL every run passes, also with the buffer hand-over check of
``tb/run_buffer_order.sh`` bound in (tb/README.rst, section "Buffer
hand-over check"). The two throughput figures are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run
     - pixels per clock
   * - ``sustained_pixels_per_clock``
     - ``+test=workload``
     - 1.8532
   * - ``sideways_pixels_per_clock``
     - ``+test=edge_sideways``
     - 1.8408

The bench runs the design at its own ``PIPES`` = 8, which covers DR-4. The
other end of the legal range is run outside the bench, since the bench keeps
the design's parameters: ``make sim-pipes`` builds the same bench around a
copy of the top whose default is 16 and requires the workload to pass at 1.8
pixels per clock or more.

The reset handshake has a testbench of its own, ``tb_reset_ratio``, with
only the two reset controllers (tb/README.rst, section "Reset handshake over
the clock ratio"). ``make sim-ratio`` runs it at both ends of the clock ratio
range of the interface specification and requires it to fail at a period
outside each end. Both it and ``make sim-pipes`` are part of ``make ci``.

Release 1.1
-----------

Release 1.1 is an ECO on the database of release 1.0. Its sources are
checked on a copy in ``build/eco/src``, which ``eco/make_copy.py`` writes
with the patches of ``eco/patches`` applied and in which the case generator
writes every case again. ``make eco-function`` runs sign-off's lock, design
and bench checks on the copy (in CI), and ``make eco-mutants`` makes every
mutant of the lines that the RTL patch adds (128) and requires a bench run
to fail on each.

Release 1.2
-----------

Release 1.2 changes only the value of ``ID``, to 0x5457_0102, whose low
byte the layout takes from tie cells. The patches of ``eco/spares/patches``
apply on top of release 1.1's in ``build/spares/src``. The model's ``ID``
and its unit tests follow, and the bench expects the new value in its
register reads (``+test=queue`` reads ``ID``). ``make spares-mutants``
flips every bit of the revision and of the upper 24 bits, holds each bit of
the concatenation at 0 or 1 or inverts it, and swaps its operands: 97
mutants, each caught by the ``queue`` run, while 32 stuck-at mutants that
leave ``ID`` unchanged are counted as equivalent and not run. The bench
reads no address with bit 6 or 7 alone set and sends no read of ``ID``
while another response is going out, so a fault in the layout's revision
select would be found by equivalence with the patched RTL, not by the
bench. ``make spares-function`` runs sign-off's lock, design and bench
checks on the copy (in CI). The metal-only trial's copy
(``build/metal/src``) adds ``eco/metal/patches`` for 0x5457_0103.
