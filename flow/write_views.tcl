# Partition views for the top: its LEF, and the Liberty view of the one corner that this session loads

# The constraints are read without set_driving_cell, which would count the
# port's driver into every arc of the view and name the slow library.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_SOURCE).odb views.sdc

# a level's own settings for its views
if { [info exists ::env(VIEWS_TCL)] && $::env(VIEWS_TCL) ne "" } {
  source $::env(VIEWS_TCL)
}

# extracted wires where the source stage has them
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -corner $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
