# LIBRARIES AND LAYOUT
foreach lef $::env(CLOCK_LEFS) { read_lef $lef }
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]
set mode $::env(CLOCK_MODE)
set out $::env(CLOCK_OUT)
file mkdir $out

set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
    set suffix [string toupper $corner]
    foreach lib $::env(CLOCK_LIBS_$suffix) { read_liberty -corner $corner $lib }
}

# CONSTRAINTS
# The mode files source the common file by a path from the repository's top.
read_sdc $::env(CLOCK_SDC)
if {[info exists ::env(CLOCK_EXTRA_SDC)] && $::env(CLOCK_EXTRA_SDC) ne ""} {
    read_sdc $::env(CLOCK_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# PARASITICS
foreach corner $corners {
    read_spef -corner $corner $::env(CLOCK_SPEF_[string toupper $corner])
}

# Drivers whose nets the parasitics miss, one a line after a count
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set unannotated [lmap line [split [utl::redirectStringEnd] \n] { string trim $line }]

# CLOCK TREE
# Each clock is followed from its port through the input pad, buffers, inverters and
# clock gates. Every other pin that it reaches is a sink.
proc tree_cell {master} {
    regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} { incr count }
    }
    return $count
}

proc tdo_flop {block} {
    set net [[$block findBTerm tdo] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isPad]} { set net [[[$iterm getInst] findITerm c2p] getNet] }
    }
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} { return [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
}

set tdo_flop [tdo_flop $block]
set net_file [open $out/$mode.nets.csv w]
puts $net_file "clock,net,driver,level,fanout,annotated"
set sinks {}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "clock $name has no port of that name" }
    set frontier [list [list [$port getNet] 0]]
    set seen [dict create]
    while {[llength $frontier]} {
        lassign [lindex $frontier 0] net level
        set frontier [lrange $frontier 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver port
        set annotated 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
            set driver [[$iterm getInst] getName]
            set annotated [expr {"$driver/[[$iterm getMTerm] getName]" ni $unannotated}]
        }
        puts $net_file [join [list $name [$net getName] $driver $level [load_count $net] $annotated] ,]

        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
            if {[string match *bondpad* $master]} continue
            if {[$inst isPad]} {
                set output [[$inst findITerm p2c] getNet]
                if {$output ne "NULL"} { lappend frontier [list $output [expr {$level + 1}]] }
            } elseif {[tree_cell $master] && $pin in {A CLK}} {
                foreach output [$inst getITerms] {
                    if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend frontier [list [$output getNet] [expr {$level + 1}]]
                    }
                }
            } else {
                # Found by exact name, since the flops' names hold brackets.
                set sink [sta::find_pin [$iterm getName]]
                if {$sink eq "NULL" || $sink eq ""} { error "no timing pin for [$iterm getName]" }
                if {[[$inst getMaster] isBlock]} {
                    set kind macro
                } elseif {[$inst getName] eq $tdo_flop} {
                    set kind tdo
                } elseif {[get_property $sink is_register_clock]} {
                    set kind flop
                } else {
                    set kind other
                }
                lappend sinks [list $name $kind $sink $level]
            }
        }
    }
}
close $net_file

# ARRIVALS
# The arrival at each sink of the clock's rising edge at its port, early and late with
# the mode's derates, read per pin and per corner.
set sink_file [open $out/$mode.sinks.csv w]
puts $sink_file "mode,corner,clock,kind,pin,level,early_ns,late_ns"
foreach corner $corners {
    foreach entry $sinks {
        lassign $entry name kind sink level
        utl::redirectStringBegin
        report_arrival -scene $corner -digits 4 $sink
        set text [utl::redirectStringEnd]
        set early ""
        set late ""
        foreach line [split $text \n] {
            if {![regexp "^\\($name \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} continue
            foreach {value_early value_late} [list $rise_early $rise_late $fall_early $fall_late] {
                if {$value_late eq "---"} continue
                if {$late eq "" || $value_late > $late} { set late $value_late }
                if {$early eq "" || $value_early < $early} { set early $value_early }
            }
        }
        puts $sink_file [join [list $mode $corner $name $kind [get_full_name $sink] $level $early $late] ,]
    }
}
close $sink_file
puts "clock report: $mode, [llength $sinks] sinks over [llength [get_clocks *]] clocks, TDO flop $tdo_flop"
