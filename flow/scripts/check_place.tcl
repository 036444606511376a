# Placement check for a hardened block: constraints, macros and supplies.
# Fails on an unconstrained endpoint, an SDC query that matches nothing, an
# illegal macro or an unconnected supply.
#
# Environment: SLICE_ODB (placed database), SLICE_VARS (the run's ORFS
# vars.tcl), SLICE_SDC (the block's SDC files, the main mode last), optionally
# SLICE_LEGAL=1 once detailed placement has run, and SLICE_CASE, a bad input
# from tests/cases/: a Tcl file sourced after the database is read, or an SDC
# read after the block's own.

namespace eval check_place {
  variable failures {}

  proc fail {message} {
    variable failures
    lappend failures $message
    puts "FAIL: $message"
  }

  # SDC object queries record what matched nothing.
  variable unmatched {}
  proc wrap_query {command} {
    rename ::$command ::check_place::plain_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::check_place::plain_COMMAND {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::check_place::unmatched "COMMAND $args"
      }
      return $found
    }]
  }
}

foreach name {SLICE_ODB SLICE_VARS SLICE_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
foreach file [concat $::env(SLICE_ODB) $::env(SLICE_VARS) $::env(SLICE_SDC)] {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 2
  }
}

source $::env(SLICE_VARS)
read_db $::env(SLICE_ODB)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints: every query matches, every endpoint is constrained
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  check_place::wrap_query $command
}
set sdc_files $::env(SLICE_SDC)
if {[info exists ::env(SLICE_CASE)] && $::env(SLICE_CASE) ne ""} {
  puts "case: $::env(SLICE_CASE)"
  if {[file extension $::env(SLICE_CASE)] eq ".sdc"} {
    lappend sdc_files $::env(SLICE_CASE)
  } else {
    source $::env(SLICE_CASE)
  }
}
foreach sdc $sdc_files {
  set check_place::unmatched {}
  read_sdc $sdc
  foreach query $check_place::unmatched {
    check_place::fail "[file tail $sdc]: '$query' matches nothing"
  }
}
estimate_parasitics -placement

with_output_to_variable setup_report { check_setup -verbose }
set async_inputs {}
set handle [open [lindex $::env(SLICE_SDC) end]]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_max_delay .*-from \[get_ports \{?([^\]\}]+)\}?\]} $line -> ports]} {
    lappend async_inputs {*}$ports
  }
}
close $handle
set section ""
foreach line [split $setup_report \n] {
  if {[regexp {^Warning: (.*)} $line -> section]} {
    if {![string match "*missing set_input_delay*" $section]} {
      check_place::fail "[lindex $::env(SLICE_SDC) end]: $section"
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    # An asynchronous input has no input delay, only its set_max_delay bound.
    if {[string match "*missing set_input_delay*" $section] && $name ni $async_inputs} {
      check_place::fail "input $name has neither an input delay nor a set_max_delay"
    } elseif {![string match "*missing set_input_delay*" $section]} {
      check_place::fail "  $name"
    }
  } elseif {[string trim $line] ne ""} {
    check_place::fail "check_setup printed a line this check cannot read: $line"
  }
}

# macros: placed and fixed, inside the core, on the site grid in x, pins on
# their layer's tracks, clear of each other and, once legal, of standard cells
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] == 0} {
  check_place::fail "no macros in the design"
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    check_place::fail "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    check_place::fail "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    check_place::fail "macro $name at x [expr {double([$box xMin]) / $dbu}] is off the site grid"
  }
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape layer shape
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} continue
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set tracks [$grid getGridY]
      } else {
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set tracks [$grid getGridX]
      }
      if {$centre ni $tracks} {
        check_place::fail "macro $name pin [[$iterm getMTerm] getName] is off the [$layer getName] tracks"
        break
      }
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      check_place::fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
set legal [expr {[info exists ::env(SLICE_LEGAL)] && $::env(SLICE_LEGAL)}]
if {$legal} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set a [$inst getBBox]
    foreach macro $macros {
      set b [$macro getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        check_place::fail "[$inst getName] overlaps macro [$macro getName]"
      }
    }
  }
  if {[catch {check_placement -verbose} message]} {
    check_place::fail "check_placement: $message"
  }
}

# supplies: every supply pin on its net, the grid in one piece, every macro
# reached by vias from the straps
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      check_place::fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] {*}[expr {$legal ? "" : "-floorplanning"}]} message]} {
    check_place::fail "check_power_grid [$net getName]: $message"
  }
  foreach macro $macros {
    set b [$macro getBBox]
    set vias 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        if {[$sbox xMin] >= [$b xMin] && [$sbox xMax] <= [$b xMax] && [$sbox yMin] >= [$b yMin] && [$sbox yMax] <= [$b yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      check_place::fail "macro [$macro getName] has no via to [$net getName]"
    }
  }
}

if {[llength $check_place::failures]} {
  puts "check_place: [llength $check_place::failures] failures in [file tail $::env(SLICE_ODB)]"
  exit 1
}
puts "check_place: [file tail $::env(SLICE_ODB)] passed ([llength $macros] macros, [llength [$block getInsts]] instances)"
