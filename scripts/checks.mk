# Layout checks of the final layouts

SHELL := /bin/bash
BUILD ?= build
CHECKS_OUT := $(BUILD)/checks
CHECK_FLOW ?= $(BUILD)/flow
CHECK_SIGNOFF ?= $(BUILD)/signoff
CHECK_LEVELS ?= fde_bank fde_top
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_SRAM ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_TECH_LEF ?= $(CHECK_PLATFORM)/lef/sg13g2_tech.lef
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: checks checks-faults clock-trees clock-skew clock-slew clock-skew-fault clock-slew-fault \
    bank-latency bank-latency-fault tm2-spacing tm2-spacing-fault current-density current-density-fault \
    pin-grid pin-grid-fault flow-check-final flow-check-fault flow-check-chain-fault CHECKS_FORCE

CHECKS_FORCE:

# Every check of the final layouts, and each check on its bad input
checks: clock-skew clock-slew bank-latency tm2-spacing current-density pin-grid flow-check-final
checks-faults: clock-skew-fault clock-slew-fault bank-latency-fault tm2-spacing-fault current-density-fault \
    pin-grid-fault flow-check-fault flow-check-chain-fault

# Inputs
# The flow may replace a layout while a check reads it, so every check reads
# its own copy under build/checks.
CHECK_LAYOUT := $(CHECKS_OUT)/layout
CHECK_RUNS := $(CHECKS_OUT)/signoff

$(CHECK_LAYOUT)/%: CHECKS_FORCE
	@scripts/copy_input.sh $(CHECK_FLOW)/$* $@

$(CHECK_RUNS)/%: CHECKS_FORCE
	@scripts/copy_input.sh $(CHECK_SIGNOFF)/$* $@

CHECK_SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CHECK_LEFS_fde_bank = $(CHECK_TECH_LEF) $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach sram,$(CHECK_SRAMS),$(CHECK_SRAM)/lef/$(sram).lef)
CHECK_LEFS_fde_top = $(CHECK_LEFS_fde_bank) $(CHECK_LAYOUT)/fde_bank/fde_bank.lef
CHECK_VIEWS_fde_bank =
CHECK_VIEWS_fde_top = $(CHECK_LAYOUT)/fde_bank/fde_bank.lef $(foreach corner,slow typ fast,$(CHECK_LAYOUT)/fde_bank/fde_bank_$(corner).lib)

# Liberty of each corner
CHECK_CELL_CORNER_slow = slow_1p08V_125C
CHECK_CELL_CORNER_typ = typ_1p20V_25C
CHECK_CELL_CORNER_fast = fast_1p32V_m40C
CHECK_SRAM_CORNER_slow = slow_1p08V_125C
CHECK_SRAM_CORNER_typ = typ_1p20V_25C
CHECK_SRAM_CORNER_fast = fast_1p32V_m55C
check_libs = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_$(CHECK_CELL_CORNER_$(2)).lib \
    $(foreach sram,$(CHECK_SRAMS),$(CHECK_SRAM)/lib/$(sram)_$(CHECK_SRAM_CORNER_$(2)).lib) \
    $(if $(filter fde_top,$(1)),$(CHECK_LAYOUT)/fde_bank/fde_bank_$(2).lib)

# Clock trees
# One session for each level, mode and corner reads the final layout with
# its parasitics and writes every pin of every tree. Run make with -j2 to
# take two of them at a time.
CHECK_MODES ?= func shift
CHECK_CORNERS ?= slow typ fast
CLOCK_OUT := $(CHECKS_OUT)/clock

# tree_run(level, mode, corner, def, spef, table)
tree_run = TREE_LEVEL=$(1) TREE_MODE=$(2) TREE_CORNER=$(3) TREE_DEF=$(4) TREE_SPEF=$(5) TREE_OUT=$(6) \
    TREE_LEFS="$(CHECK_LEFS_$(1))" TREE_LIBS="$(call check_libs,$(1),$(3))" TREE_SDC=constraints/$(1).$(2).sdc \
    openroad -exit -no_init -threads 1 scripts/clock_tree.tcl > $(6:.tsv=.log) 2>&1 \
    && grep "^tree:" $(6:.tsv=.log) || { grep -E "^tree:|ERROR|Error" $(6:.tsv=.log); exit 1; }

