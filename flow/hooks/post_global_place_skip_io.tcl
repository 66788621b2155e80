source [file join [file dirname [info script]] .. scan.tcl]
scan_stitch_chains $::env(RESULTS_DIR)/scan_chains.txt

# The ports sit on the pads' outer pins, now that no port pulls the first placement.
place_io_terminals */pad -allow_non_top_layer
