source [file join [file dirname [info script]] .. tdo_branch.tcl]
tdo_branch
