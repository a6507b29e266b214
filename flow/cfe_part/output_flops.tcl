# Output registers at their pins, after the first global placement

# The top's deskew control takes rx_laneL_os_valid and the other lane
# reports through about twenty levels, so the time from the partition's clock
# pin to these outputs is the top's to spend. Global placement left lane 1's
# report flops and their inverters and port buffers 60 to 100 um below the
# north edge, at the lane logic that feeds them, and flat timing read
# -4.2 ps from u_part1's rx_lane1_os_valid into word_index. Each ordered-set
# report's chain back to its register is moved to the pin, so the long wire
# is on the register's input, inside the partition's own cycle. A cell on
# the chain is moved only while it drives nothing else. Moving every rx_lane*
# output this way crowded the band under the pins, and legalization then
# pushed 79 output drivers up to 75 um away. The scan chains are stitched
# after this, on the new places.

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The two rows under the pins are kept free, so the chain stands in the
# third row from the north edge of the core, at the pin's x.
set output_row_y [expr {[$core yMax] - 3 * $row_height}]

# driver of a net, or an empty string
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# One load, not counting scan inputs, which the scan swap tied to each
# flop's own output until the chains are stitched
proc single_load { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" } {
      incr loads
    }
  }
  return [expr {$loads == 1 && [llength [$net getBTerms]] == 0}]
}

set moved_chains 0
set moved_cells 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" || ![string match rx_lane*_os_* [$bterm getName]] } {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set cell [net_driver [$bterm getNet]]
  set chain {}
  while { $cell ne "" && ![$cell isFixed] } {
    lappend chain $cell
    set master [$cell getMaster]
    if { [$master isSequential] } {
      break
    }
    set input [$cell findITerm A]
    if { $input eq "NULL" || ![regexp {^(BUF|INV)} [$master getName]] } {
      break
    }
    set net [$input getNet]
    if { ![single_load $net] } {
      break
    }
    set cell [net_driver $net]
  }
  if { [llength $chain] == 0 } {
    continue
  }
  foreach cell $chain {
    set width [[$cell getMaster] getWidth]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
    $cell setLocation $x $output_row_y
    $cell setPlacementStatus PLACED
  }
  incr moved_chains
  incr moved_cells [llength $chain]
}
utl::info FLW 1101 "output chains moved to their pins: $moved_chains, $moved_cells cells"
