# Top pins: feedthrough and verdict pins on their slice pins' columns, host
# ports over the channels, clock at the north centre, management on the west
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The centre of the track nearest to a coordinate, in um
proc on_track {layer axis coordinate} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set first [lindex $lines 0]
  set pitch [expr {[lindex $lines 1] - $first}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set step [expr {round(($coordinate * $dbu - $first) / double($pitch))}]
  return [expr {($first + $step * $pitch) / double($dbu)}]
}

# Spread pins evenly over a span of the north or west edge, taking the layers in turn.
proc spread_pins {names edge from to layers} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die_top [expr {[[[ord::get_db_block] getDieArea] yMax] / double($dbu)}]
  set step [expr {($to - $from) / double([llength $names])}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {[$layer getMinWidth] / double($dbu)}]
    set at [expr {$from + ($index + 0.5) * $step}]
    if {$edge eq "north"} {
      set location [list [on_track $layer x $at] [expr {$die_top - 0.1}]]
      set size [list $width 0.2]
    } else {
      set location [list 0.1 [on_track $layer y $at]]
      set size [list 0.2 $width]
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# slices, west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acu_slice"} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]

# Each feedthrough and verdict port sits straight above or below the slice pin
# that its net reaches, on the same layer and at the same x.
set aligned 0
foreach inst $slices {
  set slice_top [expr {[[$inst getBBox] yMax] / double($dbu)}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match dp_* $pin] && ![string match vrd_* $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      utl::error FLW 821 "[$inst getName]/$pin does not reach exactly one top port"
    }
    set bterm [lindex [$net getBTerms] 0]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
    set on_north [expr {[$box yMax] / double($dbu) > $slice_top - 1.0}]
    set y [expr {$on_north ? [[$block getDieArea] yMax] / double($dbu) - 0.1 : 0.1}]
    place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x $y] \
      -pin_size [list $width 0.2] -force_to_die_boundary
    incr aligned
  }
}
utl::info FLW 822 "$aligned ports aligned with slice pins"

# Host port p enters over the channel between slices 2p and 2p+1.
set vertical [list [$tech findLayer M3] [$tech findLayer M5] [$tech findLayer M7]]
for {set port 0} {$port < 4} {incr port} {
  set west_slice [lindex $slices [expr {2 * $port}]]
  set east_slice [lindex $slices [expr {2 * $port + 1}]]
  set from [expr {[[$west_slice getBBox] xMax] / double($dbu)}]
  set to [expr {[[$east_slice getBBox] xMin] / double($dbu)}]
  set names [concat [port_names host${port}_req_valid] [port_names host${port}_req_ready] \
    [port_names "host${port}_req_data*"]]
  spread_pins $names north $from $to $vertical
}

# Clock and reset enter over the centre channel.
set from [expr {[[[lindex $slices 3] getBBox] xMax] / double($dbu)}]
set to [expr {[[[lindex $slices 4] getBBox] xMin] / double($dbu)}]
spread_pins {clk rst_n} north $from $to [list [$tech findLayer M5]]

# Management, register port and scan on the west edge within the strip
set horizontal [list [$tech findLayer M4] [$tech findLayer M6]]
set names [concat {mgmt_clk mgmt_rst_n} [port_names reg_*] {scan_en test_mode} \
  [port_names scan_in*] [port_names scan_out*]]
spread_pins $names west $strip_y [expr {$strip_y + $strip_rows * $row}] $horizontal

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::error FLW 823 "$unplaced top ports have no place"
}
