// Permission check: block entry between edges 8 and 9, tag entry between edges 9 and 10
module acu_perm_check
  import acu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // request and its block entry, stage 8
  input  logic                      request_valid,
  input  logic [3:0]                host,
  input  logic                      write,
  input  logic                      reject,
  input  logic [2:0]                reject_cause,
  input  logic [NUM_HOSTS-1:0]      read_bitmap,
  input  logic [NUM_HOSTS-1:0]      write_bitmap,
  input  logic [1:0]                state,
  input  logic                      entry_uncorrectable,

  // tag entry, stage 9
  input  logic [TAG_ENTRY_BITS-1:0] tag_entry,
  input  logic                      tag_parity_error,

  // verdict
  output logic                      verdict_valid,
  output logic [2:0]                cause,
  output logic                      poison,
  output logic                      drop,
  output logic                      count_valid,
  output logic [3:0]                count_host
);

  logic        right;
  logic [2:0]  block_cause;
  logic        shared;

  logic        valid_q;
  logic [2:0]  block_cause_q;
  logic        need_tag_q;
  logic        write_q;
  logic [3:0]  host_q;
  logic [15:0] host_select_q;

  logic [1:0]  mode;
  logic [2:0]  tag_cause;
  logic        violation;

  // block entry
  assign right = write ? write_bitmap[host] : read_bitmap[host];
  assign shared = state == STATE_SHARED;

  always_comb begin
    if (reject) begin
      block_cause = reject_cause;
    end else if (entry_uncorrectable) begin
      block_cause = CAUSE_BLOCK_ECC;
    end else if (!right || (state == STATE_NONE) || (state == 2'd3)) begin
      block_cause = CAUSE_NO_BLOCK;
    end else begin
      block_cause = CAUSE_ALLOWED;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    block_cause_q <= block_cause;
    need_tag_q <= shared;
    write_q <= write;
    host_q <= host;
    host_select_q <= 16'd1 << host;
  end

  // tag entry
  always_comb begin
    mode = '0;
    for (int h = 0; h < NUM_HOSTS; h++) begin
      mode = mode | (tag_entry[2*h+:2] & {2{host_select_q[h]}});
    end
  end

  always_comb begin
    if (tag_parity_error) begin
      tag_cause = CAUSE_TAG_PARITY;
    end else if (!tag_entry[TAG_VALID] || (mode == MODE_NONE) || (mode == 2'd3)) begin
      tag_cause = CAUSE_TAG_MODE;
    end else if (write_q && (mode == MODE_READ_ONLY)) begin
      tag_cause = CAUSE_TAG_MODE;
    end else begin
      tag_cause = CAUSE_ALLOWED;
    end
  end

  // verdict
  always_comb begin
    if (block_cause_q != CAUSE_ALLOWED) begin
      cause = block_cause_q;
    end else if (need_tag_q) begin
      cause = tag_cause;
    end else begin
      cause = CAUSE_ALLOWED;
    end
  end

  assign violation = cause != CAUSE_ALLOWED;
  assign verdict_valid = valid_q;
  assign poison = violation & ~write_q;
  assign drop = violation & write_q;
  assign count_valid = valid_q & violation & (cause != CAUSE_HOST_MASK);
  assign count_host = host_q;

endmodule
