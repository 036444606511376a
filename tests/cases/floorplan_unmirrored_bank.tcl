# Bad input for check_targets: the westmost bank turned back to R0, pins facing the die edge
set block [ord::get_db_block]
set west ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {$west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin]} { set west $inst }
}
$west setPlacementStatus PLACED
$west setOrient R0
