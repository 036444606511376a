# Slices 4 to 7 moved 6 um east, which widens the channel between slices 3 and 4 past 12 um
set shift [expr {6 * [$top_block getDbUnitsPerMicron]}]
foreach inst [$top_block getInsts] {
  if {[regexp {g_slice\\?\[([4-7])\\?\]\.u_slice} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
  }
}
