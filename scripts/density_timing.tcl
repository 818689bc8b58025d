# Timing with and without metal fill

# The fill rectangles join the final database as wires of one grounded
# special net, which extraction counts as a neighbour of every signal wire.
# Grounded fill couples more than the floating fill on the mask, so the
# change is an upper bound.

source flow/lib/common.tcl
source flow/$::level/setup.tcl
set fill_boxes $::env(FILL_BOXES)
set fill_out $::env(FILL_TIMING_OUT)

proc density_step {text} {
    puts "density-timing: $::level: $text"
}

# Report slack and skew of the corners on the parasitics read last
proc density_report {name} {
    set line "$name setup [format %.3f [worst_slack -max -scene slow]] tns [format %.3f [total_negative_slack -max]]"
    append line " hold [format %.3f [worst_slack -min -scene slow]] slow [format %.3f [worst_slack -min -scene fast]] fast"
    append line ", shift setup [format %.3f [worst_slack -max -scene shift_slow]] hold [format %.3f [worst_slack -min -scene shift_fast]] fast"
    density_step $line
    set file $::fill_out/$::level.$name.rpt
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -scene slow -format full_clock_expanded > $file
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -scene fast -format full_clock_expanded >> $file
    report_clock_skew -setup -scenes slow >> $file
    report_clock_skew -hold -scenes fast >> $file
    report_clock_latency -scenes slow >> $file
    report_clock_latency -scenes fast >> $file
}

# Read the final database in both modes and corners
flow_read_lefs
flow_read_corners
read_db $::out/6_final.odb
set ::clock_tree_built 1
flow_read_constraints
flow_read_shift_constraints
flow_propagate_clocks

# Time the flow's own parasitics first
flow_read_corner_parasitics $::out/6_final
density_report without_fill

# Add the fill as one grounded special net
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [odb::dbNet_create $block FILL_GROUND]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]
set handle [open $fill_boxes]
set count 0
while {[gets $handle line] >= 0} {
    lassign $line layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "density-timing: no layer $layer_name in the technology"
    }
    odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 FILLWIRE
    incr count
}
close $handle
if {$count == 0} {
    error "density-timing: $fill_boxes holds no fill"
}
density_step "added $count fill rectangles"

# Extract with the fill and time again
flow_corner_parasitics $fill_out/$::level.fill
density_report with_fill
