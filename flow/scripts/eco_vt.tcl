# ECO on a routed level: threshold-voltage swaps

# An ASAP7 cell has the same outline and pins in its R, L and SL flavors, so a
# swap leaves every wire in place and only the GDS is written again. The
# SRAMs, clock gates and clock-tree cells other than leaf buffers keep their
# masters.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The first round starts from the routed level. A later round
# (ECO_SOURCE=self) starts from this variant's own final database, after the
# buffer ECO has routed its nets and the final report has extracted them.
set source_dir [file join [file dirname $::env(RESULTS_DIR)] base]
if {[info exists ::env(ECO_SOURCE)] && $::env(ECO_SOURCE) eq "self"} {
  set source_dir $::env(RESULTS_DIR)
}
read_db $source_dir/6_final.odb

# The flow extracts one SPEF, which is read for each corner.
read_spef -corner slow $source_dir/6_final.spef
read_spef -corner fast $source_dir/6_final.spef

# The SDC is read as after the tree (post_cts.tcl), with scan_en and test_mode
# free, so that hold covers the shift paths too. It is read after the SPEF,
# since the port budgets' reference register is picked on the parasitics.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# in the SDC's units (ps), as get_property and find_timing_paths read them
set setup_margin_ps 5
set hold_guard_ps [expr {[info exists ::env(ECO_HOLD_GUARD_PS)] ? $::env(ECO_HOLD_GUARD_PS) : 10}]
set slew_limit_ps 320
set max_rounds 30
set slvt_cap 0.30

set block [ord::get_db_block]
set db [ord::get_db]

proc report_state {title} {
  puts "== $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "setup endpoints failing: [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]"
  puts "hold endpoints failing: [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]"
  report_check_types -max_slew -violators -digits 1
}

# the timing graph's instance of a database instance
proc sta_instance {inst} {
  set instance [sta::find_instance [$inst getName]]
  if {$instance eq "NULL" || $instance eq ""} { error "no timing instance for [$inst getName]" }
  return $instance
}

# the next faster flavor of a master, or "" at SLVT or for a master without flavors
proc faster_master {master_name} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $master_name -> stem flavor]} { return "" }
  set next [expr {$flavor eq "R" ? "L" : "SL"}]
  if {[[ord::get_db] findMaster $stem$next] eq "NULL"} { return "" }
  return $stem$next
}

# cells that the stage never swaps: the clock tree, clock gates, SRAMs, physical cells
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} { return 0 }
  if {[$inst isDoNotTouch]} { return 0 }
  set name [$inst getName]
  if {[string match clkbuf* $name] || [string match clkload* $name] || [string match *u_cell $name]} { return 0 }
  if {[string match ICG* [$master getName]] || [string match TAP* [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

# least hold slack over the cell's pins, both corners
proc inst_hold_slack {inst} {
  set least 1e9
  foreach pin [get_pins -of_objects [sta_instance $inst]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $least} { set least $slack }
  }
  return $least
}

set original [dict create]
set swaps 0
set skipped_hold 0

proc swap_faster {inst} {
  upvar #0 original original swaps swaps
  set from [[$inst getMaster] getName]
  set to [faster_master $from]
  if {$to eq ""} { return 0 }
  set name [$inst getName]
  if {![dict exists $original $name]} { dict set original $name [list $from $inst] }
  replace_cell [sta_instance $inst] [lindex [get_lib_cells */$to] 0]
  incr swaps
  return 1
}

proc slvt_share {} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match TAP* [$master getName]] || [string match FILLER* [$master getName]]
        || [string match DECAP* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  return [expr {double($slvt) / $cells}]
}

report_state "before the ECO"
puts [format "SLVT share before: %.1f%%" [expr {100 * [slvt_share]}]]

# data slew: faster drivers for pins over the limit
for {set round 1} {$round <= 2} {incr round} {
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_limit_ps} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {$inst ne "NULL" && [lsearch -exact $drivers $inst] < 0} { lappend drivers $inst }
    }
  }
  set count 0
  foreach inst $drivers {
    if {![swappable $inst]} {
      puts "slew: [$inst getName] ([[$inst getMaster] getName]) is not swapped"
      continue
    }
    incr count [swap_faster $inst]
  }
  puts "slew round $round: [llength $drivers] drivers, $count swapped"
  if {$count == 0} break
}

report_worst_slack -max -digits 1

