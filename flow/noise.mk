# Crosstalk glitch check of both levels

NOISE_OUT = $(BUILD)/noise
NOISE_SOURCE ?= $(BUILD)/flow
NOISE_THREADS ?= 4
NOISE_LEVELS := fde_bank fde_top
NOISE_CORNERS := slow typ fast
NOISE_MODES := func shift

# Inputs, LEVEL and CORNER standing for each level and corner
NOISE_NETLIST ?= $(NOISE_SOURCE)/LEVEL/6_final.v
NOISE_SPEF ?= $(NOISE_SOURCE)/LEVEL/6_final_CORNER.spef
NOISE_BANK_LIB ?= $(NOISE_SOURCE)/fde_bank/fde_bank_CORNER.lib
NOISE_THRESHOLD ?= $(NOISE_OUT)/threshold.txt
NOISE_CELL_NETLIST ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
NOISE_SPICEINIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit

noise_cells = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(2).lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$(2).lib
noise_liberty_slow = $(call noise_cells,slow_1p08V_125C,slow_1p08V_125C)
noise_liberty_typ = $(call noise_cells,typ_1p20V_25C,typ_1p20V_25C)
noise_liberty_fast = $(call noise_cells,fast_1p32V_m40C,fast_1p32V_m55C)
noise_path = $(subst CORNER,$(3),$(subst LEVEL,$(2),$(1)))

# noise_check(level, corner, spef, folder): exit 1 with nets over, 2 on an error
noise_check = python3 scripts/noise.py --level $(1) --corner $(2) --spef $(3) \
    $(foreach mode,$(NOISE_MODES),--mode $(mode) $(4)/$(1)_$(2)_$(mode).slews $(4)/$(1)_$(2)_$(mode).windows) \
    --liberty $(noise_liberty_$(2)) $(if $(filter fde_top,$(1)),$(call noise_path,$(NOISE_BANK_LIB),$(1),$(2))) \
    --sdc constraints/$(1).func.sdc constraints/$(1).shift.sdc --rtl rtl/$(if $(filter fde_top,$(1)),top,bank) \
    --threshold $(NOISE_THRESHOLD) --report $(4)/$(1)_$(2).rpt --summary $(4)/$(1)_$(2).summary \
    --fix $(4)/$(1)_$(2).fix.tsv

# noise_slews(level, corner, spef, folder, mode): windows and slews of one mode
noise_slews = NOISE_LEVEL=$(1) NOISE_CORNER=$(2) NOISE_NETLIST=$(call noise_path,$(NOISE_NETLIST),$(1),$(2)) \
    NOISE_SPEF=$(3) NOISE_SDC=constraints/$(1).$(5).sdc NOISE_SLEWS=$(4)/$(1)_$(2)_$(5).slews \
    NOISE_WINDOWS=$(4)/$(1)_$(2)_$(5).windows \
    NOISE_BANK_LIB=$(call noise_path,$(NOISE_BANK_LIB),$(1),$(2)) NOISE_THREADS=$(NOISE_THREADS) \
    $(PNR_TOOL) -exit -no_init -threads $(NOISE_THREADS) flow/lib/noise.tcl > $(4)/$(1)_$(2)_$(5).slews.log 2>&1

# noise_sessions(level, corner, spef, folder): both modes, stopping at the first failure
noise_sessions = $(foreach mode,$(NOISE_MODES),$(call noise_slews,$(1),$(2),$(3),$(4),$(mode)) \
    && grep -h "^noise:" $(4)/$(1)_$(2)_$(mode).slews.log &&) true

.PHONY: noise-margin noise noise-fault noise-fixes

# Noise margins of the kit's cells from ngspice, and the threshold
noise-margin:
	@mkdir -p $(NOISE_OUT)
	python3 scripts/noise_margin.py --netlist $(NOISE_CELL_NETLIST) --spiceinit $(NOISE_SPICEINIT) \
	    --work $(NOISE_OUT)/margin --out $(NOISE_THRESHOLD) --threads $(NOISE_THREADS)

