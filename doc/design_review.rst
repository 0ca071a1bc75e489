Timewarp engine: design review
==============================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each fault that could be
shown with a failing case is listed below with its fix and the test or run
that covers it. A second reading of the plan found the SR cases, which were
fixed in the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Two splats on one pixel one cycle apart: the younger read the stale
       word, blended against history and won the final compare, so the
       result depended on port timing.
     - high
     - The younger splat takes every result that an older splat to its
       address writes while the younger is in flight, so it applies the
       same-frame rule to the newest word. Only splats still in the pipe
       are watched, so an earlier tile's words never match.
     - bench ``overlap`` (spacings 1 to 6, nearer and farther, against
       blended, replaced and occluded results)
   * - DR-2
     - A near object held in history was never replaced by the wall behind
       it, and a near surface stopped 10 LSB short when a background splat
       arrived first.
     - high
     - Against history, a splat outside the tolerance on either side
       replaces the word with confidence 1. Same-frame splats compete by
       depth.
     - bench ``occlusion`` (both orders, a removed near object settling)
   * - DR-3
     - Under steady translation the columns of a near object beyond a tile
       edge were dropped, so the next tile's edge columns were filled from
       stale history every frame.
     - high
     - The SoC sends a source window with a guard band from the descriptor,
       on the side opposite to the displacement (SR-1).
     - bench ``edge`` (every output pixel hit)
   * - DR-4
     - With banks 2k and 2k + 1 on one pipe, an even tile offset put both
       splats of every beat on one pipe and halved throughput.
     - high
     - Below 16 pipes, one pipe serves banks b and b + 8.
     - bench ``workload`` at the chosen ``PIPES`` = 8 (1.8346 pixels per
       clock); ``make sim-pipes`` runs it at 16
   * - DR-5
     - Descriptors sent back to back filled the four-entry queue by the
       seventh, and the eighth had no defined outcome.
     - high
     - Readable free-entry count, discard with a sticky overflow flag, tile
       numbers checked by the core.
     - bench ``queue``
   * - DR-6
     - A ring reset in mid-traffic flushed queued descriptors and shifted
       every later tile by two. A core reset at beat 200 gave a partner a
       tile of 712 beats.
     - high
     - Tile numbers in descriptors, readable expected tile, ``tuser`` on
       every stream, inputs synchronized on ``tuser`` after a restart
       (SR-5), working set copied again after a reset.
     - bench ``reset_core`` and ``reset_ring``
   * - DR-7
     - A unit whose clock gate was closed kept ``m_warp_tvalid`` high
       through a synchronous reset, and idle counters stayed unknown.
     - medium
     - ``clock_gate`` ORs the domain's reset into its enable. Control and
       valid flops are reset, datapath flops are not. The reset length
       covers the gated pipelines.
     - bench ``reset_min`` with every stream stalled; four-state simulation
   * - DR-8
     - A weight written 80 ns after a commit could land on the core's copy
       edge and change the set in mid-tile.
     - medium
     - Staging and committed sets, a request and acknowledge handshake, the
       copy at a tile start, and a second commit that waits.
     - bench ``commit``
   * - DR-9
     - The pin counts per edge disagreed with the port table.
     - medium
     - Counts corrected: 132 west, 68 east, 284 north, 35 south.
     - the floorplan check in CI
   * - DR-10
     - An LVT clock tree with a gate level, the trunk from the south centre
       and the 5% derate came to about 360 ps of insertion delay.
     - high
     - SLVT clock buffers and gates, gates as tap drivers, two taps each for
       resolve and the mover, a level budget of 265 ps.
     - insertion delay to every sink at SS after the tree
   * - DR-11
     - A 0.12 um power via landing on M7 cannot sit between the reserved
       tracks, which come every 0.256 um.
     - high
     - Single-column stacks on the middle free M7 track, an M5 strap pitch
       that is a multiple of 0.256 um, minimum-width M7 trunks.
     - the manufacturability rule check, via landings and wide shapes
       counted
   * - DR-12
     - ``s_hist_tvalid`` reached 1,300 lane enables through a bank arbiter
       200 um away in one cycle, about 1,140 ps against 1,000.
     - high
     - Credit-based crossbar with registered returns, registered ``tready``
       and ``s_hist_tvalid``, an output skid in resolve.
     - placed timing at SS with the paths from these ports reported
   * - DR-13
     - A 16 x 16 parallax multiply in one stage needed 940 to 1,000 ps at
       SS, and 8 x 8 multipliers missed 800 ps with the stock adder map.
     - medium
     - Parallax multiply over two stages, radix-4 Booth weight multiply,
       synthesis mapped for delay.
     - placed timing at SS through the lanes and the M stage
   * - SR-1
     - With a parallax of +2 pixels the window was widened on the side the
       parallax points to, so destination columns 0 and 1 never received a
       splat and showed stale history in every frame.
     - high
     - The window starts at ``floor(-pose - pmax)`` and ends at
       ``ceil(31 - pose - pmin)``: it lies opposite to the displacement.
       The model computes windows from this rule.
     - bench ``edge``; the generator asserts that every output pixel is hit
   * - SR-2
     - History was reloaded unshifted, so a head turn blended each pixel
       with a different scene point and filled holes with the wrong one.
     - high
     - The history stream is specified as the previous frame's history
       displaced by each tile's motion, across tile boundaries, by the
       SoC's history reader. The model displaces it the same way.
     - bench ``frames`` (a wall turning 8 pixels a frame)
   * - SR-3
     - Nothing told the engine that a tile was a frame's last, so its
       resolve waited for the history of a tile that does not exist.
     - high
     - A ``last`` flag in the descriptor: that phase loads nothing, the
       final resolve runs alone, and the next frame starts with a preload
       and expected tile 0.
     - bench ``frames`` (continuous frames, a one-tile frame)
   * - SR-4
     - A parallax of 3 pixels on both axes grew every window to 36 x 35,
       which gave 1.61 pixels per clock and 5.1 ms per eye.
     - high
     - Windows are placed by pose plus the tile's smallest parallax and
       widened only by the spread of parallax within the tile. The
       workload's average window is checked against 560 cycles.
     - bench ``workload`` figure; the generator's estimate
   * - SR-5
     - After a core reset in mid-tile the pixel and history streams resumed
       on different tiles and never realigned.
     - high
     - After a core reset the engine discards both streams until software
       writes ``restart``, which it does only when both sources begin again
       at tile 0. Each stream then waits for ``tuser``.
     - bench ``reset_core``
   * - SR-6
     - A 16 ns core reset cleared the core's read pointer but not the ring
       side's write pointer, so stale descriptors were taken as new.
     - high
     - Each side holds its end of every crossing in reset until the other
       side acknowledges the flush, and the internal reset lasts until then,
       so the pin's minimum only needs to be caught.
     - bench ``reset_min`` (each reset at 4 cycles, swept over a
       crossing)
