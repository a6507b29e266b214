# Top after the clock tree: each partition's scan_clk pin beside its core_clk pin, then the repair

# The partitions' scan_clk pins hang on the core root, but the partition's
# view gives them no clock arc, so the tree builder treats them as plain
# sinks and puts them on leaves of its own choice. Each moves onto the tree
# net that drives the core_clk pin next to it, so that both pins of a
# partition see scan_clk together in shift.
proc tree_root { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "cfe_part" } {
    continue
  }
  set core_net [[$inst findITerm core_clk] getNet]
  set scan_pin [$inst findITerm scan_clk]
  set scan_net [$scan_pin getNet]
  if { [tree_root $scan_net] ne [tree_root $core_net] } {
    utl::error FLW 973 "[$inst getName]/scan_clk is on [$scan_net getName], not on the core_clk tree"
  }
  $scan_pin disconnect
  $scan_pin connect $core_net
  utl::info FLW 972 "[$inst getName]/scan_clk moved from [$scan_net getName] to [$core_net getName]"
}

source $::env(FLOW_DIR)/post_cts.tcl
