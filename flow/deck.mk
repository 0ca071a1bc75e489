# Kit rules over the whole die, included by the top Makefile after
# flow/flow.mk, whose variables it uses.
#
# Sign-off's drc reads the flow's KLayout deck on a draw of the die's
# 10 um windows, and that deck misses gaps at short edges (its tip rules on
# M1 to M3 drop every marker that touches an edge of the excluded length)
# and judges the width rule W.3 of M4 to M7 only on shapes shorter than
# 481 nm. Two own checks stand in for what it leaves out:
#   drc-full           the flow's deck on the whole die's routing layers
#                      (M1 to M9, V1 to V9), judged against the rules that
#                      the stock gcd block of the same flow breaks; the
#                      front-end rules and V0, inside the kit's cells, ran
#                      for many minutes a rule on the placed die and are
#                      left to sign-off's windows
#   check-metal-rules  every gap at a short edge on M1 to M9 and every width
#                      of M4 to M7 that breaks W.3, measured
# Each is seen to fail on a bad input: drc-full-bad plants an M5 pin-sized
# shape of twice the minimum width, metal-rules-cases a gap under each rule
# and two widths that break W.3.

deck_default_goal := $(.DEFAULT_GOAL)

STOCK_DECK := $(STOCK_PLATFORM)/drc/asap7.lydrc
DECK_BUILD ?= build/deck
# A run-time copy of the deck that runs flat in 50 um tiles on DECK_THREADS
# threads, in place of one hierarchical pass on 8: the rules are the same.
# Hierarchical, one rule of the placed die (V1's enclosure by M1) ran for
# seven minutes in a twelfth of it.
DECK_THREADS := 12
DECK := $(DECK_BUILD)/asap7_tiled.lydrc
$(DECK): $(STOCK_DECK)
	mkdir -p $(@D)
	sed -e 's/^deep\r$$/# deep: run-time copy, flat in tiles\r/' -e 's/^tiles(1000.um)\r$$/tiles(50.um)\r/' \
		-e 's/^threads(8)\r$$/threads($(DECK_THREADS))\r/' $< >$@
	test $$(diff $< $@ | grep -c '^>') -eq 3 || { echo "the deck's run settings were not found"; exit 1; }
GDS_FINAL ?= $(FLOW_BUILD)/final.gds
METAL_RULES_REPORT ?= $(FLOW_BUILD)/reports/check_metal_rules.rpt
DRC_FULL_REPORT ?= $(FLOW_BUILD)/reports/drc_full.rpt
CHECK_METAL_RULES = $(PYTHON_EXE) flow/check_metal_rules.py
RUN_DECK = flow/run_deck.sh $(DECK)

.PHONY: check-metal-rules metal-rules-cases drc-full drc-full-bad drc-reference check-floorplan-bad

# The report is kept when the check fails.
check-metal-rules: $(GDS_FINAL)
	$(CHECK_METAL_RULES) $(GDS_FINAL) timewarp $(METAL_RULES_REPORT)

# Two small layouts: the bad one holds one gap under each rule and two
# widths that break W.3 beside legal gaps and widths, the good one only the
# legal ones. The check must find exactly the planted faults, fail on the
# bad layout and pass the good one.
metal-rules-cases:
	mkdir -p $(DECK_BUILD)/cases
	$(PYTHON_EXE) tests/metal_rules/make_cases.py $(DECK_BUILD)/cases
	$(CHECK_METAL_RULES) $(DECK_BUILD)/cases/bad.gds cases $(DECK_BUILD)/cases/bad.rpt >$(DECK_BUILD)/cases/bad.log; \
		status=$$?; test $$status -eq 1 || { cat $(DECK_BUILD)/cases/bad.log; echo "metal-rules-cases: exit status $$status on the bad layout, not 1"; exit 1; }
	$(PYTHON_EXE) tests/metal_rules/make_cases.py --check $(DECK_BUILD)/cases/expected.txt $(DECK_BUILD)/cases/bad.rpt
	$(CHECK_METAL_RULES) $(DECK_BUILD)/cases/good.gds cases $(DECK_BUILD)/cases/good.rpt >$(DECK_BUILD)/cases/good.log || \
		{ cat $(DECK_BUILD)/cases/good.log; echo "metal-rules-cases: the good layout fails"; exit 1; }
	@echo "metal-rules-cases: every planted fault found, the good layout passes"

