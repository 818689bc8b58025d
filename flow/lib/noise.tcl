# Switching windows and driver slews for the crosstalk check

set level $::env(NOISE_LEVEL)
set corner $::env(NOISE_CORNER)
set netlist $::env(NOISE_NETLIST)
set spef $::env(NOISE_SPEF)
set sdc $::env(NOISE_SDC)
set table $::env(NOISE_SLEWS)
set windows $::env(NOISE_WINDOWS)
set_thread_count $::env(NOISE_THREADS)

foreach path [list $netlist $spef $sdc] {
    if {![file readable $path]} {
        error "noise: missing input $path"
    }
}

# Read the cells and SRAMs of the corner
# The SRAMs have no fast view at -40 C, so the one at -55 C stands in.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memories [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $sram_views/lib/${master}_$memories.lib
}
if {$level eq "fde_top"} {
    read_liberty $::env(NOISE_BANK_LIB)
}

# Read the level with its parasitics
read_verilog $netlist
link_design $level
read_spef $spef
read_sdc $sdc

# Write the switching windows of the mode
# The constraints stay as given, so the nets that case analysis holds are
# quiet in this mode.
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] crosstalk_windows.tcl]
set counts [crosstalk_write_windows $windows]
puts "noise: $level $corner wrote the windows of [dict get $counts window] nets, [dict get $counts quiet] quiet and [dict get $counts always] always, to $windows"

# Lift the test controls for the slews
# Case analysis would leave the nets behind the test controls without a
# slew. The windows still decide which nets switch.
foreach port {test_mode scan_en} {
    unset_case_analysis [get_ports $port]
}

# Write the slew at the driver and the load count of every net
set channel [open $table w]
puts $channel "# Driver slews of $level at the $corner corner, in ns, and load counts, written by flow/lib/noise.tcl"
set count 0
foreach net [get_nets *] {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $drivers]} {
        set drivers [get_ports -quiet -of_objects $net -filter "direction==input"]
    }
    if {![llength $drivers]} {
        puts $channel "[get_full_name $net] - - - $loads"
        continue
    }
    set driver [lindex $drivers 0]
    puts $channel "[get_full_name $net] [get_full_name $driver] [get_property $driver slew_min_rise] [get_property $driver slew_min_fall] $loads"
    incr count
}
close $channel
puts "noise: $level $corner wrote the driver slews of $count nets to $table"
