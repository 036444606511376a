# Placed timing at the slow corner, port buffers, the request hops and a
# global-route estimate of congestion
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/top_place.rpt w]
proc say {line} {
  upvar 1 report report
  puts $line
  puts $report $line
}

# congestion estimate
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/top_place_congestion.rpt

# whole design
estimate_parasitics -placement
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
say [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $setup_wns $setup_tns $hold_wns]
report_checks -scenes slow -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/top_place_ends.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap input_pin fanout} -digits 1 \
  > $::env(REPORTS_DIR)/top_place_worst.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -format end > $::env(REPORTS_DIR)/top_place_hold.rpt

# slices, west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acu_slice"} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
set slice_bottom [[[lindex $slices 0] getBBox] yMin]

# port buffers and their distance from the pin
set buffers 0
set in_band 0
set farthest 0.0
set farthest_port ""
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  incr buffers
  set pin [$port getBBox]
  set box [$buffer getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {(abs([$pin xCenter] - $x) + abs([$pin yCenter] - $y)) / double($dbu)}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_port [$port getName]
  }
  if {[$box yMax] <= $slice_bottom} {
    incr in_band
  }
}
say [format "port buffers: %d, %d of them in the band, farthest %.1f um from its pin (%s)" \
  $buffers $in_band $farthest $farthest_port]

# registers by name, with the brackets that the database escapes taken out
proc registers {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $prefix $name] == 0 && [$inst findITerm D] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

proc clock_pins {insts} {
  set pins {}
  foreach inst $insts {
    lappend pins [get_pins [$inst getName]/CLK]
  }
  return $pins
}

proc data_pins {insts} {
  set pins {}
  foreach inst $insts {
    lappend pins [get_pins [$inst getName]/D]
  }
  return $pins
}

# The register or slice that launches a path, whose pins run from the end back to the clock
proc launch {path} {
  foreach pin [lreverse [[$path path] pins]] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} {
      continue
    }
    if {[$inst findITerm D] ne "NULL" || [[$inst getMaster] isBlock]} {
      return $inst
    }
  }
  utl::error FLW 851 "no register launches the path to [get_full_name [$path pin]]"
}

# Request hops: port station p drives its bus to the stations of every slice.
# Each pair gets its worst slack and the distance between its two registers.
say ""
say "request hops at the slow corner: slack ps (distance um), port station to slice station"
set worst {}
for {set port 0} {$port < 4} {incr port} {
  set sources [registers "g_port\[$port\].u_port_station.bus_"]
  set line [format "port %d:" $port]
  for {set slice 0} {$slice < 8} {incr slice} {
    set sinks [registers "g_slice\[$slice\].g_station\[$port\].u_station."]
    set path [lindex [find_timing_paths -from [clock_pins $sources] -to [data_pins $sinks] \
      -path_delay max -scenes slow] 0]
    if {$path eq ""} {
      utl::error FLW 852 "no path from port station $port to the stations of slice $slice"
    }
    set slack [sta::time_sta_ui [$path slack]]
    set start [launch $path]
    set end_pin [$path pin]
    set from [$start getBBox]
    set to [[sta::sta_to_db_inst [$end_pin instance]] getBBox]
    set distance [expr {(abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])) / double($dbu)}]
    append line [format " %7.1f (%4.0f)" $slack $distance]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $port $slice [get_pins [$start getName]/CLK] $end_pin]
    }
  }
  say $line
}
lassign $worst slack port slice start_pin end_pin
say [format "worst hop: port %d to slice %d, %.1f ps" $port $slice $slack]
report_checks -scenes slow -path_delay max -from $start_pin -to $end_pin \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/top_place_hop.rpt

# The arbiter feeds each slice combinationally from its stations.
say ""
say "slice request pins at the slow corner: slack ps (distance um from the launching register or slice)"
foreach inst $slices {
  set name [$inst getName]
  set pins [concat [get_pins $name/req_valid] [get_pins $name/req_data*]]
  set path [lindex [find_timing_paths -to $pins -path_delay max -scenes slow] 0]
  set start [launch $path]
  set from [$start getBBox]
  set to [$inst getBBox]
  set centre [expr {([$to xMin] + [$to xMax]) / 2}]
  set distance [expr {(abs([$from xMin] - $centre) + abs([$from yMin] - [$to yMax])) / double($dbu)}]
  if {$start eq $inst} {
    set distance 0.0
  }
  say [format "%-24s %7.1f (%4.0f) from %s" [string map {\\ {}} $name] \
    [sta::time_sta_ui [$path slack]] $distance [string map {\\ {}} [$start getName]]]
}
close $report
