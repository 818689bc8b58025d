# Flat timing of fde_top

source flow/lib/common.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set view $::env(FLAT_VIEW)
set banks $::env(FLAT_BANKS)
set report $::env(FLAT_REPORT)
set pin_table $::env(FLAT_PIN_TABLE)
set summary_file [file rootname $report].summary

set corner_text "$corner $mode $view:"
proc flat_fail {text} {
    error "flat: $::corner_text $text"
}

proc flat_input {name} {
    set path $::env($name)
    if {![file readable $path]} {
        flat_fail "missing input $path ($name)"
    }
    return $path
}

# Check a SPEF's design and corner
# Sign-off scales its one extraction per corner through the capacitance
# unit, so a file of the other level or of another corner is refused.
set capacitance_units {slow 1.12 typ 1 fast 0.88}
proc flat_spef_header {path expected} {
    set channel [open $path]
    set design ""
    set unit ""
    while {[gets $channel line] >= 0 && $unit eq ""} {
        regexp {^\*DESIGN\s+"([^"]*)"} $line -> design
        regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> unit
        if {[string match "\*NAME_MAP*" $line]} {
            break
        }
    }
    close $channel
    if {$design ne $expected} {
        flat_fail "$path is a SPEF of '$design', not of $expected"
    }
    set scale [dict get $::capacitance_units $::corner]
    if {$unit eq "" || abs($unit - $scale) > 1e-6} {
        flat_fail "$path has capacitance unit '$unit PF', not the $scale PF of the $::corner corner"
    }
}

proc flat_ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

