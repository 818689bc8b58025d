# fde_top metal edits on the routed database

# Carry the channel's VSS strap across the spine
# The VSS TopMetal1 strap of the channel between the bank columns stops at
# the spine's first and last rows, so the current between the TopMetal2
# straps over the banks and those over the spine passed through the one
# Metal1 via stack at each of its ends (run ir-2). Joined across the spine
# and dropped onto every VSS TopMetal2 strap that it crosses, the strap takes
# that current on the top metals.
set vss [$block findNet VSS]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]

# Find the channel between the bank columns and the spine between the rows
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set channel_west [$die xMin]
set channel_east [$die xMax]
set spine_south [$die yMin]
set spine_north [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fde_bank"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $centre_x} {
        set channel_west [expr {max($channel_west, [$box xMax])}]
    } else {
        set channel_east [expr {min($channel_east, [$box xMin])}]
    }
    if {[$box yMax] < $centre_y} {
        set spine_south [expr {max($spine_south, [$box yMax])}]
    } else {
        set spine_north [expr {min($spine_north, [$box yMin])}]
    }
}

# Find the strap's two pieces in the channel
set south_piece ""
set north_piece ""
foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $top_metal1} {
            continue
        }
        if {[$box xMin] < $channel_west || [$box xMax] > $channel_east || [$box getDY] < [$box getDX]} {
            continue
        }
        if {[$box yMin] < $spine_south && [$box yMax] > $spine_south} {
            set south_piece $box
        } elseif {[$box yMin] < $spine_north && [$box yMax] > $spine_north} {
            set north_piece $box
        }
    }
}
if {$south_piece eq "" || $north_piece eq "" || [$south_piece xMin] != [$north_piece xMin] || [$south_piece xMax] != [$north_piece xMax]} {
    error "flow: no VSS TopMetal1 strap runs up the channel on both sides of the spine"
}
set strap_x0 [$south_piece xMin]
set strap_x1 [$south_piece xMax]
set strap_centre [expr {($strap_x0 + $strap_x1) / 2}]
set strap_low [expr {[$south_piece yMax] - [$south_piece getDX]}]
set strap_high [expr {[$north_piece yMin] + [$north_piece getDX]}]

# Take the via that already joins the strap to TopMetal2 in the channel
set strap_via ""
foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
            continue
        }
        set via [$box getBlockVia]
        if {[$via getBottomLayer] eq $top_metal1 && [$via getTopLayer] eq $top_metal2
            && [lindex [$box getViaXY] 0] == $strap_centre} {
            set strap_via $via
        }
    }
}
if {$strap_via eq ""} {
    error "flow: no TopVia2 array on the channel's VSS strap"
}

# Add the strap and its vias
set wire [odb::dbSWire_create $vss ROUTED]
odb::dbSBox_create $wire $top_metal1 $strap_x0 $strap_low $strap_x1 $strap_high STRIPE
set vias 0
foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $top_metal2 || [$box getDX] < [$box getDY]} {
            continue
        }
        if {[$box yMin] > $strap_low && [$box yMax] < $strap_high && [$box xMin] <= $strap_x0 && [$box xMax] >= $strap_x1} {
            odb::dbSBox_create $wire $strap_via $strap_centre [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
            incr vias
        }
    }
}
set unit [expr {double([$block getDbUnitsPerMicron])}]
flow_step "VSS strap at x = [expr {$strap_centre / $unit}] um joined across the spine from [expr {$strap_low / $unit}] to [expr {$strap_high / $unit}] um, $vias vias to TopMetal2"
