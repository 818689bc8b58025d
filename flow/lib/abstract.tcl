# Views of the placed bank for the top

source flow/lib/common.tcl

# Write each corner's timing view in a session of its own, or the fast view
# takes the slow corner's clock-to-output.
set corner $::env(FLOW_CORNER)
flow_step "read placement for the $corner corner"
flow_read_lefs
flow_read_liberty $corner
read_db $::out/3_place.odb
read_sdc $::env(FLOW_SDC)
source $::platform/setRC.tcl
estimate_parasitics -placement

flow_step "write views"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::out/$::level.lef
}
write_timing_model -library_name ${::level}_$corner $::out/${::level}_$corner.lib
