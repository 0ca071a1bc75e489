# Release 1.1: the stale history ECO on the routed database of release 1.0,
# included by the top Makefile after the flow's fragments

eco_release_default_goal := $(.DEFAULT_GOAL)

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_FLOW := $(ECO_BUILD)/flow
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_FLOW)/logs
ECO_CONFIG := signoff/timewarp_eco.toml
# The routed database of release 1.0 before fill is the ECO's start.
ECO_START := $(FLOW_BUILD)/11_eco.odb

.PHONY: eco-src eco-function eco-mutants eco-synth eco-patch eco-repair eco-route eco-finish eco-gds eco-image \
	eco-signoff eco-signoff-run

# Patched sources
eco_src_inputs = eco/make_copy.py $(sort $(wildcard eco/patches/*.patch)) \
	$(shell git ls-files rtl sim tb tests model design.json)
$(ECO_STAMPS)/src.sha: FORCE
	@$(call stamp,$@,$(eco_src_inputs))
$(ECO_SRC)/design.json: $(ECO_STAMPS)/src.sha
	$(PYTHON) eco/make_copy.py --out $(ECO_SRC) --prefix $(ECO_SRC)
eco-src: $(ECO_SRC)/design.json

# Function checks on the patched sources: the model tests, then sign-off's
# lock, design and bench checks
ECO_FUNCTION_CHECKS ?= lock,design,bench
eco-function: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model
	$(SIGNOFF) run $(ECO_CONFIG) --only $(ECO_FUNCTION_CHECKS) -j 8 --out build/signoff/eco_function

# Mutants of the lines that the RTL patch adds, against every bench run
eco-mutants: $(ECO_SRC)/design.json
	$(PYTHON) $(ECO_SRC)/tests/stale_mutants.py --copy $(ECO_SRC) --work $(ECO_BUILD)/mutants -j 4

# Synthesis of the patched RTL with the settings of release 1.0
# The netlist is what equivalence compares the ECO's final netlist with.
$(ECO_STAMPS)/synth.sha: FORCE $(ECO_SRC)/design.json $(PLATFORM_COPY)/rules.tcl
	@STAMP_SETTINGS="$(SYNTH_DONT_USE)" $(call stamp,$@,$(ECO_STAMPS)/src.sha flow/config.mk $(SDC_FILES) \
		$(STOCK_PLATFORM)/config.mk)
$(ECO_SYNTH)/1_synth.v: $(ECO_STAMPS)/synth.sha
	rm -rf $(ECO_SYNTH)/orfs
	$(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(abspath flow/config.mk) \
		WORK_HOME=$(abspath $(ECO_SYNTH)/orfs) PLATFORM_DIR=$(abspath $(PLATFORM_COPY)) \
		VERILOG_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' \
			| tr ' ' '\n' | sed 's|^|$(CURDIR)/|' | tr '\n' ' ')" \
		SDC_FILE=$(abspath $(FLOW_SDC)) DONT_USE_CELLS="$(SYNTH_DONT_USE)" NUM_CORES=$(NUM_CORES) \
		$(abspath $(ECO_SYNTH)/orfs)/results/asap7/timewarp/base/1_2_yosys.v
	cp $(ECO_SYNTH)/orfs/results/asap7/timewarp/base/1_2_yosys.v $@
	cp $(ECO_SYNTH)/orfs/reports/asap7/timewarp/base/synth_stat.txt $(ECO_SYNTH)/synth_stat.txt
eco-synth: $(ECO_SYNTH)/1_synth.v

# ECO sessions on the routed database
# Arguments: script, log name
eco_session = mkdir -p $(ECO_LOGS) && FLOW_PLATFORM=$(PLATFORM_COPY) FLOW_BUILD=$(ECO_FLOW) FLOW_SDC=$(FLOW_SDC) \
	NUM_CORES=$(NUM_CORES) ECO_START=$(ECO_START) \
	$(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES) -log $(ECO_LOGS)/$(2).log $(1) >/dev/null 2>&1 \
	|| { tail -n 30 $(ECO_LOGS)/$(2).log; exit 1; }
eco_common = eco/stale_common.tcl flow/load.tcl $(PLATFORM_COPY)/rules.tcl $(SDC_FILES)

# Patch: the new gates, placed in free sites, with global routes
$(ECO_STAMPS)/patch.sha: FORCE $(ECO_START)
	@$(call stamp,$@,eco/stale_history.tcl $(eco_common) $(ECO_START))
$(ECO_FLOW)/12_stale_patch.odb: $(ECO_STAMPS)/patch.sha
	$(call eco_session,eco/stale_history.tcl,stale_history)
eco-patch: $(ECO_FLOW)/12_stale_patch.odb

# Repair of the patch: sizing, buffers, then hold
$(ECO_STAMPS)/repair.sha: FORCE $(ECO_FLOW)/12_stale_patch.odb
	@$(call stamp,$@,eco/stale_repair.tcl $(eco_common) $(ECO_FLOW)/12_stale_patch.odb)
$(ECO_FLOW)/12_stale_history.odb: $(ECO_STAMPS)/repair.sha
	$(call eco_session,eco/stale_repair.tcl,stale_repair)
	cat $(ECO_FLOW)/reports/stale_repair_summary.rpt
eco-repair: $(ECO_FLOW)/12_stale_history.odb

# Detailed routing of the changed nets, with the clock trunks held
$(ECO_STAMPS)/route.sha: FORCE $(ECO_FLOW)/12_stale_history.odb
	@$(call stamp,$@,eco/stale_route.tcl flow/clock_trunks.tcl $(eco_common) $(ECO_FLOW)/12_stale_history.odb)
$(ECO_FLOW)/11_eco.odb: $(ECO_STAMPS)/route.sha
	$(call eco_session,eco/stale_route.tcl,stale_route)
	cat $(ECO_FLOW)/reports/stale_route_summary.rpt
eco-route: $(ECO_FLOW)/11_eco.odb

# Fill, final views and GDS, by the finish stage of release 1.0
$(ECO_STAMPS)/finish.sha: FORCE $(ECO_FLOW)/11_eco.odb
	@$(call stamp,$@,flow/finish.tcl $(common_inputs) $(ECO_FLOW)/11_eco.odb $(FLOW_BUILD)/clock_trunk_nets.txt)
$(ECO_FLOW)/final.odb: $(ECO_STAMPS)/finish.sha
	cp $(FLOW_BUILD)/clock_trunk_nets.txt $(ECO_FLOW)/clock_trunk_nets.txt
	$(call eco_session,flow/finish.tcl,finish)
	cat $(ECO_FLOW)/reports/finish_summary.rpt
$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef: $(ECO_FLOW)/final.odb
	test -s $@
eco-finish: $(ECO_FLOW)/final.odb

$(ECO_STAMPS)/gds.sha: FORCE $(ECO_FLOW)/final.def
	@$(call stamp,$@,flow/gds.py $(ECO_FLOW)/final.def $(PLATFORM_COPY)/KLayout/asap7.lyt $(GDS_LEFS) $(GDS_CELLS))
$(ECO_FLOW)/final.gds: $(ECO_STAMPS)/gds.sha
	$(PYTHON_EXE) flow/gds.py $(ECO_FLOW)/final.def $@ timewarp $(PLATFORM_COPY)/KLayout/asap7.lyt \
		--lef $(GDS_LEFS) --gds $(GDS_CELLS) --empty '$(GDS_EMPTY)' >$(ECO_LOGS)/gds.log 2>&1 \
		|| { cat $(ECO_LOGS)/gds.log; exit 1; }
	tail -1 $(ECO_LOGS)/gds.log
eco-gds: $(ECO_FLOW)/final.gds

# Picture of the changed area: the patch cells and their nets on the
# routed block, with the supply nets hidden
$(ECO_FLOW)/stale_area.png: eco/stale_image.tcl $(ECO_FLOW)/final.odb
	FLOW_BUILD=$(ECO_FLOW) ECO_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init -no_splash eco/stale_image.tcl >$(ECO_LOGS)/stale_image.log 2>&1 \
		|| { tail -n 20 $(ECO_LOGS)/stale_image.log; exit 1; }
	test -s $@
eco-image: $(ECO_FLOW)/stale_area.png

# Whole sign-off run of release 1.1
ECO_SIGNOFF_OUT ?= build/signoff/eco_full
ECO_SIGNOFF_RECORD ?=
eco-signoff-run: $(ECO_FLOW)/final.gds $(ECO_SYNTH)/1_synth.v $(ECO_SRC)/design.json $(ECO_START)
	mkdir -p $(dir $(ECO_SIGNOFF_OUT))
	$(SIGNOFF) run $(ECO_CONFIG) -j 8 $(ECO_SIGNOFF_RECORD) --out $(ECO_SIGNOFF_OUT) | tee $(ECO_SIGNOFF_OUT).log
	tail -1 $(ECO_SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS'

eco-signoff:
	@eco/run_signoff.sh

# Own steps on the ECO's database
# The release 1.0 targets, pointed at the ECO's files. Each runs as a make of
# its own, so that its variables are set on the command line.
ECO_STEP = $(MAKE) --no-print-directory
eco_rules_vars = RULES_DB=$(ECO_FLOW)/final.odb RULES_REPORT=$(ECO_FLOW)/reports/check_rules.rpt \
	RULES_BUILD=$(ECO_BUILD)/rules
eco_clock_vars = CLOCK_ODB=$(ECO_FLOW)/final.odb CLOCK_SPEF=$(ECO_FLOW)/final.spef \
	CLOCK_REPORT=$(ECO_FLOW)/reports/check_clock.rpt CLOCK_LOG=$(ECO_LOGS)/check_clock.log CLOCK_BAD=$(ECO_BUILD)/clockcheck
eco_dft_vars = SCAN_DB=$(ECO_FLOW)/final.odb SYNTH_NETLIST=$(ECO_SYNTH)/1_synth.v DFT_BUILD=$(ECO_BUILD)/dft
eco_views_vars = VIEWS_DB=$(ECO_FLOW)/final.odb VIEWS_SPEF=$(ECO_FLOW)/final.spef VIEWS_DIR=$(ECO_FLOW)/views \
	VIEWS_BAD_DIR=$(ECO_BUILD)/views_bad HANDOFF_DIR=$(ECO_FLOW)/handoff HANDOFF_GDS=$(ECO_FLOW)/final.gds \
	HANDOFF_RULES=$(ECO_FLOW)/reports/check_rules.rpt SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)
eco_scan_enable_vars = SCAN_ENABLE_ODB=$(ECO_FLOW)/final.odb SCAN_ENABLE_SPEF=$(ECO_FLOW)/final.spef \
	SCAN_ENABLE_REPORT=$(ECO_FLOW)/reports/check_scan_enable.rpt SCAN_ENABLE_LOG=$(ECO_LOGS)/check_scan_enable.log

.PHONY: eco-check-rules eco-check-rules-bad eco-check-clock eco-check-floorplan eco-scan-sim eco-fourstate \
	eco-handoff eco-check-views eco-check-views-bad eco-check-scan-enable
eco-check-rules: $(ECO_FLOW)/final.odb
	$(ECO_STEP) check-rules $(eco_rules_vars)
eco-check-rules-bad: $(ECO_FLOW)/final.odb
	$(ECO_STEP) check-rules-bad $(eco_rules_vars)
eco-check-clock: $(ECO_FLOW)/final.odb
	$(ECO_STEP) check-clock $(eco_clock_vars)
eco-check-floorplan: $(ECO_FLOW)/final.odb
	mkdir -p $(ECO_FLOW)/reports
	$(OPENROAD) -exit -no_init -no_splash -python flow/check_floorplan.py $(ECO_FLOW)/final.odb \
		$(FLOW_BUILD)/5_scan.odb $(PLATFORM_COPY) >$(ECO_FLOW)/reports/check_floorplan.rpt 2>&1 \
		|| { cat $(ECO_FLOW)/reports/check_floorplan.rpt; exit 1; }
	cat $(ECO_FLOW)/reports/check_floorplan.rpt
eco-scan-sim: $(ECO_FLOW)/final.odb
	$(ECO_STEP) scan-sim $(eco_dft_vars)
eco-fourstate: $(ECO_SYNTH)/1_synth.v
	$(ECO_STEP) fourstate $(eco_dft_vars)
eco-handoff: $(ECO_FLOW)/final.gds eco-check-rules
	$(ECO_STEP) handoff $(eco_views_vars)
eco-check-views: eco-handoff
	$(ECO_STEP) check-views $(eco_views_vars)
eco-check-views-bad: eco-handoff
	$(ECO_STEP) check-views-bad $(eco_views_vars)
eco-check-scan-enable: $(ECO_FLOW)/final.odb
	$(ECO_STEP) check-scan-enable $(eco_scan_enable_vars)

.DEFAULT_GOAL := $(eco_release_default_goal)
