# Hand-off folder of the routed block, included by the top Makefile after
# flow/views.mk and flow/rules.mk, whose views and report it collects.

handoff_default_goal := $(.DEFAULT_GOAL)

HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
HANDOFF_LOGS ?= $(HANDOFF_DIR)_logs
HANDOFF_DB ?= $(VIEWS_DB)
HANDOFF_SPEF ?= $(VIEWS_SPEF)
HANDOFF_GDS ?= $(FLOW_BUILD)/final.gds
HANDOFF_RULES ?= $(RULES_REPORT)
HANDOFF_THREADS := 2

HANDOFF_MODES := func shift
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/timewarp_$(mode)_$(corner).sdc))
HANDOFF_NETLISTS := $(HANDOFF_DIR)/timewarp.v $(HANDOFF_DIR)/timewarp_physical.v
HANDOFF_FILES := $(HANDOFF_DIR)/timewarp.gds $(HANDOFF_NETLISTS) $(HANDOFF_SDCS) $(HANDOFF_DIR)/timewarp.spef \
	$(HANDOFF_DIR)/timewarp.lef $(addprefix $(HANDOFF_DIR)/,$(notdir $(VIEW_LIBS))) $(HANDOFF_DIR)/check_rules.rpt

.PHONY: handoff

handoff: $(HANDOFF_DIR)/MANIFEST.txt

# Copies of the flow's results
$(HANDOFF_DIR)/timewarp.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/timewarp.spef: $(HANDOFF_SPEF)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/timewarp.lef: $(VIEW_LEF)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/timewarp_%.lib: $(VIEWS_DIR)/timewarp_%.lib
	mkdir -p $(@D)
	cp $< $@

# The rule check report is run on its own (make check-rules), since it exits
# 1 on a violation. Here it must be newer than the database and end on its
# verdict, and it is copied whatever that verdict is.
$(HANDOFF_DIR)/check_rules.rpt: $(HANDOFF_RULES) $(HANDOFF_DB)
	test $(HANDOFF_RULES) -nt $(HANDOFF_DB) || { echo "$(HANDOFF_RULES) is older than $(HANDOFF_DB): run make check-rules"; exit 1; }
	tail -n 1 $(HANDOFF_RULES) | grep -E '^RULES (PASS|FAIL)$$'
	mkdir -p $(@D)
	cp $(HANDOFF_RULES) $@

# Netlists
$(HANDOFF_NETLISTS) &: flow/handoff_netlist.tcl $(HANDOFF_DB)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) -exit -no_init -no_splash \
		-threads $(HANDOFF_THREADS) -log $(HANDOFF_LOGS)/netlist.log flow/handoff_netlist.tcl >/dev/null \
		|| { tail -n 20 $(HANDOFF_LOGS)/netlist.log; exit 1; }

# Constraints, one session for each mode and corner
handoff_sdc_env = VIEW=$(2) VIEW_MODE=$(1) VIEW_SDC=$(dir $(VIEWS_SDC))$(1).sdc VIEW_DIR=$(HANDOFF_DIR) \
	VIEW_LOGS=$(HANDOFF_LOGS) FLOW_PLATFORM=$(PLATFORM_COPY) VIEW_DB=$(HANDOFF_DB) VIEW_SPEF=$(HANDOFF_SPEF)
define handoff_sdc
$(HANDOFF_DIR)/timewarp_$(1)_$(2).sdc: flow/views.tcl $(HANDOFF_DB) $(HANDOFF_SPEF) $(VIEW_SDC_FILES) $(dir $(VIEWS_SDC))$(1).sdc
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_sdc_env,$(1),$(2)) $(OPENROAD) -exit -no_init -no_splash -threads $(HANDOFF_THREADS) \
		-log $(HANDOFF_LOGS)/sdc_$(1)_$(2).log flow/views.tcl >/dev/null \
		|| { tail -n 20 $(HANDOFF_LOGS)/sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# Manifest
# It is written on every run, since the commit can change without a view.
# The sign-off run's report tells whether that run rewrote runs/signoff.csv.
$(HANDOFF_DIR)/MANIFEST.txt: FORCE flow/handoff_manifest.py $(HANDOFF_FILES)
	$(PYTHON) flow/handoff_manifest.py $(HANDOFF_DIR) --database $(HANDOFF_DB) --rules $(PLATFORM_COPY)/rules.tcl \
		--modes $(HANDOFF_MODES) --corners $(VIEW_CORNERS) --signoff-report $(SIGNOFF_OUT)/report.json
	cat $@

.DEFAULT_GOAL := $(handoff_default_goal)
