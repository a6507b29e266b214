# Share of a level's cells by threshold flavour, from the master names

source [file join [file dirname [info script]] common.tcl]

set design $::env(DESIGN_NAME)
set block [read_layout $::env(LAYOUT_DB)]

# Count by the kit's suffix (_R, _L, _SL). Macros and physical-only cells
# have no flavour that counts and are left out. Any other master fails the
# check, since its flavour cannot be read.
set count [dict create R 0 L 0 SL 0]
set macros 0
set physical 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    incr macros
  } elseif { [physical_kind $master] ne "" } {
    incr physical
  } elseif { [regexp {_(R|L|SL)$} [$master getName] -> flavour] } {
    dict incr count $flavour
  } else {
    dict lappend unknown [$master getName] [$inst getName]
  }
}

set cells [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
say "threshold flavours of $design, $::env(LAYOUT_DB)"
say [format "  %-8s %8s %7s" flavour cells share]
foreach flavour {R L SL} {
  set share [expr {$cells > 0 ? 100.0 * [dict get $count $flavour] / $cells : 0.0}]
  say [format "  %-8s %8d %6.1f%%" $flavour [dict get $count $flavour] $share]
}
say "  Left out: $macros macros and $physical physical-only cells (taps, fill, decap)."

dict for {master instances} $unknown {
  set noun [expr {[llength $instances] == 1 ? "cell" : "cells"}]
  fail "[llength $instances] $noun of $master, whose flavour is not R, L or SL (first [lindex $instances 0])"
}
if { $cells == 0 } {
  fail "no standard cells in $::env(LAYOUT_DB)"
} else {
  set slvt [expr {100.0 * [dict get $count SL] / $cells}]
  judge $design slvt_max $slvt <= [format "%s SLVT share %.1f%%" $design $slvt]
}

finish $::env(REPORT)
