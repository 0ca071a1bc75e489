# Metal-only trial on the final database of release 1.2, included by the top
# Makefile after eco/spares/spares.mk

metal_default_goal := $(.DEFAULT_GOAL)

METAL_BUILD := build/metal
METAL_SRC := $(METAL_BUILD)/src
METAL_SYNTH := $(METAL_BUILD)/synth
METAL_FLOW := $(METAL_BUILD)/flow
METAL_STAMPS := $(METAL_BUILD)/stamps
METAL_LOGS := $(METAL_FLOW)/logs
METAL_CONFIG := signoff/timewarp_metal.toml
METAL_START := $(SPARES_FLOW)/final.odb
METAL_BIT := 0

.PHONY: metal-signoff metal-timing metal-synth metal-change metal-gds metal-signoff-run metal-check-rules

# Synthesis of the trial's RTL with the settings of release 1.0
$(METAL_STAMPS)/synth.sha: FORCE $(METAL_SRC)/design.json $(PLATFORM_COPY)/rules.tcl
	@STAMP_SETTINGS="$(SYNTH_DONT_USE)" $(call stamp,$@,$(METAL_STAMPS)/src.sha flow/config.mk $(SDC_FILES) \
		$(STOCK_PLATFORM)/config.mk)
$(METAL_SYNTH)/1_synth.v: $(METAL_STAMPS)/synth.sha
	$(call synth_copy,$(METAL_SRC),$(METAL_SYNTH))
metal-synth: $(METAL_SYNTH)/1_synth.v

# The change, routed, with the final views
$(METAL_STAMPS)/change.sha: FORCE $(METAL_START)
	@STAMP_SETTINGS="$(METAL_BIT)" $(call stamp,$@,eco/metal/revision.tcl flow/clock_trunks.tcl flow/load.tcl \
		$(PLATFORM_COPY)/rules.tcl $(METAL_START))
$(METAL_FLOW)/final.odb: $(METAL_STAMPS)/change.sha
	mkdir -p $(METAL_LOGS)
	FLOW_PLATFORM=$(PLATFORM_COPY) FLOW_BUILD=$(METAL_FLOW) FLOW_SDC=$(FLOW_SDC) NUM_CORES=$(NUM_CORES) \
		METAL_START=$(METAL_START) METAL_BIT=$(METAL_BIT) \
		$(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES) -log $(METAL_LOGS)/revision.log \
		eco/metal/revision.tcl >/dev/null 2>&1 || { tail -n 30 $(METAL_LOGS)/revision.log; exit 1; }
	cat $(METAL_FLOW)/reports/metal_summary.rpt
$(METAL_FLOW)/final.def $(METAL_FLOW)/final.v: $(METAL_FLOW)/final.odb
	test -s $@
metal-change: $(METAL_FLOW)/final.odb

$(METAL_STAMPS)/gds.sha: FORCE $(METAL_FLOW)/final.def
	@$(call stamp,$@,flow/gds.py $(METAL_FLOW)/final.def $(PLATFORM_COPY)/KLayout/asap7.lyt $(GDS_LEFS) $(GDS_CELLS))
$(METAL_FLOW)/final.gds: $(METAL_STAMPS)/gds.sha
	$(PYTHON_EXE) flow/gds.py $(METAL_FLOW)/final.def $@ timewarp $(PLATFORM_COPY)/KLayout/asap7.lyt \
		--lef $(GDS_LEFS) --gds $(GDS_CELLS) --empty '$(GDS_EMPTY)' >$(METAL_LOGS)/gds.log 2>&1 \
		|| { cat $(METAL_LOGS)/gds.log; exit 1; }
	tail -1 $(METAL_LOGS)/gds.log
metal-gds: $(METAL_FLOW)/final.gds

# Sign-off of the trial
# The trial's figures are recorded in runs/signoff.csv beside the releases'.
METAL_SIGNOFF_OUT ?= build/signoff/metal_full
METAL_SIGNOFF_RECORD ?= --record
metal-signoff-run: $(METAL_FLOW)/final.gds $(METAL_SYNTH)/1_synth.v $(METAL_SRC)/design.json $(METAL_START)
	mkdir -p $(dir $(METAL_SIGNOFF_OUT))
	$(SIGNOFF) run $(METAL_CONFIG) -j 8 $(METAL_SIGNOFF_RECORD) --out $(METAL_SIGNOFF_OUT) | tee $(METAL_SIGNOFF_OUT).log
	tail -1 $(METAL_SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS'

# Rule check of the changed layout
metal-check-rules: $(METAL_FLOW)/final.odb
	$(ECO_STEP) check-rules RULES_DB=$(METAL_FLOW)/final.odb RULES_REPORT=$(METAL_FLOW)/reports/check_rules.rpt \
		RULES_BUILD=$(METAL_BUILD)/rules

# Timing of the changed layout on its extracted parasitics; a metal-only
# change adds no repair cell, so this and sign-off are its only timing.
metal-timing: $(METAL_FLOW)/final.odb
	$(call extracted_timing,$(METAL_FLOW)/final.odb,$(METAL_BUILD)/timing,$(METAL_FLOW)/reports/extracted_timing.rpt) \
		|| { tail -n 20 $(METAL_BUILD)/timing/extracted_timing.log; exit 1; }
	cat $(METAL_FLOW)/reports/extracted_timing.rpt
	tail -n 1 $(METAL_FLOW)/reports/extracted_timing.rpt | grep -qx PASS

# The trial: the change with its rule check and timing, then its sign-off
metal-signoff:
	$(MAKE) --no-print-directory metal-check-rules
	$(MAKE) --no-print-directory metal-timing
	$(MAKE) --no-print-directory metal-function
	$(MAKE) --no-print-directory metal-signoff-run

.DEFAULT_GOAL := $(metal_default_goal)
