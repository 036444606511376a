# Slice utilization on its final database, and the channels between the slices at the top

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok:   $message"
}

proc read_block {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL: $name: [expr {[info exists ::env($name)] ? "cannot read $::env($name)" : "not set"}]"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($name)
  return [[$db getChip] getBlock]
}

set slice_block [read_block OUTLINE_SLICE_ODB]
set top_block [read_block OUTLINE_TOP_ODB]
if {[info exists ::env(OUTLINE_CASE)] && $::env(OUTLINE_CASE) ne ""} {
  puts "case: $::env(OUTLINE_CASE)"
  source $::env(OUTLINE_CASE)
}

# slice utilization
# Cells, taps and macros over the core, fill and decap left out. Placement lands within about 0.6 points of
# 53%, and after it the plan adds up to 2,304 hold cells (about 170 um2, 1.2 points of this core) and the
# clock tree, so the final database is held within 3 points, the band of the placement check.
set target 0.53
set tolerance 0.03
set dbu [$slice_block getDbUnitsPerMicron]
set core [$slice_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set area 0.0
foreach inst [$slice_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$area / $core_area}]
set text [format "slice utilization %.1f%% (%.0f of %.0f um2), target %.0f%% +- %.0f points" [expr {100 * $utilization}] \
  [expr {$area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] [expr {100 * $target}] [expr {100 * $tolerance}]]
if {abs($utilization - $target) > $tolerance} { fail $text } else { pass $text }

# slices at the top, one row in channel order from west to east
set tdbu [$top_block getDbUnitsPerMicron]
set slices {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq "acu_slice"} { lappend slices $inst }
}
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
set names [lmap inst $slices { string map {\\ {}} [$inst getName] }]
set expected {}
for {set c 0} {$c < 8} {incr c} { lappend expected "g_slice\[$c\].u_slice" }
if {$names ne $expected} {
  fail "slices from west to east are {$names}, expected {$expected}"
} else {
  pass "8 slices in channel order from west to east"
}
foreach inst $slices {
  if {![$inst isPlaced]} { fail "[$inst getName] is not placed" }
}
set rows [lsort -unique [lmap inst $slices { list [[$inst getBBox] yMin] [[$inst getBBox] yMax] }]]
if {[llength $rows] != 1} { fail "the slices stand at [llength $rows] heights, expected one row" }

# channels: at most 12 um wide and free of cells
set widest 12.0
for {set c 0} {$c < [llength $slices] - 1} {incr c} {
  set west [[lindex $slices $c] getBBox]
  set east [[lindex $slices $c+1] getBBox]
  set width [expr {double([$east xMin] - [$west xMax]) / $tdbu}]
  set x1 [$west xMax]
  set x2 [$east xMin]
  set y1 [expr {max([$west yMin], [$east yMin])}]
  set y2 [expr {min([$west yMax], [$east yMax])}]
  set inside {}
  foreach inst [$top_block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend inside [$inst getName]
    }
  }
  set text [format "channel %d-%d: %.3f um wide, %d cells in it" $c [expr {$c + 1}] $width [llength $inside]]
  if {$width <= 0 || $width > $widest || [llength $inside]} {
    fail "$text (at most $widest um, no cells[expr {[llength $inside] ? ": [lrange $inside 0 4]" : ""}])"
  } else {
    pass $text
  }
}

if {$failures} {
  puts "check_outline: $failures failures"
  exit 1
}
puts "check_outline: passed"
