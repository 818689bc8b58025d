# Floorplan and scan targets of a placed level

source [file dirname [info script]]/utilization.tcl

set level $::env(CHECK_LEVEL)
set failures 0

proc result {name ok text} {
    if {$ok} {
        puts "check: $name: pass, $text"
    } else {
        puts "check: $name: FAIL, $text"
        incr ::failures
    }
}

# Targets
# Edges, orientations and layers from the specification. Macros are named by
# regular expressions, a pin side names the die edge, and a reach bounds the
# distance from the bank's inner corner.
set targets {
    fde_bank {
        utilization 62.0
        growth 6.0
        max_layer Metal5
        supply_layer TopMetal1
        chains 2
        corner_reach 150.0
        orient {
            {^u_history\..*u_ram[01]\.} R0
            {^u_history\..*u_ram[23]\.} MX
            {^u_binstore\.} MX
        }
        sides {}
    }
    fde_top {
        utilization 62.0
        growth 6.0
        max_layer TopMetal1
        supply_layer TopMetal2
        chains 8
        corner_reach 0
        orient {
            {^u_bank0$} R0 {^u_bank1$} MY {^u_bank2$} MX {^u_bank3$} R180
            {^u_analysis\..*u_delay[01]\.} R0 {^u_analysis\..*u_delay[23]\.} MX
            {^u_synthesis\..*(\[[01]\\?\]\.u_overlap|u_overlap[01])\.} R0
            {^u_synthesis\..*(\[[23]\\?\]\.u_overlap|u_overlap[23])\.} MX
            {^u_radix4_(fwd|inv)\..*u_reorder\.} R0
        }
        sides {
            clk west rst_n west adc_* west
            cor_* east
            ring_* north scan_* north test_mode north
        }
    }
}
set target [dict get $targets $level]

# Read the layout
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "check: $level from $::env(CHECK_DEF)"

# Flow settings
source $::env(CHECK_SETUP)
result settings [expr {$::max_layer eq [dict get $target max_layer] && $::scan_chains == [dict get $target chains] && $::utilization_target == [dict get $target utilization]}] \
    "flow routes $::min_layer to $::max_layer with $::scan_chains chains at $::utilization_target%"

# Outline on the row and column grid
set width [expr {double([$die dx]) / $unit}]
set height [expr {double([$die dy]) / $unit}]
set columns [expr {$width / 0.48}]
set rows [expr {$height / 3.78}]
result outline [expr {abs($columns - round($columns)) < 1e-6 && abs($rows - round($rows)) < 1e-6}] \
    [format "%.2f x %.2f um" $width $height]

# Utilization
# The outline holds the synthesized cells at the target. Placement adds
# repair buffers and ties, which may take up to the growth allowance more.
lassign [utilization_figures] cells placeable count
set percent [expr {100.0 * $cells / $placeable}]
set least [expr {[dict get $target utilization] - 1.5}]
set most [expr {[dict get $target utilization] + [dict get $target growth]}]
result utilization [expr {$percent >= $least && $percent <= $most}] \
    [format "%.1f%% of %.0f um2 placeable, allowed %.1f%% to %.1f%%" $percent $placeable $least $most]

# Macro orientation
set wrong {}
set seen 0
foreach {pattern orient} [dict get $target orient] {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp -- $pattern [$inst getName]]} {
            incr seen
            if {[$inst getOrient] ne $orient} {
                lappend wrong "[$inst getName] [$inst getOrient]"
            }
        }
    }
}
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}
result orientation [expr {[llength $wrong] == 0 && $seen == $macros}] "$seen of $macros macros named, [llength $wrong] turned wrong [join $wrong {, }]"

# Keep-outs
# No cell overlaps a macro or its side halo, and only buffers and inverters
# stand in a blockage (the pin-edge strips and the channels).
set halo [expr {round($::macro_side_halo * $unit) - 1}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set soft {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend intruders [$inst getName]
        }
    }
    if {![string match {*buf*} [$master getName]] && ![string match {*inv*} [$master getName]]} {
        foreach keepout $soft {
            lassign $keepout x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend intruders [$inst getName]
            }
        }
    }
}
result keepouts [expr {[llength $intruders] == 0}] "[llength $intruders] cells in halos or channels [lrange $intruders 0 4]"

