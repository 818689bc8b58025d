# Scan shift simulation of every chain at both levels

SCAN_OUT := $(BUILD)/scan
SCAN_THREADS ?= 4
SCAN_FLOW := $(BUILD)/flow
SCAN_STAGE ?= 6_final
SCAN_KIT_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SCAN_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
SCAN_LEFS = $(SCAN_KIT_LEF)/sg13g2_tech.lef $(SCAN_KIT_LEF)/sg13g2_stdcell.lef \
    $(SCAN_SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SCAN_SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
SCAN_RUN = SCAN_THREADS=$(SCAN_THREADS) tests/scan/run.sh

# The flush reads the final layouts and does not rebuild them.
.PHONY: scan scan-bank scan-top scan-fault

scan:
	@mkdir -p $(SCAN_OUT); rm -f $(SCAN_OUT)/fde_bank.txt $(SCAN_OUT)/fde_top.txt; passed=0; failed=0; \
	for level in bank top; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-$$level; \
	    test -f $(SCAN_OUT)/fde_$$level.txt || { failed=$$((failed + 1)); continue; }; \
	    line=$$(grep -E '^scan: fde_[a-z]+: [0-9]+ passed, [0-9]+ failed$$' $(SCAN_OUT)/fde_$$level.txt | tail -1); \
	    if [ -z "$$line" ]; then failed=$$((failed + 1)); continue; fi; \
	    passed=$$((passed + $$(echo "$$line" | sed -E 's/.*: ([0-9]+) passed.*/\1/'))); \
	    failed=$$((failed + $$(echo "$$line" | sed -E 's/.* ([0-9]+) failed$$/\1/'))); \
	done; \
	echo "scan: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

scan-bank:
	@mkdir -p $(SCAN_OUT)
	@$(SCAN_RUN) fde_bank $(SCAN_OUT)/fde_bank $(SCAN_FLOW)/fde_bank/$(SCAN_STAGE).def "$(SCAN_LEFS)" | tee $(SCAN_OUT)/fde_bank.txt; \
	exit $${PIPESTATUS[0]}

scan-top:
	@mkdir -p $(SCAN_OUT)
	@$(SCAN_RUN) fde_top $(SCAN_OUT)/fde_top $(SCAN_FLOW)/fde_top/$(SCAN_STAGE).def \
	    "$(SCAN_LEFS) $(SCAN_FLOW)/fde_bank/fde_bank.lef" $(SCAN_OUT)/fde_bank | tee $(SCAN_OUT)/fde_top.txt; \
	exit $${PIPESTATUS[0]}

# Cut one link of the bank in a copy of its netlist, once a scan flop's scan
# input on the last chain and once a plain flop's data input on the first.
# Each copy must fail the cut chain in both runs and keep the intact bank's
# verdict on the rest. SCAN_FAULT_FLOP names one flop to cut in place of both.
SCAN_FAULT_FLOP ?=
SCAN_FAULT_CASES = $(if $(SCAN_FAULT_FLOP),named,scan plain)
scan_failing = $$(grep -ohE "$(1): chain [0-9]+ FAIL" $(2) | grep -oE '[0-9]+' | sort -un | tr '\n' ' ')
scan-fault:
	@mkdir -p $(SCAN_OUT)/fault
	@test -f $(SCAN_OUT)/fde_bank.txt || { echo "scan-fault: run make scan-bank first"; echo "scan-fault: 0 passed, 1 failed"; exit 1; }
	@passed=0; failed=0; \
	for case in $(SCAN_FAULT_CASES); do \
	    out=$(SCAN_OUT)/fault/$$case; mkdir -p $$out; \
	    cut=--cut-$$case; test $$case = named && cut="$(SCAN_FAULT_FLOP)"; \
	    echo "scan-fault: $$case case"; \
	    $(SCAN_RUN) fde_bank $$out $(SCAN_FLOW)/fde_bank/$(SCAN_STAGE).def "$(SCAN_LEFS)" "" "$$cut" > $$out/run.txt 2>&1; \
	    status=$$?; \
	    grep -E '^(break|scan: fde_bank: (two|four)-state: chain|scan: fde_bank: [0-9]+ passed)' $$out/run.txt; \
	    flop=$$(sed -nE 's/^break: cut the (scan|data) input of \\?([^ ,]+).*$$/\2/p' $$out/run.txt); \
	    chain=$$(sed 's/\\//g' $$out/chains.txt.order 2>/dev/null | awk -v name="$$flop" '$$2 == name { print $$1 }'); \
	    ok=1; \
	    for run in two-state four-state; do \
	        intact=$(call scan_failing,$$run,$(SCAN_OUT)/fde_bank.txt); \
	        broken=$(call scan_failing,$$run,$$out/run.txt); \
	        expected=$$(echo $$intact $$chain | tr ' ' '\n' | grep -v '^$$' | sort -un | tr '\n' ' '); \
	        echo "scan-fault: $$case: $$run fails chains $$broken(intact bank: $$intact)"; \
	        [ "$$broken" = "$$expected" ] || ok=0; \
	    done; \
	    echo "scan-fault: $$case: cut $$flop on chain $$chain"; \
	    if [ $$status -ne 0 ] && [ -n "$$flop" ] && [ -n "$$chain" ] && [ $$ok -eq 1 ]; then \
	        passed=$$((passed + 1)); \
	    else \
	        echo "scan-fault: $$case: the flush did not fail the cut chain alone"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "scan-fault: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
