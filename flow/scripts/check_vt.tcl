# SLVT share of the cells in the slice, in the top's own logic and in the whole design

set limit 0.32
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

# Cells by threshold flavour. Taps, fillers and decaps are no logic and are left out, macros are
# counted apart, and a master of any other kind stops the check.
proc count_cells {block} {
  set counts {cells 0 SL 0 L 0 R 0 macros {}}
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend counts macros [$master getName]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr counts cells
      dict incr counts $flavour
    } else {
      lappend unknown [$master getName]
    }
  }
  if {[llength $unknown]} {
    puts "FAIL: [$block getName]: no threshold flavour for [llength $unknown] cells ([lsort -unique $unknown])"
    exit 1
  }
  return $counts
}

proc judge {level cells slvt} {
  set share [expr {$cells ? double($slvt) / $cells : 1.0}]
  set text [format "%-22s SLVT %6d of %6d cells, %.1f%% (at most %.0f%%)" $level $slvt $cells \
    [expr {100 * $share}] [expr {100 * $::limit}]]
  if {!$cells || $share > $::limit} { fail $text } else { pass $text }
}

set slice_block [read_block VT_SLICE_ODB]
set top_block [read_block VT_TOP_ODB]
if {[info exists ::env(VT_CASE)] && $::env(VT_CASE) ne ""} {
  puts "case: $::env(VT_CASE)"
  source $::env(VT_CASE)
}
set slice [count_cells $slice_block]
set top [count_cells $top_block]

# The top holds the slices as macros, and each copy has the slice's cells.
set copies [llength [lsearch -all -exact [dict get $top macros] acu_slice]]
if {$copies != 8} { fail "the top holds $copies acu_slice instances, expected 8" }
foreach level {slice top} {
  set counts [set $level]
  puts [format "%-6s LVT %6d  RVT %6d  SLVT %6d  macros %s" $level [dict get $counts L] [dict get $counts R] \
    [dict get $counts SL] [llength [dict get $counts macros]]]
}
judge "slice" [dict get $slice cells] [dict get $slice SL]
judge "top, own cells" [dict get $top cells] [dict get $top SL]
judge "top and $copies slices" [expr {[dict get $top cells] + $copies * [dict get $slice cells]}] \
  [expr {[dict get $top SL] + $copies * [dict get $slice SL]}]

if {$failures} {
  puts "check_vt: $failures failures"
  exit 1
}
puts "check_vt: passed"
