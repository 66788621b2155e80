# LAYOUT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $platform/sg13g2_io.lef
read_lef $::env(PICTURE_PAD_LEF)
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# PICTURE
# Fill and the signal wiring hide the floorplan at this size, so only cells, macros, pads
# and the supply grid are drawn. The display controls need the viewer, which then runs
# without a window.
set picture_commands {
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
if {[gui::enabled]} {
    eval $picture_commands
} else {
    gui::show $picture_commands false
}
