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