# Pins
# Top ports lie on their named edge. Bank ports lie within reach of the
# south-east corner on the track grid, so that every orientation keeps them on
# the top's tracks.
proc pin_box {term} {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            return $box
        }
    }
    return ""
}
set misplaced {}
set pins 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    set name [$term getName]
    set box [pin_box $term]
    if {$box eq ""} {
        lappend misplaced "$name unplaced"
        continue
    }
    set layer [$box getTechLayer]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
    if {[$layer getRoutingLevel] > [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]} {
        lappend misplaced "$name on [$layer getName]"
    }
    if {$level eq "fde_bank"} {
        set reach [expr {hypot($width - $x, $y)}]
        set column [expr {$x / 0.48}]
        set track [expr {$y / 0.42}]
        set on_grid [expr {[$layer getDirection] eq "VERTICAL" ? abs($column - round($column)) < 1e-6 : abs($track - round($track)) < 1e-6}]
        if {$reach > [dict get $target corner_reach] || !$on_grid} {
            lappend misplaced [format "%s at %.2f %.2f" $name $x $y]
        }
    } else {
        set wanted ""
        foreach {pattern side} [dict get $target sides] {
            if {[string match $pattern $name]} {
                set wanted $side
                break
            }
        }
        if {$wanted ne $edge} {
            lappend misplaced "$name $edge"
        }
    }
}
result pins [expr {[llength $misplaced] == 0}] "$pins pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Bank pins on the top's tracks
if {$level eq "fde_top"} {
    set off {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fde_bank"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getMPins] eq ""} {
                continue
            }
            set layer NULL
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set layer [$geometry getTechLayer]
                }
            }
            if {$layer eq "NULL"} {
                continue
            }
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit / 0.48}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit / 0.42}]
            set error [expr {[$layer getDirection] eq "VERTICAL" ? abs($x - round($x)) : abs($y - round($y))}]
            if {$error > 1e-6} {
                lappend off "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    result bank_tracks [expr {[llength $off] == 0}] "[llength $off] bank pins off the tracks [lrange $off 0 4]"
}

# Supply layers and TM2.bR
# The supply pins stand on the planned layer. A TopMetal2 line wider than
# 5 um keeps 5 um from any line that runs beside it for more than 50 um.
set supply_pins 0
set wrong_supply {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            incr supply_pins
            if {[[$box getTechLayer] getName] ne [dict get $target supply_layer]} {
                lappend wrong_supply [[$box getTechLayer] getName]
            }
        }
    }
}
result supply_pins [expr {$supply_pins > 0 && [llength $wrong_supply] == 0}] "$supply_pins supply pin shapes [lsort -unique $wrong_supply]"

