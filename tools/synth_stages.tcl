# The synthesis script once more, with the inner stages that guide the equivalence
# check. The same inputs give the same netlist, which the caller compares.
set stages [lindex $argv 0]
set argv [lrange $argv 1 end]
rename synthesize synthesize_without_stages
proc synthesize {args} { synthesize_without_stages {*}$args -stages $::stages }
source [file join [file dirname [info script]] synth.tcl]
