# Physical flow of timewarp from the placed database to GDS, included by the
# top Makefile after flow/flow.mk, whose stage rule and stamps it shares.

route_default_goal := $(.DEFAULT_GOAL)

.PHONY: cts global_route clock_trunks detail_route slew_repair finish gds route-image trunk-image

cts: $(FLOW_BUILD)/8_cts.odb
global_route: $(FLOW_BUILD)/9_global_route.odb
clock_trunks: $(FLOW_BUILD)/9_1_clock_trunks.odb
detail_route: $(FLOW_BUILD)/10_detail_route.odb
slew_repair: $(FLOW_BUILD)/10_1_slew_repair.odb
finish: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds
route-image: $(FLOW_BUILD)/final.png
trunk-image: $(FLOW_BUILD)/clock_trunks.png

$(eval $(call stage,cts,$(FLOW_BUILD)/7_place.odb,8_cts.odb))
$(eval $(call stage,global_route,$(FLOW_BUILD)/8_cts.odb,9_global_route.odb))
# Clock trunks, routed on M6 and M7 ahead of the signals
$(STAMPS)/clock_trunks.sha: FORCE $(FLOW_BUILD)/9_global_route.odb
	@$(call stamp,$@,flow/clock_trunks.py $(FLOW_BUILD)/9_global_route.odb)
$(FLOW_BUILD)/9_1_clock_trunks.odb: $(STAMPS)/clock_trunks.sha
	mkdir -p $(LOGS) $(FLOW_BUILD)/reports
	$(OPENROAD) -exit -no_init -no_splash -python flow/clock_trunks.py $(FLOW_BUILD)/9_global_route.odb $@ \
		$(FLOW_BUILD)/reports/clock_trunks.rpt >$(LOGS)/clock_trunks.log 2>&1 || { tail -n 20 $(LOGS)/clock_trunks.log; exit 1; }
	cat $(FLOW_BUILD)/reports/clock_trunks.rpt

$(eval $(call stage,detail_route,$(FLOW_BUILD)/9_1_clock_trunks.odb flow/clock_trunks.tcl,10_detail_route.odb))
# Slew repair on the routed block, with its listing and routing sessions
$(eval $(call stage,slew_repair,$(FLOW_BUILD)/10_detail_route.odb flow/slew_list.tcl flow/slew_route.tcl \
	flow/clock_trunks.tcl,10_1_slew_repair.odb))
# The finish stage reads the database of the ECO stage (flow/eco.mk).
$(eval $(call stage,finish,$(FLOW_BUILD)/11_eco.odb,final.odb))

# The finish stage writes the DEF, netlist and SPEF with the database.
$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/final.odb
	test -s $@

# GDS
GDS_LEFS = $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(PLATFORM_COPY)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_COPY)/lef/fakeram7_128x64.lef
GDS_CELLS = $(foreach vt,L SL R,$(PLATFORM_COPY)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The kit has no layout for the bank macro, so its cell stays empty.
GDS_EMPTY := fakeram7_128x64

$(STAMPS)/gds.sha: FORCE $(FLOW_BUILD)/final.def
	@$(call stamp,$@,flow/gds.py $(FLOW_BUILD)/final.def $(PLATFORM_COPY)/KLayout/asap7.lyt $(GDS_LEFS) $(GDS_CELLS))
$(FLOW_BUILD)/final.gds: $(STAMPS)/gds.sha
	mkdir -p $(LOGS)
	$(PYTHON_EXE) flow/gds.py $(FLOW_BUILD)/final.def $@ timewarp $(PLATFORM_COPY)/KLayout/asap7.lyt \
		--lef $(GDS_LEFS) --gds $(GDS_CELLS) --empty '$(GDS_EMPTY)' >$(LOGS)/gds.log 2>&1 || { cat $(LOGS)/gds.log; exit 1; }
	tail -1 $(LOGS)/gds.log

# Picture of the routed block
# The supply nets and the M8 and M9 mesh are hidden, since they cover the
# signal and clock wiring. The viewer needs absolute paths.
ROUTE_VIEW = gui::set_display_controls "Nets/Power" visible false; \
	gui::set_display_controls "Nets/Ground" visible false; \
	$(foreach layer,M8 V8 M9,gui::set_display_controls "Layers/$(layer)" visible false;) \
	save_image -resolution 0.6 $(abspath $(FLOW_BUILD)/final.png); gui::hide
$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.odb
	echo '$(ROUTE_VIEW)' >$(FLOW_BUILD)/route_view.tcl
	echo 'read_db $(FLOW_BUILD)/final.odb; gui::show "source $(abspath $(FLOW_BUILD)/route_view.tcl)" false' \
		>$(FLOW_BUILD)/route_image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash $(FLOW_BUILD)/route_image.tcl \
		>$(LOGS)/route_image.log 2>&1
	test -s $@

# Picture of the clock trunk nets, coloured by layer
$(FLOW_BUILD)/clock_trunks.png: flow/trunk_image.py $(FLOW_BUILD)/final.odb
	$(OPENROAD) -exit -no_init -no_splash -python flow/trunk_image.py dump $(FLOW_BUILD)/final.odb \
		$(FLOW_BUILD)/clock_trunk_shapes.txt >$(LOGS)/trunk_image.log 2>&1 || { cat $(LOGS)/trunk_image.log; exit 1; }
	$(PYTHON_EXE) flow/trunk_image.py draw $(FLOW_BUILD)/clock_trunk_shapes.txt $@ >>$(LOGS)/trunk_image.log 2>&1 \
		|| { cat $(LOGS)/trunk_image.log; exit 1; }

.DEFAULT_GOAL := $(route_default_goal)
