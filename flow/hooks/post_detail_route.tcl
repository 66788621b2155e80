# BOND PAD JOINTS
# A bond pad only abuts the outer pin of its pad cell, and extraction does not join
# shapes that merely touch. A short TopMetal2 wire across the shared edge, inside the
# pin and the bond pad, joins them on the port's net and carries the port's pin.
proc join_bond_pad {bond} {
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    set half [expr {[$layer getWidth] / 2}]
    set box [$bond getBBox]
    set net [[lindex [$bond getITerms] 0] getNet]
    if {$net eq "NULL"} { error "bond pad [$bond getName] is on no net" }
    foreach iterm [$net getITerms] {
        if {![[$iterm getInst] isPad]} continue
        foreach pair [$iterm getGeometries] {
            lassign $pair pin_layer rect
            if {$pin_layer ne $layer} continue
            set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
            set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
            if {[$rect yMin] == [$box yMax] || [$rect yMax] == [$box yMin]} {
                set edge [expr {[$rect yMin] == [$box yMax] ? [$rect yMin] : [$rect yMax]}]
                set points [list $x [expr {$edge - $half}] $x [expr {$edge + $half}]]
            } elseif {[$rect xMin] == [$box xMax] || [$rect xMax] == [$box xMin]} {
                set edge [expr {[$rect xMin] == [$box xMax] ? [$rect xMin] : [$rect xMax]}]
                set points [list [expr {$edge - $half}] $y [expr {$edge + $half}] $y]
            } else {
                continue
            }
            set wire [$net getWire]
            if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
            set encoder [odb::dbWireEncoder]
            $encoder append $wire
            $encoder newPath $layer ROUTED
            $encoder addPoint {*}[lrange $points 0 1]
            $encoder addITerm [lindex [$bond getITerms] 0]
            $encoder addPoint {*}[lrange $points 2 3]
            $encoder addITerm $iterm
            foreach bterm [$net getBTerms] { $encoder addBTerm $bterm }
            $encoder end

            # The port's pin straddles the shared edge between the wire's ends, since
            # extraction refuses a port pin wholly inside the pin of an instance, and a
            # wire end that meets two pins.
            lassign $points x1 y1 x2 y2
            set middle_x [expr {($x1 + $x2) / 2}]
            set middle_y [expr {($y1 + $y2) / 2}]
            set reach_x [expr {$x1 == $x2 ? $half : $half / 2}]
            set reach_y [expr {$y1 == $y2 ? $half : $half / 2}]
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $layer [expr {$middle_x - $reach_x}] [expr {$middle_y - $reach_y}] \
                    [expr {$middle_x + $reach_x}] [expr {$middle_y + $reach_y}]
                $bpin setPlacementStatus FIRM
            }
            return 1
        }
    }
    return 0
}

set joints 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(IO_BONDPAD_NAME)} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    if {![join_bond_pad $inst]} {
        utl::error FLW 941 "Bond pad [$inst getName] touches no pin of its pad."
    }
    incr joints
}
utl::info FLW 940 "Joined $joints bond pads to their pads."
