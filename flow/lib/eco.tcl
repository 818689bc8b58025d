# Timing ECO on the routed database

source flow/lib/common.tcl
source flow/$::level/setup.tcl

flow_step "read routing"
flow_read_lefs
flow_read_corners
read_db $::out/5_route.odb
set ::clock_tree_built 1
flow_read_constraints
flow_read_shift_constraints
flow_propagate_clocks
set_dont_use $::dont_use
set_routing_layers -signal $::min_layer-$::max_layer

flow_step "extract"
flow_set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::extraction_rules
flow_report_timing 5_eco_before

# Split off clock pins whose edge arrives too slow
# The repair's routing can reach one or two sinks of a leaf net over a long
# detour. Those pins get a buffer of their own beside them, and the repair
# runs once more to see the new arrivals. 0.17 ns at the slow corner is
# about the 150 ps that sign-off allows at typical.
proc split_slow_clock_pins {} {
    set slow_pins {}
    foreach pin [get_pins -filter "is_clock == 1 && direction == input" -hierarchical *] {
        if {[get_property $pin slew_max] > 0.17} {
            dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    if {[dict size $slow_pins] == 0} {
        return 0
    }
    remove_fillers
    global_route -start_incremental
    set index 0
    dict for {net pins} $slow_pins {
        flow_step "[llength $pins] pins of $net over 0.17 ns of slew, given their own buffer"
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clock_branch_$index -net_name clock_branch_$index
        incr index
    }
    detailed_placement
    global_route -end_incremental
    filler_placement $::fill_cells
    global_connect
    detailed_route -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer -verbose 0
    extract_parasitics -for_timing -ext_model_file $::extraction_rules
    return $index
}

# Edits of the level's own
if {[file exists flow/$::level/eco_routed.tcl]} {
    source flow/$::level/eco_routed.tcl
}

# Hold the paths between the two clock trees to the parent's skew
# In shift mode the parent drives the clk and ring_clk pins from trees of its
# own, whose skew and derates this level's timing does not see. Flat timing
# read a ring-to-core hold of 0.144 ns here as 0.001 ns (run flat-3), with
# ring_clk 0.085 ns ahead of clk at the fast corner. While the repairs run,
# the registers that take paths from the other tree get that skew on top of
# the 0.05 ns hold uncertainty of the shift constraints.
if {[info exists ::shift_pin_skew]} {
    set_mode shift
    set ring_registers {}
    foreach cell [get_fanout -from [get_ports ring_clk] -only_cells -trace_arcs all] {
        if {[get_property $cell is_sequential]} {
            dict set ring_registers [get_full_name $cell] 1
        }
    }
    set ring_cells [get_cells [dict keys $ring_registers]]
    set crossing {}
    foreach path [concat \
        [find_timing_paths -path_delay min -scene shift_fast -from $ring_cells -group_path_count 2000 -endpoint_path_count 1 -slack_max 1.0] \
        [find_timing_paths -path_delay min -scene shift_fast -to $ring_cells -group_path_count 2000 -endpoint_path_count 1 -slack_max 1.0]] {
        set start [get_cells -quiet -of_objects [get_property $path startpoint]]
        set end [get_cells -of_objects [$path pin]]
        if {$start ne "" && [dict exists $ring_registers [get_full_name $start]] != [dict exists $ring_registers [get_full_name $end]]} {
            dict set crossing [get_full_name $end] 1
        }
    }
    set crossing_pins [get_pins -of_objects [get_cells [dict keys $crossing]] -filter "is_register_clock == 1"]
    set_clock_uncertainty -hold [expr {0.05 + $::shift_pin_skew}] $crossing_pins
    set_mode func
    flow_step "[llength $crossing_pins] registers take paths between the clock trees"
}

# Repair the last misses on extracted wires
# Each round sizes and buffers, routes the touched nets again and extracts
# them, and a round that loses is taken back.
# The scan enable's case analysis is lifted meanwhile, so that the repair
# sees the slew and load limits of its tree on the routed wires. One net of
# the bank's tree met its limit on estimated wires and routed to 0.31 pF
# against 0.30.
flow_step "repair on extracted parasitics"
remove_fillers
foreach mode $::flow_modes {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}
set_mode func
repair_routed_timing -rounds $::eco_rounds -setup_margin $::eco_setup_margin -hold_margin $::route_hold_margin \
    -extract_args "-ext_model_file $::extraction_rules" \
    -repair_args {-skip_pin_swap} -design_args {-slew_margin 15 -cap_margin 15} \
    -route_args "-bottom_routing_layer $::min_layer -top_routing_layer $::max_layer"
if {[split_slow_clock_pins]} {
    repair_routed_timing -rounds 1 -setup_margin $::eco_setup_margin -hold_margin $::route_hold_margin \
        -extract_args "-ext_model_file $::extraction_rules" \
        -repair_args {-skip_pin_swap} -design_args {-slew_margin 15 -cap_margin 15} \
        -route_args "-bottom_routing_layer $::min_layer -top_routing_layer $::max_layer"
}
foreach mode $::flow_modes {
    set_mode $mode
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}
set_mode func

# Repair crosstalk on extracted wires
source flow/lib/crosstalk_repair.tcl
for {set round 1} {$round <= $::crosstalk_rounds} {incr round} {
    crosstalk_repair $round
}

# Size up drivers over a load or slew limit at any corner
# The repair sees one nominal extraction, while the slow corner counts 12%
# more capacitance, so a net can end just over its limit there (a buf_1 at
# 313 fF against 300). Each such driver takes the next size of its cell, and
# its nets are routed again.
proc size_electrical_violators {} {
    flow_corner_parasitics $::out/5_eco
    with_output_to_variable text {report_check_types -max_capacitance -max_slew -violators}
    set block [ord::get_db_block]
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver ne ""} {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    if {![dict size $drivers]} {
        return 0
    }
    remove_fillers
    global_route -start_incremental
    set sized 0
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_(\d+)$} $master -> stem size]} {
            continue
        }
        set stronger ""
        foreach next {2 4 8 16} {
            if {$next > $size && [[ord::get_db] findMaster ${stem}_$next] ne "NULL"} {
                set stronger ${stem}_$next
                break
            }
        }
        if {$stronger eq ""} {
            flow_step "$name ($master) is over a limit and has no larger size"
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $stronger]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        flow_step "$name sized from $master to $stronger for its load or slew limit"
        incr sized
    }
    detailed_placement
    global_route -end_incremental
    filler_placement $::fill_cells
    global_connect
    detailed_route -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer -verbose 0
    return $sized
}
size_electrical_violators

filler_placement $::fill_cells
global_connect
check_placement -verbose
flow_write_stage 5_eco
write_verilog $::out/5_eco.v
flow_corner_parasitics $::out/5_eco
flow_report_timing 5_eco
