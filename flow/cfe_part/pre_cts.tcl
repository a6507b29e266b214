# Partition before the clock trees: lane roots beside the strip, capture flops held apart

# The capture flops get their own short branch of each lane clock, so they
# are taken off the clock while the trees are built and hung on a branch of
# their own after (post_cts.tcl). The tree builder would otherwise balance
# them with the rest of the lane domain, some 250 ps later.
source $::env(FLOW_DIR)/pre_cts.tcl
source $::env(FLOW_DIR)/clock_domains.tcl

set block [ord::get_db_block]
set strip [$block findRegion capture_strip]
set strip_box [lindex [$strip getBoundaries] 0]

# Lane roots: the root mux behind each lane clock's port buffer. The placer
# pulls it toward the middle of the lane region and the scan ports, some
# 70 um from the pins, so it is moved next to the port buffer, on the first
# row above the strip.
set ::lane_roots [dict create]
foreach lane {0 1} {
  set port_net [[$block findBTerm lane${lane}_clk] getNet]
  set port_buffer [[lindex [lmap iterm [$port_net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }] 0] getInst]
  set loads [lmap iterm [[[$port_buffer getFirstOutput] getNet] getITerms] { if { [$iterm isInputSignal] } { $iterm getInst } else { continue } }]
  set loads [lsort -unique $loads]
  if { [llength $loads] != 1 } {
    utl::error FLW 960 "lane${lane}_clk reaches [llength $loads] cells behind its port buffer, not one root mux"
  }
  set root [lindex $loads 0]
  set location [$port_buffer getLocation]
  $root setLocation [lindex $location 0] [$strip_box yMax]
  $root setPlacementStatus PLACED
  dict set ::lane_roots lane${lane}_clk [$root getName]

  # Left free, the tree builder put two INVx1 between the port buffer and
  # the mux (48 ps at SS), which both branches would carry.
  [[$port_buffer getFirstOutput] getNet] setDoNotTouch 1
}
detailed_placement

# capture flops by lane, off their clock until the trees are built
set ::capture_flops [dict create]
foreach inst [$strip getRegionInsts] {
  if { [[$inst getMaster] isSequential] } {
    dict lappend ::capture_flops [clock_domain $inst] [$inst getName]
  }
}
foreach domain [dict keys $::capture_flops] {
  if { $domain ni [dict keys $::lane_roots] } {
    utl::error FLW 961 "capture flop on $domain, which is no lane clock"
  }
  foreach name [dict get $::capture_flops $domain] {
    [[$block findInst $name] findITerm CLK] disconnect
  }
  utl::info FLW 962 "$domain: [llength [dict get $::capture_flops $domain]] capture flops held off the tree, root [dict get $::lane_roots $domain]"
}
