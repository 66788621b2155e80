# TIMING OF THE ECO'S PATHS
# Setup and hold of the worst path through each used spare's output, at one corner, from the
# ECO's routed netlist, that corner's extraction of the ECO's sign-off run and the func
# constraints, with their derates and uncertainty. Sign-off's own slack check covers every path;
# this names the new ones.
#
# Environment: ECO_PATHS_NETLIST, ECO_PATHS_LIBS, ECO_PATHS_SPEF, ECO_PATHS_SDC, ECO_PATHS_PINS
# (instance/pin of each used spare's output), ECO_PATHS_CORNER; ECO_PATHS_MARGIN, the slack that
# every path must keep (0 ns unless a self-test raises it).
foreach name {ECO_PATHS_NETLIST ECO_PATHS_LIBS ECO_PATHS_SPEF ECO_PATHS_SDC ECO_PATHS_PINS ECO_PATHS_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "eco_paths: ERROR $name is not set"
        exit 1
    }
}
foreach lib $::env(ECO_PATHS_LIBS) { read_liberty $lib }
read_verilog $::env(ECO_PATHS_NETLIST)
link_design pager_chip
read_sdc $::env(ECO_PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_PATHS_SPEF)

set worst 1e9
foreach pin $::env(ECO_PATHS_PINS) {
    if {[get_pins -quiet $pin] eq ""} {
        puts "eco_paths: ERROR no pin $pin"
        exit 1
    }
    foreach side {max min} {
        set ends [find_timing_paths -through [get_pins $pin] -path_delay $side -group_path_count 1]
        if {![llength $ends]} {
            puts "eco_paths: ERROR no $side path through $pin"
            exit 1
        }
        set path [lindex $ends 0]
        set slack [expr {[$path slack] * 1e9}]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        puts [format "eco_paths %s %-5s %-30s %+.3f ns to %s" $::env(ECO_PATHS_CORNER) $check $pin $slack \
            [get_full_name [$path pin]]]
        set worst [expr {min($worst, $slack)}]
    }
}
puts [format "eco_paths %s worst %+.3f ns" $::env(ECO_PATHS_CORNER) $worst]
set margin [expr {[info exists ::env(ECO_PATHS_MARGIN)] ? $::env(ECO_PATHS_MARGIN) : 0.0}]
if {$worst < $margin} {
    puts "eco_paths: FAIL, a path through the ECO's cells misses"
    exit 1
}