$(NOISE_THRESHOLD):
	$(MAKE) noise-margin

# Glitch of every net of one level at one corner, in both modes
# A failed session is recorded and the next one still runs, so that the
# summary shows every level and corner.
# noise_run(level, corner)
define noise_run
	@echo "noise: $(1) at the $(2) corner"
	@rm -f $(NOISE_OUT)/$(1)_$(2)_*.slews $(NOISE_OUT)/$(1)_$(2)_*.windows $(NOISE_OUT)/$(1)_$(2).fix.tsv; \
	if $(call noise_sessions,$(1),$(2),$(call noise_path,$(NOISE_SPEF),$(1),$(2)),$(NOISE_OUT)); then \
	    $(call noise_check,$(1),$(2),$(call noise_path,$(NOISE_SPEF),$(1),$(2)),$(NOISE_OUT)) > $(NOISE_OUT)/$(1)_$(2).log 2>&1; \
	    status=$$?; grep -v "^noise: FAIL" $(NOISE_OUT)/$(1)_$(2).log | cut -c1-220; \
	    test $$status -eq 0 || echo "$(1) $(2): exit $$status" >> $(NOISE_OUT)/failures; \
	else \
	    for log in $(NOISE_OUT)/$(1)_$(2)_*.slews.log; do tail -3 $$log; done; \
	    echo "$(1) $(2): the timing session failed" >> $(NOISE_OUT)/failures; \
	fi
endef

