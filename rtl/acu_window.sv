// Pending-update window. Each entry holds one update from its arrival until it is
// freed: its fields, its place in the pipeline order (age matrix), its new value once
// computed, its write-back and the count of older requests it must outlast. The window
// supplies the values that requests substitute, matches tags for the operation leaving
// edge 7, chooses the oldest finished write of each table, and frees one entry a cycle.
module acu_window
  import acu_pkg::*;
#(
  parameter  int WINDOW_DEPTH = 8,
  localparam int ENTRY_ID_BITS = $clog2(WINDOW_DEPTH)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // arrivals
  input  logic                      upd_valid,
  input  logic [UPD_BITS-1:0]       upd_data,

  // oldest update not yet in the pipeline
  output logic                      head_valid,
  output logic [ENTRY_ID_BITS-1:0]  head_entry,
  output logic [9:0]                head_index,
  output logic                      head_tag_op,
  output logic [WINDOW_DEPTH-1:0]   waiting,
  input  logic                      update_enter,
  input  logic [3:0]                inflight_kept,

  // state for the block match
  output logic [WINDOW_DEPTH-1:0]   entered_mask,
  output logic [WINDOW_DEPTH-1:0]   block_forward,
  output logic [10*WINDOW_DEPTH-1:0] entry_index,
  output logic [WINDOW_DEPTH*WINDOW_DEPTH-1:0] younger,

  // block substitution, stage 6 to 7
  input  logic [WINDOW_DEPTH-1:0]   match_s5,
  input  logic [WINDOW_DEPTH-1:0]   match_s6,
  output logic [ENTRY_BITS-1:0]     match_value,
  output logic [1:0]                match_status,

  // new block value at edge 8
  input  logic                      block_store,
  input  logic [ENTRY_ID_BITS-1:0]  block_store_entry,
  input  logic [ENTRY_BITS-1:0]     block_store_value,
  input  logic [1:0]                block_store_status,
  input  logic                      block_store_error,

  // update fields for the engine
  input  logic [ENTRY_ID_BITS-1:0]  entry_s7,
  output logic [2:0]                op_s7,
  output logic [3:0]                host_s7,
  output logic [1:0]                rights_s7,
  output logic                      shared_s7,
  output logic [7:0]                tag_s7,
  output logic                      same_bits_s7,
  input  logic [ENTRY_ID_BITS-1:0]  entry_s9,
  output logic [2:0]                op_s9,
  output logic [3:0]                host_s9,
  output logic [1:0]                rights_s9,
  output logic [5:0]                flip_s9,

  // tag match, stage 7 to 8
  input  logic                      tag_read_s7,
  input  logic [7:0]                tag_index_s7,
  input  logic [WINDOW_DEPTH-1:0]   older_s7,

  // tag substitution, stage 9 to 10
  output logic                      tag_hit_s9,
  output logic [TAG_ENTRY_BITS-1:0] tag_word_s9,
  output logic                      tag_parity_error_s9,

  // new tag value at edge 10
  input  logic                      tag_store,
  input  logic [ENTRY_ID_BITS-1:0]  tag_store_entry,
  input  logic [TAG_ENTRY_BITS-1:0] tag_store_word,
  input  logic                      tag_store_parity_error,
  input  logic                      tag_store_error,
  input  logic                      tag_store_drain,

  // block write-back
  output logic                      block_write_valid,
  output logic [9:0]                block_write_index,
  output logic [ENTRY_BITS-1:0]     block_write_payload,
  output logic [CODE_BITS-1:0]      block_write_flip,
  input  logic                      block_write_issue,
  output logic                      block_write_force,

  // tag write-back
  output logic                      tag_write_valid,
  output logic [7:0]                tag_write_index,
  output logic [TAG_ENTRY_BITS-1:0] tag_write_word,
  input  logic                      tag_write_issue,
  output logic                      tag_write_force,

  // freeing
  input  logic                      handshake,
  input  logic                      ack_room,
  output logic [WINDOW_DEPTH-1:0]   free_select,
  output logic                      free_valid,
  output logic                      free_error,
  input  logic                      init_credit,
  output logic                      credit
);

  localparam int FORCE_WAIT = 16;

  typedef logic [WINDOW_DEPTH-1:0] mask_t;
  typedef logic [WINDOW_DEPTH*WINDOW_DEPTH-1:0] order_t;

  // oldest member of a set
  function automatic mask_t oldest(input mask_t set, input order_t order);
    mask_t pick;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      logic ahead;
      ahead = 1'b0;
      for (int j = 0; j < WINDOW_DEPTH; j++) begin
        ahead = ahead | (set[j] & order[j*WINDOW_DEPTH+i]);
      end
      pick[i] = set[i] & ~ahead;
    end
    return pick;
  endfunction

  // youngest member of a set
  function automatic mask_t youngest(input mask_t set, input order_t order);
    mask_t pick;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      pick[i] = set[i] & ((set & order[i*WINDOW_DEPTH+:WINDOW_DEPTH]) == '0);
    end
    return pick;
  endfunction

  function automatic logic [ENTRY_ID_BITS-1:0] encode(input mask_t one_hot);
    logic [ENTRY_ID_BITS-1:0] id;
    id = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (one_hot[i]) begin
        id = id | ENTRY_ID_BITS'(i);
      end
    end
    return id;
  endfunction

  // entry state
  mask_t                     valid;
  mask_t                     entered;
  mask_t                     ready;
  mask_t                     written;
  mask_t                     error;
  mask_t                     drain;
  mask_t                     tag_op;
  // Packed, so that every flop keeps its RTL name: synthesis turns an unpacked array into a
  // memory and names the flops by its widened words.
  logic [WINDOW_DEPTH-1:0][3:0] older_count;
  wire  [UPD_BITS-1:0]       fields [WINDOW_DEPTH];
  wire  [ENTRY_BITS+1:0]     value [WINDOW_DEPTH];

  mask_t                     allocate;
  mask_t                     head;
  mask_t                     enter;
  mask_t                     block_store_select;
  mask_t                     tag_store_select;
  mask_t                     block_pending;
  mask_t                     tag_pending;
  mask_t                     block_head;
  mask_t                     tag_head;
  mask_t                     block_issue;
  mask_t                     tag_issue;
  mask_t                     tag_forward;
  mask_t                     tag_hit;
  mask_t                     tag_match_s8;
  mask_t                     tag_match_s9;
  mask_t                     busy;
  mask_t                     freeable;
  logic                      takes_entry;

  // allocation at arrival, lowest free entry
  assign takes_entry = upd_valid && (upd_data[UPD_OP_LSB+:3] <= UPD_TAG_FLIP);

  always_comb begin
    allocate = '0;
    for (int i = WINDOW_DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        allocate = '0;
        allocate[i] = takes_entry;
      end
    end
  end

  // waiting updates enter the pipeline in arrival order
  assign waiting = valid & ~entered;
  assign head = oldest(waiting, younger);
  assign head_valid = |waiting;
  assign head_entry = encode(head);
  always_comb begin
    head_index = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      head_index = head_index | (entry_index[10*i+:10] & {10{head[i]}});
    end
  end

  assign head_tag_op = |(head & tag_op);
  assign enter = head & {WINDOW_DEPTH{update_enter}};

  assign block_store_select = block_store ? mask_t'(1) << block_store_entry : '0;
  assign tag_store_select = tag_store ? mask_t'(1) << tag_store_entry : '0;

  // flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      entered <= '0;
      ready <= '0;
      written <= '0;
    end else begin
      valid <= (valid | allocate) & ~free_select;
      entered <= (entered | enter) & ~free_select;
      ready <= (ready | block_store_select | tag_store_select) & ~free_select;
      written <= (written | block_issue | tag_issue) & ~free_select;
    end
  end

  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_entry
    logic                  field_gated_clk;
    logic                  value_gated_clk;
    logic [UPD_BITS-1:0]   field_word;
    logic [ENTRY_BITS+1:0] value_word;

    always_ff @(posedge clk) begin
      if (allocate[i]) begin
        tag_op[i] <= (upd_data[UPD_OP_LSB+:3] == UPD_TAG_MODE) || (upd_data[UPD_OP_LSB+:3] == UPD_TAG_FLIP);
        drain[i] <= upd_data[UPD_OP_LSB+:3] == UPD_BLOCK_RELEASE;
      end else if (tag_store_select[i]) begin
        drain[i] <= tag_store_drain;
      end
      if (block_store_select[i]) begin
        error[i] <= block_store_error;
      end else if (tag_store_select[i]) begin
        error[i] <= tag_store_error;
      end
      // An update enters only in a slot without a request, so its count leaves out req_valid.
      if (enter[i]) begin
        older_count[i] <= inflight_kept;
      end else if (handshake && (older_count[i] != 4'd0)) begin
        older_count[i] <= older_count[i] - 4'd1;
      end
    end

    // fields
    acu_clock_gate u_field_gate (
      .clk        (clk),
      .enable     (allocate[i]),
      .test_enable(scan_en),
      .gated_clk  (field_gated_clk)
    );

    always_ff @(posedge field_gated_clk) begin
      field_word <= upd_data;
    end

    assign fields[i] = field_word;

    // new value: block payload and code status, or tag word and parity error
    acu_clock_gate u_value_gate (
      .clk        (clk),
      .enable     (block_store_select[i] | tag_store_select[i]),
      .test_enable(scan_en),
      .gated_clk  (value_gated_clk)
    );

    always_ff @(posedge value_gated_clk) begin
      if (tag_op[i]) begin
        value_word <= {1'b0, tag_store_parity_error, {(ENTRY_BITS - TAG_ENTRY_BITS){1'b0}}, tag_store_word};
      end else begin
        value_word <= {block_store_status, block_store_value};
      end
    end

    assign value[i] = value_word;
    assign entry_index[10*i+:10] = field_word[UPD_INDEX_LSB+:10];
  end

  // age: an allocated entry is younger than every other
  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_age
    for (genvar j = 0; j < WINDOW_DEPTH; j++) begin : g_pair
      if (i == j) begin : g_self
        assign younger[i*WINDOW_DEPTH+j] = 1'b0;
      end else begin : g_other
        logic is_younger;

        always_ff @(posedge clk) begin
          if (allocate[j]) begin
            is_younger <= 1'b1;
          end else if (allocate[i]) begin
            is_younger <= 1'b0;
          end
        end

        assign younger[i*WINDOW_DEPTH+j] = is_younger;
      end
    end
  end

  // forwarding lasts until the write is issued
  assign entered_mask = valid & entered;
  assign block_forward = valid & entered & ~tag_op & ~written;
  assign tag_forward = valid & entered & tag_op & ~written;

  // block substitution
  always_comb begin
    match_value = '0;
    match_status = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      match_value = match_value | (value[i][ENTRY_BITS-1:0] & {ENTRY_BITS{match_s6[i]}});
      match_status = match_status | (value[i][ENTRY_BITS+:2] & {2{match_s6[i]}});
    end
  end

  // fields for the engine
  logic [UPD_BITS-1:0] fields_s7;

  always_comb begin
    fields_s7 = fields[entry_s7];
    op_s7 = fields_s7[UPD_OP_LSB+:3];
    host_s7 = fields_s7[UPD_HOST_LSB+:4];
    rights_s7 = fields_s7[UPD_RIGHTS_LSB+:2];
    shared_s7 = fields_s7[UPD_SHARED];
    tag_s7 = fields_s7[UPD_TAG_LSB+:8];
    same_bits_s7 = fields_s7[UPD_FLIP_A_LSB+:6] == fields_s7[UPD_FLIP_B_LSB+:6];
    op_s9 = fields[entry_s9][UPD_OP_LSB+:3];
    host_s9 = fields[entry_s9][UPD_HOST_LSB+:4];
    rights_s9 = fields[entry_s9][UPD_RIGHTS_LSB+:2];
    flip_s9 = fields[entry_s9][UPD_FLIP_A_LSB+:6];
  end

  // tag match
  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_tag_match
    assign tag_hit[i] = tag_read_s7 && older_s7[i] && tag_forward[i]
                        && (fields[i][UPD_INDEX_LSB+:8] == tag_index_s7);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_match_s8 <= '0;
      tag_match_s9 <= '0;
    end else begin
      tag_match_s8 <= youngest(tag_hit, younger) & ~free_select;
      tag_match_s9 <= tag_match_s8 & ~free_select;
    end
  end

  // tag substitution
  always_comb begin
    tag_word_s9 = '0;
    tag_parity_error_s9 = 1'b0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      tag_word_s9 = tag_word_s9 | (value[i][TAG_ENTRY_BITS-1:0] & {TAG_ENTRY_BITS{tag_match_s9[i]}});
      tag_parity_error_s9 = tag_parity_error_s9 | (value[i][ENTRY_BITS] & tag_match_s9[i]);
    end
  end

  assign tag_hit_s9 = |tag_match_s9;

  // write-back, oldest finished entry of each table; values finish in pipeline order
  logic [2:0]           block_head_op;
  logic [5:0]           block_head_bit_a;
  logic [5:0]           block_head_bit_b;
  logic                 block_head_error;
  logic [CODE_BITS-1:0] flip_a;
  logic [CODE_BITS-1:0] flip_b;
  logic [4:0]           block_wait;
  logic [4:0]           tag_wait;

  assign block_pending = valid & ready & ~written & ~tag_op;
  assign tag_pending = valid & ready & ~written & tag_op;
  assign block_head = oldest(block_pending, younger);
  assign tag_head = oldest(tag_pending, younger);
  assign block_issue = block_head & {WINDOW_DEPTH{block_write_issue}};
  assign tag_issue = tag_head & {WINDOW_DEPTH{tag_write_issue}};

  always_comb begin
    block_head_op = '0;
    block_head_bit_a = '0;
    block_head_bit_b = '0;
    block_head_error = 1'b0;
    block_write_index = '0;
    block_write_payload = '0;
    tag_write_index = '0;
    tag_write_word = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      block_head_op = block_head_op | (fields[i][UPD_OP_LSB+:3] & {3{block_head[i]}});
      block_head_bit_a = block_head_bit_a | (fields[i][UPD_FLIP_A_LSB+:6] & {6{block_head[i]}});
      block_head_bit_b = block_head_bit_b | (fields[i][UPD_FLIP_B_LSB+:6] & {6{block_head[i]}});
      block_head_error = block_head_error | (error[i] & block_head[i]);
      block_write_index = block_write_index | (entry_index[10*i+:10] & {10{block_head[i]}});
      block_write_payload = block_write_payload | (value[i][ENTRY_BITS-1:0] & {ENTRY_BITS{block_head[i]}});
      tag_write_index = tag_write_index | (entry_index[10*i+:8] & {8{tag_head[i]}});
      tag_write_word = tag_write_word | (value[i][TAG_ENTRY_BITS-1:0] & {TAG_ENTRY_BITS{tag_head[i]}});
    end
  end

  assign block_write_valid = |block_pending;
  assign tag_write_valid = |tag_pending;

  // an injection rewrites the fresh code word with one or two bits inverted, unless the entry was lost
  assign flip_a = CODE_BITS'(1) << block_head_bit_a;
  assign flip_b = CODE_BITS'(1) << block_head_bit_b;

  always_comb begin
    if (block_head_error) begin
      block_write_flip = '0;
    end else if (block_head_op == UPD_BLOCK_FLIP1) begin
      block_write_flip = flip_a;
    end else if (block_head_op == UPD_BLOCK_FLIP2) begin
      block_write_flip = flip_a ^ flip_b;
    end else begin
      block_write_flip = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !block_write_valid || block_write_issue) begin
      block_wait <= '0;
    end else if (!block_write_force) begin
      block_wait <= block_wait + 5'd1;
    end
    if (!rst_n || !tag_write_valid || tag_write_issue) begin
      tag_wait <= '0;
    end else if (!tag_write_force) begin
      tag_wait <= tag_wait + 5'd1;
    end
  end

  assign block_write_force = block_write_valid && (block_wait >= 5'(FORCE_WAIT - 1));
  assign tag_write_force = tag_write_valid && (tag_wait >= 5'(FORCE_WAIT - 1));

  // freeing: written, no registered match left on the entry, and for a release or a
  // downgrade no request left that was taken before the update entered the pipeline
  assign busy = match_s5 | match_s6 | tag_match_s8 | tag_match_s9;

  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_free
    assign freeable[i] = valid[i] && written[i] && !busy[i] && (!drain[i] || (older_count[i] == 4'd0));
  end

  always_comb begin
    free_select = '0;
    for (int i = WINDOW_DEPTH - 1; i >= 0; i--) begin
      if (freeable[i]) begin
        free_select = '0;
        free_select[i] = ack_room;
      end
    end
  end

  assign free_valid = |free_select;
  assign free_error = |(free_select & error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= init_credit | free_valid;
    end
  end

endmodule
