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

# Give every tie load its own tie cell
# Buffering one shared tie net for fanout built chains of inverters, and
# loads at odd depths took the inverted constant.
repair_tie_fanout sg13g2_tielo/L_LO -separation 1
repair_tie_fanout sg13g2_tiehi/L_HI -separation 1
foreach tie [get_cells -filter "ref_name =~ sg13g2_tie*" *] {
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $tie -filter "direction == output"]]
}

# Drive every port from a buffer, as the electrical checks ask
buffer_ports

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
