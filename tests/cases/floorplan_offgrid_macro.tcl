# Bad input for check_place: the tag SRAM moved 10 nm east, off the site grid
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 10}] $y
    $inst setPlacementStatus FIRM
  }
}
