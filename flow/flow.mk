# Physical flow of timewarp through placement, included by the top Makefile
#
# A stage is redone when the content of one of its inputs changes: its stamp
# holds their hashes and is rewritten only when one of them differs.

# The including Makefile keeps its own default goal.
flow_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
NUM_CORES := 8
# Detailed routing runs alone and scales with threads, so it takes all but
# one core of the machine; every other stage keeps NUM_CORES. Both are
# fixed, so that a run repeats exactly.
ROUTE_THREADS := 14
OPENROAD ?= openroad
PYTHON ?= python3
PYTHON_EXE ?= python3

STOCK_PLATFORM := $(FLOW_HOME)/platforms/asap7
PLATFORM_COPY := $(FLOW_BUILD)/platform
ORFS_WORK := $(FLOW_BUILD)/orfs
STAMPS := $(FLOW_BUILD)/stamps
LOGS := $(FLOW_BUILD)/logs

# Sources
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FLOW_SDC ?= $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["flow"]["sdc"][0])')

# The platform overwrites DONT_USE_CELLS, so synthesis gets it on the command
# line. DFFHQx4 has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

STAGE_ENV = FLOW_PLATFORM=$(PLATFORM_COPY) FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) NUM_CORES=$(NUM_CORES) \
	ROUTE_THREADS=$(ROUTE_THREADS)
run_stage = mkdir -p $(LOGS) && $(STAGE_ENV) $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES) \
	-log $(LOGS)/$(1).log flow/$(1).tcl
stamp = flow/stamp.sh $(1) $(2)

.DELETE_ON_ERROR:
.PHONY: FORCE platform synth floorplan tapcell pdn scan global_place place check-floorplan place-image clean-flow
FORCE:

platform: $(PLATFORM_COPY)/rules.tcl
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
tapcell: $(FLOW_BUILD)/3_tapcell.odb
pdn: $(FLOW_BUILD)/4_pdn.odb
scan: $(FLOW_BUILD)/5_scan.odb
global_place: $(FLOW_BUILD)/6_global_place.odb
scan_stitch: $(FLOW_BUILD)/6_1_scan_stitch.odb
place: $(FLOW_BUILD)/7_place.odb
check-floorplan: $(FLOW_BUILD)/reports/check_floorplan.rpt
place-image: $(FLOW_BUILD)/7_place.png

# Platform copy
platform_inputs := flow/platform.py $(STOCK_PLATFORM)/config.mk $(STOCK_PLATFORM)/openRoad/make_tracks.tcl \
	$(wildcard $(STOCK_PLATFORM)/lef/*.lef)
$(STAMPS)/platform.sha: FORCE
	@$(call stamp,$@,$(platform_inputs))
$(PLATFORM_COPY)/rules.tcl: $(STAMPS)/platform.sha
	$(PYTHON) flow/platform.py $(STOCK_PLATFORM) $(PLATFORM_COPY)

# Synthesis
synth_inputs = flow/config.mk $(RTL_FILES) $(SDC_FILES) $(STOCK_PLATFORM)/config.mk
$(STAMPS)/synth.sha: FORCE $(PLATFORM_COPY)/rules.tcl
	@STAMP_SETTINGS="$(SYNTH_DONT_USE)" $(call stamp,$@,$(synth_inputs))
$(FLOW_BUILD)/1_synth.v: $(STAMPS)/synth.sha
	rm -rf $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(abspath flow/config.mk) \
		WORK_HOME=$(abspath $(ORFS_WORK)) PLATFORM_DIR=$(abspath $(PLATFORM_COPY)) \
		VERILOG_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(abspath $(FLOW_SDC)) \
		DONT_USE_CELLS="$(SYNTH_DONT_USE)" NUM_CORES=$(NUM_CORES) \
		$(abspath $(ORFS_WORK))/results/asap7/timewarp/base/1_2_yosys.v
	cp $(ORFS_WORK)/results/asap7/timewarp/base/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/timewarp/base/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt

# Stages on the database
# The constraints' folder holds the files that the SDC sources.
SDC_FILES = $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.tcl)
common_inputs = flow/load.tcl $(PLATFORM_COPY)/rules.tcl $(SDC_FILES)

define stage
$(STAMPS)/$(1).sha: FORCE $(2)
	@$$(call stamp,$$@,flow/$(1).tcl $(common_inputs) $(2))
$(FLOW_BUILD)/$(3): $(STAMPS)/$(1).sha
	$$(call run_stage,$(1))
endef

$(eval $(call stage,floorplan,$(FLOW_BUILD)/1_synth.v,2_floorplan.odb))
$(eval $(call stage,tapcell,$(FLOW_BUILD)/2_floorplan.odb,3_tapcell.odb))
$(eval $(call stage,pdn,$(FLOW_BUILD)/3_tapcell.odb,4_pdn.odb))
$(eval $(call stage,scan,$(FLOW_BUILD)/4_pdn.odb,5_scan.odb))
$(eval $(call stage,global_place,$(FLOW_BUILD)/5_scan.odb,6_global_place.odb))
$(eval $(call stage,scan_stitch,$(FLOW_BUILD)/6_global_place.odb,6_1_scan_stitch.odb))
# Detailed placement sources the fanout trees' script, so its content is an input.
$(eval $(call stage,detail_place,$(FLOW_BUILD)/6_1_scan_stitch.odb flow/fanout.tcl,7_place.odb))

# Floorplan and scan targets on the placed database
$(FLOW_BUILD)/reports/check_floorplan.rpt: flow/check_floorplan.py $(FLOW_BUILD)/7_place.odb FORCE
	mkdir -p $(@D)
	$(OPENROAD) -exit -no_init -no_splash -python flow/check_floorplan.py \
		$(FLOW_BUILD)/7_place.odb $(FLOW_BUILD)/5_scan.odb $(PLATFORM_COPY) >$@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# Picture of the placed design
$(FLOW_BUILD)/7_place.png: flow/layout_image.py $(FLOW_BUILD)/7_place.odb
	echo 'read_db $(FLOW_BUILD)/7_place.odb; write_def $(FLOW_BUILD)/7_place.def' >$(FLOW_BUILD)/write_def.tcl
	$(OPENROAD) -exit -no_init -no_splash $(FLOW_BUILD)/write_def.tcl >$(LOGS)/write_def.log
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_BUILD)/7_place.def $@ \
		$(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_COPY)/lef/asap7sc7p5t_28_*_1x_*.lef) \
		$(PLATFORM_COPY)/lef/fakeram7_128x64.lef >$(LOGS)/layout_image.log 2>&1

clean-flow:
	rm -rf $(FLOW_BUILD)

.DEFAULT_GOAL := $(flow_default_goal)
