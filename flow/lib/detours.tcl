# Routed length against the pins' half perimeter of every signal net

# Writes one line per routed signal net (name, driver, routed and half
# perimeter length in um) and a summary: the sums, the ratio, and the nets
# routed over DETOURS_EXCESS um beyond their half perimeter. A net without
# wires is measured on its global route guides, from gcell centre to gcell
# centre, so that a floorplan can be judged before detailed routing. A level
# with no routed net stops with an error.
source flow/lib/common.tcl
source flow/$::level/setup.tcl

flow_read_lefs
read_db $::env(DETOURS_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set excess $::env(DETOURS_EXCESS)
set grid [$block getGCellGrid]
set gcell 0
if {$grid ne "NULL"} {
    lassign [$grid getGridX] first second
    set gcell [expr {$second - $first}]
}
set guided 0
set channel [open $::env(DETOURS_OUT) w]
puts $channel "# net\tdriver\trouted um\thalf perimeter um, from $::env(DETOURS_DB)"
set routed 0.0
set bound 0.0
set count 0
set over 0
set over_length 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set wire [$net getWire]
    set guides [$net getGuides]
    if {$wire eq "NULL" && [llength $guides] == 0} {
        continue
    }
    set xs {}
    set ys {}
    set driver -
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            continue
        }
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] < 2} {
        continue
    }
    # Measure a guide along its long side, less the gcell at its ends
    if {$wire ne "NULL"} {
        set length [expr {[$wire getLength] / $units}]
    } else {
        set length 0.0
        foreach guide $guides {
            set box [$guide getBox]
            set long [expr {max([$box dx], [$box dy]) - $gcell}]
            if {$long > 0} {
                set length [expr {$length + $long / $units}]
            }
        }
        incr guided
    }
    set half [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
    puts $channel "[$net getName]\t$driver\t[format %.1f $length]\t[format %.1f $half]"
    set routed [expr {$routed + $length}]
    set bound [expr {$bound + $half}]
    incr count
    if {$length - $half > $excess} {
        incr over
        set over_length [expr {$over_length + $length - $half}]
    }
}
close $channel
if {$count == 0 || $bound <= 0} {
    error "detours: no routed signal net in $::env(DETOURS_DB)"
}
flow_step "detours: $count nets ($guided of them on global route guides), routed [format %.1f [expr {$routed / 1000}]] mm against a half perimeter of [format %.1f [expr {$bound / 1000}]] mm (ratio [format %.3f [expr {$routed / $bound}]]), $over nets over $excess um beyond it with [format %.1f [expr {$over_length / 1000}]] mm of detour"
