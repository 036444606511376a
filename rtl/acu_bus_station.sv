// The bus station is the queue at the far end of a one-way bus. Entries are written in turn straight from the bus and
// read in turn through a one-hot pointer held in a register, so the head is one AND-OR level behind flops. The
// ready to the sender is registered and counts one more request that may already be on the bus, so a sender that
// waits for it never overflows the queue.
module acu_bus_station #(
  parameter int WIDTH = 100,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_next;
  logic [DEPTH-1:0]      write_q;
  logic [DEPTH-1:0]      read_q;
  logic                  pop;
  logic [WIDTH-1:0]      slot_value [DEPTH];

  assign pop = out_ready & out_valid;
  assign count_next = count_q + COUNT_BITS'(in_valid) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q <= '0;
      write_q <= DEPTH'(1);
      read_q <= DEPTH'(1);
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count_q <= count_next;
      if (in_valid) begin
        write_q <= {write_q[DEPTH-2:0], write_q[DEPTH-1]};
      end
      if (pop) begin
        read_q <= {read_q[DEPTH-2:0], read_q[DEPTH-1]};
      end
      out_valid <= count_next != '0;
      in_ready <= ({1'b0, count_next} + (COUNT_BITS + 1)'(in_ready)) < (COUNT_BITS + 1)'(DEPTH);
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] slot_q;

    acu_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid & write_q[i]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= in_data;
    end

    assign slot_value[i] = slot_q;
  end

  // head
  always_comb begin
    out_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      out_data = out_data | (slot_value[i] & {WIDTH{read_q[i]}});
    end
  end

endmodule
