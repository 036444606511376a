# The top's own scan chains, stitched by placement after global placement

namespace eval top_scan_stitch {
  variable block [ord::get_db_block]
  variable db [ord::get_db]

  proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
  }

  # The clock port behind a flop's clock pin, through clock gates and buffers
  proc clock_source {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} {
        return [[lindex [$net getBTerms] 0] getName]
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        utl::error FLW 880 "clock of [$flop getName] comes from [$driver getName] ($master)"
      }
    }
    utl::error FLW 881 "clock of [$flop getName] reaches no port"
  }

  # A port's net reaches a hardened block, directly or through buffers.
  proc reaches_block {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} { return 1 }
      if {[string match BUF* [[$inst getMaster] getName]] && [reaches_block [[$inst findITerm Y] getNet]]} {
        return 1
      }
    }
    return 0
  }

  # Orders flops in columns of the given width, west to east or east to west,
  # turning north and south at the end of each column.
  proc serpentine {flops width eastward} {
    set columns {}
    foreach flop $flops {
      lassign [centre $flop] x y
      dict lappend columns [expr {$x / $width}] [list $y $flop]
    }
    set order {}
    set north 1
    foreach column [lsort -integer [expr {$eastward ? "-increasing" : "-decreasing"}] [dict keys $columns]] {
      set sorted [lsort -integer -index 0 [expr {$north ? "-increasing" : "-decreasing"}] [dict get $columns $column]]
      foreach entry $sorted { lappend order [lindex $entry 1] }
      set north [expr {!$north}]
    }
    return $order
  }

  # Chain order of a band: east along its south half, west along its north half
  proc band_order {flops width} {
    set by_y [lsort -integer -index 0 [lmap flop $flops { list [lindex [centre $flop] 1] $flop }]]
    set flops [lmap entry $by_y { lindex $entry 1 }]
    set middle [expr {[llength $flops] / 2}]
    return [concat [serpentine [lrange $flops 0 [expr {$middle - 1}]] $width 1] \
                   [serpentine [lrange $flops $middle end] $width 0]]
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

  proc port_net {port} {
    variable block
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$port getName]]
      $port connect $net
    }
    return $net
  }

  proc stitch {} {
    variable block

    # The top's own chains are the scan_in ports that reach no slice. The last
    # one takes the mgmt_clk flops and the others share the clk flops, because
    # a shift path between the clocks would have no timed hold.
    set own {}
    for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
      if {[$block findBTerm "scan_out\[$k\]"] eq "NULL"} {
        utl::error FLW 882 "scan_in\[$k\] has no scan_out\[$k\]"
      }
      if {![reaches_block [[$block findBTerm "scan_in\[$k\]"] getNet]]} {
        lappend own $k
      }
    }
    if {[llength $own] < 2} {
      utl::error FLW 883 "[llength $own] scan_in ports reach no slice, too few for both clocks"
    }
    set main_chains [lrange $own 0 end-1]
    set mgmt_chain [lindex $own end]

    # flops by clock
    set flops [dict create clk {} mgmt_clk {}]
    foreach inst [$block getInsts] {
      if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
      set clock [clock_source $inst]
      if {![dict exists $flops $clock]} {
        utl::error FLW 884 "[$inst getName] is clocked by $clock"
      }
      dict lappend flops $clock $inst
    }
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {round(5.0 * $dbu)}]

    # The clk flops are cut into bands by y, one a chain from south to north.
    # Each chain runs east along the south half of its band and back west along
    # the north half, so both its ends are near the scan pins on the west edge.
    set by_y [lsort -integer -index 0 [lmap flop [dict get $flops clk] { list [lindex [centre $flop] 1] $flop }]]
    set count [llength $by_y]
    set bands [llength $main_chains]
    if {$count < 2 * $bands || [llength [dict get $flops mgmt_clk]] < 2} {
      utl::error FLW 885 "$count clk and [llength [dict get $flops mgmt_clk]] mgmt_clk flops for [llength $own] chains"
    }
    set chains {}
    for {set band 0} {$band < $bands} {incr band} {
      set first [expr {$count * $band / $bands}]
      set last [expr {$count * ($band + 1) / $bands - 1}]
      set members [lmap entry [lrange $by_y $first $last] { lindex $entry 1 }]
      lappend chains [lindex $main_chains $band] clk [band_order $members $width]
    }
    lappend chains $mgmt_chain mgmt_clk [band_order [dict get $flops mgmt_clk] $width]

    foreach {k clock chain} $chains {
      # A synchronizer's first stage (acu_sync's "first") must not end a chain.
      for {set end [expr {[llength $chain] - 1}]} {$end > 0} {incr end -1} {
        if {![regexp {\.first(\$|$)} [plain_name [lindex $chain $end]]]} break
      }
      set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

      # scan_in through a port buffer to the first SI
      set port [$block findBTerm "scan_in\[$k\]"]
      set source [odb::dbNet_create $block "scan_chain_${k}_in"]
      buffer_between [port_net $port] $source "scan_in_buffer_$k" [centre $port]
      foreach flop $chain {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $source
        set source [[$flop findITerm QN] getNet]
      }

      # Last QN through a port buffer to scan_out, in place of its tie. SDFH has
      # only QN, so every stage inverts the shifted data.
      set port [$block findBTerm "scan_out\[$k\]"]
      set net [port_net $port]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          $iterm disconnect
          remove_dangling $driver
        }
      }
      buffer_between $source $net "scan_out_buffer_$k" [centre $port]
      puts "scan chain $k: [llength $chain] flops on $clock, [plain_name [lindex $chain 0]] to [plain_name [lindex $chain end]]"
    }
  }

  stitch
}
