# LIBRARIES AND LAYOUT
foreach lef $::env(POWER_LEFS) { read_lef $lef }
read_def $::env(POWER_DEF)
set block [ord::get_db_block]
set out $::env(POWER_OUT)
file mkdir $out
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]]} { lappend nets $net }
}
if {![llength $nets]} { error "the layout has no supply net with special wires" }

# SHAPES
# Every wire, via and instance pin of each supply net, for the current density check,
# which needs the width of each wire and the cut count of each via.
proc microns {args} {
    lmap value $args { ord::dbu_to_microns $value }
}

proc write_shapes {net file} {
    set stream [open $file w]
    puts $stream "kind,layer,x0,y0,x1,y1,cuts,cut_width,cut_height,owner"
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                puts $stream [join [list wire [[$box getTechLayer] getName] \
                    {*}[microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0 0 0 ""] ,]
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            lassign [$box getViaXY] x y
            set cuts {}
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    lappend cuts $shape
                    continue
                }
                puts $stream [join [list wire [$layer getName] {*}[microns [expr {$x + [$shape xMin]}] \
                    [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]] 0 0 0 via] ,]
            }
            set first [lindex $cuts 0]
            set x0 [expr {$x + [tcl::mathfunc::min {*}[lmap cut $cuts { $cut xMin }]]}]
            set y0 [expr {$y + [tcl::mathfunc::min {*}[lmap cut $cuts { $cut yMin }]]}]
            set x1 [expr {$x + [tcl::mathfunc::max {*}[lmap cut $cuts { $cut xMax }]]}]
            set y1 [expr {$y + [tcl::mathfunc::max {*}[lmap cut $cuts { $cut yMax }]]}]
            puts $stream [join [list via [[$first getTechLayer] getName] {*}[microns $x0 $y0 $x1 $y1] \
                [llength $cuts] {*}[microns [$first getDX] [$first getDY]] ""] ,]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isPad]} {
            set kind pad
        } elseif {[[$inst getMaster] isBlock]} {
            set kind macro
        } else {
            set kind cell
        }
        foreach pair [$iterm getGeometries] {
            lassign $pair layer rect
            puts $stream [join [list $kind [$layer getName] \
                {*}[microns [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] 0 0 0 [$inst getName]] ,]
        }
    }
    close $stream
}

# The first of the two sessions below writes them.
set grid_session [expr {[info exists ::env(POWER_GRID_POWER)] && $::env(POWER_GRID_POWER) ne ""}]
if {!$grid_session} {
    foreach net $nets {
        write_shapes $net $out/[$net getName].shapes.csv
    }
}
if {[info exists ::env(POWER_SHAPES_ONLY)] && $::env(POWER_SHAPES_ONLY)} { exit }

# POWER
# The grid solver adds the power that the timer gives an instance to the power set on
# it, so a session with Liberty counts every instance twice. The first session therefore
# works out the power of every instance, writes it to a table and starts this script
# again, and the second session, without Liberty, sets that power on the instances and
# solves the grid.
if {!$grid_session} {
    foreach lib $::env(POWER_LIBS) { read_liberty $lib }
    read_sdc $::env(POWER_SDC)
    if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} { read_spef $::env(POWER_SPEF) }

    # The activity file must cover the search window of the workload alone, since the
    # grid is sized for that window and not for the average over the whole run. A Tcl file
    # is an annotation script of set_power_activity commands, as a sign-off run writes one.
    set activity [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : ""}]
    set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : ""}]
    if {$activity eq ""} {
        set_power_activity -global -activity $::env(POWER_FALLBACK_ACTIVITY) -duty 0.5
        set_power_activity -input -activity $::env(POWER_FALLBACK_ACTIVITY) -duty 0.5
        set source "fallback: set_power_activity of $::env(POWER_FALLBACK_ACTIVITY) on every pin, not the workload"
    } elseif {[string match *.saif $activity]} {
        read_saif -scope $scope $activity
        set source "SAIF $activity"
    } elseif {[string match *.tcl $activity]} {
        # The script keeps its table in the namespace so, which must exist before it runs.
        namespace eval ::so {}
        source $activity
        set source "annotation script $activity"
    } else {
        read_vcd -scope $scope $activity
        set source "VCD $activity"
    }
    utl::redirectStringBegin
    report_activity_annotation
    set annotation [join [split [string trim [utl::redirectStringEnd]] \n] "; "]

    # INSTANCE POWER
    # Liberty gives a pad one figure for its core and I/O supplies together, mostly the
    # drivers' I/O current, so the pads' own current is left out. With a target figure,
    # every other instance is scaled to it, keeping the activity's spread.
    set scene [sta::cmd_scene]

    # The table keeps every instance's own figures, the pads' too.
    set table ""
    if {[info exists ::env(POWER_TABLE)] && $::env(POWER_TABLE) ne ""} {
        set table [open $::env(POWER_TABLE) w]
        puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    }
    set core_watts 0.0
    set powers {}
    foreach cell [sta::network_leaf_instances] {
        if {[$cell liberty_cell] eq "NULL"} continue
        set inst [sta::sta_to_db_inst $cell]
        set figures [sta::instance_power $cell $scene]
        if {$table ne ""} {
            puts $table [join [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] {*}$figures] \t]
        }
        set watts [expr {[$inst isPad] ? 0.0 : [lindex $figures 3]}]
        set core_watts [expr {$core_watts + $watts}]
        lappend powers $inst $watts
    }
    if {$table ne ""} { close $table }
    set scale 1.0
    set target [expr {[info exists ::env(POWER_TARGET_MW)] ? $::env(POWER_TARGET_MW) : ""}]
    if {$target ne ""} {
        set scale [expr {$target * 1e-3 / $core_watts}]
        append source ", scaled from [format %.2f [expr {$core_watts * 1e3}]] mW to the target of $target mW"
    }
    set grid_power $out/grid_power.tsv
    set stream [open $grid_power w]
    foreach {inst watts} $powers {
        puts $stream "[$inst getName]\t[expr {$watts * $scale}]"
    }
    close $stream

    set summary [open $out/power.txt w]
    puts $summary "activity: $source"
    puts $summary "annotation: $annotation"
    puts $summary "core power: [format %.2f [expr {$core_watts * $scale * 1e3}]] mW at $::env(POWER_VOLTAGE) V"
    close $summary
    set ::env(POWER_GRID_POWER) $grid_power
    exec openroad -no_init -exit -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
    exit
}

