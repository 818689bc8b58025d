# Cell positions of a level by unit, for scripts/unit_map.py

source flow/lib/common.tcl
source flow/lib/units.tcl
flow_read_lefs
read_db $::env(UNIT_MAP_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set unit [flow_units]
set channel [open $::env(UNIT_MAP_OUT) w]
set die [$block getDieArea]
puts $channel "die\t[expr {[$die xMax] / $units}]\t[expr {[$die yMax] / $units}]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set kind cell
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {![dict exists $unit [$inst getName]]} {
        set kind other
    }
    set owner [expr {[dict exists $unit [$inst getName]] ? [dict get $unit [$inst getName]] : "-"}]
    puts $channel "$kind\t$owner\t[expr {[$box xMin] / $units}]\t[expr {[$box yMin] / $units}]\t[expr {[$box xMax] / $units}]\t[expr {[$box yMax] / $units}]"
}
close $channel
flow_step "unit map: [dict size $unit] cells written to $::env(UNIT_MAP_OUT)"