noise: $(NOISE_THRESHOLD)
	@mkdir -p $(NOISE_OUT); rm -f $(NOISE_OUT)/*.summary $(NOISE_OUT)/*.rpt $(NOISE_OUT)/*.fix.tsv $(NOISE_OUT)/summary.txt $(NOISE_OUT)/failures
	$(call noise_run,fde_bank,slow)
	$(call noise_run,fde_bank,typ)
	$(call noise_run,fde_bank,fast)
	$(call noise_run,fde_top,slow)
	$(call noise_run,fde_top,typ)
	$(call noise_run,fde_top,fast)
	@{ echo "# Crosstalk glitch of both levels, written by make noise from scripts/noise.py"; \
	    echo "# from $(NOISE_SOURCE) with the threshold of $(NOISE_THRESHOLD)"; \
	    for level in $(NOISE_LEVELS); do for corner in $(NOISE_CORNERS); do \
	        cat $(NOISE_OUT)/$${level}_$$corner.summary 2>/dev/null \
	            || echo "$$level $$corner: no summary" >> $(NOISE_OUT)/failures; \
	    done; done; } > $(NOISE_OUT)/summary.txt
	@if [ -s $(NOISE_OUT)/failures ]; then \
	    sed 's/^/noise: FAIL /' $(NOISE_OUT)/failures; echo "noise: wrote $(NOISE_OUT)/summary.txt"; exit 1; \
	fi
	@echo "noise: PASS at both levels and every corner, wrote $(NOISE_OUT)/summary.txt"

# Fix lists of one level for the flow's noise repair
# Nets over the threshold are what the repair takes, so only a check that
# can't run (exit 2) or a failed session stops it.
noise-fixes: $(NOISE_THRESHOLD)
	@mkdir -p $(NOISE_OUT); rm -f $(NOISE_OUT)/*.fix.tsv $(NOISE_OUT)/failures
	$(call noise_run,$(NOISE_FIX_LEVEL),slow)
	$(call noise_run,$(NOISE_FIX_LEVEL),typ)
	$(call noise_run,$(NOISE_FIX_LEVEL),fast)
	@if [ -s $(NOISE_OUT)/failures ] && grep -qv ": exit 1$$" $(NOISE_OUT)/failures; then \
	    sed 's/^/noise-fixes: FAIL /' $(NOISE_OUT)/failures; exit 1; \
	fi
	@for corner in $(NOISE_CORNERS); do test -r $(NOISE_OUT)/$(NOISE_FIX_LEVEL)_$$corner.fix.tsv \
	    || { echo "noise-fixes: FAIL no fix list for $$corner"; exit 1; }; done

# Planted faults on the bank's slow parasitics
# One net of an inv_1 gets a coupling of ten times its own capacitance to a
# net that switches in functional mode, which must take it over the
# threshold. Another net loses its driver entry or a resistor value, and a
# switching net loses its window, each of which must stop the check with an
# error. The windowed sum itself is held to hand-worked cases first.
NOISE_FAULT_OUT := $(NOISE_OUT)/faults
NOISE_FAULT_SPEF = $(call noise_path,$(NOISE_SPEF),fde_bank,slow)

# noise_fault_inputs(folder): the clean run's slews and windows
noise_fault_inputs = cp $(NOISE_FAULT_OUT)/clean/fde_bank_slow_*.slews $(NOISE_FAULT_OUT)/clean/fde_bank_slow_*.windows $(1)/

noise-fault: $(NOISE_THRESHOLD)
	@rm -rf $(NOISE_FAULT_OUT); mkdir -p $(addprefix $(NOISE_FAULT_OUT)/,clean coupling driver line window)
	@echo "noise-fault: the windowed sum on hand-worked cases"
	@python3 tests/cases/noise/window_cases.py || { echo "noise-fault: FAIL the windowed sum"; exit 1; }
	@test -r $(NOISE_FAULT_SPEF) || { echo "noise-fault: FAIL missing $(NOISE_FAULT_SPEF)"; exit 1; }
	@echo "noise-fault: the clean parasitics"
	@$(call noise_sessions,fde_bank,slow,$(NOISE_FAULT_SPEF),$(NOISE_FAULT_OUT)/clean) \
	    || { echo "noise-fault: FAIL no windows or slews"; exit 1; }
	@$(call noise_check,fde_bank,slow,$(NOISE_FAULT_SPEF),$(NOISE_FAULT_OUT)/clean) > $(NOISE_FAULT_OUT)/clean/check.log 2>&1; \
	    test $$? -le 1 || { tail -3 $(NOISE_FAULT_OUT)/clean/check.log; echo "noise-fault: FAIL the clean run stopped"; exit 1; }
	@echo "noise-fault: a planted coupling"
	@python3 tests/cases/noise/plant_coupling.py $(NOISE_FAULT_SPEF) $(NOISE_FAULT_OUT)/coupling/planted.spef --kind coupling \
	    --windows $(NOISE_FAULT_OUT)/clean/fde_bank_slow_func.windows > $(NOISE_FAULT_OUT)/coupling/plant.log; \
	    cat $(NOISE_FAULT_OUT)/coupling/plant.log
	@$(call noise_fault_inputs,$(NOISE_FAULT_OUT)/coupling)
	@net=$$(sed -n 's/^planted //p' $(NOISE_FAULT_OUT)/coupling/plant.log); \
	if cut -f1 $(NOISE_FAULT_OUT)/clean/fde_bank_slow.fix.tsv | grep -qxF "$$net"; then \
	    echo "noise-fault: FAIL $$net is over the threshold before the fault"; exit 1; fi; \
	$(call noise_check,fde_bank,slow,$(NOISE_FAULT_OUT)/coupling/planted.spef,$(NOISE_FAULT_OUT)/coupling) \
	    > $(NOISE_FAULT_OUT)/coupling/check.log 2>&1; status=$$?; \
	grep "FAIL func $$net " $(NOISE_FAULT_OUT)/coupling/check.log | cut -c1-200; \
	test $$status -eq 1 || { echo "noise-fault: FAIL the planted coupling gave exit $$status"; exit 1; }; \
	sed -n '/^==== mode func/,/^==== mode shift/p' $(NOISE_FAULT_OUT)/coupling/fde_bank_slow.rpt \
	    | sed -n '/^== over the threshold/,/^$$/p' | grep -q "^$$net " \
	    || { echo "noise-fault: FAIL $$net was not reported over the threshold in func"; exit 1; }; \
	cut -f1 $(NOISE_FAULT_OUT)/coupling/fde_bank_slow.fix.tsv | grep -qxF "$$net" \
	    || { echo "noise-fault: FAIL $$net is missing from the fix list"; exit 1; }
	@echo "noise-fault: a net without its driver entry"
	@python3 tests/cases/noise/plant_coupling.py $(NOISE_FAULT_SPEF) $(NOISE_FAULT_OUT)/driver/planted.spef --kind driver \
	    > $(NOISE_FAULT_OUT)/driver/plant.log; cat $(NOISE_FAULT_OUT)/driver/plant.log
	@$(call noise_fault_inputs,$(NOISE_FAULT_OUT)/driver)
	@$(call noise_check,fde_bank,slow,$(NOISE_FAULT_OUT)/driver/planted.spef,$(NOISE_FAULT_OUT)/driver) \
	    > $(NOISE_FAULT_OUT)/driver/check.log 2>&1; status=$$?; \
	grep "ERROR" $(NOISE_FAULT_OUT)/driver/check.log; \
	test $$status -eq 2 || { echo "noise-fault: FAIL the missing driver gave exit $$status"; exit 1; }; \
	grep -q "no driver entry" $(NOISE_FAULT_OUT)/driver/check.log \
	    || { echo "noise-fault: FAIL the check stopped for another reason"; exit 1; }
	@echo "noise-fault: a resistor line without its value"
	@python3 tests/cases/noise/plant_coupling.py $(NOISE_FAULT_SPEF) $(NOISE_FAULT_OUT)/line/planted.spef --kind line \
	    > $(NOISE_FAULT_OUT)/line/plant.log; cat $(NOISE_FAULT_OUT)/line/plant.log
	@$(call noise_fault_inputs,$(NOISE_FAULT_OUT)/line)
	@$(call noise_check,fde_bank,slow,$(NOISE_FAULT_OUT)/line/planted.spef,$(NOISE_FAULT_OUT)/line) \
	    > $(NOISE_FAULT_OUT)/line/check.log 2>&1; status=$$?; \
	grep "ERROR" $(NOISE_FAULT_OUT)/line/check.log; \
	test $$status -eq 2 || { echo "noise-fault: FAIL the broken line gave exit $$status"; exit 1; }; \
	grep -q "cannot read" $(NOISE_FAULT_OUT)/line/check.log \
	    || { echo "noise-fault: FAIL the check stopped for another reason"; exit 1; }
	@echo "noise-fault: a switching net without its window"
	@$(call noise_fault_inputs,$(NOISE_FAULT_OUT)/window)
	@awk -F '\t' '!dropped && $$2 == "window" { dropped = 1; print "noise-fault: dropped the func window of " $$1 > "/dev/stderr"; next } { print }' \
	    $(NOISE_FAULT_OUT)/clean/fde_bank_slow_func.windows > $(NOISE_FAULT_OUT)/window/fde_bank_slow_func.windows
	@$(call noise_check,fde_bank,slow,$(NOISE_FAULT_SPEF),$(NOISE_FAULT_OUT)/window) \
	    > $(NOISE_FAULT_OUT)/window/check.log 2>&1; status=$$?; \
	grep "ERROR" $(NOISE_FAULT_OUT)/window/check.log; \
	test $$status -eq 2 || { echo "noise-fault: FAIL the missing window gave exit $$status"; exit 1; }; \
	grep -q "no func window" $(NOISE_FAULT_OUT)/window/check.log \
	    || { echo "noise-fault: FAIL the check stopped for another reason"; exit 1; }
	@echo "noise-fault: PASS the windowed sum, the planted coupling, the missing driver, the broken line and the missing window were caught"
