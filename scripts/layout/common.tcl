# Bars, report lines, verdicts and cell classes shared by the layout checks

set bars {}
proc bar { level name value reason } {
  dict set ::bars $level $name [list $value $reason]
}
source [file join [file dirname [info script]] targets.tcl]

set report_lines {}
set failures 0

proc say { line } {
  puts $line
  lappend ::report_lines $line
}

proc fail { text } {
  say "FAIL $text"
  incr ::failures
}

proc finish { report } {
  say "$::failures failed"
  set channel [open $report w]
  puts $channel [join $::report_lines \n]
  close $channel
  exit [expr {$::failures > 0}]
}

# A database that is missing or damaged ends the check with a report that says so.
proc read_layout { path } {
  if { [catch { read_db $path } message] } {
    fail "cannot read $path: $message"
    finish $::env(REPORT)
  }
  return [ord::get_db_block]
}

proc bar_value { level name } {
  if { ![dict exists $::bars $level $name] } {
    fail "no bar $name for $level in targets.tcl"
    return ""
  }
  return [lindex [dict get $::bars $level $name] 0]
}

# PASS or FAIL of a measured value, with the bar's reason on a miss
proc judge { level name measured compare text } {
  set limit [bar_value $level $name]
  if { $limit eq "" } {
    return
  }
  set bound [dict get {<= "at most" >= "at least"} $compare]
  if { [expr "\$measured $compare \$limit"] } {
    say "PASS $text (bar $bound $limit)"
  } else {
    fail "$text (bar $bound $limit). [lindex [dict get $::bars $level $name] 1]"
  }
}

proc figures { rows } {
  foreach { name value } $rows {
    say [format "  %-28s %s" $name $value]
  }
}

# Kind of a cell without logic (tap, filler, decap, antenna, endcap), or
# empty for a logic cell. ASAP7 gives fillers and decaps the same LEF
# class, so those two are told apart by name.
proc physical_kind { master } {
  set type [$master getType]
  if { $type eq "CORE_WELLTAP" } {
    return tap
  }
  if { $type eq "CORE_SPACER" } {
    return [expr {[string match DECAP* [$master getName]] ? "decap" : "filler"}]
  }
  if { $type eq "CORE_ANTENNACELL" } {
    return antenna
  }
  if { [string match ENDCAP* $type] } {
    return endcap
  }
  return ""
}
