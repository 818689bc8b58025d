# Hand-off views of both levels

HANDOFF_OUT := $(BUILD)/handoff
HANDOFF_SOURCE ?= $(FLOW_OUT)
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS := slow typ fast

# Files copied from the final layouts, as name:source
# The Liberty views are copied apart, since each gets a header that names
# the mode it covers.
handoff_fde_bank = fde_bank.gds:$(HANDOFF_SOURCE)/fde_bank/6_fill.gds \
    fde_bank.lef:$(HANDOFF_SOURCE)/fde_bank/fde_bank.lef \
    fde_bank.v:$(HANDOFF_SOURCE)/fde_bank/6_final.v \
    $(foreach corner,$(HANDOFF_CORNERS),fde_bank_$(corner).spef:$(HANDOFF_SOURCE)/fde_bank/6_final_$(corner).spef) \
    fde_bank.func.sdc:constraints/fde_bank.func.sdc fde_bank.shift.sdc:constraints/fde_bank.shift.sdc
handoff_fde_top = fde_top.gds:$(HANDOFF_SOURCE)/fde_top/6_fill.gds \
    fde_top.v:$(HANDOFF_SOURCE)/fde_top/6_final.v \
    $(foreach corner,$(HANDOFF_CORNERS),fde_top_$(corner).spef:$(HANDOFF_SOURCE)/fde_top/6_final_$(corner).spef) \
    fde_top.func.sdc:constraints/fde_top.func.sdc fde_top.shift.sdc:constraints/fde_top.shift.sdc

# Views of the top that the hand-off writes itself
HANDOFF_VIEWS := $(HANDOFF_OUT)/views

