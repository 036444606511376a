// Main side of the command handshake. A command is taken when the synchronized request toggle moves while the
// main domain is ready, and its result goes back as held data with a done toggle. While the management domain is
// in reset, the running command stops sending updates, and its result is dropped once every update it sent has
// been acknowledged. Main ready stays low until then.
module acu_cmd_port
  import acu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_enable,

  input  logic                  request_toggle,
  input  logic                  mgmt_reset_n,
  input  logic [NUM_SLICES-1:0] slice_cleared,
  output logic                  slices_ready,
  output logic                  main_ready,

  output logic                  start,
  output logic                  stop,
  input  logic                  busy,
  input  logic                  done,
  input  logic [2:0]            done_code,
  input  logic [31:0]           done_value,

  output logic                  done_toggle,
  output logic [2:0]            result_code,
  output logic [31:0]           result_value
);

  logic request_sync;
  logic request_q;
  logic seen_q;
  logic mgmt_up;
  logic discard_q;
  logic keep;
  logic result_clk;

  acu_sync u_request_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  acu_sync u_mgmt_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (mgmt_reset_n),
    .q     (mgmt_up)
  );

  // The toggle passes one register more than the management reset, so a toggle cleared by that reset is never
  // seen before the reset itself. A toggle that moves while the main side cannot take it is dropped, and the
  // management side aborts that command when it sees main ready low.
  assign start = main_ready & mgmt_up & (request_q != seen_q);
  assign stop = discard_q | !mgmt_up;
  assign keep = done & !stop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_q <= 1'b0;
      seen_q <= 1'b0;
      slices_ready <= 1'b0;
      discard_q <= 1'b0;
      main_ready <= 1'b0;
      done_toggle <= 1'b0;
    end else begin
      request_q <= request_sync;
      seen_q <= request_q;
      slices_ready <= &slice_cleared;
      discard_q <= busy & !done & (discard_q | !mgmt_up);
      main_ready <= slices_ready & mgmt_up & !discard_q;
      if (keep) begin
        done_toggle <= !done_toggle;
      end
    end
  end

  // result held for the management side
  acu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (keep),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_code <= done_code;
    result_value <= done_value;
  end

endmodule
