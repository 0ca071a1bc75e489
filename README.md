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

The picture is the routed block of flow run 6 (signal and clock wiring, supply
nets and the M8 and M9 mesh hidden). runs/timewarp_trunks.png shows its clock
trunk nets by layer.

**Status: not signed off.** The RTL is frozen at commit e8b0087 (doc/plan.rst,
section "RTL freeze"), with a die of 234.900 x 156.600 um (36,785 um2) at
52.02% starting utilization. `make signoff` builds the block to GDS and runs
the whole `signoff run` and the project's own scripts. On flow run 6 the
whole run gave SIGNOFF FAIL with 22 checks passed: the parasitics check fails, since 30 clock trunk
nets are only partly extracted, and drc and routing fail on spacing faults
at the hand-built trunk via stacks, while slack (1.8 ps of setup into one macro),
electrical (two pins over the slew limit) and clocks (clock-pin slew of six
pins) stay open with their rows in `signoff/pending`. Hold is met in both
modes at every corner. Of the project's own steps, the rule check (48 trunk
shapes of one net below M6) and the clock check (3 of 16 macro leads outside
their window, 56 unannotated clock pins) fail. The run record is
runs/routed_run6.rst.

## Targets and results

Figures are from flow run 6 (RTL of e8b0087, flow scripts of the commit that
adds runs/routed_run6.rst) unless a row says otherwise.

| target | limit | measured | from |
|---|---|---|---|
| sustained throughput, 64-tile head-motion workload | at least 1.8 pixels per clock | 1.8346 | sign-off goals, bench `+test=workload` |
| bench runs (12), RTL | all pass | 16 of 16 items | sign-off bench |
| buffer hand-over check on every bench run | no violation | 12 of 12 runs pass | `make bench-order` |
| bench on the synthesized and final netlists | all pass | 24 of 24 items | sign-off gatesim |
| line and branch coverage | 90% | met (99.8% of lines, 99.4% of branches on run 5) | sign-off coverage (in CI) |
| mutants | 26 of 30, 14 of 20 | met, survivors explained in tb/README.rst | sign-off mutants |
| equivalence, RTL match, crossings, structure | pass | pass | sign-off |
| setup at SS, 5% OCV, 30 ps uncertainty | slack at least 0 | -1.8 ps on 1 endpoint into bank 11 (func) | sign-off slack |
| hold at SS, TT and FF | slack at least 0 | met in both modes | sign-off slack |
| extracted parasitics on every loaded net | all | 30 clock trunk nets partly unannotated | sign-off parasitics |
| clock insertion delay at SS | at most 350 ps | 329.6 ps (clk_core), 113.1 ps (clk_ring) | `make check-clock` |
| bank macro clock lead over the register mean | 50 +/- 10 ps (doc/plan.rst) | 34.1 to 55.4 ps, 3 of 16 outside | `make check-clock` |
| clock-pin slew at TT | at most 60 ps | 66.0 ps, 6 of 15,118 pins over | sign-off clocks |
| signal slew, capacitance | Liberty limits | 2 pins over, worst 354.4 ps against 320 ps | sign-off electrical |
| SLVT share of cells | at most 28% | 12.8% | `make check-clock` |
| port budgets, drivers, loads, derates, exceptions | as the limits file | pass | sign-off sdc, constrained, exceptions |
| flow timing against sign-off's, worst paths of each mode | within 2 ps | 0 of 60 paths apart | `make compare-timing` |
| outline | 1.5:1, wide side east-west, 52% starting utilization, at most 36,786 um2 | 234.900 x 156.600 um, 36,785 um2, 52.02% | `make check-floorplan`, sign-off size |
| pin edges and counts | 132 W, 68 E, 284 N, 35 S | met | `make check-floorplan` |
| size | about 50,000 placed instances (plan corrected to about 88,000 cells), synthesized ceiling 100,000 | 87,848 synthesized; 104,236 routed instances | sign-off size, doc/plan.rst "Size by unit" |
| signal layers | M1 to M7, M8 and M9 for power | met | sign-off routing, `make check-floorplan` |
| static IR drop, 2.0 mW per macro | at most 2% per rail | pass | sign-off ir |
| DRC, LVS | no class beyond a stock block's | LVS passes; DRC and the router's checker find spacing faults at the hand-built trunk stacks (M5 to the straps 138, corner spacing 138 on M2 to M4, V6 cuts 16) | sign-off drc, routing, lvs |
| hand-off views read back | every view | 73 checks pass; the bad views fail | `make handoff check-views` |
| manufacturability rules | zero violations | clock trunks below M6 48 shapes on 1 net (run 5: 3,827 on 429), padding 0, reserved M7 tracks 0 | `make check-rules` |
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
| `make ci` | the test command: model tests and case check, `signoff run --only lock,design,bench,mutants,coverage`, the buffer hand-over check on every bench run, the workload at `PIPES` = 16, the flow through global placement, the floorplan check on the placed design, and `signoff run --early` on it |
| `make signoff` | the flow to GDS, then the whole `signoff run` and every own script below, with a count of passed and failed steps (about two and a half hours on 8 threads) |
| `make gds` | synthesis, floorplan, taps, power grid, scan, placement with high-fanout trees, clock tree, global routing, clock trunk routing, detailed routing, fill, final views and GDS |
| `make check-rules` | the manufacturability rule check on the routed database (`check-rules-bad` plants one violation of each rule and must see all three) |
| `make check-clock` | clock insertion delay at SS to every sink and the SLVT share (`check-clock-bad` must fail on a weakened root and extra SLVT) |
| `make handoff check-views` | every hand-off view in `build/flow/handoff` and their check (`check-views-bad` must fail on planted faults) |
| `make compare-timing` | the worst paths of each mode timed as the flow does and as sign-off does, against a sign-off run's figures, failing beyond 2 ps (`compare-timing-bad` must fail on a changed budget) |
| `make bench-order` | every bench run with the buffer hand-over check bound in (no pipe access to a buffer with resolve reads or history loads unserved); in CI |
| `make clock_trunks` | the clock trunk nets routed on M6 and M7 ahead of the signals |
| `make eco` | the ECO stage on the routed database; not yet in the chain to GDS (runs/eco_stage.rst) |
| `make scan-sim` | shifts patterns through all 16 scan chains of the final netlist, both clock domains (`scan-sim-cut` must fail on a cut chain) |
| `make fourstate` | the four-state Icarus simulation of the synthesized netlist: no control output unknown after reset (`fourstate-cut` must fail on a cut reset) |
| `make check-floorplan` | outline, utilization, macros, pins, layers, reserved tracks and scan flops of the placed design |
| `make cases` | regenerates tests/cases from the model |

