// Channel slice: block and tag tables with the lookup pipeline and the feedthrough registers
module acu_slice
  import acu_pkg::*;
#(
  parameter int WINDOW_DEPTH = 14
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [SREQ_BITS-1:0]  req_data,

  output logic                  vrd_valid,
  input  logic                  vrd_ready,
  output logic [VRD_BITS-1:0]   vrd_data,

  input  logic                  upd_valid,
  input  logic [UPD_BITS-1:0]   upd_data,
  output logic                  upd_credit,

  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic [RSP_BITS-1:0]   rsp_data,

  input  logic [BUS_BITS-1:0]   dp_wr_in,
  output logic [BUS_BITS-1:0]   dp_wr_out,
  input  logic [BUS_BITS-1:0]   dp_rd_in,
  output logic [BUS_BITS-1:0]   dp_rd_out,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  localparam int ENTRY_ID_BITS = $clog2(WINDOW_DEPTH);

  logic reset_n;

  acu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(reset_n)
  );

  acu_feedthrough u_feedthrough (
    .clk   (clk),
    .wr_in (dp_wr_in),
    .wr_out(dp_wr_out),
    .rd_in (dp_rd_in),
    .rd_out(dp_rd_out)
  );

  // table clear
  logic       clearing;
  logic [7:0] clear_row;
  logic       init_credit;
  logic       init_ready;

  acu_table_init #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_table_init (
    .clk      (clk),
    .rst_n    (reset_n),
    .clearing (clearing),
    .clear_row(clear_row),
    .credit   (init_credit),
    .ready    (init_ready)
  );

  // update input register, the broadcast bus has no timing slack to spare
  logic                upd_valid_q;
  logic [UPD_BITS-1:0] upd_data_q;
  logic                upd_gated_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      upd_valid_q <= 1'b0;
    end else begin
      upd_valid_q <= upd_valid;
    end
  end

  acu_clock_gate u_upd_gate (
    .clk        (clk),
    .enable     (upd_valid),
    .test_enable(scan_en),
    .gated_clk  (upd_gated_clk)
  );

  always_ff @(posedge upd_gated_clk) begin
    upd_data_q <= upd_data;
  end

  // signals between the units
  logic                      ready_q;
  logic                      accept;
  logic                      room;
  logic [3:0]                inflight_kept;
  logic                      handshake;
  logic                      head_valid;

  logic                      update_waiting;
  logic [ENTRY_ID_BITS-1:0]  update_entry;
  logic [9:0]                update_index;
  logic                      update_tag_op;
  logic [WINDOW_DEPTH-1:0]   waiting;
  logic                      read_waiting;
  logic [9:0]                read_index;
  logic                      update_enter;
  logic                      read_enter;

  logic [WINDOW_DEPTH-1:0]   entered;
  logic [WINDOW_DEPTH-1:0]   block_forward;
  logic [10*WINDOW_DEPTH-1:0] entry_index;
  logic [WINDOW_DEPTH*WINDOW_DEPTH-1:0] younger;
  logic [WINDOW_DEPTH-1:0]   free_select;
  logic                      free_valid;
  logic                      free_error;
  logic                      ack_room;
  logic                      credit;

  logic                      request_s4;
  logic                      update_s4;
  logic                      read_s4;
  logic                      tag_op_s4;
  logic [ENTRY_ID_BITS-1:0]  entry_s4;
  logic [9:0]                index_s4;
  logic [WINDOW_DEPTH-1:0]   older_s4;
  logic [SREQ_BITS-1:0]      data_s4;
  logic                      reads_bank_s4;
  logic [WINDOW_DEPTH-1:0]   match_s5;
  logic [WINDOW_DEPTH-1:0]   match_s6;
  logic [ENTRY_BITS-1:0]     match_value;
  logic [1:0]                match_status;

  logic [ENTRY_BITS-1:0]     read_entry;
  logic                      read_corrected;
  logic                      read_uncorrectable;

  logic                      read_s7;
  logic                      block_update_s7;
  logic [ENTRY_ID_BITS-1:0]  entry_s7;
  logic [WINDOW_DEPTH-1:0]   older_s7;
  logic [ENTRY_BITS-1:0]     base_value_s7;
  logic [1:0]                base_status_s7;
  logic                      tag_read_s7;
  logic [7:0]                tag_index_s7;
  logic [2:0]                op_s7;
  logic [3:0]                host_s7;
  logic [1:0]                rights_s7;
  logic                      shared_s7;
  logic [7:0]                tag_s7;
  logic                      same_bits_s7;
  logic [ENTRY_BITS-1:0]     new_value;
  logic [1:0]                new_status;
  logic                      new_error;

  logic                      request_s8;
  logic [SREQ_BITS-1:0]      data_s8;
  logic [NUM_HOSTS-1:0]      read_bitmap_s8;
  logic [NUM_HOSTS-1:0]      write_bitmap_s8;
  logic [1:0]                state_s8;
  logic                      uncorrectable_s8;

  logic                      tag_update_s9;
  logic [ENTRY_ID_BITS-1:0]  entry_s9;
  logic [REQ_BITS-1:0]       data_s9;
  logic [2:0]                op_s9;
  logic [3:0]                host_s9;
  logic [1:0]                rights_s9;
  logic [5:0]                flip_s9;
  logic                      tag_hit_s9;
  logic [TAG_ENTRY_BITS-1:0] tag_word_s9;
  logic                      tag_parity_error_s9;
  logic [TAG_ENTRY_BITS-1:0] tag_entry;
  logic                      tag_parity_error;
  logic [TAG_ENTRY_BITS-1:0] tag_new_word;
  logic                      tag_new_parity_error;
  logic                      tag_new_error;
  logic                      tag_new_drain;

  logic                      block_write_valid;
  logic [9:0]                block_write_index;
  logic [ENTRY_BITS-1:0]     block_write_payload;
  logic [CODE_BITS-1:0]      block_write_flip;
  logic                      block_write_issue;
  logic                      block_write_force;
  logic                      tag_write_valid;
  logic [7:0]                tag_write_index;
  logic [TAG_ENTRY_BITS-1:0] tag_write_word;
  logic                      tag_write_issue;
  logic                      tag_write_force;

  logic                      verdict_valid;
  logic [2:0]                cause;
  logic                      poison;
  logic                      drop;
  logic                      count_valid;
  logic [3:0]                count_host;
  logic [31:0]               counter_value;
  logic                      response_valid;

  // input stage and block match
  acu_req_stage #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_req_stage (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .init_ready       (init_ready),
    .room             (room),
    .req_valid        (req_valid),
    .req_data         (req_data),
    .ready_q          (ready_q),
    .accept           (accept),
    .update_waiting   (update_waiting),
    .update_entry     (update_entry),
    .update_index     (update_index),
    .update_tag_op    (update_tag_op),
    .read_waiting     (read_waiting),
    .read_index       (read_index),
    .update_enter     (update_enter),
    .read_enter       (read_enter),
    .block_write_force(block_write_force),
    .tag_write_force  (tag_write_force),
    .entered          (entered),
    .free_select      (free_select),
    .block_forward    (block_forward),
    .entry_index      (entry_index),
    .younger          (younger),
    .request_s4       (request_s4),
    .update_s4        (update_s4),
    .read_s4          (read_s4),
    .tag_op_s4        (tag_op_s4),
    .entry_s4         (entry_s4),
    .index_s4         (index_s4),
    .older_s4         (older_s4),
    .data_s4          (data_s4),
    .reads_bank_s4    (reads_bank_s4),
    .match_s5         (match_s5)
  );

  // update window
  acu_window #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_window (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .upd_valid             (upd_valid_q),
    .upd_data              (upd_data_q),
    .head_valid            (update_waiting),
    .head_entry            (update_entry),
    .head_index            (update_index),
    .head_tag_op           (update_tag_op),
    .waiting               (waiting),
    .update_enter          (update_enter),
    .inflight_kept         (inflight_kept),
    .entered_mask          (entered),
    .block_forward         (block_forward),
    .entry_index           (entry_index),
    .younger               (younger),
    .match_s5              (match_s5),
    .match_s6              (match_s6),
    .match_value           (match_value),
    .match_status          (match_status),
    .block_store           (block_update_s7),
    .block_store_entry     (entry_s7),
    .block_store_value     (new_value),
    .block_store_status    (new_status),
    .block_store_error     (new_error),
    .entry_s7              (entry_s7),
    .op_s7                 (op_s7),
    .host_s7               (host_s7),
    .rights_s7             (rights_s7),
    .shared_s7             (shared_s7),
    .tag_s7                (tag_s7),
    .same_bits_s7          (same_bits_s7),
    .entry_s9              (entry_s9),
    .op_s9                 (op_s9),
    .host_s9               (host_s9),
    .rights_s9             (rights_s9),
    .flip_s9               (flip_s9),
    .tag_read_s7           (tag_read_s7),
    .tag_index_s7          (tag_index_s7),
    .older_s7              (older_s7),
    .tag_hit_s9            (tag_hit_s9),
    .tag_word_s9           (tag_word_s9),
    .tag_parity_error_s9   (tag_parity_error_s9),
    .tag_store             (tag_update_s9),
    .tag_store_entry       (entry_s9),
    .tag_store_word        (tag_new_word),
    .tag_store_parity_error(tag_new_parity_error),
    .tag_store_error       (tag_new_error),
    .tag_store_drain       (tag_new_drain),
    .block_write_valid     (block_write_valid),
    .block_write_index     (block_write_index),
    .block_write_payload   (block_write_payload),
    .block_write_flip      (block_write_flip),
    .block_write_issue     (block_write_issue),
    .block_write_force     (block_write_force),
    .tag_write_valid       (tag_write_valid),
    .tag_write_index       (tag_write_index),
    .tag_write_word        (tag_write_word),
    .tag_write_issue       (tag_write_issue),
    .tag_write_force       (tag_write_force),
    .handshake             (handshake),
    .ack_room              (ack_room),
    .free_select           (free_select),
    .free_valid            (free_valid),
    .free_error            (free_error),
    .init_credit           (init_credit),
    .credit                (credit)
  );

  // lookup pipeline
  acu_lookup_pipe #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_lookup_pipe (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .free_select       (free_select),
    .request_s4        (request_s4),
    .update_s4         (update_s4),
    .read_s4           (read_s4),
    .tag_op_s4         (tag_op_s4),
    .entry_s4          (entry_s4),
    .index_s4          (index_s4),
    .older_s4          (older_s4),
    .data_s4           (data_s4),
    .match_s5          (match_s5),
    .read_entry        (read_entry),
    .read_corrected    (read_corrected),
    .read_uncorrectable(read_uncorrectable),
    .match_s6          (match_s6),
    .match_value       (match_value),
    .match_status      (match_status),
    .read_s7           (read_s7),
    .block_update_s7   (block_update_s7),
    .entry_s7          (entry_s7),
    .older_s7          (older_s7),
    .base_value_s7     (base_value_s7),
    .base_status_s7    (base_status_s7),
    .tag_read_s7       (tag_read_s7),
    .tag_index_s7      (tag_index_s7),
    .new_value         (new_value),
    .new_status        (new_status),
    .request_s8        (request_s8),
    .data_s8           (data_s8),
    .read_bitmap_s8    (read_bitmap_s8),
    .write_bitmap_s8   (write_bitmap_s8),
    .state_s8          (state_s8),
    .uncorrectable_s8  (uncorrectable_s8),
    .tag_update_s9     (tag_update_s9),
    .entry_s9          (entry_s9),
    .data_s9           (data_s9)
  );

  // tables
  acu_block_table u_block_table (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .clear        (clearing),
    .clear_row    (clear_row),
    .read_valid   (reads_bank_s4),
    .read_index   (index_s4),
    .write_valid  (block_write_valid),
    .write_index  (block_write_index),
    .write_payload(block_write_payload),
    .write_flip   (block_write_flip),
    .write_issue  (block_write_issue),
    .entry        (read_entry),
    .corrected    (read_corrected),
    .uncorrectable(read_uncorrectable)
  );

  acu_tag_table u_tag_table (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .clear              (clearing),
    .clear_row          (clear_row),
    .read_valid         (tag_read_s7),
    .read_index         (tag_index_s7),
    .write_valid        (tag_write_valid),
    .write_index        (tag_write_index),
    .write_word         (tag_write_word),
    .write_issue        (tag_write_issue),
    .window_hit         (tag_hit_s9),
    .window_word        (tag_word_s9),
    .window_parity_error(tag_parity_error_s9),
    .entry              (tag_entry),
    .parity_error       (tag_parity_error)
  );

  // read-modify-write and responses
  acu_update_engine #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_update_engine (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .upd_valid           (upd_valid_q),
    .upd_op              (upd_data_q[UPD_OP_LSB+:3]),
    .upd_index           (upd_data_q[UPD_INDEX_LSB+:10]),
    .waiting             (waiting),
    .read_waiting        (read_waiting),
    .read_index          (read_index),
    .read_enter          (read_enter),
    .counter_value       (counter_value),
    .read_s7             (read_s7),
    .base_value          (base_value_s7),
    .base_status         (base_status_s7),
    .op                  (op_s7),
    .host                (host_s7),
    .rights              (rights_s7),
    .shared              (shared_s7),
    .add_tag             (tag_s7),
    .same_bits           (same_bits_s7),
    .new_value           (new_value),
    .new_status          (new_status),
    .new_error           (new_error),
    .tag_entry           (tag_entry),
    .tag_parity_error    (tag_parity_error),
    .tag_op              (op_s9),
    .tag_host            (host_s9),
    .mode                (rights_s9),
    .flip_bit            (flip_s9),
    .tag_new_word        (tag_new_word),
    .tag_new_parity_error(tag_new_parity_error),
    .tag_new_error       (tag_new_error),
    .tag_new_drain       (tag_new_drain),
    .free_valid          (free_valid),
    .free_error          (free_error),
    .ack_room            (ack_room),
    .rsp_valid           (response_valid),
    .rsp_ready           (rsp_ready),
    .rsp_data            (rsp_data)
  );

  // permission check and verdicts
  acu_perm_check u_perm_check (
    .clk                (clk),
    .rst_n              (reset_n),
    .request_valid      (request_s8),
    .host               (data_s8[REQ_HOST_LSB+:4]),
    .write              (data_s8[REQ_OPCODE_LSB]),
    .reject             (data_s8[SREQ_REJECT]),
    .reject_cause       (data_s8[SREQ_CAUSE_LSB+:3]),
    .read_bitmap        (read_bitmap_s8),
    .write_bitmap       (write_bitmap_s8),
    .state              (state_s8),
    .entry_uncorrectable(uncorrectable_s8),
    .tag_entry          (tag_entry),
    .tag_parity_error   (tag_parity_error),
    .verdict_valid      (verdict_valid),
    .cause              (cause),
    .poison             (poison),
    .drop               (drop),
    .count_valid        (count_valid),
    .count_host         (count_host)
  );

  acu_violation_counters u_counters (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .count_valid(count_valid),
    .count_host (count_host),
    .read_host  (upd_data_q[UPD_HOST_LSB+:4]),
    .read_value (counter_value)
  );

  acu_verdict_queue u_verdict_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .accept       (accept),
    .ready_now    (ready_q),
    .room         (room),
    .inflight_kept(inflight_kept),
    .push         (verdict_valid),
    .push_data    ({cause, drop, poison, data_s9}),
    .head_valid   (head_valid),
    .head_data    (vrd_data),
    .vrd_ready    (vrd_ready),
    .handshake    (handshake)
  );

  // handshake outputs drop with the reset pin, before the next clock edge
  assign req_ready = ready_q & reset_n;
  assign vrd_valid = head_valid & reset_n;
  assign upd_credit = credit & reset_n;
  assign rsp_valid = response_valid & reset_n;

  // the scan step stitches the chains
  assign scan_out = '0;

endmodule
