# Crosstalk timing of one level, the flat design or the test case

source flow/lib/common.tcl

set view $::env(CROSSTALK_VIEW)
set corner $::env(CROSSTALK_CORNER)
set mode $::env(CROSSTALK_MODE)
set out $::env(CROSSTALK_RUN)
set report $out/paths.rpt
set label "$view $corner $mode"

proc crosstalk_fail {text} {
    error "crosstalk: $::label: $text"
}

proc crosstalk_input {name} {
    if {![info exists ::env($name)]} {
        crosstalk_fail "no input given in $name"
    }
    set path $::env($name)
    if {![file readable $path]} {
        crosstalk_fail "missing input $path ($name)"
    }
    return $path
}

# Check a SPEF's design and corner
# Every corner's file is the one extraction with its capacitance unit
# scaled, so a file of the other level or of another corner is refused.
proc crosstalk_spef_header {path expected} {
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
        crosstalk_fail "$path is a SPEF of '$design', not of $expected"
    }
    set scale [dict get $::corner_capacitance $::corner]
    if {$unit eq "" || abs($unit - $scale) > 1e-6} {
        crosstalk_fail "$path has capacitance unit '$unit PF', not the $scale PF of the $::corner corner"
    }
}

proc crosstalk_ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

# Read the cells and SRAMs of the corner
# The SRAMs have no fast view at -40 C, so the flow takes the one at -55 C.
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memories [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
flow_step "$label: read views"
read_liberty $::platform/lib/sg13g2_stdcell_$cells.lib
if {$view ne "case"} {
    foreach master $::sram_masters {
        read_liberty $::sram_views/lib/${master}_$memories.lib
    }
}

# Read the netlists and the parasitics of the view
# The top's own view times each bank by its timing model. The flat view
# expands each bank from its own netlist and reads its parasitics per
# instance. Every file is read with its couplings kept.
set banks {}
set spef_reads {}
switch $view {
    bank {
        read_verilog [crosstalk_input CROSSTALK_BANK_NETLIST]
        link_design fde_bank
        set spef [crosstalk_input CROSSTALK_BANK_SPEF]
        crosstalk_spef_header $spef fde_bank
        lappend spef_reads [list $spef ""]
    }
    top {
        read_liberty [crosstalk_input CROSSTALK_BANK_VIEW]
        read_verilog [crosstalk_input CROSSTALK_TOP_NETLIST]
        link_design fde_top
        set spef [crosstalk_input CROSSTALK_TOP_SPEF]
        crosstalk_spef_header $spef fde_top
        lappend spef_reads [list $spef ""]
    }
    flat {
        set banks $::env(CROSSTALK_BANKS)
        read_verilog [crosstalk_input CROSSTALK_BANK_NETLIST]
        read_verilog [crosstalk_input CROSSTALK_TOP_NETLIST]
        link_design fde_top
        set spef [crosstalk_input CROSSTALK_TOP_SPEF]
        crosstalk_spef_header $spef fde_top
        lappend spef_reads [list $spef ""]
        set bank_spef [crosstalk_input CROSSTALK_BANK_SPEF]
        crosstalk_spef_header $bank_spef fde_bank
        set found [lsort [lmap cell [get_cells u_bank*] {get_full_name $cell}]]
        if {$found ne [lsort $banks]} {
            crosstalk_fail "bank instances are '$found', expected '$banks'"
        }
        foreach bank $banks {
            set count [llength [get_cells $bank/*]]
            if {$count < 1000} {
                crosstalk_fail "$bank holds $count cells, so its netlist was not expanded"
            }
            lappend spef_reads [list $bank_spef $bank]
        }
    }
    case {
        read_verilog [crosstalk_input CROSSTALK_CASE_NETLIST]
        link_design xtalk_case
        lappend spef_reads [list [crosstalk_input CROSSTALK_CASE_SPEF] ""]
    }
    default {
        crosstalk_fail "unknown view"
    }
}

# Read every file of the view, with extra options for one side
proc crosstalk_read_parasitics {args} {
    foreach item $::spef_reads {
        lassign $item path instance
        set scope [expr {$instance eq "" ? {} : [list -path $instance]}]
        read_spef {*}$args {*}$scope $path
    }
}

flow_step "$label: read parasitics"
crosstalk_read_parasitics -keep_capacitive_coupling

# Stop on a loaded driver without parasitics
# A driver whose net has no load has no wire either (unused SRAM outputs and
# spare clock leaves), so only loaded nets must be annotated.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
set partial 0
set unloaded 0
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
        incr unloaded
    }
}
if {[llength $missing] || $partial} {
    crosstalk_fail "[llength $missing] loaded drivers have no parasitics and $partial have them in part, first [lindex $missing 0]"
}

# Read the mode's constraints
# Port budgets count from the mean clock arrival of the registers, which the
# SDC measures once the trees are marked as built. The flat view counts the
# top's registers alone, as its flat timing does.
set ::clock_tree_built 1
set constraints [crosstalk_input CROSSTALK_SDC]
if {$view eq "flat"} {
    set handle [open $constraints]
    set text [read $handle]
    close $handle
    set constraints $out/flat.sdc
    set handle [open $constraints w]
    puts -nonewline $handle [regsub -line {^source /opt/signoff/sdc.tcl$} $text "&\nsource flow/lib/flat_reference.tcl"]
    close $handle
}
read_sdc $constraints
set_propagated_clock [all_clocks]

# Apply the bank's own exceptions to each instance
# Exceptions on bank ports or clocks are left out, because the top's SDC
# constrains the same ports and clocks from outside.
set exceptions 0
if {$view eq "flat"} {
    set channel [open [crosstalk_input CROSSTALK_BANK_SDC]]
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
                        crosstalk_fail "bank exception matches nothing at $path"
                    }
                }
                set scoped [string map [list $all "\[$command {$paths}\]"] $scoped]
            }
            eval $scoped
            incr exceptions
        }
    }
}

# Sum the couplings of the view
with_output_to_variable coupling_text {report_net_couplings -digits 3}
if {![regexp {Wires have ([0-9.]+) fF, coupled ([0-9.]+)} $coupling_text -> wire_total coupled_total]} {
    crosstalk_fail "report_net_couplings gave no sums: [string trim $coupling_text]"
}
flow_step "$label: [string trim $coupling_text]"

# Driver pin of every net with loads, and the pins that feed the driver
# The stage of a net runs from the latest input of its driver (the clock pin
# of a register) to its latest load, so its change is what the net and its
# driver add under crosstalk. Nets driven by a bank's timing model or an
# SRAM are left out, since their stage would run through the model's arcs.
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}
set stages {}
foreach net [get_nets -hierarchical *] {
    set driver ""
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } elseif {[get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        continue
    }
    set cell [get_cells -of_objects $driver]
    if {[regexp {^(fde_bank|RM_IHPSG13_)} [get_property $cell ref_name]]} {
        continue
    }
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[dict exists $register_clock_pins [get_full_name $pin]]} {
            set inputs [list $pin]
            break
        }
        lappend inputs $pin
    }
    if {![llength $inputs]} {
        continue
    }
    lappend stages [list [get_full_name $net] [get_full_name $driver] [get_property $cell ref_name] $inputs $loads]
}
flow_step "$label: [llength $stages] net stages"

proc crosstalk_latest {pins side} {
    set latest ""
    foreach pin $pins {
        foreach edge {rise fall} {
            set time [get_property $pin arrival_${side}_$edge]
            if {$time eq "" || abs($time) > 1e9} {
                continue
            }
            if {$latest eq "" || ($side eq "max" ? $time > $latest : $time < $latest)} {
                set latest $time
            }
        }
    }
    return $latest
}

# Late and early stage delay of every net, in ns
proc crosstalk_stage_delays {} {
    set delays {}
    foreach stage $::stages {
        lassign $stage net driver cell inputs loads
        set row {}
        foreach side {max min} {
            set from [crosstalk_latest $inputs $side]
            set to [crosstalk_latest $loads $side]
            lappend row [expr {$from eq "" || $to eq "" ? "-" : [format %.4f [expr {$to - $from}]]}]
        }
        lappend delays $row
    }
    return $delays
}

# Clock arrival at every register clock pin, early and late, in ns
proc crosstalk_clock_arrivals {} {
    set rows {}
    foreach pin [all_registers -clock_pins] {
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {![llength $clocks]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || abs($early) > 1e9 || abs($late) > 1e9} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        lappend rows [list [get_full_name $pin] [join $clocks ,] [get_property $cell ref_name] [format %.4f $early] [format %.4f $late]]
    }
    return $rows
}

# Worst path of a check as slack, start and end
proc crosstalk_worst {delay} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        crosstalk_fail "no $delay path"
    }
    set end [lindex $ends 0]
    list [crosstalk_ns [$end slack]] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# Time one state of the analysis and record its figures
set states {}
proc crosstalk_state {name text} {
    flow_step "$::label: time $name ($text)"
    set setup [crosstalk_worst max]
    set hold [crosstalk_worst min]
    set figures [list setup [lindex $setup 0] hold [lindex $hold 0] \
        setup_tns [format %.4f [total_negative_slack -max]] hold_tns [format %.4f [total_negative_slack -min]] \
        setup_ends [sta::endpoint_violation_count max] hold_ends [sta::endpoint_violation_count min] \
        setup_path [lrange $setup 1 2] hold_path [lrange $hold 1 2]]
    if {[info exists ::env(CROSSTALK_PROBE)]} {
        set pin [get_pins $::env(CROSSTALK_PROBE)]
        set late [crosstalk_latest [list $pin] max]
        set early [crosstalk_latest [list $pin] min]
        if {$late eq "" || $early eq ""} {
            crosstalk_fail "no arrival at $::env(CROSSTALK_PROBE)"
        }
        lappend figures probe [list [format %.4f $late] [format %.4f $early]]
    }
    dict set ::states $name $figures
    set file [open $::report a]
    puts $file "== $name"
    puts $file $text
    puts $file "setup [lindex $setup 0] ns, [lindex $setup 1] -> [lindex $setup 2]"
    puts $file "hold [lindex $hold 0] ns, [lindex $hold 1] -> [lindex $hold 2]"
    puts $file ""
    close $file
    report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {cap slew} -digits 4 >> $::report
    report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {cap slew} -digits 4 >> $::report
    flow_step "$::label: $name setup [lindex $setup 0] hold [lindex $hold 0]"
}

# Set the coupling factor of the aim, every other factor neutral
# The aim makes virtual clocks follow the tree, which the grounded timing
# does not, so that is stopped at once.
proc crosstalk_aim {coupling} {
    set_signoff_aim -coupling $coupling -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -cover 1
    align_virtual_clocks -stop
}

# Rewrite every file of the view with coupling factors from the windows
# Each partition instance gets its own pair of files, since its windows
# differ from the other instances'.
proc crosstalk_rewrite {name late_factor early_factor} {
    set rewritten {}
    set index 0
    foreach item $::spef_reads {
        lassign $item path instance
        set base $::out/$name.$index
        set prefix [expr {$instance eq "" ? "" : "$instance/"}]
        flow_step "$::label: rewrite $path[expr {$instance eq "" ? "" : " for $instance"}] ($name)"
        if {[catch {exec python3 scripts/crosstalk_spef.py --spef $path --windows $::windows --prefix $prefix \
            --period $::window_period --late $base.late.spef --early $base.early.spef \
            --late-factor $late_factor --early-factor $early_factor --report $base.nets.tsv} text]} {
            crosstalk_fail "rewriting $path failed: $text"
        }
        foreach line [split $text \n] {
            flow_step "$::label: $line"
        }
        lappend rewritten [list $base $instance]
        incr index
    }
    return $rewritten
}

proc crosstalk_read_rewritten {rewritten} {
    foreach item $rewritten {
        lassign $item base instance
        set scope [expr {$instance eq "" ? {} : [list -path $instance]}]
        read_spef -max {*}$scope $base.late.spef
        read_spef -min {*}$scope $base.early.spef

        # Drop the copies once read, since the flat view writes ten of each
        file delete $base.late.spef $base.early.spef
    }
}

file delete $report
set file [open $report w]
puts $file "== run"
puts $file "view $view, corner $corner ($cells), mode $mode"
foreach item $spef_reads {
    lassign $item path instance
    puts $file "parasitics $path[expr {$instance eq "" ? "" : " at $instance"}]"
}
puts $file "constraints $::env(CROSSTALK_SDC)"
puts $file "bank exceptions applied $exceptions"
puts $file "unloaded drivers without parasitics $unloaded"
puts $file "wire capacitance $wire_total fF, of which coupled $coupled_total fF"
puts $file ""
close $file

# Grounded, as sign-off counts every coupling
crosstalk_state grounded "every coupling counted as capacitance to ground"
set grounded_stages [crosstalk_stage_delays]
set grounded_clocks [crosstalk_clock_arrivals]

# Write the switching windows of the grounded timing
source flow/lib/crosstalk_windows.tcl
set windows $out/windows.tsv
set window_counts [crosstalk_write_windows $windows]
set channel [open $windows]
gets $channel line
close $channel
if {![regexp {^# period (\S+)$} $line -> window_period]} {
    crosstalk_fail "$windows gives no period"
}
flow_step "$label: windows $window_counts, period $window_period ns"

# Rewrite with factors of 1, which must give the grounded figures
crosstalk_read_rewritten [crosstalk_rewrite identity 1 1]
crosstalk_state identity "every coupling rewritten as ground capacitance with factor 1"

# Crosstalk from overlapping windows, the judged state
crosstalk_read_rewritten [crosstalk_rewrite windows 2 0]
crosstalk_state windows "couplings between overlapping windows doubled on late timing and removed on early timing"

# Every setup end that the windows leave negative, for the run records
set file [open $out/violators.tsv w]
puts $file "# slack ns\tstartpoint\tendpoint, setup with crosstalk windows"
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    puts $file "[crosstalk_ns [$path slack]]\t[get_full_name [get_property $path startpoint]]\t[get_full_name [get_property $path endpoint]]"
}
close $file
set crosstalk_stages [crosstalk_stage_delays]
set crosstalk_clocks [crosstalk_clock_arrivals]

# Back to the extraction with its couplings, for the aim's forecast
crosstalk_read_parasitics -keep_capacitive_coupling
crosstalk_aim 2
crosstalk_state aim "set_signoff_aim -coupling 2 with neutral factors, a forecast only"
set_signoff_aim -off

# Miller bound on the same extraction
crosstalk_read_parasitics -max -coupling_reduction_factor 2
crosstalk_read_parasitics -min -coupling_reduction_factor 0
crosstalk_state miller "every coupling doubled on late timing and removed on early timing"

# Write the net stages and clock arrivals beside the report
set file [open $out/nets.tsv w]
puts $file "# net\tdriver\tcell\tlate grounded\tlate crosstalk\tearly grounded\tearly crosstalk (ns)"
foreach stage $stages grounded $grounded_stages crossed $crosstalk_stages {
    lassign $stage net driver cell
    puts $file [join [list $net $driver $cell [lindex $grounded 0] [lindex $crossed 0] [lindex $grounded 1] [lindex $crossed 1]] \t]
}
close $file
set file [open $out/clocks.tsv w]
puts $file "# pin\tclocks\tcell\tearly grounded\tlate grounded\tearly crosstalk\tlate crosstalk (ns)"
set crossed_by_pin {}
foreach row $crosstalk_clocks {
    dict set crossed_by_pin [lindex $row 0] [lrange $row 3 4]
}
foreach row $grounded_clocks {
    set pin [lindex $row 0]
    if {![dict exists $crossed_by_pin $pin]} {
        crosstalk_fail "no crosstalk arrival at $pin"
    }
    puts $file [join [concat $row [dict get $crossed_by_pin $pin]] \t]
}
close $file

# Judge the session
# The rewritten files print capacitances to six digits, as the extraction
# does, so the identity state may differ from grounded by rounding alone.
set failures {}
foreach key {setup hold setup_tns hold_tns} {
    set difference [expr {abs([dict get $states identity $key] - [dict get $states grounded $key])}]
    if {$difference > 0.001} {
        lappend failures "identity $key [dict get $states identity $key] differs from grounded [dict get $states grounded $key] by over 1 ps"
    }
}
if {$view ne "case"} {
    foreach key {setup hold} {
        set value [dict get $states windows $key]
        if {$value < 0} {
            lappend failures "negative $key slack with crosstalk windows $value"
        }
    }
}

# Write the summary rows
set file [open $out/summary.txt w]
dict for {state figures} $states {
    dict with figures {
        puts $file [join [list state $view $corner $mode $state $setup $hold $setup_tns $hold_tns $setup_ends $hold_ends] " "]
        puts $file "path $view $corner $mode $state setup $setup [join $setup_path { -> }]"
        puts $file "path $view $corner $mode $state hold $hold [join $hold_path { -> }]"
        if {[info exists probe]} {
            puts $file "probe $view $corner $mode $state $::env(CROSSTALK_PROBE) [join $probe { }]"
        }
    }
}
puts $file "coupling $view $corner $mode $wire_total $coupled_total"
foreach failure $failures {
    puts $file "failure $view $corner $mode $failure"
}
puts $file "verdict $view $corner $mode [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $file

if {[llength $failures]} {
    crosstalk_fail [join $failures {; }]
}
flow_step "$label: PASS"
