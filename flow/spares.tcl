# SPARE CELLS
# A group holds two scan flops and one of each gate below, in one row. The flops hang on
# the clk trunk, the core reset and the scan enable, so the tree builder takes them in like
# any register, and an ECO rewires only their D and Q, or SCD and Q to join a chain. Every
# other input sits on the group's tie cells, and every output is open.
set ::spare_flop_master sg13g2_sdfrbp_1
set ::spare_gate_masters {
    nand2_0 sg13g2_nand2_1
    nand2_1 sg13g2_nand2_1
    nor2_0 sg13g2_nor2_1
    nor2_1 sg13g2_nor2_1
    inv_0 sg13g2_inv_1
    inv_1 sg13g2_inv_1
    mux2 sg13g2_mux2_1
    xor2 sg13g2_xor2_1
    aoi21 sg13g2_a21oi_1
    buf sg13g2_buf_2
}
set ::spare_tie_master sg13g2_tielo
set ::spare_tie_fanout 8

# GRID
# One group for each square of the grid that holds enough free rows. Groups keep clear of
# the SRAMs' halos and of the blocked channels between them.
set ::spare_squares 8
set ::spare_min_row_fraction 0.25
set ::spare_keepout_um 15.0

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 980 "Spare cells: no master $name." }
    return $master
}

# The net that the clk pad drives, and the core reset after its synchronizer.
proc spare_clock_net {} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$inst isPad]} { return [[$inst findITerm p2c] getNet] }
    }
    utl::error FLW 981 "Spare cells: no pad on port clk."
}

proc spare_reset_net {} {
    set mux [[ord::get_db_block] findInst core.u_clk_reset_sync.bypass_mux]
    if {$mux eq "NULL"} { utl::error FLW 982 "Spare cells: no clk reset synchronizer." }
    return [[$mux findITerm X] getNet]
}

# Boxes that no group may touch: each macro widened by the keep-out, and every placement
# blockage, which covers the channels between SRAMs.
proc spare_blocked_boxes {} {
    set keepout [ord::microns_to_dbu $::spare_keepout_um]
    set boxes {}
    foreach macro [macro_boxes] {
        lassign $macro x1 y1 x2 y2
        lappend boxes [list [expr {$x1 - $keepout}] [expr {$y1 - $keepout}] [expr {$x2 + $keepout}] [expr {$y2 + $keepout}]]
    }
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Free stretches of a row segment, between x1 and x2, that no blocked box covers.
proc spare_free_spans {x1 x2 y1 y2 boxes} {
    set spans [list [list $x1 $x2]]
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$by2 <= $y1 || $by1 >= $y2} continue
        set next {}
        foreach span $spans {
            lassign $span sx1 sx2
            if {$bx2 <= $sx1 || $bx1 >= $sx2} {
                lappend next $span
                continue
            }
            if {$bx1 > $sx1} { lappend next [list $sx1 $bx1] }
            if {$bx2 < $sx2} { lappend next [list $bx2 $sx2] }
        }
        set spans $next
    }
    return $spans
}

