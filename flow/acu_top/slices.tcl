# Slices in channel order from west to east, with plain channels between them
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acu_slice"} {
    lappend slices [list [$inst getName] $inst]
  }
}
set slices [lsort -dictionary -index 0 $slices]
if {[llength $slices] != 8} {
  utl::error FLW 811 "found [llength $slices] acu_slice instances, expected 8"
}

set index 0
foreach entry $slices {
  lassign $entry name inst
  set x [expr {$slice_x0 + $index * $slice_pitch}]
  place_macro -macro_name $name -location [list $x $slice_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 812 [format "slice %d %s at %.3f %.3f" $index $name $x $slice_y]
  incr index
}

# The channels between the slices get no rows (rows.tcl), so no cell can be
# placed there. A placement blockage over them would be counted in full against
# every placement region by the global placer (regions.tcl).
