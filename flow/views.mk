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

.PHONY: views check-views check-views-bad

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

# The check reads the views in place and builds none of them.
check_views = $(OPENROAD) -exit -no_init -no_splash -python flow/check_views.py \
	$(VIEWS_DB) $(PLATFORM_COPY)/rules.tcl $(DESIGN_JSON) $(1) $(2) --held $(VIEWS_HELD)

check-views:
	$(call check_views,$(VIEW_LEF),$(VIEW_LIBS))

# The check must fail on a fast view that lacks one output port.
check-views-bad:
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR)
	cp $(VIEW_LEF) $(VIEW_LIBS) $(VIEWS_BAD_DIR)
	$(PYTHON) -c 'import re, sys; path = sys.argv[1]; text = open(path).read(); \
		cut = re.subn(r"\n\s*pin\(\"m_warp_tvalid\"\) \{.*?\n    \}\n", "\n", text, count=1, flags=re.S); \
		assert cut[1] == 1, "no m_warp_tvalid in " + path; open(path, "w").write(cut[0])' \
		$(VIEWS_BAD_DIR)/timewarp_fast.lib
	$(call check_views,$(VIEWS_BAD_DIR)/timewarp.lef,$(addprefix $(VIEWS_BAD_DIR)/,$(notdir $(VIEW_LIBS)))) \
		>$(VIEWS_BAD_DIR)/check.log 2>&1; status=$$?; cat $(VIEWS_BAD_DIR)/check.log; \
		if [ $$status -eq 0 ]; then echo "check-views passed a fast view without m_warp_tvalid"; exit 1; fi; \
		grep -q '^FAIL timewarp_fast.lib every signal port is a pin: .*missing m_warp_tvalid' $(VIEWS_BAD_DIR)/check.log
