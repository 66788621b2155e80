# BOND PAD REVISION
# Release 1.3's routed database with the platform's bond pad replaced by pager_bondpad in
# all 60 pad positions. The swap keeps every instance, place, orientation and net; no wire
# is touched, since the new pad keeps the old pin on Metal5 where the joint wires land.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REVISION_START_ODB) $::env(REVISION_START_SDC)
read_lef $::env(REVISION_PAD_LEF)

set block [ord::get_db_block]
set old_master [[ord::get_db] findMaster $::env(REVISION_OLD_PAD)]
set new_master [[ord::get_db] findMaster $::env(REVISION_NEW_PAD)]
if {$old_master eq "NULL" || $new_master eq "NULL"} {
    utl::error FLW 980 "Revision: no master $::env(REVISION_OLD_PAD) or $::env(REVISION_NEW_PAD)."
}
set report [open $::env(REVISION_REPORT) w]

# SWAP
set swapped 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $old_master} continue
    set place [$inst getLocation]
    set orient [$inst getOrient]
    if {![$inst swapMaster $new_master]} {
        utl::error FLW 981 "Revision: [$inst getName] would not take $::env(REVISION_NEW_PAD)."
    }
    if {[$inst getLocation] ne $place || [$inst getOrient] ne $orient} {
        utl::error FLW 982 "Revision: [$inst getName] moved in the swap."
    }
    puts $report "swap [$inst getName] $::env(REVISION_OLD_PAD) $::env(REVISION_NEW_PAD) $orient $place"
    incr swapped
}
close $report
if {$swapped != $::env(REVISION_PADS)} {
    utl::error FLW 983 "Revision: $swapped bond pads swapped, not $::env(REVISION_PADS)."
}
utl::info FLW 984 "Revision: $swapped bond pads now $::env(REVISION_NEW_PAD)."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
