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

# Measure the units of each band
# The median band holds the units that read the history SRAMs and what
# follows them up to the median: the history's own logic and the median's
# sort, merge and select stages. The units that talk to both bands (the
# schedule, the log power and the detector) stand in the channel between
# the lower SRAMs, and the port band holds the rest. Areas count every flop
# as its scan twin.
source flow/lib/units.tcl
set unit_of [flow_units]
set band_units {u_history u_median u_median.u_sort u_median.u_merge u_median.u_select}
set crossing_units {u_schedule u_logpow u_detect}
set band_cells {}
set crossing_cells {}
set band_area 0.0
set crossing_area 0.0
set port_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![dict exists $unit_of [$inst getName]]} {
        continue
    }
    if {[dict exists $::scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $::scan_twins [$master getName]]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set owner [dict get $unit_of [$inst getName]]
    if {$owner in $band_units} {
        lappend band_cells $inst
        set band_area [expr {$band_area + $area}]
    } else {
        if {$owner in $crossing_units} {
            lappend crossing_cells $inst
            set crossing_area [expr {$crossing_area + $area}]
        }
        set port_area [expr {$port_area + $area}]
    }
}
flow_step "cell area [format %.0f $band_area] um2 in the median band, [format %.0f $port_area] um2 in the port band, [format %.0f $crossing_area] um2 of it in the channel"

# Set the lower SRAM row's height from the median band's fill
# Each band's room is its rows less the macros and their pin halos. The
# channel between the upper SRAMs opens into the median band alone, the
# channel between the lower SRAMs into both, and it counts with the port
# band.
set core_width [expr {$core_right - $::core_margin_x}]
set channel_width [expr {$core_width - 2 * $ram_width - 2 * $::macro_side_halo}]
set row_a [expr {$core_top - $ram_height}]
set band_fixed [expr {$core_width * ($row_a - 2 * $::macro_halo - $ram_height) + $channel_width * $ram_height}]
set store_room [expr {($store_width + 2 * $::macro_side_halo) * ($store_height + $::macro_halo)}]
set port_fixed [expr {$core_width * ($::macro_side_halo + $::core_margin_y) + $store_room - $channel_width * $ram_height}]
set row_b [expr {floor(($band_fixed - $band_area / $::median_band_fill) / $core_width / 3.78) * 3.78}]
set band_room [expr {$band_fixed - $core_width * $row_b}]
set port_room [expr {$core_width * $row_b - $port_fixed}]
flow_step "median band [format %.1f [expr {$row_a - $row_b - $ram_height}]] um high, filled to [format %.1f [expr {100 * $band_area / $band_room}]]%, port band filled to [format %.1f [expr {100 * $port_area / $port_room}]]%"

# History SRAMs
# Two lie along the north edge with their pins facing down into the median
# band, and two face them from its south side, each pair flush with the core
# edges.
set west $::core_margin_x
set east [expr {$core_right - $ram_width}]
flow_place_macro [lindex $history 0] $west $row_a R0
flow_place_macro [lindex $history 1] $east $row_a R0
flow_place_macro [lindex $history 2] $west $row_b MX
flow_place_macro [lindex $history 3] $east $row_b MX

# Hold the median band's units between the SRAM rows
# Left free, placement put the median's merge stage under the lower row,
# and the nets between its sort and merge stages ran round
# u_history.u_ram2 through the channel, up to 2.7 mm for 250 um (run
# place-4). The region takes the rows between the SRAM rows and the
# channel between the upper SRAMs, and holds through global placement
# (flow/lib/place.tcl).
set block [ord::get_db_block]
set band_bottom [expr {$row_b + $ram_height}]
set channel_west [expr {$west + $ram_width}]
set channel_east $east
set region [odb::dbRegion_create $block median_band]
odb::dbBox_create $region [flow_um $::core_margin_x] [flow_um $band_bottom] [flow_um $core_right] [flow_um $row_a]
odb::dbBox_create $region [flow_um $channel_west] [flow_um $row_a] [flow_um $channel_east] [flow_um $core_top]
set group [odb::dbGroup_create $region median_band]
foreach inst $band_cells {
    $group addInst $inst
}

# Hold the units that talk to both bands in the lower channel
# Left free, the schedule stood under u_history.u_ram2 and the detector at
# the band's east end over u_history.u_ram3, so their nets to the other
# band ran round the SRAMs through the channel. The region takes the
# channel and as many rows under it as its units need at the port band's
# fill.
set port_fill [expr {$port_area / $port_room}]
set depth [expr {max(0.0, $crossing_area / $port_fill - $channel_width * $ram_height) / $channel_width}]
set depth [expr {ceil($depth / 3.78) * 3.78}]
set crossing [odb::dbRegion_create $block crossing]
odb::dbBox_create $crossing [flow_um [expr {$channel_west + $::macro_side_halo}]] [flow_um [expr {$row_b - $depth}]] [flow_um [expr {$channel_east - $::macro_side_halo}]] [flow_um $band_bottom]
set group [odb::dbGroup_create $crossing crossing]
foreach inst $crossing_cells {
    $group addInst $inst
}
flow_step "[llength $crossing_cells] cells held in the channel and [format %.1f $depth] um under it"

# Count the nets that must leave the band
# They pass the channel between the lower SRAMs, which has the tracks of
# Metal2 and Metal4 across its width.
set leaving 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set inside 0
    set outside [expr {[llength [$net getBTerms]] > 0}]
    set global 0
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK RESET_B GATE}} {
            set global 1
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "median_band"} {
            set inside 1
        } else {
            set outside 1
        }
    }
    if {$inside && $outside && !$global} {
        incr leaving
    }
}
set tracks [expr {2 * int($channel_width / 0.48)}]
flow_step "[llength $band_cells] cells held in the median band, [format %.0f $band_room] um2 of rows; $leaving nets leave it through the [format %.1f $channel_width] um channel of $tracks tracks"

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
