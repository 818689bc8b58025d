# Shift view of fde_top at the chip boundary

set view $::env(SHIFT_VIEW)
set report $::env(SHIFT_REPORT)
set misses {}
puts "shift-view: $view"

proc view_fail {text} {
    puts "shift-view: FAIL $text"
    exit 1
}

proc view_ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

# Read the mode and the held pins from the header
if {![file readable $view]} {
    view_fail "missing view $view"
}
set channel [open $view]
set head {}
while {[llength $head] < 6 && [gets $channel line] >= 0} {
    lappend head $line
}
close $channel
if {![regexp {^/\* modes covered: shift\. } [lindex $head 0]]} {
    view_fail "$view does not open with the label of shift mode"
}
set held {}
foreach line $head {
    if {![regexp {^/\* held by the mode: (.*)\. \*/$} $line -> text]} {
        continue
    }
    foreach item [split $text ,] {
        if {![regexp {^\s*(\S+) at ([01])$} $item -> pattern value]} {
            view_fail "cannot read the held pin '$item' in the header"
        }
        lappend held $pattern $value
    }
}
if {![llength $held]} {
    view_fail "the header names no pin that the mode holds"
}
puts "shift-view: held by the mode: [join $held { }]"

# Read the view back and place it in the chip netlist
# A warning of the reader means a line that it did not take, and a warning
# of the linker a port that the view lacks, so either fails the check. The
# messages are caught by hand, because with_output_to_variable would also
# swallow an error.
proc view_quiet {name script} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $script} message]
    set text [sta::redirect_string_end]
    if {$status} {
        view_fail "$name: $message"
    }
    foreach line [split $text \n] {
        if {[regexp -nocase {warning|error} $line]} {
            view_fail "$name: $line"
        }
    }
}
view_quiet "reading $view" {read_liberty $view}
set libraries [lmap library [get_libs *] {get_name $library}]
puts "shift-view: read library $libraries"
view_quiet "linking $::env(SHIFT_NETLIST)" {
    read_verilog $::env(SHIFT_NETLIST)
    link_design fde_chip
}

# Collect the pins that the macro's own arcs join
set arcs [concat {*}[get_timing_edges -of_objects [get_cells u_fde]]]
set arc_pins {}
foreach arc $arcs {
    dict incr arc_pins [get_full_name [$arc from_pin]]
    dict incr arc_pins [get_full_name [$arc to_pin]]
}
puts "shift-view: [llength $arcs] arcs on [dict size $arc_pins] pins of fde_top"

# Check that no held pin and no functional clock carries an arc
foreach {pattern value} $held {
    set pins [get_pins -quiet u_fde/$pattern]
    if {![llength $pins]} {
        view_fail "the held pin $pattern matches no pin of fde_top"
    }
    foreach pin $pins {
        if {[dict exists $arc_pins [get_full_name $pin]]} {
            lappend misses "[get_full_name $pin] has an arc, though the mode holds it at $value"
        }
    }
}
foreach name {clk ring_clk} {
    if {[dict exists $arc_pins u_fde/$name]} {
        lappend misses "u_fde/$name has arcs, which only functional mode gives it"
    }
}

