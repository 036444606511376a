// Per-host violation counters, 32-bit saturating, with one shared incrementer.
// The counter of the request in stage 9 is read while its verdict is decided, so the
// increment has a cycle of its own. A violation of the same host in the cycle before
// has not been written back yet, so its result is taken instead.
module acu_violation_counters
  import acu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        count_valid,
  input  logic [3:0]  count_host,
  input  logic [3:0]  read_host,
  output logic [31:0] read_value
);

  wire  [31:0] counter [NUM_HOSTS];
  logic        pending;
  logic [3:0]  pending_host;
  logic [31:0] current;
  logic [31:0] next_value;

  // read ahead of the verdict
  always_ff @(posedge clk) begin
    if (pending && (pending_host == count_host)) begin
      current <= next_value;
    end else begin
      current <= counter[count_host];
    end
    pending_host <= count_host;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= count_valid;
    end
  end

  // saturating increment, each carry as its own AND tree
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      next_value[b] = current[b] ^ (&(current | ~((32'd1 << b) - 32'd1)));
    end
    if (&current) begin
      next_value = current;
    end
  end

  // write back
  for (genvar h = 0; h < NUM_HOSTS; h++) begin : g_counter
    logic        enable;
    logic        gated_clk;
    logic [31:0] value;

    assign enable = ~rst_n | (pending & (pending_host == 4'(h)));

    acu_clock_gate u_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= next_value;
      end
    end

    assign counter[h] = value;
  end

  assign read_value = counter[read_host];

endmodule