# Worst path that the selection finds, as slack and end points
proc flat_worst {selection delay} {
    set ends [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    list [flat_ns [$end slack]] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

proc flat_slack {worst} {
    expr {[llength $worst] ? [lindex $worst 0] : "none"}
}

# Read the cells and SRAMs of one corner
# The SRAMs have no fast view at -40 C, so the flow takes the one at -55 C.
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memories [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
flow_step "$corner corner, $mode mode, $view view"
read_liberty $::platform/lib/sg13g2_stdcell_$cells.lib
foreach master $::sram_masters {
    read_liberty $::sram_views/lib/${master}_$memories.lib
}

# Read both levels
# The flat view expands each bank from its own netlist. The abstract view
# times the top as its flow does, with the bank's timing view.
set top_netlist [flat_input FLAT_TOP_NETLIST]
set top_spef [flat_input FLAT_TOP_SPEF]
flat_spef_header $top_spef fde_top
if {$view eq "flat"} {
    set bank_netlist [flat_input FLAT_BANK_NETLIST]
    set bank_spef [flat_input FLAT_BANK_SPEF]
    flat_spef_header $bank_spef fde_bank
    read_verilog $bank_netlist
} else {
    read_liberty [flat_input FLAT_BANK_VIEW]
}
read_verilog $top_netlist
link_design fde_top

# Check that every bank stands where it is expected
set found [lsort [lmap cell [get_cells u_bank*] {get_full_name $cell}]]
if {$found ne [lsort $banks]} {
    flat_fail "bank instances are '$found', expected '$banks'"
}
if {$view eq "flat"} {
    foreach bank $banks {
        set count [llength [get_cells $bank/*]]
        if {$count < 1000} {
            flat_fail "$bank holds $count cells, so its netlist was not expanded"
        }
        flow_step "$bank expanded, $count cells"
    }
}

# Read the parasitics of each level
flow_step "read parasitics"
read_spef $top_spef
if {$view eq "flat"} {
    foreach bank $banks {
        read_spef -path $bank $bank_spef
    }
}

# Count drivers without parasitics
# A driver whose net has no load has no wire either (unused SRAM outputs and
# spare clock leaves), so only loaded nets must be annotated. The unloaded
# ones are listed beside the report.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unloaded {}
set missing {}
set partial 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) partially} $name -> partial]} {
        continue
    }
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
    } else {
        lappend unloaded $name
    }
}
set file [open [file rootname $report].unloaded w]
puts $file [join $unloaded \n]
close $file
if {[llength $missing] || $partial} {
    flat_fail "[llength $missing] loaded drivers have no parasitics and $partial have them in part, first [lindex $missing 0]"
}

# Read the mode's constraints on the extracted wires
# The top's SDC places port budgets at the mean clock arrival of the
# registers, which it measures only once the trees are marked as built. The
# flat view counts the top's registers alone (flow/lib/flat_reference.tcl).
set ::clock_tree_built 1
set constraints [flat_input FLAT_SDC]
if {$::env(FLAT_VIEW) eq "flat"} {
    set handle [open $constraints]
    set text [read $handle]
    close $handle
    set copy [file rootname $report].sdc
    set handle [open $copy w]
    puts -nonewline $handle [regsub -line {^source /opt/signoff/sdc.tcl$} $text "&\nsource flow/lib/flat_reference.tcl"]
    close $handle
    set constraints $copy
}
read_sdc $constraints
set_propagated_clock [all_clocks]

# Apply the bank's own exceptions to each instance
# Exceptions between the bank's cells live in its SDC, which the top's SDC
# does not repeat. Exceptions on bank ports or clocks are left out, because
# the top's SDC constrains the same ports and clocks from outside.
set exceptions {}
if {$view eq "flat"} {
    set channel [open [flat_input FLAT_BANK_SDC]]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    foreach line [split $text \n] {
        if {![regexp {^\s*set_(multicycle_path|false_path|max_delay|min_delay)\s} $line]} {
            continue
        }
        if {[regexp {get_ports|get_clocks|all_} $line] || ![regexp {get_cells|get_pins} $line]} {
            continue
        }
        foreach bank $banks {
            set scoped $line
            foreach {all command patterns} [regexp -all -inline {\[(get_cells|get_pins)\s+\{?([^\]\}]*)\}?\]} $line] {
                set paths [lmap pattern $patterns {string cat $bank/ $pattern}]
                foreach path $paths {
                    if {![llength [$command -quiet $path]]} {
                        flat_fail "bank exception matches nothing at $path"
                    }
                }
                set scoped [string map [list $all "\[$command {$paths}\]"] $scoped]
            }
            eval $scoped
            lappend exceptions [string trim $scoped]
        }
    }
}

flow_step "time"
set setup [worst_slack -max]
set hold [worst_slack -min]
if {abs($setup) > 1e20 || abs($hold) > 1e20} {
    flat_fail "no constrained path"
}

# Take recovery and removal from the paths into the reset pins
# A mode that holds every reset by case analysis has neither check.
set reset_pins [get_pins -hierarchical */RESET_B]
set recovery_path [flat_worst [list -to $reset_pins] max]
set removal_path [flat_worst [list -to $reset_pins] min]
set recovery [flat_slack $recovery_path]
set removal [flat_slack $removal_path]

# Collect the bank pins, leaving out clock pins, which carry no data path
set bank_inputs {}
set bank_outputs {}
foreach bank $banks {
    foreach pin [get_pins $bank/*] {
        if {[get_name $pin] in {clk ring_clk}} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            dict lappend bank_inputs $bank $pin
        } else {
            dict lappend bank_outputs $bank $pin
        }
    }
}
set bank_pins [concat {*}[dict values $bank_inputs] {*}[dict values $bank_outputs]]

# Worst path of each kind
# Port paths count from the mean clock arrival of the top's own registers,
# as in the top's sign-off, and are listed apart from the register paths.
set registers [all_registers]
set kinds [list \
    "register to register" [list -from $registers -to $registers] \
    "register to scan input" [list -from $registers -to [get_pins -hierarchical */SCD]] \
    "crossing a bank pin" [list -through $bank_pins] \
    "from an input" [list -from [all_inputs -no_clocks]] \
    "to an output" [list -to [all_outputs]]]
set kind_rows {}
foreach {kind selection} $kinds {
    set late [flat_worst $selection max]
    set early [flat_worst $selection min]
    if {![llength $late] || ![llength $early]} {
        flat_fail "no path $kind"
    }
    lappend kind_rows [list $kind [lindex $late 0] [lindex $early 0]]
}

# Measure the clock arrival at each level's registers
# Arrivals are midway between early and late, derates included, as the port
# budgets count them. SRAM clock pins are left out, and so are the bank's
# clock pins in the abstract view, where its timing model stands for its
# registers.
proc flat_spread {values} {
    if {![llength $values]} {
        return [list 0 none none none]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [llength $values] [format %.3f [tcl::mathfunc::min {*}$values]] [format %.3f $mean] [format %.3f [tcl::mathfunc::max {*}$values]]
}
proc flat_arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
set clock_rows {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set top_arrivals {}
    set bank_arrivals {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match RM_IHPSG13_* $master] || $master eq "fde_bank"} {
            continue
        }
        if {[string match u_bank* [get_full_name $pin]]} {
            lappend bank_arrivals [flat_arrival $pin]
        } else {
            lappend top_arrivals [flat_arrival $pin]
        }
    }
    set pins_arrivals {}
    foreach bank $banks {
        foreach pin_name {clk ring_clk} {
            set pin [get_pins $bank/$pin_name]
            if {$name in [lmap item [get_property $pin clocks] {get_name $item}]} {
                lappend pins_arrivals [flat_arrival $pin]
            }
        }
    }
    set top_figures [flat_spread $top_arrivals]
    set bank_figures [flat_spread $bank_arrivals]
    set pin_figures [flat_spread $pins_arrivals]
    set latency none
    if {[lindex $bank_figures 0] && [lindex $pin_figures 0]} {
        set latency [format %.3f [expr {[lindex $bank_figures 2] - [lindex $pin_figures 2]}]]
    }
    lappend clock_rows [list $name $top_figures $bank_figures $pin_figures $latency]
}

# Group the bank pins as the port budgets do
set port_groups {
    fwd {fwd_*}
    mask {mask*}
    flag {flag*}
    bwd {bwd_*}
    ring_in {ring_shift ring_update ring_in*}
    ring_out {ring_out*}
    scan_in {scan_in*}
    scan_out {scan_out*}
    scan_en {scan_en}
    test_mode {test_mode}
    rst_n {rst_n}
    ring_rst_n {ring_rst_n}
}

# Write the report
set file [open $report w]
puts $file "== run"
puts $file "corner $corner ($cells, SRAM $memories)"
puts $file "mode $mode ([file tail $::env(FLAT_SDC)])"
puts $file "view $view"
puts $file "top netlist $top_netlist"
puts $file "top parasitics $top_spef"
if {$view eq "flat"} {
    puts $file "bank netlist $bank_netlist"
    puts $file "bank parasitics $bank_spef, read once for each of $banks"
} else {
    puts $file "bank timing view $::env(FLAT_BANK_VIEW)"
}
puts $file ""
puts $file "== annotation"
puts $file "loaded drivers without parasitics 0"
puts $file "partially annotated drivers 0"
puts $file "drivers of unloaded nets without parasitics [llength $unloaded], listed in [file tail [file rootname $report]].unloaded"
puts $file ""
puts $file "== exceptions"
puts $file "[llength $exceptions] bank exceptions applied"
foreach line $exceptions {
    puts $file $line
}
puts $file ""
puts $file "== port references"
if {[info commands mean_clock_arrival] eq ""} {
    puts $file "ports are timed at the pin"
}
foreach clock [all_clocks] {
    if {[info commands mean_clock_arrival] ne ""} {
        set name [get_name $clock]
        puts $file "$name mean register clock arrival [format %.3f [mean_clock_arrival $name]] ns"
    }
}
puts $file ""
puts $file "== clock arrival"
puts $file "Rising clock arrival at register clock pins, midway between early and late, in ns."
puts $file "The bank latency runs from the bank's clock pins to its registers."
puts $file [format "%-9s %-22s %6s %7s %7s %7s" clock "pins" count min mean max]
foreach row $clock_rows {
    lassign $row name top_figures bank_figures pin_figures latency
    puts $file [format "%-9s %-22s %6s %7s %7s %7s" $name "top registers" {*}$top_figures]
    puts $file [format "%-9s %-22s %6s %7s %7s %7s" $name "bank registers" {*}$bank_figures]
    puts $file [format "%-9s %-22s %6s %7s %7s %7s" $name "bank clock pins" {*}$pin_figures]
    puts $file [format "%-9s %-22s %6s %7s" $name "bank latency" "" $latency]
}
puts $file ""
puts $file "== worst slack"
puts $file [format "%-22s %9s %9s %9s" paths check wns endpoints]
puts $file [format "%-22s %9s %9.3f %9d" all setup $setup [sta::endpoint_violation_count max]]
puts $file [format "%-22s %9s %9.3f %9d" all hold $hold [sta::endpoint_violation_count min]]
puts $file [format "%-22s %9s %9s %9s" asynchronous recovery $recovery "-"]
puts $file [format "%-22s %9s %9s %9s" asynchronous removal $removal "-"]
puts $file "total negative slack [format %.3f [total_negative_slack -max]] ns setup, [format %.3f [total_negative_slack -min]] ns hold"
puts $file "worst recovery [join [lrange $recovery_path 1 2] { -> }]"
puts $file "worst removal [join [lrange $removal_path 1 2] { -> }]"
puts $file "reset pins [llength $reset_pins]"
puts $file ""
puts $file [format "%-22s %9s %9s" paths setup hold]
foreach row $kind_rows {
    puts $file [format "%-22s %9s %9s" {*}$row]
}
puts $file ""

# Sort the failing endpoints by where their paths start and end
puts $file "== violations"
puts $file [format "%-6s %-9s %-6s %-16s %9s %9s" check start level "end pin" endpoints worst]
foreach delay {max min} {
    set classes {}
    foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        set start [get_property $end startpoint]
        set pin [get_property $end endpoint]
        set name [get_full_name $pin]
        set from [expr {[get_property $start is_port] ? "port" : "register"}]
        set level [expr {[string match u_bank* $name] ? "bank" : "top"}]
        set to [expr {[get_property $pin is_port] ? "port" : [lindex [split $name /] end]}]
        set slack [expr {[$end slack] * 1e9}]
        set key [list $from $level $to]
        if {[dict exists $classes $key]} {
            lassign [dict get $classes $key] count worst
            dict set classes $key [list [incr count] [expr {min($worst, $slack)}]]
        } else {
            dict set classes $key [list 1 $slack]
        }
    }
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    dict for {key value} $classes {
        puts $file [format "%-6s %-9s %-6s %-16s %9d %9.3f" $check {*}$key {*}$value]
    }
    if {![dict size $classes]} {
        puts $file "$check none"
    }
}
puts $file ""
close $file

flow_step "worst paths"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} >> $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} >> $report

# Worst crossing path of each bank and side
# Into a bank is from the top to the bank, out of it from the bank to the
# top. The worst of each side over all banks goes into the summary.
flow_step "paths through the bank pins"
set file [open $report a]
puts $file ""
puts $file "== crossing paths"
puts $file [format "%-8s %-5s %8s  %-64s %8s  %s" bank side setup "setup path" hold "hold path"]
set crossing {}
foreach bank $banks {
    foreach {side pins} [list into [dict get $bank_inputs $bank] out [dict get $bank_outputs $bank]] {
        set late [flat_worst [list -through $pins] max]
        set early [flat_worst [list -through $pins] min]
        if {![llength $late] || ![llength $early]} {
            flat_fail "no path crosses $bank $side"
        }
        lassign $late late_slack late_from late_to
        lassign $early early_slack early_from early_to
        puts $file [format "%-8s %-5s %8s  %-64s %8s  %s" $bank $side $late_slack "$late_from -> $late_to" $early_slack "$early_from -> $early_to"]
        foreach check {setup hold} worst [list $late $early] {
            set key [list $side $check]
            if {![dict exists $crossing $key] || [lindex $worst 0] < [lindex [dict get $crossing $key] 0]} {
                dict set crossing $key $worst
            }
        }
    }
}
puts $file ""
puts $file "worst of all banks"
foreach side {into out} {
    foreach check {setup hold} {
        lassign [dict get $crossing [list $side $check]] slack from to
        puts $file [format "%-5s %-5s %8s  %s -> %s" $side $check $slack $from $to]
    }
}
puts $file ""
close $file
report_checks -through $bank_pins -path_delay max -group_path_count 2 -format full_clock_expanded >> $report
report_checks -through $bank_pins -path_delay min -group_path_count 2 -format full_clock_expanded >> $report

# Worst path through each bank pin and each group of top ports
set rows {}
foreach pin $bank_pins {
    lappend rows [list [get_full_name $pin] [get_property $pin direction] \
        [flat_slack [flat_worst [list -through $pin] max]] [flat_slack [flat_worst [list -through $pin] min]]]
}
foreach group {adc_* cor_* ring_in* ring_shift ring_update ring_out* scan_in* scan_out* rst_n ring_rst_n} {
    set ports [get_ports $group]
    set direction [get_property [lindex $ports 0] direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set selection [list $option $ports]
    lappend rows [list $group $direction [flat_slack [flat_worst $selection max]] [flat_slack [flat_worst $selection min]]]
}

set file [open $pin_table w]
foreach row $rows {
    puts $file [join $row " "]
}
close $file

# Take each group's worst pin over the four banks
# A pin with no path in a check is counted, so that a group whose pins are
# all held by case analysis or left unconnected shows as such.
set group_rows {}
foreach {group patterns} $port_groups {
    set members {}
    foreach row $rows {
        lassign $row pin direction late early
        if {![string match u_bank* $pin]} {
            continue
        }
        set name [lindex [split $pin /] end]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend members $row
                break
            }
        }
    }
    if {![llength $members]} {
        flat_fail "no bank pin in port group $group"
    }
    set directions [lsort -unique [lmap row $members {lindex $row 1}]]
    set columns [list $group [join $directions /] [llength $members]]
    foreach index {2 3} {
        set worst none
        set worst_pin "-"
        set untimed 0
        foreach row $members {
            set slack [lindex $row $index]
            if {$slack eq "none"} {
                incr untimed
            } elseif {$worst eq "none" || $slack < $worst} {
                set worst $slack
                set worst_pin [lindex $row 0]
            }
        }
        lappend columns $worst $untimed $worst_pin
    }
    lappend group_rows $columns
}

