# CLOCK ROOTS
# Each clock pad drives one root buffer, and the tree builder starts from that buffer,
# so the trunk from the pad to the root is a single wire and the tree itself is
# balanced about the root. The clk root stands at the core centre, since clk clocks
# registers all over the core; the adc_clk and tck roots stand at the centre of their
# own registers, which lie near the ADC pins and the test logic.

proc clock_root_pad {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[[$iterm getInst] isPad]} { return [$iterm getInst] }
    }
    error "clock root: no pad on port $port"
}

proc clock_root {port master place} {
    set block [ord::get_db_block]
    set pad [clock_root_pad $port]
    set trunk [[$pad findITerm p2c] getNet]
    set loads {}
    foreach iterm [$trunk getITerms] {
        if {[$iterm getInst] ne $pad} { lappend loads $iterm }
    }
    if {![llength $loads]} { error "clock root: the $port pad drives nothing" }

    # Root location
    if {$place eq "core"} {
        set core [$block getCoreArea]
        set x [expr {([$core xMin] + [$core xMax]) / 2}]
        set y [expr {([$core yMin] + [$core yMax]) / 2}]
    } else {
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {$sum_x / [llength $loads]}]
        set y [expr {$sum_y / [llength $loads]}]
    }

    # Root buffer and its net
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${port}_root_buffer]
    set net [odb::dbNet_create $block ${port}_root]
    $net setSigType CLOCK
    [$root findITerm A] connect $trunk
    [$root findITerm X] connect $net
    # Clock gates are kept cells, so their hold is lifted while their clock pin moves.
    foreach iterm $loads {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $kept
    }
    $root setLocation [expr {int($x)}] [expr {int($y)}]
    $root setPlacementStatus PLACED
    $root setDoNotTouch 1
    utl::info FLW 960 "$port: root buffer at ([format %.1f [expr {$x / 1000.0}]], [format %.1f [expr {$y / 1000.0}]]) um for [llength $loads] loads."
}
