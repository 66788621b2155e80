pdn_connect_turned_macros
pdn_connect_supply_pads

source [file join [file dirname [info script]] .. scan.tcl]
source [file join [file dirname [info script]] .. channels.tcl]
source [file join [file dirname [info script]] .. spares.tcl]
channel_blockages
spare_cells_place
