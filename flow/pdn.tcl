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

# TURNED MACROS
# Where a TopMetal1 strap crosses a Metal4 supply stripe of its own net on a turned
# SRAM, a stack of Via4 and TopVia1 cuts joins them through a Metal5 pad.
proc pdn_via_grid {swire via x1 y1 x2 y2 margin step} {
    for {set x [expr {$x1 + $margin}]} {$x <= $x2 - $margin} {incr x $step} {
        for {set y [expr {$y1 + $margin}]} {$y <= $y2 - $margin} {incr y $step} {
            odb::dbSBox_create $swire $via $x $y STRIPE
        }
    }
}

proc pdn_connect_turned_macros {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set metal5 [$tech findLayer Metal5]
    set topmetal1 [$tech findLayer TopMetal1]
    set via4 [$tech findVia Via4_XX]
    set topvia1 [$tech findVia TopVia1EWNS]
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
                        pdn_via_grid $swire $via4 $x1 $y1 $x2 $y2 300 480
                        pdn_via_grid $swire $topvia1 $x1 $y1 $x2 $y2 760 1260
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

