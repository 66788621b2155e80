# Setup and hold of a saved stage over both corners, with the worst paths.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner $::env(CORNERS) {
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
        if {[llength $ends]} {
            puts [format "worst %s slack at %s: %.3f ns" $side $corner [expr {[[lindex $ends 0] slack] * 1e9}]]
        }
    }
}
report_checks -path_delay max -corner slow -group_path_count 8 -format end -digits 3
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
