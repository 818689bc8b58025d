# Latchkey-FDE build

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD ?= build
THREADS ?= 8

include tools/tools.mk
include model/model.mk
include tests/tests.mk
include flow/flow.mk
include flow/flat.mk
include flow/handoff.mk
include tools/equiv.mk
include tests/scan/scan.mk
include scripts/checks.mk

.PHONY: all
all: cases synth place

# Unit benches of the two levels' units
.PHONY: unit-tests
unit-tests:
	$(MAKE) -C tests/bank
	tests/top_front/run.sh
	tests/top_back/run.sh

# Continuous integration
# The test vectors are compared with their generator by make cases, and the
# routed flow, the scan flush and sign-off run by make signoff, outside CI.
CI_OUT := $(BUILD)/ci

.PHONY: ci
ci: tools-check
	$(MAKE) model-test rom
	signoff run signoff/fde_top.toml --only lock,design,bench --out $(CI_OUT)/fde_top
	$(MAKE) place
	$(MAKE) flow-check utilization
	$(MAKE) flow-early
	$(MAKE) equiv equiv-fault
	@echo "ci: all steps passed"
