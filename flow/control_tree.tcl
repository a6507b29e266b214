# Buffer trees of the scan enable and test mode ports

# Case analysis holds scan_en and test_mode in every mode, and the flow's
# timer then carries no slew on their nets. Repair buffered them blind, and
# sign-off found a clock gate's SE at 327 ps at SS in run 009. Each port gets
# a tree planned here instead, and its slews are read with the port's case
# analysis lifted while they are measured.

source $::env(FLOW_DIR)/port_buffer.tcl

# A BUFx8 drives 24 scan enables and the wire of a compact leaf (about
# 40 fF) in under 100 ps at SS, well inside the target, so that only the
# widest leaves need splitting. 24 is also the top's fanout limit.
set ::control_tree_cell BUFx8_ASAP7_75t_R
set ::control_tree_inverter INVx8_ASAP7_75t_R
set ::control_tree_fanout 24

# buffers and sinks behind a net, through every buffer
proc control_tree_fanout { net } {
  set buffers {}
  set sinks {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { ![$inst isBlock] && [string match BUF* [[$inst getMaster] getName]] } {
          lappend buffers $inst
          lappend next [[$inst getFirstOutput] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    set nets $next
  }
  return [list $buffers $sinks]
}

# Slews at the pins, in ps at the slow corner, on placement estimates or on
# the parasitics that were read. The port's case analysis is lifted for the
# measurement and set again after it, so this is called once for all the
# pins that are wanted. The estimate is made while it is lifted, because
# the estimator passes by nets that case analysis holds.
proc control_tree_slews { port iterms estimate } {
  set port_pin [sta::get_port_pin [get_ports $port]]
  set value [sta::pin_case_logic_value $port_pin]
  if { $value in {0 1} } {
    unset_case_analysis [get_ports $port]
  }
  if { $estimate } {
    estimate_parasitics -placement
  }
  set slews [lmap iterm $iterms { get_property [sta::db_to_sta_pin $iterm] slew_max }]
  if { $value in {0 1} } {
    set_case_analysis $value [get_ports $port]
  }
  return $slews
}

proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# An item is a load pin with its centre in microns.
proc tree_item { iterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc cluster_centre { items } {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc cluster_radius { items } {
  lassign [cluster_centre $items] x y
  set radius 0.0
  foreach item $items {
    set radius [expr {max($radius, abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y))}]
  }
  return $radius
}

# items sorted along the longer side of their box
proc sort_across { items } {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
}

# Recursive bisection. A group is cut where its share of whole clusters of
# fanout loads falls, so that clusters come out near the fanout rather than
# at half of it.
proc bisect_clusters { items fanout radius } {
  set count [llength $items]
  if { $count == 1 || ($count <= $fanout && [cluster_radius $items] <= $radius) } {
    return [list $items]
  }
  set sorted [sort_across $items]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set cut [expr {$groups > 1 ? round($count * double($groups / 2) / $groups) : $count / 2}]
  return [concat [bisect_clusters [lrange $sorted 0 [expr {$cut - 1}]] $fanout $radius] \
    [bisect_clusters [lrange $sorted $cut end] $fanout $radius]]
}

# Row spans where a cell may stand, outside the exclusive regions (the
# partition's capture strip, the top's lane strip), by row number
proc control_tree_rows { } {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    if { [$region getRegionType] eq "EXCLUSIVE" } {
      foreach box [$region getBoundaries] {
        lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set origin [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach fence $fences {
      lassign $fence fence_x0 fence_y0 fence_x1 fence_y1
      if { $fence_y0 >= [$box yMax] || $fence_y1 <= [$box yMin] } {
        continue
      }
      set cut {}
      foreach span $spans {
        lassign $span x0 x1
        if { $x0 < $fence_x0 } {
          lappend cut [list $x0 [expr {min($x1, $fence_x0)}]]
        }
        if { $x1 > $fence_x1 } {
          lappend cut [list [expr {max($x0, $fence_x1)}] $x1]
        }
      }
      set spans $cut
    }
    foreach span $spans {
      dict lappend rows [expr {([$box yMin] - $origin) / $height}] [list {*}$span [$box yMin] [$box yMax]]
    }
  }
  return [dict create origin $origin height $height rows $rows]
}

# The point of the rows nearest to x y, in database units: the point itself
# where the row under it has a span there, else the nearest point of any
# span
proc row_point { x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set rows [dict get $::control_tree_rows rows]
  set row [expr {($y - [dict get $::control_tree_rows origin]) / [dict get $::control_tree_rows height]}]
  if { [dict exists $rows $row] } {
    foreach span [dict get $rows $row] {
      if { $x >= [lindex $span 0] && $x < [lindex $span 1] } {
        return [list $x $y]
      }
    }
  }
  set best {}
  set best_distance Inf
  dict for {row spans} $rows {
    foreach span $spans {
      lassign $span x0 x1 y0 y1
      set px [expr {min(max($x, $x0), $x1 - 1)}]
      set py [expr {min(max($y, $y0), $y1 - 1)}]
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best [list $px $py]
      }
    }
  }
  return $best
}

# A sink that global placement left off the rows (in the channels of the
# top's bank array, where there are none) is planned where detailed
# placement will put it, at the nearest point of the rows.
proc sink_item { iterm } {
  set item [tree_item $iterm]
  if { [[$iterm getInst] isBlock] } {
    return $item
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [row_point [lindex $item 1] [lindex $item 2]] x y
  return [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# A buffer stands centred on the point of the rows nearest to x y (microns),
# and detailed placement then finds it a site.
proc place_tree_buffer { inst x y } {
  set master [$inst getMaster]
  lassign [row_point $x $y] px py
  $inst setLocation [expr {$px - [$master getWidth] / 2}] [expr {$py - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A new buffer that drives the items, at x y, kept with its items in
# ::control_tree
proc new_tree_buffer { port items x y } {
  set block [ord::get_db_block]
  set name "${port}_tree_[incr ::control_tree_count]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::control_tree_cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  place_tree_buffer $buffer $x $y
  dict set ::control_tree $name $items
  return $buffer
}

# From a driver at x y on a net, toward items that may lie beyond the
# reach: each half of them that does not lie within it gets a buffer at
# its centre, or at the reach on the way there, which goes on the same way.
proc tree_trunk { port net x y items radius } {
  set far 0
  foreach item $items {
    if { abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y) > $radius } {
      incr far
    }
  }
  if { $far == 0 && [llength $items] <= $::control_tree_fanout } {
    foreach item $items {
      [lindex $item 0] connect $net
    }
    return $items
  }
  set sorted [sort_across $items]
  set half [expr {[llength $sorted] / 2}]
  set driven {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    if { [llength $part] == 0 } {
      continue
    }
    lassign [cluster_centre $part] centre_x centre_y
    set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    if { [llength $part] == 1 && $distance <= $radius } {
      [lindex $part 0 0] connect $net
      lappend driven [lindex $part 0]
      continue
    }
    set share [expr {$distance > $radius ? $radius / $distance : 1.0}]
    set buffer [new_tree_buffer $port {} [expr {$x + ($centre_x - $x) * $share}] [expr {$y + ($centre_y - $y) * $share}]]
    set output [[$buffer getFirstOutput] getNet]
    lassign [tree_item [$buffer findITerm Y]] - buffer_x buffer_y
    dict set ::control_tree [$buffer getName] [tree_trunk $port $output $buffer_x $buffer_y $part $radius]
    set input [$buffer findITerm A]
    $input connect $net
    lappend driven [tree_item $input]
  }
  return $driven
}

proc build_control_tree { port } {
  set block [ord::get_db_block]
  set target [expr {double($::env(CONTROL_TREE_SLEW))}]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]

  # A buffer that the port net keeps to itself is the port's own, and the
  # tree starts behind it. Without one, the tree's root is placed at the
  # pin and serves as the port buffer.
  set port_buffer {}
  set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if { [$port_net isDoNotTouch] && [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    set port_buffer [[lindex $loads 0] getInst]
  }
  set root_net [expr {$port_buffer eq "" ? $port_net : [[$port_buffer getFirstOutput] getNet]}]
  $root_net setDoNotTouch 0

  # earlier buffers, by name
  # remove_buffers without names strips every buffer, clock trees too, so it
  # is only given a list that is not empty and whose every name is one of
  # the buffers found here.
  lassign [control_tree_fanout $root_net] buffers sinks
  set names [lmap buffer $buffers { $buffer getName }]
  if { [llength $names] > 0 } {
    foreach buffer $buffers {
      $buffer setDoNotTouch 0
      [[$buffer getFirstOutput] getNet] setDoNotTouch 0
      if { [llength [get_cells -quiet [$buffer getName]]] != 1 } {
        utl::error FLW 1001 "$port: buffer [$buffer getName] is not one instance, so none is removed"
      }
    }
    remove_buffers {*}$names
    set root_net [expr {$port_buffer eq "" ? [$bterm getNet] : [[$port_buffer getFirstOutput] getNet]}]
    lassign [control_tree_fanout $root_net] left sinks
    if { [llength $left] > 0 } {
      utl::error FLW 1002 "$port: [llength $left] of [llength $names] earlier buffers are still on the net"
    }
  }
  if { [llength $sinks] == 0 } {
    utl::error FLW 1003 "$port drives no sink"
  }
  if { $port_buffer eq "" } {
    set port_buffer [insert_port_buffer $bterm $::control_tree_cell]
    set root_net [[$port_buffer getFirstOutput] getNet]
  }

  # A branch of the trunk reaches at most as far as the wire alone takes a
  # quarter of the target, by its Elmore delay at the estimate's resistance
  # and capacitance per micron (99 um at 240 ps). A cluster, whose buffer
  # drives many branches, keeps within half of that from its centre.
  set corner [sta::cmd_corner]
  set wire_rc [expr {[rsz::wire_signal_resistance $corner] * [rsz::wire_signal_capacitance $corner] * 1e-12}]
  set radius [expr {sqrt(0.25 * $target * 1e-12 / (log(9) * $wire_rc / 2))}]

  # Levels from the sinks up, each buffer at the centre of its cluster and
  # a lone load passed up as it is, until one is left or no two are within
  # reach of one buffer. A trunk from the root then reaches what is left.
  set ::control_tree_rows [control_tree_rows]
  set ::control_tree_count 0
  set ::control_tree [dict create]

  # An inverter among the sinks drives a net that case analysis holds
  # constant too, so no repair sees its slew. In run 025 the partition's
  # test_mode inverter, an INVx1, drove ten loads 80 um apart and sign-off
  # read 341 ps there at SS. Each such inverter takes the tree cell's
  # strength and stands at the centre of its loads, where the tree reaches
  # it, and keep_control_tree keeps it from later resizing.
  set inverter_master [[ord::get_db] findMaster $::control_tree_inverter]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if { [$inst isBlock] || ![string match INV* [[$inst getMaster] getName]] } {
      continue
    }
    set loads [lmap load [[[$inst getFirstOutput] getNet] getITerms] {
      expr {[$load isInputSignal] ? [sink_item $load] : [continue]}
    }]
    if { [llength $loads] == 0 } {
      continue
    }
    $inst swapMaster $inverter_master
    place_tree_buffer $inst {*}[cluster_centre $loads]
  }

  set items [lmap iterm $sinks { sink_item $iterm }]
  while { [llength $items] > 1 } {
    set clusters [bisect_clusters $items $::control_tree_fanout [expr {$radius / 2}]]
    if { [llength $clusters] == [llength $items] } {
      break
    }
    set items [lmap cluster $clusters {
      if { [llength $cluster] == 1 } {
        lindex $cluster 0
      } else {
        tree_item [[new_tree_buffer $port $cluster {*}[cluster_centre $cluster]] findITerm A]
      }
    }]
  }
  lassign [tree_item [$port_buffer findITerm Y]] - root_x root_y
  dict set ::control_tree [$port_buffer getName] [tree_trunk $port $root_net $root_x $root_y $items $radius]
  global_connect

  # Each net with several loads that misses the target is split in two,
  # each half behind a buffer of its own on the same parent net, until all
  # meet it. Where the loads are buffers, the two stand halfway between the
  # old place and their half's centre, which keeps the parent net as short
  # as it was.
  for { set round 1 } { $round <= 8 } { incr round } {
    set pins {}
    dict for {name items} $::control_tree {
      lappend pins {*}[lmap item $items { lindex $item 0 }]
    }
    set slews [control_tree_slews $port $pins 1]
    set over {}
    set index 0
    dict for {name items} $::control_tree {
      set count [llength $items]
      set worst [tcl::mathfunc::max {*}[lrange $slews $index [expr {$index + $count - 1}]]]
      incr index $count
      if { $worst > $target && $count > 1 && $name ne [$port_buffer getName] } {
        lappend over $name
      }
    }
    if { [llength $over] == 0 } {
      break
    }
    foreach name $over {
      set sorted [sort_across [dict get $::control_tree $name]]
      set half [expr {[llength $sorted] / 2}]
      set kept [lrange $sorted 0 [expr {$half - 1}]]
      set moved [lrange $sorted $half end]
      set buffer [$block findInst $name]
      lassign [tree_item [$buffer findITerm Y]] - x y
      set share [expr {[dict exists $::control_tree [[[lindex $sorted 0 0] getInst] getName]] ? 0.5 : 1.0}]
      lassign [cluster_centre $kept] kept_x kept_y
      lassign [cluster_centre $moved] moved_x moved_y
      place_tree_buffer $buffer [expr {$x + ($kept_x - $x) * $share}] [expr {$y + ($kept_y - $y) * $share}]
      dict set ::control_tree $name $kept
      set sibling [new_tree_buffer $port $moved [expr {$x + ($moved_x - $x) * $share}] [expr {$y + ($moved_y - $y) * $share}]]
      set input [$buffer findITerm A]
      [$sibling findITerm A] connect [$input getNet]
      dict for {parent items} $::control_tree {
        if { $input in [lmap item $items { lindex $item 0 }] } {
          dict lappend ::control_tree $parent [tree_item [$sibling findITerm A]]
          break
        }
      }
    }
    global_connect
    utl::info FLW 1004 "$port: round $round split [llength $over] nets over [format %.0f $target] ps"
  }

  keep_control_tree $port
  set worst [report_control_tree $port 3_3_place_gp 1]
  if { $worst > $target } {
    utl::warn FLW 1006 [format "%s tree misses its %.0f ps target with %.1f ps after the split rounds" $port $target $worst]
  }
}

# The tree's buffers and nets are dont_touch. Later repairs see them under
# case analysis too, without slew, and would rework the planned tree blind,
# as they did before. A step that must connect to the tree releases its nets
# and keeps them again after.
proc keep_control_tree { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  lassign [control_tree_fanout $net] buffers sinks
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
    [[$buffer getFirstOutput] getNet] setDoNotTouch 1
  }
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if { ![$inst isBlock] && [string match INV* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
    }
  }
}

proc release_control_tree { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach buffer [lindex [control_tree_fanout $net] 0] {
    [[$buffer getFirstOutput] getNet] setDoNotTouch 0
  }
}

# Levels, buffers and the worst slew of a port's tree, on placement
# estimates or on the parasitics that were read, into
# reports/STAGE_control_tree_PORT.txt; returns the worst slew
proc report_control_tree { port stage estimate } {
  set wires [expr {$estimate ? "placement estimate" : "parasitics read"}]
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set levels [list [list $net]]
  set cells [dict create]
  while { 1 } {
    set next {}
    foreach level_net [lindex $levels end] {
      foreach iterm [$level_net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && ![$inst isBlock] && [string match BUF* [[$inst getMaster] getName]] } {
          lappend next [[$inst getFirstOutput] getNet]
          dict incr cells [[$inst getMaster] getName]
        }
      }
    }
    if { [llength $next] == 0 } {
      break
    }
    lappend levels $next
  }

  set level_loads {}
  set level_fanouts {}
  set pins {}
  foreach level $levels {
    set loads {}
    set fanout 0
    foreach level_net $level {
      set net_loads [lmap iterm [$level_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      set fanout [expr {max($fanout, [llength $net_loads])}]
      lappend loads {*}$net_loads
    }
    lappend level_loads $loads
    lappend level_fanouts $fanout
    lappend pins {*}$loads
  }
  set slews [control_tree_slews $port $pins $estimate]

  set report [open $::env(REPORTS_DIR)/${stage}_control_tree_${port}.txt w]
  puts $report "$port tree at SS on the $wires, target $::env(CONTROL_TREE_SLEW) ps"
  puts $report ""
  puts $report [format "%-5s %6s %6s %6s %9s  %s" depth nets loads fanout worst_ps pin]
  set index 0
  set worst 0.0
  set worst_pin ""
  set sinks 0
  for { set depth 0 } { $depth < [llength $levels] } { incr depth } {
    set level_worst 0.0
    set level_pin ""
    foreach iterm [lindex $level_loads $depth] {
      set slew [lindex $slews $index]
      incr index
      if { $slew > $level_worst } {
        set level_worst $slew
        set level_pin [iterm_name $iterm]
      }
      set inst [$iterm getInst]
      if { [$inst isBlock] || ![string match BUF* [[$inst getMaster] getName]] } {
        incr sinks
      }
    }
    puts $report [format "%-5d %6d %6d %6d %9.1f  %s" $depth [llength [lindex $levels $depth]] \
      [llength [lindex $level_loads $depth]] [lindex $level_fanouts $depth] $level_worst $level_pin]
    if { $level_worst > $worst } {
      set worst $level_worst
      set worst_pin $level_pin
    }
  }
  set buffer_count [tcl::mathop::+ 0 {*}[dict values $cells]]
  puts $report ""
  puts $report "buffer_levels [expr {[llength $levels] - 1}]"
  puts $report "buffers $buffer_count"
  dict for {cell count} $cells {
    puts $report "  $cell $count"
  }
  puts $report "sinks $sinks"
  puts $report [format "worst_slew_ps %.1f %s" $worst $worst_pin]
  close $report
  utl::info FLW 1005 [format "%s tree: %d buffer levels, %d buffers, %d sinks, worst slew %.1f ps at SS at %s (%s)" \
    $port [expr {[llength $levels] - 1}] $buffer_count $sinks $worst $worst_pin $wires]
  return $worst
}
