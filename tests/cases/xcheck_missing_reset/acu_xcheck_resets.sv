`timescale 1ns/1ps

// Bad input for the four-state check: the main reset is never applied
module acu_xcheck_resets (
  input logic clk,
  input logic mgmt_clk,
  output logic rst_n,
  output logic mgmt_rst_n
);

  initial begin
    rst_n = 1'b1;
    mgmt_rst_n = 1'b0;
    repeat (5) @(posedge mgmt_clk);
    #1.1 mgmt_rst_n = 1'b1;
  end

endmodule
