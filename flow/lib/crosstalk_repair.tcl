# Crosstalk repair on the routed database

source flow/lib/crosstalk_windows.tcl

# Time each corner with its neighbours switching, and repair against it
# Couplings to nets that switch in the same window count twice on late edges
# and not at all on early ones, each other coupling once (doc/crosstalk.rst).
# The repair sizes cells, and buffers where the level's setup allows it
# ($::crosstalk_buffers), against setup, buffers against hold, and the
# touched nets are routed and extracted again, so a second round sees the
# new wires.
proc crosstalk_parasitics {base} {
    flow_corner_parasitics $base
    set_mode func
    set period [get_property [get_clocks clk] period]
    crosstalk_write_windows $base.windows
    foreach corner $::flow_corners {
        exec python3 scripts/crosstalk_spef.py --spef ${base}_$corner.spef --windows $base.windows \
            --period $period --late ${base}_${corner}_late.spef --early ${base}_${corner}_early.spef \
            --report ${base}_$corner.couplings.tsv >@ stdout 2>@ stderr
        set scenes [list $corner]
        if {[info exists ::flow_modes] && "shift" in $::flow_modes} {
            lappend scenes shift_$corner
        }
        foreach scene $scenes {
            read_spef -corner $scene -max ${base}_${corner}_late.spef
            read_spef -corner $scene -min ${base}_${corner}_early.spef
        }
    }
}

# Route the most coupled nets again at twice the least spacing
# Nets with over $::crosstalk_spread_ff fF of coupling at the slow corner are
# mostly long runs beside busy neighbours, such as the median's sort layers.
# Wider spacing takes both their delay push and the glitches they carry and
# cause at the source, and their X1 drivers take size 2.
proc crosstalk_spread {report} {
    if {[[ord::get_db_block] findNonDefaultRule signal_spread] eq "NULL"} {
        create_ndr -name signal_spread -spacing {Metal2:Metal5 *2 TopMetal1 *2}
    }
    set block [ord::get_db_block]
    set channel [open $report]
    set spread 0
    set sized 0
    while {[gets $channel line] >= 0} {
        if {[string match #* $line]} {
            continue
        }
        lassign [split $line \t] name kind coupling
        if {$coupling < $::crosstalk_spread_ff} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        assign_ndr -ndr signal_spread -net $name
        set nets [list $net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp {^(sg13g2_.*)_1$} [[$inst getMaster] getName] -> stem]} {
                set stronger [[ord::get_db] findMaster ${stem}_2]
                if {$stronger ne "NULL"} {
                    $inst swapMaster $stronger
                    foreach pin [$inst getITerms] {
                        if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
                            lappend nets [$pin getNet]
                        }
                    }
                    incr sized
                }
            }
        }
        foreach touched $nets {
            if {[$touched getWire] ne "NULL"} {
                odb::dbWire_destroy [$touched getWire]
            }
        }
        incr spread
    }
    close $channel
    flow_step "$spread nets over $::crosstalk_spread_ff fF of coupling routed again at twice the least spacing, $sized drivers sized up"
}

# Repair setup against the crosstalk parasitics that are read
proc crosstalk_repair_setup {} {
    set options {}
    if {!$::crosstalk_buffers} {
        lappend options -skip_buffering
    }
    repair_timing -setup -skip_pin_swap {*}$options -setup_margin $::crosstalk_setup_margin
}

# Buffer the slow data pins that sizing leaves behind
# An end under the setup margin whose pin sees an edge slower than
# crosstalk_slow_pin behind a cell with no larger size takes a buffer
# beside that cell, which then drives the wire: the library's setup time
# grows with the edge at D, and the cell charged the whole wire alone (the
# bank's u_ifft64.u_stage1.out_im[7] behind an o21ai_1 that drove 30 fF at
# 0.50 ns, the top's u_radix4_fwd.mult_re[14] behind a nand4_1 at 0.50 ns).
# The level's setup gives the edge (::crosstalk_slow_pin), or "" for none.
# The buffers are named after the stage; returns the count.
proc crosstalk_buffer_slow_ends {stage} {
    if {$::crosstalk_slow_pin eq ""} {
        return 0
    }
    set block [ord::get_db_block]
    set nets {}
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $::crosstalk_setup_margin] {
        set pin [$path pin]
        if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] < $::crosstalk_slow_pin} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set cell [get_property [get_cells -of_objects $driver] ref_name]
        if {![regexp {^(sg13g2_.*)_(\d+)$} $cell -> stem size] || [string match sg13g2_buf_* $cell]} {
            continue
        }
        set larger 0
        foreach next {2 4 8 16} {
            if {$next > $size && [[ord::get_db] findMaster ${stem}_$next] ne "NULL"} {
                set larger 1
            }
        }
        if {!$larger} {
            dict set nets [get_full_name $net] [list $net [get_property $driver full_name]]
        }
    }
    set index 0
    dict for {name entry} $nets {
        lassign $entry net driver
        set cut [string last / $driver]
        set inst_name [string range $driver 0 [expr {$cut - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "flow: no instance $inst_name in the database"
        }
        lassign [flow_pin_centre [$inst findITerm [string range $driver [expr {$cut + 1}] end]]] x y
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list $x $y] \
            -buffer_name slow_pin_buffer_${stage}_$index -net_name slow_pin_net_${stage}_$index]
        set buffer_inst [$block findInst [get_full_name $buffer]]
        foreach pin {A X} {
            set touched [[$buffer_inst findITerm $pin] getNet]
            if {[$touched getWire] ne "NULL"} {
                odb::dbWire_destroy [$touched getWire]
            }
        }
        incr index
    }
    flow_step "$index slow pins under the setup margin behind cells with no larger size buffered"
    return $index
}

proc crosstalk_repair {round} {
    set base $::out/5_crosstalk
    flow_step "crosstalk round $round"
    crosstalk_parasitics $base
    flow_report_timing 5_crosstalk_${round}_before
    remove_fillers
    global_route -start_incremental
    if {$round == 1 && $::crosstalk_spread_ff > 0} {
        crosstalk_spread ${base}_slow.couplings.tsv
    }
    crosstalk_repair_setup
    repair_timing -hold -skip_pin_swap -hold_margin $::crosstalk_hold_margin
    detailed_placement
    global_route -end_incremental
    filler_placement $::fill_cells
    global_connect
    detailed_route -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer -verbose 0
}
