# Latchkey-FDE build

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD ?= build
THREADS ?= 8

include tools/tools.mk
include model/model.mk
include tests/tests.mk
include flow/flow.mk
include tools/equiv.mk
include tests/scan/scan.mk

.PHONY: all
all: cases synth place
