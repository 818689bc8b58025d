# fde_bank clock trees

# Clock the SRAMs 0.4 ns ahead of their registers
# Every SRAM output goes straight into a register, and the read path closes
# only with this early clock. The tree builds the latency as skew.
set_clock_latency -0.4 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ *_CLK"]

# Build the trees
# Leaves drive at most eight sinks, the cells' fanout limit.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -max_skew 0.15 -latency_as_skew
