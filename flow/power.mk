# Power breakdown of the routed layouts

BUILD ?= build
SIGNOFF_DIR ?= $(BUILD)/signoff
FLOW_DIR ?= $(BUILD)/flow
POWER_OUT ?= $(BUILD)/power
POWER_THREADS ?= 4
POWER_PYTHON := OMP_NUM_THREADS=1 python3

# Sign-off reports power at the typical corner, so the tables read the
# typical Liberty for pin directions and clock pins.
POWER_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
POWER_SRAM ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
POWER_LIBS = $(POWER_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(POWER_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
    $(POWER_SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
POWER_LIBS_fde_bank = $(POWER_LIBS)
POWER_LIBS_fde_top = $(POWER_LIBS) $(FLOW_DIR)/fde_bank/fde_bank_typ.lib
POWER_CLOCKS_fde_bank = clk ring_clk
POWER_CLOCKS_fde_top = clk ring_clk scan_clk
POWER_BLOCKS_fde_bank =
POWER_BLOCKS_fde_top = --block fde_bank=$(POWER_OUT)/fde_bank/kinds.csv

# Sign-off's power of a bank is that of u_bank0 in the top's workload, so
# the cycle-level activity of the bank is read there too.
POWER_SCOPE_fde_bank = fde_tb.dut.u_bank0
POWER_SCOPE_fde_top = fde_tb.dut
POWER_ACTIVITY := $(POWER_OUT)/activity

.PHONY: power-table power-activity power-table-fault power-gates

power-activity:
	$(POWER_PYTHON) scripts/register_activity.py --out $(POWER_ACTIVITY) --threads $(POWER_THREADS) \
	    --netlist fde_bank=$(FLOW_DIR)/fde_bank/6_final.v --scope fde_bank=$(POWER_SCOPE_fde_bank) \
	    --netlist fde_top=$(FLOW_DIR)/fde_top/6_final.v --scope fde_top=$(POWER_SCOPE_fde_top) \
	    --liberty $(POWER_LIBS_fde_top) --clocks clk ring_clk --models $(TB_MODELS)

# power_run(level, signoff folder, netlist, cycle-level activity folder, output folder)
power_run = $(POWER_PYTHON) scripts/power_table.py --level $(1) --signoff $(2) --netlist $(3) \
    --liberty $(POWER_LIBS_$(1)) --clocks $(POWER_CLOCKS_$(1)) $(POWER_BLOCKS_$(1)) \
    --registers $(4)/registers.csv --srams $(4)/srams.csv --out $(5)

power-table: power-activity
	$(call power_run,fde_bank,$(SIGNOFF_DIR)/fde_bank,$(FLOW_DIR)/fde_bank/6_final.v,$(POWER_ACTIVITY)/fde_bank,$(POWER_OUT)/fde_bank)
	$(call power_run,fde_top,$(SIGNOFF_DIR)/fde_top,$(FLOW_DIR)/fde_top/6_final.v,$(POWER_ACTIVITY)/fde_top,$(POWER_OUT)/fde_top)
	@echo "power-table: tables in $(POWER_OUT)/fde_bank and $(POWER_OUT)/fde_top"

# Bad inputs, each made from the bank's own inputs by one change
POWER_FAULTS := $(POWER_OUT)/faults
POWER_CASES := tests/cases/checks/power_table

power-table-fault: power-activity
	@rm -rf $(POWER_FAULTS)
	@$(POWER_PYTHON) $(POWER_CASES)/make_cases.py --signoff $(SIGNOFF_DIR)/fde_bank \
	    --netlist $(FLOW_DIR)/fde_bank/6_final.v --activity $(POWER_ACTIVITY)/fde_bank --out $(POWER_FAULTS)
	@$(call power_run,fde_bank,$(POWER_FAULTS)/good/signoff,$(POWER_FAULTS)/good/6_final.v,$(POWER_FAULTS)/good/activity,$(POWER_FAULTS)/good/out) \
	    > $(POWER_FAULTS)/good/check.log 2>&1 && echo "power-table-fault: case good passed, as it must" \
	    || { tail -3 $(POWER_FAULTS)/good/check.log; echo "power-table-fault: FAIL the unchanged inputs did not pass"; exit 1; }
	@failed=0; \
	while read -r name pattern; do \
	    case_dir=$(POWER_FAULTS)/$$name; \
	    $(call power_run,fde_bank,$$case_dir/signoff,$$case_dir/6_final.v,$$case_dir/activity,$$case_dir/out) > $$case_dir/check.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ]; then echo "power-table-fault: FAIL case $$name passed"; failed=1; \
	    elif ! grep -q -E "$$pattern" $$case_dir/check.log; then \
	        echo "power-table-fault: FAIL case $$name stopped without the expected miss: $$(grep FAIL $$case_dir/check.log | head -1)"; failed=1; \
	    else echo "power-table-fault: case $$name failed as it must: $$(grep -E "$$pattern" $$case_dir/check.log | head -1 | cut -c1-160)"; fi; \
	done < $(POWER_CASES)/cases.txt; \
	test $$failed -eq 0 && echo "power-table-fault: PASS every bad input failed" || { echo "power-table-fault: FAIL"; exit 1; }

# Each clock gate's place against its registers, and the tree behind it
# With GATES_BEFORE=folder (a flow folder of another layout), every gate's
# distance is also given beside its distance there.
GATES_BEFORE ?=

power-gates:
	@for level in fde_bank fde_top; do \
	    mkdir -p $(POWER_OUT)/$$level; \
	    GATES_DB=$(FLOW_DIR)/$$level/6_final.odb GATES_REPORT=$(POWER_OUT)/$$level/gates.tsv \
	        laypnr -no_init -exit -threads 1 scripts/clock_gates.tcl > $(POWER_OUT)/$$level/gates.log 2>&1; \
	    grep '^clock-gates:' $(POWER_OUT)/$$level/gates.log; \
	    grep -q '^clock-gates: [0-9]* gates' $(POWER_OUT)/$$level/gates.log || { tail -3 $(POWER_OUT)/$$level/gates.log; exit 1; }; \
	    test -n "$(GATES_BEFORE)" || continue; \
	    GATES_DB=$(GATES_BEFORE)/$$level/6_final.odb GATES_REPORT=$(POWER_OUT)/$$level/gates_before.tsv \
	        laypnr -no_init -exit -threads 1 scripts/clock_gates.tcl > $(POWER_OUT)/$$level/gates_before.log 2>&1; \
	    grep -q '^clock-gates: [0-9]* gates' $(POWER_OUT)/$$level/gates_before.log || { tail -3 $(POWER_OUT)/$$level/gates_before.log; exit 1; }; \
	    python3 scripts/gate_distances.py --before $(POWER_OUT)/$$level/gates_before.tsv \
	        --after $(POWER_OUT)/$$level/gates.tsv --out $(POWER_OUT)/$$level/gates_compare.tsv --level $$level || exit 1; \
	done
