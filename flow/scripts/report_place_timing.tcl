# Placed timing of a block at each corner, with its worst paths
#
# Environment: SLICE_ODB, SLICE_VARS (the run's ORFS vars.tcl), SLICE_SDC (the
# mode's SDC) and SLICE_PATHS (number of worst paths to list, default 20).

foreach name {SLICE_ODB SLICE_VARS SLICE_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL: $name is not set or not readable"
    exit 2
  }
}
source $::env(SLICE_VARS)
read_db $::env(SLICE_ODB)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_sdc $::env(SLICE_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set paths [expr {[info exists ::env(SLICE_PATHS)] ? $::env(SLICE_PATHS) : 20}]
puts "sdc [file tail $::env(SLICE_SDC)], ideal clocks, placement parasitics"
foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack -max -corner $corner]
  set total [sta::total_negative_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $setup $total $hold]
}

puts "\nworst setup endpoints at [lindex $::env(CORNERS) 0]"
report_checks -scenes [lindex $::env(CORNERS) 0] -path_delay max -group_path_count $paths -endpoint_path_count 1 -format end
puts "\nworst setup path at [lindex $::env(CORNERS) 0]"
report_checks -scenes [lindex $::env(CORNERS) 0] -path_delay max -fields {slew cap fanout} -digits 1
puts "\nworst hold path at [lindex $::env(CORNERS) end]"
report_checks -scenes [lindex $::env(CORNERS) end] -path_delay min -digits 1
