# Supply network of one net

set layout $::env(IR_DEF)
set net_name $::env(IR_NET)
set deck $::env(IR_DECK)
set terminals $::env(IR_TERMINALS)

puts "ir-network: read $layout"
foreach lef $::env(IR_LEFS) {
    read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
    puts "ir-network: FAIL no net $net_name"
    exit 1
}

# Replace the block's supply pins by the feed points
# The solver feeds a net over all of its pins, so the pins become plain
# wires and each feed point becomes a 4 um square pin on its layer.
if {[info exists ::env(IR_SOURCES)]} {
    set wire [odb::dbSWire_create $net ROUTED]
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set term [lindex [$net getBTerms] 0]
    set pin [odb::dbBPin_create $term]
    set unit [$block getDbUnitsPerMicron]
    set count 0
    set handle [open $::env(IR_SOURCES)]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] == 0 || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line net_of_point layer_name x y
        if {$net_of_point ne $net_name} {
            continue
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            puts "ir-network: FAIL no layer $layer_name"
            exit 1
        }
        set x0 [expr {round(($x - 2.0) * $unit)}]
        set y0 [expr {round(($y - 2.0) * $unit)}]
        odb::dbBox_create $pin $layer $x0 $y0 [expr {$x0 + 4 * $unit}] [expr {$y0 + 4 * $unit}]
        incr count
    }
    close $handle
    if {$count == 0} {
        puts "ir-network: FAIL no feed point of $net_name in $::env(IR_SOURCES)"
        exit 1
    }
    $pin setPlacementStatus FIRM
    puts "ir-network: $net_name fed at $count points"
}

# Set every supply's voltage
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage 1.2
    }
    if {[$other getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage 0
    }
}

# Write the terminals' nodes and the network
# The voltage file names the node of every instance's supply terminal. The
# deck's sink section is not written by this version (it stops with
# map::at), so the caller adds the sinks and only the resistors are used.
analyze_power_grid -net $net_name -voltage_file $terminals
if {[catch {write_pg_spice -net $net_name $deck} message]} {
    puts "ir-network: write_pg_spice stopped in the sinks: $message"
}
set handle [open $deck]
set text [read $handle]
close $handle
set resistors [regexp -all -line {^R} $text]
if {$resistors == 0 || ![regexp -line {^\* Sinks} $text]} {
    puts "ir-network: FAIL $deck holds no complete resistive network"
    exit 1
}
puts "ir-network: $net_name: $resistors resistors in $deck"
