# Units of a level's cells

# Only registers keep their module's name after synthesis, so each logic
# cell joins the unit of the nearest register or macro that it feeds, and a
# cell that feeds none joins the unit of its driver. The median's sort,
# merge and select stages count as units of their own.
proc flow_unit_of {name} {
    if {[regexp {^(u_median\.u_(sort|merge|select))\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    return ports
}

proc flow_units {} {
    set block [ord::get_db_block]

    # Seed the units with registers and macros
    set queue {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            set unit([$inst getName]) [flow_unit_of [$inst getName]]
            lappend queue $inst
        }
    }

    # Walk back from each seed through the logic that feeds it
    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            set owner $unit([$inst getName])
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} {
                        continue
                    }
                    set source [$driver getInst]
                    set name [$source getName]
                    if {![info exists unit($name)] && [[$source getMaster] getType] eq "CORE"} {
                        set unit($name) $owner
                        lappend next $source
                    }
                }
            }
        }
        set queue $next
    }

    # Give what feeds no register its driver's unit
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[info exists unit($name)] || [[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach driver [[$iterm getNet] getITerms] {
                    set source [[$driver getInst] getName]
                    if {[$driver isOutputSignal] && [info exists unit($source)]} {
                        set unit($name) $unit($source)
                        incr found
                        break
                    }
                }
                if {[info exists unit($name)]} {
                    break
                }
            }
        }
    }
    return [array get unit]
}
