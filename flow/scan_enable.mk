# Scan enable against the shift and capture edges on the final layout,
# included by the top Makefile after flow/flow.mk

scan_enable_default_goal := $(.DEFAULT_GOAL)

.PHONY: check-scan-enable check-scan-enable-bad

SCAN_ENABLE_THREADS := 2
SCAN_ENABLE_LIMITS := signoff/timewarp.limits.toml
SCAN_ENABLE_ODB ?= $(FLOW_BUILD)/final.odb
SCAN_ENABLE_SPEF ?= $(FLOW_BUILD)/final.spef
SCAN_ENABLE_REPORT ?= $(FLOW_BUILD)/reports/check_scan_enable.rpt
SCAN_ENABLE_LOG ?= $(LOGS)/check_scan_enable.log
SCAN_ENABLE_FAST_REPORT ?= $(basename $(SCAN_ENABLE_REPORT))_fast.rpt
SCAN_ENABLE_FAST_LOG ?= $(basename $(SCAN_ENABLE_LOG))_fast.log
# The sessions write their library copies here.
SCAN_ENABLE_WORK ?= $(FLOW_BUILD)

# Arguments: database, limits, report, log, corner
scan_enable_check = mkdir -p $(dir $(3)) $(dir $(4)) && rm -f $(3) && \
	FLOW_PLATFORM=$(PLATFORM_COPY) FLOW_BUILD=$(SCAN_ENABLE_WORK) NUM_CORES=$(SCAN_ENABLE_THREADS) PYTHON=$(PYTHON) \
	SCAN_ENABLE_ODB=$(1) SCAN_ENABLE_SPEF=$(SCAN_ENABLE_SPEF) SCAN_ENABLE_LIMITS=$(2) SCAN_ENABLE_REPORT=$(3) \
	SCAN_ENABLE_CORNER=$(5) \
	$(OPENROAD) -exit -no_init -no_splash -threads $(SCAN_ENABLE_THREADS) flow/check_scan_enable.tcl >$(4) 2>&1

# Every figure line must be in the report, and its last line is the verdict.
scan_enable_sections := tree_nets unannotated_tree_nets spef_messages se_pins_netlist se_pins_timed se_pins_untimed \
	port_arrival_ps latest_arrival_ps tree_delay_ps worst_slack_ps \
	se_pins_hold_timed se_pins_hold_untimed earliest_arrival_ps hold_worst_slack_ps hold_earliest_change_ps
scan_enable_complete = for section in $(scan_enable_sections); do \
	grep -q "^$$section " $(1) || { echo "$(1): no $$section line"; exit 1; }; done

# Arguments: report, log, corner
scan_enable_corner = $(call scan_enable_check,$(SCAN_ENABLE_ODB),$(SCAN_ENABLE_LIMITS),$(1),$(2),$(3)) || \
		{ cat $(1) || tail -n 20 $(2); exit 1; }; \
	cat $(1); \
	$(call scan_enable_complete,$(1)); \
	test "$$(tail -n 1 $(1))" = "SCAN ENABLE PASS"

# Setup matters at SS and hold at FF, and each corner has a session of its
# own, as in sign-off, since the reference register differs between them.
check-scan-enable: $(SCAN_ENABLE_ODB) $(SCAN_ENABLE_SPEF) $(SCAN_ENABLE_LIMITS)
	$(call scan_enable_corner,$(SCAN_ENABLE_REPORT),$(SCAN_ENABLE_LOG),slow)
	$(call scan_enable_corner,$(SCAN_ENABLE_FAST_REPORT),$(SCAN_ENABLE_FAST_LOG),fast)

# Bad inputs
# Three faults, each in a copy, and the check must end on its own verdict
# for each: the limits give the shift inputs 95% of the period in place of
# 50%, which leaves scan_en no time to cross its tree; they let the inputs
# change 10% of the period before the reference edge, which brings scan_en
# to its pins ahead of the shift edge's hold requirement; and one scan
# flop's SE pin is moved off the tree onto a net of its own, which nothing
# drives.
SCAN_ENABLE_BAD ?= $(FLOW_BUILD)/scan_enable_bad

$(SCAN_ENABLE_BAD)/late.limits.toml: $(SCAN_ENABLE_LIMITS)
	mkdir -p $(@D)
	sed '/^modes = \["shift"\]$$/{n;s/^input_pct = \[0\.0, 50\.0\]$$/input_pct = [0.0, 95.0]/}' $< >$@
	test "$$(grep -c '^input_pct = \[0\.0, 95\.0\]$$' $@)" = 1

