# Routing stage

source flow/lib/common.tcl
source flow/$::level/setup.tcl

flow_step "read clock trees"
flow_read_lefs
flow_read_corners
read_db $::out/4_cts.odb
set ::clock_tree_built 1
flow_read_constraints
flow_read_shift_constraints
flow_propagate_clocks
set_dont_use $::dont_use
set_routing_layers -signal $::min_layer-$::max_layer

flow_step "edits before routing"
source flow/$::level/eco.tcl

# Size up the weakest drivers of long nets
# About half of a routed net's capacitance couples to its neighbours, and
# an X1 cell on a net of 700 um or more lost up to 2 ns to switching
# neighbours (run crosstalk-1). Drivers of nets whose pins spread over
# 200 um take the size of 4, or 2 where the cell has no size of 4.
set block [ord::get_db_block]
set sized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [llength $xs] < 2} {
        continue
    }
    set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    set master [[$driver getMaster] getName]
    if {$spread < 200.0 || ![regexp {^(sg13g2_.*)_1$} $master -> stem] || [string match sg13g2_dlygate* $master]} {
        continue
    }
    foreach size {4 2} {
        set stronger [[ord::get_db] findMaster ${stem}_$size]
        if {$stronger ne "NULL"} {
            $driver swapMaster $stronger
            incr sized
            break
        }
    }
}
detailed_placement
flow_step "$sized drivers of long nets sized up"
detailed_placement
global_connect
check_placement -verbose

# Route globally
# Metal2 carries the cells' pins and fills first, so it keeps the least of
# its capacity for through routes.
flow_step "global route"
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::max_layer 0.15
file mkdir $::out/reports
global_route -congestion_report_file $::out/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
flow_report_timing 5_1_grt_before_antennas

# Repair setup on global routes
# Wires read longer here than at the tree, so paths that met there by a
# little can miss now.
flow_step "repair setup on global routes"
global_route -start_incremental
repair_timing -setup -skip_pin_swap
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
flow_report_timing 5_1_grt_repaired

flow_step "antenna repair on global routes"
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
estimate_parasitics -global_routing
flow_report_timing 5_1_grt
flow_write_stage 5_1_grt

# Stop before detailed routing where global routing leaves timing far off
set worst [worst_slack -max]
if {$worst < $::route_min_slack} {
    error "flow: setup slack [format %.3f $worst] ns at global route is below $::route_min_slack ns"
}

# Fill before detailed routing, so the router sees the fill cells' pins
flow_step "fill cells"
filler_placement $::fill_cells
global_connect
check_placement -verbose

flow_step "detailed route"
detailed_route -output_drc $::out/reports/5_2_route_drc.rpt \
    -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer -verbose 1
flow_write_stage 5_2_route

# Repair hold on extracted wires
# Routing moves the gated branches of the tree against the free ones, which
# the placement estimate does not foresee.
flow_step "repair hold on extracted parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::extraction_rules
write_spef $::out/5_2_route.spef
read_spef $::out/5_2_route.spef
flow_report_timing 5_2_route
remove_fillers
global_route -start_incremental
repair_timing -hold -skip_pin_swap -hold_margin $::route_hold_margin
detailed_placement
global_route -end_incremental
filler_placement $::fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $::out/reports/5_3_route_drc.rpt \
    -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer -verbose 1
flow_write_stage 5_route
extract_parasitics -ext_model_file $::extraction_rules
write_spef $::out/5_route.spef
read_spef $::out/5_route.spef
flow_report_timing 5_route
