# fde_bank edits before routing

# Put a diode beside every input pin
# The top's abstract of the bank has no antenna areas, so a long top wire to
# one of these pins can break the rule on the gate behind it unseen.
set count 0
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [flow_pin_centre $term] x y
    set x [expr {min(max($x, $::core_margin_x + 2.0), $::die_width - $::core_margin_x - 4.0)}]
    set y [expr {min(max($y, $::core_margin_y + 2.0), $::die_height - $::core_margin_y - 4.0)}]
    flow_place_diode $net $x $y
    incr count
}
flow_step "$count antenna diodes beside the input pins"

# Put a diode beside every SRAM input and every gate that an input port
# drives (flow/lib/antenna.tcl)
source flow/lib/antenna.tcl
flow_guard_antennas

# Buffer the scan enable to every flop
flow_repair_scan_enable
