# SCAN CELLS
set ::scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set ::scan_chain_clocks {0 adc_clk 1 clk 2 clk}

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

# SWAP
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

# Every clk and adc_clk flop becomes its scan twin under the same name, with its scan
# enable on the internal scan enable. The scan input stays open until stitching.
proc scan_swap_flops {} {
    set block [scan_block]
    set db [ord::get_db]
    set enable [scan_enable_net]
    set swapped 0
    set falling {}
    foreach inst [$block getInsts] {
        set master [scan_master $inst]
        if {![dict exists $::scan_twin $master]} continue
        set clock [scan_clock_of $inst]
        if {[lindex $clock 0] ni {clk adc_clk}} continue
        if {[lindex $clock 1] % 2} {
            lappend falling [$inst getName]
            continue
        }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster [dict get $::scan_twin $master]] $name]
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        incr swapped
    }
    if {[llength $falling]} {
        error "scan: [llength $falling] flops take a falling clk or adc_clk edge and need a lockup latch: [lrange $falling 0 9]"
    }
    utl::info FLW 902 "Swapped $swapped flops for scan flops."
}

# STITCH
# The first stage of a synchronizer: its data comes, through buffers, from a tie
# cell, an input pad or a flop of another clock.
proc scan_first_stage {inst domain} {
    set net [scan_pin_net $inst D]
    while {1} {
        set driver [scan_driver $net]
        if {$driver eq ""} { return 1 }
        set source [$driver getInst]
        set master [scan_master $source]
        if {[string match sg13g2_buf_* $master]} {
            set net [scan_pin_net $source A]
            continue
        }
        if {[string match sg13g2_tie* $master] || [$source isPad]} { return 1 }
        if {[$source findITerm CLK] ne "NULL" && [string match sg13g2_*df* $master]} {
            return [expr {[lindex [scan_clock_of $source] 0] ne $domain}]
        }
        return 0
    }
}

# Flops in bands of rows, west to east in one band and back in the next, from north
# to south.
proc scan_order {insts band} {
    set bands {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        dict lappend bands [expr {$y / $band}] [list $x $inst]
    }
    set ordered {}
    set eastward 1
    foreach key [lsort -integer -decreasing [dict keys $bands]] {
        set row [lsort -integer -index 0 [dict get $bands $key]]
        if {!$eastward} { set row [lreverse $row] }
        lappend ordered {*}[lmap item $row {lindex $item 1}]
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

proc scan_q_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [scan_block] "scan_q_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

proc scan_stitch_chains {report} {
    set block [scan_block]
    set band [ord::microns_to_dbu 30.0]

    # Domains
    set members {adc_clk {} clk {}}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [scan_master $inst]]} continue
        set clock [lindex [scan_clock_of $inst] 0]
        if {[dict exists $members $clock]} { dict lappend members $clock $inst }
    }

    # Chain 0 holds the adc_clk flops; chains 1 and 2 share the clk flops, west half
    # and east half. The tck flops of the TAP are not scanned.
    set clk_flops [lmap item [lsort -integer -index 0 [lmap inst [dict get $members clk] {
        list [lindex [$inst getLocation] 0] $inst
    }]] {lindex $item 1}]
    set half [expr {[llength $clk_flops] / 2}]
    set chains [dict create \
        0 [dict get $members adc_clk] \
        1 [lrange $clk_flops 0 [expr {$half - 1}]] \
        2 [lrange $clk_flops $half end]]

    set out [open $report w]
    foreach chain {0 1 2} {
        set domain [dict get $::scan_chain_clocks $chain]
        set flops [scan_order [dict get $chains $chain] $band]
        if {![llength $flops]} { error "scan: chain $chain has no flops" }

        # A chain must not end on the first stage of a synchronizer.
        set last [llength $flops]
        while {$last > 0 && [scan_first_stage [lindex $flops [expr {$last - 1}]] $domain]} { incr last -1 }
        if {$last == 0} { error "scan: chain $chain holds only synchronizer first stages" }
        set tail [lindex $flops [expr {$last - 1}]]
        set flops [concat [lreplace $flops [expr {$last - 1}] [expr {$last - 1}]] [list $tail]]

        # The scan gates are held against the repairs, so each is freed for its edit.
        set head_gate [scan_gate_of_input "scan_in\[$chain\]"]
        set previous [scan_pin_net $head_gate X]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_gated_$chain"]
            $head_gate setDoNotTouch 0
            [$head_gate findITerm X] connect $previous
            $head_gate setDoNotTouch 1
        }
        foreach inst $flops {
            set scd [$inst findITerm SCD]
            if {[$scd getNet] ne "NULL"} { $scd disconnect }
            $scd connect $previous
            set previous [scan_q_net $inst]
            puts $out "$chain $domain [$inst getName]"
        }

        # The tail replaces the tie that the RTL leaves on the scan output gate.
        set tail_gate [scan_gate_of_output "scan_out\[$chain\]"]
        set data [scan_gate_data_pin $tail_gate]
        set tie_net [$data getNet]
        $tail_gate setDoNotTouch 0
        $data disconnect
        $data connect $previous
        $tail_gate setDoNotTouch 1
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            if {[string match sg13g2_tie* [scan_master $tie]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_net
            }
        }
        utl::info FLW 903 "Scan chain $chain on $domain: [llength $flops] flops."
    }
    close $out
}
