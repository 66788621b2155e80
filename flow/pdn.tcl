# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# GRID DIMENSIONS
# Widths, spacings and pitches in um, as the power grid section of the specification
# derives them from the peak current, the drop budget and the current density limits.
set rail_width 0.44
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 4.5
set mesh_width 4.0
set mesh_pitch 75.6
set mesh_offset 20.0
set sram_strap_width 2.0
set sram_strap_pitch 25.0
set sram_strap_offset 5.0

# TopMetal2 lines wider than 5 um need 5 um to a neighbour that runs beside them for
# over 50 um (TM2.bR), which the technology LEF does not hold.
if {$ring_width > 5.0 && $ring_spacing < 5.0} {
    error "core ring: TopMetal2 lines of $ring_width um need 5 um of spacing"
}
if {$mesh_width > 5.0 && $mesh_pitch / 2.0 - $mesh_width < 5.0} {
    error "core mesh: TopMetal2 straps of $mesh_width um need 5 um of spacing"
}
if {$mesh_offset - $mesh_width / 2.0 + $ring_offset < 5.0} {
    error "core mesh: the first TopMetal2 strap runs too close to the ring"
}

# CORE GRID
# The ring joins the supply rails that run through every cell of the pad ring, and the
# twelve core supply pads feed those rails.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset \
    -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch \
    -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}] -offset $mesh_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch \
    -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}] -offset $mesh_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MACRO GRIDS
# Each SRAM has its supplies on Metal4 stripes along the macro's height. Unturned, they
# run north-south and horizontal Metal5 straps cross them, joined to the TopMetal1
# mesh above. Turned, they run east-west beside the Metal5 tracks, and the vertical
# TopMetal1 mesh crosses them instead: the stacked vias for those are drawn after the
# grid, because the grid generator drops every stack from Metal4 to TopMetal1.
set unturned {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
        lappend unturned [$inst getName]
    }
}
define_pdn_grid -macro -name sram_grid -instances $unturned -grid_over_boundary \
    -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -spacing [expr {$sram_strap_pitch / 2.0 - $sram_strap_width}] -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# VIA ARRAYS
# Metal1 to Metal5 wires of 1.4 um and wider take vias of two cuts or more (MINIMUMCUT
# in the technology LEF), so each via that the procedures below draw is one array that
# fills its overlap, never a scatter of single cuts. Sizes are cut, spacing, and the
# enclosures below and above, in database units.
set ::pdn_cut_rules {
    Via4 {Metal4 Metal5 190 290 50 50}
    TopVia1 {Metal5 TopMetal1 420 420 100 420}
    TopVia2 {TopMetal1 TopMetal2 900 1060 500 500}
}

proc pdn_via_array {swire cut_name x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    lassign [dict get $::pdn_cut_rules $cut_name] bottom top size spacing below above
    set enclosure [expr {max($below, $above)}]
    set cols [expr {($x2 - $x1 - 10 - 2 * $enclosure + $spacing) / ($size + $spacing)}]
    set rows [expr {($y2 - $y1 - 10 - 2 * $enclosure + $spacing) / ($size + $spacing)}]
    if {$cols < 1 || $rows < 1 || $cols * $rows < 2} { return 0 }
    set name "pdn_${cut_name}_${cols}x${rows}"
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        set params [$via getViaParams]
        $params setBottomLayer [$tech findLayer $bottom]
        $params setCutLayer [$tech findLayer $cut_name]
        $params setTopLayer [$tech findLayer $top]
        $params setXCutSize $size
        $params setYCutSize $size
        $params setXCutSpacing $spacing
        $params setYCutSpacing $spacing
        $params setXBottomEnclosure $below
        $params setYBottomEnclosure $below
        $params setXTopEnclosure $above
        $params setYTopEnclosure $above
        $params setNumCutCols $cols
        $params setNumCutRows $rows
        $via setViaParams $params
    }
    set x [expr {($x1 + $x2) / 2 / 5 * 5}]
    set y [expr {($y1 + $y2) / 2 / 5 * 5}]
    odb::dbSBox_create $swire $via $x $y STRIPE
    return [expr {$cols * $rows}]
}

