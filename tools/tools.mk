# Synthesis and layout tools

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr

# synth_run(level, folder, sources)
synth_run = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(THREADS) $(3) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }

# units_run(level, folder, sources): synthesis that keeps every module
units_run = $(SYNTH_TOOL) tools/synth_units.tcl $(1) $(2) $(THREADS) $(3) > $(2)/units.log 2>&1 || { tail -20 $(2)/units.log; exit 1; }

# pnr_run(script, log)
pnr_run = $(PNR_TOOL) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

.PHONY: tool-versions
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version

# Tools that the build and CI need
REQUIRED_TOOLS := signoff gatesyn laypnr poppy eqcheck verilator openroad yosys ngspice klayout

.PHONY: tools-check
tools-check:
	@for tool in $(REQUIRED_TOOLS); do \
	    command -v $$tool >/dev/null || { echo "tools: missing $$tool"; exit 1; }; \
	done
	@echo "tools: all present"
