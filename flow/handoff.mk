# Hand-off views of both levels

HANDOFF_OUT := $(BUILD)/handoff
HANDOFF_SOURCE ?= $(FLOW_OUT)
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS := slow typ fast

# Files copied from the final layouts, as name:source
handoff_fde_bank = fde_bank.gds:$(HANDOFF_SOURCE)/fde_bank/6_final.gds \
    fde_bank.lef:$(HANDOFF_SOURCE)/fde_bank/fde_bank.lef \
    $(foreach corner,$(HANDOFF_CORNERS),fde_bank_$(corner).lib:$(HANDOFF_SOURCE)/fde_bank/fde_bank_$(corner).lib) \
    fde_bank.v:$(HANDOFF_SOURCE)/fde_bank/6_final.v fde_bank.spef:$(HANDOFF_SOURCE)/fde_bank/6_final.spef \
    fde_bank.func.sdc:constraints/fde_bank.func.sdc fde_bank.shift.sdc:constraints/fde_bank.shift.sdc
handoff_fde_top = fde_top.gds:$(HANDOFF_SOURCE)/fde_top/6_final.gds \
    fde_top.v:$(HANDOFF_SOURCE)/fde_top/6_final.v fde_top.spef:$(HANDOFF_SOURCE)/fde_top/6_final.spef \
    fde_top.func.sdc:constraints/fde_top.func.sdc fde_top.shift.sdc:constraints/fde_top.shift.sdc

# Views of the top that the hand-off writes itself
HANDOFF_VIEWS := $(HANDOFF_OUT)/views
handoff_top_views = fde_top.lef:$(HANDOFF_VIEWS)/fde_top.lef \
    $(foreach corner,$(HANDOFF_CORNERS),fde_top_$(corner).lib:$(HANDOFF_VIEWS)/fde_top_$(corner).lib)

# copy_views(level folder, name:source list)
define copy_views
	@mkdir -p $(1)
	@for item in $(2); do \
	    source=$${item#*:}; \
	    test -s $$source || { echo "handoff: missing $$source"; exit 1; }; \
	    cp $$source $(1)/$${item%%:*}; \
	done
endef

# Write the manifest of a level and check that every view is there
# write_manifest(level folder, name:source list)
define write_manifest
	@cd $(1) && { \
	    echo "# Hand-off views of $(notdir $(1)), written by make handoff"; \
	    echo "# sha256, bytes, file, source"; \
	    for item in $(2); do \
	        name=$${item%%:*}; \
	        test -s $$name || { echo "handoff: $(1) has no $$name" >&2; exit 1; }; \
	        echo "$$(sha256sum < $$name | cut -c1-64) $$(stat -c %s $$name) $$name $${item#*:}"; \
	    done; \
	} > manifest.txt
	@echo "handoff: $(1) holds $(words $(2)) views, listed in manifest.txt"
endef

.PHONY: handoff
handoff: THREADS = $(HANDOFF_THREADS)
handoff:
	@echo "handoff: copy the final layouts"
	@rm -rf $(HANDOFF_OUT)/fde_bank $(HANDOFF_OUT)/fde_top $(HANDOFF_VIEWS)
	$(call copy_views,$(HANDOFF_OUT)/fde_bank,$(handoff_fde_bank))
	$(call copy_views,$(HANDOFF_OUT)/fde_top,$(handoff_fde_top))
	$(call copy_views,$(HANDOFF_VIEWS),fde_top.odb:$(HANDOFF_SOURCE)/fde_top/6_final.odb)
	$(call bank_pair_check,$(HANDOFF_SOURCE),$(HANDOFF_OUT)/fde_bank/fde_bank.spef,$(HANDOFF_OUT)/fde_bank/fde_bank_slow.lib)

	@echo "handoff: abstract of fde_top"
	@FLOW_LEVEL=fde_top FLOW_OUT=$(HANDOFF_VIEWS) FLOW_THREADS=$(HANDOFF_THREADS) \
	    FLOW_BANK_LEF=$(HANDOFF_OUT)/fde_bank/fde_bank.lef \
	    TOP_ABSTRACT_DB=$(HANDOFF_VIEWS)/fde_top.odb TOP_ABSTRACT_LEF=$(HANDOFF_VIEWS)/fde_top.lef \
	    $(call pnr_run,flow/lib/top_abstract.tcl,$(HANDOFF_VIEWS)/fde_top_lef.log)

# The timing views come from the flat netlist, so they hold the banks' own
# paths to the ring and scan ports, and from an SDC without the driving
# cells, which would count the slow buffer into every arc.
	@grep -v '^set_driving_cell' constraints/fde_top.func.sdc > $(HANDOFF_VIEWS)/fde_top.views.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff: timing view of fde_top at the $$corner corner"; \
	    FLOW_LEVEL=flat FLOW_OUT=$(HANDOFF_VIEWS) FLOW_THREADS=$(HANDOFF_THREADS) \
	    FLAT_CORNER=$$corner FLAT_MODE=func FLAT_VIEW=flat FLAT_BANKS="$(FLAT_BANKS)" \
	    FLAT_TOP_NETLIST=$(HANDOFF_OUT)/fde_top/fde_top.v FLAT_TOP_SPEF=$(HANDOFF_OUT)/fde_top/fde_top.spef \
	    FLAT_BANK_NETLIST=$(HANDOFF_OUT)/fde_bank/fde_bank.v FLAT_BANK_SPEF=$(HANDOFF_OUT)/fde_bank/fde_bank.spef \
	    FLAT_SDC=$(HANDOFF_VIEWS)/fde_top.views.sdc FLAT_BANK_SDC=$(HANDOFF_OUT)/fde_bank/fde_bank.func.sdc \
	    FLAT_REPORT=$(HANDOFF_VIEWS)/fde_top_$$corner.rpt FLAT_PIN_TABLE=$(HANDOFF_VIEWS)/fde_top_$$corner.pins \
	    FLAT_MODEL=$(HANDOFF_VIEWS)/fde_top_$$corner.lib \
	    $(call pnr_run,flow/lib/flat.tcl,$(HANDOFF_VIEWS)/fde_top_$$corner.log) || exit 1; \
	done
	$(call copy_views,$(HANDOFF_OUT)/fde_top,$(handoff_top_views))
	@rm -f $(HANDOFF_VIEWS)/fde_top.odb

	$(call write_manifest,$(HANDOFF_OUT)/fde_bank,$(handoff_fde_bank))
	$(call write_manifest,$(HANDOFF_OUT)/fde_top,$(handoff_fde_top) $(handoff_top_views))

# Pin order document from the top's final DEF, for the run named
PIN_ORDER_DEF ?= $(FLOW_OUT)/fde_top/6_final.def

.PHONY: pin-order
pin-order:
	$(if $(PIN_ORDER_RUN),,$(error name the run of $(PIN_ORDER_DEF) with PIN_ORDER_RUN=NAME))
	python3 flow/lib/pin_order.py --def $(PIN_ORDER_DEF) --run $(PIN_ORDER_RUN) --output doc/pin_order.rst
