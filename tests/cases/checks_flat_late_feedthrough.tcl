# Slice 3's write-bus inputs arrive a whole cycle after the clock, too late for its feedthrough registers
set_input_delay -clock clk -max 1000 [get_ports {dp3_wr_in[*]}]
