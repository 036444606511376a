# The clock held low at slice 5's clock pin, so none of the slice's registers is clocked
set_case_analysis 0 [get_pins {g_slice\[5\].u_slice/clk}]
