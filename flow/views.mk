# Abstract and timing views of the routed block, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
PLATFORM_COPY ?= $(FLOW_BUILD)/platform
DESIGN_JSON ?= design.json
OPENROAD ?= openroad
PYTHON ?= python3

VIEWS_DB ?= $(FLOW_BUILD)/final.odb
VIEWS_SPEF ?= $(FLOW_BUILD)/final.spef
VIEWS_SDC ?= constraints/func.sdc
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_BAD_DIR ?= build/views_bad
VIEWS_THREADS := 2

# Typical is written only where the kit has its TT libraries. The stock kit
# is asked, since the platform copy may not exist yet when make starts.
VIEW_CORNERS := slow fast $(if $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_TT_*),typical)
VIEW_LEF := $(VIEWS_DIR)/timewarp.lef
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/timewarp_$(corner).lib)
VIEW_SDC_FILES := $(VIEWS_SDC) $(wildcard $(dir $(VIEWS_SDC))*.tcl)

# The functional constraints hold scan_en low, so it has no arc in these views.
VIEWS_HELD := scan_en

.PHONY: views check-views check-views-bad check-unconstrained check-unconstrained-bad

views: $(VIEW_LEF) $(VIEW_LIBS)

view_env = VIEW=$(1) FLOW_PLATFORM=$(PLATFORM_COPY) VIEW_DIR=$(VIEWS_DIR) \
	VIEW_DB=$(VIEWS_DB) VIEW_SPEF=$(VIEWS_SPEF) VIEW_SDC=$(VIEWS_SDC)
run_view = mkdir -p $(VIEWS_DIR)/logs && $(call view_env,$(1)) $(OPENROAD) -exit -no_init -no_splash \
	-threads $(VIEWS_THREADS) -log $(VIEWS_DIR)/logs/$(1).log flow/views.tcl >/dev/null \
	|| { tail -n 20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }

$(VIEW_LEF): flow/views.tcl $(VIEWS_DB)
	$(call run_view,abstract)

$(VIEWS_DIR)/timewarp_%.lib: flow/views.tcl $(VIEWS_DB) $(VIEWS_SPEF) $(VIEW_SDC_FILES)
	$(call run_view,$*)

# Read-back of the hand-off folder
# The check builds nothing. It holds the abstract, timing views and
# netlists to the database, the GDS to the abstract and netlist, and reads
# each SDC in OpenSTA with the hand-off netlist and SPEF alone. Every part
# runs, and the check fails at the end if one of them failed.
CHECK_VIEWS_DIR ?= $(HANDOFF_DIR)
CHECK_VIEWS_LOGS ?= $(CHECK_VIEWS_DIR)_check
check_views_py = $(OPENROAD) -exit -no_init -no_splash -python flow/check_views.py \
	$(VIEWS_DB) $(PLATFORM_COPY)/rules.tcl $(DESIGN_JSON) $(1)/timewarp.lef \
	$(foreach corner,$(VIEW_CORNERS),$(1)/timewarp_$(corner).lib) --held $(VIEWS_HELD) \
	--netlist $(1)/timewarp.v --physical-netlist $(1)/timewarp_physical.v
check_views_gds = $(PYTHON_EXE) flow/handoff_check_gds.py $(1)/timewarp.gds $(1)/timewarp.lef \
	$(1)/timewarp_physical.v --empty $(GDS_EMPTY)
