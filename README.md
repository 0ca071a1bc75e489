# timewarp

The per-eye timewarp engine with history fill. It moves each rendered pixel
of one eye by its tile's pose offset and a depth-dependent parallax, blends it
into a persistent history held in two 32 x 32 tile buffers on 16 SRAM macros,
fills pixels that no splat reached from reprojected history, and streams out
the warped image and the new history. Two warp lanes, a 16-bank crossbar, 8
bank read-modify-write pipes (`PIPES` = 8, each serving banks b and b + 8),
resolve, a tile mover and a register-ring node, hardened as one flat block on
ASAP7 at 1.0 GHz.

![routed block](runs/timewarp_routed_2_0.png)

The picture is the routed block of flow run 17, the latest release 2.0 run (signal
and clock wiring, supply nets and the M8 and M9 mesh hidden), and
runs/timewarp_trunks_2_0.png shows its clock trunk nets by layer.
runs/timewarp_routed.png and runs/timewarp_trunks.png are the same of flow
run 10, release 1.0.

**Status: release 2.0 not signed off.** It is signed off once one `make
signoff SIGNOFF_RECORD=--record` from a clean checkout with an empty build
folder, at one commit, gives `SIGNOFF PASS` and every own step passes.
Flow run 17 (runs/release_run_2_0_pins.rst) is that run at commit 24622a8,
and it ended with `SIGNOFF FAIL timewarp (not signed off): 26 passed;
failed: routing, slack`. Setup at SS misses by 73.6 ps on 9 endpoints
behind the `s_hist_tuser` port, whose paths carry three hold cells each
from global routing's hold repair, which the ECO stage cannot take out. The
routing check itself passed, with 0 router markers, and failed only on the
pending row of flow run 16's M6 marker, which this layout no longer has
(the row is removed). Of the own steps, `make check-rules` fails on 92
shapes of two clock trunk nets below M6 (36.3 um of wire that the detailed
router moved), `make check-metal-rules` on the gaps at short edges listed
below, and `make drc-full` did not end within the run (its routing-layer
version ran after, below). Every other own step passed.

Flow run 17 mends two faults of flow run 16's layout that sign-off did not
show: the `clk_core` and `rst_core_n` pins were 48 nm wide, which the
kit's M5.W.3 forbids (an even multiple of the 24 nm minimum), and reached
0.24 um below the die. Both pins are now 24 nm wide on M5 tracks and run
0.48 um into the die. Sign-off's drc runs the flow's deck on a draw of 77
of the die's 384 windows of 10 um, and that deck misses gaps at short
edges, so two own checks stand in for the whole die (row `drc_windows` in
`signoff/pending`). `make check-metal-rules` finds no W.3 width on M4 to
M7, and 42,957 gaps at short edges under the kit's design rule manual
(row `metal_rules`): 39,507 on M1 between the router's via pads and the
cells' M1, 1,633 on M3 between supply via stacks and wires, and 1,817 line
ends on adjacent tracks of M4 to M6. `make drc-full` runs the deck on the
routing layers of the whole die (42 minutes on 12 threads after the run)
and finds no W.3 marker. It fails on 7 rules that its small stock
reference (gcd, routed on M1 to M6) does not break. Six of them also lie in
sign-off's own windows, which counts them among the rules that stock
blocks break, and the seventh (M1.S.4-5) is one via pad on a cell's M1, of
the kind that `check-metal-rules` lists.

Release 2.0 is a new layout of changed RTL on the outline fixed at RTL
freeze (234.900 x 156.600 um, 36,785 um2). The next tile's splat follows
the last beat of the tile before after 4 idle cycles, so the engine holds
1.8 pixels per clock with a 34 x 32 window on every tile, and release 1.1's
stale history rule is part of the RTL. `ID` reads 0x5457_0200.
doc/release_2.0.rst is its release note and doc/integration.rst its
integration notes. `make signoff` builds the block to GDS and runs the
whole `signoff run` and the project's own scripts.

