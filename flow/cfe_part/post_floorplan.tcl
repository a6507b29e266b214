# Partition after the floorplan: scan flops, the capture strip and the lane region

source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/clock_domains.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]

# Capture flops: the registers that a lane input feeds straight. They hold
# a strip of their own along the south pins, so that every bit of a lane
# reaches its flop through wires of about the same length.
set capture {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^lane[01]_(data|valid|btype)} [$bterm getName]] } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D" } {
      lappend capture $inst
    }
  }
}
set capture [lsort -unique $capture]
if { [llength $capture] == 0 } {
  utl::error FLW 940 "no capture flops found behind the lane inputs"
}

set strip_top [expr {[$core yMin] + round($::env(CAPTURE_STRIP_HEIGHT) * $dbu / $row_height) * $row_height}]
set strip [odb::dbRegion_create $block capture_strip]
odb::dbBox_create $strip [$core xMin] [$core yMin] [$core xMax] $strip_top
$strip setRegionType EXCLUSIVE
foreach inst $capture {
  $strip addInst $inst
}

utl::info FLW 941 "capture strip: [llength $capture] flops below [expr {$strip_top / double($dbu)}] um"

# Lane domains: the rest of each lane's flops and clock gates can be held
# in the south part of the core, next to the capture strip. A region takes
# only the registers, and the placer keeps every other cell out of it, so
# the lane logic between them stood outside, and some 4,000 nets crossed
# its top edge. LANE_REGION_SHARE = 0 leaves the lanes to the placer.
if { $::env(LANE_REGION_SHARE) > 0 } {
  set lane_top [expr {[$core yMin] + round($::env(LANE_REGION_SHARE) * [$core dy] / $row_height) * $row_height}]
  set lanes [odb::dbRegion_create $block lane_domains]
  odb::dbBox_create $lanes [$core xMin] $strip_top [$core xMax] $lane_top
  $lanes setRegionType INCLUSIVE
  set lane_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || [$inst getRegion] ne "NULL" } {
      continue
    }
    set domain [clock_domain $inst]
    if { [string match lane*_clk $domain] } {
      $lanes addInst $inst
      incr lane_cells
    }
  }
  utl::info FLW 942 "lane region: $lane_cells flops and clock gates below [expr {$lane_top / double($dbu)}] um"
}
