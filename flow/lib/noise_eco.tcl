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

# Read the nets over the glitch threshold at any corner
# A net that a stronger driver clears at every corner where it is over takes
# that driver. Any other is routed again at twice the least spacing, since
# its neighbours hold too much of its capacitance for a driver to hold it.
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

set block [ord::get_db_block]
if {[$block findNonDefaultRule noise_spread] eq "NULL"} {
    create_ndr -name noise_spread -spacing {Metal2:Metal5 *2 TopMetal1 *2}
}
remove_fillers
global_route -start_incremental
set sized 0
set spread 0
set kept 0
dict for {name entry} $causes {
    lassign $entry cause driver
    set net [noise_find_net $block $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        incr kept
        continue
    }
    set touched [list $net]
    if {$cause eq "weak"} {
        set inst [$block findInst $driver]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $driver]]
        }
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
flow_step "[dict size $causes] nets over the glitch threshold: $sized drivers sized up, $spread nets spread, $kept left as they are"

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
flow_write_stage $to
write_verilog $::out/$to.v
flow_corner_parasitics $::out/$to
flow_report_timing $to
