# Paths that shift times only because scan_en is free: scan enables, clock gates' test enables, and functional inputs between domains

source [file join [file dirname [info script]] common.tcl]

set corner [setting TIMING_CORNER]

proc worst_path {side args} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# One class of endpoints, both sides; an empty class fails, because every
# class named here exists in this design.
proc report_class {label args} {
  foreach side {setup hold} {
    set worst [worst_path $side {*}$args]
    if {![llength $worst]} {
      judge 0 "$label, $side: no path found"
      continue
    }
    lassign $worst slack start finish
    say [format "%-34s %-5s %9s  %s -> %s" $label $side [signed_ps $slack] $start $finish]
    judge [expr {$slack >= 0}] "$label, $side: worst [signed_ps $slack] ps"
  }
}

run_check "capture-cycle paths, flat, mode shift, corner $corner" {
  load_design
  read_constraints [setting TIMING_SDC]
  partition_exceptions [setting TIMING_PART_SDC]
  say "constraints: [setting TIMING_SDC]"

  set domains {}
  set file [open [need_file [setting TIMING_DOMAINS]]]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict set domains {*}$line
    }
  }
  close $file
  if {![dict size $domains]} {
    error "[setting TIMING_DOMAINS] lists no register"
  }

  # scan enables and test enables
  set scan_enables {}
  set test_enables {}
  foreach pin [get_pins -hierarchical */SE] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDF* $cell]} {
      lappend scan_enables $pin
    } elseif {[string match ICG* $cell]} {
      lappend test_enables $pin
    }
  }
  say "scan enable pins [llength $scan_enables], clock gate test enables [llength $test_enables]"
  report_class "scan enables of scan flops" -to $scan_enables
  report_class "test enables of clock gates" -to $test_enables

  # functional inputs between domains
  # Launch by the register's clock pin, capture at its data pins other than
  # the scan input and scan enable.
  set clock_pins {}
  set data_pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $domains $cell]} {
      dict lappend clock_pins [dict get $domains $cell] $pin
    }
  }
  foreach pin [all_registers -data_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $domains $cell] && [get_property $pin lib_pin_name] ni {SI SE}} {
      dict lappend data_pins [dict get $domains $cell] $pin
    }
  }
  say ""
  foreach from {core_clk lane hclk} {
    foreach to {core_clk lane hclk} {
      if {$from eq $to || ![dict exists $clock_pins $from] || ![dict exists $data_pins $to]} {
        continue
      }
      set args [list -from [dict get $clock_pins $from] -to [dict get $data_pins $to]]
      if {![llength [worst_path hold {*}$args]]} {
        say "$from to $to: no path"
        continue
      }
      report_class "functional inputs, $from to $to" {*}$args
    }
  }
}
