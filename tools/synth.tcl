lassign $argv out_dir flow_sdc
set sources [lrange $argv 2 end]
set top pager_chip
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

set_thread_count 8

# LIBRARIES
# The standard cells come first, since the first Liberty file sets the units.
set macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the technology LEF the library's wire load model applies, which more than
# doubles the netlist on this kit.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# CELLS
# Flip-flops are limited to sg13g2_dfrbpq_1, and the RTL's scan multiplexers stay as
# logic in front of them. Clock gates, latches, scan flops, pads and three-state drivers
# only appear where the RTL instantiates them.
set_dont_use {
    sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner
    sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS AND HIERARCHY
# Every register of the RTL stays under its own name, so that the register-by-register
# comparison with the RTL holds.
set_register_policy keep
set_keep_registers

# The parity checkers are totally self-checking only as written, so their cells are
# kept apart from the logic around them.
set_keep_hierarchy {two_rail_cell* parity_two_rail* two_rail_tree*}

# The units stay apart too, so that every cell of the flat netlist carries its unit's
# path and can be counted and placed by it.
set_keep_hierarchy {
    input_stage hop_controller correlator_bank peak_search demodulator host_interface
    jtag_tap boundary_scan mbist_controller test_control
}
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir [file dirname $flow_sdc] $flow_sdc

# Synthesis aims 5% beyond the layout's late derate, which leaves room for the wires and
# the clock tree that the estimate does not see.
set_timing_derate -late 1.10 -cell_delay

# The scan gates at the chain ends and the reset synchronizers' bypass multiplexers
# stay as drawn.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_and2_*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]

# SYNTHESIS
synthesize -effort high
report_results
report_cell_usage

# RESULTS
write_netlist -flat -paths $out_dir/$top.v
set source [open $flow_sdc]
set text [read $source]
close $source
set copy [open $out_dir/$top.sdc w]
puts -nonewline $copy $text
close $copy
