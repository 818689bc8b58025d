# Flow procedures

set ::level $::env(FLOW_LEVEL)
set ::out $::env(FLOW_OUT)
set ::platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set ::sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set_thread_count $::env(FLOW_THREADS)

proc flow_step {text} {
    puts "flow: $::level: $text"
}

# Technology, cells, SRAMs and, at the top, the placed bank
proc flow_read_lefs {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach master $::sram_masters {
        read_lef $::sram_views/lef/$master.lef
    }
    if {$::level eq "fde_top"} {
        read_lef $::env(FLOW_BANK_LEF)
    }
}

proc flow_read_views {} {
    flow_read_lefs
    flow_read_liberty slow
}

# One corner's Liberty: slow for the flow, each in turn for the bank's views
proc flow_read_liberty {corner} {
    set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set memories [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    set files [list $::platform/lib/sg13g2_stdcell_$cells.lib]
    foreach master $::sram_masters {
        lappend files $::sram_views/lib/${master}_$memories.lib
    }
    if {$::level eq "fde_top"} {
        lappend files $::env(FLOW_BANK_LIB)
    }
    foreach file $files {
        read_liberty $file
    }
    set ::flow_libraries($corner) $files
}

# Slow and fast corners in one session, so that hold repair sees the fast one
proc flow_read_corners {} {
    define_corners slow fast
    set ::flow_corners {slow fast}
    foreach corner {slow fast} {
        set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
        set memories [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
        set files [list $::platform/lib/sg13g2_stdcell_$cells.lib]
        foreach master $::sram_masters {
            lappend files $::sram_views/lib/${master}_$memories.lib
        }
        if {$::level eq "fde_top"} {
            lappend files [string map [list _slow.lib _$corner.lib] $::env(FLOW_BANK_LIB)]
        }
        foreach file $files {
            read_liberty -corner $corner $file
        }
        set ::flow_libraries($corner) $files
    }
}

proc flow_read_constraints {} {
    read_sdc -mode func $::env(FLOW_SDC)
    source $::platform/setRC.tcl
    set ::flow_modes func
}

# Shift mode beside the functional one, at both corners
# Repair then pads the scan and reset paths of shift mode for hold, which the
# functional constraints hold off by case analysis.
proc flow_read_shift_constraints {} {
    if {"shift" in $::flow_modes} {
        read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
        return
    }
    set_mode shift
    foreach corner $::flow_corners {
        define_scene shift_$corner -mode shift -liberty $::flow_libraries($corner)
    }
    read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
    set_mode func
    set ::flow_modes {func shift}
}

# Read both modes' constraints again, so that port budgets count from the tree
proc flow_reread_constraints {} {
    read_sdc -mode func $::env(FLOW_SDC)
    if {"shift" in $::flow_modes} {
        read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
    }
}

proc flow_propagate_clocks {} {
    foreach mode $::flow_modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# Every metal on the cells' grid, 0.48 um across and 0.42 um up
proc flow_make_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# The one macro whose name matches a regular expression
proc flow_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp -- $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "flow: $pattern matches [llength $found] macros, not one"
    }
    return [lindex $found 0]
}

proc flow_um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Macros go on the 0.48 um column and 3.78 um row grid
proc flow_place_macro {inst x y orient} {
    set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
    set y [expr {floor($y / 3.78 + 1e-6) * 3.78}]
    $inst setOrient $orient
    $inst setLocation [flow_um $x] [flow_um $y]
    $inst setPlacementStatus FIRM
    flow_step "[$inst getName] at [format {%.2f %.2f} $x $y] $orient"
}

# Keep cells out of a strip of the given depth beside every edge of a macro
# that holds signal pins, over the pins' span and the depth either side.
# The rest of the macro's edges take only the side halo of cut_rows.
proc flow_block_pin_edges {inst depth} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set reach [flow_um $depth]
    set near [flow_um 1.0]
    set box [$inst getBBox]
    set spans {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        foreach {edge inside low high} [list \
            south [expr {[$pin yMin] - [$box yMin] < $near}] [$pin xMin] [$pin xMax] \
            north [expr {[$box yMax] - [$pin yMax] < $near}] [$pin xMin] [$pin xMax] \
            west [expr {[$pin xMin] - [$box xMin] < $near}] [$pin yMin] [$pin yMax] \
            east [expr {[$box xMax] - [$pin xMax] < $near}] [$pin yMin] [$pin yMax]] {
            if {!$inside} {
                continue
            }
            if {[dict exists $spans $edge]} {
                lassign [dict get $spans $edge] first last
                set low [expr {min($low, $first)}]
                set high [expr {max($high, $last)}]
            }
            dict set spans $edge [list $low $high]
        }
    }
    # End each strip on a row or site boundary, so that no sliver of a row
    # is left that no cell fits in
    set row [flow_um 3.78]
    set site [flow_um 0.48]
    dict for {edge span} $spans {
        lassign $span low high
        set low [expr {$low - $reach}]
        set high [expr {$high + $reach}]
        switch $edge {
            south { odb::dbBlockage_create $block $low [expr {int(floor(double([$box yMin] - $reach) / $row)) * $row}] $high [$box yMin] }
            north { odb::dbBlockage_create $block $low [$box yMax] $high [expr {int(ceil(double([$box yMax] + $reach) / $row)) * $row}] }
            west { odb::dbBlockage_create $block [expr {int(floor(double([$box xMin] - $reach) / $site)) * $site}] $low [$box xMin] $high }
            east { odb::dbBlockage_create $block [$box xMax] $low [expr {int(ceil(double([$box xMax] + $reach) / $site)) * $site}] $high }
        }
        flow_step "[$inst getName]: pins on the $edge edge, [format %.1f [expr {double($high - $low) / $unit}]] um kept clear to [format %.1f $depth] um"
    }
    return [dict size $spans]
}

