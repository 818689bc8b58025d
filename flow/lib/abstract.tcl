# Views of the routed bank for the top

source flow/lib/common.tcl

# Write each corner's timing view in a session of its own, or the fast view
# takes the slow corner's clock-to-output.
set corner $::env(FLOW_CORNER)
flow_step "read the final layout for the $corner corner"
flow_read_lefs
flow_read_liberty $corner
read_db $::out/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::out/6_final_$corner.spef

flow_step "write views"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::out/$::level.lef
}
write_timing_model -library_name ${::level}_$corner $::out/${::level}_$corner.lib

# Name the mode in the view's header
# A view holds the arcs of one mode's constraints, which its clocks tell.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set modes {{clk ring_clk} func scan_clk shift}
if {![dict exists $modes $clocks]} {
    error "flow: the clocks $clocks of $::env(FLOW_SDC) belong to no mode"
}
set view $::out/${::level}_$corner.lib
set channel [open $view]
set text [read $channel]
close $channel
set channel [open $view w]
puts $channel "/* modes covered: [dict get $modes $clocks]. $::level at the $corner corner, written from [file tail $::env(FLOW_SDC)] with 6_final_$corner.spef. */"
puts -nonewline $channel $text
close $channel

flow_step "clock latency [format %.3f [mean_clock_arrival clk]] ns at the $corner corner"
