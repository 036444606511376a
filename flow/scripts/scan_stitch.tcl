# Scan chains stitched by placement, after global placement
#
# The scan flops are split into as many chains as there are scan_in ports, by x
# from west to east. Each chain runs south down the west half of its column and
# back north up the east half, in bands of about 5 um, so both ends are near
# the scan pins. SDFH has only QN, so every stage inverts the shifted data.

namespace eval scan_stitch {
  variable block [ord::get_db_block]
  variable db [ord::get_db]

  proc bus_ports {name} {
    variable block
    set ports {}
    for {set k 0} {[$block findBTerm "$name\[$k\]"] ne "NULL"} {incr k} {
      lappend ports [$block findBTerm "$name\[$k\]"]
    }
    return $ports
  }

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Orders flops in bands of the given height, north first or south first,
  # turning at the end of each band.
  proc serpentine {flops band south_first} {
    set rows {}
    foreach flop $flops {
      lassign [centre $flop] x y
      dict lappend rows [expr {$y / $band}] [list $x $flop]
    }
    set order {}
    set turn 0
    foreach row [lsort -integer [expr {$south_first ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
      set sorted [lsort -integer -index 0 [expr {$turn ? "-decreasing" : "-increasing"}] [dict get $rows $row]]
      foreach entry $sorted { lappend order [lindex $entry 1] }
      set turn [expr {!$turn}]
    }
    return $order
  }

  # A flop whose output feeds exactly one other flop's D and nothing else, as a
  # synchronizer's first stage does.
  proc feeds_one_flop {flop} {
    set loads {}
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
      if {[$iterm getInst] eq $flop || [$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} continue
      lappend loads $iterm
    }
    if {[llength $loads] != 1} { return 0 }
    set load [lindex $loads 0]
    return [expr {[[$load getMTerm] getName] eq "D" && [string match SDF* [[[$load getInst] getMaster] getName]]}]
  }

  proc buffer_between {input output name near} {
    variable block
    variable db
    set master [$db findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    lassign $near x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
  }

  # Removes a tie or buffer that drives nothing any more, and the same behind it.
  proc remove_dangling {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
      if {[llength [$net getBTerms]]} continue
      set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
      if {[llength $loads]} continue
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_dangling $driver
      }
      odb::dbNet_destroy $net
    }
  }

  proc pin_location {port} {
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc stitch {} {
    variable block

    set inputs [bus_ports scan_in]
    set outputs [bus_ports scan_out]
    if {[llength $inputs] == 0 || [llength $inputs] != [llength $outputs]} {
      utl::error FLW 20 "scan ports: [llength $inputs] scan_in and [llength $outputs] scan_out"
    }
    set chains [llength $inputs]

    set flops {}
    foreach inst [$block getInsts] {
      if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        lappend flops [list [lindex [centre $inst] 0] $inst]
      }
    }
    if {[llength $flops] < $chains} {
      utl::error FLW 21 "[llength $flops] scan flops for $chains chains"
    }
    set flops [lsort -integer -index 0 $flops]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round(5.0 * $dbu)}]

    for {set k 0} {$k < $chains} {incr k} {
      set first [expr {[llength $flops] * $k / $chains}]
      set last [expr {[llength $flops] * ($k + 1) / $chains - 1}]
      set column [lmap entry [lrange $flops $first $last] { lindex $entry 1 }]
      set middle [expr {[llength $column] / 2}]
      set chain [concat [serpentine [lrange $column 0 [expr {$middle - 1}]] $band 0] \
                        [serpentine [lrange $column $middle end] $band 1]]

      # The chain must not end on a synchronizer's first stage.
      for {set end [expr {[llength $chain] - 1}]} {$end > 0 && [feeds_one_flop [lindex $chain $end]]} {incr end -1} {}
      set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

      # scan_in through a port buffer to the first SI
      set port [lindex $inputs $k]
      set net [$port getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$port getName]]
        $port connect $net
      }
      set source [odb::dbNet_create $block "scan_chain_${k}_in"]
      buffer_between $net $source "scan_in_buffer_$k" [pin_location $port]

      foreach flop $chain {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $source
        set source [[$flop findITerm QN] getNet]
      }

      # last QN through a port buffer to scan_out, in place of its tie
      set port [lindex $outputs $k]
      set net [$port getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$port getName]]
        $port connect $net
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          $iterm disconnect
          remove_dangling $driver
        }
      }
      buffer_between $source $net "scan_out_buffer_$k" [pin_location $port]
      puts "scan chain $k: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    }
  }

  stitch
}
