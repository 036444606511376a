// Slice input stage (edge 4) and the block match against the window (edge 5).
// A request from the top takes the slot when it is valid, otherwise the oldest waiting
// update or entry read does. An operation, block write or tag write that has waited too
// long gets a free slot by holding req_ready low for one cycle, one cycle ahead.
// Each operation takes the set of entries already in the pipeline order as its older set.
module acu_req_stage
  import acu_pkg::*;
#(
  parameter  int WINDOW_DEPTH = 8,
  localparam int ENTRY_ID_BITS = $clog2(WINDOW_DEPTH)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          init_ready,
  input  logic                          room,

  // request port
  input  logic                          req_valid,
  input  logic [SREQ_BITS-1:0]          req_data,
  output logic                          ready_q,
  output logic                          accept,

  // waiting operations
  input  logic                          update_waiting,
  input  logic [ENTRY_ID_BITS-1:0]      update_entry,
  input  logic [9:0]                    update_index,
  input  logic                          update_tag_op,
  input  logic                          read_waiting,
  input  logic [9:0]                    read_index,
  output logic                          update_enter,
  output logic                          read_enter,

  // writes that have waited too long
  input  logic                          block_write_force,
  input  logic                          tag_write_force,

  // window
  input  logic [WINDOW_DEPTH-1:0]       entered,
  input  logic [WINDOW_DEPTH-1:0]       free_select,
  input  logic [WINDOW_DEPTH-1:0]       block_forward,
  input  logic [10*WINDOW_DEPTH-1:0]    entry_index,
  input  logic [WINDOW_DEPTH*WINDOW_DEPTH-1:0] younger,

  // stage 4
  output logic                          request_s4,
  output logic                          update_s4,
  output logic                          read_s4,
  output logic                          tag_op_s4,
  output logic [ENTRY_ID_BITS-1:0]      entry_s4,
  output logic [9:0]                    index_s4,
  output logic [WINDOW_DEPTH-1:0]       older_s4,
  output logic [SREQ_BITS-1:0]          data_s4,
  output logic                          reads_bank_s4,

  // registered block match, stage 5
  output logic [WINDOW_DEPTH-1:0]       match_s5
);

  localparam int FORCE_WAIT = 16;

  // a forced bubble reaches the block banks two cycles and the tag SRAM five cycles after the drop
  localparam logic [2:0] BLOCK_HOLD = 3'd2;
  localparam logic [2:0] TAG_HOLD = 3'd5;

  logic       operation_waiting;
  logic [4:0] wait_count;
  logic       operation_force;
  logic       operation_hold;
  logic [2:0] block_hold;
  logic [2:0] tag_hold;
  logic       want_block;
  logic       want_tag;
  logic       want_operation;
  logic       drop;
  logic       reserved_q;
  logic       idle_read;
  logic       idle_update;
  logic [9:0] idle_index;
  logic       idle_reads_bank;
  logic       data_gated_clk;

  // waiting operation
  assign operation_waiting = update_waiting | read_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n || !operation_waiting || update_enter || read_enter) begin
      wait_count <= '0;
    end else if (!operation_force) begin
      wait_count <= wait_count + 5'd1;
    end
  end

  // with the update input register and the registered ready, the operation then enters
  // 16 edges after the edge that took it at the slice's pins
  assign operation_force = operation_waiting && (wait_count >= 5'(FORCE_WAIT - 3));

  // forced slots, one purpose a cycle
  assign want_block = block_write_force & (block_hold == 3'd0);
  assign want_tag = tag_write_force & (tag_hold == 3'd0);
  assign want_operation = operation_force & ~operation_hold;
  assign drop = want_block | want_tag | want_operation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      reserved_q <= 1'b0;
      operation_hold <= 1'b0;
      block_hold <= '0;
      tag_hold <= '0;
    end else begin
      ready_q <= init_ready & room & ~drop;
      reserved_q <= want_block | want_tag;
      operation_hold <= want_operation & ~want_block & ~want_tag;
      if (want_block) begin
        block_hold <= BLOCK_HOLD;
      end else if (block_hold != 3'd0) begin
        block_hold <= block_hold - 3'd1;
      end
      if (want_tag && !want_block) begin
        tag_hold <= TAG_HOLD;
      end else if (tag_hold != 3'd0) begin
        tag_hold <= tag_hold - 3'd1;
      end
    end
  end

  // slot of this cycle
  // req_valid arrives late in the cycle, so each register that it steers gets both of its
  // next values from the other inputs, and accept picks one of them last.
  assign accept = req_valid & ready_q;
  assign idle_read = ~reserved_q & read_waiting;
  assign idle_update = ~reserved_q & update_waiting & ~read_waiting;
  assign idle_index = idle_update ? update_index : read_index;
  assign idle_reads_bank = (idle_update & ~update_tag_op) | idle_read;
  assign read_enter = idle_read & ~accept;
  assign update_enter = idle_update & ~accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_s4 <= 1'b0;
      update_s4 <= 1'b0;
      read_s4 <= 1'b0;
      reads_bank_s4 <= 1'b0;
    end else begin
      request_s4 <= accept;
      update_s4 <= update_enter;
      read_s4 <= read_enter;
      reads_bank_s4 <= accept ? ~req_data[SREQ_REJECT] : idle_reads_bank;
    end
  end

  always_ff @(posedge clk) begin
    tag_op_s4 <= update_tag_op;
    entry_s4 <= update_entry;
    older_s4 <= entered & ~free_select;
    index_s4 <= accept ? req_data[REQ_DPA_LSB+DPA_INDEX_LSB+:10] : idle_index;
  end

  acu_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (data_gated_clk)
  );

  always_ff @(posedge data_gated_clk) begin
    data_s4 <= req_data;
  end

  // block match, the youngest hit of the older set wins
  logic [WINDOW_DEPTH-1:0] hit;
  logic [WINDOW_DEPTH-1:0] match;

  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_match
    assign hit[i] = reads_bank_s4 && older_s4[i] && block_forward[i] && (entry_index[10*i+:10] == index_s4);
    assign match[i] = hit[i] && ((hit & younger[i*WINDOW_DEPTH+:WINDOW_DEPTH]) == '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_s5 <= '0;
    end else begin
      match_s5 <= match & ~free_select;
    end
  end

endmodule