define tree_rule
$(CLOCK_OUT)/$(1).$(2).$(3).tsv: $(CHECK_LAYOUT)/$(1)/6_final.def $(CHECK_LAYOUT)/$(1)/6_final_$(3).spef $(CHECK_VIEWS_$(1)) \
    constraints/$(1).$(2).sdc scripts/clock_tree.tcl
	@mkdir -p $(CLOCK_OUT)
	@echo "clock-trees: $(1) $(2) $(3)"
	@$$(call tree_run,$(1),$(2),$(3),$(CHECK_LAYOUT)/$(1)/6_final.def,$(CHECK_LAYOUT)/$(1)/6_final_$(3).spef,$$@)
endef
$(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
    $(eval $(call tree_rule,$(level),$(mode),$(corner))))))

CLOCK_TREES = $(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
    $(CLOCK_OUT)/$(level).$(mode).$(corner).tsv)))
clock-trees: $(CLOCK_TREES)

# Skew, insertion delay and SRAM clock lead
clock-skew: $(CLOCK_TREES)
	python3 scripts/check_clock_skew.py --trees $(CLOCK_OUT) --levels $(CHECK_LEVELS) --modes $(CHECK_MODES) \
	    --corners $(CHECK_CORNERS) --report $(CLOCK_OUT)/skew.rpt

# Slew at every pin of every tree against the SDC and Liberty limits
# slew_run(level, mode, corner)
slew_run = python3 scripts/check_clock_slew.py --trees $(CLOCK_OUT) --level $(1) --mode $(2) --corner $(3) \
    --sdc constraints/$(1).$(2).sdc --libs $(call check_libs,$(1),$(3)) --report $(CLOCK_OUT)/slew.$(1).$(2).$(3).tsv \
    | grep -E "PASS|FAIL|sets no|worst"; test $${PIPESTATUS[0]} -eq 0 || status=1;

clock-slew: $(CLOCK_TREES)
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	    $(call slew_run,$(level),$(mode),$(corner))))) \
	test $$status -eq 0 && echo "clock-slew: PASS at every level, mode and corner" || { echo "clock-slew: FAIL"; exit 1; }

# Planted faults
FAULT_OUT := $(CHECKS_OUT)/faults

# expect_failure(name, log, pattern): the check must exit nonzero and print the pattern
expect_failure = if [ $${PIPESTATUS[0]:-1} -eq 0 ]; then echo "$(1): FAIL the check passed on the bad input"; exit 1; fi; \
    grep -q -E "$(3)" $(2) || { echo "$(1): FAIL the check stopped without the expected miss"; exit 1; }; \
    echo "$(1): PASS the check failed on the bad input, as it must"

# An SRAM whose clock pins hang on the net of the latest register
clock-skew-fault: $(CLOCK_OUT)/fde_bank.func.slow.tsv $(CHECK_LAYOUT)/fde_bank/6_final.def $(CHECK_LAYOUT)/fde_bank/6_final_slow.spef
	@mkdir -p $(FAULT_OUT)/skew
	python3 scripts/make_fault.py late-clock --def $(CHECK_LAYOUT)/fde_bank/6_final.def \
	    --tree $(CLOCK_OUT)/fde_bank.func.slow.tsv --macro u_history.u_ram0.u_macro --out $(FAULT_OUT)/skew/6_final.def
	@$(call tree_run,fde_bank,func,slow,$(FAULT_OUT)/skew/6_final.def,$(CHECK_LAYOUT)/fde_bank/6_final_slow.spef,$(FAULT_OUT)/skew/fde_bank.func.slow.tsv)
	@python3 scripts/check_clock_skew.py --trees $(FAULT_OUT)/skew --levels fde_bank --modes func --corners slow \
	    --report $(FAULT_OUT)/skew/skew.rpt | grep -E "FAIL|PASS" | tee $(FAULT_OUT)/skew/check.log; \
	$(call expect_failure,clock-skew-fault,$(FAULT_OUT)/skew/check.log,u_history.u_ram0.u_macro .*not ahead)

# A clock path slew limit below the built tree, added to a copy of the
# bank's functional constraints
clock-slew-fault: $(CLOCK_OUT)/fde_bank.func.slow.tsv
	@mkdir -p $(FAULT_OUT)/slew
	@{ cat constraints/fde_bank.func.sdc; echo "set_max_transition -clock_path 0.1 [get_clocks {clk ring_clk}]"; } \
	    > $(FAULT_OUT)/slew/fde_bank.func.sdc
	@python3 scripts/check_clock_slew.py --trees $(CLOCK_OUT) --level fde_bank --mode func --corner slow \
	    --sdc $(FAULT_OUT)/slew/fde_bank.func.sdc --libs $(call check_libs,fde_bank,slow) \
	    --report $(FAULT_OUT)/slew/slew.tsv | tail -4 | tee $(FAULT_OUT)/slew/check.log; \
	$(call expect_failure,clock-slew-fault,$(FAULT_OUT)/slew/check.log,over 0.100 ns from SDC clock path)

