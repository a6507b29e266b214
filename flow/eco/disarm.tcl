# Sequencer disarm ECO on the routed top: ctrl_arm into the fire_q and mark updates

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_BASE_STAGE).odb $::env(ECO_BASE_STAGE).sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(REPORTS_DIR)/5_5_disarm.txt w]

set gate_master OR2x2_ASAP7_75t_R
set gate_name eco1_disarm_gate
set net_name eco1_disarm_n
set fill_prefix eco1_fill_

# Fill is taken out in this box around the driven gate, three rows high,
# and the gaps that the new cell leaves are filled again.
set fill_window_um 3.0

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

proc register_pin_slack { inst pin corner } {
  set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
  if { [llength $sta_pin] == 0 } {
    return "-"
  }
  set paths [find_timing_paths -through $sta_pin -path_delay max -corner $corner]
  set setup [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
  set paths [find_timing_paths -through $sta_pin -path_delay min -corner $corner]
  set hold [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
  return [list $setup $hold]
}

proc write_figures { step } {
  foreach corner $::env(CORNERS) {
    puts $::report [format "%-7s %-5s %9.1f %9.1f   fire_q %s   mark %s" $step $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
      [join [register_pin_slack $::fire_q D $corner] /] [join [register_pin_slack $::mark D $corner] /]]
  }
}

# registers by their RTL names
proc register { name } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [regexp "^[string map {. \\.} $name](\\$.*)?\$" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "ECO: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  error "ECO: [$inst getName] drives no net"
}

set fire_q [register u_trigger_seq.fire_q]
set mark [register u_trigger_seq.mark]
set armed [register u_trigger_seq.armed]
set ctrl_arm [register u_reg_block.ctrl_arm]
set armed_net [output_net $armed]
set ctrl_arm_net [output_net $ctrl_arm]

# register and macro pins reached from a cell through logic alone
set endpoints [dict create]
foreach cell [all_registers -cells] {
  dict set endpoints [get_full_name $cell] 1
}

proc reached { inst } {
  set found {}
  set queue [list $inst]
  set seen [dict create]
  while { [llength $queue] } {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set net [$iterm getNet]
      if { [llength [$net getBTerms]] } {
        lappend found "port"
      }
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set next [$load getInst]
        set name [$next getName]
        if { [dict exists $::endpoints $name] || [[$next getMaster] isBlock] } {
          lappend found "$name/[[$load getMTerm] getName]"
        } elseif { ![dict exists $seen $name] } {
          dict set seen $name 1
          lappend queue $next
        }
      }
    }
  }
  return [lsort -unique $found]
}

# The gate is a load of armed's output whose logic reaches fire_q and mark.
# It is found by what it drives, since its name and grouping change from
# build to build, and the new OR2 goes on its armed pin. Where synthesis
# shares fire with the armed and triggered updates, the gate reaches those
# registers too. They take fire only while ctrl_arm is 1, so gating it
# there leaves them as they are, and the sign-off's equivalence check proves
# the result against the patched RTL. Any other register stops the ECO.
set wanted [list "[$fire_q getName]/D" "[$mark getName]/D"]
set shared [list "[$armed getName]/D" "[[register u_trigger_seq.triggered] getName]/D"]
set candidates {}
foreach load [$armed_net getITerms] {
  if { ![$load isInputSignal] } {
    continue
  }
  set ends [reached [$load getInst]]
  set others {}
  set foreign 0
  foreach end $ends {
    if { $end in $shared } {
      lappend others $end
    } elseif { $end ni $wanted } {
      incr foreign
    }
  }
  if { [lindex $wanted 0] in $ends && [lindex $wanted 1] in $ends && !$foreign } {
    lappend candidates [list $load $others]
  }
}
if { [llength $candidates] != 1 } {
  error "ECO: [llength $candidates] loads of [$armed_net getName] feed fire_q and mark, with at most the armed and triggered updates besides"
}
lassign [lindex $candidates 0] gate_pin shared_ends
set gate [$gate_pin getInst]
puts $report "Sequencer disarm ECO on $::env(ECO_BASE_STAGE).odb"
puts $report "armed [$armed getName] drives [$armed_net getName], ctrl_arm [$ctrl_arm getName] drives [$ctrl_arm_net getName]"
puts $report "gate [$gate getName] ([[$gate getMaster] getName]) pin [[$gate_pin getMTerm] getName] feeds [join $wanted {, }]\
 and [expr {[llength $shared_ends] ? [join $shared_ends {, }] : {no other register}}]"

# timing before, on extracted wires
extract_corners 5_5_disarm_before
puts $report [format "%-7s %-5s %9s %9s   %s" step corner setup_wns hold_wns "register D setup/hold"]
write_figures before

