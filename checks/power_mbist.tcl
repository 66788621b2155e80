# LIBRARIES AND LAYOUT
foreach lef $::env(POWER_LEFS) { read_lef $lef }
read_def $::env(POWER_DEF)
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
set scene [sta::cmd_scene]

# Activity read from one file stays on its pins when the next file is read, so every
# window starts from none. A short file then shows as poorly annotated.
proc clear_activity {} {
    foreach pin [get_pins -hierarchical *] { sta::unset_power_pin_activity $pin }
    set ports [[sta::top_instance] pin_iterator]
    while {[$ports has_next]} { sta::unset_power_pin_activity [$ports next] }
    $ports finish
}

# WINDOWS
# Core power is counted as in the grid analysis: every instance with a Liberty view but
# the pads, whose one figure is mostly the drivers' I/O current.
set table [open $::env(POWER_TABLE) w]
puts $table "window,annotated,pins,core_mw,macro_mw,pad_mw,sequential_mw,combinational_mw,clock_mw,error"
foreach activity $::env(POWER_ACTIVITIES) {
    set name [file rootname [file tail $activity]]
    clear_activity
    if {[catch {read_saif -scope $::env(POWER_SCOPE) $activity} message]} {
        puts $table [join [list $name 0 0 0 0 0 0 0 0 [string map {, ";" \n " "} $message]] ,]
        continue
    }

    utl::redirectStringBegin
    report_activity_annotation
    set annotation [utl::redirectStringEnd]
    set annotated 0
    set pins 0
    foreach line [split $annotation \n] {
        if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source number]} continue
        incr pins $number
        if {$source eq "saif"} { incr annotated $number }
    }

    set core 0.0
    set macros 0.0
    set pads 0.0
    foreach cell [sta::network_leaf_instances] {
        if {[$cell liberty_cell] eq "NULL"} continue
        set inst [sta::sta_to_db_inst $cell]
        set watts [lindex [sta::instance_power $cell $scene] 3]
        if {[$inst isPad]} {
            set pads [expr {$pads + $watts}]
            continue
        }
        if {[[$inst getMaster] isBlock]} { set macros [expr {$macros + $watts}] }
        set core [expr {$core + $watts}]
    }

    # Groups of the whole design: each is internal, switching, leakage and total power.
    set groups [sta::design_power $scene]
    set figures [lmap watts [list $core $macros $pads [lindex $groups 7] [lindex $groups 11] [lindex $groups 15]] {
        format %.4f [expr {$watts * 1e3}]
    }]
    puts $table [join [list $name $annotated $pins {*}$figures ""] ,]
    flush $table
}
close $table