set lines {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend lines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set wide [expr {5.0 * $unit}]
set run [expr {50.0 * $unit}]
set close {}
set widest 0
foreach a $lines {
    lassign $a ax0 ay0 ax1 ay1
    set a_width [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
    set widest [expr {max($widest, $a_width)}]
    if {$a_width <= $wide} {
        continue
    }
    foreach b $lines {
        if {$a eq $b} {
            continue
        }
        lassign $b bx0 by0 bx1 by1
        set beside_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set beside_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        if {($beside_x > $run && $gap_y >= 0 && $gap_y < $wide) || ($beside_y > $run && $gap_x >= 0 && $gap_x < $wide)} {
            lappend close [list $a $b]
        }
    }
}
result tm2_spacing [expr {[llength $close] == 0}] \
    [format "%d TopMetal2 lines, widest %.2f um, %d pairs closer than 5 um" [llength $lines] [expr {double($widest) / $unit}] [llength $close]]

# Signal wiring above the top layer
# Read the routed segments from the DEF, because this database has no Tcl
# access to a wire's shapes.
set top_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
set above {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > $top_level} {
        lappend above [$layer getName]
    }
}
set handle [open $::env(CHECK_DEF)]
set text [read $handle]
close $handle
set first [string first "\nNETS " $text]
set last [string first "\nEND NETS" $text]
if {$first < 0 || $last < 0} {
    error "check: no NETS section in $::env(CHECK_DEF)"
}
# A layer name that the technology does not hold means the DEF was not read
# as expected, so the check stops there.
set high {}
set segments 0
foreach {match kind layer} [regexp -all -inline {(ROUTED|FIXED|COVER|NEW) (\S+)} [string range $text $first $last]] {
    if {[$tech findLayer $layer] eq "NULL"} {
        error "check: routed segment on unknown layer $layer in $::env(CHECK_DEF)"
    }
    incr segments
    if {$layer in $above} {
        lappend high $layer
    }
}
result signal_layers [expr {[llength $high] == 0}] "$segments segments read, [llength $high] above [dict get $target max_layer]"

# Scan flops and chains
# Every flop is on one chain from scan_in to scan_out, and a lockup latch
# stands wherever a chain passes from one clock to the other. A scan flop is
# entered at SCD and has its enable on scan_en. A plain flop has no scan
# input and is entered at D from the Q of the flop before it on the chain,
# through buffers, delay cells or an even number of inverters, and on the
# same clock net as that flop.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc clock_root {net} {
    for {set step 0} {$step < 64} {incr step} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return "none"
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            *slgcp* - *lgcp* { set pin CLK }
            *mux2* { set pin A0 }
            *buf* - *inv* - *dlygate* { set pin A }
            default { return "none" }
        }
        set net [[$inst findITerm $pin] getNet]
    }
    return "none"
}
proc is_scan_flop {inst} {
    string match sg13g2_sdf* [[$inst getMaster] getName]
}
proc is_plain_flop {inst} {
    string match sg13g2_df* [[$inst getMaster] getName]
}
# The output pin of a repeater, or "" for any other cell
proc repeater_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate4sd* $master]} {
        return X
    }
    if {[string match sg13g2_inv_* $master]} {
        return Y
    }
    return ""
}
# The clock net of a flop as the floorplan had it: back through the tree's
# repeaters to the net that a gate, a mux or a port drives, with the number
# of inversions on the way
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    set invert 0
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        if {[llength [$net getBTerms]]} {
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set output [repeater_output $cell]
        if {$output eq "" || [[$driver getMTerm] getName] ne $output} {
            break
        }
        set invert [expr {$invert ^ ($output eq "Y")}]
        set net [[$cell findITerm A] getNet]
    }
    if {$net eq "NULL"} {
        return "none"
    }
    return "[$net getName] $invert"
}
# Loads of a net past repeaters, each with its number of inversions
# Repair leaves buffers and pairs of inverters on long nets, and hold repair
# delay cells.
proc through_buffers {net} {
    set ends {}
    set pending [list [list $net 0]]
    set visited {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net invert
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $visited $net]} {
            continue
        }
        dict set visited $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [repeater_output $inst]
            if {$output ne ""} {
                lappend pending [list [[$inst findITerm $output] getNet] [expr {$invert ^ ($output eq "Y")}]]
            } else {
                lappend ends [list $iterm $invert]
            }
        }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT"} {
                lappend ends [list $term $invert]
            }
        }
    }
    return $ends
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        dict set flops [$inst getName] 0
    } elseif {[is_plain_flop $inst]} {
        dict set plain [$inst getName] 0
    }
}
set enable_loads 0
set enable_net [[$block findBTerm scan_en] getNet]
foreach end [through_buffers $enable_net] {
    set end [lindex $end 0]
    if {[string match *ITerm* $end] && [[$end getMTerm] getName] eq "SCE"} {
        incr enable_loads
    }
}
result scan_flops [expr {[dict size $flops] > 0 && $enable_loads >= [dict size $flops]}] \
    "[dict size $flops] scan flops, [dict size $plain] plain, $enable_loads enables on scan_en"

