# SDF OF ONE CORNER
# Reads the routed netlist, one corner's Liberty, that corner's extraction from the whole
# sign-off run and one mode's constraints, and writes the corner's cell and wire delays and
# timing check limits. Run from the repository's top, since the mode files source the
# common file by a path from there.
#
# Environment: SDF_NETLIST (routed netlist), SDF_LIBS (the corner's Liberty files),
# SDF_SPEF (the corner's SPEF), SDF_SDC (the mode's constraints), SDF_OUT (SDF to write).
foreach name {SDF_NETLIST SDF_LIBS SDF_SPEF SDF_SDC SDF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "write_sdf: ERROR $name is not set"
        exit 1
    }
}
foreach path [list $::env(SDF_NETLIST) $::env(SDF_SPEF) $::env(SDF_SDC) {*}$::env(SDF_LIBS)] {
    if {![file readable $path]} {
        puts "write_sdf: ERROR no file $path"
        exit 1
    }
}

# LIBRARIES AND NETLIST
foreach lib $::env(SDF_LIBS) { read_liberty $lib }
read_verilog $::env(SDF_NETLIST)
link_design pager_chip

# CONSTRAINTS
# The mode sets the board drivers and loads, which set the slews at the ports. Clocks are
# propagated, so that every clock pin sees the slew of its tree rather than an ideal edge.
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Nodes of instances that the netlist does not hold (bond pads, antenna diodes) draw a
# warning each; the run that calls this script sorts them.
read_spef $::env(SDF_SPEF)
puts "write_sdf: parasitic annotation"
report_parasitic_annotation -report_unannotated
puts "write_sdf: end of parasitic annotation"

# SDF
# Each triple holds the early and late value of the corner; the simulation takes the late
# one at the slow corner and the early one at the fast corner. write_sdf writes the arc
# delays as calculated: the mode's 5% derates and clock uncertainty stay in static timing.
write_sdf -digits 4 -no_timestamp $::env(SDF_OUT)
puts "write_sdf: wrote $::env(SDF_OUT)"
