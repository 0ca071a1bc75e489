# Release 1.2: spare cells and the metal-set revision field, an ECO on the
# routed database of release 1.1, included by the top Makefile after
# eco/eco.mk

spares_default_goal := $(.DEFAULT_GOAL)

SPARES_BUILD := build/spares
SPARES_SRC := $(SPARES_BUILD)/src
SPARES_SYNTH := $(SPARES_BUILD)/synth
SPARES_FLOW := $(SPARES_BUILD)/flow
SPARES_STAMPS := $(SPARES_BUILD)/stamps
SPARES_LOGS := $(SPARES_FLOW)/logs
SPARES_CONFIG := signoff/timewarp_spares.toml
# The routed database of release 1.1 before fill is the ECO's start.
SPARES_START := $(ECO_FLOW)/11_eco.odb

.PHONY: spares-synth spares-patch spares-route spares-finish spares-gds spares-image spares-timing \
	spares-signoff spares-signoff-run

# Synthesis of the patched RTL with the settings of release 1.0
# Arguments: source copy, synthesis folder
synth_copy = rm -rf $(2)/orfs && \
	$(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(abspath flow/config.mk) \
		WORK_HOME=$(abspath $(2)/orfs) PLATFORM_DIR=$(abspath $(PLATFORM_COPY)) \
		VERILOG_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)/design.json"))["files"]))' \
			| tr ' ' '\n' | sed 's|^|$(CURDIR)/|' | tr '\n' ' ')" \
		SDC_FILE=$(abspath $(FLOW_SDC)) DONT_USE_CELLS="$(SYNTH_DONT_USE)" NUM_CORES=$(NUM_CORES) \
		$(abspath $(2)/orfs)/results/asap7/timewarp/base/1_2_yosys.v && \
	cp $(2)/orfs/results/asap7/timewarp/base/1_2_yosys.v $(2)/1_synth.v && \
	cp $(2)/orfs/reports/asap7/timewarp/base/synth_stat.txt $(2)/synth_stat.txt

$(SPARES_STAMPS)/synth.sha: FORCE $(SPARES_SRC)/design.json $(PLATFORM_COPY)/rules.tcl
	@STAMP_SETTINGS="$(SYNTH_DONT_USE)" $(call stamp,$@,$(SPARES_STAMPS)/src.sha flow/config.mk $(SDC_FILES) \
		$(STOCK_PLATFORM)/config.mk)
$(SPARES_SYNTH)/1_synth.v: $(SPARES_STAMPS)/synth.sha
	$(call synth_copy,$(SPARES_SRC),$(SPARES_SYNTH))
spares-synth: $(SPARES_SYNTH)/1_synth.v

# ECO sessions on the routed database
# Arguments: script, log name, variables
spares_session = mkdir -p $(SPARES_LOGS) && FLOW_PLATFORM=$(PLATFORM_COPY) FLOW_BUILD=$(SPARES_FLOW) \
	FLOW_SDC=$(FLOW_SDC) NUM_CORES=$(NUM_CORES) $(3) \
	$(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES) -log $(SPARES_LOGS)/$(2).log $(1) >/dev/null 2>&1 \
	|| { tail -n 30 $(SPARES_LOGS)/$(2).log; exit 1; }
spares_common = eco/stale_common.tcl flow/load.tcl $(PLATFORM_COPY)/rules.tcl $(SDC_FILES)

# Sites of the new cells, clear of the start cells and of M2 wiring
$(SPARES_STAMPS)/places.sha: FORCE $(SPARES_START)
	@$(call stamp,$@,eco/spares/place_spares.py eco/spares/plan.json $(PLATFORM_COPY)/rules.tcl $(SPARES_START))
$(SPARES_FLOW)/spares_places.txt: $(SPARES_STAMPS)/places.sha
	mkdir -p $(SPARES_LOGS)
	$(OPENROAD) -exit -no_init -no_splash -python eco/spares/place_spares.py $(SPARES_START) eco/spares/plan.json \
		$(PLATFORM_COPY)/rules.tcl $@ >$(SPARES_LOGS)/place_spares.log 2>&1 || { tail -n 20 $(SPARES_LOGS)/place_spares.log; exit 1; }
	grep -E '^(revision|largest)' $(SPARES_LOGS)/place_spares.log

# Patch: revision field and spare clusters in their sites, with global
# routes
$(SPARES_STAMPS)/patch.sha: FORCE $(SPARES_START) $(SPARES_FLOW)/spares_places.txt
	@$(call stamp,$@,eco/spares/spares.tcl eco/spares/plan.json $(spares_common) $(SPARES_START) \
		$(SPARES_FLOW)/spares_places.txt)