set file [open $report a]
puts $file "== port groups"
puts $file "Worst slack over the four banks of each group of bank pins, in ns, and the"
puts $file "number of pins with no path in that check (held by case analysis, false"
puts $file "for hold, or unconnected at the top)."
puts $file [format "%-10s %-7s %5s %8s %7s  %-30s %8s %7s  %s" group dir pins setup untimed "worst setup pin" hold untimed "worst hold pin"]
foreach row $group_rows {
    puts $file [format "%-10s %-7s %5s %8s %7s  %-30s %8s %7s  %s" {*}$row]
}
set untimed_pins {}
foreach row $rows {
    lassign $row pin direction late early
    if {[string match u_bank* $pin] && $late eq "none" && $early eq "none"} {
        lappend untimed_pins $pin
    }
}
puts $file "bank pins with no path in either check: [llength $untimed_pins]"
foreach pin $untimed_pins {
    puts $file "  $pin"
}
puts $file ""
puts $file "== pins and ports"
puts $file [format "%-28s %-7s %8s %8s" "pin or ports" dir setup hold]
foreach row $rows {
    puts $file [format "%-28s %-7s %8s %8s" {*}$row]
}

# Compare each pin and port group with the top's own view of it
set view_figures {}
if {$view eq "flat" && [info exists ::env(FLAT_VIEW_TABLE)]} {
    set channel [open [flat_input FLAT_VIEW_TABLE]]
    set view_rows {}
    foreach line [split [string trim [read $channel]] \n] {
        dict set view_rows [lindex $line 0] [lrange $line 2 3]
    }
    close $channel
    set largest 0.0
    set largest_pin ""
    set largest_data 0.0
    set largest_data_pin ""
    set unmatched 0
    puts $file ""
    puts $file "== timing view"
    puts $file "Worst slack through each bank pin and from or to each group of top ports, in the"
    puts $file "top's own view (the bank's timing model) and in the flat netlist, in ns."
    puts $file [format "%-28s %9s %9s %7s %9s %9s %7s" "pin or ports" "view set" "flat set" diff "view hld" "flat hld" diff]
    foreach row $rows {
        lassign $row pin direction late early
        if {![dict exists $view_rows $pin]} {
            flat_fail "the abstract view has no row for $pin"
        }
        lassign [dict get $view_rows $pin] view_late view_early
        set columns [list $pin]
        foreach flat [list $late $early] modelled [list $view_late $view_early] {
            if {$flat eq "none" || $modelled eq "none"} {
                lappend columns $modelled $flat "-"
                if {$flat ne $modelled} {
                    incr unmatched
                }
                continue
            }
            set difference [expr {$flat - $modelled}]
            lappend columns $modelled $flat [format %.3f $difference]
            if {![string match u_bank* $pin]} {
                continue
            }
            if {abs($difference) > abs($largest)} {
                set largest $difference
                set largest_pin $pin
            }
            if {![string match *rst_n $pin] && abs($difference) > abs($largest_data)} {
                set largest_data $difference
                set largest_data_pin $pin
            }
        }
        puts $file [format "%-28s %9s %9s %7s %9s %9s %7s" {*}$columns]
    }
    puts $file ""
    puts $file "largest difference at a bank pin [format %.3f $largest] ns at $largest_pin"
    puts $file "largest difference at a bank pin other than a reset [format %.3f $largest_data] ns at $largest_data_pin"
    puts $file "checks with a path in one view only $unmatched"
    set view_figures [list [format %.3f $largest_data] $largest_data_pin [format %.3f $largest] $largest_pin $unmatched]
}
close $file

