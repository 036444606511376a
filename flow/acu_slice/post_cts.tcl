# After the clock tree: constraints again, then timing repair

# Port budgets count from the built tree's mean arrival, so the SDC is read
# again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)

# As after the floorplan, scan_en and test_mode stay free in the flow, so that
# hold repair also covers the shift paths.
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
