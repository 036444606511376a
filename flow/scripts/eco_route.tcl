# ECO on a routed level: new buffers for slew and hold, then incremental routing

# Runs after the threshold-voltage swaps (eco_vt.tcl), on their database. Swaps
# move no wire, so the routed level's SPEF still holds for every net that this
# step leaves alone. Cells already placed are locked, so only the new and the
# resized cells move, and only their nets are routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base_dir [file join [file dirname $::env(RESULTS_DIR)] base]
read_db $::env(RESULTS_DIR)/6_1_fill.odb

# SPEF first, since the port budgets' reference register is picked on the
# parasitics when the SDC is read
read_spef -corner slow $base_dir/6_final.spef
read_spef -corner fast $base_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# in the SDC's units (ps)
set hold_margin_ps [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : 4}]
set max_buffer_percent 2

# Run as the second round of the slice's ECO, the repair keeps 10 ps of setup
# on every path that it delays and aims at the slew limit itself: with a 20%
# margin it buffered 71 pins where the extracted layout had 9 over the limit,
# and the rerouted nets took setup from 23 to 64 failing endpoints (thirteenth
# layout). The second round of swaps then recovers setup on the new wires.
set slew_margin_percent [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 20}]
set setup_margin_ps [expr {[info exists ::env(ECO_SETUP_MARGIN_PS)] ? $::env(ECO_SETUP_MARGIN_PS) : 0}]

# Hold cells are LVT and SLVT buffers, as after global routing. With the delay
# cells free, the repair found no fix on the twelfth slice layout, since each
# costs about 78 ps at SS.
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R HB*_ASAP7_75t_*}]

set block [ord::get_db_block]

proc report_state {title} {
  puts "== $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "setup endpoints failing: [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]"
  puts "hold endpoints failing: [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]"
  report_check_types -max_slew -max_capacitance -violators -digits 1
}

report_state "before the buffer ECO"

# fill cells out, and every master noted
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

repair_design -slew_margin $slew_margin_percent -verbose
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps -max_buffer_percent $max_buffer_percent -verbose

# Unchanged cells are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# Long-wire buffers can land over the SRAM row, so new cells may move further
# than the placer's default allows.
detailed_placement -max_displacement {40 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets of new and resized cells lose their wires and are routed again
set touched [dict create]
set new_cells 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name]} {
    if {[dict get $masters $name] eq [[$inst getMaster] getName]} continue
    incr resized
  } else {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "buffer ECO: $new_cells new cells, $resized resized, [dict size $touched] nets to route again"

global_route -end_incremental
check_placement -verbose

# A few changed nets route clean within a few rounds. Where the router is
# stuck, more rounds do not help (66 violations for 60 rounds on the
# fourteenth slice layout), so it stops at 20 and the nets in the violations
# are routed again from scratch below.
set drc_report $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1 -droute_end_iter 20]
# The router can stop at once on a pin that the new cells left without an
# access point (DRT-1231), on a net that this step did not touch. That net
# loses its wires too, and the router starts again.
proc find_inst_by_route_name {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $name]]
  }
  return $inst
}
for {set attempt 1} {1} {incr attempt} {
  file delete $drc_report
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt > 10 || ![regexp {Pin (\S+)/(\S+) does not have access point} $route_log -> inst_name pin_name]} {
    error "buffer ECO: detailed routing failed: $message"
  }
  set inst [find_inst_by_route_name $inst_name]
  if {$inst eq "NULL"} {
    error "buffer ECO: no instance $inst_name after DRT-1231"
  }
  set net [[$inst findITerm $pin_name] getNet]
  puts "buffer ECO: $inst_name/$pin_name has no access point, net [$net getName] routed again"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# nets in routing violations lose their wires and are routed again
proc violation_nets {report} {
  set nets {}
  if {![file exists $report]} { return $nets }
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      if {[lsearch -exact $nets $name] < 0} { lappend nets $name }
    }
  }
  close $file
  return $nets
}
for {set pass 1} {1} {incr pass} {
  set nets [violation_nets $drc_report]
  if {![llength $nets]} break
  if {$pass > 3} {
    error "buffer ECO: routing violations left on [llength $nets] nets after $pass passes"
  }
  puts "buffer ECO: [llength $nets] nets in routing violations routed again: [join $nets]"
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
    if {$net eq "NULL"} { error "buffer ECO: no net $name from the violation report" }
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  file delete $drc_report
  detailed_route {*}$route_args
}
if {![design_is_routed]} {
  error "buffer ECO: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# No timing readout here: global-route estimates for the rerouted nets read
# far from their extraction (thirteenth slice layout: setup +3.7 ps here,
# -24.5 ps extracted). The final report extracts the level again, and the
# readout times it.

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