# Judge the session
set failures {}
foreach {check value} [list setup $setup hold $hold recovery $recovery removal $removal] {
    if {$value ne "none" && $value < 0} {
        lappend failures "$check [format %.3f $value]"
    }
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]

# Write the summary rows of this session
set fields "$corner $mode $view"
set file [open $summary_file w]
puts $file [format "run %s %s %.3f %.3f %s %s %s %s %s %s %d" $fields $verdict $setup $hold $recovery $removal \
    [lindex [dict get $crossing {into setup}] 0] [lindex [dict get $crossing {into hold}] 0] \
    [lindex [dict get $crossing {out setup}] 0] [lindex [dict get $crossing {out hold}] 0] [llength $unloaded]]
foreach side {into out} {
    foreach check {setup hold} {
        lassign [dict get $crossing [list $side $check]] slack from to
        puts $file "cross $fields $side $check $slack $from -> $to"
    }
}
foreach row $group_rows {
    lassign $row group direction count late late_untimed late_pin early early_untimed early_pin
    puts $file "group $fields $group $direction $count $late $early $late_untimed $early_untimed"
}
foreach row $clock_rows {
    lassign $row name top_figures bank_figures pin_figures latency
    puts $file "clock $fields $name top [lrange $top_figures 1 3] bank [lrange $bank_figures 1 3] pins [lrange $pin_figures 1 3] latency $latency"
}
if {[llength $view_figures]} {
    puts $file "view $fields [join $view_figures { }]"
}
close $file

