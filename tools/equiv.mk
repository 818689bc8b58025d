# Equivalence of the last flow netlist with the RTL

EQUIV_THREADS := 4
EQUIV_STAGE ?= 6_final

equiv_fde_bank_SOURCES = $(sort $(wildcard rtl/common/*.v rtl/bank/*.v))
equiv_fde_top_SOURCES = $(sort $(wildcard rtl/common/*.v rtl/top/*.v)) rtl/bank/fde_bank.v

.PHONY: equiv equiv-bank equiv-top equiv-fault

equiv: equiv-bank equiv-top

# Prove each level on its own, the top with the bank as a black box
equiv-bank:
	@BUILD=$(BUILD) tools/equiv/prove.sh fde_bank $(EQUIV_STAGE) $(EQUIV_THREADS) $(equiv_fde_bank_SOURCES)

equiv-top:
	@BUILD=$(BUILD) tools/equiv/prove.sh fde_top $(EQUIV_STAGE) $(EQUIV_THREADS) $(equiv_fde_top_SOURCES)

# Show that the check fails on a bank netlist with one gate changed
equiv-fault: equiv-bank
	@BUILD=$(BUILD) EQUIV_FAULT_GATE=$(EQUIV_FAULT_GATE) tools/equiv/fault.sh
