# After global routing: constraints again, then repair

# The flow's own repair after global routing is skipped (SKIP_INCREMENTAL_REPAIR)
# and runs here instead, once the SDC has been read on global-route parasitics,
# so that the budgets' reference register is picked as the sign-off command
# picks it, on the parasitics nearest the routed ones.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
puts "port reference after global routing: [array names ::clock_arrival::chosen]"

# Hold repair here uses LVT and SLVT buffers and no delay cells. The repair
# takes one hold cell for every fix, and a delay cell (about 31 ps at FF, 78 ps
# at SS) costs more setup at SS than most write-bus inputs have left once the
# tree's hold cells are in, so with delay cells free the repair stopped after a
# few hundred fixes (thirteenth layout).
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R HB*_ASAP7_75t_*}]

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
