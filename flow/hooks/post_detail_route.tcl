# BOND PAD JOINTS
# A bond pad only abuts the outer pin of its pad cell, and extraction joins no shapes
# that merely touch. A short Metal5 wire joins them on the port's net: from inside the
# pin, across the shared edge into the bond pad, and sideways out past the bond pad's
# corner into the gap between bond pads, where the port's pin sits. Each of its three
# points meets one pin only, as the wire ordering of extraction demands. The stub leaves
# the pad opening by 7.5 um, since the kit's Pad.fR wants 7 um of metal wherever metal
# exits a pad, and the rest of the wire stays short.
proc join_bond_pad {bond} {
    set layer [[ord::get_db_tech] findLayer Metal5]
    set half [expr {[$layer getWidth] / 2}]
    set step [expr {4 * [$layer getWidth]}]
    set exit [ord::microns_to_dbu 7.5]
    set box [$bond getBBox]
    set bond_iterm [lindex [$bond getITerms] 0]
    set net [$bond_iterm getNet]
    if {$net eq "NULL"} { error "bond pad [$bond getName] is on no net" }
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} { error "net [$net getName] has [llength $bterms] ports" }
    set bterm [lindex $bterms 0]
    foreach iterm [$net getITerms] {
        if {![[$iterm getInst] isPad]} continue
        foreach pair [$iterm getGeometries] {
            lassign $pair pin_layer rect
            if {$pin_layer ne $layer} continue
            # inward: the direction from the bond pad across the shared edge into the pin
            if {[$rect yMin] == [$box yMax] || [$rect yMax] == [$box yMin]} {
                set horizontal 1
                set inward [expr {[$rect yMin] == [$box yMax] ? 1 : -1}]
                set edge [expr {$inward > 0 ? [$box yMax] : [$box yMin]}]
                set start [expr {max([$rect xMin], [$box xMin])}]
                set outside [expr {min([$rect xMin], [$box xMin]) - $exit}]
                set along [expr {$start + $step}]
                set points [list $along [expr {$edge + $inward * $step}] \
                    $along [expr {$edge - $inward * $step}] $outside [expr {$edge - $inward * $step}]]
            } elseif {[$rect xMin] == [$box xMax] || [$rect xMax] == [$box xMin]} {
                set horizontal 0
                set inward [expr {[$rect xMin] == [$box xMax] ? 1 : -1}]
                set edge [expr {$inward > 0 ? [$box xMax] : [$box xMin]}]
                set start [expr {max([$rect yMin], [$box yMin])}]
                set outside [expr {min([$rect yMin], [$box yMin]) - $exit}]
                set along [expr {$start + $step}]
                set points [list [expr {$edge + $inward * $step}] $along \
                    [expr {$edge - $inward * $step}] $along [expr {$edge - $inward * $step}] $outside]
            } else {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            set wire [odb::dbWire_create $net]
            set encoder [odb::dbWireEncoder]
            $encoder begin $wire
            $encoder newPath $layer ROUTED
            $encoder addPoint {*}[lrange $points 0 1]
            $encoder addITerm $iterm
            $encoder addPoint {*}[lrange $points 2 3]
            $encoder addITerm $bond_iterm
            $encoder addPoint {*}[lrange $points 4 5]
            $encoder addBTerm $bterm
            $encoder end

            # The port's pin covers the stub and reaches just into the bond pad, short of
            # the wire's middle point, so that the pin itself touches the bond pad too.
            foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
            set bpin [odb::dbBPin_create $bterm]
            set across [list [expr {$edge - $inward * ($step + $half)}] [expr {$edge - $inward * ($step - $half)}]]
            set along [list [expr {$outside - $half}] [expr {$start + 3 * $step / 8}]]
            if {$horizontal} {
                odb::dbBox_create $bpin $layer [tcl::mathfunc::min {*}$along] [tcl::mathfunc::min {*}$across] \
                    [tcl::mathfunc::max {*}$along] [tcl::mathfunc::max {*}$across]
            } else {
                odb::dbBox_create $bpin $layer [tcl::mathfunc::min {*}$across] [tcl::mathfunc::min {*}$along] \
                    [tcl::mathfunc::max {*}$across] [tcl::mathfunc::max {*}$along]
            }
            $bpin setPlacementStatus FIRM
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
