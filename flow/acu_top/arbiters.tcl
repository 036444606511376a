# Slice arbiters beside their slices
#
# Each arbiter is combinational between its four slice stations and the slice's
# request pins, and the slice's req_ready comes back through it in the same
# cycle. Global placement draws the arbiter towards the middle of the row,
# where the host ports of its stations are: slice 0's stood 400 um from its
# pins, and the loop missed setup by 114 ps. The cells between each slice's
# request inputs and the registers behind them are moved into a box above the
# pins, and detailed placement then makes the rows legal.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set box_width [expr {40 * $dbu}]

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} [$master getName]]}]
}

# combinational cells behind a set of input pins, up to registers, ports and macros
proc cone_behind {iterms} {
  set found [dict create]
  set nets {}
  foreach iterm $iterms {
    lappend nets [$iterm getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[sequential $inst] || [dict exists $found [$inst getName]]} {
        continue
      }
      dict set found [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict values $found]
}

set total 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "acu_slice"} {
    continue
  }
  set pins {}
  foreach iterm [$slice getITerms] {
    if {[regexp {^req_(valid|data)} [[$iterm getMTerm] getName]]} {
      lappend pins $iterm
    }
  }
  set cells [cone_behind $pins]

  # box above the request pins, filled row by row from the slice's edge
  set anchor [[lindex $pins 0] getBBox]
  set left [expr {[$anchor xCenter] - $box_width / 2}]
  set x $left
  set y [expr {[[$slice getBBox] yMax] + 2 * $row_height}]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $left + $box_width} {
      set x $left
      set y [expr {$y + $row_height}]
    }
    $inst setLocation $x $y
    set x [expr {$x + $width}]
  }
  utl::info FLW 871 "[$slice getName]: [llength $cells] arbiter cells moved above its request pins"
  incr total [llength $cells]
}
if {$total == 0} {
  utl::error FLW 872 "no arbiter cell found behind any slice's request pins"
}