Port budgets in the flow: the stages load the slow and fast corners in one
session, while sign-off times one corner a session and counts each port
budget from the register nearest the mean clock arrival at that corner.
The constraints (constraints/timewarp.tcl, `port_reference`) give a
two-corner session the registers that sign-off picks at SS and at FF, and
count each port from one register with shifts that meet SS's reference on
`-max` and FF's on `-min`; setup at FF and hold at SS are then off by at
most 2 ps, or the session stops. A one-corner session, sign-off's among
them, reads the constraints as before. On flow run 17 the register chosen
is 0.11 ps off for `clk_core` and 0.35 ps for `clk_ring`, and `make
compare-timing` finds every one of the 60 worst paths within 0.12 ps of
sign-off.

Releases 1.0 and 1.1 are signed off (flow runs 10 and 11), and release 1.2
(spare cells and a metal-set revision field, flow runs 12 and 13) was built
and checked but not signed off, on one `tool:` row of its `frozen` check.
They stay as released and are rebuilt from a checkout of commit dde49b7,
whose README gives their figures: `make signoff` for 1.0, `make
eco-signoff` for 1.1, `make spares-signoff` or `make release-1.2` for 1.2.
Their ECO scripts and patches stay in `eco/` (eco/README.rst), outside the
build and CI of the main tree. Release 2.0 carries no spare cells and no
metal-set revision field.

## Targets and results

Release 2.0 figures are from flow run 17 (runs/release_run_2_0_pins.rst),
`make signoff` at commit 24622a8 from an empty build folder, which is not a
signed-off layout (status above); the bench figures are from the same run,
and the kit rule figures from `make check-metal-rules` and `make drc-full`
at commit eaf65fe on its GDS. Release 1.0 figures are from flow run 10 at
commit 693034f (RTL of e8b0087), repeated by flow runs 11 and 13; releases
1.1 and 1.2 match them except where doc/release_1.1.rst and
doc/release_1.2.rst say otherwise.

