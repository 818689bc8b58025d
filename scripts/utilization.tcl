# Utilization over the placeable area

# Cell area over the rows that cells may use: rows already leave out macro
# and bank footprints with their halos, and placement blockages take out the
# channels between banks. Fill, tap and decap cells do not count.
proc utilization_figures {} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set blockages {}
    foreach blockage [$block getBlockages] {
        lappend blockages [$blockage getBBox]
    }

    # Add up the rows, less what a blockage covers
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set area [expr {double([$box dx]) * [$box dy]}]
        foreach blocked $blockages {
            set dx [expr {min([$box xMax], [$blocked xMax]) - max([$box xMin], [$blocked xMin])}]
            set dy [expr {min([$box yMax], [$blocked yMax]) - max([$box yMin], [$blocked yMin])}]
            if {$dx > 0 && $dy > 0} {
                set area [expr {$area - double($dx) * $dy}]
            }
        }
        set rows [expr {$rows + $area}]
    }

    # Add up the standard cells
    set cells 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        if {[string match sg13g2_decap* [$master getName]] || [string match sg13g2_fill* [$master getName]]} {
            continue
        }
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
        incr count
    }
    set scale [expr {double($unit) * $unit}]
    list [expr {$cells / $scale}] [expr {$rows / $scale}] $count
}

# Stand-alone use: read a layout and hold it to the target
if {[info exists ::env(UTIL_DEF)]} {
    foreach lef $::env(UTIL_LEFS) {
        read_lef $lef
    }
    read_def $::env(UTIL_DEF)
    lassign [utilization_figures] cells rows count
    set percent [expr {100.0 * $cells / $rows}]
    set target $::env(UTIL_TARGET)
    set tolerance $::env(UTIL_TOLERANCE)
    puts [format "utilization: %s: %d cells, %.0f um2 over %.0f um2 placeable, %.1f%% against %.1f%%" \
        [[ord::get_db_block] getName] $count $cells $rows $percent $target]
    if {abs($percent - $target) > $tolerance} {
        puts [format "utilization: FAIL, more than %.1f points from the target" $tolerance]
        exit 1
    }
    puts "utilization: PASS"
}
