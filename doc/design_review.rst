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

Clock structure and trunk routing
---------------------------------

The macro tap level, the sink move and the far-sink pass of the clock tree
stage, and the clock trunk stage with its hold and release around the detailed router, were read
against the requirements and the plan. The trunk shapes of the stage's trial
on run 5's global route were measured against the technology LEF, because
the detailed router takes held shapes as fixed and reports nothing on them
(the clock-only trial with every trunk held ended with an empty violation
report). Each fault below was shown on that trial, on the tree stage's
reports of the same placement, or from the scripts themselves. Rows CR-17
to CR-23 are faults of the far-sink pass, read from its script and shown on
its trial on flow run 7's placement. Rows CR-26 to CR-34 come from a reading
of the second macro tap level and of the trunk stage's rule for pieces of
one net, against the scripts, the technology LEF and the trials of both on
flow run 9's placed and global route databases.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - After the release the trunks are ordinary routed nets, and the ECO
       stage widens their guides to every gcell that their wiring uses (M1
       to M6 at each pin) and runs the detailed router without holding
       them. The router then owns them, and a marker on a trunk (nearly
       every stack has one, see CR-3 and CR-4) lets it rip up and reroute
       that stretch inside those guides, which can leave wire below M6
       farther than 0.2 um from the pin. The ECO's own stop looks only for
       changed pins.
     - high
     - The ECO stage holds the nets with the ``clock_trunk`` property
       around its detailed router and releases them before its routed
       check. The hold must come after the changed-net comparison, since
       it takes the pins off.
     - The ECO stage now holds and releases the trunks around its router.
       Nothing runs it yet, since the ECO stage is not in the chain to GDS.
   * - CR-2
     - The tree stage ends with bank 2 at a lead of 42.3 ps and bank 6 at
       42.7 ps, 2.3 ps inside the 40 to 60 ps window. All three settling
       rounds stopped at the same worst error of 6.1 ps, and the sink move
       and repairs after them took up to 4.8 ps more off a lead. The plan
       gives 12 to 21 ps of change on the macros and about 15 ps on the
       register mean from placement estimate to extraction, which can cost
       a lead 6 ps or more, and the trunks are now maze routed, unlike run
       5. Bank 2 would then sit near 36 ps, found only by ``make
       check-clock`` at the end of the run. The stage neither stops nor warns, and the ECO holds every
       clock cell, so no later step can correct a lead.
     - medium
     - Settle the taps after the sink move and the repairs, try the next
       tap when no size lands within 5 ps, and stop the stage when a macro
       is farther off. Measure the leads again after detailed routing, on
       extracted parasitics, before the finish stage.
     - ``make check-clock`` on the final layout
   * - CR-3
     - Each stack jogs to the nearest track of the next layer, so the metal
       between two vias is under the LEF minimum area. On the trial, 2,001
       of 2,164 M4 pieces and 2,149 of 2,167 M5 pieces are under 0.002 um2,
       511 M3 pieces under 0.000666 um2, and 183 M6 pieces under
       0.0021875 um2. The stack of ``gen_pair[1].u_pair/gen_slot[0].slot_clk``
       at (73.36, 69.97) um has M4 of 58 x 24 nm, M5 of 78 x 24 nm, and M6
       of 54 x 32 nm because its route turns up to M7 4 nm from the stack's
       top. The router adds patches for its own stacks but not for held
       shapes, so its marker count stays 0.
     - medium
     - Extend every piece under the area along its track to the minimum
       length (84 nm on M4 and M5), checked like the other stack shapes,
       and let a route leave a stack's top on M6 before it turns up. Done:
       every stack piece and stub is drawn at least at the LEF's minimum
       area.
     - sign-off's routing check, which runs the router's checker with the
       LEF rules on fixed wires too: flow run 6 shows no area marker
   * - CR-4
     - Spacing between trunk shapes is kept with margins under the LEF's.
       On the trial, 26 pairs of M2 stack ends of different nets face each
       other on one track at 26 to 30 nm, against the end-to-end rule of
       31 nm (``gen_pair[0].u_pair/gen_slot[2].slot_clk`` and
       ``clknet_0_gen_pair[0].u_pair/gen_slot[3].slot_clk`` at (60.26,
       31.37) um). Shapes of one net are never checked against each other,
       and the maze search changes M6 track by one step on M7, which leaves
       two V6 cuts 64 nm apart, with 32 nm of spacing against 34 nm in the
       LEF and 45 nm in the kit's deck. The trial has 30 such pairs.
     - medium
     - A clearance of 31 nm at M2 and M3 line ends. No via next to a via of
       the same net on an adjacent node, and one net's stacks checked
       against each other. A check of the trunk shapes against the LEF's
       spacing, cut spacing and area rules in the trunk stage. Done: 40 nm
       at M2 and M3 from other stacks, a net's stacks kept apart where they
       can be, and two steps on a layer between two vias of one route.
     - sign-off's routing check on flow run 6, which still finds 16 V6 cut
       spacing markers where a route reaches its tree beside a via, and
       corner spacing and M5 spacing to the straps that this row did not
       foresee (runs/routed_run6.rst); open
   * - CR-5
     - The maze grid allows vias on the first M6 track (y = 0.016 um) and
       on the outermost columns, where a VIA67 landing (27 nm from its
       centre) leaves the die. The root trunk of the trial has one at
       (116.816, 0.016) um, with M7 down to y = -0.011 um. The stack at a
       port keeps only 16 nm from the die edge, less than the VIA56 landing
       on M5.
     - medium
     - Block grid nodes and stack tops whose via landings would cross the
       die edge. At the south edge the first usable M6 track is then
       y = 0.080 um. Done in the trunk stage.
     - sign-off's routing check (``inside``) on flow run 6
   * - CR-6
     - The ``clk_core`` and ``rst_core_n`` pins are placed with their
       centre on the south die edge, so each M5 pin spans y = -0.240 to
       0.240 um and half of it lies outside the block, where an abstract
       or boundary check at the SoC can reject it.
     - medium
     - Place both pins inside the die with one end on the edge (centre at
       y = 0.240 um for the 0.48 um pin).
     - Nothing yet. The floorplan check tells a pin's edge, not whether it
       lies inside the die.
   * - CR-7
     - A register pin on a trunk net moves to the nearest leaf net of its
       branch with fewer than 32 loads, at any distance. Leaves are built
       with up to 30 sinks, so where the nearest leaves are full the pin
       goes farther, and the tree stage found that leaves 60 um across gave
       80 ps of clock slew at TT against the 60 ps limit. The trial moved
       one flop 12.7 um.
     - low
     - Accept a leaf only within the 40 um cluster diameter. Otherwise add
       a leaf buffer for the pin or stop the stage.
     - The sign-off clock pin slew at TT
   * - CR-8
     - The trunk stage routes longest nets first with no rip-up. A pin with
       no legal stack among its few candidates, a connection past
       4,000,000 searched nodes, or a one-pin trunk net (a clock gate with
       no loads) stops the stage, although its report says the nets are
       left to the router. The track grids, the die origin and the
       reserved-track offset (0.016 um) are constants in the script, and
       the reserved-track blockages are not read, so a change of the
       platform rules puts trunks on reserved tracks.
     - low
     - Read the grids, the reserved offset and the blockages from the
       database and the platform rules, and stop on a mismatch. Rip up and
       retry a failed connection, skip one-pin nets, and correct the report
       line.
     - The trunk stage's exit status (routing failures) and rule 3 of the
       rule check (a grid mismatch)
   * - CR-9
     - A trunk net without regular wiring is only a note in rule 1 of the
       rule check, and the router drops the regular wiring of held nets, so
       a database saved before the release passes rule 1. After the
       release ``design_is_routed`` sees that each trunk has wiring, not
       that it reaches every pin, and the rebuilt wiring has no junctions,
       so extraction has to join it by geometry.
     - low
     - Count an unwired trunk net as a rule 1 violation. After the release,
       check in the detailed routing stage that each trunk's pins are
       touched by its own vias and that its shapes form one connected set.
     - ``make check-clock`` (unannotated clock pins on the final SPEF) and
       LVS at sign-off
   * - CR-10
     - The plan puts trunk wires on M7 on the middle free track. That track
       carries the power stacks, and the trunk stage uses all three free
       tracks, which is legal at minimum width and matches the abstract.
     - low
     - Correct the plan's clock structure text.
     - The plan text

