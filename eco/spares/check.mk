# Spare cell check of release 1.2 on its final database, included by the top
# Makefile after flow/flow.mk, whose variables it uses.

spares_check_default_goal := $(.DEFAULT_GOAL)

SPARES_ODB ?= build/spares/flow/final.odb
SPARES_PLAN ?= eco/spares/plan.json
SPARES_REPORT ?= build/spares/flow/reports/check_spares.rpt
SPARES_BAD ?= build/spares/spares_bad
CHECK_SPARES = $(OPENROAD) -exit -no_init -no_splash -python eco/spares/check_spares.py
SPARES_FIGURES := counts_off_plan clusters_found untied_inputs foreign_tie_loads outputs_on_nets farthest_cell_um \
	padding_violations tie_net_m7_shapes tie_nets_routed placement_faults

.PHONY: check-spares check-spares-bad

# The report is kept when the check fails. A report without one of the
# figures fails as well, whatever its last line says.
check-spares: $(SPARES_ODB) $(SPARES_PLAN)
	$(CHECK_SPARES) $(SPARES_ODB) $(SPARES_PLAN) $(PLATFORM_COPY) $(SPARES_REPORT)
	@for key in $(SPARES_FIGURES); do \
		grep -q "^$$key " $(SPARES_REPORT) || { echo "check-spares: no $$key line in $(SPARES_REPORT)"; exit 1; }; \
	done
	@test "$$(tail -n 1 $(SPARES_REPORT))" = "SPARES PASS" || { echo "check-spares: $(SPARES_REPORT) does not end in SPARES PASS"; exit 1; }
	@echo "check-spares: $(SPARES_REPORT) has every figure and ends in SPARES PASS"

# The check must fail on a copy with one spare input left floating and on a
# copy without one cluster, each on its own figure and with exit status 1,
# since status 2 means that it could not run.
check-spares-bad: $(SPARES_ODB) $(SPARES_PLAN)
	rm -rf $(SPARES_BAD)
	mkdir -p $(SPARES_BAD)
	$(OPENROAD) -exit -no_init -no_splash -python eco/spares/check_spares_bad.py $(SPARES_ODB) $(SPARES_PLAN) \
		$(SPARES_BAD) >$(SPARES_BAD)/plant.log 2>&1 || { cat $(SPARES_BAD)/plant.log; exit 1; }
	grep '^planted:' $(SPARES_BAD)/plant.log
	@for case in floating:untied_inputs missing:clusters_found; do \
		bad=$${case%%:*}; key=$${case#*:}; \
		$(CHECK_SPARES) $(SPARES_BAD)/$$bad.odb $(SPARES_PLAN) $(PLATFORM_COPY) $(SPARES_BAD)/$$bad.rpt \
			>$(SPARES_BAD)/$$bad.log 2>&1; \
		status=$$?; \
		line=$$(grep "^$$key " $(SPARES_BAD)/$$bad.rpt); \
		last=$$(tail -n 1 $(SPARES_BAD)/$$bad.rpt); \
		echo "check-spares-bad: $$bad.odb: exit status $$status, $${line:-no $$key line}, $$last"; \
		test $$status -eq 1 && test "$${line##* }" = FAIL && test "$$last" = "SPARES FAIL" || exit 1; \
	done
	@echo "check-spares-bad: the check fails on both planted faults"

.DEFAULT_GOAL := $(spares_check_default_goal)
