# Clock tree arrivals and slews

set level $::env(TREE_LEVEL)
set mode $::env(TREE_MODE)
set corner $::env(TREE_CORNER)
puts "tree: $level $mode $corner from $::env(TREE_DEF)"

# Read the layout and the corner's timing views
foreach lef $::env(TREE_LEFS) {
    read_lef $lef
}
foreach lib $::env(TREE_LIBS) {
    read_liberty $lib
}
read_def $::env(TREE_DEF)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TREE_SPEF)

# Report arrivals without the OCV derates, so that they give the tree as built
unset_timing_derate

# Time the design once before reading pin properties, which crash the timer
# on a graph that no command has built yet
puts "tree: worst setup slack [format %.3f [worst_slack -max]] ns with derates off"

# Classify a tree pin by its cell
# The result is the kind and the output pins through which the clock goes on.
proc tree_step {pin} {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    set outputs {}
    switch -glob -- $master {
        RM_IHPSG13_* { return [list sram {}] }
        sg13g2_antenna* { return [list diode {}] }
        fde_bank { return [list bank {}] }
        sg13g2_slgcp* - sg13g2_lgcp* {
            if {$port ne "CLK"} {
                return [list other {}]
            }
            set kind gate
        }
        sg13g2_mux2* {
            if {$port ni {A0 A1}} {
                return [list other {}]
            }
            set kind mux
        }
        sg13g2_buf* - sg13g2_dlygate* { set kind buffer }
        sg13g2_inv* { set kind inverter }
        default {
            if {[get_property $pin is_register_clock]} {
                if {[string match sg13g2_dl* $master]} {
                    return [list latch {}]
                }
                return [list register {}]
            }
            return [list other {}]
        }
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend outputs $output
    }
    list $kind $outputs
}

proc number {value} {
    if {[string is double -strict $value] && abs($value) < 1e6} {
        return [format %.4f $value]
    }
    return none
}

proc pin_row {handle clock kind role pin branch} {
    dict set ::visited [get_full_name $pin] 1
    set master port
    if {![get_property $pin is_port]} {
        set master [get_property [get_cells -of_objects $pin] ref_name]
    }
    puts $handle [join [list pin $clock $kind $role [get_full_name $pin] $master \
        [number [get_property $pin arrival_max_rise]] [number [get_property $pin slew_max]] $branch] "\t"]
}

set handle [open $::env(TREE_OUT).new w]
puts $handle "# clock tree of $level, mode $mode, corner $corner, from $::env(TREE_DEF) and $::env(TREE_SPEF)"

# Walk each clock from its source ports to its sinks
# A branch is named after its source port, or after the last clock mux on
# the way, so that the trees behind each mux can be told apart.
set visited {}
set pins 0
set sinks 0
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set clock_pins $pins
    set clock_sinks $sinks
    set pending {}
    foreach source [get_property $clock sources] {
        # Write the source port's arrival as zero, since the port is ideal
        set port [get_full_name $source]
        dict set ::visited $port 1
        puts $handle [join [list pin $name source out $port port 0.0000 none $port] "\t"]
        incr pins
        # A port's net carries the port's name in the flat layout
        set net [get_nets -quiet [get_full_name $source]]
        if {$net eq ""} {
            error "tree: no net on clock source [get_full_name $source]"
        }
        lappend pending [list $net $port]
    }
    set seen {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net branch
        set pending [lrange $pending 1 end]
        if {$net in {"" NULL} || [dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            lassign [tree_step $load] kind outputs
            pin_row $handle $name $kind in $load $branch
            incr pins
            if {[llength $outputs] == 0} {
                incr sinks
            }
            set next $branch
            if {$kind eq "mux"} {
                set next [get_full_name [get_cells -of_objects $load]]
            }
            foreach output $outputs {
                pin_row $handle $name $kind out $output $next
                incr pins
                lappend pending [list [get_nets -of_objects $output] $next]
            }
        }
    }
    puts "tree: $name reaches [expr {$sinks - $clock_sinks}] sinks over [expr {$pins - $clock_pins}] pins"
}

# List clock pins that no tree reaches
set registers 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
    incr registers
    if {![dict exists $visited [get_full_name $pin]]} {
        puts $handle "unclocked\t[get_full_name $pin]"
        incr unclocked
    }
}
puts "tree: $registers register clock pins, $unclocked on no tree"

# Find the registers around each SRAM
# Repair buffers may stand between a register and a macro pin, so the walk
# passes through buffers and inverters.
proc register_clock_of {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

proc read_registers {pin} {
    set found {}
    set pending [list [get_nets -of_objects $pin]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
                lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } elseif {[get_property $load lib_pin_name] eq "D"} {
                set clock_pin [register_clock_of $cell]
                if {$clock_pin ne ""} {
                    lappend found $clock_pin
                }
            }
        }
    }
    return $found
}

proc input_registers {pin} {
    set net [get_nets -of_objects $pin]
    for {set step 0} {$step < 16} {incr step} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return {}
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
            continue
        }
        set clock_pin [register_clock_of $cell]
        if {$clock_pin eq ""} {
            return {}
        }
        return [list $clock_pin]
    }
    return {}
}

proc arrival_summary {clock_pins} {
    set values {}
    foreach pin $clock_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend values $arrival
        }
    }
    if {[llength $values] == 0} {
        return [list [llength $clock_pins] 0 none none none]
    }
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    list [llength $clock_pins] [llength $values] [number [tcl::mathfunc::min {*}$values]] \
        [number [expr {$total / [llength $values]}]] [number [tcl::mathfunc::max {*}$values]]
}

set macros 0
foreach macro [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
    set name [get_full_name $macro]
    set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"]
    set readers {}
    foreach output [get_pins -quiet -of_objects $macro -filter "lib_pin_name =~ A_DOUT*"] {
        lappend readers {*}[read_registers $output]
    }
    set drivers {}
    foreach input [get_pins -quiet -of_objects $macro -filter "direction == input"] {
        if {[regexp {^[AB]_(ADDR|DIN|BM|MEN|WEN|REN)} [get_property $input lib_pin_name]]} {
            lappend drivers {*}[input_registers $input]
        }
    }
    puts $handle [join [concat [list sram $name [number [get_property $clock_pin arrival_max_rise]]] \
        [arrival_summary [lsort -unique $readers]] [arrival_summary [lsort -unique $drivers]]] "\t"]
    incr macros
}
puts "tree: $macros SRAMs with their read and input registers"

puts $handle "end\t$pins\t$sinks\t$macros\t$registers"
close $handle
file rename -force $::env(TREE_OUT).new $::env(TREE_OUT)
puts "tree: wrote $::env(TREE_OUT)"
