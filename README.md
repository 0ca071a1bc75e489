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

The picture is the routed block of flow run 10, the release 1.0 run (signal
and clock wiring, supply nets and the M8 and M9 mesh hidden).
runs/timewarp_trunks.png shows its clock trunk nets by layer, and
runs/timewarp_eco_area.png the cells and nets that the release 1.1 ECO
added, highlighted over the cells around them, and runs/timewarp_spares.png
the release 1.2 spare clusters (green) and revision cells (yellow) over the
block.

**Status: releases 1.0 and 1.1 signed off; release 1.2 built and checked
but not signed off** (one `tool:` row, below). The RTL of
release 1.0 is frozen at commit e8b0087 (doc/plan.rst, section "RTL
freeze"), with a die of 234.900 x 156.600 um (36,785 um2) at 52.02%
starting utilization. `make signoff` builds the block to GDS and runs the
whole `signoff run` and the project's own scripts. Flow run 10
(runs/release_run.rst) is one `make signoff SIGNOFF_RECORD=--record` in a
clean checkout of commit 693034f with an empty build folder, which gave
`SIGNOFF PASS timewarp: 28 passed` with every own step passing.
doc/release_1.0.rst is its release note.

Release 1.1 stores history that arrives with age 62 or 63 with confidence
0, so that the first splat replaces it (interface specification, section
"History in"). It is an ECO on the routed database of release 1.0: the
frozen RTL and flow scripts are untouched, the RTL, model and test changes
are patches in `eco/patches` that make applies to a copy, and
`signoff/timewarp_eco.toml` signs it off with the same locked limits, a
`[frozen]` table and bounds on what the ECO may add. `make eco-signoff`
rebuilds release 1.0 where needed, applies the ECO and runs the whole
sign-off and the own steps on the ECO's database. doc/release_1.1.rst is
its release note. Flow run 11 (runs/release_run_1_1.rst) is its release
run: a clean checkout of b081a60 with an empty build folder built release
1.0 to GDS, the checkout moved to 22abb8a, whose flow stage inputs are the
same, so no 1.0 stage ran again, and `make eco-signoff
ECO_SIGNOFF_RECORD=--record` applied the ECO (two `make` commands on one
build folder, not one from an empty folder at one commit) and
gave `SIGNOFF PASS timewarp_eco: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record` with every own step passing. It added 18
cells, moved, resized and removed none, and rerouted 38 nets. `make
signoff` on the same build gave `SIGNOFF PASS timewarp: 29 passed` for
release 1.0, with every own step passing. With its rows of
runs/signoff.csv in place, `signoff run signoff/timewarp_eco.toml
--release` on that build passed 30 checks, `record` among them.

Release 1.2 adds 40 clusters of spare cells (1,040 spares, 1.00% of the
standard cells, with their tie cells) and takes the minor revision byte of
`ID` from tie cell pairs that a metal change can swap; `ID` reads
0x5457_0102. It is an ECO on the routed database of release 1.1 before
fill, in the same form: patches in `eco/spares/patches` over release 1.1's,
`signoff/timewarp_spares.toml` with a `[frozen]` table and the plan's
bounds, and `make spares-signoff` for the whole sign-off and its own steps.
doc/release_1.2.rst is its plan and release note. Flow run 12 ran the ECO on
flow run 11's build with the scripts of commit 4192abb
(runs/release_run_1_2.rst). Sign-off passes every check but `frozen`,
whose `clock_tree` item counts the 120 spare registers, clock pins tied, as
members of the clock tree; a smallest case of one spare register fails the
same way, so the item is open with a `tool:` row and `make
spares-check-clock-tree` stands in for it. The verdict is SIGNOFF OPEN, so
release 1.2 is not signed off. A metal-only trial on its final database
sets the revision to 0x5457_0103 by moving one net to the other cell of a
tie pair: base layers kept, one net rerouted, timing unchanged, and
SIGNOFF OPEN, since the cell count of the goals takes the two tie cells
as one added and one removed (two `tool:` rows). Flow run 13
(runs/release_run_1_2_clean.rst) is the release run: one `make release-1.2`
in a clean clone of commit 77e272f with an empty build folder, 4 hours 36
minutes. It rebuilt releases 1.0 and 1.1 and applied the 1.2 ECO, and its
layouts equal those of flow runs 11 and 12 (GDS apart from dates, DEF);
every sign-off figure of the five reports equals the earlier runs'. Release
1.0: `make signoff` gave `SIGNOFF PASS timewarp: 28 passed` with 22 of 22
steps; release 1.1: `--release` gave `SIGNOFF PASS timewarp_eco: 29
passed`, its recorded figures 16 of 16 equal; release 1.2: SIGNOFF OPEN
(28 passed, open: `frozen`) with every own step passing, and its
`--release` run fails on the same item alone, `record` passing 16 of 16;
the trial SIGNOFF OPEN on its goals. The clone had no locked copy of the
limits beside it, so `lock` was not applicable there; `signoff lock` in
the working checkout passes.

## Targets and results

Release 1.0 figures are from flow run 10 at commit 693034f (RTL of e8b0087),
release 1.1 figures from flow run 11 (ECO at commit 22abb8a) and release 1.2
figures from flow run 12 (ECO at commit 4192abb on flow run 11's build),
unless a row says otherwise. Flow run 13, the release run at commit 77e272f
from an empty build folder, gave every one of them again
(runs/release_run_1_2_clean.rst, figure by figure). "The same" stands for the figure of the
release before.

| target | limit | release 1.0 | release 1.1 | release 1.2 | from |
|---|---|---|---|---|---|
| sustained throughput, 64-tile head-motion workload | at least 1.8 pixels per clock | 1.8346 | 1.8346 | 1.8346 | sign-off goals, bench `+test=workload` |
| bench runs (12), RTL | all pass | 16 of 16 items | 16 of 16 items, the stale history case played in `+test=occlusion` | 16 of 16 items, `ID` expected as 0x5457_0102 | sign-off bench |
| buffer hand-over check on every bench run | no violation | 12 of 12 runs pass | not run on the 1.1 copy | 12 of 12 runs pass (`make spares-bench-order`) | `make bench-order` (CI) |
| bench on the synthesized and final netlists | all pass | 24 of 24 items | 24 of 24 items | 24 of 24 items | sign-off gatesim |
| line and branch coverage | 90% | 99.8% of lines, 99.4% of branches | 99.8%, 99.4% | 99.8%, 99.4% | sign-off coverage |
| mutants | 85% of all, 70% of control | 28 of 30, 17 of 20, survivors explained in tb/README.rst | 28 of 30, 17 of 20, the same five survivors | 28 of 30, 17 of 20, the same five survivors | sign-off mutants |
| mutants of the lines that each ECO adds | every one caught | \- | 128 of 128 | 97 of 97 mutants of the revision value (`make spares-mutants`) | `make eco-mutants` |
| equivalence, RTL match, crossings, structure | pass | pass | pass, against the patched RTL synthesized with the 1.0 settings | pass, against the 1.2 RTL synthesized with the 1.0 settings | sign-off |
| ECO against the previous release's routed database | ports, pins, pin order, outline, clock tree and placement kept; no cell moved, resized or removed; cells added and nets rerouted within the plan's bounds (1.1: 30 and 50; 1.2: 1,189 and 340) | \- | all kept, 18 cells added, 0 moved, resized or removed, 38 nets rerouted | against the 1.1 routed database: all kept but `clock_tree`, which counts the 120 tied spare registers (tool row in signoff/pending; `make spares-check-clock-tree` finds the tree equal); 1,141 cells added, 0 moved, resized or removed, 320 nets rerouted, within 1,189 and 340 | sign-off frozen and goals |
| setup at SS, 5% OCV, 30 ps uncertainty | slack at least 0 | +6.7 ps, into bank 11's address (func) | +6.7 ps | +6.7 ps | sign-off slack |
| hold at SS, TT and FF | slack at least 0 | +10.3 ps at FF, into bank 1's write data (both modes) | +10.3 ps | +10.3 ps | sign-off slack |
| extracted parasitics on every loaded net | all | 0 of 100,254 nets short | 0 of 100,272 | 0 of 100,373 | sign-off parasitics |
| clock insertion delay at SS | at most 350 ps | 332.8 ps (clk_core), 113.0 ps (clk_ring) | 332.8 ps, 113.0 ps | 332.8 ps, 113.0 ps | `make check-clock`, `make eco-check-clock` |
| bank macro clock lead over the register mean | 50 +/- 10 ps (doc/plan.rst) | 41.5 to 58.0 ps, all 16 inside | 41.5 to 58.0 ps | 41.5 to 58.0 ps | `make check-clock`, `make eco-check-clock` |
| clock-pin slew at TT | at most 60 ps | 54.6 ps | 54.7 ps | 54.7 ps | sign-off clocks |
| port register skew at SS | at most 50 ps | 31.0 ps | 31.0 ps | 31.0 ps | sign-off clocks |
| signal slew, capacitance | Liberty limits | 0 pins over, worst 314.2 ps against 320 ps | the same | the same | sign-off electrical |
| SLVT share of cells | at most 28% | 12.9% | 12.9% | 12.7% | `make check-clock`, `make eco-check-clock` |
| scan enable settling at the shift period, SS, and its hold against the last shift edge, SS and FF | slack at least 0 | +4,358.7 ps, 15,195 of 15,195 SE pins; hold +108.0 ps at FF | +4,358.7 ps, 15,195 of 15,195; hold +108.0 ps at FF | +4,363.7 ps, 15,195 of 15,195 SE pins (the 120 tied spare SE pins apart); hold +173.4 ps at SS, +104.2 ps at FF | `make check-scan-enable`, `make eco-check-scan-enable` |
| port budgets, drivers, loads, derates, exceptions | as the limits file | pass | pass | pass | sign-off sdc, constrained, exceptions |
| flow timing against sign-off's, worst paths of each mode | within 2 ps | 0 of 60 paths apart | not run | 0 of 60 paths apart | `make compare-timing` |
| outline | 1.5:1, wide side east-west, 52% starting utilization, at most 36,786 um2 | 234.900 x 156.600 um, 36,785 um2, 52.02% | the same | the same | `make check-floorplan`, sign-off goals |
| pin edges and counts | 132 W, 68 E, 284 N, 35 S | met | met | met | `make check-floorplan`, `make eco-check-floorplan` |
| size | about 50,000 placed instances (plan corrected to about 88,000 cells), synthesized ceiling 100,000 | 87,848 synthesized; 103,730 routed instances | 87,893 synthesized; 103,748 routed instances | 87,881 synthesized; 104,937 routed instances | sign-off size, doc/plan.rst "Size by unit" |
| signal layers | M1 to M7, M8 and M9 for power | met | met | met | sign-off routing, `make check-floorplan` |
| static IR drop, 2.0 mW per macro | at most 2% per rail | 1.18% (VDD), 1.23% (VSS) | 1.18%, 1.23% | 1.18%, 1.23% | sign-off ir |
| power, workload at TT | none | 108.9 mW, 77.5 mW of it in the macros (estimate) | 108.9 mW | 108.9 mW | sign-off power |
| power, workload at SS | none | 106.0 mW, 77.5 mW of it in the macros (estimate) | not run | 106.0 mW, 77.5 mW of it in the macros (estimate) | `make power-ss` |
| DRC, LVS | no class beyond a stock block's | drc, lvs and routing pass, 0 violations of the router's checker | the same | the same | sign-off drc, lvs, routing |
| hand-off views read back | every view | 73 checks pass; the bad views fail | 73 checks pass; the bad views fail | 73 checks pass; the bad views fail | `make handoff check-views`, `make eco-handoff eco-check-views` |
| manufacturability rules | zero violations | 0 clock trunk shapes below M6, 0 padding, 0 on reserved M7 tracks | zero | zero | `make check-rules`, `make eco-check-rules` |
| scan shift, 16 chains in both domains | every bit | pass on the final netlist | pass | pass | `make scan-sim`, `make eco-scan-sim` |
| four-state simulation after reset | no unknown control output | pass | pass | pass | `make fourstate`, `make eco-fourstate` |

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
`make eco-handoff` and `make spares-handoff` write the same views of
releases 1.1 and 1.2 into `build/eco/flow/handoff/` and
`build/spares/flow/handoff/`.

## Documents

| document | contents |
|---|---|
| doc/release_1.0.rst | release 1.0: contents, sign-off state, hand-off views, listed misses |
| doc/release_1.1.rst | release 1.1: the stale history change, the ECO plan and its bounds, sign-off state, listed misses |
| doc/release_1.2.rst | release 1.2: spare cells and the metal-set revision, the ECO plan and its bounds, the metal-only trial, sign-off state, listed misses |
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
| `make ci` | the test command: model tests and case check, `signoff run --only lock,design,bench,mutants,coverage`, the same lock, design and bench checks on the release 1.1 and 1.2 copies with their model tests, the buffer hand-over check on every bench run, the workload at `PIPES` = 16, the reset handshake testbench at both ends of the clock ratio range, the flow through global placement, the floorplan check on the placed design, and `signoff run --early` on it |
| `make signoff` | release 1.0: the flow to GDS, then the whole `signoff run` and every own script below, with a count of passed and failed steps (about three hours on 8 threads, two of them to GDS); `SIGNOFF_RECORD=--record` makes the sign-off run write runs/signoff.csv |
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
| `make check-scan-enable` | times `scan_en` from its port to every SE pin of the final layout at SS and FF, against the capture edge one shift period after the last shift edge and for hold against the last shift edge (`check-scan-enable-bad` must fail on a late budget, an early change and a cut pin) |
| `make eco-signoff` | release 1.1: the 1.0 flow where its databases are missing, the ECO to GDS, the whole `signoff run signoff/timewarp_eco.toml` and every own step on the ECO's database, with a count (`ECO_SIGNOFF_RECORD=--record` writes its rows of runs/signoff.csv) |
| `make eco-src` | the release 1.1 sources: the patches of `eco/patches` applied to a copy in `build/eco/src`, cases written by the copy's model |
| `make eco-function` | the copy's model tests and `signoff run signoff/timewarp_eco.toml --only lock,design,bench`; in CI |
| `make eco-mutants` | every mutant of the lines that the RTL patch adds, each of which a bench run must catch |
| `make eco-synth` | the patched RTL synthesized with the settings of release 1.0, which equivalence compares with |
| `make eco-gds` | the ECO on `build/flow/11_eco.odb` (patch, repair, routing of the changed nets), then the 1.0 finish stage and GDS in `build/eco/flow` |
| `make eco-check-rules`, `eco-check-clock`, `eco-check-floorplan`, `eco-check-scan-enable`, `eco-scan-sim`, `eco-fourstate`, `eco-handoff`, `eco-check-views` | the own steps of release 1.0 on the ECO's database |
| `make eco-image` | the picture of the area that the ECO changed |
| `make spares-signoff` | release 1.2: releases 1.0 and 1.1 where their databases are missing, the ECO to GDS, the whole `signoff run signoff/timewarp_spares.toml` and every own step on its database, with a count (`SPARES_SIGNOFF_RECORD=--record` writes its rows of runs/signoff.csv) |
| `make release-1.2` | the release run from an empty build folder (`eco/spares/release.sh`): the 1.0, 1.1 and 1.2 layouts in one chain, with `make signoff` for 1.0, 1.1's `--release` run, `make spares-signoff` and 1.2's `--release` run against flow run 12's recorded figures beside it, then the metal-only trial |
| `make spares-src`, `spares-function`, `spares-synth` | the release 1.2 sources (patches of `eco/patches` and `eco/spares/patches`), their model tests and lock, design and bench checks (in CI), and their synthesis with the 1.0 settings |
| `make spares-gds` | the sites of the new cells (`eco/spares/place_spares.py`), the patch, the routing of the planned nets, the 1.0 finish stage and GDS in `build/spares/flow` |
| `make check-spares` | spare counts by master and cluster, every input tied in its cluster, outputs open, farthest cell from a cluster, padding, tie nets routed and off M7 (`check-spares-bad` must fail on a floating input and a missing cluster) |
| `make spares-check-clock-tree` | every clock net, tree cell and sink of release 1.2 against release 1.1, standing in for sign-off's `clock_tree` item (`-bad` must fail on a moved clock buffer) |
| `make spares-check-unclocked` | `check_setup` in both modes with the tied spare clock pins the only unclocked pins (`-bad` must fail on a cut clock pin) |
| `make spares-timing` | setup and hold at SS and FF on the extracted parasitics of the final layout (`-bad` must fail on a net without wiring) |
| `make spares-mutants`, `spares-bench-order`, `spares-image` | mutants of the revision value, the buffer hand-over check on the 1.2 copy, the picture of the clusters |
| `make spares-check-rules`, `spares-check-clock`, `spares-check-floorplan`, `spares-check-scan-enable`, `spares-scan-sim`, `spares-fourstate`, `spares-handoff`, `spares-check-views`, `spares-compare-timing`, `spares-power-ss` | the own steps of release 1.0 on the 1.2 database |
| `make metal-signoff` | the metal-only trial on the final 1.2 database (`metal-change`, its rule check, timing on extracted parasitics, function checks and `signoff run signoff/timewarp_metal.toml`) |
| `make check-unconstrained` | counts the gates, flops and endpoints that the shift hand-off SDC leaves unconstrained in OpenSTA, run inside `check-views` (`check-unconstrained-bad` must fail on a changed count) |

`build/` holds every result and is not committed. Link it to a folder
outside the checkout to keep results between checkouts. The SDC limits no
clock-path slew with `set_max_transition -clock_path`, so there is no own
clock-slew script; sign-off's clocks check measures clock-pin slew at TT.

## Closed and open items

Closed on flow run 10: setup and hold in both modes at every corner, signal
slew and capacitance, extraction of every net, clock-pin slew and port
skew, the router's checker at zero, the bank macro clock lead of all 16
macros, the kit's DRC deck, LVS, IR drop, the manufacturability rules at
zero, the ECO stage in the chain to GDS, the hand-off views and their
read-back, and runs/signoff.csv.

Closed on flow run 11: release 1.1 signed off with its `[frozen]` table and
bounds, its patched bench, the mutants of its new lines, and every own step
on its database; release 1.0 signed off again on the same rebuild. Also
closed since release 1.0:

- The scan enable tree is timed at the shift period on the final layout
  (`make check-scan-enable`), and the integration notes say which registers
  behind clock gates the hand-off shift SDC leaves unconstrained in OpenSTA,
  how sign-off times them and what the SoC's timer must do.
- The hand-off manifest names its commit clean or lists each differing path
  with its cause, and the hand-off waits for the sign-off run.
- Two rebuilds of release 1.0 part at the tool's mirroring in detailed
  placement, not at the project's scripts (runs/rebuild_repeatability.rst);
  the ECO depends on no instance name or place of one rebuild.
- The trunk stage database's M7 short markers are the router checker's
  misreading of M6 wires (runs/clock_trunks.rst).

Closed on flow run 12 (release 1.2 built, not signed off): the spare
clusters and revision field placed and routed with no start cell moved,
resized or removed and timing equal to release 1.1's; every own step on
its database, the spare check, the buffer hand-over check, the timing
comparison and the power run at SS among them (two own checks first
failed on the tied spare pins and now count them apart); the
scan_en hold side (`make check-scan-enable`, +104.2 ps at FF on 1.2); the
script that counts the registers the shift hand-off SDC leaves
unconstrained, as a step of `check-views`; the shift hand-off SDC's
reference offset stated in doc/integration.rst with its effect on each
budget; the cause of EST-0104 (runs/est0104.rst), and timing of the ECO and
the trial on extracted parasitics of the edited layout.

Closed on flow run 13: the release run of 1.2 as one `make` from a clean
checkout with an empty build folder, which rebuilt 1.0 and 1.1 on the way,
gave 1.1's `--release` run on that build (SIGNOFF PASS, recorded figures
equal), and repeated flow runs 11 and 12 layout for layout and figure for
figure; the tool rows were tried again with signoff 1.6d and fail as
before.

Open, each with its row in `signoff/pending` (rows that sign-off does not
judge):

- Release 1.2's `frozen` check counts the 120 spare registers, whose clock
  pins are tied, as added members of the clock tree (`tool:` row; the
  smallest case, one spare on release 1.1, fails the same way). `make
  spares-check-clock-tree` finds the tree of release 1.2 equal to release
  1.1's. Release 1.2 is not signed off while the row stands.

- The release 1.0 ECO stage repairs only by swaps that keep a cell's layout.
  The release 1.1 ECO routes its cells with the same router on the untouched
  routed block, which points at that stage's own extraction and guide
  widening as the cause of its breakdowns, but the 1.0 stage is frozen.
- The size is 1.8 times the first estimate; the plan carries the breakdown
  by unit.
- Five mutants survive with no effect that the specification lets the bench
  see (tb/README.rst).

Listed misses of release 1.2 (doc/release_1.2.rst): 1.2's `--release`
run fails while the `tool:` row stands (flow run 13: every other check
passes); release 1.1's own steps were not part of the release run, only its
`--release` run (`make eco-signoff` on the same build after it: SIGNOFF
PASS, every own step passing (14 of 14 in its count, the sign-off run among them)); the router moved 30 start nets beyond the planned list, one
slot clock leaf among them; the metal-only trial uses no spare cell; the
bench reaches the revision select only through `ID` reads, and
equivalence covers the rest; the spares are LVT only.

Listed misses of release 1.1 (doc/release_1.1.rst): the identification
register reads the same in both releases; the four hold cells of its repair
were placed on a placement estimate and are not needed on the extracted
layout; the buffer hand-over check, the timing comparison with sign-off and
the power run at SS ran for release 1.0 only. In flow run 11 both hand-off
manifests first listed runs/signoff.csv as an unexplained local change,
because the release 1.1 recording run had added its rows beside the release
1.0 rows. The manifest now judges only the rows that differ from the commit;
run again with it on flow run 11, the release 1.1 manifest explains the
file, and the release 1.0 manifest, whose own run did not record, still
lists it as unexplained.
