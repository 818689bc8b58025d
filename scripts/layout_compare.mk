# Layout comparison across a metal-only ECO

SHELL := /bin/bash
BUILD ?= build
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_LAYER_FILE ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
LAYOUT_COMPARE_OUT = $(BUILD)/checks/layout_compare

.PHONY: layout-compare layout-compare-fault

# Each folder holds fde_top/6_final.def, fde_top/6_final.gds and
# fde_bank/6_final.gds.
LAYOUT_BEFORE ?=
LAYOUT_AFTER ?= $(BUILD)/flow

# compare_run(before, after, report)
compare_run = $(LAYOUT_PYTHON) scripts/compare_layouts.py \
    --before-def $(1)/fde_top/6_final.def --after-def $(2)/fde_top/6_final.def \
    --before-gds $(1)/fde_top/6_final.gds --after-gds $(2)/fde_top/6_final.gds \
    --before-bank-gds $(1)/fde_bank/6_final.gds --after-bank-gds $(2)/fde_bank/6_final.gds \
    --layers $(LAYOUT_LAYER_FILE) --report $(3)

layout-compare:
	@test -n "$(LAYOUT_BEFORE)" || { echo "layout-compare: FAIL give the reference layouts as LAYOUT_BEFORE=folder"; exit 1; }
	@mkdir -p $(LAYOUT_COMPARE_OUT)
	$(call compare_run,$(LAYOUT_BEFORE),$(LAYOUT_AFTER),$(LAYOUT_COMPARE_OUT)/compare.rpt)

# One standard cell moved by one site in the top's DEF and GDS
# The fault starts from copies, so that a flow run that replaces the source
# layouts meanwhile can't make the two sides differ elsewhere.
LAYOUT_FAULT_SOURCE ?= $(BUILD)/flow
LAYOUT_FAULT_OUT = $(LAYOUT_COMPARE_OUT)/fault

layout-compare-fault:
	@echo "layout-compare-fault: copying the layouts of $(LAYOUT_FAULT_SOURCE)"
	@for file in fde_top/6_final.def fde_top/6_final.gds fde_bank/6_final.gds; do \
	    scripts/copy_input.sh $(LAYOUT_FAULT_SOURCE)/$$file $(LAYOUT_FAULT_OUT)/before/$$file || exit 1; \
	done
	@scripts/copy_input.sh $(LAYOUT_FAULT_OUT)/before/fde_bank/6_final.gds $(LAYOUT_FAULT_OUT)/after/fde_bank/6_final.gds
	@mkdir -p $(LAYOUT_FAULT_OUT)/after/fde_top
	$(LAYOUT_PYTHON) tests/cases/checks/layout_compare/move_cell.py \
	    --def $(LAYOUT_FAULT_OUT)/before/fde_top/6_final.def --gds $(LAYOUT_FAULT_OUT)/before/fde_top/6_final.gds \
	    --out-def $(LAYOUT_FAULT_OUT)/after/fde_top/6_final.def --out-gds $(LAYOUT_FAULT_OUT)/after/fde_top/6_final.gds \
	    --record $(LAYOUT_FAULT_OUT)/moved.txt
	@read name master old new < $(LAYOUT_FAULT_OUT)/moved.txt; \
	$(call compare_run,$(LAYOUT_FAULT_OUT)/before,$(LAYOUT_FAULT_OUT)/after,$(LAYOUT_FAULT_OUT)/compare.rpt) \
	    > $(LAYOUT_FAULT_OUT)/check.log; \
	status=$$?; \
	grep -E "(PASS|FAIL)|^layout-compare: +(def|gds)[a-z ]*: " $(LAYOUT_FAULT_OUT)/check.log; \
	if [ $$status -eq 0 ]; then echo "layout-compare-fault: FAIL the comparison passed the moved cell"; exit 1; fi; \
	missing=""; \
	grep -q "^layout-compare: FAIL" $(LAYOUT_FAULT_OUT)/check.log || missing="$$missing, the final FAIL"; \
	grep -q "^layout-compare: def components: FAIL, 1 of" $(LAYOUT_FAULT_OUT)/check.log || missing="$$missing, one DEF component"; \
	grep -qF "def: component $$name differs" $(LAYOUT_FAULT_OUT)/check.log || missing="$$missing, the DEF component $$name"; \
	grep -F "gds: cell fde_top: instance $$master " $(LAYOUT_FAULT_OUT)/check.log | grep -qF "$$old only before" \
	    || missing="$$missing, the GDS instance at $$old"; \
	grep -F "gds: cell fde_top: instance $$master " $(LAYOUT_FAULT_OUT)/check.log | grep -qF "$$new only after" \
	    || missing="$$missing, the GDS instance at $$new"; \
	grep -q "^layout-compare: gds instances: 2 placements differ" $(LAYOUT_FAULT_OUT)/check.log \
	    || missing="$$missing, exactly two GDS placements"; \
	grep -q "^layout-compare: gds shapes: PASS" $(LAYOUT_FAULT_OUT)/check.log || missing="$$missing, equal GDS shapes"; \
	grep -q "^layout-compare: bank gds: PASS" $(LAYOUT_FAULT_OUT)/check.log || missing="$$missing, an equal bank"; \
	if [ -n "$$missing" ]; then echo "layout-compare-fault: FAIL the comparison stopped without $${missing#, }"; exit 1; fi; \
	echo "layout-compare-fault: PASS the comparison failed on $$name ($$master) in the DEF and the GDS, as it must"

