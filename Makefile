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
include scripts/ci_gate.mk
include flow/ir.mk
include scripts/layout_compare.mk
include flow/power.mk
include flow/noise.mk
include flow/crosstalk.mk
include flow/antenna.mk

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
	$(MAKE) model-test excision-draws rom cases
	$(MAKE) xcheck xcheck-fault
	signoff run signoff/fde_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fde_top
	signoff run signoff/fde_bank.toml --only coverage,mutants --out $(CI_OUT)/fde_bank
	$(MAKE) place
	@# A listed miss of the floorplan check or of the floorplan utilization
	@# lets CI go on only at the figures that its row in signoff/pending gives
	@# (scripts/ci_gate.py).
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory flow-check > $(CI_OUT)/flow-check.log 2>&1; status=$$?; cat $(CI_OUT)/flow-check.log; \
	test $$status -eq 0 || python3 scripts/ci_gate.py placed signoff/pending $(CI_OUT)/flow-check.log
	@$(MAKE) --no-print-directory utilization > $(CI_OUT)/utilization.log 2>&1; status=$$?; cat $(CI_OUT)/utilization.log; \
	test $$status -eq 0 || python3 scripts/ci_gate.py floorplan signoff/pending $(CI_OUT)/utilization.log
	$(MAKE) ci-gate-fault
	$(MAKE) flow-early
	$(MAKE) gds views
	@# The antenna rules take about half an hour on one core at the top, so
	@# both levels' runs go beside the layout checks, and so do crosstalk
	@# timing and noise.
	$(MAKE) -j4 antenna-fde_bank antenna-fde_top ci-layout ci-crosstalk
	@echo "ci: all steps passed"

# Crosstalk timing and glitch noise of the built layouts in CI
# A listed miss of either lets CI go on only at the figures that its row in
# signoff/pending gives (scripts/ci_gate.py).
.PHONY: ci-crosstalk
ci-crosstalk:
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory crosstalk > $(CI_OUT)/crosstalk.log 2>&1; status=$$?; grep "^crosstalk:" $(CI_OUT)/crosstalk.log; \
	test $$status -eq 0 || python3 scripts/ci_gate.py crosstalk signoff/pending $(CI_OUT)/crosstalk.log
	@$(MAKE) --no-print-directory noise > $(CI_OUT)/noise.log 2>&1; status=$$?; grep "^noise:" $(CI_OUT)/noise.log | cut -c1-220; \
	test $$status -eq 0 || python3 scripts/ci_gate.py noise signoff/pending $(CI_OUT)/noise.log

# The checks of the built layouts in CI
.PHONY: ci-layout
ci-layout:
	$(MAKE) gds-grid-fault layout-compare-fault frame-compare-fault ir-sources ir-sources-fault
	$(MAKE) equiv equiv-fault
	$(MAKE) scan scan-fault
	$(MAKE) -j2 $(CI_CHECKS)
	@# The flat design's listed miss lets CI go on only at the figures that
	@# its row gives.
	@$(MAKE) --no-print-directory flat-timing > $(CI_OUT)/flat-timing.log 2>&1; status=$$?; cat $(CI_OUT)/flat-timing.log; \
	test $$status -eq 0 || python3 scripts/ci_gate.py flat signoff/pending $(CI_OUT)/flat-timing.log
	$(MAKE) crosstalk-case crosstalk-case-fault crosstalk-spef-fault noise-fault antenna-case
