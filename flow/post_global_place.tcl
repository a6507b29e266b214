# After the first global placement: a level's own moves, scan chains by location, the scan_en and test_mode trees, then the design checks

# a level's own placement work, before the chains are stitched by location
if { [info exists ::env(PRE_STITCH_TCL)] } {
  source $::env(PRE_STITCH_TCL)
}

source $::env(FLOW_DIR)/scan_stitch.tcl

# a level's own work on the stitched chains, before the trees take their loads
if { [info exists ::env(POST_STITCH_TCL)] } {
  source $::env(POST_STITCH_TCL)
}

source $::env(FLOW_DIR)/control_tree.tcl
build_control_tree scan_en
build_control_tree test_mode
source $::env(FLOW_DIR)/check_design.tcl
