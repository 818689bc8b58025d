# Flat timing of fde_top with its four banks expanded

FLAT_OUT := $(BUILD)/flat
FLAT_SOURCE ?= $(FLOW_OUT)
FLAT_THREADS ?= 3
FLAT_BANKS := u_bank0 u_bank1 u_bank2 u_bank3
FLAT_CORNERS := slow typ fast
FLAT_MODES := func shift
FLAT_TOP_NETLIST ?= $(FLAT_SOURCE)/fde_top/6_final.v
FLAT_BANK_NETLIST ?= $(FLAT_SOURCE)/fde_bank/6_final.v
FLAT_BANK_VIEWS ?= $(FLAT_SOURCE)/fde_bank

# Parasitics of each level at each corner, % standing for the corner
# The final stage writes one file per corner from sign-off's extraction.
FLAT_TOP_SPEF ?= $(FLAT_SOURCE)/fde_top/6_final_%.spef
FLAT_BANK_SPEF ?= $(FLAT_SOURCE)/fde_bank/6_final_%.spef

# Sections that every report must hold, and the flat view's own
FLAT_SECTIONS := run annotation exceptions "port references" "clock arrival" "worst slack" violations \
    "crossing paths" "port groups" "pins and ports"
FLAT_VIEW_SECTIONS := "timing view"

# Copy the inputs under their roles, so that a rebuild of either level cannot
# change them during the runs
flat_inputs = top.v:$(FLAT_TOP_NETLIST) bank.v:$(FLAT_BANK_NETLIST) \
    $(foreach corner,$(FLAT_CORNERS),top_$(corner).spef:$(subst %,$(corner),$(FLAT_TOP_SPEF)) \
        bank_$(corner).spef:$(subst %,$(corner),$(FLAT_BANK_SPEF)) bank_$(corner).lib:$(FLAT_BANK_VIEWS)/fde_bank_$(corner).lib) \
    $(foreach mode,$(FLAT_MODES),top.$(mode).sdc:constraints/fde_top.$(mode).sdc bank.$(mode).sdc:constraints/fde_bank.$(mode).sdc)

# flat_env(inputs folder, corner, mode, view, run folder)
flat_env = FLOW_LEVEL=flat FLOW_OUT=$(5) FLOW_THREADS=$(FLAT_THREADS) \
    FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_VIEW=$(4) FLAT_BANKS="$(FLAT_BANKS)" \
    FLAT_TOP_NETLIST=$(1)/top.v FLAT_TOP_SPEF=$(1)/top_$(2).spef \
    FLAT_BANK_NETLIST=$(1)/bank.v FLAT_BANK_SPEF=$(1)/bank_$(2).spef FLAT_BANK_VIEW=$(1)/bank_$(2).lib \
    FLAT_SDC=$(1)/top.$(3).sdc FLAT_BANK_SDC=$(1)/bank.$(3).sdc \
    FLAT_REPORT=$(5)/$(4).rpt FLAT_PIN_TABLE=$(5)/$(4).pins

