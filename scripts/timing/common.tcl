# Procs shared by the timing checks

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# report
set ::report_lines {}
set ::failures 0

proc say {text} {
  lappend ::report_lines $text
  puts $text
}

proc judge {ok text} {
  if {$ok} {
    say "PASS $text"
  } else {
    say "FAIL $text"
    incr ::failures
  }
}

proc ps {value} {
  format %.1f $value
}

proc signed_ps {value} {
  format %+.1f $value
}

proc write_report {} {
  set path [setting TIMING_REPORT]
  file mkdir [file dirname $path]
  set out [open $path w]
  puts $out [join $::report_lines \n]
  close $out
}

# Every check runs its body through this, so that an input it cannot read
# or a command that stops ends as a FAIL line and exit code 1, never as a
# report that looks clean.
proc run_check {title body} {
  say $title
  if {[catch {uplevel #0 $body} message]} {
    judge 0 "could not complete: [lindex [split $message \n] 0]"
  }
  if {$::failures == 0} {
    say "result PASS"
  } else {
    say "result FAIL, $::failures failed"
  }
  write_report
  exit [expr {$::failures == 0 ? 0 : 1}]
}

# clock targets
proc read_clock_targets {} {
  namespace eval ::targets {}
  namespace eval ::targets [list source [need_file [setting TIMING_TARGETS]]]
}

proc target {name} {
  if {![info exists ::targets::$name]} {
    error "[setting TIMING_TARGETS] sets no $name"
  }
  set ::targets::$name
}

# design
# TIMING_DB loads a saved database, TIMING_NETLISTS one or more netlists
# linked as TIMING_TOP. TIMING_SPEF is a list of {instance file} pairs, with
# an empty instance for the top level. Without it a database's placement
# gives estimated wires, and netlists have none, which fails the check.
proc load_design {} {
  foreach lib [setting TIMING_LIBS] {
    read_liberty [need_file $lib]
  }

  if {[info exists ::env(TIMING_DB)] && $::env(TIMING_DB) ne ""} {
    read_db [need_file $::env(TIMING_DB)]
    say "design: $::env(TIMING_DB)"
  } else {
    foreach netlist [setting TIMING_NETLISTS] {
      read_verilog [need_file $netlist]
    }
    if {[link_design -no_black_boxes [setting TIMING_TOP]] eq "0"} {
      error "could not link [setting TIMING_TOP]: a cell is in no netlist or library"
    }
    say "design: [setting TIMING_NETLISTS]"
  }

  set spef_list [setting TIMING_SPEF none]
  if {$spef_list eq "none"} {
    if {![info exists ::env(TIMING_DB)] || $::env(TIMING_DB) eq ""} {
      judge 0 "parasitics: netlists without SPEF, wires not timed"
      return
    }
    source [need_file [setting TIMING_RC]]
    estimate_parasitics -placement
    say "parasitics: estimated from placement"
  } else {
    set files {}
    foreach {instance spef} $spef_list {
      if {$instance eq ""} {
        read_spef [need_file $spef]
        dict lappend files $spef [setting TIMING_TOP]
      } else {
        read_spef -path $instance [need_file $spef]
        dict lappend files $spef $instance
      }
    }
    dict for {spef users} $files {
      say "parasitics: $spef ([join $users {, }])"
    }
    foreach block [get_cells -quiet -filter is_hierarchical==1 *] {
      if {[get_full_name $block] ni [dict keys $spef_list]} {
        error "no SPEF for [get_full_name $block]"
      }
    }
    set missing [unannotated_drivers]
    judge [expr {$missing == 0}] "parasitics for every driven net: $missing drivers without"
  }
}

# Drivers with loads whose net no SPEF covered. Outputs left open, such
# as the unused carry of an adder, have no wire, and the placement estimate
# leaves out nets held constant by tie cells, so neither is counted.
proc unannotated_drivers {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text]} {
    error "no count in report_parasitic_annotation"
  }
  set missing 0
  foreach line [lrange [split $text \n] 1 end] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
      continue
    }
    if {[get_property $driver is_port] == 0 && [sta::pin_sim_logic_value $driver] in {0 1}} {
      continue
    }
    incr missing
  }
  return $missing
}

# With a built tree the constraints count port budgets from the mean
# clock arrival at the registers, which takes the helper a minute or two
# on the flat design. Clock arrivals do not depend on those budgets, so a
# check that times no port path leaves them on the ideal edge.
proc read_constraints {sdc {port_budgets 1}} {
  set propagated [setting TIMING_PROPAGATED 1]
  set ::clock_tree_built [expr {$propagated && $port_budgets}]
  read_sdc [need_file $sdc]
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
}

# arrivals
# Both return {early late} in ps. A clock pin counts the rising edge of
# the clock as a rising edge at the pin; a data pin takes the earliest and
# latest of either edge from that clock. A pin that only one clock reaches
# is read from its properties, which is some hundred times faster than
# report_arrival.
proc report_arrival_text {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  return $text
}

proc clock_arrival {pin clock} {
  set clocks [lmap reaching [get_property $pin clocks] {get_name $reaching}]
  if {$clocks eq [list $clock]} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      return [list $early $late]
    }
  }
  set text [report_arrival_text $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock edge at [get_full_name $pin]"
  }
  list $early $late
}

proc data_arrival {pin clock} {
  set text [report_arrival_text $pin]
  if {![regexp "\\($clock \\^\\)(\[^\n\]*)" $text -> line]} {
    error "no arrival from $clock at [get_full_name $pin]"
  }
  set earlies {}
  set lates {}
  foreach {-> early late} [regexp -all -inline {([-0-9.]+):([-0-9.]+)} $line] {
    lappend earlies $early
    lappend lates $late
  }
  if {![llength $earlies]} {
    error "no arrival from $clock at [get_full_name $pin]"
  }
  list [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates]
}

# Clock pins of the edge-triggered registers and memories on a clock, the
# write clocks of the memories included. Clock gates are part of the tree,
# not sinks.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    if {[get_property $instance is_clock_gate] || [get_property $instance is_memory]} {
      continue
    }
    lappend sinks $pin
  }
  foreach memory [get_cells -hierarchical -quiet -filter is_memory==1 *] {
    foreach pin [get_pins -quiet -of_objects $memory -filter direction==input] {
      if {[get_property $pin is_clock] && $clock in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc min_max {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Partition exceptions
# The top's constraints stop at the partition pins. Flat, the partition's
# own clock crossings and lane reset bounds must be added, or every
# lane-to-core path is timed as if the clocks were related. Its exceptions
# are taken from its constraints, with its two lane clocks and resets
# widened to all sixteen. cfg_part_id is tied at the top and has no path.
proc partition_exceptions {sdc} {
  set widen [list \
    {[get_clocks {lane0_clk lane1_clk}]} {[get_clocks lane*_clk]} \
    {[get_ports {lane0_rst_n lane1_rst_n}]} {[get_ports lane*_rst_n]}]
  set applied {}
  set file [open [need_file $sdc]]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*(set_max_delay|set_false_path)\s} $line]} {
      continue
    }
    if {[string match {*cfg_part_id*} $line]} {
      continue
    }
    set command [string map $widen $line]
    if {[regexp {lane[01]_} $command]} {
      close $file
      error "no flat form for: $line"
    }
    uplevel #0 $command
    lappend applied [string trim [lindex [split $command ";"] 0]]
  }
  close $file
  if {![llength $applied]} {
    error "$sdc gives no exceptions to widen"
  }
  return $applied
}
