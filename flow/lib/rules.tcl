# Nets that keep each spacing rule at a stage

# Counts, for each rule in RULES_NAMES, the nets that carry it in RULES_DB,
# and of those the nets whose rule the global router set aside to clear
# congestion (GRT-0273 in RULES_LOG), which it routed at the least spacing.
# The detailed router keeps the rule of every net that carries it, and its
# own check counts a net closer than its rule as a violation. A database
# without one of the rules, or a missing log, stops with an error.
source flow/lib/common.tcl

flow_read_lefs
read_db $::env(RULES_DB)
set block [ord::get_db_block]
set counts {}
foreach rule [$block getNonDefaultRules] {
    dict set counts [$rule getName] 0
}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        dict incr counts [$rule getName]
    }
}

# Read the nets that global routing took off their rules
set channel [open $::env(RULES_LOG)]
set dropped {}
while {[gets $channel line] >= 0} {
    if {[regexp {GRT-0273\].* for net: (\S+)} $line -> name]} {
        dict set dropped $name 1
    }
}
close $channel

foreach name $::env(RULES_NAMES) {
    if {![dict exists $counts $name]} {
        error "rules: $::env(RULES_DB) has no rule $name"
    }
    set aside 0
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $name && [dict exists $dropped [$net getName]]} {
            incr aside
        }
    }
    flow_step "rules: $name on [dict get $counts $name] nets in [file tail $::env(RULES_DB)], [expr {[dict get $counts $name] - $aside}] kept in global routing and $aside set aside ([file tail $::env(RULES_LOG)])"
}
