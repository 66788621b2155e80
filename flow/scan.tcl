# NETLIST WALKING
proc scan_block {} {
    return [ord::get_db_block]
}

proc scan_master {inst} {
    return [[$inst getMaster] getName]
}

proc scan_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

proc scan_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

# The port whose input pad drives this net through buffers, or empty.
proc scan_source_port {net} {
    while {1} {
        set driver [scan_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match sg13g2_buf_* [scan_master $inst]]} {
            set net [scan_pin_net $inst A]
            continue
        }
        if {[$inst isPad]} {
            set pad_net [scan_pin_net $inst pad]
            if {$pad_net eq "NULL"} { return "" }
            foreach bterm [$pad_net getBTerms] { return [$bterm getName] }
        }
        return ""
    }
}

# The clock port that reaches a register's clock pin, through buffers, inverters,
# clock gates and the input pad, with the count of inversions; empty if none.
proc scan_clock_of {inst} {
    set net [scan_pin_net $inst CLK]
    set inversions 0
    while {1} {
        set driver [scan_driver $net]
        if {$driver eq ""} { return {} }
        set cell [$driver getInst]
        set master [scan_master $cell]
        if {[string match sg13g2_buf_* $master]} {
            set net [scan_pin_net $cell A]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [scan_pin_net $cell A]
            incr inversions
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [scan_pin_net $cell CLK]
        } elseif {[$cell isPad]} {
            set port [scan_source_port $net]
            if {$port eq ""} { return {} }
            return [list $port $inversions]
        } else {
            return {}
        }
    }
}

# The two-input AND gate of the scan_gate wrapper that reads this port through the
# pad and buffers.
proc scan_gate_of_input {port} {
    set nets [list [[[scan_block] findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
            set inst [$iterm getInst]
            set master [scan_master $inst]
            if {[string match sg13g2_and2_* $master]} { return $inst }
            if {[string match sg13g2_buf_* $master] || [$inst isPad]} {
                foreach out [$inst getITerms] {
                    if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    error "scan: no gate reads port $port"
}

# The two-input AND gate that drives this output port through the pad and buffers.
proc scan_gate_of_output {port} {
    set net [[[scan_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isPad]} {
            set net [scan_pin_net [$iterm getInst] c2p]
            break
        }
    }
    while {1} {
        set driver [scan_driver $net]
        if {$driver eq ""} { error "scan: nothing drives port $port" }
        set inst [$driver getInst]
        set master [scan_master $inst]
        if {[string match sg13g2_and2_* $master]} { return $inst }
        if {![string match sg13g2_buf_* $master]} {
            error "scan: port $port is driven by [$inst getName], not by a scan gate"
        }
        set net [scan_pin_net $inst A]
    }
}

# The input of a scan gate that does not come from test_mode.
proc scan_gate_data_pin {gate} {
    foreach pin {A B} {
        if {[scan_source_port [scan_pin_net $gate $pin]] ne "test_mode"} { return [$gate findITerm $pin] }
    }
    error "scan: both inputs of [$gate getName] come from test_mode"
}

proc scan_gates {} {
    set gates [list [scan_gate_of_input scan_en]]
    for {set chain 0} {$chain < 3} {incr chain} {
        lappend gates [scan_gate_of_input "scan_in\[$chain\]"] [scan_gate_of_output "scan_out\[$chain\]"]
    }
    return $gates
}

proc scan_enable_net {} {
    set gate [scan_gate_of_input scan_en]
    if {[scan_source_port [[scan_gate_data_pin $gate] getNet]] ne "scan_en"} {
        error "scan: [$gate getName] does not gate scan_en with test_mode"
    }
    return [scan_pin_net $gate X]
}

# HELD CELLS
# Clock gates, scan gates, pads and macros are held as the RTL instantiates them.
proc scan_hold_cells {} {
    set held 0
    foreach inst [[scan_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isPad] || [string match sg13g2_*lgcp_* [$master getName]]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    foreach gate [scan_gates] {
        $gate setDoNotTouch 1
        incr held
    }
    utl::info FLW 901 "Held $held clock gates, scan gates, pads and macros."
}
