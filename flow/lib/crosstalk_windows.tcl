# Switching windows of every driven net

# Write one line per driven net: name, kind (window, quiet or always) and
# the window's start and end in ns. A window spans the least early arrival
# to the greatest late arrival plus its slew, both edges, at the driver's
# output. Arrivals are taken over every scene that is timed, so the session
# must hold the scenes of one mode only.
proc crosstalk_write_windows {file} {
    set shortest ""
    foreach clock [all_clocks] {
        set period [get_property $clock period]
        if {$shortest eq "" || $period < $shortest} {
            set shortest $period
        }
    }
    if {$shortest eq ""} {
        error "crosstalk windows: no clock is defined"
    }

    # Place windows on the fastest clocks only
    # Windows are compared modulo one period, so a net launched by a slower
    # or asynchronous clock (ring_clk) is marked always.
    set reference {}
    foreach clock [all_clocks] {
        if {abs([get_property $clock period] - $shortest) < 1e-3} {
            dict set reference [get_name $clock] 1
        }
    }

    set channel [open $file w]
    puts $channel "# period $shortest"
    puts $channel "# clocks [join [lsort [dict keys $reference]] { }]"
    set counts {window 0 clock 0 quiet 0 always 0}
    foreach net [get_nets -hierarchical *] {

        # Find the driver, a loaded net inside a partition standing for its port
        set drivers {}
        set loads {}
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin is_hierarchical]} {
                continue
            }
            if {[get_property $pin direction] eq "output"} {
                lappend drivers $pin
            } elseif {[get_property $pin direction] eq "input"} {
                lappend loads $pin
            }
        }
        if {![llength $drivers]} {
            set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
        }
        if {![llength $drivers]} {
            set drivers $loads
        }
        if {![llength $drivers]} {
            continue
        }

        # Span every edge of every driver
        set start ""
        set end ""
        set timed 0
        set untimed 0
        set foreign 0
        set clocked 0
        foreach driver $drivers {
            foreach clock [get_property $driver clock_domains] {
                set clocked 1
                if {![dict exists $reference [get_name $clock]]} {
                    set foreign 1
                }
            }
            foreach edge {rise fall} {
                set early [get_property $driver arrival_min_$edge]
                set late [get_property $driver arrival_max_$edge]
                set slew [get_property $driver slew_max_$edge]
                if {$early eq "" || $late eq "" || abs($early) > 1e9 || abs($late) > 1e9} {
                    incr untimed
                    continue
                }
                incr timed
                set late [expr {$late + ($slew eq "" ? 0.0 : $slew)}]
                if {$start eq "" || $early < $start} {
                    set start $early
                }
                if {$end eq "" || $late > $end} {
                    set end $late
                }
            }
        }

        # Mark the nets of the fastest clocks' trees
        # They switch on both edges of their clock, so they count at every
        # time against other nets, and in step with each other.
        set tree 0
        set tree_foreign 0
        foreach driver $drivers {
            if {[catch {get_property $driver clocks} arriving]} {
                continue
            }
            foreach clock $arriving {
                set tree 1
                if {![dict exists $reference [get_name $clock]]} {
                    set tree_foreign 1
                }
            }
        }

        # Classify the net
        if {$tree && !$tree_foreign} {
            set kind clock
            set start 0.0
            set end $shortest
        } elseif {!$timed} {
            set kind quiet
        } elseif {$untimed || $foreign || !$clocked || $end - $start >= $shortest} {
            set kind always
        } else {
            set kind window
        }
        dict incr counts $kind
        if {$kind in {window clock}} {
            puts $channel [join [list [get_full_name $net] $kind [format %.4f $start] [format %.4f $end]] \t]
        } else {
            puts $channel [join [list [get_full_name $net] $kind - -] \t]
        }
    }
    close $channel
    return $counts
}
