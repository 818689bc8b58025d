# Latchkey-FDE build

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD ?= build
THREADS ?= 8

include tools/tools.mk
include model/model.mk
include tests/tests.mk
include tests/xcheck/xcheck.mk
include tests/cmul/cmul.mk
include tests/median/median.mk
include flow/flow.mk
include flow/flat.mk
include flow/handoff.mk
include tools/equiv.mk
include tests/scan/scan.mk
include scripts/checks.mk
include flow/ir.mk
include scripts/layout_compare.mk
include flow/power.mk
include flow/noise.mk
include flow/crosstalk.mk

.PHONY: all
all: cases synth place

# Unit benches of the two levels' units
.PHONY: unit-tests
unit-tests:
	$(MAKE) -C tests/bank
	tests/top_front/run.sh
	tests/top_back/run.sh
	tests/cmul/run.sh
	tests/median/run.sh

# Continuous integration
# The full sign-off runs, which take about an hour with their layout checks,
# run by make signoff outside CI, as do the unit benches (make unit-tests).
# The current density check reads sign-off's currents, so it runs with make
# signoff, as does the floorplan check of the final layouts, which CI runs on
# the placed ones.
CI_OUT := $(BUILD)/ci
CI_CHECKS := clock-skew clock-slew bank-latency tm2-spacing pin-grid

.PHONY: ci
ci: tools-check
	$(MAKE) model-test rom cases
	$(MAKE) xcheck xcheck-fault
	signoff run signoff/fde_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fde_top
	signoff run signoff/fde_bank.toml --only coverage,mutants --out $(CI_OUT)/fde_bank
	$(MAKE) place
	@# The bank's placed utilization is a listed miss (signoff/pending), so CI
	@# goes on past a floorplan check whose only failures are utilization
	@# while that row stands.
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory flow-check > $(CI_OUT)/flow-check.log 2>&1; status=$$?; cat $(CI_OUT)/flow-check.log; \
	if [ $$status -ne 0 ]; then \
	    grep -q '^flow-check-placed ' signoff/pending || exit 1; \
	    grep -q 'check: utilization: FAIL' $(CI_OUT)/flow-check.log || exit 1; \
	    if grep 'check: [a-z_]*: FAIL' $(CI_OUT)/flow-check.log | grep -v 'check: utilization: FAIL' | grep -q .; then exit 1; fi; \
	    echo "ci: placed utilization missed, as the row in signoff/pending lists"; \
	fi
	@# The top's floorplan utilization is a listed miss (signoff/pending), so
	@# CI goes on past it only while that row stands.
	$(MAKE) utilization || { grep -q '^utilization ' signoff/pending \
	    && echo "ci: utilization missed, as the row in signoff/pending lists"; }
	$(MAKE) flow-early
	$(MAKE) gds views
	$(MAKE) gds-grid-fault layout-compare-fault frame-compare-fault ir-sources ir-sources-fault
	$(MAKE) equiv equiv-fault
	$(MAKE) scan scan-fault
	$(MAKE) -j2 $(CI_CHECKS)
	@# The flat design's setup miss at the slow corner in the functional mode
	@# is a listed miss (signoff/pending), so CI goes on past a flat timing
	@# whose only failures are that session's while its row stands.
	@$(MAKE) --no-print-directory flat-timing > $(CI_OUT)/flat-timing.log 2>&1; status=$$?; cat $(CI_OUT)/flat-timing.log; \
	if [ $$status -ne 0 ]; then \
	    grep -q '^flat-timing ' signoff/pending || exit 1; \
	    test $$(grep -c '^flat: FAIL failed: run slow func \(abstract\|flat\) FAIL' $(CI_OUT)/flat-timing.log) -eq 2 || exit 1; \
	    if grep '^flat: FAIL' $(CI_OUT)/flat-timing.log | grep -v 'slow.func' | grep -q .; then exit 1; fi; \
	    echo "ci: flat setup at slow func missed, as the row in signoff/pending lists"; \
	fi
	$(MAKE) crosstalk-case crosstalk-case-fault crosstalk-spef-fault noise-fault
	@echo "ci: all steps passed"
