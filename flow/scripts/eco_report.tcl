# ECO readout: one corner and one mode a session

# With both corners in one session the port budgets count from one reference
# register for both, and generated clocks mix their latencies. The sign-off
# command times one corner a session, so this readout does too.

set corner $::env(ECO_REPORT_CORNER)
switch $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
  default { error "unknown corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(ECO_REPORT_SDC)
set_propagated_clock [all_clocks]

set mode [file rootname [file tail $::env(ECO_REPORT_SDC)]]
set line "$mode $corner:"
foreach delay {max min} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    lappend slacks [get_property $path_end slack]
  }
  set worst [sta::worst_slack_cmd $delay]
  set total [expr {[llength $slacks] ? [::tcl::mathop::+ {*}$slacks] : 0}]
  append line [format " %s worst %.1f ps, TNS %.1f ps, %d endpoints failing;" \
    [expr {$delay eq "max" ? "setup" : "hold"}] [expr {1e12 * $worst}] $total [llength $slacks]]
}
set slew_pins [sta::max_slew_violation_count]
append line " slew violators $slew_pins"
puts $line

set file [open $::env(REPORTS_DIR)/eco_readout_${mode}_${corner}.txt w]
puts $file $line
close $file
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
