// Registers beside a slice for its update, credit and response wires
module acu_slice_link
  import acu_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                test_enable,

  input  logic                bus_upd_valid,
  input  logic [UPD_BITS-1:0] bus_upd_data,
  output logic                upd_valid,
  output logic [UPD_BITS-1:0] upd_data,

  input  logic                upd_credit,
  output logic                credit,

  input  logic                rsp_valid,
  output logic                rsp_ready,
  input  logic [RSP_BITS-1:0] rsp_data,
  output logic                out_valid,
  output logic [RSP_BITS-1:0] out_data,

  input  logic                req_ready,
  output logic                cleared
);

  logic take;
  logic upd_clk;
  logic rsp_clk;

  // every response is taken as it comes once the top is out of reset
  assign take = rsp_valid & rsp_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      upd_valid <= 1'b0;
      credit <= 1'b0;
      rsp_ready <= 1'b0;
      out_valid <= 1'b0;
      cleared <= 1'b0;
    end else begin
      upd_valid <= bus_upd_valid;
      credit <= upd_credit;
      rsp_ready <= 1'b1;
      out_valid <= take;
      cleared <= cleared | req_ready;
    end
  end

  acu_clock_gate u_upd_gate (
    .clk         (clk),
    .enable      (bus_upd_valid),
    .test_enable (test_enable),
    .gated_clk   (upd_clk)
  );

  always_ff @(posedge upd_clk) begin
    upd_data <= bus_upd_data;
  end

  acu_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    out_data <= rsp_data;
  end

endmodule
