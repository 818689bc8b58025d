# Clock tree stage

source flow/lib/common.tcl
source flow/$::level/setup.tcl

flow_step "read placement"
flow_read_lefs
flow_read_corners
read_db $::out/3_place.odb
flow_read_constraints
set_dont_use $::dont_use
set_routing_layers -signal $::min_layer-$::max_layer

flow_step "clock trees"
source flow/$::level/clock.tcl

# Read the constraints again, so port budgets count from the built tree,
# and add shift mode, whose scan_clk reaches the same trees through the muxes
set ::clock_tree_built 1
flow_reread_constraints
flow_read_shift_constraints
flow_propagate_clocks
estimate_parasitics -placement
file mkdir $::out/reports
report_clock_skew > $::out/reports/4_cts.skew.rpt
flow_report_sram_clocks
flow_report_timing 4_cts_tree

# Route the clock trunks at three times the least spacing
# Unruled clock nets read about half of their capacitance as coupling to
# neighbours, ruled ones 15 to 35% (run crosstalk-1). Every net of the trees
# above the registers and SRAMs, and every leaf net whose pins spread over
# 150 um, takes the rule. The tree builder's own rule is left off.
create_ndr -name clock_trunk -spacing {Metal2:Metal5 *3 TopMetal1 *2}
set block [ord::get_db_block]
set ruled 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {[$master isBlock] || ![regexp {^sg13g2_(buf|inv|slgcp|mux2|dlygate|antennanp)} [$master getName]]} {
                set leaf 1
            }
        }
    }
    set spread 0.0
    if {[llength $xs] > 1} {
        set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    }
    if {!$leaf || $spread > 150.0} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr ruled
    }
}
flow_step "$ruled clock nets routed at three times the least spacing"

flow_step "repair setup"
repair_timing -setup -skip_pin_swap
detailed_placement
estimate_parasitics -placement
flow_report_timing 4_cts_setup

flow_step "repair hold at both corners in both modes"
repair_timing -hold -skip_pin_swap -hold_margin $::hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
flow_report_sram_clocks
flow_report_timing 4_cts
flow_write_stage 4_cts
