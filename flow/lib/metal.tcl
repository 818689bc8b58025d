# Metal-only ECO on the routed database

source flow/lib/common.tcl
source flow/$::level/setup.tcl

flow_step "read routed ECO"
flow_read_lefs
read_db $::out/5_noise.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# List every instance with its master, place and orientation
proc flow_cell_table {block} {
    set rows {}
    foreach inst [$block getInsts] {
        lappend rows [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    lsort $rows
}
set cells_before [flow_cell_table $block]

# Edit the level's metal
global_route -start_incremental
source flow/$::level/eco_metal.tcl

# Route the signal wires that the new metal displaced
# The router keeps every sound wire and moves those that break a rule
# against the new shapes. Antennas are mended by metal bridges alone, since
# a diode would be a new cell.
flow_step "route the displaced wires"
global_route -end_incremental
detailed_route -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer -bridge_antennas -no_timing \
    -output_drc $::out/reports/5_metal.drc.rpt -verbose 1

# Check that no cell changed and every net is whole
flow_step "check"
if {[flow_cell_table $block] ne $cells_before} {
    error "flow: the metal ECO changed a cell, its place or its orientation"
}
set faults [check_wiring]
if {$faults > 0} {
    error "flow: $faults wiring faults after the metal ECO"
}
check_placement -verbose
flow_write_stage 5_metal