| target | limit | release 2.0 | release 1.0 | from |
|---|---|---|---|---|
| sustained throughput, 64-tile head-motion workload | at least 1.8 pixels per clock | 1.8532 | 1.8346 | sign-off goals, bench `+test=workload` |
| sustained throughput, 34 x 32 windows on every tile | at least 1.8 pixels per clock | 1.8408 | 1.7994 (release 1.0 RTL with the 2.0 bench) | bench `+test=edge_sideways`, figure `sideways_pixels_per_clock` |
| idle cycles at a swap, 34 x 32 windows | a few (doc/plan.rst) | 4 | 17 | bench, doc/plan.rst "Tile flow and throughput" |
| bench runs (12), RTL | all pass | 16 of 16 items | 16 of 16 items | sign-off bench |
| buffer hand-over check on every bench run | no violation | 12 of 12 runs pass | 12 of 12 runs pass | `make bench-order` (CI) |
| bench on the synthesized and final netlists | all pass | 24 of 24 items | 24 of 24 items | sign-off gatesim |
| line and branch coverage | 90% | 99.8% of lines, 99.5% of branches | 99.8%, 99.4% | sign-off coverage |
| mutants | 85% of all, 70% of control | 29 of 30, 17 of 20; the survivors' reasons in tb/README.rst, section "What the bench cannot see" | 28 of 30, 17 of 20 | sign-off mutants |
| equivalence, RTL match, crossings, structure | pass | pass | pass | sign-off |
| setup at SS, 5% OCV, 30 ps uncertainty | slack at least 0 | **-73.6 ps**, 9 endpoints behind the `s_hist_tuser` port into `u_mover` (func), open | +6.7 ps, into bank 11's address (func) | sign-off slack |
| hold at SS, TT and FF | slack at least 0 | +6.4 ps at FF, into `u_resolve` `write_data[127]`'s scan input (both modes) | +10.3 ps at FF, into bank 1's write data (both modes) | sign-off slack |
| extracted parasitics on every loaded net | all | 0 of 109,048 nets short | 0 of 100,254 nets short | sign-off parasitics |
| clock insertion delay at SS | at most 350 ps | 327.4 ps (clk_core), 114.9 ps (clk_ring) | 332.8 ps (clk_core), 113.0 ps (clk_ring) | `make check-clock` |
| bank macro clock lead over the register mean | 50 +/- 10 ps (doc/plan.rst) | 44.4 to 59.8 ps, all 16 inside | 41.5 to 58.0 ps, all 16 inside | `make check-clock` |
| clock-pin slew at TT | at most 60 ps | 54.1 ps | 54.6 ps | sign-off clocks |
| port register skew at SS | at most 50 ps | 32.4 ps | 31.0 ps | sign-off clocks |
| signal slew, capacitance | Liberty limits | 0 pins over, worst 319.7 ps against 320 ps at SS (`gen_pipe[6].u_rmw/_8423_/B`) | 0 pins over, worst 314.2 ps against 320 ps | sign-off electrical |
| SLVT share of cells | at most 28% | 13.4% | 12.9% | `make check-clock` |
| scan enable settling at the shift period, SS, and its hold against the last shift edge, SS and FF | slack at least 0 | +4,310.9 ps, 16,355 of 16,355 SE pins; hold +159.9 ps at SS, +116.4 ps at FF | +4,358.7 ps, 15,195 of 15,195 SE pins; hold +108.0 ps at FF | `make check-scan-enable` |
| port budgets, drivers, loads, derates, exceptions | as the limits file | pass | pass | sign-off sdc, constrained, exceptions |
| flow timing against sign-off's, worst paths of each mode | within 2 ps | 0 of 60 paths apart, every one within 0.12 ps (the two-corner reference register 0.11 ps off for clk_core) | 0 of 60 paths apart | `make compare-timing` |
| outline | 1.5:1, wide side east-west, 52% starting utilization, fixed at RTL freeze, at most 36,786 um2 | 234.900 x 156.600 um, 36,785 um2, the outline fixed at RTL freeze; 54.76% starting utilization | 234.900 x 156.600 um, 36,785 um2, 52.02% | `make check-floorplan`, sign-off goals |
| pin edges and counts | 132 W, 68 E, 284 N, 35 S | met | met | `make check-floorplan` |
| size | about 50,000 placed instances (plan corrected to about 95,000 cells), synthesized ceiling 100,000 | 94,903 synthesized; 112,692 routed instances | 87,848 synthesized; 103,730 routed instances | sign-off size, doc/plan.rst "Size by unit" |
| signal layers | M1 to M7, M8 and M9 for power | met | met | sign-off routing, `make check-floorplan` |
| static IR drop, 2.0 mW per macro | at most 2% per rail | 1.24% (VDD), 1.20% (VSS) | 1.18% (VDD), 1.23% (VSS) | sign-off ir |
| power, workload at TT | none | 112.2 mW, 77.5 mW of it in the macros (estimate) | 108.9 mW, 77.5 mW of it in the macros (estimate) | sign-off power |
| power, workload at SS | none | 108.8 mW, 77.5 mW of it in the macros (estimate) | 106.0 mW, 77.5 mW of it in the macros (estimate) | `make power-ss` |
| DRC, LVS | no class beyond a stock block's | drc, lvs and the routing rules pass (0 router markers) on sign-off's 77 of 384 windows | drc, lvs and routing pass on sign-off's windows, 0 violations of the router's checker; the `clk_core` and `rst_core_n` pins break M5.W.3 (48 nm wide) and reach 0.24 um below the die | sign-off drc, lvs, routing |
| hand-off views read back | every view | 73 checks pass, the unconstrained counts equal the integration notes' (77 gates, 14,396 flops, 22,970 endpoints), and the bad views fail | 73 checks pass; the bad views fail | `make handoff check-views` |
| manufacturability rules | zero violations | **92 clock trunk shapes below M6 on 2 nets** (open); 0 padding, 0 on reserved M7 tracks | 0 clock trunk shapes below M6, 0 padding, 0 on reserved M7 tracks | `make check-rules` |
| kit's rules over the whole die: W.3 widths and gaps at short edges (design rule manual) | none | 0 W.3 widths; **42,957 gaps** under their rule (open, row `metal_rules`) | not measured | `make check-metal-rules` |
| kit's deck over the whole die, routing layers | no rule beyond the stock gcd block's | **7 rules beyond gcd's** (M4.S.5 4,568, V7.M8.AUX.2 10,800, M5.S.5 486, M1.S.6 310, M4.S.3 78, M4.S.4 36, M1.S.4-5 1); all but M1.S.4-5 also in sign-off's windows, where they are not judged; no W.3 marker | not run | `make drc-full` |
| scan shift, 16 chains in both domains | every bit | pass on the final netlist | pass on the final netlist | `make scan-sim` |
| four-state simulation after reset | no unknown control output | pass | pass | `make fourstate` |

