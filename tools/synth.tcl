# Synthesis of one level

lassign $argv top out threads
set sources [lrange $argv 3 end]
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $threads
puts "synth: $top on $threads threads into $out"

# Read the slow corner, standard cells first for the time unit
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef -library $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Keep scan flops, latches and the gate cells out of mapping
# Scan flops are swapped in after the floorplan, and the RTL instantiates the
# clock gates and muxes that it needs.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Keep every register of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
# The top takes the bank as a black box, which is hardened on its own.
if {$top eq "fde_top"} {
    read_rtl -top $top -include rtl/bank -blackbox fde_bank {*}$sources
} else {
    read_rtl -top $top -include rtl/bank {*}$sources
}
link_design $top

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/$top.func.sdc

# Build
synthesize -effort medium
write_netlist $out/synth.v

# Report
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
report_checks -path_count 20 > $out/synth_timing.rpt
puts "synth: $top done"
