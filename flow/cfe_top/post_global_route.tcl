# Top after global routing: setup and hold on the global routes

source $::env(FLOW_DIR)/timing_summary.tcl
write_timing_summary 5_1_grt