## Hand-over views

`make handoff` collects the views of the final database in
`build/flow/handoff/` with a manifest (`MANIFEST.txt`) that names each file,
the target and script that wrote it, and the commit: the GDS (the bank macro
cell is empty, since the kit has no layout for it), the netlist with and
without physical cells, a stand-alone SDC for each mode and corner with the
reference edges resolved to plain numbers, the SPEF (ASAP7 has one extraction
rule set), the abstract LEF with every fourth M7 track open, the slow, typical
and fast Liberty views, and the rule check report. The timing views and the
hand-off SDC carry no OCV derate or clock uncertainty, so the SoC applies its
own, and paths through the bank macros rest on its typical-only model at every
corner. `make check-views` reads every view back and `check-views-bad` must
fail on planted faults. doc/integration.rst is written for the chip team.

## Documents

| document | contents |
|---|---|
| doc/release_2.0.rst | release 2.0: what changed, throughput, sign-off state, listed misses |
| doc/release_1.0.rst | release 1.0: contents, sign-off state, hand-off views, listed misses |
| doc/release_1.1.rst | release 1.1: the stale history change, the ECO plan and its bounds, sign-off state, listed misses |
| doc/release_1.2.rst | release 1.2: spare cells and the metal-set revision, the ECO plan and its bounds, the metal-only trial, sign-off state, listed misses |
| doc/integration.rst | pins, clocks by corner, port budgets, resets, clock ratio, scan, power, keep-outs, what was not checked |
| doc/interface.rst | ports, formats, arithmetic, tile sequence, ring, registers, resets |
| doc/plan.rst | units, signals between them, pipelines, memories, clocks, floorplan, budgets, RTL freeze |
| doc/design_review.rst | review findings, fixes and the test or run that covers each |
| doc/verification.rst | reference model, case files and the bench's runs |
| runs/ | the run table and records of the runs that decided something |
| eco/README.rst | the ECO scripts and patches of releases 1.1 and 1.2, which run from commit dde49b7 |

## Tools