`build/` holds every result and is not committed. Link it to a folder
outside the checkout to keep results between checkouts. The SDC limits no
clock-path slew with `set_max_transition -clock_path`, so there is no own
clock-slew script; sign-off's clocks check measures clock-pin slew at TT.

## Open items

Every miss stands in `signoff/pending` with its figure.

- Clock trunks are routed by their own stage on M6 and M7 and held around the
  detailed router (runs/clock_trunks.rst). The wiring is written back after
  routing as separate paths, and the extractor leaves 30 trunk nets partly
  unannotated, which fails sign-off's parasitics check. Its via stacks keep
  too little room from the M5 straps (wide metal needs 72 nm) and from
  signal wire corners, and some vias of one net sit too close where a route
  joins its tree, which fails sign-off's drc and routing checks. The stage's
  search left one net to the router, whose 48 shapes below M6 fail the rule
  check.
- Setup misses by 1.8 ps into bank 11. Three macros are clocked 34 to 39 ps
  ahead of the register mean, outside the 50 +/- 10 ps window, because the
  hold repair after the tap settling moves them (doc/design_review.rst, CR-2).
- Two upper-level buffers of a high-fanout tree see 337 and 354 ps of slew
  (runs/high_fanout.rst), and six flops see up to 66 ps of clock slew at TT.
- The ECO stage (`make eco`) stops at buffer repair on run 5 and is not in
  the chain to GDS (runs/eco_stage.rst), so none of these has an ECO yet.
- Release 1.0 (a `make signoff` from a clean checkout of a release commit)
  has not been run.
- The size is 1.8 times the first estimate; the plan now carries the
  breakdown by unit.
- Five mutants survive with no effect that the specification lets the bench
  see (tb/README.rst).
- `runs/signoff.csv` is written with `--record` once a run passes.
