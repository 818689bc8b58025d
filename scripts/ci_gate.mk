# CI gates on listed misses, and their cases

CI_GATE_CASES := tests/cases/ci_gate
CI_GATE_OUT := $(BUILD)/ci_gate

.PHONY: ci-gate-fault

# Run every gate on its cases, then measure a floorplan folder whose bank
# DEF is missing, which the gate must fail although the top is measured
ci-gate-fault: $(FLOW_OUT)/fde_top/2_floorplan.odb
	@rm -rf $(CI_GATE_OUT); mkdir -p $(CI_GATE_OUT)
	@status=0; count=0; \
	while read -r gate log pending expect; do \
	    case "$$gate" in ''|'#'*) continue;; esac; \
	    test "$$pending" = signoff && pending=signoff/pending || pending=$(CI_GATE_CASES)/$$pending; \
	    python3 scripts/ci_gate.py $$gate $$pending $(CI_GATE_CASES)/$$log > $(CI_GATE_OUT)/$$log.out 2>&1 \
	        && verdict=pass || verdict=fail; \
	    count=$$((count + 1)); \
	    if [ $$verdict = $$expect ]; then \
	        echo "ci-gate-fault: $$gate on $$log with $$pending: $$verdict, as it must ($$(tail -1 $(CI_GATE_OUT)/$$log.out))"; \
	    else \
	        echo "ci-gate-fault: FAIL $$gate on $$log with $$pending: $$verdict, expected $$expect"; cat $(CI_GATE_OUT)/$$log.out; status=1; \
	    fi; \
	done < $(CI_GATE_CASES)/cases.txt; \
	test $$count -gt 0 || { echo "ci-gate-fault: FAIL no cases read"; exit 1; }; \
	exit $$status
	@echo "ci-gate-fault: floorplan folder without the bank's DEF"
	@mkdir -p $(CI_GATE_OUT)/no_def/fde_bank $(CI_GATE_OUT)/no_def/fde_top
	@cp $(FLOW_OUT)/fde_bank/fde_bank.lef $(CI_GATE_OUT)/no_def/fde_bank/
	@cp $(FLOW_OUT)/fde_top/2_floorplan.def $(CI_GATE_OUT)/no_def/fde_top/
	@$(MAKE) --no-print-directory utilization-measure UTIL_FOLDER=$(CI_GATE_OUT)/no_def > $(CI_GATE_OUT)/no_def.log 2>&1; \
	status=$$?; cat $(CI_GATE_OUT)/no_def.log; \
	test $$status -ne 0 || { echo "ci-gate-fault: FAIL make utilization passed without a DEF"; exit 1; }; \
	grep -q "^utilization: fde_top: " $(CI_GATE_OUT)/no_def.log \
	    || { echo "ci-gate-fault: FAIL the top was not measured after the bank failed"; exit 1; }; \
	if python3 scripts/ci_gate.py floorplan signoff/pending $(CI_GATE_OUT)/no_def.log; then \
	    echo "ci-gate-fault: FAIL the floorplan gate passed without the bank's DEF"; exit 1; \
	fi; \
	echo "ci-gate-fault: PASS every gate failed on its bad inputs and passed on the listed figures"
