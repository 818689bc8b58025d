# Noise repair on the routed database

source flow/lib/common.tcl
source flow/$::level/setup.tcl

set from $::env(NOISE_FROM)
set to $::env(NOISE_TO)
flow_step "read $from"
flow_read_lefs
flow_read_corners
read_db $::out/$from.odb
set ::clock_tree_built 1
flow_read_constraints
flow_read_shift_constraints
flow_propagate_clocks
set_dont_use $::dont_use
set_routing_layers -signal $::min_layer-$::max_layer

# Time the layout with its neighbours switching
# Each pass routes nets again, which moves the couplings that the routed
# ECO's crosstalk repair left, so each pass also times the layout that it
# reads with the nets that switch in the same window
# (flow/lib/crosstalk_repair.tcl) and repairs setup against them, beside the
# glitch fixes, before one routing of all that the pass changed.
source flow/lib/crosstalk_repair.tcl
crosstalk_parasitics $::out/${to}_crosstalk
flow_report_timing ${to}_crosstalk_before

# Read the nets over the glitch threshold at any corner
# A net that a stronger driver clears at every corner where it is over takes
# that driver. Any other is routed again at twice the least spacing, since
# its neighbours hold too much of its capacitance for a driver to hold it.
# A net that is over although it is spread already takes a stronger driver
# instead: the next size of its cell, or where the cell has none (an
# a22oi_1 of 3.7 kOhm held the bank's _18881_ at 547 mV through three
# spread passes) a buffer beside the driver, which then drives the spread
# wire with 0.5 kOhm and leaves the weak cell a stub.
set causes {}
foreach file $::env(NOISE_FIXES) {
    if {![file readable $file]} {
        error "flow: no fix list $file"
    }
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 5} {
            error "flow: unparsed line of $file: $line"
        }
        lassign $fields net driver cell peak cause
        if {$cause ni {weak spacing}} {
            error "flow: unknown cause '$cause' in $file"
        }
        if {![dict exists $causes $net] || $cause eq "spacing"} {
            dict set causes $net [list $cause $driver]
        }
    }
    close $channel
}

# Find a net of the fix lists in the database, whose names keep the
# escapes of the bus brackets
proc noise_find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
    }
    return $net
}

# A stronger driver for a spread net that is still over: the next size of
# its cell, or a buffer beside it where the cell has no larger size; returns
# the nets to route again, or nothing where neither can be had
proc noise_stronger_driver {net inst} {
    if {$inst eq "NULL"} {
        return {}
    }
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp {^(sg13g2_.*)_(\d+)$} [$master getName] -> stem size]} {
        foreach next {2 4 8 16} {
            set stronger [[ord::get_db] findMaster ${stem}_$next]
            if {$next > $size && $stronger ne "NULL"} {
                $inst swapMaster $stronger
                set nets {}
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                        lappend nets [$iterm getNet]
                    }
                }
                return $nets
            }
        }
        if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
            return {}
        }
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getInst] eq $inst} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        return {}
    }
    lassign [flow_pin_centre $driver] x y
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location [list $x $y] \
        -buffer_name noise_buffer_${::noise_pass}_$::noise_buffered -net_name noise_net_${::noise_pass}_$::noise_buffered]
    set buffer_inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    set output [[$buffer_inst findITerm X] getNet]
    if {[$output getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr noise_spread -net [$output getName]
    }
    incr ::noise_buffered
    list $net $output [[$buffer_inst findITerm A] getNet]
}

set block [ord::get_db_block]
if {[$block findNonDefaultRule noise_spread] eq "NULL"} {
    create_ndr -name noise_spread -spacing {Metal2:Metal5 *2 TopMetal1 *2}
}
remove_fillers
global_route -start_incremental
set sized 0
set spread 0
set kept 0
set ::noise_buffered 0
set ::noise_pass [regsub -all {[^0-9]} $to ""]
dict for {name entry} $causes {
    lassign $entry cause driver
    set net [noise_find_net $block $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        incr kept
        continue
    }
    set touched [list $net]
    set inst [$block findInst $driver]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $driver]]
    }
    if {$cause eq "spacing" && [$net getNonDefaultRule] ne "NULL"} {
        set buffers $::noise_buffered
        set next [noise_stronger_driver $net $inst]
        if {$next ne ""} {
            lappend touched {*}$next
            if {$::noise_buffered == $buffers} {
                incr sized
            }
        } else {
            incr kept
        }
        foreach item $touched {
            if {[$item getWire] ne "NULL"} {
                odb::dbWire_destroy [$item getWire]
            }
        }
        continue
    }
    if {$cause eq "weak"} {
        set stronger ""
        if {$inst ne "NULL" && [regexp {^(sg13g2_.*)_(\d+)$} [[$inst getMaster] getName] -> stem size]} {
            foreach next {4 2} {
                if {$next > $size && [[ord::get_db] findMaster ${stem}_$next] ne "NULL"} {
                    set stronger ${stem}_$next
                    break
                }
            }
        }
        if {$stronger eq ""} {
            set cause spacing
        } else {
            $inst swapMaster [[ord::get_db] findMaster $stronger]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    lappend touched [$iterm getNet]
                }
            }
            incr sized
        }
    }
    if {$cause eq "spacing"} {
        if {[$net getNonDefaultRule] eq "NULL"} {
            assign_ndr -ndr noise_spread -net [$net getName]
        }
        incr spread
    }
    foreach item $touched {
        if {[$item getWire] ne "NULL"} {
            odb::dbWire_destroy [$item getWire]
        }
    }
}
flow_step "[dict size $causes] nets over the glitch threshold: $sized drivers sized up, $::noise_buffered spread nets buffered, $spread nets spread, $kept left as they are"

# Repair setup with crosstalk, and hold only where crosstalk makes it miss:
# with the crosstalk repair's hold margin of 0.02 ns a pass added 150
# buffers for 2 ends, whose placement cost the bank 0.08 ns of setup with
# crosstalk
crosstalk_repair_setup
repair_timing -hold -skip_pin_swap -hold_margin 0

# Guard the gates that the routed repairs put behind hidden wires
source flow/lib/antenna.tcl
flow_guard_antennas

flow_step "route the repaired nets"
detailed_placement
global_route -end_incremental
filler_placement $::fill_cells
global_connect
check_placement -verbose
detailed_route -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer -verbose 0

# Bridge the wires that bring gates near the antenna limit
flow_guard_routed_antennas $::out/reports/${to}_antennas.rpt
flow_write_stage $to
write_verilog $::out/$to.v
flow_corner_parasitics $::out/$to
flow_report_timing $to
