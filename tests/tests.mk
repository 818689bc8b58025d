# Test cases and bench runs

TB_BUILD := $(BUILD)/tb
TB_THREADS ?= 2
TB_PYTHON := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1 python3
TB_BUDGET_S := 40
TB_PERIOD_NS := 6.516
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TB_MODELS := $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
TB_JSON = $(TB_PYTHON) -c 'import json, sys; print(" ".join(json.load(open("design.json"))$(1)))'
TB_RTL = $(shell $(call TB_JSON,["files"]))
TB_FILES = $(shell $(call TB_JSON,["bench"]["files"]))

.PHONY: cases cases-update bench

# Regenerate the vectors and compare them with the committed ones
cases:
	@rm -rf $(TB_BUILD)/cases
	@mkdir -p $(TB_BUILD)/cases
	$(TB_PYTHON) tests/gen_cases.py --out $(TB_BUILD)/cases
	@differ=0; \
	for name in $$( { (cd tests/cases && ls *.hex); (cd $(TB_BUILD)/cases && ls *.hex); } | sort -u); do \
		if ! cmp -s tests/cases/$$name $(TB_BUILD)/cases/$$name; then \
			echo "cases: $$name differs or is missing"; \
			differ=1; \
		fi; \
	done; \
	if [ $$differ -eq 0 ]; then \
		echo "cases: tests/cases matches tests/gen_cases.py"; \
	else \
		echo "cases: tests/cases differs from tests/gen_cases.py"; \
		exit 1; \
	fi

# Write the committed vectors from the generator
cases-update:
	$(TB_PYTHON) tests/gen_cases.py --out tests/cases

$(TB_BUILD)/obj/Vfde_tb: design.json $(TB_RTL) $(TB_FILES) rtl/bank/fde_bank_config.vh
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN \
		--top-module fde_tb --timescale 1ns/1ps -Mdir $(TB_BUILD)/obj -j $(TB_THREADS) -Irtl/bank \
		$(TB_MODELS) $(TB_RTL) $(TB_FILES) > $(TB_BUILD)/verilate.log 2>&1 \
		|| { grep '%Error' $(TB_BUILD)/verilate.log | head -20; exit 1; }
	@echo "bench: built $@"

# Run every entry of the bench's plusargs, as sign-off does
bench: $(TB_BUILD)/obj/Vfde_tb
	@mkdir -p $(TB_BUILD)/runs
	@passed=0; failed=0; total=0; \
	while read -r args; do \
		name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
		start=$$(date +%s.%N); \
		timeout 300 $(TB_BUILD)/obj/Vfde_tb $$args +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/runs/$$name.log 2>&1; \
		status=$$?; \
		seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
		total=$$(awk "BEGIN { print $$total + $$seconds }"); \
		last=$$(grep -v '^- ' $(TB_BUILD)/runs/$$name.log | tail -1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(TB_BUILD)/runs/$$name.log; then \
			passed=$$((passed + 1)); \
			printf 'bench: %-20s PASS %6.1f s\n' "$$name" "$$seconds"; \
		else \
			failed=$$((failed + 1)); \
			printf 'bench: %-20s FAIL %6.1f s, %s\n' "$$name" "$$seconds" "$$(grep -m1 -E 'MISMATCH|case error|Error' $(TB_BUILD)/runs/$$name.log)"; \
		fi; \
	done < <($(TB_PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	printf 'bench: %.1f s in all, the budget is $(TB_BUDGET_S) s\n' "$$total"; \
	over=0; \
	if awk "BEGIN { exit !($$total > $(TB_BUDGET_S)) }"; then over=1; echo "bench: over the time budget"; fi; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$over -eq 0 ]

# Coverage and mutants of the bench at both levels, as sign-off judges them
TB_SIGNOFF := $(TB_BUILD)/signoff

.PHONY: bench-coverage bench-mutants
bench-coverage:
	signoff run signoff/fde_bank.toml --only design,bench,coverage --out $(TB_SIGNOFF)/fde_bank-coverage
	signoff run signoff/fde_top.toml --only design,bench,coverage --out $(TB_SIGNOFF)/fde_top-coverage

bench-mutants:
	signoff run signoff/fde_bank.toml --only mutants --out $(TB_SIGNOFF)/fde_bank-mutants
	signoff run signoff/fde_top.toml --only mutants --out $(TB_SIGNOFF)/fde_top-mutants
