# Antenna diodes beside the gates that a hidden wire reaches
#
# check_antennas and repair_antennas see the wires of this level only. The
# kit's rule counts the metal of a net over the gates that it reaches, so a
# gate also carries the wire inside a hardened block or an SRAM, and the wire
# that the parent routes to a port. A driver or a diode helps a gate only
# from the metal that joins it to the gate: a bank's driver behind its pin, or
# a diode that the router joins on Metal5, leaves the lower layers counted.
# Each gate of these kinds therefore gets a diode of its own beside it, which
# the router joins on the lowest layers:
#   - every input of a hardened block or an SRAM that is not tied to a
#     constant (the SRAM's own wire adds to the ratio of the gates behind
#     its pins);
#   - every cell input that a hardened block's or an SRAM's output drives,
#     whose driver joins the pin inside the block (without a diode, the read
#     registers at the bank's SRAM pins came to 195.8 of the 200);
#   - every cell input that an input port of this level drives.
# The routed stages add hold and crosstalk buffers, which take some of these
# gates onto new nets, so the last stage that places cells runs this again.
# A pin needs no other diode where the one placed for it, named after the
# pin, is still on its net, or where a diode of its net stands within
# antenna_cell_reach of a cell input or antenna_block_reach of a block's
# pin, so a run that finds every gate guarded adds nothing. Placement puts a
# block pin's diode beyond the macro halo on the first free site, 10 to 80 um
# from the pin, and a cell's up to 25 um away. A Metal2 wire of 40 um and
# 0.2 um over an SRAM input's 0.2 um2 of gate takes 40 of the 200 that the
# rule allows, and the diode guards all the layers that join it above.
#
# The gates whose net lies within this level are guarded on their routed
# wires (flow_guard_routed_antennas below), where the router joined a driver
# to a far gate on a high layer only and the wire below counts in full.

set ::antenna_cell_reach 25.0
set ::antenna_block_reach 45.0

proc antenna_is_diode {iterm} {
    expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"}
}

proc antenna_is_tie {iterm} {
    string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]
}

# Pins of a net that a gate behind a hidden wire sits on
proc antenna_guarded_pins {net} {
    set hidden_driver 0
    set port_driver 0
    set tied 0
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            set port_driver 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set hidden_driver 1
            }
            if {[antenna_is_tie $iterm]} {
                set tied 1
            }
        }
    }
    if {$tied} {
        return {}
    }
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [antenna_is_diode $iterm]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock] || $hidden_driver || $port_driver} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Name of the diode that guards a pin, with a count after it where a
# diode of that name stands on another net
proc antenna_diode_name {iterm index} {
    set stem [regsub -all {[^A-Za-z0-9_]} "antenna_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]
    expr {$index == 0 ? $stem : "${stem}_$index"}
}

# Whether a diode placed for this pin still stands on its net
proc antenna_has_own_diode {iterm} {
    set block [ord::get_db_block]
    for {set index 0} {1} {incr index} {
        set diode [$block findInst [antenna_diode_name $iterm $index]]
        if {$diode eq "NULL"} {
            return 0
        }
        if {[[$diode findITerm A] getNet] eq [$iterm getNet]} {
            return 1
        }
    }
}

# A diode for a pin, at a point in microns that placement then legalizes
proc antenna_place_diode {iterm x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set index 0
    while {[$block findInst [antenna_diode_name $iterm $index]] ne "NULL"} {
        incr index
    }
    set diode [odb::dbInst_create $block $master [antenna_diode_name $iterm $index]]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation [flow_um $x] [flow_um $y]
    $diode setPlacementStatus PLACED
    return $diode
}

# Centre of a placed instance, in database units
proc antenna_inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Diodes for the pins of one net, each unless a diode of the net stands in
# reach or its own is on the net; returns the counts placed and guarded
proc antenna_guard_net_pins {net pins} {
    set cell_reach [flow_um $::antenna_cell_reach]
    set block_reach [flow_um $::antenna_block_reach]
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[antenna_is_diode $iterm]} {
            lappend diodes [antenna_inst_centre [$iterm getInst]]
        }
    }
    set added 0
    set guarded 0
    foreach iterm $pins {
        lassign [flow_pin_centre $iterm] x y
        set px [flow_um $x]
        set py [flow_um $y]
        set reach [expr {[[[$iterm getInst] getMaster] isBlock] ? $block_reach : $cell_reach}]
        set near 0
        foreach location $diodes {
            lassign $location dx dy
            if {abs($dx - $px) + abs($dy - $py) <= $reach} {
                set near 1
                break
            }
        }
        if {$near || [antenna_has_own_diode $iterm]} {
            incr guarded
            continue
        }
        set diode [antenna_place_diode $iterm $x $y]
        lappend diodes [antenna_inst_centre $diode]
        incr added
    }
    list $added $guarded
}

