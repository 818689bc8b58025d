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
