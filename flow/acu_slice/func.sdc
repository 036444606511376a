# acu_slice, functional mode (ps, fF)

# clk
set clk_period 1000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift and the reset bypass are off in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port drive and load
# The slice's timing views are written with an ideal clock pin (SLICE_VIEWS), since the timing model would count
# the clock's driving cell into every arc and the top drives the pin with its own tree.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::env(SLICE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port budgets against the mean clock arrival
# Each delay is the top's share of the cycle, read off flat timing of the
# assembled design (worst of the eight slices, SS for the maximum, FF for the
# minimum) as Slice port budgets, Derivation, gives them. The same absolute
# delays hold in both modes.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# request from the slice stations through the top's 4:1 arbiter
set_input_delay {*}$outside -max 650 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -min -20 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -max 750 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# verdict straight to the top's memory-controller ports
set_input_delay {*}$outside -max 520 [get_ports vrd_ready]
set_input_delay {*}$outside -min -45 [get_ports vrd_ready]
set_output_delay {*}$outside -max 490 [get_ports {vrd_valid vrd_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {vrd_valid vrd_data[*]}]

# update broadcast and response, registers in the strip above
set_input_delay {*}$outside -max 260 [get_ports {upd_valid upd_data[*] rsp_ready}]
set_input_delay {*}$outside -min -85 [get_ports {upd_valid upd_data[*] rsp_ready}]
set_output_delay {*}$outside -max 260 [get_ports {upd_credit rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -min -20 [get_ports {upd_credit rsp_valid rsp_data[*]}]

# data-path feedthrough
set_input_delay {*}$outside -max 650 [get_ports {dp_wr_in[*]}]
set_input_delay {*}$outside -min -35 [get_ports {dp_wr_in[*]}]
set_output_delay {*}$outside -max 590 [get_ports {dp_wr_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dp_wr_out[*]}]
set_input_delay {*}$outside -max 620 [get_ports {dp_rd_in[*]}]
set_input_delay {*}$outside -min -45 [get_ports {dp_rd_in[*]}]
set_output_delay {*}$outside -max 610 [get_ports {dp_rd_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dp_rd_out[*]}]

# scan chains
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# reset
# rst_n is asserted asynchronously and released through acu_reset_sync, so it
# has no input delay. Its path is bounded to one clock period instead.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The release is retimed by the synchronizer, so there is no hold relation to the pin.
set_false_path -hold -from [get_ports rst_n]
