# Top after routing: hold and slew misses mended on extracted wires
#
# We time the router's filled database on its own extracted wires, pad the
# hold ends and repair the slews that fall inside the margins below, then
# legalize and route only what changed. The stage runs as three sessions
# (ECO_MODE): shift before, func with the edits, and shift after, because
# one session holds the constraints of one mode. A check session runs the
# routing stop alone on a saved database.

source $::env(SCRIPTS_DIR)/load.tcl

# Run 015 lost 15 ps of hold between the global-route estimate and sign-off.
# On extracted wires the gap is smaller: sign-off read the bank write pins
# of a build of commit 68feb73 up to 7.0 ps below this extraction, and
# those of the first build with the tester's shift timing 6 ps below it,
# +4.1 ps after a margin of 10 ps here. 16 ps leaves sign-off about 9 ps.
set hold_margin 16.0

# The trace banks' write pins stand behind long wires from the compressor,
# and their clock comes up to 75 ps after the launching flops'. Run 023's
# sign-off read u_bank10's wdata_in[50] at -1.0 ps at FF where this
# extraction, after the reroute, had it at 16 ps or more, so those pins are
# padded to 26 ps to leave sign-off the same 9 ps.
set bank_hold_margin 26.0
set bank_pins {u_bank*/wdata_in* u_bank*/wmask_in* u_bank*/waddr_in* u_bank*/wen_in*}

# Run 015's slew repair kept 10% in hand on the estimate, and the routed
# wires took 11%. Sign-off read slews 2.9% (build of commit 68feb73) and
# 3.4% (commit fe54c40) above this extraction, so 5% is kept.
set slew_margin 5.0

# Delay cell for the ends that the hold repair leaves, and at most this many
# a pin. The hold repair itself already uses the HB cells.
set delay_cell HB1xp67_ASAP7_75t_R
set delay_cells_per_pin 4

set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set report_file $::env(REPORTS_DIR)/5_4_eco.txt

# The shift sessions run one corner each, as sign-off does: the shift
# constraints count the ports from the mean clock arrival, and with both
# corners loaded the fast corner read the lanes' shift hold up to 10 ps
# worse than a session of its own (run 016).
set shift_ends_file $::env(RESULTS_DIR)/5_4_eco_shift_ends_[lindex $::env(CORNERS) 0].tcl

# The partitions' lane pins stand behind the lane strip's matched buffers.
# A delay cell there would move one bit of a lane against its clock in func,
# so their shift hold is left to the partition's own repair (its shift
# constraints count these inputs from before the top's reference).
set shift_kept_pins [expr {[info exists ::env(ECO_SHIFT_KEPT_PINS)] ? $::env(ECO_SHIFT_KEPT_PINS) : {}}]

# extraction
proc extract_corners { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# figures
proc slew_pins { corner limit_share } {
  set listing $::env(OBJECTS_DIR)/eco_slew_$corner.txt
  report_check_types -max_slew -max_count 2000 -corner $corner -digits 2 > $listing
  set pins {}
  set stream [open $listing]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack] } {
      if { $slew > $limit * $limit_share } {
        lappend pins [list $pin $slew $limit]
      }
    } elseif { ![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+|\s*)$} $line]
               && ![regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line] } {
      close $stream
      error "ECO: unread line in the slew report: $line"
    }
  }
  close $stream
  return $pins
}

