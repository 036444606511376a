# Placement regions for the stations, arbiters and host ports
#
# A port's request bus reaches all eight slices, so global placement sees no
# pull along the row on a slice station, and each slice's stations, arbiter and
# link drift towards the middle with the host ports. The slice's ready loop
# through its arbiter then spans up to 460 um. Each slice's own registers are
# therefore held in the lower strip rows above it, and each host port in the
# upper rows over its pins, with its port station unless that would stand too
# far from an end slice. Gates and repair buffers stay free and follow their
# registers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc add_region {name box members} {
  upvar 1 block block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 871 "region $name: [llength $members] cells in ([join [lmap v $box {format %.2f [expr {$v / 1000.0}]}] {, }])"
}

# strip rows above the slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acu_slice"} {
    lappend slices $inst
  }
}
set slice_top [[[lindex $slices 0] getBBox] yMax]
set strip_bottom ""
set strip_top ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $slice_top} continue
  if {$strip_bottom eq "" || [$box yMin] < $strip_bottom} { set strip_bottom [$box yMin] }
  if {$strip_top eq "" || [$box yMax] > $strip_top} { set strip_top [$box yMax] }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The lower rows hold a slice's own registers and the host ports take the
# upper ones, with a gap between for the gates that join the two.
source [file join $::env(TOP_FLOW_DIR) plan.tcl]
set slice_region_top [expr {$strip_bottom + $slice_rows * $row_height}]
set port_region_bottom [expr {$slice_region_top + $gap_rows * $row_height}]

# registers and clock gates by instance name
set members [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^(g_slice\[\d+\]|g_port\[\d+\])\.} [plain_name $inst] -> owner]} {
    dict lappend members $owner $inst
  }
}

# each slice's stations, arbiter and link, across its own width
set margin [expr {2 * $dbu}]
foreach slice $slices {
  regexp {^(g_slice\[\d+\])} [plain_name $slice] -> owner
  set box [$slice getBBox]
  add_region "${owner}_request" \
    [list [expr {[$box xMin] + $margin}] $strip_bottom [expr {[$box xMax] - $margin}] $slice_region_top] \
    [dict get $members $owner]
}

# each host port over its pins, and its port station within reach of both end slices
set half_width [expr {45 * $dbu}]
set core [$block getCoreArea]
set slice_centres [lsort -integer [lmap slice $slices {
  set box [$slice getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}]]
set station_low [expr {[lindex $slice_centres end] - round($station_reach * $dbu) + $half_width}]
set station_high [expr {[lindex $slice_centres 0] + round($station_reach * $dbu) - $half_width}]
foreach owner [lsort [dict keys $members]] {
  if {![regexp {^g_port\[(\d+)\]} $owner -> port]} continue
  set pin_x {}
  foreach bterm [$block getBTerms] {
    if {[string match "host${port}_*" [$bterm getName]]} {
      set pin [$bterm getBBox]
      lappend pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
  }
  set host_centre [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
  set station_centre [expr {min(max($host_centre, $station_low), $station_high)}]

  set host_cells {}
  set station_cells {}
  foreach inst [dict get $members $owner] {
    if {[string first "${owner}.u_port_station." [plain_name $inst]] == 0 && $station_centre != $host_centre} {
      lappend station_cells $inst
    } else {
      lappend host_cells $inst
    }
  }

  foreach {name centre cells} [list host $host_centre $host_cells station $station_centre $station_cells] {
    if {![llength $cells]} continue
    set left [expr {max([$core xMin], $centre - $half_width)}]
    set right [expr {min([$core xMax], $centre + $half_width)}]
    add_region "${owner}_$name" [list $left $port_region_bottom $right $strip_top] $cells
  }
}
