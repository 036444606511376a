# Holds a placed block and its flow settings to the floorplan and scan targets.
#
# Environment: SLICE_ODB (placed database), SLICE_TARGETS (targets file),
# SLICE_VARS (the run's ORFS vars.tcl), optionally SLICE_LEGAL=1 once detailed
# placement has run, and SLICE_CASE, a Tcl file sourced after the database is
# read, which is how the bad inputs under tests/cases/ are applied.

namespace eval check_targets {
  variable failures 0
  variable block
  variable dbu

  proc fail {message} {
    variable failures
    incr failures
    puts "FAIL: $message"
  }

  proc pass {message} {
    puts "ok:   $message"
  }

  proc um {value} {
    variable dbu
    return [format %.3f [expr {double($value) / $dbu}]]
  }

  proc is_number {value} {
    return [string is double -strict $value]
  }

  # Ports whose name matches one of the patterns, bits included.
  proc ports_matching {patterns} {
    variable block
    set found {}
    foreach port [$block getBTerms] {
      if {[[$port getNet] getSigType] in {POWER GROUND}} continue
      foreach pattern $patterns {
        if {[string match $pattern [$port getName]]} {
          lappend found $port
          break
        }
      }
    }
    return $found
  }

  proc pin_box {port} {
    return [[lindex [$port getBPins] 0] getBBox]
  }

  proc pin_x {port} {
    set box [pin_box $port]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }

  proc overlap {a b margin} {
    return [expr {[$a xMin] < [$b xMax] + $margin && [$b xMin] - $margin < [$a xMax] &&
                  [$a yMin] < [$b yMax] + $margin && [$b yMin] - $margin < [$a yMax]}]
  }

  proc macros {} {
    variable block
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
  }

  proc is_flop {inst} {
    return [regexp {^(DFF|SDF|ASYNC)} [[$inst getMaster] getName]]
  }

