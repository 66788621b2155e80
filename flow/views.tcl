# LAYOUT
# Liberty first, so that the layout's instances are linked to their timing views.
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)
set block [ord::get_db_block]

switch $::env(VIEWS_STEP) {
    abstract {
        # ABSTRACT
        # The chip is bonded, so each bond pad becomes a port of the pin that its net
        # belongs to: the signal ports and the four supplies. Their own shapes in the
        # layout (pin stubs at the pad cells and the core grid) are left out.
        set pad_layer [[ord::get_db_tech] findLayer TopMetal2]
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "COVER"} continue
            set net [[lindex [$inst getITerms] 0] getNet]
            set bterms [$net getBTerms]
            if {[llength $bterms] != 1} {
                error "bond pad [$inst getName] is on net [$net getName] with [llength $bterms] ports"
            }
            set box [$inst getBBox]
            set bpin [odb::dbBPin_create [lindex $bterms 0]]
            odb::dbBox_create $bpin $pad_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $bpin setPlacementStatus FIRM
        }
        write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)
    }
    netlist {
        # NETLISTS
        # Physical-only cells are those without a logic function that the layout adds:
        # fill and decap, antenna diodes, I/O fill and corners, and bond pads. The netlist
        # with them also carries the supply connections that they exist for.
        write_verilog -include_pwr_gnd $::env(VIEWS_PHYSICAL_OUT)
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL PAD_SPACER COVER}} {
                odb::dbInst_destroy $inst
            }
        }
        write_verilog $::env(VIEWS_OUT)
    }
    timing {
        # TIMING MODEL
        # One corner a session, since a model written with several corners loaded takes
        # some delays from the wrong one.
        read_sdc $::env(VIEWS_SDC)
        set_propagated_clock [all_clocks]
        read_spef $::env(VIEWS_SPEF)
        write_timing_model -library_name pager_chip_$::env(VIEWS_CORNER) -cell_name pager_chip \
            $::env(VIEWS_OUT)
    }
    default {
        error "unknown step $::env(VIEWS_STEP)"
    }
}
