# Antenna ratios of the filled streams, with the gates and wires inside the
# banks and SRAMs, by the strict form of the kit's antenna deck
# (scripts/antenna_deck.py): a layer's metal counts until a diode or a
# driver's diffusion is joined to the gate by that layer or a lower one.
# Sign-off's antenna check reads the routed wires of one level only.

ANTENNA_OUT := $(BUILD)/antenna
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DECK := $(ANTENNA_OUT)/strict.drc
ANTENNA_CASES_OUT := $(ANTENNA_OUT)/cases
ANTENNA_LIST ?= 40

$(ANTENNA_DECK): scripts/antenna_deck.py $(ANTENNA_KIT_DECK)
	@mkdir -p $(ANTENNA_OUT)
	python3 scripts/antenna_deck.py $(ANTENNA_KIT_DECK) $@

# antenna_run(stream, top cell, report, log)
# KLayout reads a relative report path from the stream's folder, and a
# failed save still exits 0, so the paths are absolute and an ERROR line of
# the log fails the run.
antenna_run = klayout -b -r $(abspath $(ANTENNA_DECK)) -rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(abspath $(3)) > $(4) 2>&1 \
    && ! grep -q "ERROR" $(4) || { grep -v "Memory Usage" $(4) | tail -20; exit 1; }

# Each level's filled stream; the top's holds the banks' streams, and gates
# inside a bank are named from the bank's DEF
fde_bank_ANTENNA_DEFS = --def fde_bank=$(FLOW_OUT)/fde_bank/6_final.def
fde_top_ANTENNA_DEFS = --def fde_top=$(FLOW_OUT)/fde_top/6_final.def --def fde_bank=$(FLOW_OUT)/fde_bank/6_final.def

# antenna builds the streams first; antenna-fde_bank and antenna-fde_top
# read them as they stand, so that CI runs them beside other checks without
# two make runs on the flow's stamps.
.PHONY: antenna antenna-case antenna-fde_bank antenna-fde_top
antenna: gds
	@$(MAKE) --no-print-directory -j2 antenna-fde_bank antenna-fde_top

define antenna_rules
antenna-$(1): $(ANTENNA_DECK)
	@for file in $(FLOW_OUT)/$(1)/6_fill.gds $(FLOW_OUT)/$(1)/6_final.def; do \
	    test -s $$$$file || { echo "antenna: $(1): no $$$$file"; exit 1; }; done
	@mkdir -p $(ANTENNA_OUT)
	@echo "antenna: $(1): strict antenna deck on $(FLOW_OUT)/$(1)/6_fill.gds"
	@rm -f $(ANTENNA_OUT)/$(1).lyrdb $(ANTENNA_OUT)/$(1).txt
	@$$(call antenna_run,$(FLOW_OUT)/$(1)/6_fill.gds,$(1),$(ANTENNA_OUT)/$(1).lyrdb,$(ANTENNA_OUT)/$(1).log)
	python3 scripts/antenna_report.py --report $(ANTENNA_OUT)/$(1).lyrdb --level $(1) $$($(1)_ANTENNA_DEFS) \
	    $(foreach lef,$($(1)_LEFS),--lef $(lef)) --list $(ANTENNA_LIST) --summary $(ANTENNA_OUT)/$(1).txt
endef
$(foreach level,fde_bank fde_top,$(eval $(call antenna_rules,$(level))))

# The deck and the report's reader on small layouts (tests/cases/antenna),
# of which three break the rule, one with a diode that only Metal3 joins,
# which the kit's own deck passes; and a truncated report, which the reader
# must refuse
antenna-case: $(ANTENNA_DECK)
	@mkdir -p $(ANTENNA_CASES_OUT)
	python3 tests/cases/antenna/layouts.py $(ANTENNA_CASES_OUT)
	@status=0; \
	while read -r name cell rule; do \
	    case "$$name" in ''|'#'*) continue ;; esac; \
	    $(call antenna_run,$(ANTENNA_CASES_OUT)/$$name.gds,$$cell,$(ANTENNA_CASES_OUT)/$$name.lyrdb,$(ANTENNA_CASES_OUT)/$$name.log); \
	    python3 scripts/antenna_report.py --report $(ANTENNA_CASES_OUT)/$$name.lyrdb --level $$name --expect $$rule || status=1; \
	done < tests/cases/antenna/expected.tsv; \
	head -c 3000 $(ANTENNA_CASES_OUT)/bare.lyrdb > $(ANTENNA_CASES_OUT)/truncated.lyrdb; \
	python3 scripts/antenna_report.py --report $(ANTENNA_CASES_OUT)/truncated.lyrdb --level truncated; code=$$?; \
	if [ $$code -eq 2 ]; then echo "antenna-case: truncated: PASS, the truncated report was refused"; \
	else echo "antenna-case: truncated: FAIL, the truncated report gave exit $$code, not 2"; status=1; fi; \
	exit $$status