Not yet run: the detailed route of the whole block with the trunks held
(pin access of a clock gate's enable pins beside a stack on its clock pin is
untested), the extraction of the released nets, and the macro leads on
extracted parasitics. They come with flow run 6, the first full run with the
trunk stage.

Trunk stacks and wiring after flow run 6
----------------------------------------

Flow run 6 ran the trunk stage on the whole block. Sign-off's routing and drc
checks, its parasitics check and the stage's own report showed the faults
below; each was traced on run 6's layout or databases before the fix. The
fixes were tried on run 6's global route database (trunk stage, then the
detailed route with the trunks held) and run in full as flow run 7.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-11
     - Stack landings on M5 kept 45 nm from the M5 supply straps, which
       are 120 nm wide; the spacing table of M4 to M7 asks 72 nm from metal
       wider than the minimum (138 markers on run 6).
     - high
     - The stage reads each supply and macro shape's width and keeps 72 nm
       from wide ones on M4 to M7.
     - sign-off routing and drc on flow run 7
   * - CR-12
     - The detailed router keeps its spacing to held shapes but left corner
       spacing short against them on M2 to M4 (138 markers), while its own
       report counted none.
     - high
     - While the router runs, each held shape below M6 also has a routing
       obstruction 20 nm larger on every side; the obstructions go at the
       release.
     - sign-off routing and drc on flow run 7
   * - CR-13
     - Two V6 cuts of one trunk net one track apart where a later route
       joined its tree beside an earlier via (V6 cut spacing 34 nm, 16
       markers).
     - medium
     - The search takes no via next to a via the net already has, straight
       or diagonal; cut layers join the clearance index, between stacks of
       one net as well.
     - sign-off routing and drc on flow run 7
   * - CR-14
     - The trunk wiring was written, and rewritten after the router, as
       loose paths. The extractor joins wiring only where centre-line points
       meet, so a via inside a landing or a stub inside a run stayed apart,
       and 56 clock pins on 30 trunk nets had no parasitics. Ordering the
       wires (odb orderWires) did not join them.
     - high
     - The stage writes each trunk as one tree from its driver, cut at every
       via and wire end, with its pins on the tree, and keeps the encoder
       calls on the net; the release replays them and stops (FLW-74) unless
       the result has exactly the held shapes. On run 6's database rewritten
       this way, the extraction annotated every trunk pin.
     - sign-off parasitics on flow run 7; the release's shape check
   * - CR-15
     - One buffer's input pin sat under a supply via column (strap, M3 and
       M4 pads, V3 cuts, M6 pads): no stack within 0.2 um of the pin cleared
       them, so its net went to the router. Another net's search gave up
       after 4 million nodes.
     - medium
     - Pins are stacked in order of how few stacks they have against the
       fixed shapes; a pin with none moves its cell, when all the cell's
       signal pins are on trunk nets, to the nearest free place that gives
       them stacks (4.0 um and one row on run 6's placement). The search
       may take 12 million nodes.
     - the trunk stage's report and `make check-rules` on flow run 7
   * - CR-16
     - The ECO's buffer repair stopped (RSZ-0074) on nets that needed
       nothing, since it reads every net's global route, and the ECO still
       set the blanket fanout limit that the global route stage had dropped.
     - high
     - The ECO sets no fanout limit and repairs only by swaps that keep a
       cell's layout: threshold voltage swaps for setup, and the SLVT twin
       of the driver of each pin over its slew limit. It adds no buffer,
       since rerouting the routed block broke down (runs/eco_stage.rst),
       counts what is left, and is in the chain to GDS.
     - the ECO stage's summary on flow run 7
   * - CR-17
     - A far flop needed only a target leaf 5 um closer than its own, not
       one within the 30 um reach, so it could stay far and lengthen the
       target leaf instead.
     - medium
     - The target's buffer must lie within 30 um of the flop as well.
     - every "far sink" line of the tree stage's log gives at most 30 um
       (flow run 7)
   * - CR-18
     - The target was picked by distance alone, and the moved flop takes the
       target's latency. Leaves of the ungated tree spread by about 50 ps.
     - medium
     - The target's buffer must be clocked within 10 ps of the old one at
       the placement estimate, and the log gives both arrivals.
     - the tree stage's log, and sign-off setup and hold on flow run 7
   * - CR-19
     - A leaf whose flops all move away would keep a buffer that drives
       nothing, and later stages would take its net for a trunk.
     - low
     - A leaf keeps its last flop.
     - the tree stage's log and the trunk stage's report on flow run 7
   * - CR-20
     - The upsize swapped any driver that was not a BUFx16f and did not
       read the result. An inverter swapped to a buffer would flip its
       leaf's clock edge, although the builder uses only buffers.
     - low
     - Only a BUF driver is swapped, and a failed swap stops the stage
       (FLW-105).
     - the tree stage's log on flow run 7
   * - CR-21
     - Distances are Manhattan between pins, but leaf wires on M2 to M4
       go round a bank macro, so a target across a macro can be farther by
       wire.
     - low
     - A target whose box with the flop overlaps a macro is skipped.
     - sign-off clock-pin slew at TT on flow run 7
   * - CR-22
     - Nothing showed that the pass catches the six pins of flow run 6,
       since it measures distance from the buffer and the stage estimates
       clock wires on M5.
     - low
     - The trial on flow run 7's placement moves four of them
       (``d_color[9]``, ``[17]``, ``[5]`` and ``[6]`` of ``gen_pipe[3]``,
       46.6 to 49.9 um from their buffer, to leaves 1.9 to 4.8 um away)
       and upsizes the buffer of that leaf, which still reaches 45.7 um.
     - sign-off clock-pin slew at TT on flow run 7
   * - CR-23
     - The plan did not describe the pass.
     - low
     - doc/plan.rst, section "Clock structure", gives its rules.
     - the plan
   * - CR-24
     - The trunk search allowed a via after two steps on a layer, and it met
       that by stepping off a track and back, so 14 nets of flow runs 7 and
       8 got two VIA67 cuts one track apart (V6 cut spacing).
     - high
     - A step may not reverse the one before it, and the stage reports
       pairs of one net's cuts one track apart.
     - the trunk stage's report (0 pairs) and sign-off routing and drc on
       flow run 9 (no V6 marker)
   * - CR-25
     - The search keeps its clearance to other nets and to the net's own
       vias, but not between pieces of one net that do not join. On flow run
       9 a stack's M6 landing and the end of a wire of the same net's tree,
       one track diagonally away, end 34 nm apart in x and 32 nm in y.
     - medium
     - A node of a net may not have another node of that net among its
       eight neighbours on its layer unless it joins it: in the search (the
       node it comes from, tree nodes along its track) and in the choice of
       stack stubs. The M7 node kept above a stack counts only once a path
       takes it.
     - the trunk stage's rule check on flow run 9's global route database
       (the corner marker gone, all 521 nets wired); sign-off routing on
       flow run 10
   * - CR-26
     - A step is checked against the net's earlier paths but not against
       the path that is being searched, so a path that comes back beside
       itself on the next track is not caught. Runs of one step between
       vias and reversals are barred, so it needs a long detour.
     - medium
     - The stage counts the nodes of a path that lie beside the same path
       elsewhere and reports them.
     - the trunk stage's report and sign-off routing on flow run 10
   * - CR-27
     - A stub holds every M6 node within 40 nm of its stack's top, but its
       wire did not cover all of them. Such a node could be neither joined
       nor passed, which shut one side of the stub to its own net: on the
       first trial two nets found no path.
     - medium
     - The stub wire runs over every node that the stub holds and keeps a
       stack's clearance in the shape index, and the stub joins the tree at
       each of those nodes.
     - the trunk stage's trial on flow run 9's global route (all 521 nets
       wired) and flow run 10
   * - CR-28
     - An earlier path of a net may pass beside the M7 node kept above one
       of its stacks, which that stack then cannot take.
     - low
     - Not changed. The stack can still leave along M6, and a net left
       without a path is named in the stage's report and fails
       ``make check-rules``.
     - the trunk stage's report on flow run 10
   * - CR-29
     - Tap and feed buffer sizes were picked by arrival alone. The macro's
       clock pin is a heavy load, and on the trial a BUFx2 tap gave it
       104 ps of slew at SS.
     - medium
     - A size is kept only if its slew at its load (the macro's clock pin,
       or the tap buffer's input for a feed) is at most 55 ps at SS on
       placement parasitics. The stage prints each macro's slew.
     - the tree stage's log and sign-off clock-pin slew at TT on flow
       run 10
   * - CR-30
     - The feed candidates could include the macro's own tap net, and their
       arrivals were measured before the tap buffers were hung.
     - low
     - The macro's tap net is left out. Every candidate is measured again in
       the net trials.
     - the tree stage's log on flow run 10
   * - CR-31
     - A feed was kept even where it landed no closer to the target than
       the macro did alone.
     - low
     - After the feed sizes settle, a feed that is no closer is taken out
       and the macro goes back on its tap.
     - the tree stage's log (bank 15 on one trial)
   * - CR-32
     - A macro off its target with no feed candidate was only printed.
     - low
     - The stage warns (FLW-128), and ``make check-clock`` holds every
       macro to the window on the final layout.
     - ``make check-clock`` on flow run 10
   * - CR-33
     - Steps after the macro settling (sink moves, the far-sink pass,
       repair) move the register mean again, and the feed wire is estimated
       as M5 though it is routed on M6 and M7.
     - low
     - Not changed. The settling ends within half the tolerance, which
       leaves the other half for these changes and for extraction.
     - ``make check-clock`` on flow run 10
   * - CR-34
     - The plan still described one buffer per macro and the sizes BUFx3 to
       BUFx16f.
     - low
     - doc/plan.rst, section "Bank macro clock", describes the feed level.
     - this document

Release 1.1 change
------------------

The stale history change of release 1.1 was read against the interface
specification and the ECO plan of the release 1.1 note: the new paragraph
and table of section "History in", the tile mover and model patches, the
``stale`` case with its mutant script, and the three ECO sessions with their
sign-off configuration. Each row below has a case that fails or a risk shown
on the scripts or on the reports of the ECO's own sessions.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RR-1
     - A word arrives on ``s_hist`` with age 62 and confidence 15, and no
       splat reaches it. Release 1.0 sends it on ``m_hist`` with confidence
       15 and release 1.1 with 0, yet ``ID`` reads 0x5457_0100 in both, and
       nothing at the ports or in the registers tells software or a
       testbench which rule the part follows.
     - medium
     - No change to the RTL, since release 1.1 changes the load path
       alone and adds or changes no register. Section "Registers" of the
       interface specification now says that both releases read
       0x5457_0100, so the release must be known from the part.
     - The interface specification. Not covered by a test.
   * - RR-2
     - Section "Data formats" still says that confidence counts the frames
       a pixel has been blended into its history. A word blended for 15
       frames and last hit 63 frames ago arrives with age 62 and leaves
       with confidence 0, although no splat changed it.
     - low
     - Section "Data formats" now says that release 1.1 also clears the
       confidence of history that has reached age 63.
     - The specification's text, and the ``stale`` case for the behaviour.
   * - RR-3
     - The plan says that no start cell is moved, resized or removed, but
       the goals bound only ``cells_moved`` and ``cells_removed``. A start
       cell swapped to its SLVT twin in place keeps its location, so it
       passes ``[frozen]`` placement and every goal.
     - low
     - ``signoff/timewarp_eco.toml`` has a goal ``cells_resized`` with a
       maximum of 0.
     - The ECO's sign-off goals.
   * - RR-4
     - The hold loop of ``eco/stale_repair.tcl`` buffers every patch output
       under 20 ps in each round, so pins in series on one short path each
       get a cell. A path at -20 ps that needs four HB1 cells (about 12 ps
       each at FF on these estimates) gets 1, then 3, then 7, and eight
       such confidence bits would add 56 cells against the plan's 16.
       Nothing in the session stops at 16. Its slacks are also placement
       estimates, on which the whole block reads -28.6 ps of hold at FF
       against +10.3 ps extracted. The four HB1 cells of the current run
       (bits 94 to 97, 13.5 ps estimated) went on paths that the plan gives
       at least 33 ps extracted before the patch added a gate to them.
     - low
     - Hold cells now go only on patch outputs that drive start cells, and
       the session stops above 16 repair cells (ECO-11). Judging each
       endpoint against its own estimate before the patch was not done, so
       the four cells of bits 94 to 97 stay as the estimate asks.
     - The repair session's summary, and the ECO's sign-off goal
       ``cells_added`` with hold at FF on extracted parasitics.
   * - RR-5
     - ``eco/stale_route.tcl`` sees a net as rerouted only when its wire's
       length or shape count changes. A neighbour that the router rips up
       and lays again one track over, at the same length and count, keeps
       its key, so ``nets_rerouted_beyond_plan`` reads 0. A nonzero count
       beyond the plan is only printed and does not stop the session.
     - low
     - The route session now compares every shape of every net before and
       after the router and stops (ECO-21) when a net outside the plan
       changed.
     - The route session's summary, and the ECO's sign-off figure
       ``nets_rerouted``.
   * - RR-6
     - The ECO plan rests its timing on the 289 ps of setup and 33 ps of
       hold on the paths through these nets and on "two added gate
       levels". The confidence bits gain one level (AND2). The path from
       the raised age to the confidence bits is new, since release 1.0 has
       none, and gains three (AND3, NAND2, AND2), so neither figure bounds
       it. The repair session estimated 193.2 ps of setup through the patch.
     - low
     - The paragraph in section "ECO plan" of the release 1.1 note now
       gives one level on the confidence bits and a new path of three
       levels from the age bits.
     - Sign-off setup and hold at SS and FF on the ECO's layout.
   * - RR-7
     - Two checks of the change run nowhere. The copy's model tests
       (``test_stale.py`` and the changed ``test_update.py``) are run by no
       target, since ``make model-test`` runs the frozen model and
       ``eco-function`` runs lock, design and bench. ``tests/stale_mutants.py``
       is in neither ``eco/eco.mk``, ``eco/run_signoff.sh`` nor CI, so the
       testbench notes' table of 128 caught mutants rests on one manual
       run. Sign-off's own mutants draw 50 over the whole design and will
       seldom land on the new lines.
     - low
     - ``make eco-function`` runs the copy's model tests ahead of
       sign-off's checks, and ``make eco-mutants`` is a step of ``make
       eco-signoff``.
     - CI (``eco-function``) and ``make eco-signoff``.

The rule itself held up under the cases that were worked through it. A
history word in flight cannot meet a splat, because its tile is splatted
only in the next phase. Confidence 0 with age 0 cannot arise, since a splat
on a word of confidence 0 leaves confidence 1, and the table of section
"History in" agrees with the third row of the buffer update table and with
the words from outside the eye. The gate patch matches the RTL bit for bit
(age in bits 63:58 and 127:122, confidence in bits 33:30 and 97:94, and the
NAND of the six raised age bits). In the release 1.0 netlist each of the 20
``load_data`` nets has one driver and one load, an AND3 in resolve. In the
repaired database of the current run no patch cell lies closer than one site
to a padded cell. Played on the reference model, the ``stale`` case differs
from the correct outputs for every wrong version that was tried: clearing on
arriving age 63 only, from arriving age 61, in one pixel half only, with the
age cleared too, or on the resolve output (109 to 512 ``m_warp`` beats), and
a pipe that only treats age 63 as empty (122 ``m_hist`` beats).

Not run: the ECO's whole sign-off, the mutant script, and hold through the
patch on extracted parasitics. Whether sign-off's ``cells_added`` leaves out
the fill that the finish stage adds after the start database was not checked.

Release 1.2 change
------------------

The spare cells and the metal-set revision field of release 1.2 were read
against the requirements and the register map: the release 1.2 note, the
``ID`` row and revision table of section "Registers" of the interface
specification, the ring slave, model and bench patches with the revision
mutant script, the ECO sessions with their sign-off configuration, and the
metal-only trial with its patches, session and configuration. Each row has
a case shown on the scripts, on the ring slave RTL, on the patched database
of the current build (``build/spares/flow/12_spares_patch.odb``) or in a
two-flop OpenSTA session.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 27 22

   * - id
     - finding
     - severity
     - resolution
     - covered by
   * - SR-1
     - The 120 spare SDFHx1 cells have CLK and SE on a TIELO net. OpenSTA's
       ``check_setup``, which sign-off's constrained check needs clean,
       reports such a pin: a session with one SDFHx1 clocked from a TIELO
       cell prints "There is 1 unclocked register/latch pin", with or
       without ``set_case_analysis 0`` on the pin. ``make check-clock``
       takes every register clock pin as a sink and fails on a sink
       without an arrival, and ``make check-floorplan`` fails on an SDFH
       whose SE is not on the ``scan_en`` tree. All three would fail on the
       release 1.2 database, 120 times each.
     - high
     - Not changed: the plan keeps the spare clocks tied, since hanging
       120 registers on the routed leaves would reroute about a hundred
       leaf nets of a tree that closes with a few picoseconds. The clock
       and floorplan checks count registers whose clock and every input
       sit on tie cells apart, and ``make spares-check-unclocked`` runs
       ``check_setup`` in both modes and passes only if the tied spare
       clock pins are the only unclocked pins. Sign-off's constrained
       check is open with a ``tool:`` row in signoff/pending.
     - ``make spares-check-clock``, ``spares-check-floorplan`` and
       ``spares-check-unclocked`` (with ``-bad``), and sign-off
       constrained, on the release 1.2 database.
   * - SR-2
     - A metal-only change has to fit the base layers that were sent to
       mask. The trial starts from ``build/spares/flow/final.odb``, which
       make rebuilds from release 1.0 when it is missing, and two rebuilds
       differ in base layers (the rebuild repeatability record: one
       inverter's orientation, from detailed placement's mirroring).
       ``base_layers`` compares with that rebuilt start, so a fix made on
       a rebuild passes every check and does not fit the released masks.
     - high
     - The release note now says that a real fix starts from the
       database that went to the mask shop, not a rebuild. The trial
       starts from the 1.2 database of its own build, whose content hash
       is in the trial's make stamp. No hash check was added to the
       session.
     - The trial's sign-off ``[frozen]`` against the kept database, and
       the hash check at the start of ``eco/metal/revision.tcl``.
   * - SR-3
     - The trial uses no spare. Nothing cuts one pin's branch off a routed
       tie net of 33 pins (a pin inside the tree may carry the route to
       others), joins a spare's inputs and output to logic, or finds a
       spare by the note's query. It also does not take the pair of bit 0,
       as the note says: ``eco/metal/revision.tcl`` takes the nearest
       unloaded TIEHI among all revision cells, which may belong to another
       bit, and then leaves ``revision_high_0`` unused.
     - medium
     - The trial now takes the other cell of bit 0's own pair
       (``revision_high_0`` for ``revision_low_0``) and stops if that
       cell is missing or loaded. Using a spare in the trial was not done,
       and the release note lists it.
     - The trial's session summary and its sign-off (``[frozen]``,
       equivalence, gatesim).
   * - SR-4
     - The trial's detailed route runs with signal layers M2 to M7, and
       its session checks cells, router markers and which nets changed,
       but not M7. ``eco/metal/metal.mk`` runs no rule check and no other
       own step, and the rule check is not part of sign-off, so a reroute
       over a reserved M7 track would pass the trial.
     - medium
     - The trial's session stops on any M7 shape of the changed net, and
       ``make metal-check-rules`` runs the rule check on its database.
     - ``make check-rules`` on ``build/metal/flow/final.odb``.
   * - SR-5
     - Section "Spare registers" gives a used register only its clock and
       an optional scan splice. The design's leaves are mostly behind
       clock gates, so "a nearby leaf" may be gated by another unit's
       enable. Control flops are reset through their D logic, and the note
       names no reset source. The SDFH has QN only, so a true output
       takes one of the cluster's three inverters, which also serve the
       multiplexer selects. A register left out of the chains breaks full
       scan and fails ``make check-floorplan``, and a splice through QN
       adds an inversion to the chain. The fix's configuration must also
       drop ``clock_tree`` from ``keep``.
     - medium
     - Section "Spare registers" of the release note and the integration
       notes now say this: a leaf of the same gate, reset through spare
       logic on D, a spare inverter for Q, a splice into the chain with
       the scan simulation run again, and ``except`` of ``clock_tree`` in
       the fix's configuration.
     - ``make scan-sim``, ``check-floorplan``, ``check-scan-enable`` and
       ``check-clock`` on the fix's database.
   * - SR-6
     - Every spare is LVT at x1 or x2. ``clk_core`` closes with +6.7 ps
       of setup slack at SS and 12.9% SLVT cells (``make check-clock``;
       the note's 12.3% counts physical cells too). A metal-only change
       cannot swap a threshold voltage, so a fix on a ``clk_core`` path
       with less slack than one LVT gate and up to 30 um of wire (SR-7)
       cannot close. The trial, on ``clk_ring``, does not show otherwise.
     - medium
     - Not changed: the mix stays LVT as planned. The note says that a
       metal-only fix on a critical ``clk_core`` path may find the LVT
       spares too slow and then needs a new base, and gives the share as
       12.9% of standard cells.
     - Sign-off setup at SS on the fix, and the SLVT share of ``make
       spares-check-clock``.
   * - SR-7
     - The 21.0 um of the note is the straight-line distance to a cluster
       centre, and ``check_spares.py`` measures the same against 25 um.
       Wire runs in x and y, and a cluster spreads up to 19.8 um from its
       centre (c02). On the patched database the farthest logic cell lies
       29.6 um in x plus y from a cluster centre and 29.8 um from the
       nearest spare SDFH, so the clock slew argument's 25 um of wire is
       short before any detour to a leaf.
     - low
     - The notes now say that the 25 um aim is a straight-line distance
       and that a fix may need about 30 um of wire. The spare check still
       measures the straight-line distance to each cluster's centre.
     - ``make check-spares``.
   * - SR-8
     - The bench reads no address with only bit 6 or 7 set and posts no
       read of ``ID`` during another read's response. A netlist whose
       ``revision_select`` lacks ``read_address[7]`` or a ``response_left``
       bit therefore passes every run, although a read of 0x80 returns
       0x0000_0002 or a response in flight gains bit 1 in its later bytes.
       The mutant script changes only the two RTL constants, which the
       first read of ``ID`` catches, and no mutant touches the revision
       cells, so only equivalence covers the select.
     - low
     - Not changed: equivalence of the final netlist with the patched
       RTL's synthesis covers the select, register by register. The
       bench gap stays listed in the release note.
     - ``make spares-mutants`` and sign-off gatesim.
   * - SR-9
     - Three steps of ``eco/spares/run_signoff.sh`` have no rule.
       ``spares-timing``, named in the note as where timing is judged on
       the extracted layout, is only declared phony, and
       ``eco/spares/extracted_timing.tcl`` is run by nothing.
       ``check-spares`` and ``check-spares-bad`` live in
       ``eco/spares/check.mk``, which the Makefile does not include. Each
       fails on make's missing rule, and the cluster, tie, padding and
       distance checks never run.
     - low
     - ``eco/spares/check.mk`` is included, and ``spares-timing`` (with
       ``spares-timing-bad``) runs ``eco/spares/extracted_timing.tcl``.
     - The step count of ``eco/spares/run_signoff.sh``.
   * - SR-10
     - The goals allow 1,200 cells and 140 nets against 1,189 and 122 in
       the note, for a repair that no session performs. Eleven stray cells
       outside the clusters would pass, since the spare check counts only
       ``spare_*`` cells, and the route session already stops on any net
       beyond its list.
     - low
     - ``cells_added`` is at most 1,189. The trial routes showed that
       spare registers must displace some start nets and that the router
       moves a few more, so the plan lists 300 nets and allows 40 more,
       and ``nets_rerouted`` is at most 340.
     - Sign-off goals of release 1.2.

The revision select held up when worked through the ring slave RTL. For
address 0x00 ``read_core`` is false, so ``response_load`` with
``status_waiting`` low is ``response_start``, which is exactly
``read_pending`` high and ``response_left`` zero. With ``status_waiting``
high the response takes ``core_value``, and the select excludes that case.
While a response is sent ``response_left`` is nonzero, so the select stays
low during shifting. When it is high the register loads ``ID_VALUE``,
whose low byte is 0x00 in release 1.1, and no other term of
``register_value`` matches address 0x00, so the OR gives exactly the
revision. The QN polarities of the table in section "Revision field" of the
release 1.2 note are right, and ``read_pending`` is reset, so an unknown
``read_address`` after reset leaves the select low. A wrong select or tie
value changes the next state of ``response_shift[15:8]``, which
equivalence with the patched RTL's synthesis compares register by register,
and gatesim reads ``ID`` with its full mask on the final netlist, so a
wrong value is caught there too. The counts agree with the note: 26 spares
and 3 tie cells per cluster, 65 spare inputs split 33 and 32 between the
two tie nets, 29 revision cells and 122 nets. The flow's list of padded
masters, taken from the cell LEF, holds AND4x1, AOI22x1, AO22x1 and
SDFHx1, and the placement pads each of them.

Not run: the ECO's sign-off, its own steps, the mutant script and the
metal-only trial. The distances of SR-7 were measured on cell centres of
the patched database before routing.
