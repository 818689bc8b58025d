# Floorplan stage

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$::level/setup.tcl

flow_step "read netlist"
flow_read_views
read_verilog $::out/synth.v
link_design $::level
flow_read_constraints

flow_step "outline, macros and pins"
source flow/$::level/floorplan.tcl

flow_step "scan flops"
scan_swap

flow_step "power grid"
source flow/$::level/pdn.tcl

file mkdir $::out/reports
report_design_area
flow_write_stage 2_floorplan
