# Synthesis of one level by unit

lassign $argv top out threads
set sources [lrange $argv 3 end]
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $threads
puts "synth: $top by unit on $threads threads into $out"

# Read the libraries as the flow's synthesis does
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef -library $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep every module where it stands
# Each place is built with the times of the whole design, so the units' cells
# stay close to those of the flat build.
set_keep_hierarchy -all -in_place

if {$top eq "fde_top"} {
    read_rtl -top $top -include rtl/bank -blackbox fde_bank {*}$sources
} else {
    read_rtl -top $top -include rtl/bank {*}$sources
}
link_design $top
read_sdc -read_dir /opt/signoff constraints/$top.func.sdc
synthesize -effort medium

# Write the netlist and the cells of each module
write_netlist $out/units.v
report_results > $out/units_results.rpt
report_cell_usage > $out/units_cells.rpt
puts "synth: $top by unit done"