# Bank latency
LATENCY_LIBS = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach sram,$(CHECK_SRAMS),$(CHECK_SRAM)/lib/$(sram)_slow_1p08V_125C.lib) $(CHECK_LAYOUT)/fde_bank/fde_bank_slow.lib
LATENCY_CASES = tests/cases/checks/latency

bank-latency: $(CHECK_LAYOUT)/fde_top/6_final.v $(CHECK_LAYOUT)/fde_bank/6_final.v $(CHECK_LAYOUT)/fde_bank/fde_bank_slow.lib
	@mkdir -p $(CHECKS_OUT)/latency
	python3 scripts/check_bank_latency.py --top $(CHECK_LAYOUT)/fde_top/6_final.v --bank $(CHECK_LAYOUT)/fde_bank/6_final.v \
	    --libs $(LATENCY_LIBS) --report $(CHECKS_OUT)/latency/latency.rpt

# One bank a stage late, and a return path of five stages, in small netlists
bank-latency-fault: $(CHECK_LAYOUT)/fde_bank/fde_bank_slow.lib
	@mkdir -p $(FAULT_OUT)/latency
	@python3 scripts/check_bank_latency.py --top $(LATENCY_CASES)/top_good.v --bank $(LATENCY_CASES)/bank.v \
	    --libs $(LATENCY_LIBS) --report $(FAULT_OUT)/latency/good.rpt > $(FAULT_OUT)/latency/good.log \
	    && tail -1 $(FAULT_OUT)/latency/good.log \
	    || { cat $(FAULT_OUT)/latency/good.log; echo "bank-latency-fault: FAIL the check refused the good case"; exit 1; }
	@python3 scripts/check_bank_latency.py --top $(LATENCY_CASES)/top_extra_stage.v --bank $(LATENCY_CASES)/bank.v \
	    --libs $(LATENCY_LIBS) --report $(FAULT_OUT)/latency/extra.rpt | grep FAIL | tee $(FAULT_OUT)/latency/extra.log; \
	$(call expect_failure,bank-latency-fault,$(FAULT_OUT)/latency/extra.log,fwd_valid: cycles differ between banks)
	@python3 scripts/check_bank_latency.py --top $(LATENCY_CASES)/top_long_return.v --bank $(LATENCY_CASES)/bank.v \
	    --libs $(LATENCY_LIBS) --report $(FAULT_OUT)/latency/long.rpt | grep FAIL | tee $(FAULT_OUT)/latency/long.log; \
	$(call expect_failure,bank-latency-fault,$(FAULT_OUT)/latency/long.log,bwd: 5 cycles, over the limit)

# TopMetal2 spacing of wide lines
# The bank routes no TopMetal2, and the top's grid must have some.
CHECK_LAYER_FILE ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
TM2_OUT := $(CHECKS_OUT)/tm2

tm2-spacing: $(foreach level,$(CHECK_LEVELS),$(CHECK_LAYOUT)/$(level)/6_fill.gds)
	@mkdir -p $(TM2_OUT)
	@status=0; \
	for level in $(CHECK_LEVELS); do \
	    expect=""; test $$level = fde_bank || expect=--expect-lines; \
	    $(CHECK_PYTHON) scripts/check_tm2_spacing.py $(CHECK_LAYOUT)/$$level/6_fill.gds --cell $$level \
	        --layers $(CHECK_LAYER_FILE) $$expect --markers $(TM2_OUT)/$$level.markers || status=1; \
	done; \
	test $$status -eq 0 && echo "tm2-spacing: PASS at every level" || { echo "tm2-spacing: FAIL"; exit 1; }

# The small cases, then the top's grid with a wide line beside one strap
tm2-spacing-fault: $(CHECK_LAYOUT)/fde_top/6_fill.gds
	@mkdir -p $(FAULT_OUT)/tm2
	@$(CHECK_PYTHON) scripts/make_tm2_cases.py tests/cases/checks/tm2_lines.txt $(FAULT_OUT)/tm2/cases
	@while read name verdict; do \
	    $(CHECK_PYTHON) scripts/check_tm2_spacing.py $(FAULT_OUT)/tm2/cases/$$name.gds --layers $(CHECK_LAYER_FILE) --no-reference \
	        > $(FAULT_OUT)/tm2/cases/$$name.log 2>&1 && result=pass || result=fail; \
	    echo "tm2-spacing-fault: case $$name: $$result, $$verdict expected"; \
	    test $$result = $$verdict || { echo "tm2-spacing-fault: FAIL case $$name"; exit 1; }; \
	done < $(FAULT_OUT)/tm2/cases/verdicts.txt
	@$(CHECK_PYTHON) scripts/make_fault.py tm2-line --gds $(CHECK_LAYOUT)/fde_top/6_fill.gds --cell fde_top \
	    --out $(FAULT_OUT)/tm2/fde_top.gds
	@$(CHECK_PYTHON) scripts/check_tm2_spacing.py $(FAULT_OUT)/tm2/fde_top.gds --cell fde_top --layers $(CHECK_LAYER_FILE) \
	    --expect-lines --no-reference | tail -2 | tee $(FAULT_OUT)/tm2/check.log; \
	$(call expect_failure,tm2-spacing-fault,$(FAULT_OUT)/tm2/check.log,FAIL [0-9]+ places closer)

