# Clock tree stage

source flow/lib/common.tcl
source flow/$::level/setup.tcl

flow_step "read placement"
flow_read_lefs
flow_read_corners
read_db $::out/3_place.odb
flow_read_constraints
set_dont_use $::dont_use
set_routing_layers -signal $::min_layer-$::max_layer

flow_step "clock trees"
source flow/$::level/clock.tcl

# Read the constraints again, so port budgets count from the built tree,
# and add shift mode, whose scan_clk reaches the same trees through the muxes
set ::clock_tree_built 1
flow_reread_constraints
flow_read_shift_constraints
flow_propagate_clocks
estimate_parasitics -placement
file mkdir $::out/reports
report_clock_skew > $::out/reports/4_cts.skew.rpt
flow_report_sram_clocks
flow_report_timing 4_cts_tree

flow_step "repair setup"
repair_timing -setup -skip_pin_swap
detailed_placement
estimate_parasitics -placement
flow_report_timing 4_cts_setup

flow_step "repair hold at both corners in both modes"
repair_timing -hold -skip_pin_swap -hold_margin $::hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
flow_report_sram_clocks
flow_report_timing 4_cts
flow_write_stage 4_cts