# cells as they stand, and those that already drive nothing
proc unloaded_cells {} {
  set found {}
  foreach inst [$::block getInsts] {
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        incr outputs
        set net [$iterm getNet]
        if { $net != "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1) } {
          incr loaded
        }
      }
    }
    if { $outputs && !$loaded && ![dict exists $::endpoints [$inst getName]] } {
      lappend found [$inst getName]
    }
  }
  return $found
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set unloaded_before [unloaded_cells]

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# the edit
set new_gate [odb::dbInst_create $block [$db findMaster $gate_master] $gate_name]
set new_net [odb::dbNet_create $block $net_name]
$gate_pin disconnect
[$new_gate findITerm A] connect $armed_net
[$new_gate findITerm B] connect $ctrl_arm_net
[$new_gate findITerm Y] connect $new_net
$gate_pin connect $new_net

# Gates that the edit left without loads go, until none is left, and the
# nets that fed them are routed again.
set swept {}
set swept_nets {}
while 1 {
  set dead {}
  foreach name [unloaded_cells] {
    if { $name ni $unloaded_before } {
      lappend dead $name
    }
  }
  if { ![llength $dead] } {
    break
  }
  foreach name $dead {
    set inst [$block findInst $name]
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" } {
        continue
      } elseif { [$iterm isOutputSignal] } {
        lappend outputs $net
      } elseif { [$iterm isInputSignal] } {
        lappend swept_nets [$net getName]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
    lappend swept $name
  }
}

# Fill around the driven gate makes room. The new cell starts on the gate's
# own place and the legalizer moves it to the nearest free sites.
lassign [$gate getLocation] gate_x gate_y
set units [$block getDbUnitsPerMicron]
set window [expr {round($fill_window_um * $units)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $::env(FILL_CELLS) } {
    continue
  }
  lassign [$inst getLocation] x y
  if { abs($x - $gate_x) <= $window && abs($y - $gate_y) <= $row_height } {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
$new_gate setOrient [$gate getOrient]
$new_gate setLocation $gate_x $gate_y
$new_gate setPlacementStatus PLACED

set locked {}
foreach inst [$block getInsts] {
  if { $inst != $new_gate && [$inst getPlacementStatus] == "PLACED" } {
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
filler_placement -prefix $fill_prefix $::env(FILL_CELLS)
check_placement
global_connect

# wires of the touched nets
set nets [list $armed_net $ctrl_arm_net $new_net]
foreach name [lsort -unique $swept_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" && $net ni $nets } {
    lappend nets $net
  }
}
foreach net $nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Every other net's wires are held as fixed through the detailed route.
# Otherwise the router clears a spacing conflict of a new wire by moving a
# neighbour, which then counts as rerouted too.
set held_nets {}
foreach net [$block getNets] {
  if { $net ni $nets && ![$net isSpecial] && [$net getWire] != "NULL" && [$net getWireType] == "ROUTED" } {
    $net setWireType FIXED
    lappend held_nets $net
  }
}

set drc_report $::env(REPORTS_DIR)/5_5_disarm_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
foreach net $held_nets {
  $net setWireType ROUTED
}
if { ![design_is_routed] } {
  error "ECO: nets left open after detailed routing"
}
if { [file exists $drc_report] && [file size $drc_report] > 0 } {
  error "ECO: detailed routing left violations, see $drc_report"
}

# cells added, removed, resized and moved
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    lappend added $name
    continue
  }
  set was [dict get $before $name]
  if { [lindex $was 0] ne [[$inst getMaster] getName] } {
    lappend resized $name
  } elseif { $was ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
    lappend moved $name
  }
}
set new_fill [lsearch -all -inline $added ${fill_prefix}*]
lassign [$new_gate getLocation] x y
puts $report "new cell $gate_name ($gate_master) at ([expr {double($x) / $units}], [expr {double($y) / $units}]) um, output net $net_name"
puts $report "cells added [llength $added] ($gate_name and [llength $new_fill] fill), removed\
 [expr {[llength $removed] + [llength $swept]}] ([llength $removed] fill, [llength $swept] swept), resized [llength $resized],\
 moved [llength $moved]"
puts $report "nets rerouted [llength $nets]: [join [lmap net $nets {$net getName}] {, }]"
if { [llength $resized] || [llength $moved] || [llength $added] != [llength $new_fill] + 1 } {
  error "ECO: cells other than the new gate and fill changed: resized $resized, moved $moved"
}

# timing after
extract_corners 5_5_disarm_after
write_figures after
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_BASE_STAGE).sdc $::env(RESULTS_DIR)/5_route.sdc