The machine provides OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with read_slang, Verilator, Icarus Verilog, KLayout and the ASAP7 platform.
The `signoff` command is required: it is the block's sign-off, and only
`SIGNOFF PASS` from it is signed off. Python 3 with numpy runs the model, and
pytest runs its unit tests (`.ci/run` installs it).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests and case check, `signoff run --only lock,design,bench,mutants,coverage`, the buffer hand-over check on every bench run, the workload at `PIPES` = 16, the reset handshake testbench at both ends of the clock ratio range, the metal rule check on its planted cases, the flow through global placement, the floorplan check on the placed design and on a copy with a widened pin, and `signoff run --early` on it |
| `make signoff` | release 2.0: the flow to GDS, then the whole `signoff run` and every own script below, with a count of passed and failed steps (3 hours 14 minutes to GDS on flow run 17, with the stages on 8 threads and detailed routing on 14, then the sign-off run beside the own layout steps and the kit rule chain, and the hand-off, comparison and SS power chains side by side); `SIGNOFF_RECORD=--record` makes the sign-off run write runs/signoff.csv |
| `make gds` | synthesis, floorplan, taps, power grid, scan, placement with high-fanout trees, clock tree, global routing, clock trunk routing, detailed routing, slew repair, ECO, fill, final views and GDS |
| `make check-rules` | the manufacturability rule check on the routed database (`check-rules-bad` plants one violation of each rule and must see all three) |
| `make drc-full` | the flow's KLayout deck on the routing layers (M1 to M9, V1 to V9) of the whole die, flat in 50 um tiles on 12 threads (a run-time copy with those settings changed), failing each rule that the stock gcd block of the same flow, built in `build/deck`, does not break; sign-off's drc reads only a draw of the die's 10 um windows (`drc-full-bad` must fail M5.W.3 on a 48 nm M5 shape planted beside gcd) |
| `make check-metal-rules` | measures every gap at a short edge on M1 to M9 and every width of M4 to M7 that breaks W.3 over the whole GDS against the kit's design rule manual, which the deck misses, and names what drew each gap (`metal-rules-cases` must find one planted fault under each of 16 rules and pass the legal layout) |
| `make check-clock` | clock insertion delay at SS to every sink and the SLVT share (`check-clock-bad` must fail on a weakened root and extra SLVT) |
| `make handoff check-views` | every hand-off view in `build/flow/handoff` and their check (`check-views-bad` must fail on planted faults) |
| `make compare-timing` | the worst paths of each mode timed as the flow does and as sign-off does, against a sign-off run's figures, failing beyond 2 ps (`compare-timing-bad` must fail on a changed budget) |
| `make bench-order` | every bench run with the buffer hand-over check bound in (no pipe access to a buffer with resolve reads or history loads unserved); in CI |
| `make clock_trunks` | the clock trunk nets routed on M6 and M7 ahead of the signals |
| `make slew_repair` | the slew repair stage on the routed database, in the chain to GDS: nets over a slew or capacitance limit on extracted parasitics get buffers (a split by location for more than 24 loads), and the block is routed again (runs/release_run_2_0_slew.rst) |
| `make eco` | the ECO stage after the slew repair, in the chain to GDS: threshold voltage and drive swaps that keep every cell's layout (runs/eco_stage.rst) |
| `make clock-corners` | register and bank macro clock arrivals at SS, TT and FF, one corner a session, for doc/integration.rst |
| `make power-ss` | sign-off's power check on the routed block with the corner moved to SS (signoff/timewarp_ss.toml), for doc/integration.rst |
| `make sim-ratio` | the two reset controllers alone at both ends of the clock ratio range and past each end, where the handshake check must fail; in CI |
| `make scan-sim` | shifts patterns through all 16 scan chains of the final netlist, both clock domains (`scan-sim-cut` must fail on a cut chain) |
| `make fourstate` | the four-state Icarus simulation of the synthesized netlist: no control output unknown after reset (`fourstate-cut` must fail on a cut reset) |
| `make check-floorplan` | outline fixed at RTL freeze (with the starting utilization), macros, pins (each inside the die and of an odd multiple of its layer's minimum width), layers, reserved tracks and scan flops of the placed design (`check-floorplan-bad` must fail on a copy with `clk_core`'s pin widened to 48 nm and half out of the die) |
| `make cases` | regenerates tests/cases from the model |
| `make check-scan-enable` | times `scan_en` from its port to every SE pin of the final layout at SS and FF, against the capture edge one shift period after the last shift edge and for hold against the last shift edge (`check-scan-enable-bad` must fail on a late budget, an early change and a cut pin) |
| `make check-unconstrained` | counts the gates, flops and endpoints that the shift hand-off SDC leaves unconstrained in OpenSTA, run inside `check-views` (`check-unconstrained-bad` must fail on a changed count) |

