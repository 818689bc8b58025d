# Flat timing of fde_top with its four banks expanded

FLAT_OUT := $(BUILD)/flat
FLAT_SOURCE ?= $(FLOW_OUT)
FLAT_THREADS ?= 3
FLAT_BANKS := u_bank0 u_bank1 u_bank2 u_bank3
FLAT_TOP_NETLIST ?= $(FLAT_SOURCE)/fde_top/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_SOURCE)/fde_top/6_final.spef
FLAT_BANK_NETLIST ?= $(FLAT_SOURCE)/fde_bank/6_final.v
FLAT_BANK_SPEF ?= $(FLAT_SOURCE)/fde_bank/6_final.spef
FLAT_BANK_VIEWS ?= $(FLAT_SOURCE)/fde_bank

# Sections that every report must hold, and the flat view's own
FLAT_SECTIONS := run annotation exceptions "port references" "worst slack" violations "crossing paths" "pins and ports"
FLAT_VIEW_SECTIONS := "timing view"

# Copy the inputs under their roles, so that a rebuild of either level cannot
# change them during the runs
flat_inputs = top.v:$(FLAT_TOP_NETLIST) top.spef:$(FLAT_TOP_SPEF) \
    bank.v:$(FLAT_BANK_NETLIST) bank.spef:$(FLAT_BANK_SPEF) \
    bank_slow.lib:$(FLAT_BANK_VIEWS)/fde_bank_slow.lib bank_fast.lib:$(FLAT_BANK_VIEWS)/fde_bank_fast.lib \
    top.func.sdc:constraints/fde_top.func.sdc top.shift.sdc:constraints/fde_top.shift.sdc \
    bank.func.sdc:constraints/fde_bank.func.sdc bank.shift.sdc:constraints/fde_bank.shift.sdc

flat_env = FLOW_LEVEL=flat FLOW_OUT=$(FLAT_OUT)/$(1)_$(2) FLOW_THREADS=$(FLAT_THREADS) \
    FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_VIEW=$(3) FLAT_BANKS="$(FLAT_BANKS)" \
    FLAT_TOP_NETLIST=$(FLAT_OUT)/inputs/top.v FLAT_TOP_SPEF=$(FLAT_OUT)/inputs/top.spef \
    FLAT_BANK_NETLIST=$(FLAT_OUT)/inputs/bank.v FLAT_BANK_SPEF=$(FLAT_OUT)/inputs/bank.spef \
    FLAT_BANK_VIEW=$(FLAT_OUT)/inputs/bank_$(1).lib \
    FLAT_SDC=$(FLAT_OUT)/inputs/top.$(2).sdc FLAT_BANK_SDC=$(FLAT_OUT)/inputs/bank.$(2).sdc \
    FLAT_REPORT=$(FLAT_OUT)/$(1)_$(2)/$(3).rpt FLAT_PIN_TABLE=$(FLAT_OUT)/$(1)_$(2)/$(3).pins

# Time one corner and mode, the top's own view first, since the flat run
# compares every bank pin with it
define flat_run
	@mkdir -p $(FLAT_OUT)/$(1)_$(2)
	@rm -f $(FLAT_OUT)/$(1)_$(2)/*.rpt $(FLAT_OUT)/$(1)_$(2)/*.pins
	@echo "flat: $(1) corner, $(2) mode"
	@$(call flat_env,$(1),$(2),abstract) \
	    $(call pnr_run,flow/lib/flat.tcl,$(FLAT_OUT)/$(1)_$(2)/abstract.log)
	@$(call flat_env,$(1),$(2),flat) FLAT_VIEW_TABLE=$(FLAT_OUT)/$(1)_$(2)/abstract.pins \
	    $(call pnr_run,flow/lib/flat.tcl,$(FLAT_OUT)/$(1)_$(2)/flat.log)
	@for section in $(FLAT_SECTIONS); do \
	    for view in abstract flat; do \
	        grep -qx "== $$section" $(FLAT_OUT)/$(1)_$(2)/$$view.rpt \
	            || { echo "flat: $(1)_$(2)/$$view.rpt has no section '$$section'"; exit 1; }; \
	    done; \
	done
	@for section in $(FLAT_VIEW_SECTIONS); do \
	    grep -qx "== $$section" $(FLAT_OUT)/$(1)_$(2)/flat.rpt \
	        || { echo "flat: $(1)_$(2)/flat.rpt has no section '$$section'"; exit 1; }; \
	done
	@grep -h "^flat: " $(FLAT_OUT)/$(1)_$(2)/abstract.log $(FLAT_OUT)/$(1)_$(2)/flat.log | tee -a $(FLAT_OUT)/summary.new
endef

# Check that the top was built against this bank, through the checksums that
# the flow's stamps keep of the bank's parasitics and of its timing view
# bank_pair_check(source folder, copy of the bank SPEF, copy of its slow view)
define bank_pair_check
	@bank_spef=$$(sha256sum < $(2) | cut -c1-64); \
	bank_lib=$$(sha256sum < $(3) | cut -c1-64); \
	grep -q "^$$bank_spef .*/6_final.spef$$" $(1)/fde_bank/stamps/views \
	    || { echo "flow: the bank's timing views in $(1) were not written from this bank SPEF"; exit 1; }; \
	grep -q "^$$bank_lib .*/fde_bank_slow.lib$$" $(1)/fde_top/stamps/final \
	    || { echo "flow: the top's final layout in $(1) was not built against this bank timing view"; exit 1; }
	@echo "flow: the top's final layout was built against this bank"
endef

.PHONY: flat-timing
flat-timing: THREADS = $(FLAT_THREADS)
flat-timing:
	@echo "flat: copy the final layouts"
	@rm -rf $(FLAT_OUT)/inputs $(FLAT_OUT)/summary.new $(FLAT_OUT)/summary.txt
	@mkdir -p $(FLAT_OUT)/inputs
	@for item in $(flat_inputs); do \
	    source=$${item#*:}; \
	    test -r $$source || { echo "flat: missing $$source"; exit 1; }; \
	    copy=$(FLAT_OUT)/inputs/$${item%%:*}; \
	    cp $$source $$copy; \
	    echo "$$(sha256sum < $$copy | cut -c1-64)  $$source" >> $(FLAT_OUT)/inputs/sources.txt; \
	done

	$(call bank_pair_check,$(FLAT_SOURCE),$(FLAT_OUT)/inputs/bank.spef,$(FLAT_OUT)/inputs/bank_slow.lib)

	$(call flat_run,slow,func)
	$(call flat_run,slow,shift)
	$(call flat_run,fast,func)
	$(call flat_run,fast,shift)
	@{ echo "Flat timing of fde_top, written by make flat-timing from the files below."; \
	    cat $(FLAT_OUT)/inputs/sources.txt; echo; cat $(FLAT_OUT)/summary.new; } > $(FLAT_OUT)/summary.txt
	@rm -f $(FLAT_OUT)/summary.new
	@echo "flat: wrote $(FLAT_OUT)/summary.txt"