# Time one corner and mode in two sessions, the top's own view first, since
# the flat run compares every bank pin with it
# A failed session is recorded and the next one still runs, so that the
# summary shows every corner and mode.
# flat_run(corner, mode)
define flat_run
	@run=$(FLAT_OUT)/$(1)_$(2); mkdir -p $$run; rm -f $$run/*.rpt $$run/*.pins $$run/*.summary $$run/*.unloaded; \
	echo "flat: $(1) corner, $(2) mode"; \
	for view in abstract flat; do \
	    ( $(call flat_env,$(FLAT_OUT)/inputs,$(1),$(2),$$view,$$run) FLAT_VIEW_TABLE=$$run/abstract.pins \
	        $(call pnr_run,flow/lib/flat.tcl,$$run/$$view.log) ) || echo "$(1)_$(2)/$$view: the session failed" >> $(FLAT_OUT)/failures; \
	    grep -h "^flat: " $$run/$$view.log; \
	    for section in $(FLAT_SECTIONS) $(FLAT_VIEW_SECTIONS); do \
	        test $$view = flat || ! echo $(FLAT_VIEW_SECTIONS) | grep -qx "$$section" || continue; \
	        grep -qx "== $$section" $$run/$$view.rpt 2>/dev/null \
	            || echo "$(1)_$(2)/$$view.rpt has no section '$$section'" >> $(FLAT_OUT)/failures; \
	    done; \
	    test -s $$run/$$view.summary || echo "$(1)_$(2)/$$view wrote no summary" >> $(FLAT_OUT)/failures; \
	done
endef

# Check that the top was built against this bank, through the checksums that
# the flow's stamps keep of the bank's parasitics and of its timing view
# The views stamp names either every corner's SPEF or 6_final.spef alone, from
# which every corner's file is extracted.
# bank_pair_check(source folder, copy of the bank's slow view, name:copy list of bank SPEFs)
define bank_pair_check
	@views=$(1)/fde_bank/stamps/views; \
	test -r $$views || { echo "flow: no views stamp $$views"; exit 1; }; \
	named=0; \
	for item in $(3); do \
	    name=$${item%%:*}; copy=$${item#*:}; \
	    grep -q "/$$name$$" $$views || continue; \
	    named=$$((named + 1)); \
	    grep -q "^$$(sha256sum < $$copy | cut -c1-64) .*/$$name$$" $$views \
	        || { echo "flow: the bank's timing views in $(1) were not written from this $$name"; exit 1; }; \
	done; \
	if [ $$named -eq 0 ]; then \
	    test -r $(1)/fde_bank/6_final.spef || { echo "flow: no $(1)/fde_bank/6_final.spef"; exit 1; }; \
	    grep -q "^$$(sha256sum < $(1)/fde_bank/6_final.spef | cut -c1-64) .*/6_final.spef$$" $$views \
	        || { echo "flow: the bank's timing views in $(1) were not written from its 6_final.spef"; exit 1; }; \
	    echo "flow: the views stamp names no corner's SPEF, so the bank is paired through 6_final.spef"; \
	elif [ $$named -ne $(words $(3)) ]; then \
	    echo "flow: the views stamp names $$named of the $(words $(3)) corners' SPEF files"; exit 1; \
	fi; \
	bank_lib=$$(sha256sum < $(2) | cut -c1-64); \
	grep -q "^$$bank_lib .*/fde_bank_slow.lib$$" $(1)/fde_top/stamps/final \
	    || { echo "flow: the top's final layout in $(1) was not built against this bank timing view"; exit 1; }
	@echo "flow: the top's final layout was built against this bank"
endef

