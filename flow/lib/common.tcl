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
    read_liberty $::platform/lib/sg13g2_stdcell_$cells.lib
    foreach master $::sram_masters {
        read_liberty $::sram_views/lib/${master}_$memories.lib
    }
    if {$::level eq "fde_top"} {
        read_liberty $::env(FLOW_BANK_LIB)
    }
}

proc flow_read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::platform/setRC.tcl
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

proc flow_report_timing {name} {
    set file $::out/reports/$name.timing.rpt
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -format full_clock_expanded > $file
    report_checks -path_delay min -group_path_count 5 >> $file
    report_tns >> $file
    report_wns >> $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_design_area >> $file
    flow_step "$name setup wns [format %.3f [worst_slack -max]] tns [format %.3f [total_negative_slack -max]] hold [format %.3f [worst_slack -min]]"
}
