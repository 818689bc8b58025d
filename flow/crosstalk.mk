# Crosstalk timing of both levels and of the flat design

CROSSTALK_OUT := $(BUILD)/crosstalk
CROSSTALK_SOURCE ?= $(FLOW_OUT)
CROSSTALK_THREADS ?= 4
CROSSTALK_BANKS := u_bank0 u_bank1 u_bank2 u_bank3
CROSSTALK_CORNERS := slow typ fast
CROSSTALK_MODES := func shift
CROSSTALK_VIEWS := bank top flat
CROSSTALK_TOP_NETLIST ?= $(CROSSTALK_SOURCE)/fde_top/6_final.v
CROSSTALK_BANK_NETLIST ?= $(CROSSTALK_SOURCE)/fde_bank/6_final.v
CROSSTALK_BANK_VIEWS ?= $(CROSSTALK_SOURCE)/fde_bank
CROSSTALK_TOP_DEF ?= $(CROSSTALK_SOURCE)/fde_top/6_final.def
CROSSTALK_BANK_DEF ?= $(CROSSTALK_SOURCE)/fde_bank/6_final.def
CROSSTALK_BANK_LEF ?= $(CROSSTALK_SOURCE)/fde_bank/fde_bank.lef

# Parasitics of each level at each corner, % standing for the corner
CROSSTALK_TOP_SPEF ?= $(CROSSTALK_SOURCE)/fde_top/6_final_%.spef
CROSSTALK_BANK_SPEF ?= $(CROSSTALK_SOURCE)/fde_bank/6_final_%.spef

# Copy the inputs under their roles, as flat timing does, so that a rebuild
# of either level cannot change them during the runs
crosstalk_inputs = top.v:$(CROSSTALK_TOP_NETLIST) bank.v:$(CROSSTALK_BANK_NETLIST) \
    top.def:$(CROSSTALK_TOP_DEF) bank.def:$(CROSSTALK_BANK_DEF) bank.lef:$(CROSSTALK_BANK_LEF) \
    $(foreach corner,$(CROSSTALK_CORNERS),top_$(corner).spef:$(subst %,$(corner),$(CROSSTALK_TOP_SPEF)) \
        bank_$(corner).spef:$(subst %,$(corner),$(CROSSTALK_BANK_SPEF)) \
        bank_$(corner).lib:$(CROSSTALK_BANK_VIEWS)/fde_bank_$(corner).lib) \
    $(foreach mode,$(CROSSTALK_MODES),top.$(mode).sdc:constraints/fde_top.$(mode).sdc \
        bank.$(mode).sdc:constraints/fde_bank.$(mode).sdc)

# crosstalk_env(inputs folder, view, corner, mode, run folder)
crosstalk_env = FLOW_LEVEL=crosstalk FLOW_OUT=$(5) FLOW_THREADS=$(CROSSTALK_THREADS) \
    CROSSTALK_VIEW=$(2) CROSSTALK_CORNER=$(3) CROSSTALK_MODE=$(4) CROSSTALK_RUN=$(5) \
    CROSSTALK_BANKS="$(CROSSTALK_BANKS)" \
    CROSSTALK_TOP_NETLIST=$(1)/top.v CROSSTALK_TOP_SPEF=$(1)/top_$(3).spef \
    CROSSTALK_BANK_NETLIST=$(1)/bank.v CROSSTALK_BANK_SPEF=$(1)/bank_$(3).spef \
    CROSSTALK_BANK_VIEW=$(1)/bank_$(3).lib CROSSTALK_BANK_SDC=$(1)/bank.$(4).sdc

