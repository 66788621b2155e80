# PORT NETS
# The extraction reads each of the bond pad's six plates as a wire over the substrate
# and puts 1.6 pF on every port net, while the SDC already loads each port with the
# bond pad's 0.16 pF and the sign-off extraction counts the routed wire alone. So the
# port nets are extracted again with their bond pads taken off, and the metrics are
# reported again with those parasitics. The layout is written before this hook, and
# the bond pads go back on their nets before it ends.
set block [ord::get_db_block]
set bond_pins {}
foreach inst [$block getInsts] {
    if {![string match COVER* [[$inst getMaster] getType]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} {
            lappend bond_pins $iterm $net
        }
    }
}
if {![llength $bond_pins]} { error "no bond pad is on a port net" }

# Setup slack at the slow corner and hold slack at the fast one, in ns, of each output.
proc port_slacks {} {
    set slacks {}
    foreach port [lsort [lmap output [all_outputs] { get_full_name $output }]] {
        set row {}
        foreach {side corner} {max slow min fast} {
            set paths [find_timing_paths -to [get_ports $port] -path_delay $side -corner $corner -group_path_count 1]
            lappend row [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e9 : "NaN"}]
        }
        dict set slacks $port $row
    }
    return $slacks
}

set plates [port_slacks]
foreach {iterm net} $bond_pins { $iterm disconnect }
extract_parasitics -ext_model_file $::env(RCX_RULES)
set port_spef $::env(OBJECTS_DIR)/port_nets.spef
write_spef -nets [lsort -unique [lmap {iterm net} $bond_pins { $net getName }]] $port_spef
read_spef $port_spef
set wires [port_slacks]
report_metrics 6 "finish"

# SIGN-OFF CORNERS
# The extraction rules are nominal, and the sign-off corners take their capacitance
# times 1.12 at the slow corner and 0.88 at the fast one. The same scaling gives the
# slack that sign-off is expected to show, beside the reported one. The first
# parasitics still name the bond pads on the port nets, which the port nets' own file
# then replaces, so the warnings of those missing pins are held back.
suppress_message STA 1647
suppress_message STA 1654
foreach {corner factor} {slow 1.12 fast 0.88} {
    foreach spef [list $::env(RESULTS_DIR)/6_final.spef $port_spef] {
        set stream [open $spef]
        set text [read $stream]
        close $stream
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" text]} {
            error "$spef does not give its capacitance in PF"
        }
        set copy $::env(OBJECTS_DIR)/[file rootname [file tail $spef]]_$corner.spef
        set stream [open $copy w]
        puts -nonewline $stream $text
        close $stream
        read_spef -corner $corner $copy
    }
}
unsuppress_message STA 1647
unsuppress_message STA 1654
set signoff [port_slacks]

proc slack_text {value} {
    if {$value eq "NaN"} { return "-" }
    return [format %.3f $value]
}

set stream [open $::env(REPORTS_DIR)/6_finish.rpt a]
puts $stream "\n=========================================================================="
puts $stream "finish port nets"
puts $stream "--------------------------------------------------------------------------"
puts $stream "Slack in ns of each output, setup at slow and hold at fast. Plates: the first extraction, with"
puts $stream "the bond pad's plates on the port net. Reported: the port net's routed wire alone, as above."
puts $stream "Sign-off: the reported parasitics with every capacitance scaled as the sign-off corners scale"
puts $stream "the nominal rules (1.12 at slow, 0.88 at fast). The difference, reported minus sign-off, is"
puts $stream "that scaling on the wires of the launching clock tree and of the route from the core to the pad."
puts $stream [format "%-14s %9s %9s %9s %10s  %9s %9s %9s %10s" port \
    plates reported sign-off difference plates reported sign-off difference]
dict for {port row} $wires {
    set line [format %-14s $port]
    foreach index {0 1} {
        set reported [lindex $row $index]
        set expected [lindex [dict get $signoff $port] $index]
        set difference [expr {"NaN" in [list $reported $expected] ? "NaN" : $reported - $expected}]
        append line [format " %9s %9s %9s %10s " [slack_text [lindex [dict get $plates $port] $index]] \
            [slack_text $reported] [slack_text $expected] [slack_text $difference]]
    }
    puts $stream [string trimright $line]
}
close $stream

# The timer warns that the bond pads' pins, put back, lack parasitics, which nothing
# reads after this hook.
suppress_message STA 3192
foreach {iterm net} $bond_pins { $iterm connect $net }
unsuppress_message STA 3192

# COMMIT RECORD
# The commit that built the layout goes beside it, with the tracked files that had
# changes. The name carries the stage's number, so that a redone stage removes the
# record with its other results, and no stage reads it.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set record [open $::env(RESULTS_DIR)/6_final_commit.txt w]
if {[catch {exec -ignorestderr git -C $root rev-parse HEAD} commit]} {
    puts $record "commit unknown: $root is not a git work tree"
} else {
    set changes [split [exec -ignorestderr git -C $root status --porcelain --untracked-files=no] \n]
    puts $record "commit $commit"
    puts $record "changes to tracked files: [llength $changes]"
    foreach change $changes { puts $record $change }
}
close $record
