# Routed top with a short between two nets, for the ECO's routing stop

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# first straight segment of a net's wire: layer and two points
proc first_segment { net } {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set points {}
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == 12 } {
      return {}
    }
    if { $opcode == 0 } {
      set layer [$decoder getLayer]
      set points {}
    } elseif { $opcode == 4 } {
      lappend points [$decoder getPoint]
      if { [llength $points] == 2 && [lindex $points 0] ne [lindex $points 1] } {
        return [list $layer {*}$points]
      }
    } else {
      set points {}
    }
  }
}

# The first two signal nets by name with a wire. The second gets a copy of
# a segment of the first, on the same layer and track.
set names {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 2 && [$net getWire] ne "NULL" } {
    lappend names [$net getName]
  }
}
set shorted {}
foreach name [lsort $names] {
  set net [$block findNet $name]
  if { ![llength $shorted] } {
    set segment [first_segment $net]
    if { [llength $segment] } {
      lappend shorted $net
    }
  } else {
    lappend shorted $net
    break
  }
}
if { [llength $shorted] != 2 } {
  puts "no two nets to short"
  exit 1
}

lassign $segment layer start end
lassign $shorted victim aggressor
set encoder [odb::dbWireEncoder]
$encoder append [$aggressor getWire]
$encoder newPath $layer ROUTED
$encoder addPoint {*}$start
$encoder addPoint {*}$end
$encoder end
puts [format "planted: net %s shorted to net %s on %s from (%.3f, %.3f) to (%.3f, %.3f) um" \
  [$aggressor getName] [$victim getName] [$layer getName] \
  [expr {[lindex $start 0] / double($dbu)}] [expr {[lindex $start 1] / double($dbu)}] \
  [expr {[lindex $end 0] / double($dbu)}] [expr {[lindex $end 1] / double($dbu)}]]
set faults [open [file rootname $::env(BAD_DB)].faults w]
puts $faults [$victim getName]
puts $faults [$aggressor getName]
close $faults
write_db $::env(BAD_DB)
