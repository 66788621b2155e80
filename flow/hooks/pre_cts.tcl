source [file join [file dirname [info script]] .. clock_root.tcl]
clock_root clk sg13g2_buf_16 core
clock_root adc_clk sg13g2_buf_16 sinks
clock_root tck sg13g2_buf_16 sinks
global_connect
detailed_placement
