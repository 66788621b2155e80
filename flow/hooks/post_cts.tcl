source [file join [file dirname [info script]] .. tdo_branch.tcl]
source [file join [file dirname [info script]] .. sram_clock.tcl]
source [file join [file dirname [info script]] .. clock_keep.tcl]
tdo_branch
sram_clock_advance 0.7
clock_keep_sizes

# Timing repair follows the tree's own changes, so the flow's repair in the tree step
# is skipped.
repair_timing_helper
detailed_placement