# Place a diode beside each guarded pin that has none of its net in reach
proc flow_guard_antennas {} {
    set block [ord::get_db_block]
    set added 0
    set guarded 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pins [antenna_guarded_pins $net]
        if {[llength $pins] == 0} {
            continue
        }
        lassign [antenna_guard_net_pins $net $pins] placed kept
        incr added $placed
        incr guarded $kept
    }
    flow_step "antenna guard: $added diodes placed, $guarded gates already guarded"
    return $added
}

# Gates on routed wires
# check_antennas reads this level's routed wires with the technology LEF's
# rules, and for a gate whose net lies within this level it gives the ratio
# of the kit's deck in its strict form: 198.73 on Metal4 for the SCD pin of
# u_analysis.sample_i[3][4] in a trial top without this guard, where the
# deck read 198.7. Every cell input whose cumulative metal ratio reaches
# antenna_routed_ratio, half the rule's 200, on a layer that joins it to no
# diffusion yet gets a bridge: repair_antennas takes the wire up a layer
# near the gate, so that less of the lower metal reaches it, and routing
# mends the net. A bridge adds no cell. Diodes placed beside such gates in
# full rows landed 12 to 20 um away and were joined above the wire that
# counts, so the gate kept its ratio.
set ::antenna_routed_ratio 100.0

# Pins of this level's routed wires at antenna_routed_ratio or more, as a
# dictionary of net name to instance pin names and ratios, read from the
# verbose report of check_antennas
proc antenna_routed_pins {report} {
    set channel [open $report]
    set pins {}
    set net ""
    set pin ""
    set ratio ""
    set nets 0
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[string match "Net: *" $line]} {
            set net [string range $line 5 end]
            set pin ""
            incr nets
        } elseif {[string match "Pin: *" $line]} {
            set pin [lindex [string range $line 5 end] 0]
        } elseif {[regexp {^Cumulative area ratio:\s+([0-9.]+)$} $line -> value]} {
            set ratio $value
        } elseif {[regexp {^Required ratio:\s+([0-9.]+) \(Cumulative area\)$} $line -> limit]} {
            if {$ratio ne "" && $pin ne "" && $limit == 200.0 && $ratio >= $::antenna_routed_ratio} {
                if {![dict exists $pins $net $pin] || [dict get $pins $net $pin] < $ratio} {
                    dict set pins $net $pin $ratio
                }
            }
            set ratio ""
        } elseif {[string match "Required ratio:*" $line]} {
            set ratio ""
        }
    }
    close $channel
    if {$nets == 0} {
        error "flow: $report lists no net"
    }
    return $pins
}

# Gates of a verbose report at antenna_routed_ratio or more, and the highest
# ratio; the report is removed once read
proc antenna_routed_count {report} {
    check_antennas -verbose -report_file $report
    set pins [antenna_routed_pins $report]
    file delete $report
    set count 0
    set highest 0.0
    dict for {net entries} $pins {
        dict for {pin ratio} $entries {
            incr count
            set highest [expr {max($highest, $ratio)}]
        }
    }
    list $count $highest
}

# Bridge the routed wires of every gate at antenna_routed_ratio or more and
# route again; returns the count of gates left there
proc flow_guard_routed_antennas {report} {
    lassign [antenna_routed_count $report] before highest
    if {$before == 0} {
        flow_step "routed antenna guard: no gate at $::antenna_routed_ratio or more"
        return 0
    }
    set margin [expr {100.0 * (1.0 - $::antenna_routed_ratio / 200.0)}]
    repair_antennas sg13g2_antennanp -jumper_only -ratio_margin $margin
    detailed_route -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer -verbose 0
    lassign [antenna_routed_count $report] after left
    flow_step "routed antenna guard: $before gates at $::antenna_routed_ratio or more (highest [format %.1f $highest]) bridged, $after left (highest [format %.1f $left])"
    return $after
}
