# Procs shared by the hand-off sessions

# The report procs (setting, need_file, say, judge, run_check) and the
# parasitics count are those of the timing checks, so that a readback
# report reads like theirs. The report goes to TIMING_REPORT.
source [file join [file dirname [info script]] .. timing common.tcl]

# messages that tell nothing about the views, from the tool settings
set ::harmless_messages [setting HANDOFF_HARMLESS none]

# The top's functional models give its 64 scan_out pins no timing arc,
# because the functional mode holds them at 0 behind their test_mode gates.
# Every other output of a model must have one. The tool's warning about
# such pins names only one of them, so each model's untimed outputs are
# listed from the model itself and judged here, and the warning is taken
# as read for the models.
set ::untimed_warning [setting HANDOFF_UNTIMED none]

proc held_outputs {library_file} {
  set pins {}
  if {[string match "cfe_top_func_*" $library_file]} {
    for {set bit 0} {$bit < 64} {incr bit} {
      lappend pins "scan_out\[$bit\]"
    }
  }
  return $pins
}

proc is_model {library_file} {
  regexp {^cfe_(part|top)_(func|shift)_(ss|tt|ff)\.lib$} $library_file
}

proc judge_untimed_outputs {library_file} {
  set level [join [lrange [split $library_file _] 0 1] _]
  set cells [get_lib_cells -quiet */$level]
  if {[llength $cells] != 1} {
    error "$library_file gives [llength $cells] cells named $level"
  }
  set timed {}
  foreach arc_set [[lindex $cells 0] timing_arc_sets] {
    dict set timed [[$arc_set to] name] 1
  }
  set outputs 0
  set untimed {}
  foreach pin [get_lib_pins -of_objects $cells] {
    if {[get_property $pin direction] eq "output"} {
      incr outputs
      if {![dict exists $timed [get_name $pin]]} {
        lappend untimed [get_name $pin]
      }
    }
  }

  set held [held_outputs $library_file]
  set others {}
  foreach pin $untimed {
    if {$pin ni $held} {
      lappend others $pin
    }
  }
  set held_timed {}
  foreach pin $held {
    if {$pin ni $untimed} {
      lappend held_timed $pin
    }
  }
  set what "Liberty $library_file: outputs with a timing arc"
  if {[llength $held]} {
    append what ", the [llength $held] scan_out pins aside"
  }
  judge [expr {![llength $others]}] [tally $what [expr {$outputs - [llength $held]}] $others "none for"]
  if {[llength $held]} {
    judge [expr {![llength $held_timed]}] [tally "Liberty $library_file: scan_out pins without a timing arc,\
      as test_mode holds them at 0 in this mode" [llength $held] $held_timed "an arc for"]
  }
}

# Runs one read or link command with the tool's messages caught. Each
# warning or error becomes a FAIL line that quotes it, and a command that
# stops ends the session.
proc read_step {what command} {
  set failed [catch {with_output_to_variable text {uplevel #0 $command}} message]
  set faults 0
  foreach line [split $text \n] {
    if {![regexp {^\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\] (.*)$} $line -> kind code body]} {
      continue
    }
    if {$code in $::harmless_messages} {
      continue
    }
    if {$code eq $::untimed_warning && [regexp {^Liberty (\S+)$} $what -> library_file] && [is_model $library_file]} {
      continue
    }
    judge 0 "$what: $code $body"
    incr faults
  }
  if {$failed} {
    error "$what stopped: $message"
  }
  if {$faults == 0} {
    say "PASS $what"
  }
  return $faults
}

# Liberty files of one corner, each read for that corner alone
proc read_corner_libraries {corner libraries} {
  foreach library $libraries {
    read_step "Liberty [file tail $library]" [list read_liberty -corner $corner [need_file $library]]
    if {[is_model [file tail $library]]} {
      judge_untimed_outputs [file tail $library]
    }
  }
}

# names of up to eight objects, and how many more
proc some_names {names} {
  set shown [lrange [lsort -dictionary $names] 0 7]
  if {[llength $names] > 8} {
    lappend shown "and [expr {[llength $names] - 8}] more"
  }
  join $shown {, }
}

# "WHAT: N of TOTAL", and the names of those that fail
proc tally {what total failing {word missing}} {
  set line "$what: [expr {$total - [llength $failing]}] of $total"
  if {[llength $failing]} {
    append line ", $word [some_names $failing]"
  }
  return $line
}
