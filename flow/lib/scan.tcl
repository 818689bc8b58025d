# Scan flops and chains

set ::scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $term connect $net
    }
    return $net
}

# The flop whose Q drives this flop's D and nothing else, on the same clock
# net, or "" when there is none
proc scan_leader {inst} {
    set net [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || $clock eq "NULL" || [llength [$net getBTerms]] > 0} {
        return ""
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {[llength $drivers] != 1 || $loads != 1 || [[[lindex $drivers 0] getMTerm] getName] ne "Q"} {
        return ""
    }
    set leader [[lindex $drivers 0] getInst]
    if {$leader eq $inst || ![dict exists $::scan_twins [[$leader getMaster] getName]]} {
        return ""
    }
    if {[[$leader findITerm CLK] getNet] ne $clock} {
        return ""
    }
    return $leader
}

# Flops that stay plain, each with the name of its leader
# In shift mode every clock gate passes scan_clk, so such a flop already
# shifts its leader's value and needs no scan multiplexer. A ring made only
# of followers would have no way in, so the first name of such a ring keeps
# its twin.
proc scan_plain_followers {} {
    set followers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::scan_twins [[$inst getMaster] getName]]} {
            continue
        }
        set leader [scan_leader $inst]
        if {$leader ne ""} {
            dict set followers [$inst getName] [$leader getName]
        }
    }
    foreach name [lsort [dict keys $followers]] {
        if {![dict exists $followers $name]} {
            continue
        }
        set ring [list $name]
        set next [dict get $followers $name]
        while {[dict exists $followers $next] && $next ni $ring} {
            lappend ring $next
            set next [dict get $followers $next]
        }
        if {$next eq $name} {
            dict unset followers [lindex [lsort $ring] 0]
        }
    }
    return $followers
}

# Replace every flop by its scan twin, with the enable on scan_en, except
# the plain followers
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set followers [scan_plain_followers]
    set enable [scan_port_net scan_en]
    set count 0
    set kept {}
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $plain]} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $followers $name]} {
            dict incr kept $plain
            continue
        }
        set master [$db findMaster [dict get $::scan_twins $plain]]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend nets [[$iterm getMTerm] getName] $net
            }
        }
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $master $name]
        if {$group ne "NULL"} {
            $group addInst $twin
        }
        foreach {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $enable
        incr count
    }
    set plain_count [dict size $followers]
    flow_step "scan: $count flops swapped, $plain_count left plain as followers"

    # Record the plain flops for the outline derivation
    # The count belongs to one netlist, so the record carries its checksum.
    file mkdir $::out/reports
    set record [open $::out/reports/scan_plain.rpt w]
    puts $record "# Written by scan_swap in flow/lib/scan.tcl at the floorplan of $::level"
    puts $record "netlist [lindex [exec sha256sum $::out/synth.v] 0]"
    puts $record "swapped $count"
    foreach plain [lsort [dict keys $kept]] {
        puts $record "plain $plain [dict get $kept $plain]"
    }
    close $record
    return $count
}

proc scan_is_flop {inst} {
    string match sg13g2_sdf* [[$inst getMaster] getName]
}

# A flop left without a scan multiplexer
proc scan_is_plain {inst} {
    dict exists $::scan_twins [[$inst getMaster] getName]
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follow a clock net back through buffers, gates and muxes to its port
proc scan_clock_root {net} {
    for {set step 0} {$step < 64} {incr step} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            error "scan: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            *slgcp* - *lgcp* { set pin CLK }
            *mux2* { set pin A0 }
            *buf* - *inv* - *dlygate* { set pin A }
            default { error "scan: clock of [$net getName] passes $master" }
        }
        set net [[$inst findITerm $pin] getNet]
    }
    error "scan: clock net [$net getName] is too deep"
}

