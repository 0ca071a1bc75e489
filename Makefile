# timewarp: top-level targets. `make ci` is the test command.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/timewarp.toml

.PHONY: ci model-test cases cases-check function sim-pipes early signoff-early

include flow/flow.mk
include flow/route.mk
include flow/eco.mk
include flow/rules.mk
include flow/deck.mk
include flow/clock.mk
include flow/views.mk
include flow/handoff.mk
include flow/timing.mk
-include flow/dft.mk
include flow/scan_enable.mk

# Reference model
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# Sign-off groups that need only the sources
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
function:
	$(SIGNOFF) run $(CONFIG) --only $(FUNCTION_CHECKS) -j 8 --out build/signoff/function

# Buffer hand-over check on every bench run
# It binds a checker inside the design, which sign-off's bench does not
# allow, so it runs from its own script.
.PHONY: bench-order
bench-order:
	tb/run_buffer_order.sh build/bench_order

# The bench at the other legal PIPES value, outside sign-off (DR-4)
OTHER_PIPES ?= 16
sim-pipes:
	tests/sim_pipes.sh $(OTHER_PIPES)

# Reset handshake inside and outside the clock ratio range, outside sign-off
.PHONY: sim-ratio
sim-ratio:
	tests/sim_ratio.sh

# Constraints and taps on the placed database
signoff-early: $(FLOW_BUILD)/7_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/7_place.odb --out build/signoff/early

ci:
	@tests/run_ci.sh

# Whole sign-off run on the routed block
# The verdict is the command's last line. SIGNOFF OPEN, with every miss in
# signoff/pending, still exits 0, so the step fails unless the run passes.
SIGNOFF_OUT ?= build/signoff/full
# A release run records its figures in runs/signoff.csv: SIGNOFF_RECORD=--record
SIGNOFF_RECORD ?=
.PHONY: signoff signoff-run
signoff-run: $(FLOW_BUILD)/final.gds
	mkdir -p $(dir $(SIGNOFF_OUT))
	$(SIGNOFF) run $(CONFIG) -j 8 $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT) | tee $(SIGNOFF_OUT).log
	tail -1 $(SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS'

signoff:
	@flow/run_signoff.sh

# Power at the slow corner, for the integration notes
# The same check as sign-off's power, with the corner moved to SS by its own
# configuration. The step fails unless the check itself passes.
POWER_SS_OUT ?= build/signoff/power_ss
.PHONY: power-ss
power-ss: $(FLOW_BUILD)/final.gds
	mkdir -p $(dir $(POWER_SS_OUT))
	$(SIGNOFF) run signoff/timewarp_ss.toml --only power -j 8 --out $(POWER_SS_OUT) | tee $(POWER_SS_OUT).log
	grep -q '^PASS  *power ' $(POWER_SS_OUT).log