# DC current density of the grid, from sign-off's current files
# The top's sign-off run feeds its grid at the chip's feed points, so these
# are the currents under the chip's feed. Sign-off writes its own copy of each layout, and the currents belong to
# that copy, so the check copies the two together and only from a finished
# power grid step.
CURRENT_OUT := $(CHECKS_OUT)/current
CURRENT_LEFS = $(foreach sram,$(CHECK_SRAMS),$(CHECK_SRAM)/lef/$(sram).lef)

current-density:
	@mkdir -p $(CURRENT_OUT)
	@status=0; \
	for level in $(CHECK_LEVELS); do \
	    echo "current-density: $$level"; \
	    run=$(CHECK_SIGNOFF)/$$level; \
	    if [ ! -f $$run/ir/VDD.current.csv ] || [ ! -f $$run/ir/VSS.current.csv ] || [ ! -f $$run/layout/final.def ]; then \
	        echo "current-density: FAIL $$level has no sign-off current files in $$run"; status=1; continue; fi; \
	    if [ $$run/ir/VDD.current.csv -ot $$run/layout/final.def ] || [ $$run/ir/VSS.current.csv -ot $$run/layout/final.def ]; then \
	        echo "current-density: FAIL the current files in $$run are older than its layout"; status=1; continue; fi; \
	    if ! grep -q "SCRIPT FINISHED" $$run/ir/VDD.log $$run/ir/VSS.log 2>/dev/null \
	        || [ $$(grep -l "SCRIPT FINISHED" $$run/ir/VDD.log $$run/ir/VSS.log | wc -l) -ne 2 ]; then \
	        echo "current-density: FAIL the power grid step of $$run has not finished"; status=1; continue; fi; \
	    copied=yes; \
	    for file in layout/final.def ir/VDD.current.csv ir/VSS.current.csv; do \
	        scripts/copy_input.sh $$run/$$file $(CHECK_RUNS)/$$level/$$file || copied=no; \
	    done; \
	    if [ $$copied = no ]; then status=1; continue; fi; \
	    lefs="$(CURRENT_LEFS)"; test $$level = fde_bank || lefs="$$lefs $(CHECK_LAYOUT)/fde_bank/fde_bank.lef"; \
	    python3 scripts/check_current_density.py --def $(CHECK_RUNS)/$$level/layout/final.def --tech-lef $(CHECK_TECH_LEF) \
	        --lefs $$lefs --currents $(CHECK_RUNS)/$$level/ir/VDD.current.csv $(CHECK_RUNS)/$$level/ir/VSS.current.csv \
	        --report $(CURRENT_OUT)/$$level.rpt --table 0.5 $(CURRENT_OUT)/$$level.table || status=1; \
	done; \
	test $$status -eq 0 && echo "current-density: PASS at every level" || { echo "current-density: FAIL"; exit 1; }

# A small grid with one strap and one via over their limits
current-density-fault:
	@mkdir -p $(FAULT_OUT)/current
	@python3 scripts/check_current_density.py --def tests/cases/checks/current/grid.def --tech-lef $(CHECK_TECH_LEF) \
	    --currents tests/cases/checks/current/VDD.current.csv --report $(FAULT_OUT)/current/grid.rpt \
	    | grep FAIL | tee $(FAULT_OUT)/current/check.log; \
	$(call expect_failure,current-density-fault,$(FAULT_OUT)/current/check.log,FAIL 2 segments over)

# Bank pins on the top's tracks in every orientation
pin-grid: $(CHECK_LAYOUT)/fde_bank/fde_bank.lef $(CHECK_LAYOUT)/fde_top/6_final.def
	python3 scripts/check_pin_grid.py --lef $(CHECK_LAYOUT)/fde_bank/fde_bank.lef --tech-lef $(CHECK_TECH_LEF) \
	    --top-def $(CHECK_LAYOUT)/fde_top/6_final.def

