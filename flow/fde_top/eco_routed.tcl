# fde_top edits on the routed database

# Trim the test clock's delay into the ring mux on extracted wires
# The clock stage sets the delay on estimated wires, which read the 3 mm line
# to the core mux 0.7 ns slower than its routed wires. Each delay cell that
# comes or goes is placed, routed and extracted again before the next look.
set_mode shift
proc bank_pin_gap {} {
    set total 0.0
    set banks [get_cells -filter "ref_name == fde_bank" *]
    foreach bank $banks {
        set name [get_full_name $bank]
        set arrivals {}
        foreach pin {clk ring_clk} {
            with_output_to_variable text [list report_arrival -scene shift_slow -digits 4 [get_pins $name/$pin]]
            if {![regexp {\(scan_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
                error "flow: no scan_clk arrival at $name/$pin"
            }
            lappend arrivals [expr {($early + $late) / 2.0}]
        }
        set total [expr {$total + [lindex $arrivals 0] - [lindex $arrivals 1]}]
    }
    expr {$total / [llength $banks]}
}

# Place, route and extract the cells that a round changed
proc ring_reroute {} {
    detailed_placement
    global_route -end_incremental
    filler_placement $::fill_cells
    global_connect
    detailed_route -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer -verbose 0
    extract_parasitics -for_timing -ext_model_file $::extraction_rules
}

# Each round adds or removes the cells that the last measured step calls for
set step 0.2
set gap [bank_pin_gap]
set block [ord::get_db_block]
for {set round 0} {$round < 3 && abs($gap) > 0.12} {incr round} {
    set change [expr {round($gap / $step)}]
    if {$change == 0} {
        set change [expr {$gap > 0 ? 1 : -1}]
    }
    # List the delay cells from the mux back, since the cell at the port
    # cannot be removed
    set delays {}
    set iterm [[$block findInst u_ring_clk_mux.u_cell] findITerm A1]
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match scan_clk_ring_delay* [[$driver getInst] getName]]} {
            break
        }
        lappend delays [[$driver getInst] getName]
        set iterm [[$driver getInst] findITerm A]
    }
    if {$change < 0 && [llength $delays] == 0} {
        break
    }
    flow_step "bank ring_clk pins [format %.3f $gap] ns ahead of clk with [llength $delays] delay cells"
    remove_fillers
    global_route -start_incremental
    if {$change < 0} {
        set names [lrange $delays 0 [expr {min(-$change, [llength $delays]) - 1}]]
        set change [expr {-[llength $names]}]
        unset_dont_touch [get_cells $names]
        remove_buffers {*}$names
    } else {
        set ring_input [get_pins u_ring_clk_mux.u_cell/A1]
        for {set index 0} {$index < $change} {incr index} {
            set_dont_touch [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $ring_input -buffer_name scan_clk_ring_delay]
        }
    }
    ring_reroute
    set last $gap
    set gap [bank_pin_gap]
    if {abs($last - $gap) > 0.02} {
        set step [expr {abs(($last - $gap) / $change)}]
    }
}

# Trim the rest with plain buffers, which are finer steps than delay cells
# A ring pin that leads the core pin takes hold from every ring-to-core
# path of the bank in shift mode, where the scan flops' D checks stay.
set step 0.04
for {set round 0} {$round < 3 && $gap > 0.03} {incr round} {
    set change [expr {max(1, round($gap / $step))}]
    flow_step "bank ring_clk pins [format %.3f $gap] ns ahead of clk, adding $change buffers"
    remove_fillers
    global_route -start_incremental
    set ring_input [get_pins u_ring_clk_mux.u_cell/A1]
    for {set index 0} {$index < $change} {incr index} {
        set_dont_touch [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $ring_input -buffer_name scan_clk_ring_trim]
    }
    ring_reroute
    set last $gap
    set gap [bank_pin_gap]
    if {$last - $gap > 0.01} {
        set step [expr {($last - $gap) / $change}]
    }
}
flow_step "bank ring_clk pins [format %.3f $gap] ns ahead of clk"
set_mode func
