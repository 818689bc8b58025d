# fde_top edits before routing

# Put a diode beside every bank and SRAM input, every gate that a bank
# drives and every gate that an input port drives (flow/lib/antenna.tcl)
source flow/lib/antenna.tcl
flow_guard_antennas

# Buffer the scan enable to every flop
flow_repair_scan_enable

# Route the port and bank pin nets at twice the least spacing
# The north ports and the banks' buses run side by side over 700 um and
# more, and their neighbours made up 70 to 87% of their capacitance (run
# crosstalk-1), which both delays them and couples glitches onto them.
create_ndr -name port_spread -spacing {Metal2:Metal5 *2 TopMetal1 *2}
set block [ord::get_db_block]
set spread 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    set boundary [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "fde_bank"} {
            set boundary 1
            break
        }
    }
    if {$boundary} {
        assign_ndr -ndr port_spread -net [$net getName]
        incr spread
    }
}
flow_step "$spread port and bank pin nets routed at twice the least spacing"
