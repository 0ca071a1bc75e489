# Clock insertion delay and SLVT share of the final layout, included by the
# top Makefile after flow/flow.mk and flow/route.mk

.PHONY: check-clock check-clock-bad clock-corners

CLOCK_THREADS := 4
CLOCK_SDC := constraints/func.sdc
CLOCK_ODB := $(FLOW_BUILD)/final.odb
CLOCK_SPEF := $(FLOW_BUILD)/final.spef
CLOCK_REPORT := $(FLOW_BUILD)/reports/check_clock.rpt
CLOCK_LOG := $(LOGS)/check_clock.log

# Arguments: database, SPEF, report, log
clock_check = mkdir -p $(dir $(3)) $(dir $(4)) && rm -f $(3) && \
	FLOW_PLATFORM=$(PLATFORM_COPY) NUM_CORES=$(CLOCK_THREADS) CLOCK_SDC=$(CLOCK_SDC) \
	CLOCK_ODB=$(1) CLOCK_SPEF=$(2) CLOCK_REPORT=$(3) \
	$(OPENROAD) -exit -no_init -no_splash -threads $(CLOCK_THREADS) flow/check_clock.tcl >$(4) 2>&1

check-clock: $(CLOCK_ODB) $(CLOCK_SPEF)
	$(call clock_check,$(CLOCK_ODB),$(CLOCK_SPEF),$(CLOCK_REPORT),$(CLOCK_LOG)) || { cat $(CLOCK_REPORT) || tail -n 20 $(CLOCK_LOG); exit 1; }
	cat $(CLOCK_REPORT)

# Clock arrivals by corner
# Each corner runs in a session of its own, because OpenSTA mixes the clock
# latencies of corners loaded together.
CLOCK_CORNERS := SS TT FF
CLOCK_CORNERS_THREADS := 2
CLOCK_CORNERS_REPORT := $(FLOW_BUILD)/reports/clock_corners.rpt
CLOCK_CORNERS_LOGS := $(LOGS)
clock_corner_report = $(basename $(CLOCK_CORNERS_REPORT))_$(1).rpt

clock-corners: $(CLOCK_ODB) $(CLOCK_SPEF)
	mkdir -p $(dir $(CLOCK_CORNERS_REPORT)) $(CLOCK_CORNERS_LOGS)
	rm -f $(CLOCK_CORNERS_REPORT) $(foreach corner,$(CLOCK_CORNERS),$(call clock_corner_report,$(corner)))
	for corner in $(CLOCK_CORNERS); do \
		log=$(CLOCK_CORNERS_LOGS)/clock_corners_$$corner.log; \
		FLOW_PLATFORM=$(PLATFORM_COPY) NUM_CORES=$(CLOCK_CORNERS_THREADS) CLOCK_CORNER=$$corner \
		CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(CLOCK_SDC) \
		CLOCK_CORNERS_REPORT=$(basename $(CLOCK_CORNERS_REPORT))_$$corner.rpt \
		$(OPENROAD) -exit -no_init -no_splash -threads $(CLOCK_CORNERS_THREADS) flow/clock_corners.tcl \
			>$$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	done
	cat $(foreach corner,$(CLOCK_CORNERS),$(call clock_corner_report,$(corner))) >$(CLOCK_CORNERS_REPORT)
	cat $(CLOCK_CORNERS_REPORT)

# Bad input
# A copy of the final database in which the clk_core root buffer and the
# buffers that it drives are the weakest RVT buffer, one bank macro's buffer
# hangs on the root buffer's net, one flop hangs on the net above its leaf
# buffer, and enough logic cells take SLVT masters to make 35% of the cells
# SLVT. The check must fail on all four rules, and end with its own verdict
# rather than an error.
CLOCK_BAD := build/clockcheck