.PHONY: flat-timing flat-timing-fault
flat-timing: THREADS = $(FLAT_THREADS)
flat-timing:
	@echo "flat: copy the final layouts"
	@rm -rf $(FLAT_OUT)/inputs $(FLAT_OUT)/summary.txt $(FLAT_OUT)/failures
	@mkdir -p $(FLAT_OUT)/inputs
	@for item in $(flat_inputs); do \
	    source=$${item#*:}; \
	    test -r $$source || { echo "flat: missing $$source"; exit 1; }; \
	    copy=$(FLAT_OUT)/inputs/$${item%%:*}; \
	    cp $$source $$copy; \
	    echo "$$(sha256sum < $$copy | cut -c1-64)  $$source" >> $(FLAT_OUT)/inputs/sources.txt; \
	done

	$(call bank_pair_check,$(FLAT_SOURCE),$(FLAT_OUT)/inputs/bank_slow.lib,\
	    $(foreach corner,$(FLAT_CORNERS),6_final_$(corner).spef:$(FLAT_OUT)/inputs/bank_$(corner).spef))

	$(call flat_run,slow,func)
	$(call flat_run,slow,shift)
	$(call flat_run,typ,func)
	$(call flat_run,typ,shift)
	$(call flat_run,fast,func)
	$(call flat_run,fast,shift)
	@{ echo "# Flat timing of fde_top, written by make flat-timing from the files below."; \
	    echo "# Slack in ns. run: corner mode view verdict setup hold recovery removal, worst setup and hold"; \
	    echo "# into a bank, worst setup and hold out of a bank, unloaded drivers without parasitics."; \
	    echo "# cross: worst path over the four banks. group: pins, worst setup and hold over the four"; \
	    echo "# banks, pins without a setup or a hold path."; \
	    sed 's/^/# /' $(FLAT_OUT)/inputs/sources.txt; \
	    for kind in run cross group clock view; do \
	        for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do for view in abstract flat; do \
	            grep -h "^$$kind " $(FLAT_OUT)/$${corner}_$$mode/$$view.summary 2>/dev/null; \
	        done; done; done; \
	    done; \
	} > $(FLAT_OUT)/summary.txt
	@grep "^run " $(FLAT_OUT)/summary.txt | grep -v " PASS " | sed 's/^/failed: /' >> $(FLAT_OUT)/failures || true
	@if [ -s $(FLAT_OUT)/failures ]; then \
	    echo "verdict FAIL" >> $(FLAT_OUT)/summary.txt; \
	    sed 's/^/flat: FAIL /' $(FLAT_OUT)/failures; echo "flat: wrote $(FLAT_OUT)/summary.txt"; exit 1; \
	fi
	@echo "verdict PASS" >> $(FLAT_OUT)/summary.txt
	@echo "flat: PASS at every corner and mode, wrote $(FLAT_OUT)/summary.txt"

# Planted faults, each in one session of the slow corner
# The bank's parasitics lose one loaded net, and a copy of the top's
# constraints cuts the core period to 4.5 ns. Each session must fail.
FLAT_FAULT_OUT := $(FLAT_OUT)/faults

flat-timing-fault: THREADS = $(FLAT_THREADS)
flat-timing-fault:
	@rm -rf $(FLAT_FAULT_OUT); mkdir -p $(FLAT_FAULT_OUT)/inputs
	@for item in $(flat_inputs); do \
	    source=$${item#*:}; \
	    case $${item%%:*} in *slow*|*.v|*.sdc) test -r $$source || { echo "flat: missing $$source"; exit 1; }; \
	        cp $$source $(FLAT_FAULT_OUT)/inputs/$${item%%:*};; esac; \
	done
	python3 scripts/spef_drop_net.py $(FLAT_FAULT_OUT)/inputs/bank_slow.spef $(FLAT_FAULT_OUT)/inputs/bank_slow.dropped
	@mv $(FLAT_FAULT_OUT)/inputs/bank_slow.dropped $(FLAT_FAULT_OUT)/inputs/bank_slow.spef
	@echo "flat-timing-fault: bank parasitics without one loaded net"
	@mkdir -p $(FLAT_FAULT_OUT)/net
	@( $(call flat_env,$(FLAT_FAULT_OUT)/inputs,slow,func,flat,$(FLAT_FAULT_OUT)/net) \
	    $(call pnr_run,flow/lib/flat.tcl,$(FLAT_FAULT_OUT)/net/flat.log) ) > /dev/null 2>&1; \
	status=$$?; grep -h "^Error\|flat: slow" $(FLAT_FAULT_OUT)/net/flat.log | tee $(FLAT_FAULT_OUT)/net/check.log; \
	test $$status -ne 0 || { echo "flat-timing-fault: FAIL the session passed without the net"; exit 1; }; \
	grep -q "4 loaded drivers have no parasitics" $(FLAT_FAULT_OUT)/net/check.log \
	    || { echo "flat-timing-fault: FAIL the session stopped without naming the missing net"; exit 1; }; \
	echo "flat-timing-fault: PASS the session failed on the missing net, as it must"
	@echo "flat-timing-fault: core period cut to 4.5 ns"
	@mkdir -p $(FLAT_FAULT_OUT)/period
	@sed 's/-period 6.516/-period 4.5/' constraints/fde_top.func.sdc > $(FLAT_FAULT_OUT)/inputs/top.func.sdc
	@grep -q "period 4.5 " $(FLAT_FAULT_OUT)/inputs/top.func.sdc || { echo "flat-timing-fault: no clock to cut"; exit 1; }
	@( $(call flat_env,$(FLAT_FAULT_OUT)/inputs,slow,func,abstract,$(FLAT_FAULT_OUT)/period) \
	    $(call pnr_run,flow/lib/flat.tcl,$(FLAT_FAULT_OUT)/period/abstract.log) ) > /dev/null 2>&1; \
	status=$$?; grep -h "^Error\|flat: slow" $(FLAT_FAULT_OUT)/period/abstract.log | tee $(FLAT_FAULT_OUT)/period/check.log; \
	test $$status -ne 0 || { echo "flat-timing-fault: FAIL the session passed at 4.5 ns"; exit 1; }; \
	grep -q "negative slack: setup" $(FLAT_FAULT_OUT)/period/check.log \
	    || { echo "flat-timing-fault: FAIL the session stopped without a setup miss"; exit 1; }; \
	echo "flat-timing-fault: PASS the session failed on negative setup slack, as it must"
