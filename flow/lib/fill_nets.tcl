# Nets of the near-critical paths, which the metal fill keeps away from

source flow/lib/common.tcl
source flow/$::level/setup.tcl
set slack_limit $::env(FILL_SLACK_NS)

# Read the final database with its slow-corner parasitics
flow_step "read 6_final for the fill's critical nets"
flow_read_lefs
flow_read_corners
read_db $::out/6_final.odb
set ::clock_tree_built 1
flow_read_constraints
flow_read_shift_constraints
flow_propagate_clocks
flow_read_corner_parasitics $::out/6_final

# List every net on a setup path under the limit, in either mode
set file $::out/reports/6_fill.paths.rpt
report_checks -path_delay max -scene slow -group_path_count 100000 -endpoint_path_count 4 \
    -slack_max $slack_limit -fields {net} -format full > $file
report_checks -path_delay max -scene shift_slow -group_path_count 100000 -endpoint_path_count 4 \
    -slack_max $slack_limit -fields {net} -format full >> $file
flow_step "worst setup slack [format %.3f [worst_slack -max -scene slow]] ns, paths under $slack_limit ns in $file"