puts "flat: $corner $mode $view $verdict setup [format %.3f $setup] hold [format %.3f $hold]\
    recovery $recovery removal $removal, into a bank [lindex [dict get $crossing {into setup}] 0] [lindex [dict get $crossing {into hold}] 0],\
    out of a bank [lindex [dict get $crossing {out setup}] 0] [lindex [dict get $crossing {out hold}] 0]"

# Write the top's timing view from this session when asked
# Its header names the mode, since the view holds the arcs of that mode's
# constraints alone. A view of shift mode adds the mode to its library name,
# so that a session can read it beside the functional view of its corner.
if {[info exists ::env(FLAT_MODEL)] && $::env(FLAT_MODEL) ne ""} {
    set library fde_top_$corner
    if {$mode ne "func"} {
        append library _$mode
    }
    write_timing_model -library_name $library $::env(FLAT_MODEL)
    set channel [open $::env(FLAT_MODEL)]
    set text [read $channel]
    close $channel
    set channel [open $::env(FLAT_MODEL) w]
    puts $channel "/* modes covered: $mode. fde_top at the $corner corner, written from [file tail $::env(FLAT_SDC)] with both levels' $corner parasitics and the banks expanded. */"
    puts -nonewline $channel $text
    close $channel
    flow_step "wrote $::env(FLAT_MODEL)"
}

if {[llength $failures]} {
    flat_fail "negative slack: [join $failures {, }]"
}
