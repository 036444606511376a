# Clock arrival at the registers of both levels, sourced by flat_timing.tcl once the design is constrained

proc clock_level {name} {
  if {[regexp {^g_slice\[(\d+)\]\.u_slice/} $name -> c]} { return "slice $c" }
  return top
}

proc clock_stats {values} {
  if {![llength $values]} { return [list 0 - - -] }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] [format %.1f [lindex $sorted 0]] [format %.1f $mean] [format %.1f [lindex $sorted end]]]
}

# registers by level, clock and kind
puts ""
puts "clock arrival at the registers (ps, midway between early and late rising arrival)"
set clocked {}
set levels {}
set unclocked {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [$pin instance]
  set name [get_full_name $inst]
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
  if {![llength $clocks]} {
    lappend unclocked $name
    continue
  }
  set clock [lindex $clocks 0]
  set kind [expr {[string match fakeram* [get_property $inst ref_name]] ? "sram" : "flop"}]
  dict set clocked $name [list $clock $pin]
  dict lappend levels "[clock_level $name],$clock,$kind" $name
}
if {[llength $unclocked]} {
  puts "  [join [lrange $unclocked 0 9] "\n  "]"
  fail "[llength $unclocked] registers are reached by no clock"
}
for {set c -1} {$c < $slice_count} {incr c} {
  set level [expr {$c < 0 ? "top" : "slice $c"}]
  if {![dict exists $levels "$level,clk,flop"]} { fail "$level: no register is clocked by clk" }
}

# arrivals
set arrival {}
set missing {}
if {$ideal} {
  puts "not measured: the clocks are ideal in this trial run"
} else {
  dict for {name entry} $clocked {
    lassign $entry clock pin
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      lappend missing $name
      continue
    }
    dict set arrival $name [expr {($late + $early) / 2.0}]
  }
  if {[llength $missing]} {
    puts "  [join [lrange $missing 0 9] "\n  "]"
    fail "[llength $missing] registers have no clock arrival"
  }
  puts [format "%-8s %-8s %-5s %6s %8s %8s %8s" level clock kind count min mean max]
  foreach key [lsort -dictionary [dict keys $levels]] {
    lassign [split $key ,] level clock kind
    set values {}
    foreach name [dict get $levels $key] {
      if {[dict exists $arrival $name]} { lappend values [dict get $arrival $name] }
    }
    puts [format "%-8s %-8s %-5s %6s %8s %8s %8s" $level $clock $kind {*}[clock_stats $values]]
  }
}

# top registers against the slice registers they exchange data with, over the request, update and response pins
if {!$ideal && [dict size $arrival]} {
  puts ""
  puts "clk arrival on each side of the slice's request, update and response pins (ps)"
  puts [format "%-5s %24s %24s %8s %9s %9s" slice "top: count min mean max" "slice: count min mean max" \
    "mean" "top-slice" "slice-top"]
  for {set c 0} {$c < $slice_count} {incr c} {
    set pins {}
    foreach pattern {req_valid req_data* req_ready upd_valid upd_data* upd_credit rsp_valid rsp_data* rsp_ready} {
      lappend pins {*}[get_pins -quiet "g_slice\\\[$c\\\].u_slice/$pattern"]
    }
    set inputs {}
    set outputs {}
    foreach pin $pins {
      if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
    set reached [concat \
      [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $inputs -endpoints_only -flat] \
      [get_fanin -to $outputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]]
    set sides {top {} slice {}}
    foreach pin $reached {
      if {[$pin is_top_level_port]} continue
      set name [get_full_name [$pin instance]]
      if {![dict exists $arrival $name] || [lindex [dict get $clocked $name] 0] ne "clk"} continue
      set level [clock_level $name]
      if {$level eq "top"} {
        dict set sides top $name [dict get $arrival $name]
      } elseif {$level eq "slice $c"} {
        dict set sides slice $name [dict get $arrival $name]
      }
    }
    set top_side [dict values [dict get $sides top]]
    set slice_side [dict values [dict get $sides slice]]
    if {![llength $top_side] || ![llength $slice_side]} {
      fail "slice $c: [llength $top_side] top and [llength $slice_side] slice registers found on its request, update and response pins"
      continue
    }
    lassign [clock_stats $top_side] top_registers top_min top_mean top_max
    lassign [clock_stats $slice_side] slice_registers slice_min slice_mean slice_max
    puts [format "%-5s %24s %24s %+8.1f %+9.1f %+9.1f" $c "$top_registers $top_min $top_mean $top_max" \
      "$slice_registers $slice_min $slice_mean $slice_max" [expr {$slice_mean - $top_mean}] \
      [expr {$top_max - $slice_min}] [expr {$slice_max - $top_min}]]
  }
  puts "mean: slice mean less top mean; top-slice: latest top less earliest slice register; slice-top: the reverse"
}
