# Static drop and grid currents of fde_top at the chip's feed points

IR_OUT = $(BUILD)/ir
IR_CORES ?= 3

# The sign-off configurations read the layouts under build/, so the feed
# points and networks are taken from those same files whatever BUILD is.
IR_DEF := build/flow/fde_top/6_final.def
IR_BANK_DEF := build/flow/fde_bank/6_final.def
IR_SOURCES := signoff/fde_top.sources.toml
IR_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
IR_SRAM_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
IR_LEFS = $(IR_SRAM_LEFS) build/flow/fde_bank/fde_bank.lef
IR_NETWORK_LEFS = $(IR_TECH_LEF) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(IR_SRAM_LEFS)
IR_BANKS = u_bank0 u_bank1 u_bank2 u_bank3

.PHONY: ir-sources ir-sources-write ir-sources-fault ir-flat ir-flat-fault ir-feed-west

# Feed points of the top's sign-off configuration, at both ends of every
# TopMetal2 strap, as the chip must join them
ir-sources:
	python3 scripts/power_sources.py check --def $(IR_DEF) --sources $(IR_SOURCES)

ir-sources-write:
	python3 scripts/power_sources.py write --def $(IR_DEF) --out $(IR_SOURCES)

# The feed points with one point moved by one strap pitch, which must fail
ir-sources-fault:
	@mkdir -p $(IR_OUT)
	sed '0,/"TopMetal2", 2.000, 33.780/s//"TopMetal2", 2.000, 73.780/' $(IR_SOURCES) > $(IR_OUT)/moved.sources.toml
	@cmp -s $(IR_SOURCES) $(IR_OUT)/moved.sources.toml && { echo "ir-sources-fault: FAIL the point was not moved"; exit 1; } || true
	@if python3 scripts/power_sources.py check --def $(IR_DEF) --sources $(IR_OUT)/moved.sources.toml > $(IR_OUT)/moved.log 2>&1; then \
	    echo "ir-sources-fault: FAIL the moved point passed"; exit 1; fi; \
	grep FAIL $(IR_OUT)/moved.log; echo "ir-sources-fault: PASS the moved point was caught"

# Drop and currents with the banks' own grids in place of their abstracts,
# and with each cell joined to its rail at one node
# The networks are the sign-off solver's, written from the final layouts.
# The power of every instance is that of the last sign-off run of each
# level, so the target runs after make signoff.
IR_FLAT = $(IR_OUT)/flat
ir-flat:
	@mkdir -p $(IR_FLAT)/networks
	@echo "ir-flat: feed points from $(IR_SOURCES)"
	python3 scripts/power_sources.py check --def $(IR_DEF) --sources $(IR_SOURCES)
	python3 -c 'import sys, tomllib; \
	    sources = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]; \
	    print("\n".join(f"{net} {layer} {x} {y}" for net in sources for layer, x, y in sources[net]))' \
	    $(IR_SOURCES) > $(IR_FLAT)/networks/points.txt
	@status=0; \
	for net in VDD VSS; do \
	    echo "ir-flat: networks of $$net"; \
	    IR_LEFS="$(IR_NETWORK_LEFS) build/flow/fde_bank/fde_bank.lef" IR_DEF=$(IR_DEF) IR_NET=$$net \
	        IR_SOURCES=$(IR_FLAT)/networks/points.txt IR_DECK=$(IR_FLAT)/networks/top_$$net.sp \
	        IR_TERMINALS=$(IR_FLAT)/networks/top_$$net.terminals.csv \
	        openroad -no_splash -no_init -threads 1 -exit scripts/ir_network.tcl > $(IR_FLAT)/networks/top_$$net.log 2>&1 \
	        || { tail -3 $(IR_FLAT)/networks/top_$$net.log; exit 1; }; \
	    IR_LEFS="$(IR_NETWORK_LEFS)" IR_DEF=$(IR_BANK_DEF) IR_NET=$$net IR_DECK=$(IR_FLAT)/networks/bank_$$net.sp \
	        IR_TERMINALS=$(IR_FLAT)/networks/bank_$$net.terminals.csv \
	        openroad -no_splash -no_init -threads 1 -exit scripts/ir_network.tcl > $(IR_FLAT)/networks/bank_$$net.log 2>&1 \
	        || { tail -3 $(IR_FLAT)/networks/bank_$$net.log; exit 1; }; \
	    grep -h "^ir-network:" $(IR_FLAT)/networks/top_$$net.log $(IR_FLAT)/networks/bank_$$net.log; \
	    python3 scripts/ir_flat.py --net $$net --limit-pct 3.0 --top-limit-pct 1.5 --work $(IR_FLAT) --summary $(IR_FLAT)/$$net.summary \
	        --top-deck $(IR_FLAT)/networks/top_$$net.sp --top-terminals $(IR_FLAT)/networks/top_$$net.terminals.csv \
	        --top-power $(SIGNOFF_OUT)/fde_top/power/instances.tsv --top-def $(IR_DEF) \
	        --bank-deck $(IR_FLAT)/networks/bank_$$net.sp --bank-terminals $(IR_FLAT)/networks/bank_$$net.terminals.csv \
	        --bank-power $(SIGNOFF_OUT)/fde_bank/power/instances.tsv --bank-def $(IR_BANK_DEF) || status=1; \
	done; \
	echo "ir-flat: current density of the top's grid"; \
	mkdir -p $(IR_FLAT)/top; \
	for net in VDD VSS; do cp $(IR_FLAT)/$$net.top.current.csv $(IR_FLAT)/top/$$net.current.csv || status=1; done; \
	python3 scripts/check_current_density.py --def $(IR_DEF) --tech-lef $(IR_TECH_LEF) --lefs $(IR_LEFS) \
	    --currents $(IR_FLAT)/top/VDD.current.csv $(IR_FLAT)/top/VSS.current.csv \
	    --report $(IR_FLAT)/top.current.rpt --table 0.5 $(IR_FLAT)/top.current.table || status=1; \
	for bank in $(IR_BANKS); do \
	    echo "ir-flat: current density of $$bank's grid"; \
	    mkdir -p $(IR_FLAT)/$$bank; \
	    for net in VDD VSS; do cp $(IR_FLAT)/$$net.$$bank.current.csv $(IR_FLAT)/$$bank/$$net.current.csv || status=1; done; \
	    python3 scripts/check_current_density.py --def $(IR_BANK_DEF) --tech-lef $(IR_TECH_LEF) --lefs $(IR_SRAM_LEFS) \
	        --currents $(IR_FLAT)/$$bank/VDD.current.csv $(IR_FLAT)/$$bank/VSS.current.csv \
	        --report $(IR_FLAT)/$$bank.current.rpt --table 0.5 $(IR_FLAT)/$$bank.current.table || status=1; \
	done; \
	test $$status -eq 0 && echo "ir-flat: PASS" || { echo "ir-flat: FAIL"; exit 1; }

