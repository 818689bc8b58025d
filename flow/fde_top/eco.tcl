# fde_top edits before routing

# Put a diode beside every bank input and every gate that a bank drives
# The banks' abstracts have no antenna areas, so the router cannot see a
# long wire that breaks the rule on a gate inside a bank or behind one.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fde_bank"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [flow_pin_centre $iterm] x y
            flow_place_diode $net $x $y
            incr count
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load ne $iterm && [$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                    lassign [flow_pin_centre $load] x y
                    flow_place_diode $net $x $y
                    incr count
                }
            }
        }
    }
}
flow_step "$count antenna diodes at the banks' pins and loads"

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
