# fde_top clock trees

# Drive the north clock ports to their muxes
# The ports sit at the north end of the channel between the banks, about
# 1 mm from the ring mux and 3 mm from the core mux.
flow_clock_port_lines scan_clk 400.0
flow_clock_port_lines ring_clk 400.0

# Build the trees
# Leaves drive at most eight sinks, the cells' fanout limit. The bank clock
# pins are balanced by the insertion delay of the banks' own trees, which
# their timing views give, so the banks' registers line up with the top's.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -max_sink_slew 0.15 -max_skew 0.5 -apply_ndr none

# Clock the SRAMs 0.4 ns ahead of their registers
# Every SRAM output goes straight into a register, and the read path closes
# only with this early clock. The tree builder ignores set_clock_latency on
# pins, so each macro's clock pins move up the tree to the first net that
# arrives early enough.
flow_propagate_clocks
estimate_parasitics -placement
flow_early_sram_clocks 0.4

# Delay the ring tree to the core tree
# In shift mode both trees carry scan_clk, and the registers on port paths
# of both must lie within 0.6 ns of their mean. The buffers go behind the
# ring clock mux, so that they delay scan_clk too.
set ::clock_tree_built 1
set ring_mux [[ord::get_db_block] findInst u_ring_clk_mux.u_cell]
flow_balance_clock [[[$ring_mux findITerm X] getNet] getName] ring_clk clk

# Delay the test clock into the ring mux to line up the banks' clock pins
# In shift mode scan_clk reaches the core mux over about 3 mm and the ring mux
# over 1 mm. Each bank times shift mode with one clock on both of its clock
# pins, so the top must deliver scan_clk to a bank's clk and ring_clk pins
# together. Delay cells ahead of the ring mux delay scan_clk alone. The ring
# pins may end up to 0.1 ns behind the clk pins, which keeps the top's own
# ring registers within 0.6 ns of the mean of the port registers, whose clk
# side follows the banks' insertion delay.
flow_read_shift_constraints
flow_propagate_clocks
set_mode shift

# Mean rise arrival at a pin, midway between early and late, in ns
proc test_clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene shift_slow -digits 4 [get_pins $pin]]
    if {![regexp {\(scan_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        error "flow: no scan_clk arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

# Lead of the ring_clk pins over the clk pins, averaged over the banks
proc test_clock_gap {} {
    set total 0.0
    set banks [get_cells -filter "ref_name == fde_bank" *]
    foreach bank $banks {
        set name [get_full_name $bank]
        set total [expr {$total + [test_clock_arrival $name/clk] - [test_clock_arrival $name/ring_clk]}]
    }
    expr {$total / [llength $banks]}
}

set ring_input [get_pins u_ring_clk_mux.u_cell/A1]
set count 0
estimate_parasitics -placement
set gap [test_clock_gap]
while {$gap > -0.1 && $count < 24} {
    set_dont_touch [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $ring_input -buffer_name scan_clk_ring_delay]
    incr count
    estimate_parasitics -placement
    set gap [test_clock_gap]
}
set_mode func
flow_step "scan_clk delayed by $count cells into the ring mux, bank ring_clk pins [format %.3f $gap] ns ahead of clk"
