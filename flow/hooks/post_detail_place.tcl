write_def $::env(RESULTS_DIR)/3_5_place_dp.def
write_verilog $::env(RESULTS_DIR)/3_5_place_dp.v
