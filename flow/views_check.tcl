set view $::env(CHECK_VIEW)

switch $::env(CHECK_STEP) {
    liberty {
        # TIMING MODEL
        read_liberty $view
        set cell [get_lib_cells */pager_chip]
        puts "CHECK library [get_name [get_property $cell library]]"
        # report_lib_cell would list the same, but it crashes on the model's clock tree arcs.
        foreach pin [get_lib_pins -of_objects $cell] {
            puts "CHECK pin [get_name $pin] [get_property $pin direction]"
        }

        # A board that holds only the chip, timed through the model.
        read_verilog $::env(CHECK_BOARD)
        link_design board
        create_clock -name tck -period 100 [get_ports tck]
        create_clock -name adc_clk -period 50 [get_ports adc_clk]
        # The model's own clock tree delays count only on propagated clocks.
        set_propagated_clock [all_clocks]
        set_output_delay 0 -clock tck [get_ports tdo]
        set_load 10 [get_ports tdo]
        set_input_delay 0 -clock adc_clk [get_ports {adc_i[0]}]
        report_checks -to [get_ports tdo]
        report_checks -from [get_ports {adc_i[0]}]
    }
    netlist {
        # NETLIST WITHOUT PHYSICAL-ONLY CELLS
        foreach lib $::env(CHECK_LIBS) {
            read_liberty $lib
        }
        read_verilog $view
        link_design pager_chip
        foreach cell [get_cells *] {
            incr masters([get_property $cell ref_name])
        }
        foreach master [lsort [array names masters]] {
            puts "CHECK cells $master $masters($master)"
        }
    }
    physical {
        # NETLIST WITH PHYSICAL-ONLY CELLS, AND PARASITICS
        # The Liberty views of fill, decap and pad cells have no supply pins, so their
        # supply connections are not reported one by one.
        foreach lib $::env(CHECK_LIBS) {
            read_liberty $lib
        }
        foreach lef $::env(CHECK_LEFS) {
            read_lef $lef
        }
        suppress_message STA 201
        read_verilog $view
        link_design pager_chip
        foreach inst [[ord::get_db_block] getInsts] {
            incr masters([[$inst getMaster] getName])
        }
        foreach master [lsort [array names masters]] {
            puts "CHECK cells $master $masters($master)"
        }

        # The extraction names the antenna diodes' pins, so it is read with this netlist.
        foreach {corner spef} $::env(CHECK_SPEFS) {
            puts "CHECK spef $corner"
            read_spef -name $corner $spef
            report_parasitic_annotation -name $corner -report_unannotated
        }
    }
    sdc {
        # CONSTRAINTS
        foreach lib $::env(CHECK_LIBS) {
            read_liberty $lib
        }
        read_verilog $::env(CHECK_NETLIST)
        link_design pager_chip
        read_sdc $view
        foreach clock [get_clocks *] {
            puts "CHECK clock [get_name $clock] [get_property $clock period]"
        }
    }
    abstract {
        # ABSTRACT
        foreach lef $::env(CHECK_LEFS) {
            read_lef $lef
        }
        read_lef $view
        set master {}
        foreach lib [[ord::get_db] getLibs] {
            if {[set found [$lib findMaster pager_chip]] ne "NULL"} {
                set master $found
            }
        }
        set units [[ord::get_db_tech] getDbUnitsPerMicron]
        puts "CHECK macro [$master getName] [$master getType] [expr {[$master getWidth] / double($units)}] \
            [expr {[$master getHeight] / double($units)}]"
        foreach mterm [$master getMTerms] {
            puts "CHECK pin [$mterm getName] [$mterm getSigType] [$mterm getIoType]"
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    puts "CHECK port [$mterm getName] [[$box getTechLayer] getName] \
                        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
                        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
                }
            }
        }
        foreach box [$master getObstructions] {
            puts "CHECK obstruction [[$box getTechLayer] getName] [expr {[$box xMin] / double($units)}] \
                [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] \
                [expr {[$box yMax] / double($units)}]"
        }
    }
}
puts "CHECK done"
