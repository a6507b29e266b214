# Flat timing of the top and its partition instances, one mode and corner

source [file join [file dirname [info script]] common.tcl]

set mode [setting TIMING_MODE]
set corner [setting TIMING_CORNER]

# failing endpoints and their total negative slack
proc failing_endpoints {args} {
  set failing 0
  set total 0.0
  foreach end [find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $end slack]
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  list $failing $total
}

proc path_line {end} {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  format "%9s  %s -> %s" [signed_ps [get_property $end slack]] $start $finish
}

# The sixteen lane groups are alike, so they are reported as one.
proc path_groups {} {
  with_output_to_variable text { report_checks -path_delay min_max -format end -group_path_count 1 }
  set groups {}
  foreach {-> group} [regexp -all -inline -line {^(?:max|min)_delay/\S+ group (.+)$} $text] {
    set key [regsub {^lane\d+_clk$} $group {lane*_clk}]
    if {![dict exists $groups $key] || $group ni [dict get $groups $key]} {
      dict lappend groups $key $group
    }
  }
  if {![dict size $groups]} {
    error "report_checks names no path group"
  }
  return $groups
}

proc slack_summary {side} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no $side path found"
  }
  set worst [get_property [lindex $ends 0] slack]
  lassign [failing_endpoints -path_delay $delay] failing total
  list $worst $total $failing
}

proc boundary_paths {label pins} {
  set result {}
  foreach side {setup hold} delay {max min} {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      error "no $side path $label"
    }
    say "$label, $side"
    foreach end [lrange $ends 0 2] {
      say [path_line $end]
    }
    dict set result $side [get_property [lindex $ends 0] slack]
  }
  return $result
}

# Register-to-register paths inside each partition instance, so that a
# fault in one instance shows apart from the top's own paths.
proc partition_paths {} {
  set starts {}
  set ends {}
  foreach pin [all_registers -clock_pins] {
    if {[regexp {^(u_part\d+)/} [get_full_name $pin] -> part]} {
      dict lappend starts $part $pin
    }
  }
  foreach pin [all_registers -data_pins] {
    if {[regexp {^(u_part\d+)/} [get_full_name $pin] -> part]} {
      dict lappend ends $part $pin
    }
  }
  set result {}
  foreach part [lsort -dictionary [dict keys $starts]] {
    foreach side {setup hold} delay {max min} {
      set paths [find_timing_paths -from [dict get $starts $part] -to [dict get $ends $part] \
        -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        error "no $side path inside $part"
      }
      set worst [lindex $paths 0]
      say [format "%-8s %-5s %s" $part $side [path_line $worst]]
      dict set result $part $side [get_property $worst slack]
    }
  }
  if {[dict size $result] != 8} {
    error "registers found in [dict size $result] partition instances, not 8"
  }
  return $result
}

run_check "flat timing, cfe_top with its partitions, mode $mode, corner $corner" {
  load_design

  read_constraints [setting TIMING_SDC]
  say "constraints: [setting TIMING_SDC]"
  foreach command [partition_exceptions [setting TIMING_PART_SDC]] {
    say "  flat: $command"
  }
  say ""

  # whole design
  lassign [slack_summary setup] setup_worst setup_total setup_failing
  lassign [slack_summary hold] hold_worst hold_total hold_failing
  say [format "%-6s %10s %12s %10s" "" "WNS ps" "TNS ps" endpoints]
  say [format "%-6s %10s %12s %10d" setup [signed_ps $setup_worst] [ps $setup_total] $setup_failing]
  say [format "%-6s %10s %12s %10d" hold [signed_ps $hold_worst] [ps $hold_total] $hold_failing]
  say ""

  # by path group
  say "worst path of each group"
  dict for {key groups} [path_groups] {
    foreach side {setup hold} delay {max min} {
      set ends [find_timing_paths -path_group $groups -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        continue
      }
      lassign [failing_endpoints -path_group $groups -path_delay $delay] failing total
      say [format "%-12s %-5s TNS %10s %5d failing  %s" $key $side [ps $total] $failing [path_line [lindex $ends 0]]]
    }
  }
  say ""

  # partition boundary
  set core_pins {}
  foreach pin [get_pins u_part*/core_*] {
    if {![string match */core_clk [get_full_name $pin]]} {
      lappend core_pins $pin
    }
  }
  set into [boundary_paths "core_* into the partitions" $core_pins]
  set out [boundary_paths "rx_* out of the partitions" [get_pins u_part*/rx_*]]
  set lanes [boundary_paths "lane inputs into the partitions" [get_pins {u_part*/lane*_valid u_part*/lane*_btype* u_part*/lane*_data*}]]
  say ""

  say "worst path inside each partition instance"
  set inside [partition_paths]
  say ""

  judge [expr {$setup_worst >= 0}] "setup WNS [signed_ps $setup_worst] ps, TNS [ps $setup_total] ps"
  judge [expr {$hold_worst >= 0}] "hold WNS [signed_ps $hold_worst] ps, TNS [ps $hold_total] ps"
  foreach label {"core_* into the partitions" "rx_* out of the partitions" "lane inputs into the partitions"} result [list $into $out $lanes] {
    foreach side {setup hold} {
      set slack [dict get $result $side]
      judge [expr {$slack >= 0}] "$side across the boundary, $label: worst [signed_ps $slack] ps"
    }
  }
  dict for {part result} $inside {
    foreach side {setup hold} {
      set slack [dict get $result $side]
      judge [expr {$slack >= 0}] "$side inside $part: worst [signed_ps $slack] ps"
    }
  }
}
