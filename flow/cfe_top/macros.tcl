# Top macros: the partition row over the south strip and the bank array in the east column

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# A position in database units moved onto a grid
proc snap { value origin step } {
  return [expr {$origin + round(($value - $origin) / double($step)) * $step}]
}

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return $found
}

proc place_fixed { inst x y } {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# partition row: lane 15 westmost, so u_part7 to the west and u_part0 to the east
set partitions [lsort -decreasing -dictionary [lmap inst [instances_of cfe_part] { $inst getName }]]
set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [$partition_master getWidth]
set partition_height [$partition_master getHeight]
set channel [snap [expr {$::env(PARTITION_CHANNEL) * $dbu}] 0 $site_width]
set row_bottom [snap [expr {$::env(SOUTH_STRIP_HEIGHT) * $dbu}] [$core yMin] $row_height]
set x [snap [expr {$::env(ROW_WEST_MARGIN) * $dbu}] [$core xMin] $site_width]

# The partition's pins stand on its own M5 tracks, and the router reaches a
# block's pin only on a track of the top, so the row starts where those
# pins meet the top's M5 tracks as well as the sites, and the partition
# pitch must keep them there.
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_origin [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]
set pin_box [lindex [[lindex [[$partition_master findMTerm rx_lane0_valid] getMPins] 0] getGeometry] 0]
set pin_centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
proc on_track { x offset origin pitch step } {
  set start $x
  while { ($x + $offset - $origin) % $pitch != 0 } {
    incr x $step
    if { $x - $start >= $step * $pitch } {
      utl::error FLW 966 "no site puts a macro's pins on the M5 tracks"
    }
  }
  return $x
}
set x [on_track $x $pin_centre $m5_origin $m5_pitch $site_width]
if { ($partition_width + $channel) % $m5_pitch != 0 } {
  utl::error FLW 967 "the partition pitch of [expr {($partition_width + $channel) / double($dbu)}] um is no multiple of the M5 track pitch"
}
set row_west $x
foreach name $partitions {
  place_fixed [$block findInst $name] $x $row_bottom
  set x [expr {$x + $partition_width + $channel}]
}
set row_east [expr {$x - $channel}]
set row_top [expr {$row_bottom + $partition_height}]

# Bank array: four columns of four, each with a channel on its west side for
# its pins. Banks b and b + 8 are read in turn for one 64-bit lane of the
# export stream, so they share a column, and the columns run from banks 7
# and 6 in the west to banks 1 and 0 in the east, in the order of exp_data.
# The array stands on the drain, so the corner above it joins the strip and
# the banks' write side enters the channels from there.
set banks [instances_of fakeregfile_128x64]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set bank_channel [snap [expr {$::env(BANK_CHANNEL) * $dbu}] 0 $site_width]
set bank_gap [snap [expr {$::env(BANK_GAP) * $dbu}] 0 $row_height]

# The banks' pins lie on M4 at their west edge, and the router reaches a
# block's pin only on a track, so every bank row stands where its pins meet
# the M4 tracks as well as the rows: on a grid of the common pitch of the
# two (2.16 um), which makes the gaps between bank rows 3.12 um.
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_origin [lindex $tracks 0]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set pin_box [lindex [[lindex [[$bank_master findMTerm wclk] getMPins] 0] getGeometry] 0]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
proc lcm { a b } {
  set product [expr {$a * $b}]
  while { $b != 0 } {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return [expr {$product / $a}]
}
set bank_grid [lcm $row_height $track_pitch]
set grid_origin [$core yMin]
while { ($grid_origin + $pin_centre - $track_origin) % $track_pitch != 0 } {
  incr grid_origin $row_height
  if { $grid_origin - [$core yMin] >= $bank_grid } {
    utl::error FLW 962 "no row puts the banks' pins on the M4 tracks"
  }
}
set array_bottom [snap [expr {[$core yMin] + $::env(DRAIN_HEIGHT) * $dbu}] $grid_origin $bank_grid]
set bank_pitch [expr {int(ceil(($bank_height + $bank_gap) / double($bank_grid))) * $bank_grid}]
foreach inst $banks {
  regexp {u_bank(\d+)} [$inst getName] -> bank
  set column [expr {3 - ($bank % 8) / 2}]
  set row [expr {2 * (1 - $bank % 2) + ($bank >= 8)}]
  set bank_x [snap [expr {$row_east + $bank_channel + $column * ($bank_channel + $bank_width)}] [$core xMin] $site_width]

  # On the two columns whose west edge was off the M5 tracks, the router
  # left some 2,400 end-of-line and spacing faults at the pins against the
  # bank's own M4 supply lines. The other two had the edge on a track.
  set bank_x [on_track $bank_x 0 $m5_origin $m5_pitch $site_width]
  place_fixed $inst $bank_x [expr {$array_bottom + (3 - $row) * $bank_pitch}]
}
set array_top [expr {$array_bottom + 3 * $bank_pitch + $bank_height}]

utl::info FLW 960 "partition row [expr {$row_west / double($dbu)}] to [expr {$row_east / double($dbu)}] um, [expr {$row_bottom / double($dbu)}] to [expr {$row_top / double($dbu)}] um"
utl::info FLW 961 "bank array from [expr {$array_bottom / double($dbu)}] to [expr {$array_top / double($dbu)}] um"