# TURNED MACROS
# Where a TopMetal1 strap crosses a Metal4 supply stripe of its own net on a turned
# SRAM, a Metal5 pad joins them through one Via4 array and one TopVia1 array.
proc pdn_connect_turned_macros {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set metal5 [$tech findLayer Metal5]
    set topmetal1 [$tech findLayer TopMetal1]
    set stacks 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set straps {}
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [$box getTechLayer] eq $topmetal1 && [$box getDY] > [$box getDX]} {
                        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
            set swire [odb::dbSWire_create $net ROUTED]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[[$shape getTechLayer] getName] ne "Metal4"} continue
                    set rect [$shape getBox]
                    $transform apply $rect
                    foreach strap $straps {
                        lassign $strap sx1 sy1 sx2 sy2
                        set x1 [expr {max($sx1, [$rect xMin])}]
                        set x2 [expr {min($sx2, [$rect xMax])}]
                        set y1 [expr {max($sy1, [$rect yMin])}]
                        set y2 [expr {min($sy2, [$rect yMax])}]
                        if {$x2 - $x1 < 2000 || $y2 - $y1 < 2000} continue
                        odb::dbSBox_create $swire $metal5 $x1 $y1 $x2 $y2 STRIPE
                        pdn_via_array $swire Via4 $x1 $y1 $x2 $y2
                        pdn_via_array $swire TopVia1 $x1 $y1 $x2 $y2
                        incr stacks
                    }
                }
            }
        }
    }
    if {!$stacks} {
        utl::error FLW 921 "No TopMetal1 strap crosses the supply stripes of a turned macro."
    }
    utl::info FLW 920 "Joined turned macros to the mesh with $stacks via stacks."
}

# SUPPLY PAD STRAPS
# Each core supply pad feeds the ring of its own net through straps of its own, from
# its rail on the pad's core side across the gap to the ring. The straps are sized for
# the pad's design current: the rail's peak current at 1.25 times, shared by its six
# pads, taken twice over for an uneven share. Each strap stays 5 um wide at most, so
# that TM2.bR never applies, and keeps 5 um to every other TopMetal2 line.
set ::supply_pad_current_ma 21.0
set ::supply_strap_width 5.0
set ::supply_strap_space 5.0
set ::strap_limit {TopMetal1 15.0 TopMetal2 16.0} ;# mA per um, the technology LEF's DCCURRENTDENSITY

proc pdn_side {box core} {
    if {[$box yMax] <= [$core yMin]} { return south }
    if {[$box yMin] >= [$core yMax]} { return north }
    if {[$box xMax] <= [$core xMin]} { return west }
    return east
}

# Intervals of [lo, hi] left after taking out the blocked ones.
proc pdn_free_intervals {lo hi blocked} {
    set free [list [list $lo $hi]]
    foreach cut $blocked {
        lassign $cut c1 c2
        set next {}
        foreach span $free {
            lassign $span s1 s2
            if {$c2 <= $s1 || $c1 >= $s2} {
                lappend next $span
                continue
            }
            if {$c1 > $s1} { lappend next [list $s1 $c1] }
            if {$c2 < $s2} { lappend next [list $c2 $s2] }
        }
        set free $next
    }
    return $free
}