proc flow_macro_size {inst} {
    set master [$inst getMaster]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}]
}

proc flow_ports {pattern} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$term getName]]} {
            lappend found [$term getName]
        }
    }
    return [lsort -dictionary $found]
}

proc flow_write_stage {name} {
    write_db $::out/$name.odb
    write_def $::out/$name.def
    flow_step "wrote $name"
}

# Extraction as sign-off does it: the kit's rules, the kit's via
# resistances, and one extraction whose capacitance is scaled by 1.12 at the
# slow corner and by 0.88 at the fast one (maximum and minimum RC)
set ::extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set ::via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set ::corner_capacitance {slow 1.12 typ 1 fast 0.88}

proc flow_set_via_resistance {} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} $::via_resistance {
        set cut [$tech findLayer $layer]
        if {$cut eq "NULL"} {
            error "flow: no layer $layer in the technology"
        }
        $cut setResistance $ohms
    }
}

# Write the nominal SPEF and one copy a corner, whose only change is the
# capacitance unit, then time each loaded corner on its own copy
proc flow_corner_parasitics {base} {
    flow_set_via_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $base.spef
    set handle [open $base.spef]
    set text [read $handle]
    close $handle
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        error "flow: $base.spef has no capacitance unit of 1 PF"
    }
    dict for {corner scale} $::corner_capacitance {
        set handle [open ${base}_$corner.spef w]
        puts -nonewline $handle [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $handle
    }
    flow_read_corner_parasitics $base
}

# Give every scene of a corner, functional and shift, that corner's copy
proc flow_read_corner_parasitics {base} {
    foreach corner $::flow_corners {
        read_spef -corner $corner ${base}_$corner.spef
        if {[info exists ::flow_modes] && "shift" in $::flow_modes} {
            read_spef -corner shift_$corner ${base}_$corner.spef
        }
    }
}

proc flow_report_timing {name} {
    set file $::out/reports/$name.timing.rpt
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -format full_clock_expanded > $file
    report_checks -path_delay min -group_path_count 5 >> $file
    report_tns >> $file
    report_wns >> $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_design_area >> $file
    set hold [format %.3f [worst_slack -min]]
    if {[info exists ::flow_corners]} {
        set hold "[format %.3f [worst_slack -min -scene slow]] slow [format %.3f [worst_slack -min -scene fast]] fast"
    }
    set line "$name setup wns [format %.3f [worst_slack -max]] tns [format %.3f [total_negative_slack -max]] hold $hold"
    if {[info exists ::flow_modes] && "shift" in $::flow_modes} {
        append line ", shift setup [format %.3f [worst_slack -max -scene shift_slow]] hold [format %.3f [worst_slack -min -scene shift_slow]] slow [format %.3f [worst_slack -min -scene shift_fast]] fast"
    }
    flow_step $line
}

