# Abstract of the routed top

source flow/lib/common.tcl

flow_step "read the final layout"
flow_read_lefs
read_db $::env(TOP_ABSTRACT_DB)

flow_step "write the abstract"
write_abstract_lef -bloat_occupied_layers $::env(TOP_ABSTRACT_LEF)
flow_step "wrote $::env(TOP_ABSTRACT_LEF)"
