# Lane and core clock figures of a partition stage at one corner, against the clock targets

# Run once for each corner, with that corner alone loaded. Derates are set
# to 1 first, so the figures are the nominal delays that the targets name.
# Lane figures count from the laneL_clk pin, core figures from core_clk.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_STAGE).odb $::env(CLOCK_STAGE)_targets.sdc
source $::env(PROJECT_DIR)/constraints/cfe_clock_targets.tcl
source $::env(FLOW_DIR)/clock_domains.tcl

set corner [lindex $::env(CORNERS) 0]
set spef $::env(RESULTS_DIR)/$::env(CLOCK_STAGE).spef
if { [file exists $spef] } {
  read_spef $spef
  set wires "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "estimated"
}
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set block [ord::get_db_block]
set strip [$block findRegion capture_strip]

proc clock_arrival { inst } {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  return [get_property $pin arrival_max_rise]
}

# registers and clock gates by domain, and the capture flops apart
array set latencies {}
array set capture {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] } {
    continue
  }
  set domain [clock_domain $inst]
  set latency [clock_arrival $inst]
  if { ![string is double -strict $latency] || $latency <= 0.0 } {
    utl::error FLW 970 "[$inst getName] has no propagated clock arrival ($latency); is the tree built?"
  }
  if { [$inst getRegion] ne "NULL" && [[$inst getRegion] getName] eq "capture_strip" } {
    set data_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
    set data [expr {max([get_property $data_pin arrival_max_rise], [get_property $data_pin arrival_max_fall])}]
    lappend capture($domain) [list $latency [expr {$data - $latency}]]
  } elseif { ![string match ICG* [$master getName]] } {
    lappend latencies($domain) $latency
  }
}
if { [array size capture] != 2 } {
  utl::error FLW 971 "capture flops found on [array size capture] lane clocks, not 2"
}

proc spread { values } {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
proc verdict { value low high } {
  return [expr {$value >= $low && $value <= $high ? "met" : "missed"}]
}

set report [open $::env(REPORTS_DIR)/clock_targets_$::env(CLOCK_STAGE)_$corner.txt w]
puts $report "$::env(CLOCK_STAGE), $corner corner, $wires wires, no derates, ps"
puts $report [format "%-10s %-34s %9s %9s %-10s %s" clock figure min max target verdict]
foreach domain [lsort [array names capture]] {
  set branch [lmap entry $capture($domain) { lindex $entry 0 }]
  set offset [lmap entry $capture($domain) { lindex $entry 1 }]
  set lane $latencies($domain)
  set branch_min [tcl::mathfunc::min {*}$branch]
  set branch_max [tcl::mathfunc::max {*}$branch]
  set lane_max [tcl::mathfunc::max {*}$lane]
  puts $report [format "%-10s %-34s %9.1f %9.1f %-10s %s" $domain "capture branch ([llength $branch] flops)" $branch_min $branch_max \
    "$lane_capture_latency_min-$lane_capture_latency_max" \
    [expr {$corner eq "slow" ? [verdict $branch_min $lane_capture_latency_min $lane_capture_latency_max] : "-"}]]
  puts $report [format "%-10s %-34s %9s %9.1f %-10s %s" $domain "spread of data minus clock" "" [spread $offset] \
    "$lane_capture_spread_max" [verdict [spread $offset] 0 $lane_capture_spread_max]]
  puts $report [format "%-10s %-34s %9.1f %9.1f %-10s %s" $domain "insertion ([llength $lane] flops)" \
    [tcl::mathfunc::min {*}$lane] $lane_max $lane_partition_insertion_max \
    [expr {$corner eq "slow" ? [verdict $lane_max 0 $lane_partition_insertion_max] : "-"}]]
}
set core $latencies(core_clk)
puts $report [format "%-10s %-34s %9.1f %9.1f %-10s %s" core_clk "insertion ([llength $core] flops)" \
  [tcl::mathfunc::min {*}$core] [tcl::mathfunc::max {*}$core] $core_partition_insertion_max \
  [expr {$corner eq "slow" ? [verdict [tcl::mathfunc::max {*}$core] 0 $core_partition_insertion_max] : "-"}]]
puts $report [format "%-10s %-34s %9s %9.1f %-10s %s" core_clk "skew" "" [spread $core] \
  $core_partition_skew_max [verdict [spread $core] 0 $core_partition_skew_max]]
close $report