.PHONY: crosstalk crosstalk-case crosstalk-case-fault
crosstalk: THREADS = $(CROSSTALK_THREADS)
crosstalk:
	@echo "crosstalk: copy the final layouts"
	@rm -rf $(CROSSTALK_OUT)/inputs $(CROSSTALK_OUT)/failures $(CROSSTALK_OUT)/times.txt $(CROSSTALK_OUT)/tables.txt
	@mkdir -p $(CROSSTALK_OUT)/inputs
	@for item in $(crosstalk_inputs); do \
	    source=$${item#*:}; \
	    test -r $$source || { echo "crosstalk: missing $$source"; exit 1; }; \
	    copy=$(CROSSTALK_OUT)/inputs/$${item%%:*}; \
	    cp $$source $$copy; \
	    echo "$$(sha256sum < $$copy | cut -c1-64)  $$source" >> $(CROSSTALK_OUT)/inputs/sources.txt; \
	done

	$(call bank_pair_check,$(CROSSTALK_SOURCE),$(CROSSTALK_OUT)/inputs/bank_slow.lib,\
	    $(foreach corner,$(CROSSTALK_CORNERS),6_final_$(corner).spef:$(CROSSTALK_OUT)/inputs/bank_$(corner).spef))

	@# Time every view at every corner and mode. A failed session is recorded
	@# and the next one still runs, so that the summary shows all of them.
	@for view in $(CROSSTALK_VIEWS); do for corner in $(CROSSTALK_CORNERS); do for mode in $(CROSSTALK_MODES); do \
	    run=$(CROSSTALK_OUT)/$${view}_$${corner}_$$mode; rm -rf $$run; mkdir -p $$run; \
	    echo "crosstalk: $$view view, $$corner corner, $$mode mode"; \
	    level=$$(test $$view = bank && echo bank || echo top); \
	    start=$$(date +%s.%N); \
	    ( $(call crosstalk_env,$(CROSSTALK_OUT)/inputs,$$view,$$corner,$$mode,$$run) \
	        CROSSTALK_SDC=$(CROSSTALK_OUT)/inputs/$$level.$$mode.sdc \
	        $(call pnr_run,flow/lib/crosstalk.tcl,$$run/session.log) ) > /dev/null \
	        || echo "$$view $$corner $$mode: the session failed" >> $(CROSSTALK_OUT)/failures; \
	    echo "$$view $$corner $$mode $$(echo "$$(date +%s.%N) - $$start" | bc)" >> $(CROSSTALK_OUT)/times.txt; \
	    grep -h "^flow: crosstalk: .* setup \|^Error" $$run/session.log | sed 's/^flow: //'; \
	    for section in run grounded identity windows aim miller; do \
	        grep -qx "== $$section" $$run/paths.rpt 2>/dev/null \
	            || echo "$$view $$corner $$mode: paths.rpt has no section '$$section'" >> $(CROSSTALK_OUT)/failures; \
	    done; \
	    grep -q "^verdict " $$run/summary.txt 2>/dev/null \
	        || echo "$$view $$corner $$mode: no summary" >> $(CROSSTALK_OUT)/failures; \
	done; done; done
	@python3 scripts/crosstalk_summary.py $(CROSSTALK_OUT) \
	    --bank-spef $(CROSSTALK_OUT)/inputs/bank_slow.spef --top-spef $(CROSSTALK_OUT)/inputs/top_slow.spef \
	    --bank-def $(CROSSTALK_OUT)/inputs/bank.def --top-def $(CROSSTALK_OUT)/inputs/top.def \
	    --bank-lef $(CROSSTALK_OUT)/inputs/bank.lef || touch $(CROSSTALK_OUT)/failures
	@if [ -s $(CROSSTALK_OUT)/failures ]; then \
	    sed 's/^/crosstalk: FAIL /' $(CROSSTALK_OUT)/failures; echo "crosstalk: wrote $(CROSSTALK_OUT)/tables.txt"; exit 1; \
	fi
	@echo "crosstalk: PASS at every view, corner and mode, wrote $(CROSSTALK_OUT)/tables.txt"

# Coupling test case
# The layout is built and timed at the slow corner. Crosstalk windows must
# delay its victim by CROSSTALK_CASE_PUSH and stay within the Miller bound.
# Only an extracted coupling to an aggressor whose window meets the
# victim's does that.
CROSSTALK_CASE_OUT := $(CROSSTALK_OUT)/case
CROSSTALK_CASE_PUSH := 0.1
CROSSTALK_CASE_PROBE := victim_capture/D

# crosstalk_case(variant)
define crosstalk_case
	@run=$(CROSSTALK_CASE_OUT)/$(1); rm -rf $$run; mkdir -p $$run; \
	python3 tests/cases/crosstalk/make_case.py $(1) $$run && \
	FLOW_LEVEL=case FLOW_OUT=$$run FLOW_THREADS=$(CROSSTALK_THREADS) CROSSTALK_CASE=$$run \
	    $(call pnr_run,tests/cases/crosstalk/case.tcl,$$run/layout.log) && \
	grep -h "^flow: case: wrote" $$run/layout.log && \
	FLOW_LEVEL=crosstalk FLOW_OUT=$$run FLOW_THREADS=$(CROSSTALK_THREADS) CROSSTALK_VIEW=case CROSSTALK_CORNER=slow \
	    CROSSTALK_MODE=func CROSSTALK_RUN=$$run CROSSTALK_CASE_NETLIST=$$run/case.v CROSSTALK_CASE_SPEF=$$run/case.spef \
	    CROSSTALK_SDC=$$run/case.sdc CROSSTALK_PROBE=$(CROSSTALK_CASE_PROBE) \
	    $(call pnr_run,flow/lib/crosstalk.tcl,$$run/session.log) && \
	awk -v push=$(CROSSTALK_CASE_PUSH) -v variant=$(1) ' \
	    $$1 == "probe" { late[$$5] = $$7 } \
	    END { \
	        if (!("grounded" in late) || !("windows" in late) || !("miller" in late) || !("aim" in late)) { \
	            print "crosstalk-case: " variant ": FAIL the session gave no victim arrival"; exit 1 } \
	        crossed = late["windows"] - late["grounded"]; bound = late["miller"] - late["grounded"]; \
	        printf "crosstalk-case: %s: victim late arrival %.4f ns grounded, %+.4f with windows, %+.4f Miller bound, %+.4f aim forecast\n", \
	            variant, late["grounded"], crossed, bound, late["aim"] - late["grounded"]; \
	        if (crossed > bound + 0.001) { printf "crosstalk-case: %s: FAIL the windows push the victim beyond the Miller bound\n", variant; exit 1 } \
	        if (crossed < push) { printf "crosstalk-case: %s: FAIL crosstalk moves the victim by under %s ns\n", variant, push; exit 1 } \
	        printf "crosstalk-case: %s: PASS\n", variant }' $$run/summary.txt
endef

crosstalk-case: THREADS = $(CROSSTALK_THREADS)
crosstalk-case:
	$(call crosstalk_case,near)

# Each bad variant must fail the case check: the aggressor's edge half a
# period away from the victim's, and the aggressor 30 rows away
crosstalk-case-fault: THREADS = $(CROSSTALK_THREADS)
crosstalk-case-fault:
	@for variant in late far; do \
	    if $(MAKE) --no-print-directory crosstalk-case-variant CROSSTALK_CASE_VARIANT=$$variant; then \
	        echo "crosstalk-case-fault: FAIL the $$variant variant passed the case check"; exit 1; \
	    fi; \
	    echo "crosstalk-case-fault: PASS the $$variant variant failed the case check, as it must"; \
	done

.PHONY: crosstalk-case-variant
crosstalk-case-variant: THREADS = $(CROSSTALK_THREADS)
crosstalk-case-variant:
	$(call crosstalk_case,$(CROSSTALK_CASE_VARIANT))

# Faults of the SPEF rewrite, made from the near case of crosstalk-case
# Each bad input must fail the rewrite, and the case written with every
# coupling of the victim on the aggressor's side only must give the same
# coupling table as the case itself.
CROSSTALK_SPEF_FAULT_OUT := $(CROSSTALK_OUT)/spef_fault

.PHONY: crosstalk-spef-fault
crosstalk-spef-fault:
	@case=$(CROSSTALK_CASE_OUT)/near; out=$(CROSSTALK_SPEF_FAULT_OUT); \
	test -r $$case/case.spef -a -r $$case/windows.tsv || { echo "crosstalk-spef-fault: FAIL run make crosstalk-case first"; exit 1; }; \
	rm -rf $$out; mkdir -p $$out; \
	rewrite="python3 scripts/crosstalk_spef.py --late $$out/late.spef --early $$out/early.spef"; \
	sed '0,/^\*RES/s//*RES\nbroken line/' $$case/case.spef > $$out/unparsed.spef; \
	grep -v "^victim_wire	" $$case/windows.tsv > $$out/missing.tsv; \
	: > $$out/empty.spef; \
	for fault in "unparsed:--spef $$out/unparsed.spef --windows $$case/windows.tsv --period 4" \
	    "missing:--spef $$case/case.spef --windows $$out/missing.tsv --period 4" \
	    "period:--spef $$case/case.spef --windows $$case/windows.tsv --period 6.516" \
	    "empty:--spef $$out/empty.spef --windows $$case/windows.tsv --period 4"; do \
	    name=$${fault%%:*}; \
	    if $$rewrite $${fault#*:} > $$out/$$name.log 2>&1; then \
	        echo "crosstalk-spef-fault: FAIL the $$name input passed"; exit 1; \
	    fi; \
	    echo "crosstalk-spef-fault: PASS the $$name input failed: $$(grep FAIL $$out/$$name.log)"; \
	done; \
	victim=$$(awk '$$2 == "victim_wire" { print $$1 }' $$case/case.spef); \
	awk -v victim=$$victim '$$1 == "*D_NET" { own = ($$2 == victim) } \
	    $$1 == "*CAP" { cap = 1 } $$1 == "*RES" || $$1 == "*END" { cap = 0 } \
	    !(own && cap && NF == 4) { print }' $$case/case.spef > $$out/one_sided.spef; \
	$$rewrite --spef $$case/case.spef --windows $$case/windows.tsv --period 4 --report $$out/both.tsv > /dev/null && \
	$$rewrite --spef $$out/one_sided.spef --windows $$case/windows.tsv --period 4 --report $$out/one_sided.tsv | grep "one net" && \
	cmp -s $$out/both.tsv $$out/one_sided.tsv || { echo "crosstalk-spef-fault: FAIL one-sided couplings give another table"; exit 1; }; \
	echo "crosstalk-spef-fault: PASS one-sided couplings give the same table"

# Routed length against the half perimeter of every net, the detours that
# put long runs beside busy neighbours (run place-4)
DETOURS_STAGE ?= 6_final
DETOURS_EXCESS ?= 300
.PHONY: detours
detours:
	@mkdir -p $(CROSSTALK_OUT)
	@for level in fde_bank fde_top; do \
	    test -r $(CROSSTALK_SOURCE)/$$level/$(DETOURS_STAGE).odb || { echo "detours: missing $(CROSSTALK_SOURCE)/$$level/$(DETOURS_STAGE).odb"; exit 1; }; \
	    DETOURS_DB=$(CROSSTALK_SOURCE)/$$level/$(DETOURS_STAGE).odb DETOURS_OUT=$(CROSSTALK_OUT)/detours_$$level.tsv \
	        DETOURS_EXCESS=$(DETOURS_EXCESS) $(call flow_env,$$level) \
	        $(call pnr_run,flow/lib/detours.tcl,$(CROSSTALK_OUT)/detours_$$level.log); \
	    grep -h "^flow: .*detours:" $(CROSSTALK_OUT)/detours_$$level.log; \
	done

# Nets that keep the clock trunk rule and the top's port and bank pin rule,
# after global routing (5_1_grt with the routing log) and after detailed
# routing (the final DEF)
.PHONY: spacing-rules spacing-rules-fault
spacing-rules:
	@mkdir -p $(CROSSTALK_OUT)
	@for level in fde_bank fde_top; do \
	    rules=clock_trunk; test $$level = fde_bank || rules="clock_trunk port_spread"; \
	    test -r $(CROSSTALK_SOURCE)/$$level/5_1_grt.odb -a -r $(CROSSTALK_SOURCE)/$$level/logs/5_route.log \
	        || { echo "spacing rules: missing the global route of $$level"; exit 1; }; \
	    RULES_DB=$(CROSSTALK_SOURCE)/$$level/5_1_grt.odb RULES_LOG=$(CROSSTALK_SOURCE)/$$level/logs/5_route.log \
	        RULES_NAMES="$$rules" $(call flow_env,$$level) FLOW_BANK_LEF=$(CROSSTALK_SOURCE)/fde_bank/fde_bank.lef \
	        $(call pnr_run,flow/lib/rules.tcl,$(CROSSTALK_OUT)/rules_$$level.log) || exit 1; \
	    grep -h "^flow: .*rules:" $(CROSSTALK_OUT)/rules_$$level.log; \
	    scripts/spacing_rules.py $(CROSSTALK_SOURCE)/$$level/6_final.def $$rules || exit 1; \
	done

# A bank DEF holds no port rule, and the count must stop on it
spacing-rules-fault:
	@if scripts/spacing_rules.py $(CROSSTALK_SOURCE)/fde_bank/6_final.def port_spread > /dev/null 2>&1; then \
	    echo "spacing rules: a rule that no net carries passed"; exit 1; \
	else \
	    echo "spacing rules: a rule that no net carries fails, as it must"; \
	fi
