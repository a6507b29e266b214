# Routed top with one net cut open, for the ECO's routing stop

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Paths of a wire, each a layer, a wire type and its points, vias and rects.
# The router writes every segment and via as a path of its own.
proc wire_paths { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while { 1 } {
    set opcode [$decoder next]
    switch $opcode {
      0 {
        if { [llength $path] } {
          lappend paths $path
        }
        set path [list [$decoder getLayer] [$decoder getWireType]]
      }
      4 { lappend path [list point {*}[$decoder getPoint]] }
      7 { lappend path [list via [$decoder getTechVia]] }
      8 { lappend path [list rect {*}[$decoder getRect]] }
      12 { break }
      default { error "wire of [[$wire getNet] getName]: opcode $opcode is not read here" }
    }
  }
  if { [llength $path] } {
    lappend paths $path
  }
  return $paths
}

proc write_paths { net paths } {
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    $encoder newPath [lindex $path 0] [lindex $path 1]
    foreach item [lrange $path 2 end] {
      switch [lindex $item 0] {
        point { $encoder addPoint [lindex $item 1] [lindex $item 2] }
        via { $encoder addTechVia [lindex $item 1] }
        rect { $encoder addRect {*}[lrange $item 1 4] }
      }
    }
  }
  $encoder end
}

# The first two-pin signal net by name whose wire has a via between two of
# its segments. That via goes, so the net's two ends no longer meet.
set names {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0
       && [$net getWire] ne "NULL" } {
    lappend names [$net getName]
  }
}
foreach name [lsort $names] {
  set net [$block findNet $name]
  set paths [wire_paths [$net getWire]]
  for { set index 1 } { $index < [llength $paths] - 1 } { incr index } {
    set path [lindex $paths $index]
    if { [llength $path] == 4 && [lindex $path 3 0] eq "via" } {
      break
    }
  }
  if { $index < [llength $paths] - 1 } {
    break
  }
  set net NULL
}
if { $net eq "NULL" } {
  puts "no two-pin net with a via to remove"
  exit 1
}

lassign [lindex $path 2] - x y
write_paths $net [lreplace $paths $index $index]
puts [format "planted: net %s cut open, its via %s at (%.3f, %.3f) um removed" [$net getName] \
  [[lindex $path 3 1] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
set faults [open [file rootname $::env(BAD_DB)].faults w]
puts $faults [$net getName]
close $faults
write_db $::env(BAD_DB)