proc scan_q_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# The flop, scan or plain, that alone reads this flop's Q at its D pin, in
# the same domain
proc scan_follower {inst domains} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return ""
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || !([scan_is_flop $next] || [scan_is_plain $next])} {
        return ""
    }
    set name [$next getName]
    if {![dict exists $domains $name] || [dict get $domains $name] ne [dict get $domains [$inst getName]]} {
        return ""
    }
    return $next
}

# Groups of flops that shift into each other, so a synchronizer stays whole
# and a plain flop comes right after its leader. A group never starts on a
# plain flop, which has no scan input.
proc scan_groups {flops domains} {
    set follower {}
    set led {}
    foreach inst $flops {
        set next [scan_follower $inst $domains]
        if {$next ne ""} {
            dict set follower [$inst getName] $next
            dict set led [$next getName] 1
        }
    }
    set groups {}
    set seen {}
    foreach pass {heads rest} {
        foreach inst $flops {
            set name [$inst getName]
            if {[dict exists $seen $name]} {
                continue
            }
            if {[scan_is_plain $inst] || ($pass eq "heads" && [dict exists $led $name])} {
                continue
            }
            set group {}
            while {$inst ne "" && ![dict exists $seen [$inst getName]]} {
                dict set seen [$inst getName] 1
                lappend group $inst
                set inst [expr {[dict exists $follower [$inst getName]] ? [dict get $follower [$inst getName]] : ""}]
            }
            lappend groups $group
        }
    }
    foreach inst $flops {
        if {![dict exists $seen [$inst getName]]} {
            error "scan: plain flop [$inst getName] follows no flop of its domain"
        }
    }
    return $groups
}

# Serpentine order through bands 30 um high
proc scan_order {groups} {
    set band [flow_um 30]
    set keyed {}
    foreach group $groups {
        lassign [[lindex $group 0] getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $group]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Cut ordered groups into count parts of nearly equal length
proc scan_split {groups count} {
    set total 0
    foreach group $groups {
        incr total [llength $group]
    }
    set parts {}
    set part {}
    set done 0
    set index 1
    foreach group $groups {
        lappend part {*}$group
        incr done [llength $group]
        if {$index < $count && $done >= $total * $index / double($count)} {
            lappend parts $part
            set part {}
            incr index
        }
    }
    lappend parts $part
    while {[llength $parts] < $count} {
        lappend parts {}
    }
    return $parts
}

# Lockup latch, transparent while the launching clock is low
proc scan_lockup {name clock_net location} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
    set high [odb::dbNet_create $block ${name}_reset_b]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect $clock_net
    foreach inst [list $latch $tie] {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
    return $latch
}

# Stitch one chain: links are {kind object}, kind flop, plain, latch or pin
# A plain flop is entered through its D pin, which must already be the Q net
# of the link before it, on the same clock net.
proc scan_stitch_chain {index links} {
    set block [ord::get_db_block]
    set source [scan_port_net scan_in\[$index\]]
    set clock NULL
    foreach {kind object} $links {
        switch $kind {
            flop {
                [$object findITerm SCD] connect $source
                set source [scan_q_net $object]
                set clock [[$object findITerm CLK] getNet]
            }
            plain {
                if {[[$object findITerm D] getNet] ne $source || [[$object findITerm CLK] getNet] ne $clock} {
                    error "scan: plain flop [$object getName] does not follow the link before it on chain $index"
                }
                set source [scan_q_net $object]
            }
            latch {
                [$object findITerm D] connect $source
                set source [scan_q_net $object]
                set clock NULL
            }
            pin {
                lassign $object inst pin_in pin_out
                [$inst findITerm $pin_in] connect $source
                set source [[$inst findITerm $pin_out] getNet]
                if {$source eq "NULL"} {
                    set source [odb::dbNet_create $block "[$inst getName]_$pin_out"]
                    [$inst findITerm $pin_out] connect $source
                }
                set clock NULL
            }
        }
    }

    # Take the chain output off its tie and onto the last link
    set term [$block findBTerm scan_out\[$index\]]
    set old [$term getNet]
    if {$old ne "NULL"} {
        $term disconnect
        # A tie that still feeds other pins keeps its net, which must not
        # keep the port's name, or the written netlist joins the two
        if {![scan_remove_unread_tie $old] && [$old getName] eq [$term getName]} {
            $old rename "[$term getName]_tie"
        }
    }
    # A last flop that already drives a port reaches scan_out through a buffer
    if {[llength [$source getBTerms]] > 0} {
        set db [ord::get_db]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] scan_out_buffer_$index]
        set output [odb::dbNet_create $block scan_out_buffer_${index}_x]
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $output
        set driver [scan_driver $source]
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        set source $output
    }
    $term connect $source
}

