# Cell count of the synthesized top against the plan's 22,000
source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set planned 22000
set counts [dict create slices 0 registers 0 buffers 0 ties 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "acu_slice"} {
    dict incr counts slices
  } elseif {[string match TIE* $name]} {
    dict incr counts ties
  } elseif {[string match BUF* $name] || [string match HB* $name]} {
    dict incr counts buffers
  } elseif {[$master isSequential]} {
    dict incr counts registers
  } else {
    dict incr counts other
  }
}
set logic [expr {[dict get $counts registers] + [dict get $counts other]}]
set own [expr {$logic + [dict get $counts buffers] + [dict get $counts ties]}]

set report [open $::env(REPORTS_DIR)/top_synth_cells.rpt w]
foreach line [list \
    "slices        [dict get $counts slices]" \
    "registers     [dict get $counts registers]" \
    "other logic   [dict get $counts other]" \
    "buffers       [dict get $counts buffers]" \
    "ties          [dict get $counts ties]" \
    "own cells     $own" \
    [format "logic cells   %d, %.0f%% of the planned %d" $logic [expr {100.0 * $logic / $planned}] $planned]] {
  puts $line
  puts $report $line
}
close $report
