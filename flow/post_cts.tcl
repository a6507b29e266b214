# After the clock trees: constraints again, then setup and hold repair

# The port delays count from the mean clock arrival at the registers, which
# at_mean_arrival only gives once the tree is built, so the constraints are
# read again here and the flow's own repair after the tree is skipped.
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement

source $::env(FLOW_DIR)/timing_summary.tcl
write_timing_summary 4_cts
