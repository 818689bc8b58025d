# Placement stage

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$::level/setup.tcl

flow_step "read floorplan"
flow_read_views
read_db $::out/2_floorplan.odb
flow_read_constraints
set_dont_use $::dont_use
set_routing_layers -signal $::min_layer-$::max_layer
set_placement_padding -global -left $::place_padding -right $::place_padding

flow_step "first global placement"
remove_buffers
global_placement -density $::place_density -skip_io

flow_step "scan chains"
scan_stitch $::scan_chains $::scan_blocks

flow_step "timing-driven global placement"
global_placement -timing_driven -routability_driven -density $::place_density -skip_initial_place

flow_step "repair design"
estimate_parasitics -placement
repair_design
detailed_placement
file mkdir $::out/reports
flow_report_timing 3_place_design

if {$::place_repair_timing} {
    flow_step "repair setup"
    repair_timing -setup -skip_pin_swap
    detailed_placement
}

flow_step "check"
check_placement -verbose
estimate_parasitics -placement
flow_report_timing 3_place
report_design_area
flow_write_stage 3_place
