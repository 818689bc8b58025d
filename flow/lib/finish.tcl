# Final database, parasitics and hand-off netlist

source flow/lib/common.tcl
source flow/$::level/setup.tcl

flow_step "read $::env(FLOW_ROUTED)"
flow_read_lefs
flow_read_corners
read_db $::out/$::env(FLOW_ROUTED).odb
set ::clock_tree_built 1
flow_read_constraints
flow_read_shift_constraints
flow_propagate_clocks

flow_step "check"
global_connect
check_placement -verbose
flow_write_stage 6_final
write_verilog $::out/6_final.v

# Extract after the database is written, since extraction drops the
# router's patches
flow_step "extract"
flow_corner_parasitics $::out/6_final
flow_report_timing 6_final

# Time the nominal capacitance at both corners too, as the routed ECO sees
# it, so that the log shows what the ECO's setup margin must cover
foreach corner $::flow_corners {
    read_spef -corner $corner $::out/6_final.spef
    read_spef -corner shift_$corner $::out/6_final.spef
}
flow_report_timing 6_final_nominal
flow_read_corner_parasitics $::out/6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::out/reports/6_final.electrical.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -corner fast -format full_clock_expanded > $::out/reports/6_final.hold_fast.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -corner slow -format full_clock_expanded > $::out/reports/6_final.hold_slow.rpt
report_design_area