# The legal place in the square nearest its centre for a group of the given width, as
# {row x cost}, and the square's free row area.
proc spare_place_in_square {sx1 sy1 sx2 sy2 width boxes} {
    set centre_x [expr {($sx1 + $sx2) / 2.0}]
    set centre_y [expr {($sy1 + $sy2) / 2.0}]
    set best {}
    set area 0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $sy1 || [$box yMax] > $sy2} continue
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set x1 [expr {max([$box xMin], $sx1)}]
        set x2 [expr {min([$box xMax], $sx2)}]
        if {$x2 <= $x1} continue
        foreach span [spare_free_spans $x1 $x2 [$box yMin] [$box yMax] $boxes] {
            lassign $span fx1 fx2
            set area [expr {$area + double($fx2 - $fx1) * [$box dy]}]
            set first [expr {$origin + int(ceil(double($fx1 - $origin) / $site)) * $site}]
            set last [expr {$origin + int(floor(double($fx2 - $width - $origin) / $site)) * $site}]
            if {$last < $first} continue
            set want [expr {$origin + round(($centre_x - $width / 2.0 - $origin) / $site) * $site}]
            set x [expr {min(max($want, $first), $last)}]
            set cost [expr {hypot($x + $width / 2.0 - $centre_x, ([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
            if {![llength $best] || $cost < [lindex $best 2]} {
                set best [list $row $x $cost]
            }
        }
    }
    return [list $best $area]
}

proc spare_add {name master_name row x} {
    set inst [odb::dbInst_create [ord::get_db_block] [spare_master $master_name] $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    return $inst
}

proc spare_tie_inputs {group inputs row x_list} {
    set block [ord::get_db_block]
    set ties {}
    for {set index 0} {$index * $::spare_tie_fanout < [llength $inputs]} {incr index} {
        set tie [spare_add ${group}_tie_$index $::spare_tie_master $row [lindex $x_list $index]]
        set net [odb::dbNet_create $block ${group}_low_$index]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$index * $::spare_tie_fanout}] [expr {($index + 1) * $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
    }
    return $ties
}

proc spare_cells_place {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set clock [spare_clock_net]
    set reset [spare_reset_net]
    set enable [scan_enable_net]
    set boxes [spare_blocked_boxes]

    # Group width
    set masters [list $::spare_flop_master $::spare_flop_master]
    foreach {kind master} $::spare_gate_masters { lappend masters $master }
    set inputs 4
    foreach {kind master} $::spare_gate_masters {
        foreach mterm [[spare_master $master] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr inputs }
        }
    }
    set tie_count [expr {($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    set width 0
    foreach master [concat $masters [lrepeat $tie_count $::spare_tie_master]] {
        incr width [[spare_master $master] getWidth]
    }

    set pitch_x [expr {double([$core dx]) / $::spare_squares}]
    set pitch_y [expr {double([$core dy]) / $::spare_squares}]
    set groups 0
    set cells 0
    for {set column 0} {$column < $::spare_squares} {incr column} {
        for {set line 0} {$line < $::spare_squares} {incr line} {
            set sx1 [expr {int([$core xMin] + $column * $pitch_x)}]
            set sy1 [expr {int([$core yMin] + $line * $pitch_y)}]
            set sx2 [expr {int([$core xMin] + ($column + 1) * $pitch_x)}]
            set sy2 [expr {int([$core yMin] + ($line + 1) * $pitch_y)}]
            lassign [spare_place_in_square $sx1 $sy1 $sx2 $sy2 $width $boxes] best area
            if {![llength $best] || $area < $::spare_min_row_fraction * double($sx2 - $sx1) * ($sy2 - $sy1)} continue
            lassign $best row x

            # Cells left to right: tie, two flops, the gates, then the other ties.
            set group spare_${column}_${line}
            set tie_x [list $x]
            set x [expr {$x + [[spare_master $::spare_tie_master] getWidth]}]
            set tied {}
            for {set index 0} {$index < 2} {incr index} {
                set flop [spare_add ${group}_flop_$index $::spare_flop_master $row $x]
                incr x [[$flop getMaster] getWidth]
                [$flop findITerm CLK] connect $clock
                [$flop findITerm RESET_B] connect $reset
                [$flop findITerm SCE] connect $enable
                lappend tied [$flop findITerm D] [$flop findITerm SCD]
            }
            set held {}
            foreach {kind master} $::spare_gate_masters {
                set gate [spare_add ${group}_$kind $master $row $x]
                incr x [[$gate getMaster] getWidth]
                lappend held $gate
                foreach iterm [$gate getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { lappend tied $iterm }
                }
            }
            for {set index 1} {$index < $tie_count} {incr index} {
                lappend tie_x $x
                incr x [[spare_master $::spare_tie_master] getWidth]
            }
            lappend held {*}[spare_tie_inputs $group $tied $row $tie_x]
            foreach inst $held {
                $inst setDoNotTouch 1
            }
            incr cells [expr {[llength $held] + 2}]
            incr groups
        }
    }
    global_connect
    utl::info FLW 983 "Placed $groups spare groups, $cells cells, on a [format %.1f [ord::dbu_to_microns [expr {int($pitch_x)}]]] um grid."
}