# Frames of both levels across a logic change: die, rows, macros, pins and
# the supply nets' wiring of each final DEF against those of LAYOUT_BEFORE
.PHONY: frame-compare frame-compare-fault
FRAME_COMPARE_OUT = $(BUILD)/checks/frame_compare

frame-compare:
	@test -n "$(LAYOUT_BEFORE)" || { echo "frame-compare: FAIL give the reference layouts as LAYOUT_BEFORE=folder"; exit 1; }
	@status=0; \
	for level in fde_bank fde_top; do \
	    python3 scripts/compare_frame.py --before $(LAYOUT_BEFORE)/$$level/6_final.def \
	        --after $(LAYOUT_AFTER)/$$level/6_final.def || status=1; \
	done; \
	exit $$status

# One SRAM of the bank moved by one row, which must fail on the macros alone
frame-compare-fault:
	@scripts/copy_input.sh $(LAYOUT_FAULT_SOURCE)/fde_bank/6_final.def $(FRAME_COMPARE_OUT)/fault/before.def
	@python3 tests/cases/checks/frame_compare/move_macro.py --def $(FRAME_COMPARE_OUT)/fault/before.def \
	    --out $(FRAME_COMPARE_OUT)/fault/after.def --record $(FRAME_COMPARE_OUT)/fault/moved.txt
	@python3 scripts/compare_frame.py --before $(FRAME_COMPARE_OUT)/fault/before.def \
	    --after $(FRAME_COMPARE_OUT)/fault/after.def > $(FRAME_COMPARE_OUT)/fault/check.log; \
	status=$$?; cat $(FRAME_COMPARE_OUT)/fault/check.log; \
	name=$$(cat $(FRAME_COMPARE_OUT)/fault/moved.txt); \
	if [ $$status -eq 0 ]; then echo "frame-compare-fault: FAIL the comparison passed the moved macro"; exit 1; fi; \
	grep -q "^frame-compare: FAIL macros$$" $(FRAME_COMPARE_OUT)/fault/check.log \
	    && grep -qF "frame-compare:   $$name: after" $(FRAME_COMPARE_OUT)/fault/check.log \
	    || { echo "frame-compare-fault: FAIL the comparison did not name $$name alone"; exit 1; }; \
	echo "frame-compare-fault: PASS the comparison failed on $$name, as it must"
