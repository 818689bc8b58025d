# Four-state reset check of the RTL

XCHECK_OUT := $(BUILD)/xcheck
XCHECK_SEED ?= 1
XCHECK_RANDOM_SEED ?= 7
XCHECK_RUN = XCHECK_SEED=$(XCHECK_SEED) tests/xcheck/run.sh

.PHONY: xcheck xcheck-random xcheck-fault

xcheck:
	@$(XCHECK_RUN) $(XCHECK_OUT)/rtl $(TB_MODELS)

# Random two-state start of fde_top, in which only the assertions and the
# valid outputs are checked
xcheck-random:
	@XCHECK_RANDOM=$(XCHECK_RANDOM_SEED) $(XCHECK_RUN) $(XCHECK_OUT)/random $(TB_MODELS)

# Drop one reset in a copy of the RTL: the top's cor_valid, the shift byte of
# every bank's last ring node, the write enable of the overlap-add SRAMs and
# the bank's frame counter, which the clock gates' enables decode, and the
# turn counter of the inverse transform's interleaved delay lines. Each copy
# must fail with an unknown value reported at the place named last (a dot
# stands for a space).
XCHECK_FAULTS := rtl/top/fde_synthesis.v:cor_valid:cor_valid \
    rtl/bank/fde_bank_ring.v:shift_flags:u_bank0 \
    rtl/top/fde_synthesis.v:overlap_write:u_overlap0.u_xcheck \
    rtl/bank/fde_bank_schedule.v:frame_count:gate.enable \
    rtl/bank/fde_ifft64_stage.v:turn:gate.enable

xcheck-fault:
	@passed=0; failed=0; \
	for fault in $(XCHECK_FAULTS); do \
	    file=$$(echo $$fault | cut -d: -f1); register=$$(echo $$fault | cut -d: -f2); output=$$(echo $$fault | cut -d: -f3); \
	    copy=$(XCHECK_OUT)/fault/$$register; \
	    rm -rf $$copy; mkdir -p $$copy; \
	    cp -r design.json rtl $$copy/; \
	    echo "xcheck-fault: $$register in $$file, expected on $$output"; \
	    if ! python3 tests/xcheck/drop_reset.py $$copy/$$file $$register; then \
	        failed=$$((failed + 1)); continue; \
	    fi; \
	    XCHECK_ROOT=$$copy $(XCHECK_RUN) $$copy/run $(TB_MODELS) > $$copy/run.txt 2>&1; \
	    status=$$?; \
	    grep -E "^xcheck: cycle [0-9]+: unknown" $$copy/run.txt | head -3; \
	    grep -E "^xcheck: (FAIL|PASS|run)" $$copy/run.txt; \
	    if [ $$status -ne 0 ] && grep -q "^xcheck: FAIL, [0-9]* cycles" $$copy/run.txt \
	            && grep -q "^xcheck: cycle [0-9]*: unknown .*$$output" $$copy/run.txt; then \
	        passed=$$((passed + 1)); \
	    else \
	        echo "xcheck-fault: $$register: the check did not fail on it"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "xcheck-fault: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
