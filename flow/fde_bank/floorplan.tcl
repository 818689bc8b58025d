# fde_bank floorplan

# Outline
set core_right [expr {$::die_width - $::core_margin_x}]
set core_top [expr {$::die_height - $::core_margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $::die_width $::die_height] \
    -core_area [list $::core_margin_x $::core_margin_y $core_right $core_top]
flow_make_tracks

# Find the macros by name
set history {}
foreach index {0 1 2 3} {
    lappend history [flow_macro "^u_history\\..*u_ram$index\\."]
}
set binstore [flow_macro {^u_binstore\..*u_ram\.}]
lassign [flow_macro_size [lindex $history 0]] ram_width ram_height
lassign [flow_macro_size $binstore] store_width store_height

# Share the height between the median band and the port band
# The median band holds the history, median and detect logic, the port band
# everything else. Synthesis keeps module names on registers only, so the
# band's logic is found as the fan-in of its registers, up to the registers
# of other units.
set band_registers {}
set band_area 0.0
set total_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set total_area [expr {$total_area + $area}]
    set name [$inst getName]
    if {[$master isSequential] && [regexp {^u_(median|history|detect)\.} $name]} {
        lappend band_registers $name
        set band_area [expr {$band_area + $area}]
    }
}
set band_inputs [get_pins -of_objects [get_cells $band_registers] -filter "direction == input"]
foreach cell [get_fanin -to $band_inputs -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} {
        continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        continue
    }
    set band_area [expr {$band_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core_width [expr {$core_right - $::core_margin_x}]
set free_height [expr {$core_top - $::core_margin_y - 2 * $ram_height - 2 * $::macro_halo - $::macro_side_halo}]
set store_rows [expr {$store_height * $store_width / $core_width}]
flow_step "cell area median band [format %.0f $band_area] um2 of [format %.0f $total_area] um2"

# Keep the share of release 1.2
# Its synthesis gave the band 148,351 of 518,022 um2. The frame of macros,
# pins and grid stays that of release 1.2 while later logic changes move the
# measured share, so the split uses that figure.
set median_share [expr {148351.0 / 518022.0}]
set port_height [expr {($free_height - $store_rows) * (1.0 - $median_share) + $store_rows}]
set row_b [expr {$::core_margin_y + round(($port_height + $::macro_side_halo) / 3.78) * 3.78}]

# History SRAMs
# Two lie along the north edge with their pins facing down into the median
# band, and two face them from its south side, each pair flush with the core
# edges.
set west $::core_margin_x
set east [expr {$core_right - $ram_width}]
set row_a [expr {$core_top - $ram_height}]
flow_place_macro [lindex $history 0] $west $row_a R0
flow_place_macro [lindex $history 1] $east $row_a R0
flow_place_macro [lindex $history 2] $west $row_b MX
flow_place_macro [lindex $history 3] $east $row_b MX

# Bin store
# It sits on the south edge of the port band, pins up, west of the transforms
# that fill the corner next to the ports.
set store_x [expr {round(($core_width - $store_width) / 2 / 0.48) * 0.48 + $::core_margin_x}]
flow_place_macro $binstore $store_x $::core_margin_y MX

# Rows around the macros
# Only the pin edge of each macro keeps the full halo, which leaves the
# router room to reach the pins. The other edges face plain rows.
cut_rows -halo_width_x $::macro_side_halo -halo_width_y $::macro_side_halo
foreach macro [concat $history [list $binstore]] {
    flow_block_pin_edges $macro $::macro_halo
}

# Pins
# Every port lies within reach of the south-east corner. Stream ports take the
# south edge on Metal2 and Metal4 by turns, every other port the east edge on
# Metal3. Both pitches keep the pins on the 0.48 um and 0.42 um grids.
set stream [concat [flow_ports fwd_*] [flow_ports flag*] [flow_ports mask*] [flow_ports bwd_*]]
set x [expr {$::die_width - 4.80}]
set index 0
foreach port $stream {
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $port -layer $layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x - 0.96}]
    incr index
}
set control [concat {clk rst_n ring_clk ring_rst_n test_mode scan_en} [flow_ports scan_*] [flow_ports ring_*]]
set y 5.04
set placed {}
foreach port $control {
    if {$port in $placed} {
        continue
    }
    lappend placed $port
    place_pin -pin_name $port -layer Metal3 -location [list $::die_width $y] -force_to_die_boundary
    set y [expr {$y + 1.68}]
}
flow_step "[llength $stream] pins south, [llength $placed] pins east"
