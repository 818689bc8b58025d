# fde_bank settings

# Floorplan
# The outline is derived in the floorplan document. The width is a multiple
# of the 0.48 um column and the height of the 3.78 um row, so the mirrored
# copies keep their pins on the top's tracks.
set ::die_width 1618.56
set ::die_height 869.40
set ::core_margin_x 4.80
set ::core_margin_y 3.78
set ::macro_halo 8.0
set ::macro_side_halo 2.0
set ::utilization_target 62.0
set ::pin_corner_reach 150.0

# Fill of the median band at the floorplan (flow/fde_bank/floorplan.tcl)
# The band's rows are its units' measured area at this fill, and the port
# band takes the rest. With the median's pipeline registers of release 1.5 a
# band at 60% put the port band at 85.8%, and the inverse transform's
# operand paths missed by 1.07 ns with crosstalk in the routed repair; at
# 68% the port band is at 78.4% and the repair came within 0.09 ns (run
# route-12).
set ::median_band_fill 0.68

# Placement
set ::dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_sdf*}
set ::place_density 0.70
set ::place_padding 0
set ::place_repair_timing 1

# Read registers of the SRAMs at their pins (flow/lib/place.tcl)
set ::sram_read_at_pins 1
set ::scan_chains 2
set ::scan_blocks {}

# Hold the clock gates at their registers through the tree
# The tree builder otherwise moved them up to 330 um back toward its own
# branch points, and held gates took the tree from 1,225 to 1,061 buffers.
set ::hold_clock_gates 1

# Clock tree
# The plain flops of the delay lines have about 60 ps less hold margin at D
# than scan flops, and a 0.1 ns margin here padded nearly every one of them.
# The routed stages repair hold again on extracted wires, SRAM inputs too.
set ::hold_margin 0.05

# Routing
set ::min_layer Metal2
set ::max_layer Metal5

# Hold margin of the repair on extracted wires
set ::route_hold_margin 0.05

# Global route must leave setup within this slack before detailed routing
set ::route_min_slack -0.6

# Routed ECO
# The repair rounds extract nominal capacitance, which the final stage and
# sign-off scale by 1.12 at the slow corner. The margin covers that scale:
# the worst slack at nominal read 0.193 ns above the worst slack scaled, on
# different paths (run route-6), plus 0.04 ns.
set ::eco_rounds 3
set ::eco_setup_margin 0.23

# Crosstalk repair
# Each round times the extracted wires with switching neighbours and repairs
# setup and hold against them. Hold aims a little above zero, since the
# next extraction moves the early edges of rerouted nets.
# A third round with area priced at a twentieth of the default left the
# rerouted bank 0.66 ns short of setup even without crosstalk, since new
# nets time without wires until they are routed.
set ::crosstalk_rounds 2
# The bank's nets stay at the least spacing, since spreading the 561 nets
# over 40 fF of coupling left 6,368 routing violations in its rows.
set ::crosstalk_spread_ff 0
set ::crosstalk_setup_margin 0.03
# Setup is sized against crosstalk and takes no buffers: a buffer's new nets
# time without wires until they are routed, so the repair counts them free
# of the couplings that routing then gives them. With buffers the bank's
# first round reached +0.031 ns and the second began at -0.734 ns; sized
# alone, the first reached -0.059 ns and the second began at -0.023 ns.
set ::crosstalk_buffers 0
set ::crosstalk_hold_margin 0.02

# Skew that the top may give the clk and ring_clk pins in shift mode, with
# the derates of its own trees, at any corner (0.143 ns at fast and 0.195 ns
# at slow in run flat-3)
set ::shift_pin_skew 0.2

# Fill, without decap cells, which break Metal1 spacing
set ::fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
