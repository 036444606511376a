// Verdict queue and the admission count of requests in the slice.
// A request is taken only while the queue can hold it together with every request
// ahead of it, so the pipeline never stalls however long vrd_ready stays low.
// The head register drives the verdict port and the rest is a ring of DEPTH-1 entries.
module acu_verdict_queue
  import acu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // admission
  input  logic                accept,
  input  logic                ready_now,
  output logic                room,
  output logic [3:0]          inflight_kept,

  // verdicts from the last pipeline stage
  input  logic                push,
  input  logic [VRD_BITS-1:0] push_data,

  // verdict port
  output logic                head_valid,
  output logic [VRD_BITS-1:0] head_data,
  input  logic                vrd_ready,
  output logic                handshake
);

  // seven stages from the slice input to the head, two more for the registered ready
  localparam int DEPTH = 9;
  localparam int RING = DEPTH - 1;

  logic [3:0]          inflight;
  logic [3:0]          inflight_taken;
  logic [3:0]          inflight_next;
  wire  [VRD_BITS-1:0] ring [RING];
  logic [2:0]          write_pointer;
  logic [2:0]          read_pointer;
  logic [3:0]          ring_count;
  logic                ring_empty;
  logic                head_free;
  logic                head_load;
  logic                bypass;
  logic                ring_push;
  logic                ring_pop;
  logic                head_gated_clk;

  // admission count
  assign handshake = head_valid & vrd_ready;
  assign inflight_kept = inflight - {3'd0, handshake};
  assign inflight_taken = inflight + 4'd1 - {3'd0, handshake};
  assign inflight_next = accept ? inflight_taken : inflight_kept;
  assign room = ({1'b0, inflight} + {4'd0, ready_now}) < 5'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      inflight <= inflight_next;
    end
  end

  // head and ring control
  assign ring_empty = ring_count == 4'd0;
  assign head_free = ~head_valid | vrd_ready;
  assign bypass = head_free & ring_empty;
  assign head_load = head_free & (push | ~ring_empty);
  assign ring_push = push & ~bypass;
  assign ring_pop = head_free & ~ring_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      ring_count <= '0;
    end else begin
      head_valid <= head_load | (head_valid & ~vrd_ready);
      write_pointer <= write_pointer + {2'd0, ring_push};
      read_pointer <= read_pointer + {2'd0, ring_pop};
      ring_count <= ring_count + {3'd0, ring_push} - {3'd0, ring_pop};
    end
  end

  // head register
  acu_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_gated_clk)
  );

  always_ff @(posedge head_gated_clk) begin
    head_data <= ring_empty ? push_data : ring[read_pointer];
  end

  // ring entries
  for (genvar k = 0; k < RING; k++) begin : g_ring
    logic                enable;
    logic                gated_clk;
    logic [VRD_BITS-1:0] word;

    assign enable = ring_push && (write_pointer == 3'(k));

    acu_clock_gate u_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= push_data;
    end

    assign ring[k] = word;
  end

endmodule
