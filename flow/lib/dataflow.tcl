# Data flow between a level's units

# Writes, for each unit, its cell area, its registers, the nets that it
# exchanges with each other unit and the macros whose pins it uses
# (flow/lib/units.tcl gives each cell its unit).
source flow/lib/common.tcl
source flow/lib/units.tcl

flow_read_lefs
read_db $::env(DATAFLOW_DB)
set block [ord::get_db_block]

set unit [flow_units]

# Sum area and registers by unit
set areas {}
set registers {}
set exchange {}
set pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![dict exists $unit $name] || [$master isBlock]} {
        continue
    }
    set owner [dict get $unit $name]
    dict incr registers $owner [expr {[$master isSequential] ? 1 : 0}]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict set areas $owner [expr {[dict exists $areas $owner] ? [dict get $areas $owner] + $area : $area}]
}

# Count nets between units and into macros
# Clock, reset and scan enable nets reach every unit and are left out, as
# are the scan chain's links.
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set global 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE GATE}} {
            set global 1
        }
    }
    if {$global} {
        continue
    }
    set owners {}
    set macros {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getName]
        } elseif {[dict exists $unit [$inst getName]]} {
            lappend owners [dict get $unit [$inst getName]]
        }
    }
    if {[llength [$net getBTerms]]} {
        lappend owners ports
    }
    set owners [lsort -unique $owners]
    foreach first $owners {
        foreach second $owners {
            if {$first < $second} {
                dict incr exchange "$first $second"
            }
        }
        foreach macro [lsort -unique $macros] {
            dict incr pins "$first $macro"
        }
    }
}

# Write the table
set channel [open $::env(DATAFLOW_OUT) w]
puts $channel "# unit\tcell area um2\tregisters\tnets with other units\tmacro nets, from $::env(DATAFLOW_DB)"
foreach owner [lsort [dict keys $areas]] {
    set partners {}
    dict for {pair count} $exchange {
        lassign $pair first second
        if {$first eq $owner} {
            lappend partners [list $second $count]
        } elseif {$second eq $owner} {
            lappend partners [list $first $count]
        }
    }
    set partners [lsort -integer -decreasing -index 1 $partners]
    set used {}
    dict for {pair count} $pins {
        lassign $pair first macro
        if {$first eq $owner} {
            lappend used "[regsub {\.u_macro$} $macro {}] $count"
        }
    }
    puts $channel "$owner\t[format %.0f [dict get $areas $owner]]\t[dict get $registers $owner]\t[join [lmap partner $partners {join $partner " "}] ", "]\t[join $used ", "]"
}
close $channel
flow_step "dataflow: [dict size $areas] units, [dict size $exchange] unit pairs that exchange nets, written to $::env(DATAFLOW_OUT)"