# Shapes that a new strap must keep clear of on a layer: every supply wire but the
# ring of its own net, the metal of every via, and the pins of pads on other nets.
proc pdn_foreign_boxes {net layer} {
    set boxes {}
    foreach other [[ord::get_db_block] getNets] {
        if {![$other isSpecial]} continue
        foreach swire [$other getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    if {$other eq $net && [$box getWireShapeType] eq "RING"} continue
                    if {[$box getTechLayer] eq $layer} {
                        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                    continue
                }
                lassign [$box getViaXY] vx vy
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                foreach shape [$via getBoxes] {
                    if {[$shape getTechLayer] eq $layer} {
                        lappend boxes [list [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
                            [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]]
                    }
                }
            }
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPad]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $net} continue
            foreach pair [$iterm getGeometries] {
                lassign $pair shape_layer rect
                if {$shape_layer eq $layer} {
                    lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
    }
    return $boxes
}

proc pdn_connect_supply_pads {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set core [$block getCoreArea]
    set width [ord::microns_to_dbu $::supply_strap_width]
    set space [ord::microns_to_dbu $::supply_strap_space]
    set topmetal1 [$tech findLayer TopMetal1]
    set topmetal2 [$tech findLayer TopMetal2]
    set pads 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_IOPadVdd"} {
            set iterm [$inst findITerm vdd]
        } elseif {$master eq "sg13g2_IOPadVss"} {
            set iterm [$inst findITerm vss]
        } else {
            continue
        }
        set net [$iterm getNet]
        set pad [$inst getBBox]
        set side [pdn_side $pad $core]
        set vertical [expr {$side in {south north}}]

        # The pad's rail nearest the core, on TopMetal1 or TopMetal2.
        set rails {}
        foreach pair [$iterm getGeometries] {
            lassign $pair layer rect
            if {$layer ni [list $topmetal1 $topmetal2]} continue
            set depth [switch $side {
                south { expr {[$rect yMax]} }
                north { expr {-[$rect yMin]} }
                west { expr {[$rect xMax]} }
                east { expr {-[$rect xMin]} }
            }]
            lappend rails [list $depth $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        set rails [lsort -real -decreasing -index 0 $rails]
        set inner [lindex $rails 0 0]
        set pins {}
        foreach rail $rails {
            if {[lindex $rail 0] >= $inner - 3000} { lappend pins [lrange $rail 1 end] }
        }

        # The ring of the net on the pad's side: its box that spans the pad.
        set ring ""
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
                if {$vertical} {
                    if {[$box xMin] > [$pad xMin] || [$box xMax] < [$pad xMax] || [$box getDY] > [$box getDX]} continue
                    if {$side eq "south" && [$box yMax] > [$core yMin]} continue
                    if {$side eq "north" && [$box yMin] < [$core yMax]} continue
                } else {
                    if {[$box yMin] > [$pad yMin] || [$box yMax] < [$pad yMax] || [$box getDX] > [$box getDY]} continue
                    if {$side eq "west" && [$box xMax] > [$core xMin]} continue
                    if {$side eq "east" && [$box xMin] < [$core xMax]} continue
                }
                set ring [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {$ring eq ""} {
            utl::error FLW 923 "Supply pad [$inst getName] faces no ring of [$net getName]."
        }

        # Across: from the outer edge of the pad's rail to the far edge of the ring.
        # Along: where the pad's rails on both top layers overlap.
        lassign [lindex $pins 0] - px1 py1 px2 py2
        foreach pin $pins {
            lassign $pin - x1 y1 x2 y2
            if {$vertical} {
                set px1 [expr {max($px1, $x1)}]
                set px2 [expr {min($px2, $x2)}]
                set py1 [expr {min($py1, $y1)}]
                set py2 [expr {max($py2, $y2)}]
            } else {
                set px1 [expr {min($px1, $x1)}]
                set px2 [expr {max($px2, $x2)}]
                set py1 [expr {max($py1, $y1)}]
                set py2 [expr {min($py2, $y2)}]
            }
        }
        lassign $ring ring_layer rx1 ry1 rx2 ry2
        if {$vertical} {
            set across [expr {$side eq "south" ? [list $py1 $ry2] : [list $ry1 $py2]}]
            set along [list [expr {max($px1, [$pad xMin])}] [expr {min($px2, [$pad xMax])}]]
        } else {
            set across [expr {$side eq "west" ? [list $px1 $rx2] : [list $rx1 $px2]}]
            set along [list [expr {max($py1, [$pad yMin])}] [expr {min($py2, [$pad yMax])}]]
        }
        lassign $across a1 a2

        # TopMetal2 first; TopMetal1 where another net's TopMetal2 crosses the path.
        set placed 0
        foreach layer [list $topmetal2 $topmetal1] {
            # A pin on the strap's own layer is met on its own edge, since the pad's
            # obstruction on that layer surrounds it. A pad with rails on both top layers
            # (the VDD pad) joins them with TopVia2 of its own, so there the strap takes
            # no via inside the pad, where one would fall among the pad's (TV2.a, TV2.b).
            # A pad with a rail on the other layer alone (the VSS pad, TopMetal1) has no
            # TopVia2 under it, and the strap meets that rail through a via of its own.
            set own 0
            foreach pin $pins {
                lassign $pin pin_layer x1 y1 x2 y2
                if {$pin_layer ne $layer} continue
                set own 1
                if {$vertical} {
                    set a1 [expr {$side eq "south" ? $y1 : $a1}]
                    set a2 [expr {$side eq "north" ? $y2 : $a2}]
                } else {
                    set a1 [expr {$side eq "west" ? $x1 : $a1}]
                    set a2 [expr {$side eq "east" ? $x2 : $a2}]
                }
            }
            set blocked {}
            foreach box [pdn_foreign_boxes $net $layer] {
                lassign $box bx1 by1 bx2 by2
                if {$vertical} {
                    if {$by2 <= $a1 || $by1 >= $a2} continue
                    lappend blocked [list [expr {$bx1 - $space}] [expr {$bx2 + $space}]]
                } else {
                    if {$bx2 <= $a1 || $bx1 >= $a2} continue
                    lappend blocked [list [expr {$by1 - $space}] [expr {$by2 + $space}]]
                }
            }
            set free [pdn_free_intervals {*}$along $blocked]
            set straps {}
            foreach span $free {
                lassign $span s1 s2
                for {set s $s1} {$s + $width <= $s2} {set s [expr {$s + $width + $space}]} {
                    lappend straps [list $s [expr {$s + $width}]]
                }
            }
            if {![llength $straps]} continue
            set swire [odb::dbSWire_create $net ROUTED]
            foreach strap $straps {
                lassign $strap s1 s2
                if {$vertical} {
                    set box [list $s1 $a1 $s2 $a2]
                } else {
                    set box [list $a1 $s1 $a2 $s2]
                }
                odb::dbSBox_create $swire $layer {*}$box STRIPE
                # Vias where the strap meets the ring on the other top layer, and the pad's
                # rail on that layer if the pad has none on the strap's.
                set targets [list $ring]
                if {!$own} { set targets [concat $pins $targets] }
                foreach target $targets {
                    lassign $target target_layer tx1 ty1 tx2 ty2
                    if {$target_layer eq $layer} continue
                    lassign $box x1 y1 x2 y2
                    set ox1 [expr {max($x1, $tx1)}]
                    set oy1 [expr {max($y1, $ty1)}]
                    set ox2 [expr {min($x2, $tx2)}]
                    set oy2 [expr {min($y2, $ty2)}]
                    if {$ox2 <= $ox1 || $oy2 <= $oy1} continue
                    pdn_via_array $swire TopVia2 $ox1 $oy1 $ox2 $oy2
                }
            }
            set capacity [expr {[llength $straps] * $::supply_strap_width * 0.7 * [dict get $::strap_limit [$layer getName]]}]
            if {$capacity < $::supply_pad_current_ma} {
                utl::error FLW 927 "[$inst getName]: its straps carry [format %.1f $capacity] mA, under $::supply_pad_current_ma mA."
            }
            utl::info FLW 924 "[$inst getName]: [llength $straps] straps on [$layer getName] to the [$net getName] ring, [format %.0f $capacity] mA."
            set placed 1
            break
        }
        if {!$placed} {
            utl::error FLW 925 "No strap fits between supply pad [$inst getName] and its ring."
        }
        incr pads
    }
    utl::info FLW 926 "Strapped $pads core supply pads to the ring."
}