set chain_lengths {}
set chain_faults {}
set plain_faults {}
for {set index 0} {$index < [dict get $target chains]} {incr index} {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set length 0
    set plain_length 0
    set last_clock ""
    set last_kind port
    set last_inst ""
    set finished 0
    for {set step 0} {$step < 200000 && !$finished} {incr step} {
        set next {}
        if {$net ne "NULL"} {
            foreach end [through_buffers $net] {
                lassign $end object invert
                if {[string match *BTerm* $object]} {
                    if {[$object getName] eq "scan_out\[$index\]"} {
                        set finished 1
                    }
                    continue
                }
                set inst [$object getInst]
                set pin [[$object getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SCD" && [is_scan_flop $inst]} {
                    lappend next [list flop $inst $invert]
                } elseif {$pin eq "D" && [is_plain_flop $inst]} {
                    lappend next [list plain $inst $invert]
                } elseif {$pin eq "D" && [string match sg13g2_dllrq* $master]} {
                    lappend next [list latch $inst $invert]
                } elseif {[string match scan_in* $pin] && $master eq "fde_bank"} {
                    lappend next [list bank $inst $invert $pin]
                }
            }
        }
        if {$finished} {
            break
        }
        if {[llength $next] != 1} {
            lappend chain_faults "chain $index has [llength $next] next links after $length flops"
            break
        }
        lassign [lindex $next 0] kind inst invert pin
        switch $kind {
            flop {
                set name [$inst getName]
                if {[dict get $flops $name]} {
                    lappend chain_faults "chain $index passes $name twice"
                    break
                }
                dict set flops $name 1
                incr length
                set clock [clock_root [[$inst findITerm CLK] getNet]]
                if {$last_clock ne "" && $last_clock ne $clock} {
                    lappend chain_faults "chain $index passes from $last_clock to $clock at $name without a lockup latch"
                }
                set last_clock $clock
                set net [[$inst findITerm Q] getNet]
            }
            plain {
                set name [$inst getName]
                if {[dict get $plain $name]} {
                    lappend chain_faults "chain $index passes $name twice"
                    break
                }
                dict set plain $name 1
                incr length
                incr plain_length
                if {$last_kind ni {flop plain}} {
                    lappend plain_faults "$name is entered from a $last_kind, not from a flop"
                } else {
                    if {$invert} {
                        lappend plain_faults "$name takes the inverted Q of [$last_inst getName]"
                    }
                    set own [clock_source $inst]
                    set leader [clock_source $last_inst]
                    if {$own ne $leader} {
                        lappend plain_faults "$name is clocked from [lindex $own 0], [$last_inst getName] from [lindex $leader 0]"
                    }
                }
                set net [[$inst findITerm Q] getNet]
            }
            latch {
                set last_clock ""
                set net [[$inst findITerm Q] getNet]
            }
            bank {
                set port [string map {scan_in scan_out} $pin]
                set last_clock ring_clk
                set net [[$inst findITerm $port] getNet]
            }
        }
        set last_kind $kind
        set last_inst $inst
    }
    lappend chain_lengths "$length ($plain_length plain)"
}
set unchained 0
dict for {name used} $flops {
    if {!$used} {
        incr unchained
    }
}
set unreached {}
dict for {name used} $plain {
    if {!$used} {
        lappend unreached $name
    }
}

# Name the driver of the first plain flops that no chain reached
set unreached_notes {}
foreach name [lrange $unreached 0 2] {
    set net [[[$block findInst $name] findITerm D] getNet]
    set driver nothing
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set iterm [driver_of $net]
        if {$iterm eq "NULL"} {
            break
        }
        set cell [$iterm getInst]
        set driver "[$cell getName]/[[$iterm getMTerm] getName]"
        if {[repeater_output $cell] eq ""} {
            break
        }
        set net [[$cell findITerm A] getNet]
    }
    lappend unreached_notes "$name with D from $driver"
}
result chains [expr {[llength $chain_faults] == 0 && $unchained == 0}] \
    "lengths [join $chain_lengths {, }], $unchained scan flops off every chain [lrange $chain_faults 0 2]"
result plain_links [expr {[llength $plain_faults] == 0 && [llength $unreached] == 0}] \
    [string trimright "[dict size $plain] plain flops, [llength $plain_faults] entered wrongly, [llength $unreached] off every chain [join [concat [lrange $plain_faults 0 2] $unreached_notes] {, }]"]

if {$failures} {
    puts "check: $level: $failures failed"
    exit 1
}
puts "check: $level: all passed"