# Clock lead of each SRAM on its worst read path, and that path's slack
proc flow_report_sram_clocks {} {
    foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
        set name [get_full_name $macro]
        set ends [find_timing_paths -from [get_pins $name/A_CLK] -path_delay max -group_path_count 1]
        foreach end $ends {
            set lead [expr {-[$end clk_skew] * 1e9}]
            set slack [expr {[$end slack] * 1e9}]
            flow_step "$name read clock [format %.3f $lead] ns early, slack [format %.3f $slack] ns at [get_full_name [$end pin]]"
        }
    }
}

# Lead of a macro's read clock over the register that takes its worst read
proc flow_sram_lead {name} {
    set end [lindex [find_timing_paths -from [get_pins $name/A_CLK] -path_delay max -group_path_count 1] 0]
    expr {-[$end clk_skew] * 1e9}
}

# Give each SRAM a clock buffer of its own beside its clock pins, and move
# the buffer's input up the tree, one level at a time, until the timer sees
# the macro lead the registers that take its read data by the given time.
# The macro then gets a sharp edge from a short wire, however far up the
# tree its buffer is fed, and no tree net drives over eight pins.
proc flow_early_sram_clocks {lead} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
        set name [get_full_name $macro]
        set inst [$block findInst $name]
        set clock_pin [$inst findITerm A_CLK]
        set net [$clock_pin getNet]
        set label [regsub -all {[^A-Za-z0-9_]} $name _]

        # Insert the buffer just outside the edge that holds the clock pin
        set buffer [odb::dbInst_create $block $master sram_clock_$label]
        set local [odb::dbNet_create $block sram_clock_${label}_net]
        $local setSigType CLOCK
        foreach pin {A_CLK B_CLK} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                $iterm disconnect
                $iterm connect $local
            }
        }
        [$buffer findITerm X] connect $local
        [$buffer findITerm A] connect $net
        lassign [flow_pin_centre $clock_pin] x y
        set box [$inst getBBox]
        set unit [$block getDbUnitsPerMicron]
        if {$y * $unit - [$box yMin] < [$box yMax] - $y * $unit} {
            set y [expr {[$box yMin] / double($unit) - 6.0}]
        } else {
            set y [expr {[$box yMax] / double($unit) + 6.0}]
        }
        $buffer setLocation [flow_um $x] [flow_um $y]
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        set measured [flow_sram_lead $name]

        # Climb while the lead is short or the feeding net is full
        while {$measured < $lead || [llength [$net getITerms]] > 9} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $net
            estimate_parasitics -placement
            set measured [flow_sram_lead $name]
        }
        set_dont_touch [get_cells [$buffer getName]]
        flow_step "$name clocked through [$buffer getName] from [$net getName], [format %.3f $measured] ns early"
    }

    # Remove the tree buffers that the climbs left without a load
    flow_remove_unloaded_clock_buffers
}

# Remove clock tree buffers that drive no pin, and then those that only fed
# them
proc flow_remove_unloaded_clock_buffers {} {
    set block [ord::get_db_block]
    set removed 1
    set count 0
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr count
            set removed 1
        }
    }
    flow_step "removed $count clock buffers without a load"
}

# Antenna diode on a net, placed near a point in microns
proc flow_place_diode {net x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set name "antenna_[$net getName]_[llength [$net getITerms]]"
    set diode [odb::dbInst_create $block $master [regsub -all {[^A-Za-z0-9_]} $name _]]
    [$diode findITerm A] connect $net
    $diode setLocation [flow_um $x] [flow_um $y]
    $diode setPlacementStatus PLACED
    return $diode
}

# Centre of an instance pin or a port, in microns
proc flow_pin_centre {object} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