$(SPARES_FLOW)/12_spares_patch.odb: $(SPARES_STAMPS)/patch.sha
	$(call spares_session,eco/spares/spares.tcl,spares,ECO_START=$(SPARES_START) SPARES_PLACES=$(SPARES_FLOW)/spares_places.txt)
	cat $(SPARES_FLOW)/reports/spares_summary.rpt
spares-patch: $(SPARES_FLOW)/12_spares_patch.odb

# Detailed routing of the new and changed nets, with the clock trunks held
# The plan lets the router move up to this many further start nets.
SPARES_BEYOND_MAX := 40
$(SPARES_STAMPS)/route.sha: FORCE $(SPARES_FLOW)/12_spares_patch.odb
	@STAMP_SETTINGS="$(SPARES_BEYOND_MAX)" $(call stamp,$@,eco/spares/spares_route.tcl flow/clock_trunks.tcl $(spares_common) \
		$(SPARES_FLOW)/12_spares_patch.odb)
$(SPARES_FLOW)/11_eco.odb: $(SPARES_STAMPS)/route.sha
	$(call spares_session,eco/spares/spares_route.tcl,spares_route,ROUTE_INPUT=$(SPARES_FLOW)/12_spares_patch.odb \
		ROUTE_PLANNED=$(SPARES_FLOW)/spares_nets.txt ROUTE_PREFIX=spares ROUTE_BEYOND_MAX=$(SPARES_BEYOND_MAX))
	cat $(SPARES_FLOW)/reports/spares_route_summary.rpt
spares-route: $(SPARES_FLOW)/11_eco.odb

# Fill, final views and GDS, by the finish stage of release 1.0
$(SPARES_STAMPS)/finish.sha: FORCE $(SPARES_FLOW)/11_eco.odb
	@$(call stamp,$@,flow/finish.tcl $(common_inputs) $(SPARES_FLOW)/11_eco.odb $(FLOW_BUILD)/clock_trunk_nets.txt)
$(SPARES_FLOW)/final.odb: $(SPARES_STAMPS)/finish.sha
	cp $(FLOW_BUILD)/clock_trunk_nets.txt $(SPARES_FLOW)/clock_trunk_nets.txt
	$(call spares_session,flow/finish.tcl,finish)
	cat $(SPARES_FLOW)/reports/finish_summary.rpt
$(SPARES_FLOW)/final.def $(SPARES_FLOW)/final.v $(SPARES_FLOW)/final.spef: $(SPARES_FLOW)/final.odb
	test -s $@
spares-finish: $(SPARES_FLOW)/final.odb

$(SPARES_STAMPS)/gds.sha: FORCE $(SPARES_FLOW)/final.def
	@$(call stamp,$@,flow/gds.py $(SPARES_FLOW)/final.def $(PLATFORM_COPY)/KLayout/asap7.lyt $(GDS_LEFS) $(GDS_CELLS))
$(SPARES_FLOW)/final.gds: $(SPARES_STAMPS)/gds.sha
	$(PYTHON_EXE) flow/gds.py $(SPARES_FLOW)/final.def $@ timewarp $(PLATFORM_COPY)/KLayout/asap7.lyt \
		--lef $(GDS_LEFS) --gds $(GDS_CELLS) --empty '$(GDS_EMPTY)' >$(SPARES_LOGS)/gds.log 2>&1 \
		|| { cat $(SPARES_LOGS)/gds.log; exit 1; }
	tail -1 $(SPARES_LOGS)/gds.log
spares-gds: $(SPARES_FLOW)/final.gds

# Picture of the spare clusters and the revision cells
$(SPARES_FLOW)/spares.png: eco/spares/spares_image.tcl $(SPARES_FLOW)/final.odb
	FLOW_BUILD=$(SPARES_FLOW) SPARES_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init -no_splash eco/spares/spares_image.tcl >$(SPARES_LOGS)/spares_image.log 2>&1 \
		|| { tail -n 20 $(SPARES_LOGS)/spares_image.log; exit 1; }
	test -s $@
spares-image: $(SPARES_FLOW)/spares.png