  # Nets reached from a net through buffers and inverters, the net included.
  proc through_buffers {net} {
    set reached [list $net]
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $reached} {
            lappend reached [$output getNet]
            lappend queue [$output getNet]
          }
        }
      }
    }
    return $reached
  }

  # SI pins and scan outputs fed by a net, through buffers.
  proc scan_loads {net outputs} {
    set flops {}
    set ports {}
    foreach reached [through_buffers $net] {
      foreach iterm [$reached getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend flops [$iterm getInst]
        }
      }
      foreach port [$reached getBTerms] {
        if {[string match "$outputs\\\[*" [$port getName]]} { lappend ports [$port getName] }
      }
    }
    return [list $flops $ports]
  }

  proc feeds_one_flop {flop} {
    set loads {}
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return 0 }
    set load [lindex $loads 0]
    return [expr {[[$load getMTerm] getName] eq "D" && [is_flop [$load getInst]]}]
  }

  proc check_utilization {target tolerance} {
    variable block
    set core [$block getCoreArea]
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
    set text "utilization [format %.3f $utilization], target $target +- $tolerance"
    if {abs($utilization - $target) > $tolerance} { fail $text } else { pass $text }
  }

  proc check_aspect_ratio {target tolerance} {
    variable block
    set core [$block getCoreArea]
    set ratio [expr {double([$core dx]) / [$core dy]}]
    set text "core [um [$core dx]] x [um [$core dy]] um, aspect ratio [format %.3f $ratio], target $target +- $tolerance"
    if {abs($ratio - $target) > $tolerance} { fail $text } else { pass $text }
  }

  proc check_macro_row {args} {
    set placed {}
    foreach macro [macros] {
      lappend placed "[[$macro getMaster] getName]:[$macro getOrient]"
    }
    if {$placed ne $args} {
      fail "macro row west to east is {$placed}, target {$args}"
      return
    }
    set rows [lsort -unique [lmap macro [macros] { [$macro getBBox] yMin }]]
    if {[llength $rows] != 1} {
      fail "macros stand at [llength $rows] heights, target one row"
      return
    }
    pass "macro row {$placed} at y [um [lindex $rows 0]] um"
  }

  # The halo is kept by cutting the rows, so no row may reach into it, and once
  # the cells are legal (SLICE_LEGAL=1) no cell either.
  proc check_halo {halo} {
    variable block
    variable dbu
    set margin [expr {round($halo * $dbu) - 1}]
    set macros [macros]
    set rows 0
    foreach row [$block getRows] {
      foreach macro $macros {
        if {[overlap [$row getBBox] [$macro getBBox] $margin]} {
          if {$rows < 10} { fail "row [$row getName] reaches within $halo um of [$macro getName]" }
          incr rows
        }
      }
    }
    set cells 0
    if {[info exists ::env(SLICE_LEGAL)] && $::env(SLICE_LEGAL)} {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        foreach macro $macros {
          if {[overlap [$inst getBBox] [$macro getBBox] $margin]} {
            if {$cells < 10} { fail "[$inst getName] lies within $halo um of [$macro getName]" }
            incr cells
          }
        }
      }
    }
    if {$rows || $cells} {
      fail "$rows rows and $cells cells within the $halo um halos"
    } else {
      pass "no row[expr {[info exists ::env(SLICE_LEGAL)] && $::env(SLICE_LEGAL) ? " and no cell" : ""}] within $halo um of a macro"
    }
  }

  proc check_pin_layers {args} {
    variable block
    set wrong 0
    foreach port [ports_matching *] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ni $args} {
            if {$wrong < 10} { fail "pin [$port getName] on [[$box getTechLayer] getName]" }
            incr wrong
          }
        }
      }
    }
    if {!$wrong} { pass "every signal pin on {$args}" }
  }

  variable window 0
  proc check_pin_window {width} {
    variable window
    variable dbu
    set window [expr {round($width * $dbu)}]
    pass "functional window $width um wide"
  }

  variable sided {}
  proc check_side {edge in_window patterns} {
    variable block
    variable window
    variable sided
    set die [$block getDieArea]
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set ports [ports_matching $patterns]
    if {![llength $ports]} {
      fail "$edge: no port matches {$patterns}"
      return
    }
    set wrong 0
    foreach port $ports {
      lappend sided [$port getName]
      set box [pin_box $port]
      set on_edge [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
      set inside [expr {abs([pin_x $port] - $centre) <= $window / 2}]
      if {!$on_edge || $inside != $in_window} {
        if {$wrong < 10} {
          fail "[$port getName] at ([um [pin_x $port]], [um [$box yMin]]) is not [expr {$in_window ? "in" : "outside"}] the $edge window"
        }
        incr wrong
      }
    }
    if {!$wrong} { pass "[llength $ports] pins on the $edge edge, [expr {$in_window ? "inside" : "outside"}] the window" }
  }

  proc check_aligned {first second bits} {
    variable block
    set wrong 0
    set previous -1
    for {set k 0} {$k < $bits} {incr k} {
      set a [$block findBTerm "$first\[$k\]"]
      set b [$block findBTerm "$second\[$k\]"]
      if {$a eq "NULL" || $b eq "NULL"} {
        fail "bit $k of $first or $second is missing"
        return
      }
      if {[pin_x $a] != [pin_x $b]} {
        if {$wrong < 10} { fail "$first\[$k\] at x [um [pin_x $a]] and $second\[$k\] at x [um [pin_x $b]]" }
        incr wrong
      }
      if {[pin_x $a] <= $previous} {
        if {$wrong < 10} { fail "$first\[$k\] is not east of bit [expr {$k - 1}]" }
        incr wrong
      }
      set previous [pin_x $a]
    }
    if {[$block findBTerm "$first\[$bits\]"] ne "NULL"} {
      fail "$first has more than $bits bits"
      incr wrong
    }
    if {!$wrong} { pass "$first and $second: $bits bits aligned, in bit order west to east" }
  }

  proc check_setting {name value} {
    if {![info exists ::env($name)]} {
      fail "setting $name is not set, target $value"
    } elseif {[string trim $::env($name)] ne $value} {
      fail "setting $name is '$::env($name)', target $value"
    } else {
      pass "setting $name $value"
    }
  }

  proc check_setting_includes {name word} {
    if {![info exists ::env($name)] || $word ni $::env($name)} {
      fail "setting $name does not include $word"
    } else {
      pass "setting $name includes $word"
    }
  }

  proc check_top_layer {layer} {
    variable block
    set top [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
    set above 0
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} continue
          if {[[$box getTechLayer] getRoutingLevel] > $top} { incr above }
        }
      }
    }
    if {$above} { fail "$above supply shapes above $layer" }
    foreach name {VDD VSS} {
      set port [$block findBTerm $name]
      set layers {}
      if {$port ne "NULL"} {
        foreach pin [$port getBPins] {
          foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
      }
      if {[lsort -unique $layers] ne [list $layer]} {
        fail "$name pins on {[lsort -unique $layers]}, target $layer"
      } else {
        pass "$name pins on $layer, nothing above it"
      }
    }
  }

  variable excluded {}
  proc check_unscanned {args} {
    variable block
    variable excluded
    set excluded $args
    set kept 0
    set plain 0
    foreach inst [$block getInsts] {
      if {![is_flop $inst]} continue
      set name [$inst getName]
      set listed [expr {[llength [lmap pattern $args { if {[string match $pattern $name]} { set pattern } else { continue } }]] > 0}]
      set scan [string match SDF* [[$inst getMaster] getName]]
      if {$listed} {
        incr kept
        if {$scan} { fail "$name is a scan flop but is listed as unscanned" }
      } elseif {!$scan} {
        if {$plain < 10} { fail "$name ([[$inst getMaster] getName]) is not a scan flop" }
        incr plain
      }
    }
    if {!$kept} { fail "unscanned {$args} matches no flop" }
    if {!$plain} { pass "every flop is a scan flop but the $kept matching {$args}" }
  }

  proc check_scan_chains {count inputs outputs} {
    variable block
    set all {}
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} { dict set all $inst 0 }
    }
    set scan_en [[$block findBTerm scan_en] getNet]
    set enabled [through_buffers $scan_en]
    foreach inst [dict keys $all] {
      if {[[$inst findITerm SE] getNet] ni $enabled} {
        fail "[$inst getName] SE is not on scan_en"
      }
    }
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ni $enabled} {
        fail "clock gate [$inst getName] SE is not on scan_en"
      }
    }

    for {set k 0} {$k < $count} {incr k} {
      set port [$block findBTerm "$inputs\[$k\]"]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "$inputs\[$k\] is missing or drives nothing"
        continue
      }
      set net [$port getNet]
      set length 0
      set last ""
      set broken 0
      while 1 {
        lassign [scan_loads $net $outputs] flops ports
        if {[llength $flops] + [llength $ports] != 1} {
          fail "chain $k branches or stops after $length flops (SI loads [llength $flops], ports {$ports})"
          set broken 1
          break
        }
        if {[llength $ports]} {
          if {[lindex $ports 0] ne "$outputs\[$k\]"} {
            fail "chain $k ends on [lindex $ports 0], target $outputs\[$k\]"
            set broken 1
          }
          break
        }
        set flop [lindex $flops 0]
        if {![dict exists $all $flop] || [dict get $all $flop]} {
          fail "chain $k reaches [$flop getName] twice or a second chain"
          set broken 1
          break
        }
        dict set all $flop 1
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
      }
      if {$last ne "" && [feeds_one_flop $last]} {
        fail "chain $k ends on [$last getName], which feeds one flop and nothing else, as a synchronizer's first stage does"
        set broken 1
      }
      if {!$broken} { pass "chain $k: $length flops from $inputs\[$k\] to $outputs\[$k\]" }
    }
    set loose [llength [lmap {inst on} $all { if {!$on} { set inst } else { continue } }]]
    if {$loose} { fail "$loose scan flops on no chain" } else { pass "every scan flop on a chain" }
  }

  proc check_slvt_share {limit} {
    variable block
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
      if {![regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} continue
      incr cells
      if {$vt eq "SL"} { incr slvt }
    }
    set share [expr {$cells ? double($slvt) / $cells : 0}]
    set text "SLVT [format %.3f $share] of $cells cells, at most $limit"
    if {$share > $limit} { fail $text } else { pass $text }
  }

  # Each key with its number of values (a trailing + allows more).
  variable keys {
    utilization 2 aspect_ratio 2 macro_row 1+ halo 1 pin_layers 1+ pin_window 1
    north_window 1+ south_window 1+ north_edge 1+ south_edge 1+ aligned 3
    setting 2 setting_includes 2 top_layer 1 scan_chains 3 unscanned 1+ slvt_share 1
  }
  variable numeric {utilization {0 1} aspect_ratio {0 1} halo 0 pin_window 0 aligned 2 scan_chains 0 slvt_share 0}

  proc read_targets {file} {
    variable keys
    variable numeric
    set lines {}
    set number 0
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      incr number
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} continue
      if {[catch {llength $line}]} {
        fail "[file tail $file] line $number: cannot parse '$line'"
        continue
      }
      set key [lindex $line 0]
      set values [lrange $line 1 end]
      if {![dict exists $keys $key]} {
        fail "[file tail $file] line $number: unknown key '$key'"
        continue
      }
      set arity [dict get $keys $key]
      if {[string index $arity end] eq "+" ? [llength $values] < [string trimright $arity +] : [llength $values] != $arity} {
        fail "[file tail $file] line $number: $key takes $arity values, not [llength $values]"
        continue
      }
      set bad 0
      if {[dict exists $numeric $key]} {
        foreach index [dict get $numeric $key] {
          if {![is_number [lindex $values $index]]} { set bad 1 }
        }
      }
      if {$bad} {
        fail "[file tail $file] line $number: '$line' needs a number"
        continue
      }
      lappend lines [list $key $values]
    }
    close $handle
    return $lines
  }

  proc run {} {
    variable block
    variable dbu
    variable failures
    variable sided

    foreach name {SLICE_ODB SLICE_TARGETS SLICE_VARS} {
      if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        fail "$name: [expr {[info exists ::env($name)] ? "cannot read $::env($name)" : "not set"}]"
        return
      }
    }
    set targets [read_targets $::env(SLICE_TARGETS)]
    uplevel #0 [list source $::env(SLICE_VARS)]
    read_db $::env(SLICE_ODB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {[info exists ::env(SLICE_CASE)] && $::env(SLICE_CASE) ne ""} {
      puts "case: $::env(SLICE_CASE)"
      source $::env(SLICE_CASE)
    }

    foreach entry $targets {
      lassign $entry key values
      switch $key {
        north_window { check_side north 1 $values }
        south_window { check_side south 1 $values }
        north_edge { check_side north 0 $values }
        south_edge { check_side south 0 $values }
        default { check_$key {*}$values }
      }
    }

    # every signal pin has a side
    foreach port [ports_matching *] {
      if {[$port getName] ni $sided} { fail "pin [$port getName] has no side in the targets" }
    }
  }
}

check_targets::run
if {$check_targets::failures} {
  puts "check_targets: $check_targets::failures failures"
  exit 1
}
puts "check_targets: passed"
