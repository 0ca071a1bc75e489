# Flow timing against sign-off's on one routed database, included by the top
# Makefile after flow/flow.mk. Run with -j 2 to time two sessions at once.

# The including Makefile keeps its own default goal.
timing_default_goal := $(.DEFAULT_GOAL)

.PHONY: compare-timing compare-timing-bad compare-timing-force

PLATFORM_COPY ?= build/flow/platform
FLOW_BUILD ?= build/flow
FLOW_SDC ?= constraints/flow.sdc
OPENROAD ?= openroad

COMPARE_THREADS := 2
COMPARE_TOLERANCE := 2.0
COMPARE_ODB ?= $(FLOW_BUILD)/final.odb
COMPARE_SPEF ?= $(FLOW_BUILD)/final.spef
COMPARE_SIGNOFF ?= build/signoff/full
COMPARE_OUT ?= build/timing_compare

# Flow corners and the sign-off corners that they stand for
COMPARE_FLOW_CORNERS := slow fast
COMPARE_CORNER_slow := SS
COMPARE_CORNER_fast := FF

# Modes, their SDC and the checks compared
# The flow times setup at the functional period only, so shift setup at
# 100 MHz has no flow figure to compare.
COMPARE_MODE_NAMES := func shift
COMPARE_SDC_func := constraints/func.sdc
COMPARE_SDC_shift := constraints/shift.sdc
COMPARE_CHECKS_func := setup,hold
COMPARE_CHECKS_shift := hold

compare_modes := $(foreach mode,$(COMPARE_MODE_NAMES),$(mode) $(COMPARE_SDC_$(mode)) $(COMPARE_CHECKS_$(mode)))
compare_corners := $(foreach corner,$(COMPARE_FLOW_CORNERS),$(corner) $(COMPARE_CORNER_$(corner)))

# Arguments: output folder, flow SDC, step, log
compare_step = mkdir -p $(1) && \
	FLOW_PLATFORM=$(PLATFORM_COPY) FLOW_BUILD=$(1) FLOW_SDC=$(2) NUM_CORES=$(COMPARE_THREADS) \
	COMPARE_ODB=$(COMPARE_ODB) COMPARE_SPEF=$(COMPARE_SPEF) COMPARE_SIGNOFF=$(COMPARE_SIGNOFF) \
	COMPARE_MODE_DIR=$(COMPARE_OUT) COMPARE_MODES="$(compare_modes)" COMPARE_CORNERS="$(compare_corners)" \
	COMPARE_TOLERANCE=$(COMPARE_TOLERANCE) COMPARE_STEP="$(3)" \
	$(OPENROAD) -exit -no_init -no_splash -threads $(COMPARE_THREADS) flow/compare_timing.tcl >$(4) 2>&1

# Sessions
# Every marker is made again on each run, since the database, the SPEF and
# the constraints all come from outside this fragment.
compare-timing-force:

$(COMPARE_OUT)/flow.done: compare-timing-force
	$(call compare_step,$(COMPARE_OUT),$(FLOW_SDC),flow,$(COMPARE_OUT)/flow.log) || { tail -n 20 $(COMPARE_OUT)/flow.log; exit 1; }
	touch $@

# Arguments: mode, corner
define compare_mode_session
$(COMPARE_OUT)/mode_$(1)_$(2).done: compare-timing-force
	$$(call compare_step,$(COMPARE_OUT),$(FLOW_SDC),mode $(1) $(COMPARE_SDC_$(1)) $(2),$(COMPARE_OUT)/mode_$(1)_$(2).log) || \
		{ tail -n 20 $(COMPARE_OUT)/mode_$(1)_$(2).log; exit 1; }
	touch $$@
endef
$(foreach mode,$(COMPARE_MODE_NAMES),$(foreach corner,$(COMPARE_FLOW_CORNERS),$(eval $(call compare_mode_session,$(mode),$(corner)))))

compare_mode_markers := $(foreach mode,$(COMPARE_MODE_NAMES),$(foreach corner,$(COMPARE_FLOW_CORNERS),$(COMPARE_OUT)/mode_$(mode)_$(corner).done))

compare-timing: $(COMPARE_OUT)/flow.done $(compare_mode_markers)
	$(call compare_step,$(COMPARE_OUT),$(FLOW_SDC),compare,$(COMPARE_OUT)/compare.rpt) || { cat $(COMPARE_OUT)/compare.rpt; exit 1; }
	cat $(COMPARE_OUT)/compare.rpt

# Bad input
# A copy of the flow SDC that gives the rendered pixel inputs 900 ps in
# place of their 400 ps budget. The flow view is timed again with it, and
# the comparison must fail on those paths with its own verdict.
COMPARE_BAD := $(COMPARE_OUT)/bad
compare_constraints := $(abspath $(dir $(FLOW_SDC)))

$(COMPARE_BAD)/flow.sdc: $(FLOW_SDC) compare-timing-force
	mkdir -p $(@D)
	sed -e 's/^set pix_budget 400$$/set pix_budget 900/' \
		-e 's|\[file dirname \[info script\]\]|$(compare_constraints)|' $< >$@
	grep -q '^set pix_budget 900$$' $@
	grep -q '^source .*$(compare_constraints)' $@

$(COMPARE_BAD)/flow.done: $(COMPARE_BAD)/flow.sdc
	$(call compare_step,$(COMPARE_BAD),$<,flow,$(COMPARE_BAD)/flow.log) || { tail -n 20 $(COMPARE_BAD)/flow.log; exit 1; }
	touch $@

# It reuses the mode views of the last compare-timing run.
# A second bad input asks the flow's two-corner reference for 0.01 ps at
# the corner that its shift does not meet (against 2 ps), which no register
# of the layout gives for at least one clock, so the flow view must stop
# while it reads the SDC.
COMPARE_BAD_LIMIT := $(COMPARE_OUT)/bad_limit
compare-timing-bad: $(COMPARE_BAD)/flow.done
	if $(call compare_step,$(COMPARE_BAD),$(COMPARE_BAD)/flow.sdc,compare,$(COMPARE_BAD)/compare.rpt); then \
		cat $(COMPARE_BAD)/compare.rpt; echo "compare-timing-bad: the comparison passed a bad input"; exit 1; fi
	cat $(COMPARE_BAD)/compare.rpt
	grep -q 'from s_pix_.* MISS$$' $(COMPARE_BAD)/compare.rpt
	grep -q '^[0-9]* paths compared, [1-9][0-9]* differ' $(COMPARE_BAD)/compare.rpt
	@echo "compare-timing-bad: the rendered pixel paths fail on the bad input"
	if (export COMPARE_REFERENCE_LIMIT=1e-14; $(call compare_step,$(COMPARE_BAD_LIMIT),$(FLOW_SDC),flow,$(COMPARE_BAD_LIMIT)/flow.log)); then \
		echo "compare-timing-bad: the flow view read the SDC with a reference limit of 0.01 ps"; exit 1; fi
	grep -E 'port_reference: no clk_(core|ring) register within 0.01 ps' $(COMPARE_BAD_LIMIT)/flow.log
	@echo "compare-timing-bad: the flow view stops on the reference limit"

.DEFAULT_GOAL := $(timing_default_goal)