# The stock reference: the flow's own gcd block on ASAP7, built to GDS in
# the build folder with the same OpenROAD-flow-scripts, and the deck's
# markers on it. It is routed on M1 to M6.
REFERENCE_WORK := $(abspath $(DECK_BUILD)/gcd)
REFERENCE_GDS := $(REFERENCE_WORK)/results/asap7/gcd/base/6_final.gds
$(REFERENCE_GDS):
	mkdir -p $(REFERENCE_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk \
		WORK_HOME=$(REFERENCE_WORK) NUM_CORES=4 >$(REFERENCE_WORK)/make.log 2>&1 || \
		{ tail -n 30 $(REFERENCE_WORK)/make.log; exit 1; }
BACK_END = $(PYTHON_EXE) flow/back_end_gds.py
$(DECK_BUILD)/gcd.lyrdb: $(REFERENCE_GDS) flow/back_end_gds.py $(DECK)
	$(BACK_END) $(REFERENCE_GDS) $(DECK_BUILD)/gcd_back_end.gds 7
	$(RUN_DECK) $(DECK_BUILD)/gcd_back_end.gds $@ $(DECK_BUILD)/gcd_deck.log
drc-reference: $(DECK_BUILD)/gcd.lyrdb

drc-full: $(GDS_FINAL) $(DECK_BUILD)/gcd.lyrdb $(DECK)
	$(BACK_END) $(GDS_FINAL) $(DECK_BUILD)/timewarp_back_end.gds
	$(RUN_DECK) $(DECK_BUILD)/timewarp_back_end.gds $(DECK_BUILD)/timewarp.lyrdb $(DECK_BUILD)/timewarp_deck.log
	$(PYTHON_EXE) flow/deck_counts.py $(DECK_BUILD)/timewarp.lyrdb $(DECK_BUILD)/gcd.lyrdb $(DRC_FULL_REPORT)

# A copy of the stock reference with one M5 shape of twice the minimum
# width (48 nm) and 480 nm long, as the south pins were, beside it: the
# judgement must fail on it with M5.W.3.
drc-full-bad: $(DECK_BUILD)/gcd.lyrdb $(DECK)
	mkdir -p $(DECK_BUILD)/bad
	$(PYTHON_EXE) tests/metal_rules/plant_wide.py $(DECK_BUILD)/gcd_back_end.gds gcd $(DECK_BUILD)/bad/bad.gds
	$(RUN_DECK) $(DECK_BUILD)/bad/bad.gds $(DECK_BUILD)/bad/bad.lyrdb $(DECK_BUILD)/bad/deck.log
	$(PYTHON_EXE) flow/deck_counts.py $(DECK_BUILD)/bad/bad.lyrdb $(DECK_BUILD)/gcd.lyrdb $(DECK_BUILD)/bad/drc_full.rpt \
		>$(DECK_BUILD)/bad/counts.log; status=$$?; \
		test $$status -eq 1 || { cat $(DECK_BUILD)/bad/counts.log; echo "drc-full-bad: exit status $$status, not 1"; exit 1; }
	grep -E '^M5\.W\.3 +[1-9]' $(DECK_BUILD)/bad/drc_full.rpt
	@echo "drc-full-bad: the planted M5 shape fails M5.W.3"

# The placed database with clk_core's pin widened to 48 nm and half out of
# the die: the floorplan check's pin widths and pins inside the die must
# fail on it.
check-floorplan-bad: $(FLOW_BUILD)/7_place.odb $(FLOW_BUILD)/5_scan.odb
	mkdir -p $(DECK_BUILD)/floorplan_bad
	$(OPENROAD) -exit -no_init -no_splash -python tests/metal_rules/widen_pin.py \
		$(FLOW_BUILD)/7_place.odb $(DECK_BUILD)/floorplan_bad/7_place.odb
	$(OPENROAD) -exit -no_init -no_splash -python flow/check_floorplan.py $(DECK_BUILD)/floorplan_bad/7_place.odb \
		$(FLOW_BUILD)/5_scan.odb $(PLATFORM_COPY) >$(DECK_BUILD)/floorplan_bad/check.log 2>&1; status=$$?; \
		test $$status -eq 1 || { cat $(DECK_BUILD)/floorplan_bad/check.log; echo "check-floorplan-bad: exit status $$status, not 1"; exit 1; }
	grep '^FAIL pin widths: clk_core M5 48 nm' $(DECK_BUILD)/floorplan_bad/check.log
	grep '^FAIL pins inside the die: clk_core M5' $(DECK_BUILD)/floorplan_bad/check.log
	@echo "check-floorplan-bad: the widened pin fails the floorplan check"

.DEFAULT_GOAL := $(deck_default_goal)