# Constrain the ports as the chip drives them in shift
# The arcs count from the scan_clk pin of the macro and include the OCV
# derates of the session that wrote them, so the clock is propagated and no
# derate is set. With an ideal clock the timer would take the macro's own
# tree delay off every arc.
set period 20.0
create_clock -name scan_clk -period $period [get_ports scan_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
foreach {pattern value} $held {
    set_case_analysis $value [get_ports $pattern]
}
set chain_inputs [get_ports {scan_in[*]}]
set_input_delay -clock scan_clk -max 5.0 $chain_inputs
set_input_delay -clock scan_clk -min 0.0 $chain_inputs
set_output_delay -clock scan_clk -max 5.0 [all_outputs]
set_output_delay -clock scan_clk -min 0.0 [all_outputs]
set_load 0.020 [all_outputs]
puts "shift-view: scan_clk at [format %.1f [expr {1e3 / $period}]] MHz, ports 5.0 ns from the pin"

# Take the worst path of one selection as slack, arc value, clocks and ends
# Each search frees the paths of the one before, so the figures are read
# at once.
proc view_worst {selection delay} {
    set ends [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    if {[$end is_unconstrained]} {
        return {}
    }
    if {[$end is_output_delay]} {
        set value [$end data_arrival_time]
    } else {
        set value [$end margin]
    }
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    list [view_ns [$end slack]] [view_ns $value] \
        [expr {$launch eq "" ? "none" : [get_name $launch]}] \
        [expr {$capture eq "" ? "none" : [get_name $capture]}] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# Check each chain input for setup and hold, and each output for its
# clock-to-output, all on scan_clk
set rows {}
foreach port [concat [get_ports {scan_in[*]}] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list $name $direction]
    foreach delay {max min} check {setup hold} {
        set worst [view_worst [list $option $port] $delay]
        if {![llength $worst]} {
            lappend misses "$name has no $check path"
            lappend row none none
            continue
        }
        lassign $worst slack value launch capture from to
        if {$launch ne "scan_clk" || $capture ne "scan_clk"} {
            lappend misses "$name: the $check path runs from $launch to $capture, not on scan_clk"
        }
        if {$direction eq "input" && $to ne "u_fde/$name"} {
            lappend misses "$name: the $check check ends at $to, not at the macro's pin"
        }
        if {$direction eq "output" && $from ne "u_fde/$name"} {
            lappend misses "$name: the $check path starts at $from, not at the macro's pin"
        }
        if {$slack < 0} {
            lappend misses "$name: $check slack $slack ns"
        }
        lappend row $slack $value
    }
    lappend rows $row
}

# Compare each group's worst slack with the session that wrote the view
# The session times the same netlists with the same port budgets. The view
# reads the 0.020 pF load between two points of its tables, so it may come
# out a little pessimistic, but never optimistic beyond the rounding of the
# two figures.
set optimism 0.002
set pessimism 0.015
set session {}
if {![file readable $::env(SHIFT_PINS)]} {
    view_fail "missing pin table $::env(SHIFT_PINS) of the session"
}
set channel [open $::env(SHIFT_PINS)]
foreach line [split [string trim [read $channel]] \n] {
    dict set session [lindex $line 0] [lrange $line 2 3]
}
close $channel
set group_rows {}
foreach group {scan_in* scan_out* cor_* ring_out*} {
    if {![dict exists $session $group]} {
        view_fail "the session's pin table has no row for $group"
    }
    set members [lsearch -all -inline -index 0 -glob $rows $group]
    set columns [list $group]
    foreach index {2 4} expected [dict get $session $group] check {setup hold} {
        set slacks [lmap row $members {lindex $row $index}]
        set timed [lsearch -all -inline -not $slacks none]
        set worst [expr {[llength $timed] ? [tcl::mathfunc::min {*}$timed] : "none"}]
        if {$worst eq "none" || $expected eq "none"} {
            if {$worst ne $expected} {
                lappend misses "$group $check: [expr {$worst eq "none" ? "no path" : $worst}] at the chip, [expr {$expected eq "none" ? "no path" : $expected}] in the session"
            }
            lappend columns $worst $expected -
            continue
        }
        set difference [format %.3f [expr {$worst - $expected}]]
        if {$difference > $optimism || $difference < -$pessimism} {
            lappend misses "$group $check: worst slack $worst ns at the chip, $expected ns in the session"
        }
        lappend columns $worst $expected $difference
    }
    lappend group_rows $columns
}

# Write the report
set file [open $report w]
puts $file "view $view"
puts $file "library $libraries"
puts $file "held by the mode [join $held { }]"
puts $file "scan_clk period $period ns, port delays 5.0 ns max and 0.0 ns min, load 0.020 pF"
puts $file ""
puts $file "Slack and arc of every chain port and output, in ns. For an input the arc is"
puts $file "the setup or hold time at the pin, for an output the clock-to-output delay."
puts $file [format "%-14s %-7s %9s %9s %9s %9s" port dir "setup" "arc" "hold" "arc"]
foreach row $rows {
    puts $file [format "%-14s %-7s %9s %9s %9s %9s" {*}$row]
}
puts $file ""
puts $file "Worst slack of each group at the chip and in the session, in ns."
puts $file [format "%-10s %9s %9s %7s %9s %9s %7s" group "chip set" "sess set" diff "chip hld" "sess hld" diff]
foreach row $group_rows {
    puts $file [format "%-10s %9s %9s %7s %9s %9s %7s" {*}$row]
}
puts $file ""
puts $file "misses [llength $misses]"
foreach miss $misses {
    puts $file "  $miss"
}
close $file

# Print the chain ports' range of arcs
foreach {group direction} {scan_in* input scan_out* output} {
    set members [lsearch -all -inline -index 0 -glob $rows $group]
    foreach index {3 5} label [expr {$direction eq "input" ? {setup hold} : {"clock-to-output max" "clock-to-output min"}}] {
        set values [lsearch -all -inline -not [lmap row $members {lindex $row $index}] none]
        if {[llength $values]} {
            puts "shift-view: $group $label [tcl::mathfunc::min {*}$values] to [tcl::mathfunc::max {*}$values] ns"
        }
    }
}
foreach row $group_rows {
    lassign $row group chip_setup session_setup setup_difference chip_hold session_hold hold_difference
    puts "shift-view: $group worst setup $chip_setup (session $session_setup), hold $chip_hold (session $session_hold)"
}

if {[llength $misses]} {
    foreach miss $misses {
        puts "shift-view: miss $miss"
    }
    view_fail "[llength $misses] misses in $view, see $report"
}
puts "shift-view: PASS $view, every chain port timed on scan_clk"