# port skew: faster clock buffers above port registers whose clock comes late
# The port budgets count from the mean arrival of the port registers' clock,
# and each port register is to lie within 50 ps of that mean. Registers fed by
# an input port or feeding an output port are port registers here. For each
# register more than port_skew_guard_ps after the mean at SS, the nearest
# clock buffer above it that is not yet SLVT is swapped one flavor faster,
# round by round (the second layout's late read-return registers hang on leaf
# buffers at the end of a 33 ps wire).
# The top leaves this step out (ECO_PORT_SKEW=0): its tree balances the slices'
# clock pins against its own registers, and speeding its buffers moves that.
set port_skew_guard_ps 30
set port_skew_rounds [expr {[info exists ::env(ECO_PORT_SKEW)] && !$::env(ECO_PORT_SKEW) ? 0 : 4}]
proc port_register_clock_pins {} {
  set registers {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1] {
    set end [lindex [[$path_end path] pins] 0]
    if {[get_property $end is_port]} continue
    lappend registers [sta::sta_to_db_inst [$end instance]]
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1] {
    set start [lindex [[$path_end path] pins] end]
    if {[get_property $start is_port]} continue
    lappend registers [sta::sta_to_db_inst [$start instance]]
  }
  set clock_pins {}
  foreach inst [lsort -unique $registers] {
    if {![[$inst getMaster] isSequential]} continue
    foreach pin [get_pins -of_objects [sta_instance $inst] -filter "is_clock"] { lappend clock_pins $pin }
  }
  return $clock_pins
}
proc port_arrivals {clock_pins} {
  set arrivals {}
  foreach pin $clock_pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list $mean $arrivals]
}
proc clock_buffer_above {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {$inst ne "NULL" && [string match clkbuf* [$inst getName]]} { return $inst }
  }
  return ""
}

if {$port_skew_rounds > 0} {
  set port_clock_pins [port_register_clock_pins]
  lassign [port_arrivals $port_clock_pins] mean arrivals
  puts [format "port registers: %d, mean clock arrival %.1f ps, spread %.1f to +%.1f ps" [llength $port_clock_pins] $mean \
    [expr {[::tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[::tcl::mathfunc::max {*}$arrivals] - $mean}]]

  for {set round 1} {$round <= $port_skew_rounds} {incr round} {
    set buffers {}
    foreach pin $port_clock_pins arrival $arrivals {
      if {$arrival - $mean <= $port_skew_guard_ps} continue
      set inst [clock_buffer_above $pin]
      while {$inst ne "" && [faster_master [[$inst getMaster] getName]] eq ""} {
        set inst [clock_buffer_above [get_pins -of_objects [sta_instance $inst] -filter "direction == input"]]
      }
      if {$inst ne "" && [lsearch -exact $buffers $inst] < 0} { lappend buffers $inst }
    }
    if {[llength $buffers] == 0} break
    foreach inst $buffers {
      set from [[$inst getMaster] getName]
      swap_faster $inst
      puts "port skew round $round: [$inst getName] from $from to [[$inst getMaster] getName]"
    }
    lassign [port_arrivals $port_clock_pins] mean arrivals
    puts [format "port skew round %d: mean clock arrival %.1f ps, spread %.1f to +%.1f ps" $round $mean \
      [expr {[::tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[::tcl::mathfunc::max {*}$arrivals] - $mean}]]
  }

  lassign [port_arrivals $port_clock_pins] mean arrivals
  puts [format "port registers after: mean clock arrival %.1f ps, spread %.1f to +%.1f ps" $mean \
    [expr {[::tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[::tcl::mathfunc::max {*}$arrivals] - $mean}]]
} else {
  puts "port skew: left out"
}

report_worst_slack -max -digits 1

# setup: one flavor faster on every cell of each failing path, round by round
proc setup_swaps {} {
  global max_rounds setup_margin_ps hold_guard_ps skipped_hold slvt_cap
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $setup_margin_ps -sort_by_slack]
    if {[llength $paths] == 0} break
    set candidates [dict create]
    foreach path_end $paths {
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL"} continue
        dict set candidates [$inst getName] $inst
      }
    }
    set count 0
    dict for {name inst} $candidates {
      if {![swappable $inst] || [faster_master [[$inst getMaster] getName]] eq ""} continue
      if {[inst_hold_slack $inst] < $hold_guard_ps} {
        incr skipped_hold
        continue
      }
      incr count [swap_faster $inst]
    }
    set share [slvt_share]
    puts [format "setup round %d: %d failing paths, %d cells on them, %d swapped, worst %.1f ps, SLVT %.1f%%" \
      $round [llength $paths] [dict size $candidates] $count [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {100 * $share}]]
    if {$count == 0 || $share > $slvt_cap} break
  }
}

