# Core, lane and bus clock figures of a top stage at one corner, against the clock targets

# Run once for each corner, with that corner alone loaded and derates at 1,
# like the partition's figures. A partition's flops count at its core_clk
# pin's arrival plus the clock tree paths of its timing view, which gives
# the flat insertion and skew without a flat timing run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_STAGE).odb $::env(CLOCK_STAGE)_targets.sdc
source $::env(PROJECT_DIR)/constraints/cfe_clock_targets.tcl
source $::env(FLOW_DIR)/clock_domains.tcl

set corner [lindex $::env(CORNERS) 0]
set spef $::env(RESULTS_DIR)/$::env(CLOCK_STAGE).spef
if { [file exists $spef] } {
  read_spef $spef
  set wires "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "estimated"
}
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set block [ord::get_db_block]

proc pin_arrival { name } {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    utl::error FLW 990 "$name has no arrival ($arrival)"
  }
  return $arrival
}

proc port_arrival { name edge } {
  return [get_property [get_ports $name] arrival_${edge}_rise]
}

# The partition view's own insertion at core_clk, min or max, at the slew
# that its pin sees: the clock tree path tables go by input transition.
proc view_insertion { lib_file kind slew } {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first {pin("core_clk")} $text]
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
  if { $start < 0 || ![regexp $pattern [string range $text $start end] -> template values] } {
    utl::error FLW 992 "$lib_file gives no ${kind}_clock_tree_path at core_clk"
  }
  set values [split $values ,]
  if { $template eq "scalar" } {
    return [lindex $values 0]
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
  if { ![regexp $pattern $text -> index] } {
    utl::error FLW 993 "$lib_file has no index for $template"
  }
  set index [split $index ,]
  for { set i 1 } { $i < [llength $index] - 1 && [lindex $index $i] < $slew } { incr i } {}
  set low [lindex $index [expr {$i - 1}]]
  set high [lindex $index $i]
  set share [expr {($slew - $low) / ($high - $low)}]
  return [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
}

proc spread { values } {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
proc verdict { value high } {
  return [expr {$value <= $high ? "met" : "missed"}]
}

# registers, banks and partition pins of the core clock and hclk
array set latencies {}
set bank_latencies {}
set partition_pins {}
set partition_slews {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq "cfe_part" } {
    lappend partition_pins [pin_arrival [$inst getName]/core_clk]
    lappend partition_slews [get_property [get_pins [$inst getName]/core_clk] slew_max_rise]
  } elseif { [$master getName] eq "fakeregfile_128x64" } {
    lappend bank_latencies [pin_arrival [$inst getName]/wclk] [pin_arrival [$inst getName]/rclk]
  } elseif { [$master isSequential] && ![string match ICG* [$master getName]] } {
    lappend latencies([clock_domain $inst]) [pin_arrival [$inst getName]/CLK]
  }
}
if { [llength $partition_pins] != 8 || [llength $bank_latencies] != 32 } {
  utl::error FLW 995 "found [llength $partition_pins] partition pins and [llength $bank_latencies] bank clock pins, not 8 and 32"
}

set view $::env(PARTITION_VIEWS)/cfe_part_$corner.lib
set partition_flops_min {}
set partition_flops_max {}
foreach arrival $partition_pins slew $partition_slews {
  lappend partition_flops_min [expr {$arrival + [view_insertion $view min $slew]}]
  lappend partition_flops_max [expr {$arrival + [view_insertion $view max $slew]}]
}
set view_min [expr {[tcl::mathfunc::min {*}$partition_flops_min] - [tcl::mathfunc::min {*}$partition_pins]}]
set view_max [expr {[tcl::mathfunc::max {*}$partition_flops_max] - [tcl::mathfunc::max {*}$partition_pins]}]
set partition_flops_min [tcl::mathfunc::min {*}$partition_flops_min]
set partition_flops_max [tcl::mathfunc::max {*}$partition_flops_max]
set core $latencies(core_clk)
set flat_min [expr {min([tcl::mathfunc::min {*}$core], $partition_flops_min)}]
set flat_max [expr {max([tcl::mathfunc::max {*}$core], $partition_flops_max)}]
set top_share [expr {$core_insertion_max - $core_partition_insertion_max}]

set report [open $::env(REPORTS_DIR)/clock_targets_$::env(CLOCK_STAGE)_$corner.txt w]
puts $report "$::env(CLOCK_STAGE), $corner corner, $wires wires, no derates, ps"
puts $report [format "%-10s %-40s %9s %9s %-8s %s" clock figure min max target verdict]
set row "%-10s %-40s %9s %9s %-8s %s"
puts $report [format $row core_clk "top flops ([llength $core])" [format %.1f [tcl::mathfunc::min {*}$core]] \
  [format %.1f [tcl::mathfunc::max {*}$core]] "" ""]
puts $report [format $row core_clk "bank clock pins (32)" [format %.1f [tcl::mathfunc::min {*}$bank_latencies]] \
  [format %.1f [tcl::mathfunc::max {*}$bank_latencies]] "" ""]
puts $report [format $row core_clk "partition core_clk pins (8)" [format %.1f [tcl::mathfunc::min {*}$partition_pins]] \
  [format %.1f [tcl::mathfunc::max {*}$partition_pins]] $top_share \
  [expr {$corner eq "slow" ? [verdict [tcl::mathfunc::max {*}$partition_pins] $top_share] : "-"}]]
puts $report [format $row core_clk "partition view insertion" [format %.1f $view_min] [format %.1f $view_max] "" ""]
puts $report [format $row core_clk "partition flops, pin plus view" [format %.1f $partition_flops_min] \
  [format %.1f $partition_flops_max] "" ""]
puts $report [format $row core_clk "flat insertion" [format %.1f $flat_min] [format %.1f $flat_max] $core_insertion_max \
  [expr {$corner eq "slow" ? [verdict $flat_max $core_insertion_max] : "-"}]]
puts $report [format $row core_clk "flat skew" "" [format %.1f [expr {$flat_max - $flat_min}]] $core_skew_max \
  [verdict [expr {$flat_max - $flat_min}] $core_skew_max]]
puts $report [format $row core_clk "top flops and banks, skew" "" \
  [format %.1f [spread [concat $core $bank_latencies]]] "" ""]
if { [info exists latencies(hclk)] } {
  puts $report [format $row hclk "flops ([llength $latencies(hclk)])" [format %.1f [tcl::mathfunc::min {*}$latencies(hclk)]] \
    [format %.1f [tcl::mathfunc::max {*}$latencies(hclk)]] "" ""]
}

# Lanes through the south strip: each lane's clock from its port to the
# partition pin, and its data, valid and block type over the same strip,
# so that the mismatch is data less clock at the partition pins.
set strip_latencies {}
set mismatches {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "cfe_part" } {
    continue
  }
  foreach local {0 1} {
    set clock_delay [pin_arrival [$inst getName]/lane${local}_clk]
    lappend strip_latencies $clock_delay
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if { ![regexp "^lane${local}_(data|valid|btype)" $pin_name] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set pin [get_pins [$inst getName]/$pin_name]
      regexp {u_part(\d+)} [$inst getName] -> part
      set port [lindex [get_ports -quiet [string map [list lane${local}_ lane[expr {2 * $part + $local}]_] $pin_name]] 0]
      if { $port eq "" } {
        utl::error FLW 994 "no lane port for [$inst getName]/$pin_name"
      }
      foreach edge {max min} {
        set delay [expr {[get_property $pin arrival_${edge}_rise] - [port_arrival [get_full_name $port] $edge]}]
        lappend mismatches [expr {$delay - $clock_delay}]
      }
    }
  }
}
set mismatch [expr {max(abs([tcl::mathfunc::min {*}$mismatches]), abs([tcl::mathfunc::max {*}$mismatches]))}]
puts $report [format $row "lanes" "strip latency, port to partition pin (16)" [format %.1f [tcl::mathfunc::min {*}$strip_latencies]] \
  [format %.1f [tcl::mathfunc::max {*}$strip_latencies]] $lane_strip_latency_max \
  [expr {$corner eq "slow" ? [verdict [tcl::mathfunc::max {*}$strip_latencies] $lane_strip_latency_max] : "-"}]]
puts $report [format $row "lanes" "data less clock over the strip ([llength $mismatches])" [format %.1f [tcl::mathfunc::min {*}$mismatches]] \
  [format %.1f [tcl::mathfunc::max {*}$mismatches]] $lane_strip_mismatch_max [verdict $mismatch $lane_strip_mismatch_max]]
close $report
