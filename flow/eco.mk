# ECO stage on the routed block, included by the top Makefile after
# flow/route.mk, whose stage rule and stamps it shares

eco_default_goal := $(.DEFAULT_GOAL)

.PHONY: eco

eco: $(FLOW_BUILD)/11_eco.odb

$(eval $(call stage,eco,$(FLOW_BUILD)/10_1_slew_repair.odb flow/eco_apply.tcl,11_eco.odb))

.DEFAULT_GOAL := $(eco_default_goal)
