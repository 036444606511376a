# Feedthrough registers under their input pins

# Each feedthrough register has one input from its bus pin and one output to
# the pin of the same bit on the far edge. Global placement left about half of
# the write-bus registers up to 90 um south of their north pins (ninth layout),
# and the long input wire, its slew at the register and the hold cells in front
# of it missed setup by up to 42 ps at global route. The input side is the tight
# one (650 ps of the cycle outside the slice, -45 ps minimum), the output side
# has about 400 ps, so each register goes under its input pin, in a band of rows
# along that edge, before the chains are stitched and legalization runs.

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_rows 16

foreach {register_bus pin_bus edge} {wr_out dp_wr_in north rd_out dp_rd_in south} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp "^u_feedthrough\\.${register_bus}\\\\\\\[(\\d+)\\\\\\\]" [$inst getName] -> bit]} continue
    if {![[$inst getMaster] isSequential]} continue
    set bterm [$block findBTerm "$pin_bus\[$bit\]"]
    if {$bterm eq "NULL"} { error "feedthrough_place: no port $pin_bus\[$bit\] for [$inst getName]" }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set row [expr {$bit % $band_rows}]
    if {$edge eq "north"} {
      set y [expr {[$core yMax] - ($row + 1) * $row_height}]
    } else {
      set y [expr {[$core yMin] + $row * $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  if {$moved != 576} { error "feedthrough_place: $moved $register_bus registers, expected 576" }
  puts "feedthrough place: $moved $register_bus registers in the $band_rows rows along the $edge edge"
}