$(SCAN_ENABLE_BAD)/early.limits.toml: $(SCAN_ENABLE_LIMITS)
	mkdir -p $(@D)
	sed '/^modes = \["shift"\]$$/{n;s/^input_pct = \[0\.0, 50\.0\]$$/input_pct = [-10.0, 50.0]/}' $< >$@
	test "$$(grep -c '^input_pct = \[-10\.0, 50\.0\]$$' $@)" = 1

define scan_enable_damage
read_db $::env(SCAN_ENABLE_ODB)
set block [ord::get_db_block]
set pin NULL
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if { $pin ne "NULL" && [string match SDF* [[$inst getMaster] getName]] && [$pin getNet] ne "NULL" } {
    break
  }
  set pin NULL
}
if { $pin eq "NULL" } {
  utl::error FLW 135 "no scan flop with a connected SE pin"
}
set cut [odb::dbNet_create $block scan_enable_cut]
puts "[$inst getName]/SE from [[$pin getNet] getName] to [$cut getName]"
$pin disconnect
$pin connect $cut
write_db $::env(SCAN_ENABLE_BAD_ODB)
endef

$(SCAN_ENABLE_BAD)/damage.tcl: flow/scan_enable.mk
	mkdir -p $(@D)
	$(file >$@,$(value scan_enable_damage))

$(SCAN_ENABLE_BAD)/cut.odb: $(SCAN_ENABLE_ODB) $(SCAN_ENABLE_BAD)/damage.tcl
	SCAN_ENABLE_ODB=$(SCAN_ENABLE_ODB) SCAN_ENABLE_BAD_ODB=$@ $(OPENROAD) -exit -no_init -no_splash -threads 1 \
		$(SCAN_ENABLE_BAD)/damage.tcl >$(SCAN_ENABLE_BAD)/damage.log 2>&1 || { cat $(SCAN_ENABLE_BAD)/damage.log; exit 1; }

check-scan-enable-bad: $(SCAN_ENABLE_BAD)/late.limits.toml $(SCAN_ENABLE_BAD)/early.limits.toml $(SCAN_ENABLE_BAD)/cut.odb \
		$(SCAN_ENABLE_SPEF)
	if $(call scan_enable_check,$(SCAN_ENABLE_ODB),$<,$(SCAN_ENABLE_BAD)/late.rpt,$(SCAN_ENABLE_BAD)/late.log,slow); then \
		echo "check-scan-enable-bad: the check passed a late budget"; exit 1; fi
	cat $(SCAN_ENABLE_BAD)/late.rpt
	grep -q '^worst_slack_ps -[0-9.]* .* FAIL$$' $(SCAN_ENABLE_BAD)/late.rpt
	test "$$(tail -n 1 $(SCAN_ENABLE_BAD)/late.rpt)" = "SCAN ENABLE FAIL"
	if $(call scan_enable_check,$(SCAN_ENABLE_ODB),$(SCAN_ENABLE_BAD)/early.limits.toml,$(SCAN_ENABLE_BAD)/early.rpt,$(SCAN_ENABLE_BAD)/early.log,slow); then \
		echo "check-scan-enable-bad: the check passed an early scan_en"; exit 1; fi
	cat $(SCAN_ENABLE_BAD)/early.rpt
	grep -q '^hold_worst_slack_ps -[0-9.]* .* FAIL$$' $(SCAN_ENABLE_BAD)/early.rpt
	grep -q '^worst_slack_ps [0-9.]* .* PASS$$' $(SCAN_ENABLE_BAD)/early.rpt
	test "$$(tail -n 1 $(SCAN_ENABLE_BAD)/early.rpt)" = "SCAN ENABLE FAIL"
	if $(call scan_enable_check,$(SCAN_ENABLE_BAD)/cut.odb,$(SCAN_ENABLE_LIMITS),$(SCAN_ENABLE_BAD)/cut.rpt,$(SCAN_ENABLE_BAD)/cut.log,slow); then \
		echo "check-scan-enable-bad: the check passed an SE pin cut from the tree"; exit 1; fi
	cat $(SCAN_ENABLE_BAD)/cut.rpt
	grep -q '^se_pins_untimed 1 FAIL$$' $(SCAN_ENABLE_BAD)/cut.rpt
	test "$$(tail -n 1 $(SCAN_ENABLE_BAD)/cut.rpt)" = "SCAN ENABLE FAIL"
	@echo "check-scan-enable-bad: the late budget, the early scan_en and the cut SE pin each fail"

.DEFAULT_GOAL := $(scan_enable_default_goal)
