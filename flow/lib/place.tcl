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

# Place each SRAM's read registers at their pins, where the level asks it
# Read data leaves an SRAM 5.45 ns after its clock at the slow corner, which
# leaves about 0.65 ns for wire and skew, and placement left the bank's read
# registers up to 370 um from their pins. Each register that a data output
# drives alone stands on the first free row outside the pin halo, centred
# on its pin, and holds there through timing-driven placement.
set read_registers {}
if {$::sram_read_at_pins} {
    set block [ord::get_db_block]
    set site [flow_um 0.48]
    set rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        dict set rows $row_y [$row getOrient]
    }
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            set loads [lmap load [$net getITerms] {expr {[$load getInst] eq $macro ? [continue] : $load}}]
            if {[llength $loads] != 1} {
                continue
            }
            set register [[lindex $loads 0] getInst]
            if {![[$register getMaster] isSequential]} {
                continue
            }
            lassign [$iterm getAvgXY] found pin_x pin_y
            set height [[$register getMaster] getHeight]
            if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
                set y [expr {[$box yMin] - [flow_um $::macro_halo] - $height}]
                set y [lindex [lsort -integer [lmap row_y [dict keys $rows] {expr {$row_y <= $y ? $row_y : [continue]}}]] end]
            } else {
                set y [expr {[$box yMax] + [flow_um $::macro_halo]}]
                set y [lindex [lsort -integer [lmap row_y [dict keys $rows] {expr {$row_y >= $y ? $row_y : [continue]}}]] 0]
            }
            set x [expr {round(($pin_x - [[$register getMaster] getWidth] / 2.0) / $site) * $site}]
            $register setOrient [dict get $rows $y]
            $register setLocation $x $y
            $register setPlacementStatus FIRM
            lappend read_registers $register
        }
    }
    flow_step "[llength $read_registers] SRAM read registers placed at their pins"
}

flow_step "scan chains"
scan_stitch $::scan_chains $::scan_blocks

# Give each region its own branch of every wide net
# Repair builds a net's buffer tree without seeing the macros, and
# the branches of scan_en that fed the median band came from under the
# lower SRAM row, round it (90 of the 99 nets over 300 um beyond their half
# perimeter at global route in run place-5). The loads of a net with over
# 200 loads that stand in one region are driven by a buffer of their own
# at their centre. Clock nets get their trees later. The nets and their
# branches are held through timing-driven placement, which would undo the
# branches, and are buffered by design repair after it.
set block [ord::get_db_block]
set branch_master [[ord::get_db] findMaster sg13g2_buf_4]
set branches 0
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= 200} {
        continue
    }
    set by_group {}
    set clock 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GATE A_CLK B_CLK}} {
            set clock 1
        }
        set group [[$iterm getInst] getGroup]
        if {[$iterm isInputSignal] && $group ne "NULL"} {
            dict lappend by_group [$group getName] $iterm
        }
    }
    if {$clock} {
        continue
    }
    foreach {name loads} $by_group {
        set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
        set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
        set buffer [odb::dbInst_create $block $branch_master branch_${branches}_[$net getName]]
        set branch [odb::dbNet_create $block branch_${branches}_[$net getName]]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $branch
        }
        $buffer setLocation [expr {round([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] [expr {round([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
        $buffer setPlacementStatus PLACED
        [$block findGroup $name] addInst $buffer
        $buffer setDoNotTouch 1
        $branch setDoNotTouch 1
        lappend held $buffer $branch
        incr branches
    }
    if {[dict size $by_group]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
flow_step "$branches region branches of wide nets"

flow_step "timing-driven global placement"
global_placement -timing_driven -routability_driven -density $::place_density -skip_initial_place
foreach register $read_registers {
    $register setPlacementStatus PLACED
}
foreach object $held {
    $object setDoNotTouch 0
}

# Bring back the buffers that timing-driven placement put out of a region
# Its new buffers join no group, so the placer keeps them out of the
# regions, under the SRAM rows, on nets whose other pins stand inside (33
# buffers in run place-5). Each buffer or inverter outside every region
# whose nets' other pins centre inside one moves to that centre, three
# times over for chains.
set block [ord::get_db_block]
set boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc inside_boxes {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}
set returned {}
foreach pass {1 2 3} {
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[inside_boxes $boxes [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lassign [$other getAvgXY] found x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {![llength $xs]} {
            continue
        }
        set x [expr {round([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
        set y [expr {round([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
        if {[inside_boxes $boxes $x $y]} {
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
            dict set returned [$inst getName] 1
        }
    }
}
flow_step "[dict size $returned] buffers brought back into the regions"

# Release the floorplan's regions
# They serve global placement alone. Later stages legalize cells where
# they stand, and would push repair and tree buffers out of a region.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}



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