# The bank half a column wider and half a track higher, with its pins left
# where they are
pin-grid-fault: $(CHECK_LAYOUT)/fde_bank/fde_bank.lef $(CHECK_LAYOUT)/fde_top/6_final.def
	@mkdir -p $(FAULT_OUT)/pins
	@python3 scripts/make_fault.py resize-lef --lef $(CHECK_LAYOUT)/fde_bank/fde_bank.lef --macro fde_bank \
	    --grow-x 0.24 --grow-y 0.21 --out $(FAULT_OUT)/pins/fde_bank.lef
	@python3 scripts/check_pin_grid.py --lef $(FAULT_OUT)/pins/fde_bank.lef --tech-lef $(CHECK_TECH_LEF) \
	    --top-def $(CHECK_LAYOUT)/fde_top/6_final.def | grep -E "pins on the tracks|FAIL [0-9]+ misses" \
	    | tee $(FAULT_OUT)/pins/check.log; \
	$(call expect_failure,pin-grid-fault,$(FAULT_OUT)/pins/check.log,FAIL [0-9]+ misses)

# Floorplan and scan checks of the final layouts
# flow-check reads the copies under build/checks, and -o keeps make from
# rebuilding them from the flow's stages.
flow-check-final: $(foreach level,fde_bank fde_top,$(CHECK_LAYOUT)/$(level)/6_final.def) $(CHECK_LAYOUT)/fde_bank/fde_bank.lef
	$(MAKE) --no-print-directory flow-check CHECK_STAGE=6_final FLOW_OUT=$(CHECK_LAYOUT) \
	    -o $(CHECK_LAYOUT)/fde_bank/6_final.def -o $(CHECK_LAYOUT)/fde_top/6_final.def

# A bank layout with one signal segment moved onto TopMetal1
flow-check-fault: $(CHECK_LAYOUT)/fde_bank/6_final.def
	@mkdir -p $(FAULT_OUT)/floorplan
	@python3 scripts/make_fault.py raise-segment --def $(CHECK_LAYOUT)/fde_bank/6_final.def --layer TopMetal1 \
	    --out $(FAULT_OUT)/floorplan/6_final.def
	@CHECK_LEVEL=fde_bank CHECK_DEF=$(FAULT_OUT)/floorplan/6_final.def CHECK_SETUP=flow/fde_bank/setup.tcl \
	    CHECK_LEFS="$(CHECK_LEFS_fde_bank)" openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl 2>&1 \
	    | grep "^check:" | tee $(FAULT_OUT)/floorplan/check.log; \
	$(call expect_failure,flow-check-fault,$(FAULT_OUT)/floorplan/check.log,signal_layers: FAIL)

# A bank layout with one plain flop's D moved onto the Q net of a flop that
# is not its leader, and one with its clock pin moved onto another clock net
flow-check-chain-fault: $(CHECK_LAYOUT)/fde_bank/6_final.def
	@mkdir -p $(FAULT_OUT)/chain
	@python3 tests/cases/checks/chain/plant.py --def $(CHECK_LAYOUT)/fde_bank/6_final.def --fault data \
	    --out $(FAULT_OUT)/chain/data.def
	@CHECK_LEVEL=fde_bank CHECK_DEF=$(FAULT_OUT)/chain/data.def CHECK_SETUP=flow/fde_bank/setup.tcl \
	    CHECK_LEFS="$(CHECK_LEFS_fde_bank)" openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl 2>&1 \
	    | grep -E "^check: (chains|plain_links|fde_bank)" | tee $(FAULT_OUT)/chain/data.log; \
	$(call expect_failure,flow-check-chain-fault,$(FAULT_OUT)/chain/data.log,plain_links: FAIL.* [1-9][0-9]* off every chain)
	@python3 tests/cases/checks/chain/plant.py --def $(CHECK_LAYOUT)/fde_bank/6_final.def --fault clock \
	    --out $(FAULT_OUT)/chain/clock.def
	@CHECK_LEVEL=fde_bank CHECK_DEF=$(FAULT_OUT)/chain/clock.def CHECK_SETUP=flow/fde_bank/setup.tcl \
	    CHECK_LEFS="$(CHECK_LEFS_fde_bank)" openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl 2>&1 \
	    | grep -E "^check: (chains|plain_links|fde_bank)" | tee $(FAULT_OUT)/chain/clock.log; \
	$(call expect_failure,flow-check-chain-fault,$(FAULT_OUT)/chain/clock.log,plain_links: FAIL.* is clocked from)
