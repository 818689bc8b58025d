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

# Sustained workload at every accepted window. The committed vectors and the
# bench above serve window 32. Each other window gets its own vectors and a
# bench built with a copy of the configuration include, which is found ahead
# of rtl/bank because its folder comes first on the include path.
SUSTAINED := $(TB_BUILD)/sustained
SUSTAINED_WINDOWS := 8 16 24

.PRECIOUS: $(SUSTAINED)/w%/include/fde_bank_config.vh $(SUSTAINED)/w%/cases/workload_cmd.hex $(SUSTAINED)/w%/obj/Vfde_tb

$(SUSTAINED)/w%/include/fde_bank_config.vh: rtl/bank/fde_bank_config.vh
	@mkdir -p $(@D)
	sed 's/^`define FDE_WINDOW .*/`define FDE_WINDOW $*/' $< > $@
	@grep -qx '`define FDE_WINDOW $*' $@ || { echo "sustained: no window $* in $@"; exit 1; }

$(SUSTAINED)/w%/cases/workload_cmd.hex: tests/gen_cases.py model/fde_model.py
	@rm -rf $(@D)
	$(TB_PYTHON) tests/gen_cases.py --window $* --only workload --out $(@D)

$(SUSTAINED)/w%/obj/Vfde_tb: $(SUSTAINED)/w%/include/fde_bank_config.vh design.json $(TB_RTL) $(TB_FILES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN \
		--top-module fde_tb --timescale 1ns/1ps -Mdir $(@D) -j $(TB_THREADS) \
		-I$(SUSTAINED)/w$*/include -Irtl/bank \
		$(TB_MODELS) $(TB_RTL) $(TB_FILES) > $(SUSTAINED)/w$*/verilate.log 2>&1 \
		|| { grep '%Error' $(SUSTAINED)/w$*/verilate.log | head -20; exit 1; }
	@grep -q 'w$*/include/fde_bank_config.vh' $(@D)/Vfde_tb__ver.d \
		|| { echo "sustained: window $* was built without its own configuration include"; exit 1; }
	@echo "sustained: built $@"

.PHONY: sustained
sustained: $(TB_BUILD)/obj/Vfde_tb $(foreach window,$(SUSTAINED_WINDOWS),$(SUSTAINED)/w$(window)/obj/Vfde_tb $(SUSTAINED)/w$(window)/cases/workload_cmd.hex)
	@mkdir -p $(SUSTAINED)
	@failed=0; latencies=""; \
	for window in $(SUSTAINED_WINDOWS) 32; do \
		if [ $$window = 32 ]; then \
			binary=$(TB_BUILD)/obj/Vfde_tb; cases=tests/cases; \
		else \
			binary=$(SUSTAINED)/w$$window/obj/Vfde_tb; cases=$(SUSTAINED)/w$$window/cases; \
		fi; \
		log=$(SUSTAINED)/workload_w$$window.log; \
		timeout 300 $$binary +test=workload +cases=$$cases +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		last=$$(grep -v '^- ' $$log | tail -1); \
		rate=$$(awk '$$1 == "FIGURE" && $$2 == "cycles_per_sample" { print $$3; exit }' $$log); \
		latency=$$(awk '$$1 == "FIGURE" && $$2 == "latency_cycles" { print $$3; exit }' $$log); \
		verdict=PASS; \
		if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then verdict="FAIL (run)"; \
		elif [ -z "$$rate" ] || [ -z "$$latency" ]; then verdict="FAIL (figure missing)"; \
		elif ! awk "BEGIN { exit !($$rate == 2.0) }"; then verdict="FAIL (rate)"; fi; \
		[ "$$verdict" = PASS ] || failed=1; \
		latencies="$$latencies $$latency"; \
		printf 'sustained: window %2d  cycles_per_sample %s  latency_cycles %s  %s\n' \
			$$window "$${rate:-missing}" "$${latency:-missing}" "$$verdict"; \
	done; \
	distinct=$$(echo $$latencies | tr ' ' '\n' | sort -u | wc -l); \
	if [ $$distinct -ne 1 ]; then echo "sustained: the latency differs between windows:$$latencies"; failed=1; fi; \
	if [ $$failed -eq 0 ]; then echo "sustained: every window passed"; else echo "sustained: failed"; exit 1; fi
