# Placed netlist and scan chains of one level

foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
}
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]
puts "scan: read $::env(SCAN_DEF), [llength [$block getInsts]] instances"

write_verilog $::env(SCAN_NETLIST)
puts "scan: wrote $::env(SCAN_NETLIST)"

# Read the bank chains for the top
set bank_chains {}
if {[info exists ::env(SCAN_BANK_CHAINS)]} {
    set file [open $::env(SCAN_BANK_CHAINS)]
    foreach line [split [read $file] \n] {
        if {[lindex $line 0] eq "chain"} {
            dict set bank_chains [lindex $line 1] [dict create length [lindex $line 3] latches [lindex $line 5] invert [lindex $line 7]]
        }
    }
    close $file
}

# Find the chain links on a net, past buffers, delay cells and inverters
proc chain_links {net} {
    set links {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net invert
        set pending [lrange $pending 1 end]
        foreach term [$net getBTerms] {
            if {[string match scan_out* [$term getName]]} {
                lappend links [list port [$term getName] $invert]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
                lappend pending [list [[$inst findITerm X] getNet] $invert]
            } elseif {[string match sg13g2_inv* $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {!$invert}]]
            } elseif {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
                lappend links [list flop $inst $invert]
            } elseif {$pin eq "D" && [string match sg13g2_df* $master]} {
                lappend links [list plain $inst $invert]
            } elseif {$pin eq "D" && [string match sg13g2_dllrq* $master]} {
                lappend links [list latch $inst $invert]
            } elseif {[string match scan_in* $pin] && $master eq "fde_bank"} {
                lappend links [list bank $inst $invert $pin]
            }
        }
    }
    return $links
}

# Count every flop once
# A plain flop has no scan input. The chain enters it at D from the Q of the
# flop before it, which the flush then checks.
set flops {}
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        dict set flops [$inst getName] 0
    } elseif {[string match sg13g2_df* $master]} {
        dict set flops [$inst getName] 0
        incr plain_flops
    }
}

# Trace each chain from scan_in to scan_out
set count 0
foreach term [$block getBTerms] {
    if {[string match scan_in* [$term getName]]} {
        incr count
    }
}
set faults 0
set report [open $::env(SCAN_CHAINS) w]
puts $report "# Written by tests/scan/chains.tcl from $::env(SCAN_DEF)"
for {set index 0} {$index < $count} {incr index} {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set length 0
    set plain 0
    set latches 0
    set own_latches 0
    set invert 0
    set previous [list port scan_in\[$index\]]
    set ended ""
    while {$ended eq ""} {
        set links [chain_links $net]
        if {[llength $links] != 1} {
            set ended "[llength $links] links after $length flops"
            break
        }
        lassign [lindex $links 0] kind object parity pin
        set invert [expr {$invert ^ $parity}]
        switch $kind {
            port {
                if {$object ne "scan_out\[$index\]"} {
                    set ended "reaches $object"
                } else {
                    set ended done
                }
            }
            flop - plain {
                set name [$object getName]
                if {[dict get $flops $name]} {
                    set ended "passes $name twice"
                    break
                }
                if {$kind eq "plain" && [lindex $previous 0] ni {flop plain}} {
                    set ended "enters plain flop $name from [lindex $previous 0] [lindex $previous 1]"
                    break
                }
                dict set flops $name 1
                lappend order($index) [list $name $kind]
                incr length
                if {$kind eq "plain"} {
                    incr plain
                }
                set net [[$object findITerm Q] getNet]
            }
            latch {
                incr latches
                incr own_latches
                lappend order($index) [list [$object getName] latch]
                set net [[$object findITerm Q] getNet]
            }
            bank {
                set port [string range $pin [string first \[ $pin] end]
                set bank_chain [string trim $port {[]}]
                if {![dict exists $bank_chains $bank_chain]} {
                    set ended "no length for [$object getName] chain $bank_chain"
                    break
                }
                set inner [dict get $bank_chains $bank_chain]
                incr length [dict get $inner length]
                incr latches [dict get $inner latches]
                set invert [expr {$invert ^ [dict get $inner invert]}]
                set net [[$object findITerm scan_out$port] getNet]
            }
        }
        set previous [list $kind [expr {$kind eq "port" ? $object : [$object getName]}]]
        if {$net eq "NULL"} {
            set ended "open after $length flops"
        }
    }
    if {$ended ne "done"} {
        puts "scan: chain $index FAULT, $ended"
        incr faults
    }
    puts $report "chain $index length $length latches $latches invert $invert own_latches $own_latches plain $plain"
    puts "scan: chain $index has $length flops ($plain plain at this level), $latches lockup latches ($own_latches at this level), inverted $invert"
}

# Name any net that takes a port's name without being its net
# The written netlist then joins that net to the port.
foreach term [$block getBTerms] {
    set net [$block findNet [$term getName]]
    if {$net ne "NULL" && $net ne [$term getNet]} {
        puts "scan: net [$net getName] is not the net of port [$term getName], and joins it in the netlist"
    }
}

# Every flop must be on a chain
set unchained 0
dict for {name used} $flops {
    if {!$used} {
        incr unchained
    }
}
puts "scan: [dict size $flops] flops ([expr {[dict size $flops] - $plain_flops}] scan, $plain_flops plain), $unchained on no chain"
if {$unchained} {
    incr faults
}
close $report

# List the links of each chain in shift order
set file [open $::env(SCAN_CHAINS).order w]
foreach index [lsort -integer [array names order]] {
    foreach link $order($index) {
        puts $file "$index [join $link { }]"
    }
}
close $file

if {$faults} {
    puts "scan: $faults chain faults in the netlist"
    exit 1
}
