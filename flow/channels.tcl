# CHANNEL BLOCKAGES
# The channels between two SRAMs that face each other closer than this stay free of
# cells. The placer would fill them with repair and clock buffers that sit far from
# every spare group and crowd the wires into the SRAMs' pins.
set ::channel_width_um 100.0

proc macro_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc channel_blockages {} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $::channel_width_um]
    set macros [macro_boxes]
    set count 0
    foreach first $macros {
        foreach second $macros {
            lassign $first ax1 ay1 ax2 ay2
            lassign $second bx1 by1 bx2 by2
            set low_y [expr {max($ay1, $by1)}]
            set high_y [expr {min($ay2, $by2)}]
            if {$bx1 >= $ax2 && $bx1 - $ax2 < $limit && $high_y > $low_y} {
                odb::dbBlockage_create $block $ax2 $low_y $bx1 $high_y
                incr count
            }
            set low_x [expr {max($ax1, $bx1)}]
            set high_x [expr {min($ax2, $bx2)}]
            if {$by1 >= $ay2 && $by1 - $ay2 < $limit && $high_x > $low_x} {
                odb::dbBlockage_create $block $low_x $ay2 $high_x $by1
                incr count
            }
        }
    }
    utl::info FLW 985 "Blocked $count channels between SRAMs for placement."
}
