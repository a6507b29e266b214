# Top after the first global placement: scan chains and checks, then the chain ends freed for repair

source $::env(FLOW_DIR)/post_global_place.tcl

# The buffer of a scan_out port marks the net it hangs on dont_touch. Where
# a chain ends on a register whose output also feeds logic, that is a
# functional net, and one chain ended on the synchronized core reset (289
# loads, 720 ps of slew). Those nets are freed, so that repair buffers them.
set freed {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set chain_net [[[$driver getInst] findITerm A] getNet]
  set loads [lmap iterm [$chain_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if { [$chain_net isDoNotTouch] && [llength $loads] > 1 } {
    $chain_net setDoNotTouch 0
    lappend freed "[$chain_net getName] ([llength $loads] loads)"
  }
}
utl::info FLW 985 "scan_out nets freed for repair: [expr {[llength $freed] ? [join $freed {, }] : {none}}]"
