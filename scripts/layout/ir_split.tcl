# Static IR drop of each level against its share of the limit, and of the levels added

source [file join [file dirname [info script]] common.tcl]

set report [lindex $argv 0]
set drops {}
set databases {}
set levels {}
foreach path [lrange $argv 1 end] {
  if { ![file exists $path] } {
    fail "no IR figures in $path"
    continue
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if { ![regexp -line {^level (\S+)$} $text -> level] } {
    fail "no level in $path"
    continue
  }
  lappend levels $level
  foreach line [split [string trim $text] \n] {
    if { [catch { lindex $line 0 } key] } {
      fail "unreadable line in $path: $line"
      continue
    }
    switch -- $key {
      level - power_mw {}
      database {
        dict set databases $level [lindex $line 1]
      }
      drop {
        lassign $line - net kind millivolts percent inst x y
        if { [llength $line] != 8 || ![string is double -strict $millivolts] || ![string is double -strict $percent] } {
          fail "unreadable drop in $path: $line"
          continue
        }
        dict set drops $level $net $kind [list $millivolts $percent $inst $x $y]
      }
      default {
        fail "unknown line in $path: $line"
      }
    }
  }
  foreach net {VDD VSS} {
    if { ![dict exists $drops $level $net all] } {
      fail "no $net drop in $path"
    }
  }
}
if { $failures > 0 } {
  finish $report
}

set both [expr {"cfe_part" in $levels && "cfe_top" in $levels}]
if { $both } {
  foreach net {VDD VSS} {
    if { ![dict exists $drops cfe_top $net cfe_part] } {
      fail "the top's figures have no $net drop at the partitions' pins"
    }
  }
  if { $failures > 0 } {
    finish $report
  }
}

say "static IR drop by level, percent of the supply"
foreach level $levels {
  say [format "  %-9s %s" $level [expr {[dict exists $databases $level] ? [dict get $databases $level] : "database not named"}]]
}
set header [format "  %-5s" rail]
foreach column [expr {$both ? [concat $levels sum] : $levels}] {
  append header [format " %10s" $column]
}
say $header
set sums {}
foreach net {VDD VSS} {
  set row [format "  %-5s" $net]
  set sum 0.0
  foreach level $levels {
    set percent [lindex [dict get $drops $level $net all] 1]
    append row [format " %9.3f%%" $percent]
    set sum [expr {$sum + $percent}]
  }
  if { $both } {
    append row [format " %9.3f%%" $sum]
  }
  say $row
  dict set sums $net $sum
}

# The sum adds each level's worst pin wherever it lies. Along the path
# from a bump to a partition's cells the top's drop at the partitions'
# pins counts instead, which is printed beside it.
if { $both } {
  foreach net {VDD VSS} {
    set at_pins [lindex [dict get $drops cfe_top $net cfe_part] 1]
    set inside [lindex [dict get $drops cfe_part $net all] 1]
    say [format "  %s from a bump to a partition's cells: %.3f%% to the pins of %s, %.3f%% inside, %.3f%% in all" \
      $net $at_pins [lindex [dict get $drops cfe_top $net cfe_part] 2] $inside [expr {$at_pins + $inside}]]
  }
}

foreach level $levels {
  foreach net {VDD VSS} {
    lassign [dict get $drops $level $net all] millivolts percent inst x y
    judge $level ir_max $percent <= [format "%s %s drop %.3f%%, %.2f mV at %s (%.3f, %.3f)" $level $net $percent $millivolts $inst $x $y]
  }
}
if { $both } {
  foreach net {VDD VSS} {
    judge chip ir_max [dict get $sums $net] <= [format "%s drop of partition and top added, %.3f%%" $net [dict get $sums $net]]
  }
} else {
  say "The levels' sum is judged only with both levels measured."
}

finish $report