`build/` holds every result and is not committed. Link it to a folder
outside the checkout to keep results between checkouts. The SDC limits no
clock-path slew with `set_max_transition -clock_path`, so there is no own
clock-slew script; sign-off's clocks check measures clock-pin slew at TT.

## Closed and open items

Closed (release 2.0): a swap costs 4 idle cycles with 34 x 32 windows
(1.8408 pixels per clock on the bench's sideways case, 1.8532 on the
workload), with the hand-over rules held by logic: a splat starts only once
every resolve read and history write of the side job before it has been
served, the side job only once the tile before has left the pipes, and a
tile start that copies a new frame set waits for that too (bench
`commit`). The buffer hand-over check passes on every bench run. The plan's
throughput table, the model's estimate and the interface specification's
tile sequence agree with the bench. The flow's sessions count the port
budgets from sign-off's reference at each corner (status above). The
`clk_core` and `rst_core_n` pins meet the kit's width rule and lie inside
the die, and the floorplan check holds every pin to both (flow run 17).

Open, each with its row in `signoff/pending` where the project keeps one:

- Release 2.0 is not signed off (row `release_run`). Flow run 17, the one
  `make signoff` from an empty build folder at one commit (24622a8),
  failed sign-off's slack check: setup at SS misses by 73.6 ps on 9
  endpoints behind the `s_hist_tuser` port, whose paths carry three hold
  cells each from global routing's hold repair (row `timewarp:slack`).
  Global routing ended at -59 ps, and the ECO stage, which swaps only
  cells of the same layout, cannot take hold cells out.
- On flow run 17 the detailed router moved 92 shapes of two clock trunk
  nets below M6 (36.3 um of wire), which breaks the first manufacturability
  rule (`make check-rules` fails). The trunk stage's database had none.
  Flow run 16's M6 corner spacing marker between a trunk and a signal wire
  is gone from this layout, and its row is removed. Both come from the
  router's freedom around the held trunk shapes, and a mend needs a flow
  change and another run (3 hours 14 minutes to GDS on flow run 17).
- Sign-off's drc reads 77 of the die's 384 windows of 10 um, and the flow's
  deck that it runs misses gaps at short edges on M1 to M3 and judges W.3
  of M4 to M7 only on shapes under 481 nm long (row `drc_windows`, a
  `tool:` row). `make check-metal-rules` and `make drc-full` stand in for
  the whole die.
- The kit's design rule manual is not met at 42,957 gaps at short edges on
  flow run 17 (row `metal_rules`): 39,507 on M1 between the router's via
  pads and the cells' own M1 (tip to side 18 nm against 25, tip to tip 18
  to 19 nm against 31, corners 19.2 nm against 20), 1,633 on M3 between
  supply via stack pads and wires (19 nm against 25), and 1,817 line ends
  on adjacent tracks of M4 to M6 offset by 1 to 39 nm. The router's
  technology LEF has no tip-to-side rule on M1 to M3, and the mend is a
  rule set for the router with these spacings and another run.
- On flow run 17 bank 7's clock lead is 59.8 ps, near the upper edge of the
  plan's 50 +/- 10 ps, and the worst signal slew at SS is 319.7 ps against
  the 320 ps limit.
- Release 2.0 carries no spare cells and no metal-set revision field, which
  release 1.2 added by an ECO on release 1.1's routed block.
- With 32 x 32 windows the side jobs, not the splats, set the pace, at
  about 525 cycles a tile (doc/plan.rst, section "Tile flow and
  throughput"). The target holds with room in every case the bench plays.
- The ECO stage repairs only by swaps that keep a cell's layout, so a hold
  miss after routing has no repair in the flow; slew misses get their
  buffers in the slew repair stage, which routes the whole block again.
- The size is 1.9 times the first estimate; the plan carries the breakdown
  by unit.
- Four mutants survive, one adding stall cycles only and three equivalent
  at the ports (tb/README.rst, section "What the bench cannot see").
- Release 1.2's `tool:` rows stand as before (built from commit dde49b7).
