# Slice pins: functional window at the centre of the north and south edges,
# feedthrough bits filling the rest, each bit's two pins at the same x

# ORFS sources this inside a procedure, so the script keeps its own namespace.
namespace eval slice_pins {
  variable block [ord::get_db_block]
  variable die [$block getDieArea]
  variable dbu [$block getDbUnitsPerMicron]

  # Pins alternate between M3 and M5, so neighbours on one layer are two slots apart.
  variable layers {M3 M5}
  variable tracks
  variable width
  foreach layer $layers {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set tracks($layer) [lsort -integer [[$block findTrackGrid $tech_layer] getGridX]]
    set width($layer) [$tech_layer getWidth]
  }

  proc nearest_track {layer x} {
    variable tracks
    set list $tracks($layer)
    set low 0
    set high [expr {[llength $list] - 1}]
    while {$high - $low > 1} {
      set mid [expr {($low + $high) / 2}]
      if {[lindex $list $mid] < $x} { set low $mid } else { set high $mid }
    }
    set a [lindex $list $low]
    set b [lindex $list $high]
    return [expr {abs($x - $a) <= abs($b - $x) ? $a : $b}]
  }

  proc bus {name msb} {
    set bits {}
    for {set i 0} {$i <= $msb} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
  }

  # Places pins on one edge at evenly spaced slots from x0 to x1 (dbu).
  proc place_row {names edge x0 x1} {
    variable block
    variable die
    variable dbu
    variable layers
    variable width
    set pitch [expr {double($x1 - $x0) / [llength $names]}]
    set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
    set index 0
    foreach name $names {
      if {[$block findBTerm $name] eq "NULL"} {
        utl::error FLW 2 "pin $name is not a port of the slice"
      }
      set layer [lindex $layers [expr {$index % 2}]]
      set x [nearest_track $layer [expr {round($x0 + ($index + 0.5) * $pitch)}]]
      place_pin -pin_name $name -layer $layer -force_to_die_boundary \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -pin_size [list [expr {double($width($layer)) / $dbu}] 0.2]
      incr index
    }
  }

  proc place_all {} {
    variable die
    variable dbu

    # functional windows, 15 um wide
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set window_west [expr {$centre - round(7.5 * $dbu)}]
    set window_east [expr {$centre + round(7.5 * $dbu)}]

    set north [concat [bus scan_in 3] scan_en test_mode \
      rsp_valid rsp_ready [bus rsp_data 38] \
      upd_valid upd_credit [bus upd_data 39] \
      clk rst_n \
      req_valid req_ready [bus req_data 99] \
      [bus scan_out 3]]
    set south [concat vrd_valid vrd_ready [bus vrd_data 100]]
    place_row $north north $window_west $window_east
    place_row $south south $window_west $window_east

    # Feedthrough: write bit k and read bit k take neighbouring slots, both
    # buses in bit order from west to east, half of the bits on each side.
    set margin [expr {round(1.0 * $dbu)}]
    set gap [expr {round(0.5 * $dbu)}]
    set sides [list \
      0 [expr {[$die xMin] + $margin}] [expr {$window_west - $gap}] \
      288 [expr {$window_east + $gap}] [expr {[$die xMax] - $margin}]]
    foreach {first x0 x1} $sides {
      set north_names {}
      set south_names {}
      for {set k $first} {$k < $first + 288} {incr k} {
        lappend north_names "dp_wr_in\[$k\]" "dp_rd_out\[$k\]"
        lappend south_names "dp_wr_out\[$k\]" "dp_rd_in\[$k\]"
      }
      place_row $north_names north $x0 $x1
      place_row $south_names south $x0 $x1
    }
  }

  place_all
}