# GRID POWER
set scene [sta::cmd_scene]
set stream [open $::env(POWER_GRID_POWER)]
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name watts
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "$::env(POWER_GRID_POWER) names $name, which the layout lacks" }
    psm::set_inst_power $inst $scene $watts
}
close $stream

# SOURCES
# Each rail is fed at its supply pads: the I/O pads that a bond pad of the rail
# touches. The feed point is the pad's pin on the grid's top layers that lies
# nearest to the core, where the pad connection or the pad ring's rail meets it.
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc top_layers {net} {
    set levels {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} { lappend levels [[$box getTechLayer] getRoutingLevel] }
        }
    }
    set levels [lsort -integer -unique $levels]
    return [lrange $levels end-1 end]
}

proc touches {a b} {
    expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}
}

proc supply_pads {net} {
    set pads {}
    foreach iterm [$net getITerms] {
        set bond [$iterm getInst]
        if {![string match COVER* [[$bond getMaster] getType]]} continue
        foreach other [$net getITerms] {
            set pad [$other getInst]
            if {[$pad isPad] && [touches [$pad getBBox] [$bond getBBox]]} { lappend pads $other }
        }
    }
    return [lsort -unique $pads]
}

proc strapped {net iterm} {
    foreach pair [$iterm getGeometries] {
        lassign $pair layer rect
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer && [touches $box $rect]} { return 1 }
            }
        }
    }
    return 0
}

proc feed_point {iterm levels x y} {
    set best {}
    foreach pair [$iterm getGeometries] {
        lassign $pair layer rect
        if {[$layer getRoutingLevel] ni $levels} continue
        set dx [expr {max([$rect xMin] - $x, $x - [$rect xMax], 0)}]
        set dy [expr {max([$rect yMin] - $y, $y - [$rect yMax], 0)}]
        set key [list [expr {hypot($dx, $dy)}] [expr {-[$layer getRoutingLevel]}]]
        if {$best eq "" || [lindex $key 0] < [lindex $best 0 0] ||
            ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1])} {
            set best [list $key $layer $rect]
        }
    }
    return [lrange $best 1 2]
}

# ANALYSIS
set voltage $::env(POWER_VOLTAGE)
set summary [open $out/power.txt a]
foreach net $nets {
    set name [$net getName]
    set level [expr {[$net getSigType] eq "POWER" ? $voltage : 0.0}]
    set_pdnsim_net_voltage -net $name -voltage $level
    set pads [supply_pads $net]
    if {![llength $pads]} { error "no supply pad feeds $name" }
    set levels [top_layers $net]
    set stream [open $out/$name.vsrc w]
    foreach iterm $pads {
        lassign [feed_point $iterm $levels $core_x $core_y] layer rect
        if {$rect eq ""} { error "pad [[$iterm getInst] getName] has no pin on the top layers of $name" }
        set x [ord::dbu_to_microns [expr {([$rect xMin] + [$rect xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$rect yMin] + [$rect yMax]) / 2}]]
        set size [ord::dbu_to_microns [expr {min([$rect dx], [$rect dy])}]]
        puts $stream "$x,$y,$size,$level"
        set joint [expr {[strapped $net $iterm] ? "" : ", with no grid wire on its pins"}]
        puts $summary "source $name: [[$iterm getInst] getName] [$layer getName] ($x, $y) size $size$joint"
    }
    close $stream
    utl::teeFileBegin $out/$name.log
    analyze_power_grid -net $name -vsrc $out/$name.vsrc -enable_em \
        -em_outfile $out/$name.current.csv -voltage_file $out/$name.voltage.csv
    utl::teeFileEnd
}
close $summary
