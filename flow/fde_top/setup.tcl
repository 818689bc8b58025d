# fde_top settings

# Floorplan
# The outline is derived in the floorplan document. The die is 1.4 times as
# wide as it is high, and the bank rows meet the die edges with only the core
# margin between.
set ::die_width 3286.56
set ::die_height 2347.38
set ::core_margin_x 4.80
set ::core_margin_y 3.78
set ::bank_channel 39.84
set ::bank_halo 2.0
set ::macro_halo 8.0
set ::macro_side_halo 2.0
set ::crossbar_width 302.4
set ::utilization_target 62.0

# Placement
# Latches are barred, delay cells are not: hold repair in shift mode pads the
# scan and reset inputs by about the tree's 5 ns of insertion delay, which
# took 1,684 buffers and still missed when only buffers were allowed.
set ::dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_sdf*}
set ::place_density 0.70
set ::place_padding 0
set ::place_repair_timing 1

# Read registers of the SRAMs left to placement
set ::sram_read_at_pins 0
set ::scan_chains 8
set ::scan_blocks {{u_bank0 0} {u_bank0 1} {u_bank1 0} {u_bank1 1} {u_bank2 0} {u_bank2 1} {u_bank3 0} {u_bank3 1}}

# Leave the clock gates free in the tree
# Here the tree builder moves them by under 90 um, and held gates took the
# tree from 573 to 964 buffers.
set ::hold_clock_gates 0

# Clock tree
# The plain flops of the delay lines have about 60 ps less hold margin at D
# than scan flops, and a 0.1 ns margin here padded nearly every one of them.
# The routed stages repair hold again on extracted wires, SRAM inputs too.
set ::hold_margin 0.05

# Routing
# TopMetal2 carries power only.
set ::min_layer Metal2
set ::max_layer TopMetal1

# Hold margin of the repair on extracted wires
set ::route_hold_margin 0.05

# Global route must leave setup within this slack before detailed routing
set ::route_min_slack -0.6

# Routed ECO
# The repair rounds extract nominal capacitance, which the final stage and
# sign-off scale by 1.12 at the slow corner. The margin covers that scale:
# the worst slack at nominal read 0.334 ns above the worst slack scaled, on
# the overlap-add's read address, whose weak gates drive 70 to 80 fF, plus
# 0.03 ns.
set ::eco_rounds 3
set ::eco_setup_margin 0.36

# Crosstalk repair
# Each round times the extracted wires with switching neighbours and repairs
# setup and hold against them. Hold aims a little above zero, since the
# next extraction moves the early edges of rerouted nets.
set ::crosstalk_rounds 2

# The top's nets stay at the least spacing after routing, since spreading the
# 440 nets over 40 fF of coupling gained 0.14 ns of setup with crosstalk in
# place of the 0.49 ns that the repair alone gained, and cost 0.27 ns of
# grounded setup.
set ::crosstalk_spread_ff 0
set ::crosstalk_setup_margin 0.03
# Setup may be repaired against crosstalk with buffers as well as sizes:
# the top's ends lie behind long nets of the spine and the ports, where a
# buffer shortens the wire that a driver charges, and the repair keeps a
# step of buffers only where it pays (in run crosstalk-4 the first round
# tried 3,841 and took them back for a gain of 0.047 ns).
set ::crosstalk_buffers 1
set ::crosstalk_hold_margin 0.02

# Fill, without decap cells, which break Metal1 spacing
set ::fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
