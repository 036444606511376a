`timescale 1ns/1ps

// Both resets from time zero: main for 10 clk cycles, management for 5 mgmt_clk cycles
module acu_xcheck_resets (
  input logic clk,
  input logic mgmt_clk,
  output logic rst_n,
  output logic mgmt_rst_n
);

  initial begin
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    fork
      begin
        repeat (10) @(posedge clk);
        #0.3 rst_n = 1'b1;
      end
      begin
        repeat (5) @(posedge mgmt_clk);
        #1.1 mgmt_rst_n = 1'b1;
      end
    join
  end

endmodule
