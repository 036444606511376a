// Host port with its input register, channel decode and range and host mask checks
module acu_host_port
  import acu_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reset_n,
  input  logic                  test_mode,
  input  logic                  test_enable,
  input  logic                  slices_ready,

  input  logic                  host_valid,
  output logic                  host_ready,
  input  logic [REQ_BITS-1:0]   host_data,

  output logic                  out_valid,
  output logic [SREQ_BITS-1:0]  out_data,
  output logic [NUM_SLICES-1:0] out_dest,
  input  logic                  out_taken,
  input  logic                  station_full,

  input  logic                  mask_write,
  input  logic [NUM_HOSTS-1:0]  mask_data,
  output logic [31:0]           reject_count
);

  localparam logic [NUM_HOSTS-1:0] MASK_RESET = NUM_HOSTS'(32'h000F << (4 * PORT));
  localparam int RANGE_BITS = DPA_BITS - DPA_RANGE_LSB;

  logic                 ready_q;
  logic                 take;
  logic                 valid_next;
  logic [NUM_HOSTS-1:0] mask_q;
  logic [REQ_BITS-1:0]  data_q;
  logic [3:0]           host_id;
  logic [RANGE_BITS-1:0]  range_bits;
  logic [2:0]           channel;
  logic                 mask_reject;
  logic                 range_reject;
  logic [2:0]           cause;
  logic                 input_clk;
  logic                 reject_pulse_q;
  logic                 count_load;
  logic                 count_clk;
  logic                 ready_reset_n;

  assign take = host_valid & ready_q;

  // input register
  // The request is registered as it arrives and checked in the next cycle, so that the register sits at the
  // port's pins and the 450 ps input budget covers only the wire to it.
  acu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    data_q <= host_data;
  end

  // decode
  assign host_id = data_q[REQ_HOST_LSB +: 4];
  assign channel = data_q[REQ_DPA_LSB + DPA_CHANNEL_LSB +: 3];
  assign range_bits = data_q[REQ_DPA_LSB + DPA_RANGE_LSB +: RANGE_BITS];
  assign mask_reject = !mask_q[host_id];
  assign range_reject = |range_bits;
  assign cause = mask_reject ? CAUSE_HOST_MASK : (range_reject ? CAUSE_RANGE : CAUSE_ALLOWED);

  assign out_data = {cause, mask_reject | range_reject, data_q};
  assign out_dest = NUM_SLICES'(1) << channel;

  assign valid_next = take | (out_valid & !out_taken);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      out_valid <= valid_next;
      ready_q <= slices_ready & !(valid_next & station_full);
    end
  end

  // Ready also falls with a reset synchronizer's asynchronous assertion, so that no request is taken at the
  // first edge of a main reset. The port has a synchronizer of its own for this, because the main one stands
  // at the west end of the row, up to 700 um from the port's pins.
  acu_reset_sync u_ready_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ready_reset_n)
  );

  assign host_ready = ready_q & ready_reset_n;

  // host mask
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mask_q <= MASK_RESET;
    end else if (mask_write) begin
      mask_q <= mask_data;
    end
  end

  // host mask reject counter
  // The count is taken from the cause that the port station takes, because the cause follows the live mask while
  // the request waits here and a SET_HOST_MASK can land in that wait.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reject_pulse_q <= 1'b0;
    end else begin
      reject_pulse_q <= out_valid & out_taken & mask_reject;
    end
  end

  assign count_load = !reset_n | (reject_pulse_q & !(&reject_count));

  acu_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!reset_n) begin
      reject_count <= '0;
    end else begin
      reject_count <= reject_count + 32'd1;
    end
  end

endmodule
