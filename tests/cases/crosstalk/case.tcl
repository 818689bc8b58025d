# Crosstalk test layout

source flow/lib/common.tcl

set folder $::env(CROSSTALK_CASE)
source $folder/case_place.tcl

# Read the cells and the case
flow_step "read case"
read_lef $::platform/lef/sg13g2_tech.lef
read_lef $::platform/lef/sg13g2_stdcell.lef
read_liberty $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $folder/case.v
link_design xtalk_case
read_sdc $folder/case.sdc
source $::platform/setRC.tcl

# Lay out a strip long enough for the two runs
set row 3.78
set width [expr {ceil(($case_length + 120.0) / 0.48) * 0.48}]
set height [expr {40 * $row}]
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 9.6 $row [expr {$width - 9.6}] [expr {$height - $row}]] -site CoreSite
flow_make_tracks

# Place each launch flop at the west end and each capture flop at the east end
proc case_place {name x row_index} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setLocation [flow_um [expr {floor($x / 0.48) * 0.48}]] [flow_um [expr {($row_index + 1) * 3.78}]]
    $inst setPlacementStatus PLACED
}
foreach {side row_index offset} [list victim $victim_row 0.0 aggressor $aggressor_row $aggressor_offset] {
    set west [expr {20.0 + $offset}]
    set east [expr {$west + $case_length}]
    case_place ${side}_launch_tie $west [expr {$row_index - 1}]
    case_place ${side}_launch $west [expr {$row_index + 1}]
    case_place ${side}_toggle [expr {$west + 20.0}] [expr {$row_index + 1}]
    case_place ${side}_driver [expr {$west + 20.0}] $row_index
    case_place ${side}_receiver $east $row_index
    case_place ${side}_capture [expr {$east + 20.0}] [expr {$row_index + 1}]
    case_place ${side}_capture_tie [expr {$east + 20.0}] [expr {$row_index - 1}]
}
detailed_placement
check_placement

# Put each clock port beside its flop
foreach {port row_index} [list clk_west $victim_row clk_east $victim_row \
    aggressor_clk_west [expr {$aggressor_row + 2}] aggressor_clk_east [expr {$aggressor_row + 2}]] {
    set x [expr {[string match *west $port] ? 0.3 : $width - 0.3}]
    place_pin -pin_name $port -layer Metal3 -location [list $x [expr {($row_index + 2.5) * $row}]] -pin_size {0.6 0.6}
}

# Route on the lower layers, where the two runs lie side by side
set_routing_layers -signal Metal2-Metal3
global_route
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal3 -verbose 0

# Extract as the final stage does
flow_set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::extraction_rules
write_spef $folder/case.spef
write_def $folder/case.def
flow_step "wrote $folder/case.spef"
