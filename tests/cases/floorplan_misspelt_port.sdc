# Bad input for check_place: a budget on a port that does not exist
set_input_delay -clock clk -max 600 [get_ports req_vaild]
