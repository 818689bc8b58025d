# Synthesis with stages

# Run the flow's own synthesis script with -stages added to synthesize, so
# that the stages describe exactly the netlist that the flow builds.
set stages [lindex $argv 0]
set argv [lrange $argv 1 end]

rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages {*}$args -stages $::stages
}

source tools/synth.tcl
