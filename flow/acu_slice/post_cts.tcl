# After the clock tree: constraints again, then timing repair

# Hold repair may use the kit's delay cells, which the flow's dont-use list bars
# together with every other xp cell. The scan paths between registers of
# different clock branches took 1,994 of them in the first run.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Hold cells in LVT and SLVT only. The feedthrough inputs need their hold delay
# at FF and pay for it at SS, and a cell's SS delay is 1.98 times its FF delay
# in RVT against 1.78 in LVT (HB4xp67), so RVT hold cells take the most setup.
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R HB*_ASAP7_75t_R}]

# leaf buffers that legalization drew away from their registers
source $::env(SLICE_FLOW_DIR)/clock_leaf.tcl
move_clock_leaf_buffers $clock_leaf_max_um
detailed_placement

source $::env(SLICE_SCRIPTS)/scan_order.tcl

estimate_parasitics -placement

# Port budgets count from the tree's mean arrival, so the SDC is read again once
# the tree is final and has parasitics. Read before the clock buffers had moved
# and before new clock nets had parasitics, it took a reference register that
# stood about 21 ps after the mean at SS and 11 ps at FF by global route (eighth
# layout), so hold was repaired against the wrong edge.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)

# As after the floorplan, scan_en and test_mode stay free in the flow, so that
# hold repair also covers the shift paths.
unset_case_analysis [get_ports {scan_en test_mode}]

repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
