set faults {}

# CONSTRAINTS
# Every endpoint must be timed and every register clocked. Two kinds of pin count as
# timed all the same: those that only a set_max_delay bounds (asynchronous inputs and
# what they reach), and those that only the static test pins reach, which every mode
# holds by case analysis.
proc bounded_by_max_delay {object direction} {
    foreach path_end [find_timing_paths $direction $object -path_delay max] {
        if {[$path_end is_path_delay]} { return 1 }
    }
    return 0
}

proc reached_from_static_pins {pin} {
    set starts [lmap start [get_fanin -to $pin -startpoints_only -flat] {get_full_name $start}]
    foreach start $starts {
        if {$start ni $::env(PAGER_STATIC_PINS)} { return 0 }
    }
    return [llength $starts]
}

utl::redirectStringBegin
check_setup -verbose
set report [utl::redirectStringEnd]
set kind ""
foreach line [split $report \n] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "*input ports missing*" $kind]} {
        if {$name in $::env(PAGER_STATIC_PINS)} continue
        if {[bounded_by_max_delay [get_ports $name] -from]} continue
    } elseif {[string match "*unconstrained endpoint*" $kind]} {
        set object [get_pins -quiet $name]
        if {$object eq ""} { set object [get_ports $name] }
        if {[bounded_by_max_delay $object -to]} continue
        if {[reached_from_static_pins $object]} continue
    }
    lappend faults "check_setup, $kind: $name"
}

# Every name in the constraints must match an object. They are read again here into a
# session that is not saved, and each name that matches nothing warns.
foreach sdc [list $::env(PAGER_IMPL_SDC) {*}$::env(PAGER_MODE_SDCS)] {
    utl::redirectStringBegin
    read_sdc $sdc
    set report [utl::redirectStringEnd]
    foreach line [split $report \n] {
        if {[regexp -nocase {not found|matches nothing|no .* matched} $line]} {
            lappend faults "[file tail $sdc]: [string trim $line]"
        }
    }
}

# MACROS
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed in place ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
if {![llength $macros]} {
    lappend faults "no macro in the design"
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/power_grid_$net.rpt} message]} {
        lappend faults "supply net $net: $message"
    }
}

if {[llength $faults]} {
    foreach fault [lrange $faults 0 49] { puts "Fault: $fault" }
    utl::error FLW 910 "Global placement checks found [llength $faults] faults."
}
utl::info FLW 911 "Global placement checks passed."

# LAYOUT FOR THE OTHER TOOLS
# The placed layout goes on as DEF, which every OpenROAD reads, and as a netlist with
# its scan chains for the equivalence check.
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