# Remove a tie cell and its net when nothing reads the net; 1 if removed
proc scan_remove_unread_tie {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads == 0 && $driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set inst [$driver getInst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        return 1
    }
    return 0
}

# Chain links of a part, plain flops marked as such
proc scan_flop_links {flops} {
    set links {}
    foreach inst $flops {
        lappend links [expr {[scan_is_plain $inst] ? "plain" : "flop"}] $inst
    }
    return $links
}

# Stitch count chains in the order clk flops, lockup latch, ring_clk flops.
# At the top, blocks gives {instance port} for each chain, and the chain
# passes through that block between the two parts.
proc scan_stitch {count {blocks {}}} {
    set block [ord::get_db_block]
    set flops {}
    set domains {}
    foreach inst [$block getInsts] {
        if {[scan_is_flop $inst] || [scan_is_plain $inst]} {
            lappend flops $inst
            dict set domains [$inst getName] [scan_clock_root [[$inst findITerm CLK] getNet]]
        }
    }
    set by_domain {clk {} ring_clk {}}
    foreach inst $flops {
        set domain [dict get $domains [$inst getName]]
        if {![dict exists $by_domain $domain]} {
            error "scan: [$inst getName] is clocked from $domain"
        }
        dict lappend by_domain $domain $inst
    }
    set core_parts [scan_split [scan_order [scan_groups [dict get $by_domain clk] $domains]] $count]
    set ring_parts [scan_split [scan_order [scan_groups [dict get $by_domain ring_clk] $domains]] $count]

    # Enter each part on a scan flop
    foreach part [concat $core_parts $ring_parts] {
        if {[llength $part] && [scan_is_plain [lindex $part 0]]} {
            error "scan: a chain part starts on plain flop [[lindex $part 0] getName]"
        }
    }

    set lengths {}
    set plain_counts {}
    for {set index 0} {$index < $count} {incr index} {
        set links [scan_flop_links [lindex $core_parts $index]]
        set launch_clock ""
        set location {0 0}
        if {[llength $links]} {
            set last [lindex $links end]
            set launch_clock [[$last findITerm CLK] getNet]
            set location [$last getLocation]
        }
        if {[llength $blocks]} {
            lassign [lindex $blocks $index] name port
            set inst [$block findInst $name]
            lappend links pin [list $inst scan_in\[$port\] scan_out\[$port\]]
            set launch_clock [[$inst findITerm ring_clk] getNet]
            set location [$inst getLocation]
        }
        set ring_part [lindex $ring_parts $index]
        if {[llength $ring_part] && $launch_clock ne "" && [scan_clock_root $launch_clock] ne "ring_clk"} {
            lappend links latch [scan_lockup scan_lockup_$index $launch_clock $location]
        }
        lappend links {*}[scan_flop_links $ring_part]
        scan_stitch_chain $index $links
        lappend lengths [expr {[llength [lindex $core_parts $index]] + [llength $ring_part]}]
        lappend plain_counts [llength [lsearch -all -exact $links plain]]
    }
    flow_step "scan: $count chains of [join $lengths { }] flops, of which [join $plain_counts { }] plain"
}