check_views_sdc = corner=$${sdc\#\#*_}; corner=$${corner%.sdc}; \
	CHECK_CORNER=$$corner CHECK_SDC=$(1)/$$sdc CHECK_NETLIST=$(1)/timewarp.v CHECK_SPEF=$(1)/timewarp.spef \
	CHECK_LOGS=$(2) FLOW_PLATFORM=$(PLATFORM_COPY) $(OPENROAD) -exit -no_init -no_splash -threads $(VIEWS_THREADS) \
	-log $(2)/$${sdc%.sdc}.log flow/handoff_check_sdc.tcl >/dev/null; status=$$?; \
	grep -E '^(PASS|FAIL) |passed, .* failed|at [A-Z]+: setup' $(2)/$${sdc%.sdc}.log || tail -n 5 $(2)/$${sdc%.sdc}.log; \
	test $$status -eq 0
check_views = mkdir -p $(2); failed=0; \
	$(call check_views_py,$(1)) || failed=1; \
	$(call check_views_gds,$(1)) || failed=1; \
	for sdc in $(3); do { $(call check_views_sdc,$(1),$(2)); } || failed=1; done; \
	test $$failed -eq 0

# Registers behind the clock gates
# With the kit's gate model the shift SDC leaves every register behind a
# held gate unconstrained in OpenSTA. The step counts the gates, their flops
# and the unconstrained endpoints, fails on an endpoint that no held gate
# explains, and compares the counts with those of the integration notes.
UNCONSTRAINED_CORNER ?= slow
UNCONSTRAINED_REPORT ?= $(CHECK_VIEWS_LOGS)/unconstrained_shift_$(UNCONSTRAINED_CORNER).rpt
UNCONSTRAINED_EXPECTED ?= gates_held 77 flops_behind_gates 14396 unconstrained_endpoints 22970
unconstrained_sections := clock_gates gates_held flops flops_behind_gates other_gate_loads unconstrained_endpoints \
	endpoints_on_gated_flops endpoints_after_gated_flops endpoints_at_outputs unexplained_endpoints

# Arguments: hand-off folder, report, expected figures
check_unconstrained = mkdir -p $(dir $(2)) && rm -f $(2) && \
	FLOW_PLATFORM=$(PLATFORM_COPY) UNCONSTRAINED_CORNER=$(UNCONSTRAINED_CORNER) \
	UNCONSTRAINED_SDC=$(1)/timewarp_shift_$(UNCONSTRAINED_CORNER).sdc UNCONSTRAINED_NETLIST=$(1)/timewarp.v \
	UNCONSTRAINED_SPEF=$(1)/timewarp.spef UNCONSTRAINED_REPORT=$(2) UNCONSTRAINED_EXPECTED="$(3)" \
	$(OPENROAD) -exit -no_init -no_splash -threads $(VIEWS_THREADS) -log $(basename $(2)).log \
	flow/count_unconstrained.tcl >/dev/null; status=$$?; \
	if [ -f $(2) ]; then cat $(2); else tail -n 20 $(basename $(2)).log; status=1; fi; \
	for section in $(unconstrained_sections); do \
		grep -q "^$$section " $(2) 2>/dev/null || { echo "$(2): no $$section line"; status=1; }; done; \
	set -- $(3); while [ $$\# -ge 2 ]; do \
		grep -q "^expected $$1 $$2 " $(2) 2>/dev/null || { echo "$(2): no comparison of $$1"; status=1; }; shift 2; done; \
	test $$status -eq 0 && test "$$(tail -n 1 $(2))" = "UNCONSTRAINED PASS"

check-views:
	@status=0; { $(call check_views,$(CHECK_VIEWS_DIR),$(CHECK_VIEWS_LOGS),$(notdir $(HANDOFF_SDCS))); } || status=1; \
		( $(call check_unconstrained,$(CHECK_VIEWS_DIR),$(UNCONSTRAINED_REPORT),$(UNCONSTRAINED_EXPECTED)) ) || status=1; \
		test $$status -eq 0

check-unconstrained:
	@$(call check_unconstrained,$(CHECK_VIEWS_DIR),$(UNCONSTRAINED_REPORT),$(UNCONSTRAINED_EXPECTED))

# The same step with no unconstrained endpoint stated must end on its own
# verdict, failing on that comparison.
UNCONSTRAINED_BAD_REPORT ?= $(VIEWS_BAD_DIR)_unconstrained/unconstrained_shift_$(UNCONSTRAINED_CORNER).rpt
check-unconstrained-bad:
	@if ( $(call check_unconstrained,$(CHECK_VIEWS_DIR),$(UNCONSTRAINED_BAD_REPORT),unconstrained_endpoints 0) ); then \
		echo "check-unconstrained-bad: the step passed a count that differs from the stated one"; exit 1; fi; \
		grep -q '^expected unconstrained_endpoints 0 [0-9]* FAIL$$' $(UNCONSTRAINED_BAD_REPORT) && \
		test "$$(tail -n 1 $(UNCONSTRAINED_BAD_REPORT))" = "UNCONSTRAINED FAIL" && \
		echo "check-unconstrained-bad: the step fails on the differing count"

# The check must fail on a copy of the folder with a fast view that lacks
# one output port, an abstract with M7 over a reserved track and one strip
# of the block's own tracks open, a physical netlist without one filler
# that the GDS holds, and constraints that source the sign-off tool's SDC
# script and name a port that does not exist.
VIEWS_BAD_LIB = timewarp_fast.lib
VIEWS_BAD_SDC = $(notdir $(firstword $(HANDOFF_SDCS)))
VIEWS_BAD_EXPECTED = '^FAIL $(VIEWS_BAD_LIB) every signal port is a pin: .*missing m_warp_tvalid' \
	'^FAIL timewarp.lef reserved M7 tracks open: .*blocked at x = 0.016' \
	'^FAIL timewarp.lef other M7 tracks obstructed: .*open at x' \
	'^FAIL timewarp_physical.v every instance: ' \
	'^FAIL timewarp.gds cell instances as in timewarp_physical.v: .*counts differ for FILLER' \
	'^FAIL $(VIEWS_BAD_SDC) stands alone: source /opt/signoff/sdc.tcl' \
	'^FAIL $(VIEWS_BAD_SDC) reads without a warning: .*s_pix_tdata_spare'

check-views-bad:
	$(PYTHON) flow/handoff_bad.py $(CHECK_VIEWS_DIR) $(VIEWS_BAD_DIR) --lib $(VIEWS_BAD_LIB) --sdc $(VIEWS_BAD_SDC)
	@{ $(call check_views,$(VIEWS_BAD_DIR),$(VIEWS_BAD_DIR)_check,$(VIEWS_BAD_SDC)); } >$(VIEWS_BAD_DIR)_check.log 2>&1; \
		status=$$?; cat $(VIEWS_BAD_DIR)_check.log; \
		if [ $$status -eq 0 ]; then echo "check-views-bad: the check passed the planted faults"; exit 1; fi; \
		for expected in $(VIEWS_BAD_EXPECTED); do \
			grep -q -E "$$expected" $(VIEWS_BAD_DIR)_check.log || { echo "check-views-bad: no line $$expected"; exit 1; }; \
		done; \
		echo "check-views-bad: the check fails on every planted fault"
