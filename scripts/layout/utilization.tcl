# Standard-cell utilization of a level's free core, from its saved database

source [file join [file dirname [info script]] common.tcl]

set design $::env(DESIGN_NAME)
set block [read_layout $::env(LAYOUT_DB)]
set dbu [$block getDbUnitsPerMicron]
proc um2 { area } {
  return [expr {$area / double($::dbu) / $::dbu}]
}
proc box_area { box } {
  return [expr {[$box getDX] * double([$box getDY])}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
if { [$core getDX] == 0 || [$core getDY] == 0 } {
  fail "$design has no core area in $::env(LAYOUT_DB)"
  finish $::env(REPORT)
}

# cells, macros and physical-only cells
set cells 0
set cell_area 0.0
set macros {}
set macro_area 0.0
set physical_count [dict create tap 0 filler 0 decap 0 antenna 0 endcap 0]
set physical_area [dict create tap 0.0 filler 0.0 decap 0.0 antenna 0.0 endcap 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
    continue
  }
  set kind [physical_kind $master]
  if { $kind eq "" } {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  } else {
    dict incr physical_count $kind
    dict set physical_area $kind [expr {[dict get $physical_area $kind] + $area}]
  }
}
set physical_cells [tcl::mathop::+ {*}[dict values $physical_count]]
set physical_total [tcl::mathop::+ {*}[dict values $physical_area]]

# Free area is the rows less any part of a row under a macro. The floorplan
# cuts the rows around each macro and its halo, so at the top the channels
# beside the partitions and banks hold no rows and are left out.
set rows [$block getRows]
set row_area 0.0
foreach row $rows {
  set box [$row getBBox]
  set row_area [expr {$row_area + [box_area $box]}]
  foreach macro $macros {
    set other [$macro getBBox]
    set dx [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
    set dy [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
    if { $dx > 0 && $dy > 0 } {
      set row_area [expr {$row_area - $dx * double($dy)}]
    }
  }
}
if { $row_area <= 0 } {
  fail "$design has no rows outside its macros in $::env(LAYOUT_DB)"
  finish $::env(REPORT)
}
if { $cells == 0 } {
  fail "$design has no standard cells in $::env(LAYOUT_DB)"
  finish $::env(REPORT)
}

set core_free [expr {[box_area $core] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $row_area}]
set with_physical [expr {100.0 * ($cell_area + $physical_total) / $row_area}]
set core_utilization [expr {100.0 * $cell_area / $core_free}]

say "utilization of $design, $::env(LAYOUT_DB)"
figures [list \
  die_um [format "%.3f x %.3f" [expr {[$die getDX] / double($dbu)}] [expr {[$die getDY] / double($dbu)}]] \
  core_area_um2 [format %.1f [um2 [box_area $core]]] \
  macros [format "%d, %.1f um2" [llength $macros] [um2 $macro_area]] \
  rows [format "%d, %.1f um2" [llength $rows] [um2 $row_area]] \
  channel_area_um2 [format %.1f [um2 [expr {$core_free - $row_area}]]]]
say [format "  %-12s %8s %10s %8s" "cells" count um2 "% rows"]
say [format "  %-12s %8d %10.1f %8.1f" logic $cells [um2 $cell_area] $utilization]
dict for {kind count} $physical_count {
  if { $count > 0 } {
    say [format "  %-12s %8d %10.1f %8.1f" $kind $count [um2 [dict get $physical_area $kind]] \
      [expr {100.0 * [dict get $physical_area $kind] / $row_area}]]
  }
}
say [format "  %-12s %8d %10.1f %8.1f" "all" [expr {$cells + $physical_cells}] \
  [um2 [expr {$cell_area + $physical_total}]] $with_physical]
figures [list \
  utilization_pct [format %.1f $utilization] \
  with_physical_pct [format %.1f $with_physical] \
  core_utilization_pct [format %.1f $core_utilization]]
if { [info exists ::env(TARGET_UTILIZATION)] && [string is double -strict $::env(TARGET_UTILIZATION)] } {
  figures [list planned_pct [format "%s, %+.1f points since" $::env(TARGET_UTILIZATION) \
    [expr {$utilization - $::env(TARGET_UTILIZATION)}]]]
}
say "  utilization_pct counts logic cells over the rows outside the macros,"
say "  core_utilization_pct over the whole core less the macros, channels included."

judge $design utilization_max $utilization <= [format "%s utilization %.1f%%" $design $utilization]
if { [dict exists $bars $design utilization_min] } {
  judge $design utilization_min $utilization >= [format "%s utilization %.1f%%" $design $utilization]
}

finish $::env(REPORT)
