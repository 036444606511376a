// The port station is a two-entry skid beside the host port that puts one request a cycle on the port's bus. A request
// goes out only when the station at its slice has room, as that station's registered ready shows, so the bus is
// a one-way hop from register to register. A request that cannot go at once waits in the skid, in order, which
// also covers the cycle that the host port's registered ready needs to fall.
module acu_port_station
  import acu_pkg::*;
#(
  parameter int WIDTH = SREQ_BITS,
  parameter int DESTS = NUM_SLICES
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic [DESTS-1:0] in_dest,
  output logic             in_taken,
  output logic             full_next,

  input  logic [DESTS-1:0] dest_ready,
  output logic [DESTS-1:0] bus_valid,
  output logic [WIDTH-1:0] bus_data
);

  localparam int SLOT_BITS = WIDTH + DESTS;

  logic [1:0]           count_q;
  logic [1:0]           count_next;
  logic                 write_q;
  logic                 read_q;
  logic [SLOT_BITS-1:0] incoming;
  logic [SLOT_BITS-1:0] slot_value [2];
  logic [2:0]           head_select;
  logic [SLOT_BITS-1:0] head;
  logic                 head_valid;
  logic [DESTS-1:0]     head_dest;
  logic [DESTS-1:0]     send;
  logic                 sent;
  logic                 push;
  logic                 pop;
  logic                 bus_clk;

  assign incoming = {in_dest, in_data};
  assign head_valid = (count_q != 2'd0) | in_valid;
  assign head_dest = head[WIDTH +: DESTS];

  // the oldest request, from the skid or straight from the host port
  assign head_select[0] = count_q == 2'd0;
  assign head_select[1] = (count_q != 2'd0) & !read_q;
  assign head_select[2] = (count_q != 2'd0) & read_q;
  assign head = (incoming & {SLOT_BITS{head_select[0]}})
              | (slot_value[0] & {SLOT_BITS{head_select[1]}})
              | (slot_value[1] & {SLOT_BITS{head_select[2]}});

  // send decision
  assign send = head_dest & dest_ready & {DESTS{head_valid}};
  assign sent = |send;

  assign in_taken = in_valid & ((count_q != 2'd2) | sent);
  assign push = in_taken & !((count_q == 2'd0) & sent);
  assign pop = sent & (count_q != 2'd0);
  assign count_next = count_q + 2'(push) - 2'(pop);
  assign full_next = count_next == 2'd2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q <= 2'd0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      count_q <= count_next;
      write_q <= write_q ^ push;
      read_q <= read_q ^ pop;
    end
  end

  // skid entries
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic                 slot_clk;
    logic [SLOT_BITS-1:0] slot_q;

    acu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_q == 1'(i))),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= incoming;
    end

    assign slot_value[i] = slot_q;
  end

  // bus register
  acu_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (test_enable),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_data <= head[WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= send;
    end
  end

endmodule
