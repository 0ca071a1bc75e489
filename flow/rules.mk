# Manufacturability rule check on the routed database, included by the top
# Makefile after flow/flow.mk, whose variables it uses.

rules_default_goal := $(.DEFAULT_GOAL)

RULES_DB ?= $(FLOW_BUILD)/final.odb
RULES_REPORT ?= $(FLOW_BUILD)/reports/check_rules.rpt
RULES_BUILD ?= build/rules
CHECK_RULES = $(OPENROAD) -exit -no_init -no_splash -python flow/check_rules.py
RULE_COUNTS := clock_trunk_violations padding_violations reserved_m7_violations

.PHONY: check-rules check-rules-bad

# The report is the hand-over copy, so it is kept when the check fails.
check-rules: $(RULES_DB)
	$(CHECK_RULES) $(RULES_DB) $(PLATFORM_COPY) $(RULES_REPORT)

# The check must fail on a copy of the database with one planted violation
# of each rule, and count more violations of every rule than on the
# database itself.
check-rules-bad: $(RULES_DB)
	mkdir -p $(RULES_BUILD)
	$(OPENROAD) -exit -no_init -no_splash -python tests/rules/make_bad.py $(RULES_DB) $(RULES_BUILD)/bad.odb \
		>$(RULES_BUILD)/make_bad.log 2>&1 || { cat $(RULES_BUILD)/make_bad.log; exit 1; }
	grep '^planted:' $(RULES_BUILD)/make_bad.log
	$(CHECK_RULES) $(RULES_DB) $(PLATFORM_COPY) $(RULES_BUILD)/good.rpt >$(RULES_BUILD)/good.log 2>&1 || test $$? -eq 1
	$(CHECK_RULES) $(RULES_BUILD)/bad.odb $(PLATFORM_COPY) $(RULES_BUILD)/bad.rpt >$(RULES_BUILD)/bad.log 2>&1; \
		status=$$?; test $$status -eq 1 || { cat $(RULES_BUILD)/bad.rpt; echo "check-rules-bad: exit status $$status, not 1"; exit 1; }
	@for key in $(RULE_COUNTS); do \
		good=$$(awk -v key=$$key '$$1 == key { print $$2 }' $(RULES_BUILD)/good.rpt); \
		bad=$$(awk -v key=$$key '$$1 == key { print $$2 }' $(RULES_BUILD)/bad.rpt); \
		echo "check-rules-bad: $$key $${good:-missing} on the database, $${bad:-missing} with the planted faults"; \
		test -n "$$good" && test -n "$$bad" && test $$bad -gt $$good || exit 1; \
	done
	@echo "check-rules-bad: the check finds every planted violation"

.DEFAULT_GOAL := $(rules_default_goal)
