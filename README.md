# timewarp

The per-eye timewarp engine with history fill. It moves each rendered pixel
of one eye by its tile's pose offset and a depth-dependent parallax, blends it
into a persistent history held in two 32 x 32 tile buffers on 16 SRAM macros,
fills pixels that no splat reached from reprojected history, and streams out
the warped image and the new history. Two warp lanes, a 16-bank crossbar, 8
bank read-modify-write pipes (`PIPES` = 8, each serving banks b and b + 8),
resolve, a tile mover and a register-ring node, hardened as one flat block on
ASAP7 at 1.0 GHz.

![routed block](runs/timewarp_routed.png)

The picture is the routed block of flow run 10, the release run (signal and
clock wiring, supply nets and the M8 and M9 mesh hidden).
runs/timewarp_trunks.png shows its clock trunk nets by layer.

**Status: release 1.0, signed off.** The RTL is frozen at commit e8b0087
(doc/plan.rst, section "RTL freeze"), with a die of 234.900 x 156.600 um
(36,785 um2) at 52.02% starting utilization. `make signoff` builds the block
to GDS and runs the whole `signoff run` and the project's own scripts. Flow
run 10 (runs/release_run.rst) is one `make signoff SIGNOFF_RECORD=--record`
in a clean checkout of commit 693034f with an empty build folder. It gave
`SIGNOFF PASS timewarp: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`, with setup met by 6.7 ps and hold by 10.3 ps, and
every one of the project's own steps passed. The figures below are from
that run, and runs/signoff.csv is the one it wrote. doc/release_1.0.rst is
the release note.

## Targets and results

Figures are from flow run 10 at commit 693034f (RTL of e8b0087) unless a
row says otherwise.

| target | limit | measured | from |
|---|---|---|---|
| sustained throughput, 64-tile head-motion workload | at least 1.8 pixels per clock | 1.8346 | sign-off goals, bench `+test=workload` |
| bench runs (12), RTL | all pass | 16 of 16 items | sign-off bench |
| buffer hand-over check on every bench run | no violation | 12 of 12 runs pass | `make bench-order` (CI) |
| bench on the synthesized and final netlists | all pass | 24 of 24 items | sign-off gatesim |
| line and branch coverage | 90% | 99.8% of lines, 99.4% of branches | sign-off coverage |
| mutants | 85% of all, 70% of control | 28 of 30, 17 of 20, survivors explained in tb/README.rst | sign-off mutants |
| equivalence, RTL match, crossings, structure | pass | pass | sign-off |
| setup at SS, 5% OCV, 30 ps uncertainty | slack at least 0 | +6.7 ps, into bank 11's address (func) | sign-off slack |
| hold at SS, TT and FF | slack at least 0 | +10.3 ps at FF, into bank 1's write data (both modes) | sign-off slack |
| extracted parasitics on every loaded net | all | 0 of 100,254 nets short | sign-off parasitics |
| clock insertion delay at SS | at most 350 ps | 332.8 ps (clk_core), 113.0 ps (clk_ring) | `make check-clock` |
| bank macro clock lead over the register mean | 50 +/- 10 ps (doc/plan.rst) | 41.5 to 58.0 ps, all 16 inside | `make check-clock` |
| clock-pin slew at TT | at most 60 ps | 54.6 ps | sign-off clocks |
| port register skew at SS | at most 50 ps | 31.0 ps | sign-off clocks |
| signal slew, capacitance | Liberty limits | 0 pins over, worst 314.2 ps against 320 ps | sign-off electrical |
| SLVT share of cells | at most 28% | 12.9% | `make check-clock` |
| port budgets, drivers, loads, derates, exceptions | as the limits file | pass | sign-off sdc, constrained, exceptions |
| flow timing against sign-off's, worst paths of each mode | within 2 ps | 0 of 60 paths apart | `make compare-timing` |
| outline | 1.5:1, wide side east-west, 52% starting utilization, at most 36,786 um2 | 234.900 x 156.600 um, 36,785 um2, 52.02% | `make check-floorplan`, sign-off goals |
| pin edges and counts | 132 W, 68 E, 284 N, 35 S | met | `make check-floorplan` |
| size | about 50,000 placed instances (plan corrected to about 88,000 cells), synthesized ceiling 100,000 | 87,848 synthesized; 103,730 routed instances | sign-off size, doc/plan.rst "Size by unit" |
| signal layers | M1 to M7, M8 and M9 for power | met | sign-off routing, `make check-floorplan` |
| static IR drop, 2.0 mW per macro | at most 2% per rail | 1.18% (VDD), 1.23% (VSS) | sign-off ir |
| power, workload at TT | none | 108.9 mW, 77.5 mW of it in the macros (estimate) | sign-off power |
| power, workload at SS | none | 106.0 mW, 77.5 mW of it in the macros (estimate) | `make power-ss` |
| DRC, LVS | no class beyond a stock block's | drc, lvs and routing pass, 0 violations of the router's checker | sign-off drc, lvs, routing |
| hand-off views read back | every view | 73 checks pass; the bad views fail | `make handoff check-views` |
| manufacturability rules | zero violations | 0 clock trunk shapes below M6, 0 padding, 0 on reserved M7 tracks | `make check-rules` |
| scan shift, 16 chains in both domains | every bit | pass on the final netlist | `make scan-sim` |
| four-state simulation after reset | no unknown control output | pass | `make fourstate` |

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
| doc/release_1.0.rst | release 1.0: contents, sign-off state, hand-off views, listed misses |
| doc/integration.rst | pins, clocks by corner, port budgets, resets, clock ratio, scan, power, keep-outs, what was not checked |
| doc/interface.rst | ports, formats, arithmetic, tile sequence, ring, registers, resets |
| doc/plan.rst | units, signals between them, pipelines, memories, clocks, floorplan, budgets, RTL freeze |
| doc/design_review.rst | review findings, fixes and the test or run that covers each |
| doc/verification.rst | reference model, case files and the bench's runs |
| runs/ | the run table and records of the runs that decided something |