# copy_views(level folder, name:source list)
define copy_views
	@mkdir -p $(1)
	@for item in $(2); do \
	    source=$${item#*:}; \
	    test -s $$source || { echo "handoff: missing $$source"; exit 1; }; \
	    cp $$source $(1)/$${item%%:*}; \
	done
endef

# top_views(mode, suffix of the file names, labelling options)
define top_views
	@grep -v '^set_driving_cell' constraints/fde_top.$(1).sdc > $(HANDOFF_VIEWS)/fde_top$(2).views.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff: $(1) timing view of fde_top at the $$corner corner"; \
	    FLOW_LEVEL=flat FLOW_OUT=$(HANDOFF_VIEWS) FLOW_THREADS=$(HANDOFF_THREADS) \
	    FLAT_CORNER=$$corner FLAT_MODE=$(1) FLAT_VIEW=flat FLAT_BANKS="$(FLAT_BANKS)" \
	    FLAT_TOP_NETLIST=$(HANDOFF_OUT)/fde_top/fde_top.v FLAT_TOP_SPEF=$(HANDOFF_OUT)/fde_top/fde_top_$$corner.spef \
	    FLAT_BANK_NETLIST=$(HANDOFF_OUT)/fde_bank/fde_bank.v FLAT_BANK_SPEF=$(HANDOFF_OUT)/fde_bank/fde_bank_$$corner.spef \
	    FLAT_SDC=$(HANDOFF_VIEWS)/fde_top$(2).views.sdc FLAT_BANK_SDC=$(HANDOFF_OUT)/fde_bank/fde_bank.$(1).sdc \
	    FLAT_REPORT=$(HANDOFF_VIEWS)/fde_top_$$corner$(2).rpt FLAT_PIN_TABLE=$(HANDOFF_VIEWS)/fde_top_$$corner$(2).pins \
	    FLAT_MODEL=$(HANDOFF_VIEWS)/fde_top_$$corner$(2).lib \
	    $(call pnr_run,flow/lib/flat.tcl,$(HANDOFF_VIEWS)/fde_top_$$corner$(2).log) || exit 1; \
	    python3 scripts/handoff_views.py liberty $(HANDOFF_VIEWS)/fde_top_$$corner$(2).lib \
	        $(HANDOFF_OUT)/fde_top/fde_top_$$corner$(2).lib --sdc $(HANDOFF_VIEWS)/fde_top$(2).views.sdc \
	        --level fde_top --corner $$corner $(3) || exit 1; \
	done
endef

# Shift view check at the chip boundary
# shift_view_check(view, pin table of its session, report)
SHIFT_VIEW_CHIP := tests/cases/checks/shift_view/chip.v
shift_view_check = SHIFT_VIEW=$(1) SHIFT_PINS=$(2) SHIFT_REPORT=$(3) SHIFT_NETLIST=$(SHIFT_VIEW_CHIP) \
    sta -no_init -no_splash -threads 1 -exit scripts/check_shift_view.tcl > $(3).log 2>&1; \
    status=$$?; grep -E "^(shift-view:|Error)" $(3).log; \
    test $$status -eq 0 || { grep -q "^shift-view: FAIL" $(3).log || echo "shift-view: FAIL the check stopped with status $$status"; false; }

.PHONY: handoff
handoff: THREADS = $(HANDOFF_THREADS)
handoff:
	@echo "handoff: copy the final layouts"
	@rm -rf $(HANDOFF_OUT)/fde_bank $(HANDOFF_OUT)/fde_top $(HANDOFF_VIEWS) $(HANDOFF_OUT)/manifest.txt
	$(call copy_views,$(HANDOFF_OUT)/fde_bank,$(handoff_fde_bank) \
	    $(foreach corner,$(HANDOFF_CORNERS),fde_bank_$(corner).source.lib:$(HANDOFF_SOURCE)/fde_bank/fde_bank_$(corner).lib))
	$(call copy_views,$(HANDOFF_OUT)/fde_top,$(handoff_fde_top))
	$(call copy_views,$(HANDOFF_VIEWS),fde_top.odb:$(HANDOFF_SOURCE)/fde_top/6_final.odb \
	    fde_bank.views.sdc:$(HANDOFF_SOURCE)/fde_bank/views.sdc)
	$(call bank_pair_check,$(HANDOFF_SOURCE),$(HANDOFF_OUT)/fde_bank/fde_bank_slow.source.lib,\
	    $(foreach corner,$(HANDOFF_CORNERS),6_final_$(corner).spef:$(HANDOFF_OUT)/fde_bank/fde_bank_$(corner).spef))

# Label the bank's timing views with the mode of the constraints that the
# views stamp holds, and derate their clock-to-output arcs as the top's
	@grep -q "^$$(sha256sum < $(HANDOFF_VIEWS)/fde_bank.views.sdc | cut -c1-64) .*/views.sdc$$" \
	    $(HANDOFF_SOURCE)/fde_bank/stamps/views \
	    || { echo "handoff: the bank's views were not written from $(HANDOFF_SOURCE)/fde_bank/views.sdc"; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	    python3 scripts/handoff_views.py liberty $(HANDOFF_OUT)/fde_bank/fde_bank_$$corner.source.lib \
	        $(HANDOFF_OUT)/fde_bank/fde_bank_$$corner.lib --sdc $(HANDOFF_VIEWS)/fde_bank.views.sdc \
	        --level fde_bank --corner $$corner --derate-clock-to-output || exit 1; \
	    rm $(HANDOFF_OUT)/fde_bank/fde_bank_$$corner.source.lib; \
	done

	@echo "handoff: abstract of fde_top"
	@FLOW_LEVEL=fde_top FLOW_OUT=$(HANDOFF_VIEWS) FLOW_THREADS=$(HANDOFF_THREADS) \
	    FLOW_BANK_LEF=$(HANDOFF_OUT)/fde_bank/fde_bank.lef \
	    TOP_ABSTRACT_DB=$(HANDOFF_VIEWS)/fde_top.odb TOP_ABSTRACT_LEF=$(HANDOFF_OUT)/fde_top/fde_top.lef \
	    $(call pnr_run,flow/lib/top_abstract.tcl,$(HANDOFF_VIEWS)/fde_top_lef.log)
	@rm -f $(HANDOFF_VIEWS)/fde_top.odb

# The timing views come from the flat netlist, so they hold the banks' own
# paths to the ring and scan ports, and from an SDC without the driving
# cells, which would count the slow buffer into every arc. Each corner and
# mode is a session of its own with both levels' parasitics of that corner.
# Both modes' views get the derates on their clock-to-output arcs, which the
# model writer leaves out.
	$(call top_views,func,,--derate-clock-to-output)
	$(call top_views,shift,.shift,--derate-clock-to-output)

# Read each shift view back and time its chain ports at the chip boundary
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff: check the shift view of fde_top at the $$corner corner"; \
	    $(call shift_view_check,$(HANDOFF_OUT)/fde_top/fde_top_$$corner.shift.lib,$(HANDOFF_VIEWS)/fde_top_$$corner.shift.pins,$(HANDOFF_VIEWS)/fde_top_$$corner.shift.check) \
	        || exit 1; \
	done

# List every view with its checksum, then check that each level's GDS holds
# its layout, the top's with the four banks, and is the file that sign-off
# judged
	@cd $(HANDOFF_OUT) && { \
	    echo "# Hand-off views of fde_top and fde_bank, written by make handoff from $(HANDOFF_SOURCE)"; \
	    echo "# sha256, bytes, file"; \
	    for file in fde_bank/* fde_top/*; do \
	        echo "$$(sha256sum < $$file | cut -c1-64) $$(stat -c %s $$file) $$file"; \
	    done; \
	} > manifest.txt
# The count is of the copied files, the bank's views, the top's functional
# and shift views of every corner and the top's abstract.
	@count=$$(grep -vc '^#' $(HANDOFF_OUT)/manifest.txt); \
	expected=$$(( $(words $(handoff_fde_bank) $(handoff_fde_top)) + 3 * $(words $(HANDOFF_CORNERS)) + 1 )); \
	test $$count -eq $$expected || { echo "handoff: the manifest lists $$count files, not $$expected"; exit 1; }; \
	for corner in $(HANDOFF_CORNERS); do \
	    grep -q " fde_top/fde_top_$$corner.shift.lib$$" $(HANDOFF_OUT)/manifest.txt \
	        || { echo "handoff: the manifest lists no shift view of the $$corner corner"; exit 1; }; \
	done; \
	echo "handoff: $$count views listed in $(HANDOFF_OUT)/manifest.txt"
	@status=0; rm -f $(HANDOFF_OUT)/signoff_gds.txt; \
	for level in fde_bank fde_top; do \
	    partition=""; test $$level = fde_bank || partition="--partition fde_bank --count 4"; \
	    $(or $(PYTHON_EXE),python3) scripts/handoff_views.py gds $(HANDOFF_OUT)/$$level/$$level.gds --top $$level \
	        $$partition --masters RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
	        --signoff-report $(HANDOFF_SIGNOFF)/$$level/report.json --signoff-config signoff/$$level.toml \
	        | tee -a $(HANDOFF_OUT)/signoff_gds.txt; \
	    test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; \
	sed 's/^/# /' $(HANDOFF_OUT)/signoff_gds.txt >> $(HANDOFF_OUT)/manifest.txt; \
	test $$status -eq 0 && echo "handoff: PASS" || { echo "handoff: FAIL, see $(HANDOFF_OUT)/manifest.txt"; exit 1; }

# Two bad shift views, made from the slow view of the last hand-off: one
# whose scan_out[5] arcs hang on clk, and the session's own view without the
# derates on its clock-to-output arcs. The check must fail on each and name
# the miss.
HANDOFF_FAULT_OUT := $(HANDOFF_VIEWS)/faults

.PHONY: handoff-view-fault
handoff-view-fault:
	@test -s $(HANDOFF_OUT)/fde_top/fde_top_slow.shift.lib || { echo "handoff-view-fault: no shift view, run make handoff"; exit 1; }
	@mkdir -p $(HANDOFF_FAULT_OUT)
	@sed -f tests/cases/checks/shift_view/broken_arc.sed $(HANDOFF_OUT)/fde_top/fde_top_slow.shift.lib \
	    > $(HANDOFF_FAULT_OUT)/fde_top_slow.shift.lib
	@changed=$$(diff $(HANDOFF_OUT)/fde_top/fde_top_slow.shift.lib $(HANDOFF_FAULT_OUT)/fde_top_slow.shift.lib | grep -c '^>'); \
	test $$changed -gt 0 || { echo "handoff-view-fault: FAIL the fault was not planted"; exit 1; }; \
	echo "handoff-view-fault: $$changed arcs of scan_out[5] moved to clk"
	@$(call shift_view_check,$(HANDOFF_FAULT_OUT)/fde_top_slow.shift.lib,$(HANDOFF_VIEWS)/fde_top_slow.shift.pins,$(HANDOFF_FAULT_OUT)/check) \
	    && { echo "handoff-view-fault: FAIL the check passed on the broken view"; exit 1; }; \
	grep -q "miss scan_out\[5\] has no setup path" $(HANDOFF_FAULT_OUT)/check.log \
	    || { echo "handoff-view-fault: FAIL the check stopped without naming scan_out[5]"; exit 1; }; \
	echo "handoff-view-fault: PASS the check failed on the broken arc, as it must"
	@mkdir -p $(HANDOFF_FAULT_OUT)/nominal
	@python3 scripts/handoff_views.py liberty $(HANDOFF_VIEWS)/fde_top_slow.shift.lib $(HANDOFF_FAULT_OUT)/nominal/fde_top_slow.shift.lib \
	    --sdc $(HANDOFF_VIEWS)/fde_top.shift.views.sdc --level fde_top --corner slow
	@$(call shift_view_check,$(HANDOFF_FAULT_OUT)/nominal/fde_top_slow.shift.lib,$(HANDOFF_VIEWS)/fde_top_slow.shift.pins,$(HANDOFF_FAULT_OUT)/nominal/check) \
	    && { echo "handoff-view-fault: FAIL the check passed on the nominal view"; exit 1; }; \
	grep -q "miss scan_out\* setup: worst slack" $(HANDOFF_FAULT_OUT)/nominal/check.log \
	    || { echo "handoff-view-fault: FAIL the check stopped without the optimistic scan_out figure"; exit 1; }; \
	echo "handoff-view-fault: PASS the check failed on the nominal clock-to-output arcs, as it must"

# Pin order document from the top's final DEF, for the run named
PIN_ORDER_DEF ?= $(FLOW_OUT)/fde_top/6_final.def

.PHONY: pin-order
pin-order:
	$(if $(PIN_ORDER_RUN),,$(error name the run of $(PIN_ORDER_DEF) with PIN_ORDER_RUN=NAME))
	python3 flow/lib/pin_order.py --def $(PIN_ORDER_DEF) --run $(PIN_ORDER_RUN) --output doc/pin_order.rst

# Generated tables of the integration notes, for the run named
# The clock and port slack tables come from the flat timing summary, which
# must be of the same netlists, and the chain and supply tables from the
# final DEFs, whose chains the scan flush's tracer follows.
INTEGRATION_OUT := $(BUILD)/integration

.PHONY: integration-tables
integration-tables:
	$(if $(INTEGRATION_RUN),,$(error name the run of the final layouts with INTEGRATION_RUN=NAME))
	@mkdir -p $(INTEGRATION_OUT)/fde_bank $(INTEGRATION_OUT)/fde_top
	@echo "integration: trace the chains of fde_bank"
	@SCAN_LEFS="$(SCAN_LEFS)" SCAN_DEF=$(FLOW_OUT)/fde_bank/6_final.def SCAN_NETLIST=$(INTEGRATION_OUT)/fde_bank/final.v \
	    SCAN_CHAINS=$(INTEGRATION_OUT)/fde_bank/chains.txt \
	    openroad -exit -no_init -threads 1 tests/scan/chains.tcl > $(INTEGRATION_OUT)/fde_bank/chains.log 2>&1 \
	    || { grep "^scan:" $(INTEGRATION_OUT)/fde_bank/chains.log; echo "integration: the bank's chains do not trace"; exit 1; }
	@echo "integration: trace the chains of fde_top"
	@SCAN_LEFS="$(SCAN_LEFS) $(FLOW_OUT)/fde_bank/fde_bank.lef" SCAN_DEF=$(FLOW_OUT)/fde_top/6_final.def \
	    SCAN_NETLIST=$(INTEGRATION_OUT)/fde_top/final.v SCAN_CHAINS=$(INTEGRATION_OUT)/fde_top/chains.txt \
	    SCAN_BANK_CHAINS=$(INTEGRATION_OUT)/fde_bank/chains.txt \
	    openroad -exit -no_init -threads 1 tests/scan/chains.tcl > $(INTEGRATION_OUT)/fde_top/chains.log 2>&1 \
	    || { grep "^scan:" $(INTEGRATION_OUT)/fde_top/chains.log; echo "integration: the top's chains do not trace"; exit 1; }
	python3 scripts/integration_tables.py --run $(INTEGRATION_RUN) --flat $(FLAT_OUT)/summary.txt \
	    --top-netlist $(FLOW_OUT)/fde_top/6_final.v --bank-netlist $(FLOW_OUT)/fde_bank/6_final.v \
	    --top-def $(FLOW_OUT)/fde_top/6_final.def --bank-def $(FLOW_OUT)/fde_bank/6_final.def \
	    --top-chains $(INTEGRATION_OUT)/fde_top/chains.txt --bank-chains $(INTEGRATION_OUT)/fde_bank/chains.txt \
	    --doc doc/integration.rst
