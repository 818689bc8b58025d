# Synthesis and layout of fde_bank and fde_top

FLOW_OUT := $(BUILD)/flow
FLOW_LIB := flow/lib/common.tcl flow/lib/scan.tcl

.PHONY: synth floorplan place cts route eco metal final gds views signoff flow-check utilization utilization-measure flow-early flow-pictures FORCE

synth: $(FLOW_OUT)/fde_bank/synth.v $(FLOW_OUT)/fde_top/synth.v
floorplan: $(FLOW_OUT)/fde_bank/2_floorplan.odb $(FLOW_OUT)/fde_top/2_floorplan.odb
place: $(FLOW_OUT)/fde_bank/3_place.odb $(FLOW_OUT)/fde_top/3_place.odb
cts: $(FLOW_OUT)/fde_bank/4_cts.odb $(FLOW_OUT)/fde_top/4_cts.odb
route: $(FLOW_OUT)/fde_bank/5_route.odb $(FLOW_OUT)/fde_top/5_route.odb
eco: $(FLOW_OUT)/fde_bank/5_eco.odb $(FLOW_OUT)/fde_top/5_eco.odb
metal: $(FLOW_OUT)/fde_top/5_metal.odb
final: $(FLOW_OUT)/fde_bank/6_final.odb $(FLOW_OUT)/fde_top/6_final.odb
gds: $(FLOW_OUT)/fde_bank/6_fill.gds $(FLOW_OUT)/fde_top/6_fill.gds

# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date alone.
# Two make runs at once in one build folder race on the stamps.
define content_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "flow: $(1) changed"; fi
endef

FORCE:

BANK_SOURCES = $(sort $(wildcard rtl/common/*.v rtl/bank/*.v))
TOP_SOURCES = $(sort $(wildcard rtl/common/*.v rtl/top/*.v)) rtl/bank/fde_bank.v
RTL_INCLUDES = $(wildcard rtl/bank/*.vh)

fde_bank_SOURCES = $(BANK_SOURCES)
fde_top_SOURCES = $(TOP_SOURCES)
fde_bank_VIEWS =
fde_top_VIEWS = $(FLOW_OUT)/fde_bank/fde_bank.lef $(FLOW_OUT)/fde_bank/fde_bank_slow.lib

# The database that the final stage reads: the top has a metal-only ECO of
# its own after the routed ECO and the noise repair
fde_bank_ROUTED = 5_noise
fde_top_ROUTED = 5_metal

flow_env = FLOW_LEVEL=$(1) FLOW_OUT=$(FLOW_OUT)/$(1) FLOW_THREADS=$(THREADS) \
    FLOW_SDC=constraints/$(1).func.sdc FLOW_SHIFT_SDC=constraints/$(1).shift.sdc \
    FLOW_BANK_LEF=$(FLOW_OUT)/fde_bank/fde_bank.lef FLOW_BANK_LIB=$(FLOW_OUT)/fde_bank/fde_bank_slow.lib

# Views the checks and pictures read
FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
FLOW_LEFS = $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(FLOW_SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(FLOW_SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
fde_bank_LEFS = $(FLOW_LEFS)
fde_top_LEFS = $(FLOW_LEFS) $(FLOW_OUT)/fde_bank/fde_bank.lef

# Streams that replace the abstracts in each level's GDS
FLOW_SRAM_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
FLOW_GDS = $(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds \
    $(FLOW_SRAM_GDS)/RM_IHPSG13_2P_256x32_c2_bm_bist.gds $(FLOW_SRAM_GDS)/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
fde_bank_GDS = $(FLOW_GDS)
fde_top_GDS = $(FLOW_GDS) $(FLOW_OUT)/fde_bank/6_fill.gds
# The SRAM streams hold a few empty corner and edge cells of the array.
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Metal fill of each level's stream
# The top's TopMetal2 supply straps cross every bank, so the bank's fill
# reads the top's DEF to keep its own TopMetal2 fill clear of them.
# Fill also keeps away from the wires of every setup path whose slack
# without fill is under the level's limit in ns. The top's long spine wires
# lose more to fill than the bank's paths, so its limit is wider.
FILL_CONFIG = flow/lib/fill.toml
fde_bank_FILL_SLACK_NS = 0.25
fde_top_FILL_SLACK_NS = 0.5
fde_bank_FILL_PARENT = $(FLOW_OUT)/fde_top/6_final.def
fde_top_FILL_PARENT =

define level_rules
$(FLOW_OUT)/$(1)/stamps/synth: FORCE
	$$(call content_stamp,$$@,$$($(1)_SOURCES) $(RTL_INCLUDES) constraints/$(1).func.sdc tools/synth.tcl)

$(FLOW_OUT)/$(1)/synth.v: $(FLOW_OUT)/$(1)/stamps/synth
	@echo "flow: synthesizing $(1)"
	@mkdir -p $$(@D)
	$$(call synth_run,$(1),$(FLOW_OUT)/$(1),$$($(1)_SOURCES))
	@grep -E "^(cells|registers|area|worst slack)" $(FLOW_OUT)/$(1)/synth_results.rpt

$(FLOW_OUT)/$(1)/stamps/floorplan: FORCE $(FLOW_OUT)/$(1)/synth.v $$($(1)_VIEWS)
	$$(call content_stamp,$$@,$(FLOW_OUT)/$(1)/synth.v $$($(1)_VIEWS) $(FLOW_LIB) flow/lib/floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl constraints/$(1).func.sdc)

$(FLOW_OUT)/$(1)/2_floorplan.odb: $(FLOW_OUT)/$(1)/stamps/floorplan
	@echo "flow: floorplan of $(1)"
	@mkdir -p $(FLOW_OUT)/$(1)/logs $(FLOW_OUT)/$(1)/reports
	$(call flow_env,$(1)) $$(call pnr_run,flow/lib/floorplan.tcl,$(FLOW_OUT)/$(1)/logs/2_floorplan.log)
	@grep "^flow:" $(FLOW_OUT)/$(1)/logs/2_floorplan.log | tail -4

$(FLOW_OUT)/$(1)/stamps/place: FORCE $(FLOW_OUT)/$(1)/2_floorplan.odb $$($(1)_VIEWS)
	$$(call content_stamp,$$@,$(FLOW_OUT)/$(1)/2_floorplan.odb $$($(1)_VIEWS) $(FLOW_LIB) flow/lib/place.tcl flow/$(1)/setup.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc)

$(FLOW_OUT)/$(1)/3_place.odb: $(FLOW_OUT)/$(1)/stamps/place
	@echo "flow: placement of $(1)"
	$(call flow_env,$(1)) $$(call pnr_run,flow/lib/place.tcl,$(FLOW_OUT)/$(1)/logs/3_place.log)
	@grep "^flow:" $(FLOW_OUT)/$(1)/logs/3_place.log | tail -4

$(FLOW_OUT)/$(1)/stamps/cts: FORCE $(FLOW_OUT)/$(1)/3_place.odb $$($(1)_VIEWS)
	$$(call content_stamp,$$@,$(FLOW_OUT)/$(1)/3_place.odb $$($(1)_VIEWS) $(FLOW_LIB) flow/lib/cts.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc)

$(FLOW_OUT)/$(1)/4_cts.odb: $(FLOW_OUT)/$(1)/stamps/cts
	@echo "flow: clock trees of $(1)"
	$(call flow_env,$(1)) $$(call pnr_run,flow/lib/cts.tcl,$(FLOW_OUT)/$(1)/logs/4_cts.log)
	@grep "^flow:" $(FLOW_OUT)/$(1)/logs/4_cts.log | tail -8

$(FLOW_OUT)/$(1)/stamps/route: FORCE $(FLOW_OUT)/$(1)/4_cts.odb $$($(1)_VIEWS)
	$$(call content_stamp,$$@,$(FLOW_OUT)/$(1)/4_cts.odb $$($(1)_VIEWS) $(FLOW_LIB) flow/lib/route.tcl flow/lib/antenna.tcl flow/$(1)/setup.tcl flow/$(1)/eco.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc)

$(FLOW_OUT)/$(1)/5_route.odb: $(FLOW_OUT)/$(1)/stamps/route
	@echo "flow: routing of $(1)"
	$(call flow_env,$(1)) $$(call pnr_run,flow/lib/route.tcl,$(FLOW_OUT)/$(1)/logs/5_route.log)
	@grep "^flow:" $(FLOW_OUT)/$(1)/logs/5_route.log | grep -E "grt|route setup" 

$(FLOW_OUT)/$(1)/stamps/eco: FORCE $(FLOW_OUT)/$(1)/5_route.odb $$($(1)_VIEWS)
	$$(call content_stamp,$$@,$(FLOW_OUT)/$(1)/5_route.odb $$($(1)_VIEWS) $(FLOW_LIB) flow/lib/eco.tcl flow/lib/crosstalk_repair.tcl flow/lib/crosstalk_windows.tcl scripts/crosstalk_spef.py $(wildcard flow/$(1)/eco_routed.tcl) flow/$(1)/setup.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc)

$(FLOW_OUT)/$(1)/5_eco.odb: $(FLOW_OUT)/$(1)/stamps/eco
	@echo "flow: routed ECO of $(1)"
	$(call flow_env,$(1)) $$(call pnr_run,flow/lib/eco.tcl,$(FLOW_OUT)/$(1)/logs/5_eco.log)
	@grep "^flow:" $(FLOW_OUT)/$(1)/logs/5_eco.log | grep -E "eco|wrote"

# Noise repair: the glitch check of the routed ECO's layout, then its fix
# lists applied to that layout
$(FLOW_OUT)/$(1)/stamps/noise: FORCE $(FLOW_OUT)/$(1)/5_eco.odb $$($(1)_VIEWS)
	$$(call content_stamp,$$@,$(FLOW_OUT)/$(1)/5_eco.odb $(FLOW_OUT)/$(1)/5_eco.v $$($(1)_VIEWS) $(FLOW_LIB) flow/flow.mk flow/lib/noise_eco.tcl flow/lib/antenna.tcl flow/lib/noise.tcl flow/lib/crosstalk_repair.tcl flow/lib/crosstalk_windows.tcl scripts/crosstalk_spef.py flow/noise.mk scripts/noise.py scripts/noise_liberty.py scripts/noise_spef.py flow/$(1)/setup.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc)

# Up to five passes, since routing the repaired nets again moves their
# neighbours; the last pass writes 5_noise, and a pass with nothing over the
# threshold is the last
$(FLOW_OUT)/$(1)/5_noise.odb: $(FLOW_OUT)/$(1)/stamps/noise $(BUILD)/noise/threshold.txt
	@echo "flow: noise repair of $(1)"
	@from=5_eco; for pass in 1 2 3 4 5; do \
	    to=5_noise_$$$$pass; \
	    $(MAKE) --no-print-directory noise-fixes NOISE_FIX_LEVEL=$(1) NOISE_OUT=$(FLOW_OUT)/$(1)/noise_$$$$pass \
	        NOISE_NETLIST=$(FLOW_OUT)/LEVEL/$$$$from.v NOISE_SPEF=$(FLOW_OUT)/LEVEL/$$$${from}_CORNER.spef \
	        NOISE_THRESHOLD=$(BUILD)/noise/threshold.txt NOISE_SOURCE=$(FLOW_OUT) || exit 1; \
	    NOISE_FROM=$$$$from NOISE_TO=$$$$to \
	    NOISE_FIXES="$(foreach corner,slow typ fast,$(FLOW_OUT)/$(1)/noise_$$$$pass/$(1)_$(corner).fix.tsv)" \
	        $(call flow_env,$(1)) $$(call pnr_run,flow/lib/noise_eco.tcl,$(FLOW_OUT)/$(1)/logs/5_noise_$$$$pass.log); \
	    grep "^flow:" $(FLOW_OUT)/$(1)/logs/5_noise_$$$$pass.log | grep -E "glitch|setup"; \
	    from=$$$$to; \
	    cat $(FLOW_OUT)/$(1)/noise_$$$$pass/*.fix.tsv | grep -qv "^#" || break; \
	done; \
	for file in odb def v sdc; do test ! -e $(FLOW_OUT)/$(1)/$$$$from.$$$$file || cp $(FLOW_OUT)/$(1)/$$$$from.$$$$file $(FLOW_OUT)/$(1)/5_noise.$$$$file; done; \
	for corner in slow typ fast; do cp $(FLOW_OUT)/$(1)/$$$${from}_$$$$corner.spef $(FLOW_OUT)/$(1)/5_noise_$$$$corner.spef; done; \
	cp $(FLOW_OUT)/$(1)/$$$$from.spef $(FLOW_OUT)/$(1)/5_noise.spef; \
	echo "flow: $(1): 5_noise is $$$$from"

$(FLOW_OUT)/$(1)/stamps/metal: FORCE $(FLOW_OUT)/$(1)/5_noise.odb $$($(1)_VIEWS)
	$$(call content_stamp,$$@,$(FLOW_OUT)/$(1)/5_noise.odb $$($(1)_VIEWS) $(FLOW_LIB) flow/lib/metal.tcl $(wildcard flow/$(1)/eco_metal.tcl) flow/$(1)/setup.tcl)

$(FLOW_OUT)/$(1)/5_metal.odb: $(FLOW_OUT)/$(1)/stamps/metal
	@echo "flow: metal-only ECO of $(1)"
	$(call flow_env,$(1)) $$(call pnr_run,flow/lib/metal.tcl,$(FLOW_OUT)/$(1)/logs/5_metal.log)
	@grep "^flow:" $(FLOW_OUT)/$(1)/logs/5_metal.log | grep -E "strap|wrote"

$(FLOW_OUT)/$(1)/stamps/final: FORCE $(FLOW_OUT)/$(1)/$$($(1)_ROUTED).odb $$($(1)_VIEWS)
	$$(call content_stamp,$$@,$(FLOW_OUT)/$(1)/$$($(1)_ROUTED).odb $$($(1)_VIEWS) $(FLOW_LIB) flow/lib/finish.tcl flow/$(1)/setup.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc)

$(FLOW_OUT)/$(1)/6_final.odb: $(FLOW_OUT)/$(1)/stamps/final
	@echo "flow: final database of $(1)"
	FLOW_ROUTED=$$($(1)_ROUTED) $(call flow_env,$(1)) $$(call pnr_run,flow/lib/finish.tcl,$(FLOW_OUT)/$(1)/logs/6_final.log)
	@grep "^flow:" $(FLOW_OUT)/$(1)/logs/6_final.log | tail -1

$(FLOW_OUT)/$(1)/6_final.def $(FLOW_OUT)/$(1)/6_final.v $(FLOW_OUT)/$(1)/6_final.spef: $(FLOW_OUT)/$(1)/6_final.odb ;
$(foreach corner,slow typ fast,$(FLOW_OUT)/$(1)/6_final_$(corner).spef): $(FLOW_OUT)/$(1)/6_final.odb ;

$(FLOW_OUT)/$(1)/6_final.gds: $(FLOW_OUT)/$(1)/6_final.def flow/lib/gds.py scripts/gds_grid.py $$($(1)_GDS)
	@echo "flow: GDS of $(1)"
	GDS_LEFS="$$($(1)_LEFS)" GDS_CELLS="$$($(1)_GDS)" GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	    python3 flow/lib/gds.py $$< $$@ $(FLOW_PLATFORM)/sg13g2.lyt > $(FLOW_OUT)/$(1)/logs/6_gds.log 2>&1 \
	    || { cat $(FLOW_OUT)/$(1)/logs/6_gds.log; rm -f $$@; exit 1; }
	python3 scripts/gds_grid.py $$@ --cell $(1) >> $(FLOW_OUT)/$(1)/logs/6_gds.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/$(1)/logs/6_gds.log; rm -f $$@; exit 1; }

$(FLOW_OUT)/$(1)/reports/6_fill.paths.rpt: $(FLOW_OUT)/$(1)/6_final.odb flow/lib/fill_nets.tcl
	@echo "flow: critical nets of $(1) for the fill"
	FILL_SLACK_NS=$($(1)_FILL_SLACK_NS) $(call flow_env,$(1)) $$(call pnr_run,flow/lib/fill_nets.tcl,$(FLOW_OUT)/$(1)/logs/6_fill_nets.log)
	@grep "^flow:" $(FLOW_OUT)/$(1)/logs/6_fill_nets.log | tail -1

$(FLOW_OUT)/$(1)/6_fill.gds: $(FLOW_OUT)/$(1)/6_final.gds $(FLOW_OUT)/$(1)/6_final.def $(FLOW_OUT)/$(1)/reports/6_fill.paths.rpt \
    flow/lib/fill.py $(FILL_CONFIG) scripts/gds_grid.py $$($(1)_FILL_PARENT)
	@echo "flow: metal fill of $(1)"
	python3 flow/lib/fill.py $$< $$@ --config $(FILL_CONFIG) --def $(FLOW_OUT)/$(1)/6_final.def \
	    --critical $(FLOW_OUT)/$(1)/reports/6_fill.paths.rpt --boxes $(FLOW_OUT)/$(1)/6_fill.boxes \
	    $$(addprefix --parent-def ,$$($(1)_FILL_PARENT)) > $(FLOW_OUT)/$(1)/logs/6_fill.log 2>&1 \
	    || { cat $(FLOW_OUT)/$(1)/logs/6_fill.log; rm -f $$@; exit 1; }
	python3 scripts/gds_grid.py $$@ --cell $(1) >> $(FLOW_OUT)/$(1)/logs/6_fill.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/$(1)/logs/6_fill.log; rm -f $$@; exit 1; }
	@grep "^fill:" $(FLOW_OUT)/$(1)/logs/6_fill.log | tail -8
endef

$(eval $(call level_rules,fde_bank))
$(eval $(call level_rules,fde_top))

# Bank views for the top
# The timing view is written without the driving cells, which would count the
# slow library's buffer into every arc, and keeps the removal arcs of the
# reset pins, which the top pads for in shift mode, where the bank's test mode
# takes the resets straight to every register.
$(FLOW_OUT)/fde_bank/views.sdc: FORCE
	@mkdir -p $(@D)
	@grep -v -e '^set_driving_cell' -e '^set_false_path -hold -from \[get_ports {rst_n ring_rst_n}\]' \
	    constraints/fde_bank.func.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $@ changed"; fi

$(FLOW_OUT)/fde_bank/stamps/views: FORCE $(FLOW_OUT)/fde_bank/6_final.odb $(FLOW_OUT)/fde_bank/views.sdc
	$(call content_stamp,$@,$(FLOW_OUT)/fde_bank/6_final.odb $(FLOW_OUT)/fde_bank/6_final.spef $(FLOW_OUT)/fde_bank/views.sdc flow/lib/abstract.tcl flow/lib/common.tcl)

BANK_VIEWS = $(FLOW_OUT)/fde_bank/fde_bank.lef $(foreach corner,slow typ fast,$(FLOW_OUT)/fde_bank/fde_bank_$(corner).lib)

# Hand-off views of the bank: abstract, timing at three corners, netlist,
# parasitics and stream
views: $(BANK_VIEWS) $(FLOW_OUT)/fde_bank/6_final.v $(FLOW_OUT)/fde_bank/6_final.spef $(FLOW_OUT)/fde_bank/6_fill.gds

$(BANK_VIEWS) &: $(FLOW_OUT)/fde_bank/stamps/views
	@echo "flow: views of fde_bank"
	@for corner in slow typ fast; do \
	    $(call flow_env,fde_bank) FLOW_SDC=$(FLOW_OUT)/fde_bank/views.sdc FLOW_CORNER=$$corner \
	    $(call pnr_run,flow/lib/abstract.tcl,$(FLOW_OUT)/fde_bank/logs/views_$$corner.log) || exit 1; \
	done


# Floorplan and scan check of each placed level, or of a later stage
CHECK_STAGE ?= 3_place
flow-check: $(FLOW_OUT)/fde_bank/$(CHECK_STAGE).def $(FLOW_OUT)/fde_top/$(CHECK_STAGE).def
	@status=0; for level in fde_bank fde_top; do \
	    lefs="$(FLOW_LEFS)"; test $$level = fde_bank || lefs="$$lefs $(FLOW_OUT)/fde_bank/fde_bank.lef"; \
	    CHECK_LEVEL=$$level CHECK_DEF=$(FLOW_OUT)/$$level/$(CHECK_STAGE).def CHECK_SETUP=flow/$$level/setup.tcl CHECK_LEFS="$$lefs" \
	    openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep "^check:" ; \
	    test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; exit $$status

$(FLOW_OUT)/%/3_place.def: $(FLOW_OUT)/%/3_place.odb ;

# Utilization of each floorplan over its placeable area, which the outline
# derivation sets to 62% of the synthesized cells with their scan flops
# Both levels are measured before a miss fails the target.
UTIL_FOLDER ?= $(FLOW_OUT)

utilization: $(FLOW_OUT)/fde_bank/2_floorplan.odb $(FLOW_OUT)/fde_top/2_floorplan.odb
	@$(MAKE) --no-print-directory utilization-measure UTIL_FOLDER=$(FLOW_OUT)

utilization-measure:
	@status=0; for level in fde_bank fde_top; do \
	    lefs="$(FLOW_LEFS)"; test $$level = fde_bank || lefs="$$lefs $(UTIL_FOLDER)/fde_bank/fde_bank.lef"; \
	    echo "utilization: $$level from $(UTIL_FOLDER)/$$level/2_floorplan.def"; \
	    UTIL_DEF=$(UTIL_FOLDER)/$$level/2_floorplan.def UTIL_TARGET=62.0 UTIL_TOLERANCE=1.5 UTIL_LEFS="$$lefs" \
	    openroad -exit -no_init scripts/utilization.tcl 2>&1 | grep "^utilization:\|ERROR\|^Error" ; \
	    test $${PIPESTATUS[0]} -eq 0 || { echo "utilization: $$level not measured or outside the tolerance"; status=1; }; \
	done; exit $$status

# Constraints and taps of the placed levels, bank first
flow-early: $(FLOW_OUT)/fde_bank/3_place.def $(FLOW_OUT)/fde_top/3_place.def
	signoff run signoff/fde_bank.toml --early $(FLOW_OUT)/fde_bank/3_place.def --out $(FLOW_OUT)/signoff/fde_bank.early
	signoff run signoff/fde_top.toml --early $(FLOW_OUT)/fde_top/3_place.def --out $(FLOW_OUT)/signoff/fde_top.early

# Layout pictures of a stage, named after the run that made them
RUN ?= place
PICTURE_STAGE ?= 3_place
flow-pictures: $(FLOW_OUT)/fde_bank/$(PICTURE_STAGE).def $(FLOW_OUT)/fde_top/$(PICTURE_STAGE).def
	@for level in fde_bank fde_top; do \
	    lefs="$(FLOW_LEFS)"; test $$level = fde_bank || lefs="$$lefs $(FLOW_OUT)/fde_bank/fde_bank.lef"; \
	    QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_OUT)/$$level/$(PICTURE_STAGE).def PICTURE_PNG=runs/$(RUN)-$$level.png \
	    PICTURE_RESOLUTION=$$(test $$level = fde_bank && echo 3.0 || echo 3.2) PICTURE_LEFS="$$lefs" \
	    openroad -exit -no_init flow/lib/picture.tcl 2>&1 | grep "^picture:" ; \
	    convert runs/$(RUN)-$$level.png -colors 64 PNG8:runs/$(RUN)-$$level.png ; \
	done

# The bank's data flow from its floorplan's netlist, and a map of its units
# at a stage (runs/RUN-units.png)
DATAFLOW_STAGE ?= 3_place
.PHONY: dataflow unit-map
dataflow: $(FLOW_OUT)/fde_bank/2_floorplan.odb
	DATAFLOW_DB=$< DATAFLOW_OUT=$(FLOW_OUT)/fde_bank/dataflow.tsv $(call flow_env,fde_bank) \
	    $(call pnr_run,flow/lib/dataflow.tcl,$(FLOW_OUT)/fde_bank/logs/dataflow.log)
	@grep -h "^flow: .*dataflow:" $(FLOW_OUT)/fde_bank/logs/dataflow.log
	@cut -f1-4 $(FLOW_OUT)/fde_bank/dataflow.tsv

unit-map: $(FLOW_OUT)/fde_bank/$(DATAFLOW_STAGE).odb
	UNIT_MAP_DB=$< UNIT_MAP_OUT=$(FLOW_OUT)/fde_bank/unit_map.tsv $(call flow_env,fde_bank) \
	    $(call pnr_run,flow/lib/unit_map.tcl,$(FLOW_OUT)/fde_bank/logs/unit_map.log)
	scripts/unit_map.py $(FLOW_OUT)/fde_bank/unit_map.tsv runs/$(RUN)-units.png 800

# Cell area of each unit, from a synthesis of each level that keeps its modules
AREA_OUT = $(BUILD)/area

.PHONY: area-table
area-table:
	@mkdir -p $(AREA_OUT)/fde_bank $(AREA_OUT)/fde_top
	@echo "area: synthesizing fde_bank by unit"
	@$(call units_run,fde_bank,$(AREA_OUT)/fde_bank,$(fde_bank_SOURCES))
	@echo "area: synthesizing fde_top by unit"
	@$(call units_run,fde_top,$(AREA_OUT)/fde_top,$(fde_top_SOURCES))
	python3 scripts/area_table.py --reports $(AREA_OUT)

# Outlines of both levels from the current synthesis reports
# A die over the area limit is printed as a miss and does not stop the target,
# because the flow still takes the outline at 62%.
.PHONY: outline outline-write
OUTLINE_HOLDS ?= 7.0
outline:
	python3 scripts/derive_outline.py --reports $(FLOW_OUT) --plain-flops --holds $(OUTLINE_HOLDS)

outline-write:
	python3 scripts/derive_outline.py --reports $(FLOW_OUT) --plain-flops --write

# The kit's extra DRC rules on the top's final layout, which sign-off leaves
# out at this size; over an hour on one core
.PHONY: drc-extra
drc-extra: gds
	signoff run signoff/fde_top-extra.toml --only drc --out $(SIGNOFF_OUT)/fde_top-extra

# Sign-off of both levels on their final layouts, bank first, then the
# project's own checks, the antenna rules on the filled streams and the
# flat timing of the final layouts
# Every step runs even after a failure, and the target fails if any did. The
# checks call make by name, so that make -n never starts a sign-off run.
# SIGNOFF_FLAGS passes --record or --release to both runs.
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_FLAGS ?=
signoff: gds views
	@status=0; \
	echo "signoff: fde_bank"; signoff run signoff/fde_bank.toml --out $(SIGNOFF_OUT)/fde_bank $(SIGNOFF_FLAGS) || status=1; \
	echo "signoff: feed points of fde_top"; make --no-print-directory ir-sources || status=1; \
	echo "signoff: fde_top"; signoff run signoff/fde_top.toml --out $(SIGNOFF_OUT)/fde_top $(SIGNOFF_FLAGS) || status=1; \
	echo "signoff: four-state reset check"; make --no-print-directory xcheck || status=1; \
	echo "signoff: scan flush"; make --no-print-directory scan || status=1; \
	echo "signoff: equivalence of the final netlists"; make --no-print-directory equiv || status=1; \
	echo "signoff: layout checks of the project"; make --no-print-directory checks || status=1; \
	echo "signoff: antenna rules with the blocks' own metal"; make --no-print-directory antenna || status=1; \
	echo "signoff: utilization"; make --no-print-directory utilization || status=1; \
	echo "signoff: flat timing"; make --no-print-directory flat-timing || status=1; \
	echo "signoff: crosstalk timing"; make --no-print-directory crosstalk || status=1; \
	echo "signoff: crosstalk noise"; make --no-print-directory noise || status=1; \
	echo "signoff: drop and currents with the banks' grids"; make --no-print-directory ir-flat || status=1; \
	echo "signoff: power by unit, kind and register group"; make --no-print-directory power-table power-table-fault || status=1; \
	test $$status -eq 0 && echo "signoff: all steps passed" || echo "signoff: some steps failed"; \
	exit $$status

# The grid check of the GDS stage on a layout with one box 1 nm off the
# 5 nm grid, written by tests/cases/checks/gds_grid/offgrid.py, which must fail
GRID_FAULT_OUT = $(BUILD)/checks/gds_grid
.PHONY: gds-grid-fault
gds-grid-fault:
	@mkdir -p $(GRID_FAULT_OUT)
	python3 tests/cases/checks/gds_grid/offgrid.py $(GRID_FAULT_OUT)/offgrid.gds
	@if python3 scripts/gds_grid.py $(GRID_FAULT_OUT)/offgrid.gds; then \
	    echo "gds-grid-fault: FAIL, the off-grid box passed"; exit 1; \
	else \
	    echo "gds-grid-fault: PASS, the off-grid box was caught"; \
	fi
