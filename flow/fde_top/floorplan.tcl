# fde_top floorplan

# Outline
set core_left $::core_margin_x
set core_bottom $::core_margin_y
set core_right [expr {$::die_width - $::core_margin_x}]
set core_top [expr {$::die_height - $::core_margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $::die_width $::die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
flow_make_tracks

# Banks
# Each bank turns its port corner to the die centre: u_bank0 north-west as
# drawn, u_bank1 mirrored across, u_bank2 mirrored up and u_bank3 turned.
set banks {}
foreach index {0 1 2 3} {
    lappend banks [flow_macro "^u_bank$index\$"]
}
lassign [flow_macro_size [lindex $banks 0]] bank_width bank_height
set east_bank [expr {$core_left + $bank_width + $::bank_channel}]
set north_bank [expr {$core_top - $bank_height}]
flow_place_macro [lindex $banks 0] $core_left $north_bank R0
flow_place_macro [lindex $banks 1] $east_bank $north_bank MY
flow_place_macro [lindex $banks 2] $core_left $core_bottom MX
flow_place_macro [lindex $banks 3] $east_bank $core_bottom R180

# Spine
set spine_bottom [expr {$core_bottom + $bank_height + $::bank_halo}]
set spine_top [expr {$north_bank - $::bank_halo}]
set centre [expr {$::die_width / 2.0}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
flow_step "spine from [format %.2f $spine_bottom] to [format %.2f $spine_top]"

# SRAM rows of the spine
# The north row faces down and the south row up, analysis macros west and
# synthesis macros east, each row flush with the core edges. The overlap
# macros are found by their index, with or without a generate block, whose
# brackets the database escapes.
proc delay_macro {index} {
    flow_macro "^u_analysis\\..*u_delay$index\\."
}
proc overlap_macro {index} {
    flow_macro "^u_synthesis\\.(.*\\\[$index\\\\?\\\]\\.u_overlap|.*u_overlap$index)\\."
}
lassign [flow_macro_size [delay_macro 0]] ram_width ram_height
set north_row [expr {$spine_top - $ram_height}]
set south_row $spine_bottom
set inner_west [expr {$core_left + $ram_width + $::macro_side_halo * 2}]
set inner_east [expr {$core_right - 2 * $ram_width - $::macro_side_halo * 2}]
set outer_east [expr {$core_right - $ram_width}]
flow_place_macro [delay_macro 0] $core_left $north_row R0
flow_place_macro [delay_macro 1] $inner_west $north_row R0
flow_place_macro [overlap_macro 0] $inner_east $north_row R0
flow_place_macro [overlap_macro 1] $outer_east $north_row R0
flow_place_macro [delay_macro 2] $core_left $south_row MX
flow_place_macro [delay_macro 3] $inner_west $south_row MX
flow_place_macro [overlap_macro 2] $inner_east $south_row MX
flow_place_macro [overlap_macro 3] $outer_east $south_row MX

# Reorder SRAMs
# They flank the crossbar in the middle of the spine, pins down.
set middle_row [expr {$spine_middle - $ram_height / 2.0}]
set crossbar_west [expr {$centre - $::crossbar_width / 2.0}]
set crossbar_east [expr {$centre + $::crossbar_width / 2.0}]
flow_place_macro [flow_macro {^u_radix4_fwd\..*u_reorder\.}] [expr {$crossbar_west - $ram_width}] $middle_row R0
flow_place_macro [flow_macro {^u_radix4_inv\..*u_reorder\.}] $crossbar_east $middle_row R0

# Rows around the macros and banks
# Only the edges that hold pins keep the full halo: one long edge of each
# SRAM and the two inner edges of each bank near its port corner.
cut_rows -halo_width_x $::macro_side_halo -halo_width_y $::macro_side_halo
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        flow_block_pin_edges $inst $::macro_halo
    }
}

# Clock muxes
# Each mux stands where its functional clock enters the spine: the core mux
# by the clk pin on the west edge, the ring mux at the mouth of the channel
# below the north pins. Left free, the ring mux drifts into the channel.
proc clock_mux {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "A0" && [string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "flow: no clock mux on $port"
}
proc place_cell {inst x y} {
    set block [ord::get_db_block]
    set x [flow_um [expr {round($x / 0.48) * 0.48}]]
    set y [flow_um $y]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$box yMin]
            $inst setPlacementStatus FIRM
            flow_step "[$inst getName] at [format {%.2f %.2f} [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]]"
            return
        }
    }
    error "flow: no row at [$inst getName]"
}
place_cell [clock_mux clk] [expr {$core_left + 20.0}] $spine_middle
place_cell [clock_mux ring_clk] [expr {$core_left + $bank_width + $::bank_channel / 2.0}] [expr {$spine_top - 20.0}]

# Channel between the banks of each row
# Block the channels for every cell. Soft blockages let the detailed placer
# pull the ring's input registers into the north channel, towards their
# pins, and the ring and scan nets are slow enough to cross the channel
# without repeaters.
set block [ord::get_db_block]
set channel_west [flow_um [expr {$core_left + $bank_width}]]
set channel_east [flow_um $east_bank]
foreach {low high} [list $core_bottom [expr {$core_bottom + $bank_height}] $north_bank $core_top] {
    odb::dbBlockage_create $block $channel_west [flow_um $low] $channel_east [flow_um $high]
}

# Pins
# ADC ports enter the spine from the west and correlator ports leave it to
# the east, both centred on the spine. Ring and scan ports cross the north
# edge above the channel between u_bank0 and u_bank1.
proc place_edge_pins {ports edge start step} {
    set position $start
    set index 0
    foreach port $ports {
        switch $edge {
            west { place_pin -pin_name $port -layer Metal3 -location [list 0 $position] -force_to_die_boundary }
            east { place_pin -pin_name $port -layer Metal3 -location [list $::die_width $position] -force_to_die_boundary }
            north {
                set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
                place_pin -pin_name $port -layer $layer -location [list $position $::die_height] -force_to_die_boundary
            }
        }
        set position [expr {$position + $step}]
        incr index
    }
}
set west_ports [concat {clk rst_n adc_valid} [flow_ports adc_i*] [flow_ports adc_q*]]
set east_ports [concat {cor_valid} [flow_ports cor_i*] [flow_ports cor_q*]]
set north_ports [concat {ring_clk ring_rst_n ring_shift ring_update} [flow_ports ring_in*] [flow_ports ring_out*] \
    {scan_clk scan_en test_mode} [flow_ports scan_in*] [flow_ports scan_out*]]
set pin_step 3.36
set west_start [expr {round(($spine_middle - [llength $west_ports] * $pin_step / 2.0) / 0.42) * 0.42}]
set east_start [expr {round(($spine_middle - [llength $east_ports] * $pin_step / 2.0) / 0.42) * 0.42}]
set north_start [expr {ceil(($core_left + $bank_width + ($::bank_channel - [llength $north_ports] * 0.48) / 2.0) / 0.48) * 0.48}]
place_edge_pins $west_ports west $west_start $pin_step
place_edge_pins $east_ports east $east_start $pin_step
place_edge_pins $north_ports north $north_start 0.48
flow_step "[llength $west_ports] pins west, [llength $east_ports] east, [llength $north_ports] north"
