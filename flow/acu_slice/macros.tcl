# Macro row across the middle of the slice

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

set banks [instances_of $block fakeram_256x64]
set tags [instances_of $block fakeram7_256x34]
if {[llength $banks] != 4 || [llength $tags] != 1} {
  utl::error FLW 1 "expected four fakeram_256x64 and one fakeram7_256x34, found [llength $banks] and [llength $tags]"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [$bank_master getWidth]
set tag_width [[[$block findInst [lindex $tags 0]] getMaster] getWidth]
set macro_height [$bank_master getHeight]
set site [[lindex [$block getRows] 0] getSite]
set site_x [$site getWidth]

# The row sits on a row boundary next to the core's middle where the SRAMs' M4
# pins fall on M4 tracks (every 2.16 um with ASAP7's 0.27 um rows and 0.048 um
# M4 pitch).
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    break
  }
}
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set track_y [lsort -integer [[$block findTrackGrid [$pin getTechLayer]] getGridY]]
set middle [expr {([$core yMin] + [$core yMax] - $macro_height) / 2}]
set first_row [expr {[$core yMin] + round(double($middle - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
set row_y ""
for {set step 0} {$step < 64 && $row_y eq ""} {incr step} {
  foreach y [list [expr {$first_row + $step * [$site getHeight]}] [expr {$first_row - $step * [$site getHeight]}]] {
    if {[lsearch -sorted -integer $track_y [expr {$y + $pin_y}]] >= 0} {
      set row_y $y
      break
    }
  }
}
if {$row_y eq ""} {
  utl::error FLW 3 "no row near the middle puts the SRAM pins on tracks"
}

# West to east: bank 0 (mirrored, pins east), channel, bank 1 (pins west),
# bank 2 back to back with bank 1 (mirrored), channel, bank 3, channel, tag
# SRAM (pins west). The three logic channels share the width left over. Every
# macro starts on the site grid. Banks go west to east in name order.
proc on_site {x origin site} {
  return [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
}
set free [expr {[$core dx] - 4 * $bank_width - $tag_width}]
set channel [expr {$free / 3}]
set origin [$core xMin]

set plan {}
set x $origin
lappend plan [list [lindex $banks 0] MY $x]
set x [on_site [expr {$x + $bank_width + $channel}] $origin $site_x]
lappend plan [list [lindex $banks 1] R0 $x]
set x [on_site [expr {$x + $bank_width}] $origin $site_x]
lappend plan [list [lindex $banks 2] MY $x]
set x [on_site [expr {$x + $bank_width + $channel}] $origin $site_x]
lappend plan [list [lindex $banks 3] R0 $x]
set x [on_site [expr {[$core xMax] - $tag_width - $site_x + 1}] $origin $site_x]
lappend plan [list [lindex $tags 0] R0 $x]

foreach entry $plan {
  lassign $entry name orient x
  place_macro -macro_name $name -orientation $orient -exact \
    -location [list [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]]
  [$block findInst $name] setPlacementStatus FIRM
  puts "macro $name [[[$block findInst $name] getMaster] getName] $orient at [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]"
}
