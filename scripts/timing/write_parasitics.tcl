# Netlist and SPEF of a saved stage

source [file join [file dirname [info script]] common.tcl]

foreach lib [setting TIMING_LIBS] {
  read_liberty [need_file $lib]
}
read_db [need_file [setting TIMING_DB]]

# parasitics
# A routed stage is extracted. One before routing gets the placement
# estimate, which is what the layout flow times such a stage on.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # ASAP7 has one set of extraction rules, so one SPEF serves every corner.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [need_file [setting TIMING_RCX_RULES]]
  write_spef [setting TIMING_SPEF_OUT]
  puts "parasitics: extracted from the routes"
} else {
  source [need_file [setting TIMING_RC]]
  estimate_parasitics -placement -spef_file [setting TIMING_SPEF_OUT]
  puts "parasitics: estimated from the placement"
}

# netlist
# Taps, fillers and other cells without a timing view stay out of the
# netlist, which is then linked with no black boxes allowed.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![llength [get_lib_cells -quiet */[$master getName]]] && ![$master isBlock]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [setting TIMING_NETLIST_OUT]
