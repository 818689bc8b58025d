# fde_bank clock trees

# Build the trees
# Leaves drive at most eight sinks, the cells' fanout limit.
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
# In shift mode both clock pins carry scan_clk, and the registers on port
# paths of both trees must lie within 0.6 ns of their mean.
set ::clock_tree_built 1
flow_balance_clock ring_clk ring_clk clk
