# Placement stage

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$::level/setup.tcl

flow_step "read floorplan"
flow_read_views
read_db $::out/2_floorplan.odb
flow_read_constraints
set_dont_use $::dont_use
set_routing_layers -signal $::min_layer-$::max_layer
set_placement_padding -global -left $::place_padding -right $::place_padding

flow_step "first global placement"
remove_buffers
global_placement -density $::place_density -skip_io

flow_step "scan chains"
scan_stitch $::scan_chains $::scan_blocks

flow_step "timing-driven global placement"
global_placement -timing_driven -routability_driven -density $::place_density -skip_initial_place

flow_step "clock gates to their registers"

# Move each clock gate to the centre of the pins that it clocks
# Placement left gates up to 390 um from their registers, so the trees
# behind them ran long. A gate that clocks other gates moves after them.
set ::gate_depths {}
proc gate_sinks {gate} {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    lmap iterm [$net getITerms] {
        if {[$iterm getInst] eq $gate} { continue } else { set iterm }
    }
}
proc gate_depth {gate} {
    if {[dict exists $::gate_depths [$gate getName]]} {
        return [dict get $::gate_depths [$gate getName]]
    }
    set depth 0
    foreach iterm [gate_sinks $gate] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            set depth [expr {max($depth, [gate_depth $inst] + 1)}]
        }
    }
    dict set ::gate_depths [$gate getName] $depth
    return $depth
}
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [llength [gate_sinks $inst]]} {
        lappend gates [list [gate_depth $inst] $inst]
    }
}
set farthest 0.0
foreach item [lsort -integer -index 0 $gates] {
    set gate [lindex $item 1]
    set sum_x 0.0
    set sum_y 0.0
    set sinks [gate_sinks $gate]
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set master [$gate getMaster]
    set x [expr {round($sum_x / [llength $sinks] - [$master getWidth] / 2.0)}]
    set y [expr {round($sum_y / [llength $sinks] - [$master getHeight] / 2.0)}]
    lassign [$gate getLocation] old_x old_y
    set move [expr {(abs($x - $old_x) + abs($y - $old_y)) / double([$block getDbUnitsPerMicron])}]
    set farthest [expr {max($farthest, $move)}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}
flow_step "[llength $gates] clock gates moved to their registers, the farthest by [format %.1f $farthest] um"

flow_step "repair design"

# Take the buffers and inverters off the tie nets
# Timing-driven placement buffers a shared tie net for fanout (1,112 buffers
# at the top, 761 buffers and 398 inverters in the bank). The timer sees no
# slew on a constant, but sign-off does, and SRAM mask pins behind eight
# buffers came to 0.93 ns against 0.60. Each load moves to a tie of the
# constant that it saw.
set block [ord::get_db_block]
set removed 0
set tie_names [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} { $inst getName } else { continue }
}]
foreach name $tie_names {
    set tie [$block findInst $name]
    set master [[$tie getMaster] getName]
    set source [lindex [lmap iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { $iterm getNet } else { continue }
    }] 0]
    if {$source eq "" || $source eq "NULL"} {
        continue
    }
    set value [expr {$master eq "sg13g2_tiehi"}]
    set pending [list [list $source $value]]
    set cells {}
    set nets {}
    set loads {}
    set ports 0
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net constant
        set pending [lrange $pending 1 end]
        lappend nets $net
        incr ports [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $kind]} {
                lappend cells $inst
                lappend pending [list [[$inst findITerm X] getNet] $constant]
            } elseif {[string match sg13g2_inv_* $kind]} {
                lappend cells $inst
                lappend pending [list [[$inst findITerm Y] getNet] [expr {!$constant}]]
            } else {
                lappend loads [list $iterm $constant]
            }
        }
    }
    if {[llength $cells] == 0 || $ports > 0} {
        continue
    }

    # Rewire the loads to one tie of each constant, then drop the tree
    set ties {}
    foreach constant {0 1} {
        set kind [expr {$constant ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $kind] "[$tie getName]_$constant"]
        set net [odb::dbNet_create $block "[$tie getName]_${constant}_net"]
        [$cell findITerm [expr {$constant ? "L_HI" : "L_LO"}]] connect $net
        $cell setLocation {*}[$tie getLocation]
        $cell setPlacementStatus PLACED
        dict set ties $constant $net
    }
    foreach load $loads {
        lassign $load iterm constant
        $iterm disconnect
        $iterm connect [dict get $ties $constant]
    }
    foreach cell $cells {
        odb::dbInst_destroy $cell
    }
    odb::dbInst_destroy $tie
    foreach net $nets {
        odb::dbNet_destroy $net
    }
    incr removed [llength $cells]
}

# Remove the ties that drive nothing
foreach tie [$block getInsts] {
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
        continue
    }
    set net [lindex [lmap iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { $iterm getNet } else { continue } }] 0]
    if {$net ne "" && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
flow_step "$removed buffers and inverters taken off the tie nets"

# Give every tie load its own tie cell
# Buffering one shared tie net for fanout built chains of inverters, and
# loads at odd depths took the inverted constant.
repair_tie_fanout sg13g2_tielo/L_LO -separation 1
repair_tie_fanout sg13g2_tiehi/L_HI -separation 1

# Share ties between the reset pins of nearby registers
# One tie for each register without a reset took over 4% of the bank's
# placeable area. Up to eight register pins within a 20 um square share one
# tie, scan and plain flops alike, while SRAM and other pins keep their own.
set shared {}
set merged 0
foreach tie [$block getInsts] {
    set kind [[$tie getMaster] getName]
    if {$kind ni {sg13g2_tiehi sg13g2_tielo}} {
        continue
    }
    set net [[$tie findITerm [expr {$kind eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
        continue
    }
    set load [lindex $loads 0]
    if {![string match sg13g2_sdf* [[[$load getInst] getMaster] getName]] && ![string match sg13g2_dfrbp* [[[$load getInst] getMaster] getName]]} {
        continue
    }
    lassign [$tie getLocation] x y
    set key [list $kind [expr {$x / [flow_um 20.0]}] [expr {$y / [flow_um 20.0]}]]
    if {[dict exists $shared $key] && [llength [[dict get $shared $key] getITerms]] < 9} {
        $load disconnect
        $load connect [dict get $shared $key]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr merged
    } else {
        dict set shared $key $net
    }
}
flow_step "$merged ties merged into their neighbours"
foreach tie [get_cells -filter "ref_name =~ sg13g2_tie*" *] {
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $tie -filter "direction == output"]]
}

# Drive every port from a buffer, as the electrical checks ask
buffer_ports

estimate_parasitics -placement
repair_design
detailed_placement
file mkdir $::out/reports
flow_report_timing 3_place_design

if {$::place_repair_timing} {
    flow_step "repair setup"
    repair_timing -setup -skip_pin_swap
    detailed_placement
}

# Hold the clock gates where they stand, where the level asks it
if {$::hold_clock_gates} {
    foreach item $gates {
        [lindex $item 1] setPlacementStatus FIRM
    }
}

flow_step "check"
check_placement -verbose
estimate_parasitics -placement
flow_report_timing 3_place
report_design_area
flow_write_stage 3_place

# Time shift mode on the placed cells, with ideal clocks as in func
set_mode shift
define_scene shift_slow -mode shift -liberty $::flow_libraries(slow)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
set_mode func
estimate_parasitics -placement
flow_step "3_place shift setup wns [format %.3f [worst_slack -max -scene shift_slow]] tns [format %.3f [total_negative_slack -max -scene shift_slow]] hold [format %.3f [worst_slack -min -scene shift_slow]]"
