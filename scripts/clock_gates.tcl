# Clock gates and the trees behind them

# Walk from each gate's output through the tree's buffers to its registers,
# and give the gate's place against its registers' centre.
read_db $::env(GATES_DB)
set out [open $::env(GATES_REPORT) w]
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc tree_sinks {net depth} {
    set sinks {}
    set buffers 0
    set deepest $depth
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [tree_sinks [$output getNet] [expr {$depth + 1}]] more count level
                    lappend sinks {*}$more
                    incr buffers [expr {$count + 1}]
                    set deepest [expr {max($deepest, $level)}]
                }
            }
        } else {
            lappend sinks $inst
        }
    }
    return [list $sinks $buffers $deepest]
}

puts $out "gate\tx_um\ty_um\tregisters\tbuffers\tlevels\tcentre_x_um\tcentre_y_um\tto_centre_um\tfarthest_um"
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set output [$inst findITerm GCLK]
    if {[$output getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set x [expr {$x / $unit}]
    set y [expr {$y / $unit}]
    lassign [tree_sinks [$output getNet] 0] sinks buffers levels
    if {[llength $sinks] == 0} {
        puts "clock-gates: FAIL [$inst getName] drives no register"
        exit 1
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        lassign [$sink getLocation] sx sy
        set sum_x [expr {$sum_x + $sx / $unit}]
        set sum_y [expr {$sum_y + $sy / $unit}]
    }
    set cx [expr {$sum_x / [llength $sinks]}]
    set cy [expr {$sum_y / [llength $sinks]}]
    set far 0.0
    foreach sink $sinks {
        lassign [$sink getLocation] sx sy
        set far [expr {max($far, abs($sx / $unit - $x) + abs($sy / $unit - $y))}]
    }
    set gap [expr {abs($cx - $x) + abs($cy - $y)}]
    puts $out [format "%s\t%.1f\t%.1f\t%d\t%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f" [$inst getName] $x $y \
        [llength $sinks] $buffers $levels $cx $cy $gap $far]
    incr gates
}
close $out
puts "clock-gates: $gates gates in $::env(GATES_REPORT)"
