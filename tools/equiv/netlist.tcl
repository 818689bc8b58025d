# Placed netlist for the equivalence check

set placed $::env(EQUIV_DB)
set out $::env(EQUIV_OUT)

# Read the placed design with its scan chains
read_db $placed
set block [ord::get_db_block]
puts "equiv: read $placed, [llength [$block getInsts]] instances"

# Write the netlist as placed
write_verilog $out/placed.v
puts "equiv: wrote $out/placed.v"

# Take the scan outputs off a copy
# The ports are removed in memory only, and the database is never written back.
set removed 0
foreach term [$block getBTerms] {
    if {[string match {scan_out*} [$term getName]]} {
        $term disconnect
        odb::dbBTerm_destroy $term
        incr removed
    }
}
if {$removed == 0} {
    error "equiv: no scan_out port in $placed"
}

# Take the chain inputs off the banks in the copy
# The reference ties them to the scan_in ports and the netlist to the ends of
# the top's chains. The bank's own proof shows that it ignores them while
# scan_en is low, so the reference loses the same pins.
set dropped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fde_bank"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match {scan_in*} [[$iterm getMTerm] getName]]} {
            $iterm disconnect
            incr dropped
        }
    }
}
if {$dropped > 0} {
    puts "equiv: took $dropped chain inputs off fde_bank"
}

write_verilog $out/in/net.v
puts "equiv: wrote $out/in/net.v without $removed scan outputs"