# Whole sign-off run of release 1.2
SPARES_SIGNOFF_OUT ?= build/signoff/spares_full
SPARES_SIGNOFF_RECORD ?=
spares-signoff-run: $(SPARES_FLOW)/final.gds $(SPARES_SYNTH)/1_synth.v $(SPARES_SRC)/design.json $(SPARES_START)
	mkdir -p $(dir $(SPARES_SIGNOFF_OUT))
	$(SIGNOFF) run $(SPARES_CONFIG) -j 8 $(SPARES_SIGNOFF_RECORD) --out $(SPARES_SIGNOFF_OUT) | tee $(SPARES_SIGNOFF_OUT).log
	tail -1 $(SPARES_SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS'

# Own steps on the ECO's database
# The release 1.0 targets, pointed at this release's files, each as a make
# of its own so that its variables are set on the command line.
spares_rules_vars = RULES_DB=$(SPARES_FLOW)/final.odb RULES_REPORT=$(SPARES_FLOW)/reports/check_rules.rpt \
	RULES_BUILD=$(SPARES_BUILD)/rules
spares_clock_vars = CLOCK_ODB=$(SPARES_FLOW)/final.odb CLOCK_SPEF=$(SPARES_FLOW)/final.spef \
	CLOCK_REPORT=$(SPARES_FLOW)/reports/check_clock.rpt CLOCK_LOG=$(SPARES_LOGS)/check_clock.log \
	CLOCK_BAD=$(SPARES_BUILD)/clockcheck
spares_dft_vars = SCAN_DB=$(SPARES_FLOW)/final.odb SYNTH_NETLIST=$(SPARES_SYNTH)/1_synth.v DFT_BUILD=$(SPARES_BUILD)/dft
spares_views_vars = VIEWS_DB=$(SPARES_FLOW)/final.odb VIEWS_SPEF=$(SPARES_FLOW)/final.spef \
	VIEWS_DIR=$(SPARES_FLOW)/views VIEWS_BAD_DIR=$(SPARES_BUILD)/views_bad HANDOFF_DIR=$(SPARES_FLOW)/handoff \
	HANDOFF_GDS=$(SPARES_FLOW)/final.gds HANDOFF_RULES=$(SPARES_FLOW)/reports/check_rules.rpt \
	SIGNOFF_OUT=$(SPARES_SIGNOFF_OUT)
spares_scan_enable_vars = SCAN_ENABLE_WORK=$(SPARES_FLOW) SCAN_ENABLE_ODB=$(SPARES_FLOW)/final.odb SCAN_ENABLE_SPEF=$(SPARES_FLOW)/final.spef \
	SCAN_ENABLE_REPORT=$(SPARES_FLOW)/reports/check_scan_enable.rpt \
	SCAN_ENABLE_LOG=$(SPARES_LOGS)/check_scan_enable.log
spares_compare_vars = COMPARE_ODB=$(SPARES_FLOW)/final.odb COMPARE_SPEF=$(SPARES_FLOW)/final.spef \
	COMPARE_SIGNOFF=$(SPARES_SIGNOFF_OUT) COMPARE_OUT=$(SPARES_BUILD)/timing_compare

.PHONY: spares-check-clock-tree spares-check-clock-tree-bad spares-check-unclocked spares-check-unclocked-bad spares-signoff release-1.2 spares-timing-bad spares-bench-order spares-check-rules spares-check-rules-bad spares-check-clock spares-check-floorplan spares-scan-sim \
	spares-fourstate spares-handoff spares-check-views spares-check-views-bad spares-check-scan-enable \
	spares-compare-timing spares-power-ss
spares-check-rules: $(SPARES_FLOW)/final.odb
	$(ECO_STEP) check-rules $(spares_rules_vars)
spares-check-rules-bad: $(SPARES_FLOW)/final.odb
	$(ECO_STEP) check-rules-bad $(spares_rules_vars)
spares-check-clock: $(SPARES_FLOW)/final.odb
	$(ECO_STEP) check-clock $(spares_clock_vars)
spares-check-floorplan: $(SPARES_FLOW)/final.odb
	mkdir -p $(SPARES_FLOW)/reports
	$(OPENROAD) -exit -no_init -no_splash -python flow/check_floorplan.py $(SPARES_FLOW)/final.odb \
		$(FLOW_BUILD)/5_scan.odb $(PLATFORM_COPY) >$(SPARES_FLOW)/reports/check_floorplan.rpt 2>&1 \
		|| { cat $(SPARES_FLOW)/reports/check_floorplan.rpt; exit 1; }
	cat $(SPARES_FLOW)/reports/check_floorplan.rpt
spares-scan-sim: $(SPARES_FLOW)/final.odb
	$(ECO_STEP) scan-sim $(spares_dft_vars)
spares-fourstate: $(SPARES_SYNTH)/1_synth.v
	$(ECO_STEP) fourstate $(spares_dft_vars)
spares-handoff: $(SPARES_FLOW)/final.gds spares-check-rules
	$(ECO_STEP) handoff $(spares_views_vars)
spares-check-views: spares-handoff
	$(ECO_STEP) check-views $(spares_views_vars)
spares-check-views-bad: spares-handoff
	$(ECO_STEP) check-views-bad $(spares_views_vars)
spares-check-scan-enable: $(SPARES_FLOW)/final.odb
	$(ECO_STEP) check-scan-enable $(spares_scan_enable_vars)
spares-compare-timing: $(SPARES_FLOW)/final.odb
	$(ECO_STEP) -j 2 compare-timing $(spares_compare_vars)

# Power at the slow corner, the check of sign-off with the corner moved
SPARES_POWER_SS_OUT ?= build/signoff/spares_power_ss
spares-power-ss: $(SPARES_FLOW)/final.gds
	mkdir -p $(dir $(SPARES_POWER_SS_OUT))
	$(SIGNOFF) run signoff/timewarp_spares_ss.toml --only power -j 8 --out $(SPARES_POWER_SS_OUT) \
		| tee $(SPARES_POWER_SS_OUT).log
	grep -q '^PASS  *power ' $(SPARES_POWER_SS_OUT).log

# Buffer hand-over check on every bench run of the release 1.2 copy
# The check's script runs from the root of the sources it reads, so it
# runs in a copy of its own whose paths count from there. Its runs read the
# cases from their default folder, since the script names each run's log
# after its plusargs.
spares-bench-order: $(SPARES_SRC)/design.json
	$(PYTHON) eco/spares/make_copy.py --out $(SPARES_BUILD)/order --prefix . $(SPARES_PATCHES) \
		>$(SPARES_BUILD)/order_copy.log 2>&1 || { cat $(SPARES_BUILD)/order_copy.log; exit 1; }
	$(PYTHON) -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
		design["bench"]["plusargs"] = [args.replace(" +cases=./tests/cases", "") for args in design["bench"]["plusargs"]]; \
		json.dump(design, open(path, "w"), indent=2)' $(SPARES_BUILD)/order/design.json
	$(SPARES_BUILD)/order/tb/run_buffer_order.sh $(abspath $(SPARES_BUILD)/bench_order)

# Timing on the extracted parasitics of the final layout, at SS and FF
# Arguments: database, output folder, report
extracted_timing = mkdir -p $(2) && FLOW_PLATFORM=$(PLATFORM_COPY) FLOW_BUILD=$(2) FLOW_SDC=constraints/func.sdc \
	NUM_CORES=4 TIMING_DB=$(1) TIMING_REPORT=$(3) \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 eco/spares/extracted_timing.tcl >$(2)/extracted_timing.log 2>&1
spares-timing: $(SPARES_FLOW)/final.odb
	$(call extracted_timing,$(SPARES_FLOW)/final.odb,$(SPARES_BUILD)/timing,$(SPARES_FLOW)/reports/extracted_timing.rpt) \
		|| { tail -n 20 $(SPARES_BUILD)/timing/extracted_timing.log; exit 1; }
	cat $(SPARES_FLOW)/reports/extracted_timing.rpt
	tail -n 1 $(SPARES_FLOW)/reports/extracted_timing.rpt | grep -qx PASS

# The same on a copy with one routed net's wire removed, which must fail
spares-timing-bad: $(SPARES_FLOW)/final.odb
	mkdir -p $(SPARES_BUILD)/timing_bad
	TIMING_DB=$(SPARES_FLOW)/final.odb TIMING_BAD_DB=$(SPARES_BUILD)/timing_bad/bad.odb \
		$(OPENROAD) -exit -no_init -no_splash eco/spares/extracted_timing_bad.tcl >$(SPARES_BUILD)/timing_bad/bad.log 2>&1
	! { $(call extracted_timing,$(SPARES_BUILD)/timing_bad/bad.odb,$(SPARES_BUILD)/timing_bad,$(SPARES_BUILD)/timing_bad/report.rpt); }
	grep -q '^FAIL' $(SPARES_BUILD)/timing_bad/report.rpt
	echo "spares-timing-bad: the check fails on a net without wiring"

# Whole sign-off of release 1.2 with every own step, and a count
spares-signoff:
	@eco/spares/run_signoff.sh

# Release run of 1.2: releases 1.0 and 1.1 rebuilt and signed off on the
# way, 1.1 with the release bars against its recorded figures, then 1.2
# signed off and run with the release bars against flow run 12's recorded
# figures, then the metal-only trial (eco/spares/release.sh gives the order)
release-1.2:
	@eco/spares/release.sh

# Unclocked pins in each mode, the spare registers' tied clock pins alone
# allowed, standing in for sign-off's constrained check (signoff/pending)
# Arguments: database, mode, SDC, report
unclocked_check = mkdir -p $(SPARES_BUILD)/unclocked && FLOW_PLATFORM=$(PLATFORM_COPY) \
	FLOW_BUILD=$(SPARES_BUILD)/unclocked NUM_CORES=2 UNCLOCKED_DB=$(1) UNCLOCKED_MODE=$(2) UNCLOCKED_SDC=$(3) \
	UNCLOCKED_REPORT=$(4) $(OPENROAD) -exit -no_init -no_splash -threads 2 eco/spares/check_unclocked.tcl \
	>$(4).log 2>&1 && tail -n 1 $(4) | grep -qx 'UNCLOCKED PASS'
spares-check-unclocked: $(SPARES_FLOW)/final.odb
	$(call unclocked_check,$(SPARES_FLOW)/final.odb,func,constraints/func.sdc,$(SPARES_FLOW)/reports/unclocked_func.rpt) \
		|| { cat $(SPARES_FLOW)/reports/unclocked_func.rpt; tail $(SPARES_FLOW)/reports/unclocked_func.rpt.log; exit 1; }
	$(call unclocked_check,$(SPARES_FLOW)/final.odb,shift,constraints/shift.sdc,$(SPARES_FLOW)/reports/unclocked_shift.rpt) \
		|| { cat $(SPARES_FLOW)/reports/unclocked_shift.rpt; tail $(SPARES_FLOW)/reports/unclocked_shift.rpt.log; exit 1; }
	cat $(SPARES_FLOW)/reports/unclocked_func.rpt $(SPARES_FLOW)/reports/unclocked_shift.rpt
spares-check-unclocked-bad: $(SPARES_FLOW)/final.odb
	mkdir -p $(SPARES_BUILD)/unclocked
	UNCLOCKED_DB=$(SPARES_FLOW)/final.odb UNCLOCKED_BAD_DB=$(SPARES_BUILD)/unclocked/bad.odb \
		$(OPENROAD) -exit -no_init -no_splash eco/spares/check_unclocked_bad.tcl >$(SPARES_BUILD)/unclocked/bad.log 2>&1
	! { $(call unclocked_check,$(SPARES_BUILD)/unclocked/bad.odb,func,constraints/func.sdc,$(SPARES_BUILD)/unclocked/bad.rpt); }
	grep -q '^unclocked_pins_not_spare 1 ' $(SPARES_BUILD)/unclocked/bad.rpt
	echo "spares-check-unclocked-bad: the check fails on a start register without a clock"

# Clock tree of release 1.1 against release 1.2, standing in for the frozen
# clock_tree item of sign-off (signoff/pending)
spares-check-clock-tree: $(SPARES_FLOW)/final.odb
	$(OPENROAD) -exit -no_init -no_splash -python eco/spares/check_clock_tree.py $(SPARES_START) \
		$(SPARES_FLOW)/final.odb $(SPARES_FLOW)/reports/check_clock_tree.rpt >$(SPARES_LOGS)/check_clock_tree.log 2>&1 \
		|| { tail -n 20 $(SPARES_LOGS)/check_clock_tree.log; exit 1; }
	cat $(SPARES_FLOW)/reports/check_clock_tree.rpt
spares-check-clock-tree-bad: $(SPARES_FLOW)/final.odb
	mkdir -p $(SPARES_BUILD)/clock_tree_bad
	CLOCK_TREE_DB=$(SPARES_FLOW)/final.odb CLOCK_TREE_BAD_DB=$(SPARES_BUILD)/clock_tree_bad/bad.odb \
		$(OPENROAD) -exit -no_init -no_splash eco/spares/check_clock_tree_bad.tcl >$(SPARES_BUILD)/clock_tree_bad/bad.log 2>&1
	! $(OPENROAD) -exit -no_init -no_splash -python eco/spares/check_clock_tree.py $(SPARES_START) \
		$(SPARES_BUILD)/clock_tree_bad/bad.odb $(SPARES_BUILD)/clock_tree_bad/report.rpt >$(SPARES_BUILD)/clock_tree_bad/check.log 2>&1
	grep -q '^tree_cells_changed 1 ' $(SPARES_BUILD)/clock_tree_bad/report.rpt
	echo "spares-check-clock-tree-bad: the check fails on a moved clock buffer"

.DEFAULT_GOAL := $(spares_default_goal)