define clock_damage
read_db $::env(CLOCK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Weak root
set weak [$db findMaster BUFx2_ASAP7_75t_R]
set root [[lindex [[$block findNet clk_core] getITerms] 0] getInst]
set swapped [list $root]
foreach iterm [[[$root findITerm Y] getNet] getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
    lappend swapped $inst
  }
}
foreach inst $swapped {
  puts "[$inst getName] [[$inst getMaster] getName] -> BUFx2_ASAP7_75t_R"
  $inst swapMaster $weak
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Macro on another tap
set root_net [[$root findITerm Y] getNet]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro_buffer [driver_of [[$inst findITerm clk] getNet]]
    set input [$macro_buffer findITerm A]
    puts "[$inst getName]: [$macro_buffer getName] from [[$input getNet] getName] to [$root_net getName]"
    $input disconnect
    $input connect $root_net
    break
  }
}

# Flop on a trunk net
set moved 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" || [string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set leaf_buffer [driver_of [$clock_pin getNet]]
  if { $leaf_buffer == "NULL" || ![string match BUF* [[$leaf_buffer getMaster] getName]] } {
    continue
  }
  set trunk_net [[$leaf_buffer findITerm A] getNet]
  puts "[$inst getName]: [[$clock_pin getNet] getName] to [$trunk_net getName]"
  $clock_pin disconnect
  $clock_pin connect $trunk_net
  set moved 1
  break
}
if { !$moved } {
  utl::error FLW 104 "no flop found below a leaf buffer"
}

# SLVT logic
# Buffers, inverters and sequential cells keep their masters, so that the
# clock tree and the weak root stay as they are.
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
    continue
  }
  lappend cells $inst
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
set target [expr { int(ceil(0.35 * [llength $cells])) }]
foreach inst $cells {
  if { $slvt >= $target } {
    break
  }
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [regexp {^(BUF|INV|CKINV|ICG|SDF|DFF|DHL|DLL|TIE)} $base] } {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if { $twin ne "NULL" } {
    $inst swapMaster $twin
    incr slvt
  }
}
puts "slvt cells $slvt of [llength $cells]"
if { $slvt < $target } {
  utl::error FLW 85 "only $slvt SLVT cells, short of $target"
}
write_db $::env(CLOCK_BAD_ODB)
endef

$(CLOCK_BAD):
	mkdir -p $@

$(CLOCK_BAD)/damage.tcl: flow/clock.mk | $(CLOCK_BAD)
	$(file >$@,$(value clock_damage))

$(CLOCK_BAD)/bad.odb: $(CLOCK_ODB) $(CLOCK_BAD)/damage.tcl
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_BAD_ODB=$@ $(OPENROAD) -exit -no_init -no_splash -threads $(CLOCK_THREADS) \
		$(CLOCK_BAD)/damage.tcl >$(CLOCK_BAD)/damage.log 2>&1 || { cat $(CLOCK_BAD)/damage.log; exit 1; }

check-clock-bad: $(CLOCK_BAD)/bad.odb $(CLOCK_SPEF)
	if $(call clock_check,$<,$(CLOCK_SPEF),$(CLOCK_BAD)/check_clock.rpt,$(CLOCK_BAD)/check_clock.log); then \
		echo "check-clock-bad: the check passed a bad input"; exit 1; fi
	cat $(CLOCK_BAD)/check_clock.rpt
	grep -q '^clk_core insertion FAIL' $(CLOCK_BAD)/check_clock.rpt
	grep -q '^  clk_core .* FAIL$$' $(CLOCK_BAD)/check_clock.rpt
	grep -q '^sinks_on_trunk_nets [1-9][0-9]* FAIL$$' $(CLOCK_BAD)/check_clock.rpt
	grep -q '^slvt_share_pct .* FAIL$$' $(CLOCK_BAD)/check_clock.rpt
	test "$$(tail -n 1 $(CLOCK_BAD)/check_clock.rpt)" = "CLOCK FAIL"
	@echo "check-clock-bad: all four rules fail on the bad input"