proc hold_ends { corner margin } {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -slack_max $margin] {
    lappend ends [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  return $ends
}

proc write_figures { report mode step } {
  foreach corner $::env(CORNERS) {
    set slews [slew_pins $corner 0.0]
    set worst_slew 0.0
    set over 0
    set near 0
    foreach pin $slews {
      lassign $pin name slew limit
      set worst_slew [expr {max($worst_slew, $slew)}]
      incr over [expr {$slew > $limit}]
      incr near [expr {$slew > $limit * (1.0 - $::slew_margin / 100.0)}]
    }
    puts $report [format "%-6s %-7s %-6s %9.1f %9.1f %9d %9d %9.1f %9d %9d" $mode $step $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
      [llength [hold_ends $corner 0.0]] [llength [hold_ends $corner $::hold_margin]] \
      $worst_slew $over $near]
  }
}

# An end is a register or macro pin, or an output port. A port keeps its
# port buffer as its driver, so the delay cell goes in front of that buffer.
proc end_object { name } {
  set pins [get_pins -quiet $name]
  if { [llength $pins] } {
    return $pins
  }
  return [get_ports $name]
}

proc pin_hold_slack { name } {
  return [get_property [end_object $name] slack_min]
}

proc add_delay_cell { name instance } {
  set pins [get_pins -quiet $name]
  if { ![llength $pins] } {
    set net [get_nets -of_objects [get_ports $name]]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    set pins [get_pins -of_objects $driver -filter "direction==input"]
  }
  insert_buffer -buffer_cell $::delay_cell -load_pins $pins -buffer_name $instance -net_name ${instance}_net
}

proc report_header { report } {
  puts $report "ECO of the routed top, extracted wires, hold margin $::hold_margin ps, slew margin $::slew_margin%"
  puts $report "(hold_near and slew_near count the ends and pins inside the margins, misses included)"
  puts $report [format "%-6s %-7s %-6s %9s %9s %9s %9s %9s %9s %9s" \
    mode step corner setup_wns hold_wns hold_miss hold_near max_slew slew_over slew_near]
}

# Routing stop, after the ECO's routing and in the check session. Every net
# must reach all its pins, and a DRC run over the whole block must find
# nothing. The routed-design check names open nets only in its warnings, so
# their names are taken from those lines by looking each word up as a net.
# Note that OpenROAD's own version of that check only asks for some wire on
# each net, and would pass a net cut open. The layout tool follows each
# wire to its pins.
proc net_list { names } {
  set shown [lrange $names 0 9]
  if { [llength $names] > 10 } {
    lappend shown "and [expr {[llength $names] - 10}] more"
  }
  return [join $shown ", "]
}

proc check_routing { drc_report } {
  set block [ord::get_db_block]

  set routed [with_output_to_variable warnings { design_is_routed -verbose }]
  if { ![string is boolean -strict $routed] } {
    error "ECO: the routed-design check did not run: $routed"
  }
  set open_nets {}
  foreach line [split $warnings \n] {
    if { [string trim $line] eq "" } {
      continue
    }
    puts "ECO routing check: $line"
    foreach word [regexp -all -inline {\S+} $line] {
      set name [string trimright $word ".,;:"]
      if { [$block findNet $name] != "NULL" && $name ni $open_nets } {
        lappend open_nets $name
      }
    }
  }

  file delete -force $drc_report
  drt::check_drc -output_file $drc_report
  if { ![file exists $drc_report] } {
    error "ECO: the DRC run wrote no report $drc_report"
  }
  set kinds [dict create]
  set violations 0
  set drc_nets {}
  set stream [open $drc_report]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^violation type: (.+)$} $line -> kind] } {
      dict incr kinds $kind
      incr violations
    } elseif { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source [regexp -all -inline {\S+} $sources] {
        if { [regexp {^net:(.+)$} $source -> name] && $name ni $drc_nets } {
          lappend drc_nets $name
        }
      }
    } elseif { ![regexp {^\s*bbox = } $line] } {
      close $stream
      error "ECO: unread line in $drc_report: $line"
    }
  }
  close $stream

  set faults {}
  if { !$routed } {
    lappend faults "open nets [expr {[llength $open_nets] ? [net_list $open_nets] : {that the check did not name}}]"
  }
  if { $violations } {
    set counts {}
    dict for {kind count} $kinds {
      lappend counts "$kind $count"
    }
    lappend faults "$violations DRC violations ([join $counts {, }]) on nets [net_list $drc_nets]"
  }
  if { [llength $faults] } {
    error "ECO: routing left [join $faults {, and }], see $drc_report"
  }
  puts "ECO routing check: every net reaches its pins, and the DRC found nothing"
}

