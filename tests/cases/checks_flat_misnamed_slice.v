// A slice netlist whose module is not named acu_slice, so the top's eight instances stay unlinked
module acu_slice_old (clk);
  input clk;
endmodule
