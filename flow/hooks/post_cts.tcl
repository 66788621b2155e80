source [file join [file dirname [info script]] .. tdo_branch.tcl]
source [file join [file dirname [info script]] .. sram_clock.tcl]
tdo_branch
sram_clock_advance 0.7

# Timing repair follows the tree's own changes, so the flow's repair in the tree step
# is skipped.
repair_timing_helper
detailed_placement
