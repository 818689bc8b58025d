# Port references of the top in a flat session

# Count the mean clock arrival over the top's own registers
# The top's sign-off sees each bank as a macro, whose registers are no sinks,
# so its port budgets count from the top's registers alone. Expanded, the
# banks' registers would move that mean by their own arrivals.
if {[info commands ::clock_arrival::all_sinks] eq ""} {
    rename ::clock_arrival::sinks ::clock_arrival::all_sinks
    proc ::clock_arrival::sinks {clock} {
        set found {}
        dict for {corner pins} [::clock_arrival::all_sinks $clock] {
            dict for {pin time} $pins {
                if {[string first / [get_full_name [$pin instance]]] < 0} {
                    dict set found $corner $pin $time
                }
            }
        }
        return $found
    }
}