# hold: revert swaps on hold paths that now fail
proc revert_for_hold {} {
  global original
  for {set round 1} {$round <= 10} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    if {[llength $paths] == 0} break
    set count 0
    foreach path_end $paths {
      foreach pin [[$path_end path] pins] {
        set name [get_full_name [$pin instance]]
        if {![dict exists $original $name]} continue
        lassign [dict get $original $name] from inst
        replace_cell [sta_instance $inst] [lindex [get_lib_cells */$from] 0]
        dict unset original $name
        incr count
      }
    }
    puts "hold round $round: [llength $paths] failing paths, $count swaps reverted"
    if {$count == 0} break
  }
}

setup_swaps
revert_for_hold

# hold: one flavor slower on the data cells of paths still under the hold
# target (ECO_HOLD_TARGET_PS), where setup has room. The top's target is above
# zero because the sign-off command times its scan inputs in shift mode, a few
# ps below this session. The slice's second round uses it on feedthrough inputs
# whose hold cells leave a window of a few ps between setup and hold, so it
# also lowers the room and the guard of the setup swaps (ECO_SETUP_ROOM_PS,
# ECO_HOLD_GUARD_PS); the room is read again after every swap.
set hold_target_rounds [expr {[info exists ::env(ECO_HOLD_TARGET_PS)] ? 4 : 0}]
set hold_target_ps [expr {$hold_target_rounds > 0 ? $::env(ECO_HOLD_TARGET_PS) : 0}]
set setup_room_ps [expr {[info exists ::env(ECO_SETUP_ROOM_PS)] ? $::env(ECO_SETUP_ROOM_PS) : 60}]
proc slower_master {master_name} {
  if {![regexp {^(.+_ASAP7_75t_)(SL|L)$} $master_name -> stem flavor]} { return "" }
  set next [expr {$flavor eq "SL" ? "L" : "R"}]
  if {[[ord::get_db] findMaster $stem$next] eq "NULL"} { return "" }
  return $stem$next
}
# data cells and flops, but no clock-tree cell or clock gate: a launching flop
# can be the only cell on a scan path from a flop's output to the next scan input
proc hold_swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore] || [$inst isDoNotTouch]} { return 0 }
  set name [$inst getName]
  if {[string match clkbuf* $name] || [string match clk_* $name] || [string match clkload* $name] || [string match *u_cell* $name]} { return 0 }
  if {[string match ICG* [$master getName]] || [string match TAP* [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}
proc inst_setup_slack {inst} {
  set least 1e9
  foreach pin [get_pins -of_objects [sta_instance $inst]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $least} { set least $slack }
  }
  return $least
}
set slowed 0
for {set round 1} {$round <= $hold_target_rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $hold_target_ps -sort_by_slack]
  if {[llength $paths] == 0} break
  set candidates [dict create]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} continue
      dict set candidates [$inst getName] $inst
    }
  }
  set count 0
  dict for {name inst} $candidates {
    if {![hold_swappable $inst]} continue
    set to [slower_master [[$inst getMaster] getName]]
    if {$to eq "" || [inst_setup_slack $inst] < $setup_room_ps} continue
    replace_cell [sta_instance $inst] [lindex [get_lib_cells */$to] 0]
    incr count
  }
  incr slowed $count
  puts [format "hold target round %d: %d paths under %d ps, %d cells slowed, worst hold %.1f ps" \
    $round [llength $paths] $hold_target_ps $count [expr {1e12 * [sta::worst_slack_cmd min]}]]
  if {$count == 0} break
}

# Cells slowed for hold sit under the guard now, so a second pass of setup
# swaps takes the other cells of the paths that the slowing made fail.
if {$slowed > 0} {
  setup_swaps
  revert_for_hold
}

puts "cells swapped: [dict size $original] ($swaps swaps), skipped for hold: $skipped_hold, slowed for hold: $slowed"
report_state "after the ECO"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1
puts [format "SLVT share after: %.1f%%" [expr {100 * [slvt_share]}]]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
