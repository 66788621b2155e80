# TDO BRANCH
# tdo must be valid 10 ns after the falling TCK edge at the pins, and a TDO flop on the
# balanced tck tree loses most of that to the tree. It takes its own branch instead: one
# inverter straight off the tck pad, with the flop beside the tdo pad. The flop is an
# offset register of the sign-off, clocked apart from the others on purpose.

proc tdo_pad_of {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[[$iterm getInst] isPad]} { return [$iterm getInst] }
    }
    error "tdo branch: no pad on port $port"
}

# The flop that drives a net through buffers and inverters.
proc tdo_source_flop {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "tdo branch: [$net getName] has no driver" }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[$driver findITerm CLK] ne "NULL"} {
            return $driver
        } else {
            error "tdo branch: [$driver getName] drives tdo and is no flop"
        }
    }
}

# Inversions from the tck pad to a clock pin, through buffers, inverters and clock gates.
proc tdo_clock_inversions {iterm} {
    set inversions 0
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getIoType] eq "OUTPUT"} { set driver [$load getInst] }
        }
        if {$driver eq "" || [$driver isPad]} { return $inversions }
        if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} { incr inversions }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        set net [$input getNet]
    }
}

proc tdo_branch {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set tdo_pad [tdo_pad_of tdo]
    set tck_pad [tdo_pad_of tck]
    set flop [tdo_source_flop [[$tdo_pad findITerm c2p] getNet]]
    set clock_pin [$flop findITerm CLK]
    set master [expr {[tdo_clock_inversions $clock_pin] % 2 ? "sg13g2_inv_4" : "sg13g2_buf_4"}]

    # Branch
    set old [$clock_pin getNet]
    set driver [odb::dbInst_create $block [$db findMaster $master] tdo_clock_driver]
    set branch [odb::dbNet_create $block tdo_clock]
    $branch setSigType CLOCK
    [$driver findITerm A] connect [[$tck_pad findITerm p2c] getNet]
    [$driver findITerm [expr {$master eq "sg13g2_inv_4" ? "Y" : "X"}]] connect $branch
    $clock_pin disconnect
    $clock_pin connect $branch

    # The old drivers go, up the tree, while each fed this flop alone. The flop takes the falling
    # edge through an inverter, which may have been the only sink of its leaf buffer.
    while {[llength [$old getITerms]] == 1} {
        set orphan [[lindex [$old getITerms] 0] getInst]
        if {[$orphan isPad]} break
        set input [$orphan findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $orphan
        odb::dbNet_destroy $old
        if {$next eq "NULL"} break
        set old $next
    }

    # Places: in the core, in front of the tdo pad, which sits on the south side.
    set pad_box [$tdo_pad getBBox]
    set x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin]), [$core xMax] - 20000)}]
    set y [$core yMin]
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    $driver setLocation $x [expr {$y + 3780}]
    $driver setPlacementStatus PLACED
    detailed_placement
    $driver setDoNotTouch 1
    $branch setDoNotTouch 1
    estimate_parasitics -placement
    utl::info FLW 930 "[$flop getName] clocked by its own $master off the tck pad."
}
