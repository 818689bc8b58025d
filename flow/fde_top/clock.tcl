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
    -sink_clustering_size 8 -max_sink_slew 0.15 -max_skew 0.5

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