## Tools

The machine provides OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with read_slang, Verilator, Icarus Verilog, KLayout and the ASAP7 platform.
The `signoff` command is required: it is the block's sign-off, and only
`SIGNOFF PASS` from it is signed off. Python 3 with numpy runs the model, and
pytest runs its unit tests (`.ci/run` installs it).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests and case check, `signoff run --only lock,design,bench,mutants,coverage`, the buffer hand-over check on every bench run, the workload at `PIPES` = 16, the reset handshake testbench at both ends of the clock ratio range, the flow through global placement, the floorplan check on the placed design, and `signoff run --early` on it |
| `make signoff` | the flow to GDS, then the whole `signoff run` and every own script below, with a count of passed and failed steps (about three hours on 8 threads, two of them to GDS); `SIGNOFF_RECORD=--record` makes the sign-off run write runs/signoff.csv |
| `make gds` | synthesis, floorplan, taps, power grid, scan, placement with high-fanout trees, clock tree, global routing, clock trunk routing, detailed routing, ECO, fill, final views and GDS |
| `make check-rules` | the manufacturability rule check on the routed database (`check-rules-bad` plants one violation of each rule and must see all three) |
| `make check-clock` | clock insertion delay at SS to every sink and the SLVT share (`check-clock-bad` must fail on a weakened root and extra SLVT) |
| `make handoff check-views` | every hand-off view in `build/flow/handoff` and their check (`check-views-bad` must fail on planted faults) |
| `make compare-timing` | the worst paths of each mode timed as the flow does and as sign-off does, against a sign-off run's figures, failing beyond 2 ps (`compare-timing-bad` must fail on a changed budget) |
| `make bench-order` | every bench run with the buffer hand-over check bound in (no pipe access to a buffer with resolve reads or history loads unserved); in CI |
| `make clock_trunks` | the clock trunk nets routed on M6 and M7 ahead of the signals |
| `make eco` | the ECO stage on the routed database, in the chain to GDS: threshold voltage and drive swaps that keep every cell's layout (runs/eco_stage.rst) |
| `make clock-corners` | register and bank macro clock arrivals at SS, TT and FF, one corner a session, for doc/integration.rst |
| `make power-ss` | sign-off's power check on the routed block with the corner moved to SS (signoff/timewarp_ss.toml), for doc/integration.rst |
| `make sim-ratio` | the two reset controllers alone at both ends of the clock ratio range and past each end, where the handshake check must fail; in CI |
| `make scan-sim` | shifts patterns through all 16 scan chains of the final netlist, both clock domains (`scan-sim-cut` must fail on a cut chain) |
| `make fourstate` | the four-state Icarus simulation of the synthesized netlist: no control output unknown after reset (`fourstate-cut` must fail on a cut reset) |
| `make check-floorplan` | outline, utilization, macros, pins, layers, reserved tracks and scan flops of the placed design |
| `make cases` | regenerates tests/cases from the model |

`build/` holds every result and is not committed. Link it to a folder
outside the checkout to keep results between checkouts. The SDC limits no
clock-path slew with `set_max_transition -clock_path`, so there is no own
clock-slew script; sign-off's clocks check measures clock-pin slew at TT.

## Closed and open items

Closed on flow run 10: setup and hold in both modes at every corner, signal
slew and capacitance, extraction of every net, clock-pin slew and port
skew, the router's checker at zero (the M6 corner spacing marker of run 9
was between two pieces of one trunk net, and the trunk search now keeps one
net's pieces apart), the bank macro clock lead of all 16 macros (a feed
buffer ahead of the tap for the macros that one tap cannot reach in time),
the kit's DRC deck, LVS, IR drop, the manufacturability rules at zero (no
clock trunk shape below M6), the ECO stage in the chain to GDS, the
hand-off views and their read-back, and runs/signoff.csv.

Open, each with its row in `signoff/pending` (rows that sign-off does not
judge):

- The ECO stage repairs only by swaps that keep a cell's layout. Its buffer
  and hold-buffer repair with incremental rerouting broke down in the
  detailed router's first iteration and was taken out (runs/eco_stage.rst).
- The size is 1.8 times the first estimate; the plan carries the breakdown
  by unit.
- Five mutants survive with no effect that the specification lets the bench
  see (tb/README.rst).
