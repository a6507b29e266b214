# Capture report of each lane

source [file join [file dirname [info script]] common.tcl]

set scope [setting TIMING_SCOPE]
set corner [setting TIMING_CORNER]

proc lane_list {} {
  if {$::scope eq "flat"} {
    set lanes {}
    for {set lane 0} {$lane < 16} {incr lane} {
      lappend lanes $lane
    }
    return $lanes
  }
  return {0 1}
}

# chip lane N is local lane N%2 of partition N/2
proc capture_prefix {lane} {
  if {$::scope eq "flat"} {
    return "u_part[expr {$lane / 2}]/u_lane[expr {$lane % 2}].u_capture."
  }
  return "u_lane$lane.u_capture."
}

proc capture_flops {lane} {
  set prefix [capture_prefix $lane]
  set cells {}
  foreach name {valid_q word_btype word_data} {
    lappend cells {*}[get_cells -quiet "$prefix$name*"]
  }
  return $cells
}

proc lane_ports {lane} {
  get_ports [list lane${lane}_valid lane${lane}_btype\[*\] lane${lane}_data\[*\]]
}

proc capture_slack {lane} {
  set flops [capture_flops $lane]
  if {![llength $flops]} {
    error "no capture flops under [capture_prefix $lane]"
  }
  set setup {}
  set hold {}
  foreach flop $flops {
    set data_pin [get_pins [get_full_name $flop]/D]
    lappend setup [get_property $data_pin slack_max]
    lappend hold [get_property $data_pin slack_min]
  }
  foreach value [concat $setup $hold] {
    if {![string is double -strict $value]} {
      error "lane $lane: a capture flop has no slack ($value)"
    }
  }
  dict create setup [tcl::mathfunc::min {*}$setup] hold [tcl::mathfunc::min {*}$hold]
}

proc measure_lane {lane} {
  set clock lane${lane}_clk
  set flops [capture_flops $lane]

  # capture flops
  set offsets_early {}
  set offsets_late {}
  set capture_early {}
  set capture_late {}
  set capture_pins {}
  set ports_seen {}
  foreach flop $flops {
    set data_pin [get_pins [get_full_name $flop]/D]
    set clock_pin [get_pins [get_full_name $flop]/CLK]
    lappend capture_pins [get_full_name $clock_pin]

    set ports {}
    foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        lappend ports $start
      }
    }
    if {[llength $ports] != 1} {
      error "[get_full_name $data_pin] is reached from [llength $ports] ports, not one"
    }
    set port [lindex $ports 0]
    lappend ports_seen [get_full_name $port]

    lassign [data_arrival $port $clock] port_early port_late
    lassign [data_arrival $data_pin $clock] data_early data_late
    lassign [clock_arrival $clock_pin $clock] clock_early clock_late
    lappend offsets_early [expr {$data_early - $port_early - $clock_early}]
    lappend offsets_late [expr {$data_late - $port_late - $clock_late}]
    lappend capture_early $clock_early
    lappend capture_late $clock_late
  }

  # Every data pin of the lane must end on exactly one capture flop.
  set lane_port_names [lsort [lmap port [lane_ports $lane] {get_full_name $port}]]
  if {[lsort $ports_seen] ne $lane_port_names} {
    error "lane $lane: [llength $flops] capture flops against [llength $lane_port_names] data ports"
  }

  # rest of the lane domain
  set domain_late {}
  foreach pin [clock_sinks $clock] {
    if {[get_full_name $pin] in $capture_pins} {
      continue
    }
    lappend domain_late [lindex [clock_arrival $pin $clock] 1]
  }
  if {![llength $domain_late]} {
    error "$clock reaches no register beside the capture flops"
  }

  lassign [min_max $offsets_early] low_early high_early
  lassign [min_max $offsets_late] low_late high_late
  dict create \
    flops [llength $flops] \
    domain [llength $domain_late] \
    spread [expr {max($high_early - $low_early, $high_late - $low_late)}] \
    capture_min [tcl::mathfunc::min {*}$capture_early] \
    capture_max [tcl::mathfunc::max {*}$capture_late] \
    domain_max [tcl::mathfunc::max {*}$domain_late]
}

# One line per item over all lanes: the worst lane, or every lane that misses.
proc judge_lanes {results key text limit sense} {
  set misses {}
  set worst ""
  foreach lane [dict keys $results] {
    set value [dict get $results $lane $key]
    set bad [expr {$sense eq "max" ? $value > $limit : $value < $limit}]
    if {$bad} {
      lappend misses "$lane ([ps $value])"
    }
    if {$worst eq "" || ($sense eq "max" ? $value > [lindex $worst 1] : $value < [lindex $worst 1])} {
      set worst [list $lane $value]
    }
  }
  if {[llength $misses]} {
    judge 0 "$text: lanes [join $misses {, }]"
  } else {
    judge 1 "$text: worst [ps [lindex $worst 1]] ps, lane [lindex $worst 0]"
  }
}

run_check "lane capture report, [setting TIMING_TOP] $scope, corner $corner" {
  read_clock_targets
  load_design
  read_constraints [setting TIMING_SDC] 0
  say "clocks: [expr {[setting TIMING_PROPAGATED 1] ? {propagated} : {ideal}}]"
  say ""

  set results [dict create]
  foreach lane [lane_list] {
    dict set results $lane [capture_slack $lane]
  }

  # The clock targets are nominal delays, so the derates come off once the
  # slacks are read.
  unset_timing_derate
  foreach lane [lane_list] {
    dict set results $lane [dict merge [dict get $results $lane] [measure_lane $lane]]
  }

  set origin [expr {$scope eq "flat" ? "top port" : "partition pin"}]
  say "times in ps, slack derated, clock figures nominal from the $origin"
  say [format "%-5s %6s %8s %8s %8s %12s %12s %11s %10s" lane flops setup hold spread capture_min capture_max domain_max registers]
  dict for {lane row} $results {
    dict with row {
      say [format "%-5s %6d %8s %8s %8s %12s %12s %11s %10d" $lane $flops \
        [signed_ps $setup] [signed_ps $hold] [ps $spread] [ps $capture_min] [ps $capture_max] [ps $domain_max] $domain]
    }
  }
  say ""

  judge_lanes $results setup "setup slack at the capture flops at least 0" 0 min
  judge_lanes $results hold "hold slack at the capture flops at least 0" 0 min
  set spread_max [target lane_capture_spread_max]
  judge_lanes $results spread "data-minus-clock spread at most $spread_max ps" $spread_max max

  # The insertion limits hold at the slow corner.
  if {$corner eq "slow"} {
    if {$scope eq "flat"} {
      set insertion_max [target lane_insertion_max]
      judge_lanes $results capture_max "insertion to the capture flops at most $insertion_max ps" $insertion_max max
      judge_lanes $results domain_max "insertion to the rest of the lane domain at most $insertion_max ps" $insertion_max max
    } else {
      set branch_min [target lane_capture_latency_min]
      set branch_max [target lane_capture_latency_max]
      set domain_limit [target lane_partition_insertion_max]
      judge_lanes $results capture_min "capture branch at least $branch_min ps" $branch_min min
      judge_lanes $results capture_max "capture branch at most $branch_max ps" $branch_max max
      judge_lanes $results domain_max "insertion to the rest of the lane domain at most $domain_limit ps" $domain_limit max
    }
  }
}