# Delay the root of a fast tree with buffers until its registers' mean clock
# arrival at the slow corner is within 0.1 ns of another clock's
proc flow_balance_clock {net_name clock reference} {
    set block [ord::get_db_block]
    set gap [expr {[mean_clock_arrival $reference slow] - [mean_clock_arrival $clock slow]}]
    set count 0
    while {$gap > 0.1 && $count < 24} {
        set net [get_nets $net_name]
        insert_buffer -net $net -buffer_cell sg13g2_buf_1 -buffer_name ${clock}_delay -net_name ${clock}_delayed
        estimate_parasitics -placement
        set gap [expr {[mean_clock_arrival $reference slow] - [mean_clock_arrival $clock slow]}]
        incr count
    }
    flow_step "$clock delayed by $count buffers, [format %.3f $gap] ns behind $reference"
}

# Repair the scan enable net with its case analysis lifted
# The functional constraints hold scan_en low, and repairs leave a constant
# net alone, so its far flops see slow edges.
# Buffer the scan enable to every flop
# Each mode holds scan_en by case analysis, and repair sees no slew on a
# constant net, so the case analysis is lifted in every mode meanwhile. The
# margins cover the routed wires, which no later repair sees on this net:
# without them one net of the bank's tree came to 0.41 pF against 0.30.
proc flow_repair_scan_enable {} {
    foreach mode $::flow_modes {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    repair_design -slew_margin 25 -cap_margin 25
    foreach mode $::flow_modes {
        set_mode $mode
        set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
    }
    set_mode func
}

# Whether a point in microns lies on free core, off every hard blockage and
# 10 um clear of every macro
proc flow_point_free {x y} {
    set block [ord::get_db_block]
    if {![info exists ::flow_blocked]} {
        set ::flow_blocked {}
        foreach blockage [$block getBlockages] {
            if {![$blockage isSoft]} {
                set box [$blockage getBBox]
                lappend ::flow_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set halo [flow_um 10.0]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend ::flow_blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
            }
        }
    }
    set px [flow_um $x]
    set py [flow_um $y]
    foreach box $::flow_blocked {
        lassign $box x_min y_min x_max y_max
        if {$px >= $x_min && $px <= $x_max && $py >= $y_min && $py <= $y_max} {
            return 0
        }
    }
    set core [$block getCoreArea]
    expr {$px > [$core xMin] && $px < [$core xMax] && $py > [$core yMin] && $py < [$core yMax]}
}

# Drive a clock port to each clock mux input that it reaches along a line of
# strong buffers, in place of the placer's data buffers, which left the test
# clock with 2.8 ns and a 0.9 ns slew ahead of the core mux. The line runs
# down from the port, then across, with a buffer every spacing microns on free
# core.
proc flow_clock_port_lines {port spacing} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_8]

    # Remove the buffers between the port and the muxes
    set buffers {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
                lappend buffers [$inst getName]
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    if {[llength $buffers] > 0} {
        remove_buffers {*}$buffers
    }

    # Lay a line to each load
    set net [[$block findBTerm $port] getNet]
    lassign [flow_pin_centre [$block findBTerm $port]] x0 y0
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        lassign [flow_pin_centre $iterm] x1 y1
        set down [expr {abs($y1 - $y0)}]
        set length [expr {$down + abs($x1 - $x0)}]
        set label "[regsub -all {[^A-Za-z0-9_]} [[$iterm getInst] getName] _]_[[$iterm getMTerm] getName]"
        set source $net
        set count 0
        for {set distance $spacing} {$distance < $length - $spacing / 4.0} {set distance [expr {$distance + $spacing / 4.0}]} {
            if {$distance <= $down} {
                set x $x0
                set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $distance}]
            } else {
                set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $down)}]
                set y $y1
            }
            if {![flow_point_free $x $y]} {
                continue
            }
            set buffer [odb::dbInst_create $block $master ${port}_line_${label}_$count]
            set output [odb::dbNet_create $block ${port}_line_${label}_${count}_net]
            [$buffer findITerm A] connect $source
            [$buffer findITerm X] connect $output
            $buffer setLocation [flow_um $x] [flow_um $y]
            $buffer setPlacementStatus PLACED
            set_dont_touch [get_cells [$buffer getName]]
            set source $output
            incr count
            set distance [expr {$distance + $spacing * 0.75}]
        }
        $iterm disconnect
        $iterm connect $source
        flow_step "$port drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName] through $count buffers over [format %.0f $length] um"
    }
}
