# SRAM CLOCK ADVANCE
# Address and data into the SRAMs need 0.85 to 1.03 ns of hold at the slow corner,
# against about 0.27 ns of clock-to-output from their registers. Each macro's clock
# pins are therefore clocked about 0.7 ns ahead of the registers: they leave their
# leaf of the balanced tree for a buffer of their own, fed from the tree higher up.
# The read path into the read registers gains the same time; address setup has about
# 5 ns to spare.

proc sram_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

proc sram_clock_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} { incr count }
    }
    return $count
}

proc sram_clock_arrival {iterm} {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} { return "" }
    return [get_property $pin arrival_max_rise]
}

proc sram_clock_advance {advance} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    estimate_parasitics -placement
    set moved 0
    set fed [dict create]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    foreach inst $macros {
        # Clock pins by leaf net
        set leaves [dict create]
        foreach iterm [$inst getITerms] {
            if {![string match *CLK [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            dict lappend leaves [$net getName] $iterm
        }

        dict for {leaf_name pins} $leaves {
            set leaf [$block findNet $leaf_name]
            set arrival [sram_clock_arrival [lindex $pins 0]]
            set target [expr {$arrival - $advance}]

            # The ancestor whose driver output is nearest the target, less the new buffer.
            set best ""
            set best_error ""
            set net $leaf
            while {1} {
                set driver [sram_clock_driver $net]
                if {$driver eq "" || [[$driver getInst] isPad]} break
                set driver_inst [$driver getInst]
                set input [$driver_inst findITerm A]
                if {$input eq "NULL"} break
                set net [$input getNet]
                set source [sram_clock_driver $net]
                if {$source eq ""} break
                set source_arrival [sram_clock_arrival $source]
                if {$source_arrival eq ""} break
                if {[sram_clock_loads $net] < 8} {
                    set error [expr {abs($source_arrival + 0.2 - $target)}]
                    if {$best eq "" || $error < $best_error} {
                        set best $net
                        set best_error $error
                    }
                }
                if {$source_arrival + 0.2 < $target - 0.3} break
            }
            if {$best eq ""} {
                utl::warn FLW 951 "[$inst getName]: no branch of the tree has room for its clock."
                continue
            }

            # New buffer beside the clock pins
            set leaf_driver [[sram_clock_driver $leaf] getInst]
            set master [$leaf_driver getMaster]
            set name "sram_clock_[incr moved]"
            set buffer [odb::dbInst_create $block $master ${name}_buffer]
            set branch [odb::dbNet_create $block $name]
            $branch setSigType CLOCK
            [$buffer findITerm A] connect $best
            dict set fed [$best getName] 1
            [$buffer findITerm X] connect $branch
            # The macros are held against the repairs; the hold is lifted for the move.
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            foreach iterm $pins {
                $iterm disconnect
                $iterm connect $branch
            }
            $inst setDoNotTouch $held
            set box [[lindex $pins 0] getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED

            # A buffer left with no load goes, and so does each buffer above it that this leaves
            # with none.
            set net $leaf
            while {[sram_clock_loads $net] == 0} {
                set driver [sram_clock_driver $net]
                if {$driver eq "" || [[$driver getInst] isPad]} break
                set driver_inst [$driver getInst]
                set input [$driver_inst findITerm A]
                if {$input eq "NULL"} break
                set input_net [$input getNet]
                odb::dbInst_destroy $driver_inst
                odb::dbNet_destroy $net
                if {$input_net eq "NULL"} break
                set net $input_net
            }
        }
    }
    # A branch that now also feeds SRAM buffers carries their wire, often hundreds of um
    # to the macro's edge, which the tree builder did not size its driver for: one such
    # sg13g2_buf_1 had 0.12 pF on its output, and the registers below it came 0.6 ns
    # late. Such a driver takes the strength of a trunk buffer.
    set trunk [[ord::get_db] findMaster sg13g2_buf_8]
    set resized 0
    foreach name [dict keys $fed] {
        set driver [[sram_clock_driver [$block findNet $name]] getInst]
        if {[regexp {^sg13g2_buf_(1|2|4)$} [[$driver getMaster] getName]]} {
            utl::info FLW 953 "[$driver getName]: [[$driver getMaster] getName] to sg13g2_buf_8, it feeds SRAM clock buffers."
            $driver swapMaster $trunk
            incr resized
        }
    }
    detailed_placement
    estimate_parasitics -placement
    foreach inst $macros {
        set clock [$inst findITerm A_CLK]
        if {$clock eq "NULL"} continue
        utl::info FLW 952 [format "%s clocked at %.3f ns." [$inst getName] [sram_clock_arrival $clock]]
    }
    utl::info FLW 950 "Gave $moved SRAM clock branches their own buffers."
}
