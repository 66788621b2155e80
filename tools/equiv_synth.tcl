lassign $argv stages_dir
set argv [lrange $argv 1 end]

# The synthesis script runs unchanged, with the inner stages written beside the netlist.
# They guide the equivalence search and leave the netlist as it is.
rename synthesize synthesize_without_stages
proc synthesize {args} {
    file delete -force $::stages_dir
    synthesize_without_stages {*}$args -stages $::stages_dir
}

source [file join [file dirname [info script]] synth.tcl]
