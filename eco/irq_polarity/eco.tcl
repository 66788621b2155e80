# IRQ POLARITY ECO
# IRQ_MASK.active_low from one spare group of release 1.2, in metal alone. The register
# bit is a spare flop that loads write data bit 15 on an IRQ_MASK write, an XOR inverts
# the irq pad register's next value while the bit is set, and an AOI21 and an inverter
# add the bit to the register read's bit 15. No cell is added, moved or resized.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc eco_inst {name master} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 990 "ECO: no instance $name." }
    if {[[$inst getMaster] getName] ne $master} {
        utl::error FLW 991 "ECO: $name is [[$inst getMaster] getName], not $master."
    }
    return $inst
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { utl::error FLW 992 "ECO: no net $name." }
    return $net
}

# TOUCHED LOGIC OF RELEASE 1.2
# Names from release 1.2's netlist, which the stage's hash check holds to its record.
set irq_next [eco_inst {core.u_host_interface._3619_} sg13g2_a21oi_1]
set irq_flop [eco_inst {core.u_host_interface.u_host_registers.irq$_DFFE_PN0P_} sg13g2_sdfrbpq_1]
set read_bit15 [eco_inst {core.u_host_interface._3206_} sg13g2_or2_1]
set mask_write [eco_net {core.u_host_interface._1411_}]
set mask_read [eco_net {core.u_host_interface._1095_}]
set write_data15 [eco_net {core.u_host_interface.u_spi_slave.access_wdata[15]}]

# irq_next drives the irq pad register: A1 is the inverted pending level, A2 strobe8.
if {[[$irq_flop findITerm D] getNet] ne [[$irq_next findITerm Y] getNet]} {
    utl::error FLW 993 "ECO: [$irq_next getName] does not drive the irq pad register."
}
set pending_n [[$irq_next findITerm A1] getNet]
set value15_n [[$read_bit15 findITerm B] getNet]

# SPARE GROUP
# The free group nearest the touched cells.
proc eco_free {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] in {CLK RESET_B SCD SCE}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} { return 0 }
    }
    return 1
}

set sum_x 0
set sum_y 0
set touched [list $irq_next $read_bit15]
foreach net [list $mask_write $mask_read $write_data15] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { lappend touched [$iterm getInst] }
    }
}
foreach inst $touched {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $touched]}]
set centre_y [expr {$sum_y / [llength $touched]}]

set group ""
set best 0
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_flop_0$} [$inst getName] -> name]} continue
    set needed [list ${name}_flop_0 ${name}_mux2 ${name}_xor2 ${name}_inv_0 ${name}_aoi21]
    if {0 in [lmap cell $needed {eco_free [$block findInst $cell]}]} continue
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$group eq "" || $distance < $best} {
        set group $name
        set best $distance
    }
}
if {$group eq ""} { utl::error FLW 994 "ECO: no free spare group." }
set bit [$block findInst ${group}_flop_0]
set select [$block findInst ${group}_mux2]
set invert [$block findInst ${group}_xor2]
set value_n [$block findInst ${group}_inv_0]
set read_term [$block findInst ${group}_aoi21]
utl::info FLW 995 "ECO: spare group $group, [format %.1f [ord::dbu_to_microns [expr {int($best)}]]] um from the touched cells."

# EDITS
# Every net whose pins change loses its wires, and the router draws them again.
proc eco_connect {inst pin net} {
    global eco_nets
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set eco_nets [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set eco_nets [$net getName] $net
    puts $::report "connect [$inst getName]/$pin [$net getName] (was [expr {$old eq "NULL" ? "open" : [$old getName]}])"
}

proc eco_new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { utl::error FLW 996 "ECO: net $name exists." }
    return $net
}

set eco_nets {}
set spares [list $bit $select $invert $value_n $read_term]
foreach inst [concat $spares [list $irq_next $read_bit15]] {
    $inst setDoNotTouch 0
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# irq_active_low: load write data bit 15 on an IRQ_MASK write, else hold
set active_low [[$bit findITerm Q] getNet]
set bit_next [eco_new_net irq_active_low_next]
eco_connect $select A0 $active_low
eco_connect $select A1 $write_data15
eco_connect $select S $mask_write
eco_connect $select X $bit_next
eco_connect $bit D $bit_next

# irq pad register: the pending level is inverted while the bit is set
set pending_polarity_n [eco_new_net irq_pending_polarity_n]
eco_connect $invert A $pending_n
eco_connect $invert B $active_low
eco_connect $invert X $pending_polarity_n
eco_connect $irq_next A1 $pending_polarity_n

# register read bit 15: the bit joins the IRQ_MASK value
set value15 [eco_new_net irq_mask_value15]
set value15_n_new [eco_new_net irq_mask_value15_n]
eco_connect $value_n A $value15_n
eco_connect $value_n Y $value15
eco_connect $read_term A1 $mask_read
eco_connect $read_term A2 $active_low
eco_connect $read_term B1 $value15
eco_connect $read_term Y $value15_n_new
eco_connect $read_bit15 B $value15_n_new

dict for {name net} $eco_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $report "rerouted $name"
}
global_route -end_incremental
foreach inst $spares {
    $inst setDoNotTouch 1
    puts $report "used [$inst getName] [[$inst getMaster] getName]"
}

# ROUTING AND FILL
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_placement
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
