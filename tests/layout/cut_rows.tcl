# Partition with the rows of the top 30% of its core removed, for the utilization check

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set cut [expr {[$core yMax] - 0.3 * [$core getDY]}]
set removed 0
foreach row [$block getRows] {
  if { [[$row getBBox] yMin] >= $cut } {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "planted: $removed of the partition's rows removed above y = [expr {$cut / double([$block getDbUnitsPerMicron])}] um"
write_db $::env(BAD_DB)
