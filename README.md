# timewarp

The per-eye timewarp engine with history fill. It moves each rendered pixel
of one eye by its tile's pose offset and a depth-dependent parallax, blends it
into a persistent history held in two 32 x 32 tile buffers on 16 SRAM macros,
fills pixels that no splat reached from reprojected history, and streams out
the warped image and the new history. Two warp lanes, a 16-bank crossbar, 8
bank read-modify-write pipes (`PIPES` = 8, each serving banks b and b + 8),
resolve, a tile mover and a register-ring node, hardened as one flat block on
ASAP7 at 1.0 GHz.

![placed block](runs/timewarp_placed.png)

The picture is the placed database (macros dark, standard cells grey, power
straps green) of commit e8b0087.

**Status: not signed off.** The block is specified, modelled, written, tested
and placed at full size. Clock tree, routing, GDS and the whole sign-off run
are not done yet, so every check that needs a routed database stands open in
`signoff/pending`.

## Targets and results

Figures are from commit e8b0087 (a clean `make ci` run) unless a row says otherwise.

| target | limit | measured | from |
|---|---|---|---|
| sustained throughput, 64-tile head-motion workload | at least 1.8 pixels per clock | 1.8346 | bench `+test=workload` |
| bench runs (12) | all pass | 12 of 12 (bench 16 of 16 items) | `signoff run --only bench` |
| line and branch coverage | 90% | passed (3 of 3 items) | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 | bars met with 5 survivors, each explained in tb/README.rst | `signoff run --only mutants` |
| setup at SS, 5% OCV, 30 ps uncertainty | slack at least 0 | +23 ps after placement, ideal clocks | runs/index.rst |
| hold at SS and FF | slack at least 0 | not yet measured (no clock tree) | |
| clock insertion delay at SS | at most 350 ps | not yet measured | |
| SLVT share of cells | at most 28% | 12.3% placed (17.7% synthesized) | runs/index.rst |
| port budgets, drivers, loads, derates | as the limits file | `signoff --early` passes sdc, constrained, exceptions | CI |
| outline | 1.5:1, 52% starting utilization | 234.900 x 156.600 um, 52.02% | `flow/check_floorplan.py` |
| pin edges and counts | 132 W, 68 E, 284 N, 35 S | met | `flow/check_floorplan.py` |
| size | about 50,000 placed instances (ceiling 100,000) | 88,033 (87,864 synthesized) | runs/index.rst |
| signal layers | M1 to M7 | not yet routed | |
| static IR drop | at most 2% per rail | not yet measured | |
| manufacturability rules | zero violations | not yet routed | |

## Documents

| document | contents |
|---|---|
| doc/interface.rst | ports, formats, arithmetic, tile sequence, ring, registers, resets |
| doc/plan.rst | units, signals between them, pipelines, memories, clocks, floorplan, budgets |
| doc/design_review.rst | review findings, fixes and the test or run that covers each |
| doc/verification.rst | reference model, case files and the bench's runs |
| runs/ | records of the runs that decided something |

## Tools

The machine provides OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with read_slang, Verilator, Icarus Verilog, KLayout and the ASAP7 platform.
The `signoff` command is required: it is the block's sign-off, and only
`SIGNOFF PASS` from it is signed off. Python 3 with numpy runs the model, and
pytest runs its unit tests (`.ci/run` installs it).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests and case check, `signoff run --only lock,design,bench,mutants`, the workload at `PIPES` = 16, the flow through global placement, the floorplan check on the placed design, and `signoff run --early` on it |
| `make cases` | regenerates tests/cases from the model |
| `make place` | synthesis, floorplan, taps, power grid, scan swap and stitching, placement |
| `make -f flow/dft.mk scan-sim` | shifts a pattern through all 16 scan chains of the stitched netlist |
| `make -f flow/dft.mk fourstate` | the four-state simulation of the synthesized netlist (passes: no control output unknown after reset) |

`build/` holds every result and is not committed. Link it to a folder
outside the checkout to keep results between checkouts.

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones: the
size is 1.8 times the plan, five mutants survive with no effect the
specification lets the bench see, and the stages after placement (clock
tree, routing, GDS) are scripted in flow/route.mk but not yet part of
`make`, and the whole sign-off run has not been made. A first pass of those
stages on the placed database of commit cfb320c reached a routed database
with no router DRC markers or antenna violations and a GDS, in the build
folder only; its figures are not recorded yet.
