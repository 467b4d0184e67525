# Continuous integration

CI_OUT = build/ci
CI_JOBS ?= 6

.PHONY: ci ci-function ci-flow

# Run the function checks and the partition flow side by side
ci:
	@mkdir -p $(CI_OUT)
	@echo "ci: function checks and flow, side by side"
	@status=0; \
	$(MAKE) --no-print-directory ci-function > $(CI_OUT)/function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-flow > $(CI_OUT)/flow.log 2>&1 & flow=$$!; \
	wait $$function || status=1; \
	echo "ci: function checks $$( [ $$status -eq 0 ] && echo passed || echo FAILED )"; \
	grep -E "^(PASS|FAIL|ERROR|SIGNOFF)|^ +fail|^ +error" $(CI_OUT)/function.log || true; \
	flow_status=0; wait $$flow || flow_status=1; \
	echo "ci: flow checks $$( [ $$flow_status -eq 0 ] && echo passed || echo FAILED )"; \
	grep -E "^stage |^check: |^(PASS|FAIL|ERROR|SIGNOFF)|^ +fail|^ +error" $(CI_OUT)/flow.log || true; \
	[ $$flow_status -eq 0 ] || { tail -30 $(CI_OUT)/flow.log; status=1; }; \
	passed=$$(cat $(CI_OUT)/function.log $(CI_OUT)/flow.log | grep -cE "^PASS |^check: PASS " || true); \
	failed=$$(cat $(CI_OUT)/function.log $(CI_OUT)/flow.log | grep -cE "^(FAIL|ERROR) |^check: FAIL " || true); \
	[ $$status -eq 0 ] || [ $$failed -gt 0 ] || failed=1; \
	echo "ci: $$passed passed, $$failed failed"; \
	exit $$status

# Locked limits, design description, bench, coverage and mutants of both levels
ci-function:
	signoff run signoff/acl_bank.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/acl_bank.function
	signoff run signoff/acl_engine.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/acl_engine.function

# Partition through global placement, its floorplan check and early sign-off, then the top's netlist
ci-flow: bank-place
	ODB=$(BANK)/place.odb LEVEL=acl_bank $(OPENROAD) scripts/check_floorplan.tcl
	signoff run signoff/acl_bank.toml --early $(BANK)/place.odb -j 4 --out $(CI_OUT)/acl_bank.early
	$(MAKE) --no-print-directory top-synth BANK_VIEW_SOURCE=place
	signoff run signoff/acl_engine.toml --early $(TOP)/synth.v -j 4 --out $(CI_OUT)/acl_engine.early