# Only the touched cells may move, so every other placed cell is locked
# around the legalizer and placed again after it. The wires of their nets
# are then routed again, and the database is filled and checked as it will
# be written. Returns the rerouted nets.
proc place_and_route { touched } {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if { ![dict exists $touched [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets [dict create]
  dict for {name inst} $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN} } {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  detailed_route -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  check_routing $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  return $nets
}

proc dont_use { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# The next drive strength of a cell's family and threshold voltage
# (INVx3 to INVx4, BUFx2 to BUFx3), or an empty string at the largest.
proc stronger_master { master } {
  if { ![regexp {^(.*?)x(p?)([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> family point digits fast vt] } {
    return ""
  }
  set drive [expr {$point eq "p" ? "0.$digits" : $digits}]
  set best ""
  set best_drive Inf
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if { [regexp {^(.*?)x(p?)([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $name -> other_family other_point other_digits - other_vt]
           && $other_family eq $family && $other_vt eq $vt && ![dont_use $name] } {
        set other [expr {$other_point eq "p" ? "0.$other_digits" : $other_digits}]
        if { $other > $drive && $other < $best_drive } {
          set best $name
          set best_drive $other
        }
      }
    }
  }
  return $best
}

# check session: the routing stop alone on a saved database (ECO_STAGE)
if { $mode == "check" } {
  read_db $::env(RESULTS_DIR)/$::env(ECO_STAGE).odb
  check_routing $::env(REPORTS_DIR)/5_4_eco_check_$::env(ECO_STAGE).rpt
  exit
}

# shift sessions: figures, and the ends that the func session pads
if { $mode == "shift" } {
  set step $::env(ECO_STEP)
  set corner [lindex $::env(CORNERS) 0]
  load_design $::env(ECO_STAGE).odb 5_4_eco_shift.sdc
  set_propagated_clock [all_clocks]
  extract_corners 5_4_eco_shift_${step}_$corner
  set first [expr {[info exists ::env(ECO_FIRST)] && $::env(ECO_FIRST)}]
  set report [open $report_file [expr {$first ? "w" : "a"}]]
  if { $first } {
    report_header $report
  }
  write_figures $report shift $step
  set ends [dict create]
  foreach corner $::env(CORNERS) {
    foreach end [hold_ends $corner $hold_margin] {
      lassign $end pin slack
      puts $report "  hold $step, shift $corner: [format %.1f $slack] at $pin"
      if { ![dict exists $ends $pin] || $slack < [dict get $ends $pin] } {
        dict set ends $pin $slack
      }
    }
  }
  close $report

  # Some shift ends have no hold check in func (scan inputs), so the func
  # session cannot time their delay cells. We try the cells here on this
  # session's own copy, which is never saved, and pass on the count.
  if { $step == "before" } {
    set shift_ends [dict create]
    set trial 0
    dict for {pin slack} $ends {
      set kept 0
      foreach pattern $shift_kept_pins {
        if { [string match $pattern $pin] } {
          set kept 1
        }
      }
      if { $kept } {
        continue
      }
      set cells 0
      while { [pin_hold_slack $pin] < $hold_margin && $cells < $delay_cells_per_pin } {
        incr cells
        incr trial
        add_delay_cell $pin eco_trial_$trial
      }
      dict set shift_ends $pin [list $slack $cells]
    }
    set stream [open $shift_ends_file w]
    puts $stream [list set shift_ends_of_corner $shift_ends]
    close $stream
  }
  exit
}

# func session
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
extract_corners 5_4_eco_before

set report [open $report_file a]
write_figures $report func before
set slow_corner [lindex $::env(CORNERS) 0]
set fast_corner [lindex $::env(CORNERS) end]
foreach corner $::env(CORNERS) {
  foreach end [hold_ends $corner $hold_margin] {
    puts $report "  hold before, func $corner: [format %.1f [lindex $end 1]] at [lindex $end 0]"
  }
}
foreach pin [slew_pins $slow_corner [expr {1.0 - $slew_margin / 100.0}]] {
  puts $report "  slew before, $slow_corner: [format %.1f [lindex $pin 1]] at [lindex $pin 0]"
}
# shift ends of both corners: the lower slack, and the more trial cells
set shift_ends [dict create]
foreach file [lsort [glob $::env(RESULTS_DIR)/5_4_eco_shift_ends_*.tcl]] {
  source $file
  dict for {pin end} $shift_ends_of_corner {
    if { [dict exists $shift_ends $pin] } {
      lassign [dict get $shift_ends $pin] slack cells
      lassign $end corner_slack corner_cells
      set end [list [expr {min($slack, $corner_slack)}] [expr {max($cells, $corner_cells)}]]
    }
    dict set shift_ends $pin $end
  }
}

# cells as they stand, fillers aside
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# hold, func
set shift_start [dict create]
dict for {pin end} $shift_ends {
  dict set shift_start $pin [pin_hold_slack $pin]
}
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again

# Ends left under the margin, and the shift ends, get delay cells at the
# pin. A shift end counts the func padding that its pin gained, since a
# cell in front of the pin delays both modes alike.
set padded [dict create]
foreach end [hold_ends $fast_corner $bank_hold_margin] {
  lassign $end pin slack
  set margin $hold_margin
  foreach pattern $bank_pins {
    if { [string match $pattern $pin] } {
      set margin $bank_hold_margin
    }
  }
  if { $slack < $margin } {
    dict set padded $pin [expr {$margin - $slack}]
  }
}
set delay_count 0
dict for {pin end} $shift_ends {
  lassign $end slack trial_cells
  if { [dict get $shift_start $pin] > 1e6 } {
    if { $trial_cells == 0 } {
      continue
    }
    for { set cells 0 } { $cells < $trial_cells } { incr cells } {
      incr delay_count
      add_delay_cell $pin eco_hold_$delay_count
    }
    puts $report "  delay cells, $trial_cells at $pin, as tried in shift, where func has no hold check"
    continue
  }
  set gained [expr {[pin_hold_slack $pin] - [dict get $shift_start $pin]}]
  set short [expr {$hold_margin - $slack - $gained}]
  if { $short > 0 && (![dict exists $padded $pin] || $short > [dict get $padded $pin]) } {
    dict set padded $pin $short
  }
}
dict for {pin short} $padded {
  set start [pin_hold_slack $pin]
  set cells 0
  while { [pin_hold_slack $pin] - $start < $short && $cells < $delay_cells_per_pin } {
    incr cells
    incr delay_count
    add_delay_cell $pin eco_hold_$delay_count
  }
  puts $report [format "  delay cells, %d at %s: hold %+.1f ps for %.1f wanted, setup slack %.1f ps" \
    $cells $pin [expr {[pin_hold_slack $pin] - $start}] $short [get_property [end_object $pin] slack_max]]
}

# slew
repair_design -slew_margin $slew_margin

# new, resized and moved cells, legalized alone, and their nets routed again
set touched [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    dict set touched $name $inst
    incr added
  } elseif { [dict get $before $name] != [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
    dict set touched $name $inst
    if { [lindex [dict get $before $name] 0] != [[$inst getMaster] getName] } {
      incr resized
    }
  }
}
set nets [place_and_route $touched]

extract_corners 5_4_eco_after

# A net that this stage rerouted can come out of detailed routing slower
# than its global route said. In the first build with the tester's shift
# timing, a new hold buffer at the far end of a 200 um wire read 314.8 ps
# here and 329.8 ps in sign-off. The drivers of the pins still inside the
# slew margin on these extracted wires are upsized once, and their nets
# routed again.
set late_pins [slew_pins $slow_corner [expr {1.0 - $slew_margin / 100.0}]]
if { [llength $late_pins] > 0 } {
  remove_fillers
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  global_route -start_incremental
  set upsized [dict create]
  foreach pin $late_pins {
    lassign $pin name slew limit
    set object [get_pins $name]
    if { [get_property $object direction] ne "output" } {
      set object [get_pins -of_objects [get_nets -of_objects $object] -filter "direction==output"]
    }
    if { [llength $object] != 1 } {
      error "ECO: no single driver for the slew at $name"
    }
    set driver [get_full_name [get_cells -of_objects $object]]
    set inst [$block findInst $driver]
    if { [dict exists $upsized $driver] || [$inst isDoNotTouch] } {
      continue
    }
    set master [stronger_master [[$inst getMaster] getName]]
    if { $master eq "" } {
      puts $report "  slew after routing, $slow_corner: [format %.1f $slew] at $name, driver $driver already at its largest"
      continue
    }
    puts $report "  slew after routing, $slow_corner: [format %.1f $slew] at $name, driver $driver from [[$inst getMaster] getName] to $master"
    $inst swapMaster [[ord::get_db] findMaster $master]
    dict set upsized $driver $inst
    incr resized
  }
  if { [dict size $upsized] } {
    dict for {name net} [place_and_route $upsized] {
      dict set nets $name $net
    }
    extract_corners 5_4_eco_after
  } else {
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
  }
}

# figures after, and the database for the final stage
write_figures $report func after
foreach corner $::env(CORNERS) {
  foreach end [hold_ends $corner $hold_margin] {
    puts $report "  hold after, func $corner: [format %.1f [lindex $end 1]] at [lindex $end 0]"
  }
}
foreach pin [slew_pins $slow_corner [expr {1.0 - $slew_margin / 100.0}]] {
  puts $report "  slew after, $slow_corner: [format %.1f [lindex $pin 1]] at [lindex $pin 0]"
}
puts $report "cells added $added (delay cells $delay_count), resized $resized, moved [expr {[dict size $touched] - $added - $resized}], nets rerouted [dict size $nets]"
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