# Join the straps at the west edge alone, which must miss the limit
# Sign-off exits nonzero when the drop misses the limit, which this feed must
# do, so its exit code is ignored and the report decides.
ir-feed-west:
	@mkdir -p $(IR_OUT)
	python3 scripts/power_sources.py write --def $(IR_DEF) --edges west --out $(IR_OUT)/fde_top-ir-west.sources.toml
	-signoff run signoff/fde_top-ir.toml -D sources=$(IR_OUT)/fde_top-ir-west.sources.toml --only power,ir -j $(IR_CORES) \
	    --out $(SIGNOFF_OUT)/fde_top-ir-west
	python3 scripts/power_sources.py judge --report $(SIGNOFF_OUT)/fde_top-ir-west/report.json \
	    --sources $(IR_OUT)/fde_top-ir-west.sources.toml --def $(IR_DEF) --edges west --expect fail

# The flat analysis on a bank network with one strap cut out, which must
# fail, since the top's vias onto that strap then join nothing
ir-flat-fault:
	@mkdir -p $(IR_FLAT)/fault
	python3 tests/cases/checks/ir_flat/cut_strap.py $(IR_FLAT)/networks/bank_VSS.sp $(IR_FLAT)/fault/bank_VSS.sp
	@python3 scripts/ir_flat.py --net VSS --limit-pct 3.0 --top-limit-pct 1.5 --work $(IR_FLAT)/fault \
	    --summary $(IR_FLAT)/fault/VSS.summary \
	    --top-deck $(IR_FLAT)/networks/top_VSS.sp --top-terminals $(IR_FLAT)/networks/top_VSS.terminals.csv \
	    --top-power $(SIGNOFF_OUT)/fde_top/power/instances.tsv --top-def $(IR_DEF) \
	    --bank-deck $(IR_FLAT)/fault/bank_VSS.sp --bank-terminals $(IR_FLAT)/networks/bank_VSS.terminals.csv \
	    --bank-power $(SIGNOFF_OUT)/fde_bank/power/instances.tsv --bank-def $(IR_BANK_DEF) > $(IR_FLAT)/fault/check.log 2>&1; \
	status=$$?; grep FAIL $(IR_FLAT)/fault/check.log; \
	if [ $$status -eq 0 ]; then echo "ir-flat-fault: FAIL the cut strap passed"; exit 1; fi; \
	grep -q "of the bank's TopMetal1 straps" $(IR_FLAT)/fault/check.log \
	    || { echo "ir-flat-fault: FAIL the analysis stopped for another reason"; exit 1; }; \
	echo "ir-flat-fault: PASS the cut strap was caught"
