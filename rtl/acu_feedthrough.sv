// Data-path buses crossing the slice, one register stage each
module acu_feedthrough
  import acu_pkg::*;
(
  input  logic                clk,
  input  logic [BUS_BITS-1:0] wr_in,
  output logic [BUS_BITS-1:0] wr_out,
  input  logic [BUS_BITS-1:0] rd_in,
  output logic [BUS_BITS-1:0] rd_out
);

  always_ff @(posedge clk) begin
    wr_out <= wr_in;
    rd_out <= rd_in;
  end

endmodule
