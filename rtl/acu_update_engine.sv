// Update engine: the new block value in the cycle after edge 7, the new tag word in the
// cycle after edge 9, the entry and counter reads, and the response port. An update that
// finds an uncorrectable block entry or a tag parity error writes the entry as no access
// and flags an error. Acknowledges that arrive while a response waits go into the next one.
module acu_update_engine
  import acu_pkg::*;
#(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      upd_valid,
  input  logic [2:0]                upd_op,
  input  logic [9:0]                upd_index,

  // entry read, after every update that arrived before it
  input  logic [WINDOW_DEPTH-1:0]   waiting,
  output logic                      read_waiting,
  output logic [9:0]                read_index,
  input  logic                      read_enter,

  // counter read
  input  logic [31:0]               counter_value,

  // block update and entry read, stage 7
  input  logic                      read_s7,
  input  logic [ENTRY_BITS-1:0]     base_value,
  input  logic [1:0]                base_status,
  input  logic [2:0]                op,
  input  logic [3:0]                host,
  input  logic [1:0]                rights,
  input  logic                      shared,
  input  logic [7:0]                add_tag,
  input  logic                      same_bits,
  output logic [ENTRY_BITS-1:0]     new_value,
  output logic [1:0]                new_status,
  output logic                      new_error,

  // tag update, stage 9
  input  logic [TAG_ENTRY_BITS-1:0] tag_entry,
  input  logic                      tag_parity_error,
  input  logic [2:0]                tag_op,
  input  logic [3:0]                tag_host,
  input  logic [1:0]                mode,
  input  logic [5:0]                flip_bit,
  output logic [TAG_ENTRY_BITS-1:0] tag_new_word,
  output logic                      tag_new_parity_error,
  output logic                      tag_new_error,
  output logic                      tag_new_drain,

  // acknowledges
  input  logic                      free_valid,
  input  logic                      free_error,
  output logic                      ack_room,

  // response port
  output logic                      rsp_valid,
  input  logic                      rsp_ready,
  output logic [RSP_BITS-1:0]       rsp_data
);

  // block update
  logic [15:0]           host_bit;
  logic [15:0]           read_bitmap;
  logic [15:0]           write_bitmap;
  logic [7:0]            tag;
  logic [1:0]            state;
  logic [ENTRY_GEN_BITS-1:0] generation;

  assign host_bit = 16'd1 << host;

  always_comb begin
    read_bitmap = base_value[ENTRY_READ_LSB+:16];
    write_bitmap = base_value[ENTRY_WRITE_LSB+:16];
    tag = base_value[ENTRY_TAG_LSB+:8];
    state = base_value[ENTRY_STATE_LSB+:2];
    generation = base_value[ENTRY_GEN_LSB+:ENTRY_GEN_BITS] + ENTRY_GEN_BITS'(1);
    new_status = 2'd0;

    if (op == UPD_BLOCK_ADD) begin
      read_bitmap = read_bitmap | (host_bit & {16{rights[0]}});
      write_bitmap = write_bitmap | (host_bit & {16{rights[1]}});
      if (shared) begin
        state = STATE_SHARED;
        tag = add_tag;
      end else if ((state == STATE_NONE) || (state == 2'd3)) begin
        state = STATE_PRIVATE;
      end
    end else begin
      read_bitmap = read_bitmap & ~(host_bit & {16{rights[0]}});
      write_bitmap = write_bitmap & ~(host_bit & {16{rights[1]}});
      if ((read_bitmap | write_bitmap) == 16'd0) begin
        state = STATE_NONE;
        tag = 8'd0;
      end
    end

    new_value = {generation, state, tag, write_bitmap, read_bitmap};

    // an injection keeps the entry and records the code status that its write will leave
    if (op == UPD_BLOCK_FLIP1) begin
      new_value = base_value;
      new_status = 2'd1;
    end else if (op == UPD_BLOCK_FLIP2) begin
      new_value = base_value;
      new_status = same_bits ? 2'd0 : 2'd2;
    end

    new_error = base_status == 2'd2;
    if (new_error) begin
      new_value = '0;
      new_status = 2'd0;
    end
  end

  // tag update; parity follows from the old word's, which was correct
  logic [1:0]                old_bits;
  logic [1:0]                old_mode;
  logic [TAG_ENTRY_BITS-1:0] mode_word;
  assign old_bits = tag_entry[2*tag_host+:2];
  assign old_mode = tag_entry[TAG_VALID] ? old_bits : MODE_NONE;

  always_comb begin
    mode_word = tag_entry;
    // A loop of constant slices, because the sign-off flow's Yosys read a variable part-select write here
    // differently from the simulators and wrote tag words with bad parity.
    for (int host = 0; host < NUM_HOSTS; host++) begin
      if (tag_host == 4'(host)) begin
        mode_word[2*host+:2] = mode;
      end
    end
    mode_word[TAG_VALID] = 1'b1;
    mode_word[TAG_PARITY] = tag_entry[TAG_PARITY] ^ (^old_bits) ^ (^mode) ^ tag_entry[TAG_VALID] ^ 1'b1;
  end

  always_comb begin
    tag_new_error = tag_parity_error;
    if (tag_parity_error) begin
      tag_new_word = '0;
      tag_new_parity_error = 1'b0;
      tag_new_drain = 1'b1;
    end else if (tag_op == UPD_TAG_MODE) begin
      tag_new_word = mode_word;
      tag_new_parity_error = 1'b0;
      tag_new_drain = mode < old_mode;
    end else begin
      tag_new_word = tag_entry ^ (TAG_ENTRY_BITS'(1) << flip_bit);
      tag_new_parity_error = flip_bit < 6'(TAG_ENTRY_BITS);
      tag_new_drain = 1'b0;
    end
  end

  // entry read, ordered behind the updates that arrived before it
  logic                    read_pending;
  logic [WINDOW_DEPTH-1:0] read_ahead;
  logic                    read_arrives;
  logic                    counter_arrives;

  assign read_arrives = upd_valid && (upd_op == UPD_ENTRY_READ);
  assign counter_arrives = upd_valid && (upd_op == UPD_COUNTER_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_arrives | (read_pending & ~read_enter);
    end
  end

  always_ff @(posedge clk) begin
    if (read_arrives) begin
      read_index <= upd_index;
      read_ahead <= waiting;
    end else begin
      read_ahead <= read_ahead & waiting;
    end
  end

  assign read_waiting = read_pending && ((read_ahead & waiting) == '0);

  // read result
  logic        result_pending;
  logic [31:0] result;
  logic        result_gated_clk;
  logic [31:0] summary;

  assign summary = {6'd0, base_status, base_value[ENTRY_STATE_LSB+:2], base_value[ENTRY_TAG_LSB+:8],
                    base_value[ENTRY_GEN_LSB+:ENTRY_GEN_BITS]};

  acu_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (counter_arrives | read_s7),
    .test_enable(scan_en),
    .gated_clk  (result_gated_clk)
  );

  // only one read is outstanding, so the result holds until its response is taken
  always_ff @(posedge result_gated_clk) begin
    result <= counter_arrives ? counter_value : summary;
  end

  // response port
  logic       load;
  logic [5:0] ack_total;
  logic [4:0] ack_count;
  logic       ack_error;
  logic [4:0] out_acks;
  logic       out_error;
  logic       out_result;

  assign load = ~rsp_valid | rsp_ready;
  assign ack_total = {1'b0, ack_count} + {5'd0, free_valid};
  assign ack_room = ack_count != 5'd31;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
      ack_count <= '0;
      ack_error <= 1'b0;
      rsp_valid <= 1'b0;
      out_acks <= '0;
      out_error <= 1'b0;
      out_result <= 1'b0;
    end else if (load) begin
      result_pending <= counter_arrives | read_s7;
      ack_count <= '0;
      ack_error <= 1'b0;
      rsp_valid <= (ack_total != 6'd0) | result_pending;
      out_acks <= ack_total[4:0];
      out_error <= ack_error | (free_valid & free_error);
      out_result <= result_pending;
    end else begin
      result_pending <= result_pending | counter_arrives | read_s7;
      ack_count <= ack_total[4:0];
      ack_error <= ack_error | (free_valid & free_error);
    end
  end

  assign rsp_data = {out_error, result, out_result, out_acks};

endmodule
