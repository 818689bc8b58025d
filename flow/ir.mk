# Static drop of fde_top at the chip's feed points

IR_OUT = $(BUILD)/ir
IR_CORES ?= 3

# The sign-off configuration reads the layout under build/, so the feed
# points are taken from that same file whatever BUILD is.
IR_DEF := build/flow/fde_top/6_final.def
IR_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
IR_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
    build/flow/fde_bank/fde_bank.lef

.PHONY: ir-feed ir-feed-west

# ir_run(run name, edges, expected verdict)
# Sign-off exits nonzero when the drop misses the limit, which the one-edge
# feed must do, so its exit code is ignored and the report decides.
define ir_run
	@mkdir -p $(IR_OUT)
	python3 scripts/power_sources.py write --def $(IR_DEF) --edges $(2) --out $(IR_OUT)/$(1).sources.toml
	-signoff run signoff/fde_top-ir.toml -D sources=$(IR_OUT)/$(1).sources.toml --only power,ir -j $(IR_CORES) \
	    --out $(SIGNOFF_OUT)/$(1)
	python3 scripts/power_sources.py judge --report $(SIGNOFF_OUT)/$(1)/report.json \
	    --sources $(IR_OUT)/$(1).sources.toml --def $(IR_DEF) --expect $(3)
endef

# Join every strap at both ends, as the chip must
ir-feed:
	$(call ir_run,fde_top-ir,west east,pass)
	python3 scripts/check_current_density.py --def $(SIGNOFF_OUT)/fde_top-ir/layout/final.def --tech-lef $(IR_TECH_LEF) \
	    --lefs $(IR_LEFS) --currents $(SIGNOFF_OUT)/fde_top-ir/ir/VDD.current.csv $(SIGNOFF_OUT)/fde_top-ir/ir/VSS.current.csv \
	    --report $(IR_OUT)/fde_top-ir.current.rpt

# Join the straps at the west edge alone, which must miss the limit
ir-feed-west:
	$(call ir_run,fde_top-ir-west,west,fail)
