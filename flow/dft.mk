# Scan stitching and the scan shift and four-state simulations

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
DFT_BUILD ?= build/dft
DFT_THREADS := 4
OPENROAD ?= openroad
PYTHON ?= python3
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp

DFT_SDC := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["flow"]["sdc"][0])')
STDCELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RAM_MODEL := sim/fakeram7_128x64.sv

# Stitching is the flow's scan_stitch stage (flow/flow.mk), which also
# writes the chain list. The shift simulation runs on the final netlist, with
# its clock tree, hold buffers and repairs.
STITCHED := $(FLOW_BUILD)/6_1_scan_stitch.odb
SCAN_DB ?= $(FLOW_BUILD)/final.odb
CHAIN_LIST := $(FLOW_BUILD)/scan_chains.txt

.DELETE_ON_ERROR:
.PHONY: scan-stitch scan-sim scan-sim-cut fourstate fourstate-cut

scan-stitch: $(STITCHED)

$(CHAIN_LIST): $(STITCHED)
	test -s $@

# Scan shift simulation
SCAN_BUILD := $(DFT_BUILD)/scan
SCAN_NETLIST := $(SCAN_BUILD)/timewarp.v

$(SCAN_NETLIST): $(SCAN_DB) tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$@ $(OPENROAD) -exit -no_init -no_splash -threads 1 tests/scan/write_netlist.tcl

$(SCAN_BUILD)/cells.v: tests/scan/cell_models.py
	$(PYTHON) tests/scan/cell_models.py $(STDCELL_MODELS) $@ --simulator verilator

# verilate NETLIST FOLDER
verilate = $(VERILATOR) --binary --timing -j $(DFT_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	--top-module scan_tb -Mdir $(2) -o scan_tb tests/scan/scan_tb.sv $(1) $(SCAN_BUILD)/cells.v $(RAM_MODEL) \
	> $(2).log 2>&1 || { tail -40 $(2).log; exit 1; }

$(SCAN_BUILD)/obj/scan_tb: tests/scan/scan_tb.sv $(SCAN_NETLIST) $(SCAN_BUILD)/cells.v $(RAM_MODEL)
	$(call verilate,$(SCAN_NETLIST),$(SCAN_BUILD)/obj)

scan-sim: $(SCAN_BUILD)/obj/scan_tb $(CHAIN_LIST)
	$< +chains=$(CHAIN_LIST) > $(SCAN_BUILD)/scan_sim.log 2>&1; status=$$?; cat $(SCAN_BUILD)/scan_sim.log; \
		test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_BUILD)/scan_sim.log

# One SI in the middle of chain 3 is tied low in a scratch copy, and the
# simulation must then fail on that chain.
scan-sim-cut: $(SCAN_NETLIST) $(SCAN_BUILD)/cells.v $(CHAIN_LIST)
	$(PYTHON) tests/scan/cut_pin.py $(SCAN_NETLIST) $(SCAN_BUILD)/cut/timewarp.v \
		--chains $(CHAIN_LIST) --chain 3 --order 100 --pin SI
	$(call verilate,$(SCAN_BUILD)/cut/timewarp.v,$(SCAN_BUILD)/cut/obj)
	if $(SCAN_BUILD)/cut/obj/scan_tb +chains=$(CHAIN_LIST) > $(SCAN_BUILD)/cut/scan_sim.log 2>&1; then \
		cat $(SCAN_BUILD)/cut/scan_sim.log; echo "scan-sim-cut: the cut chain was not seen"; exit 1; fi
	cat $(SCAN_BUILD)/cut/scan_sim.log
	grep -q '^chain  3 .* [1-9][0-9]* mismatches' $(SCAN_BUILD)/cut/scan_sim.log

# Four-state simulation
# Icarus cannot elaborate every construct of the RTL, so the check runs on the
# synthesized netlist with the kit's own cell models.
FOURSTATE_BUILD := $(DFT_BUILD)/fourstate
SYNTH_NETLIST ?= $(FLOW_BUILD)/1_synth.v

$(FOURSTATE_BUILD)/cells.v: tests/scan/cell_models.py
	$(PYTHON) tests/scan/cell_models.py $(STDCELL_MODELS) $@ --simulator icarus

# fourstate_compile NETLIST OUTPUT
fourstate_compile = mkdir -p $(dir $(2)) && $(IVERILOG) -g2012 -s fourstate_tb -o $(2) \
	tests/fourstate/fourstate_tb.sv $(1) $(FOURSTATE_BUILD)/cells.v $(RAM_MODEL)

$(FOURSTATE_BUILD)/netlist.vvp: tests/fourstate/fourstate_tb.sv $(SYNTH_NETLIST) $(FOURSTATE_BUILD)/cells.v $(RAM_MODEL)
	$(call fourstate_compile,$(SYNTH_NETLIST),$@)

fourstate: $(FOURSTATE_BUILD)/netlist.vvp
	$(VVP) -n $< > $(FOURSTATE_BUILD)/fourstate.log 2>&1; status=$$?; cat $(FOURSTATE_BUILD)/fourstate.log; \
		test $$status -eq 0 && grep -q '^FOURSTATE PASS' $(FOURSTATE_BUILD)/fourstate.log

# The resolve unit's core reset is cut in a scratch copy, and the check must
# then see its outputs unknown.
fourstate-cut: $(SYNTH_NETLIST) $(FOURSTATE_BUILD)/cells.v
	$(PYTHON) tests/scan/cut_pin.py $(SYNTH_NETLIST) $(FOURSTATE_BUILD)/cut/timewarp.v \
		--instance u_resolve --pin core_reset
	$(call fourstate_compile,$(FOURSTATE_BUILD)/cut/timewarp.v,$(FOURSTATE_BUILD)/cut/netlist.vvp)
	if $(VVP) -n $(FOURSTATE_BUILD)/cut/netlist.vvp > $(FOURSTATE_BUILD)/cut/fourstate.log 2>&1; then \
		cat $(FOURSTATE_BUILD)/cut/fourstate.log; echo "fourstate-cut: the cut reset was not seen"; exit 1; fi
	cat $(FOURSTATE_BUILD)/cut/fourstate.log
	grep -q '^FOURSTATE FAIL' $(FOURSTATE_BUILD)/cut/fourstate.log
