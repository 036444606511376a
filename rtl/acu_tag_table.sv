// Tag table: address register, macro, and the window's newer word substituted on a hit
module acu_tag_table
  import acu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // clear after reset
  input  logic                      clear,
  input  logic [7:0]                clear_row,

  // read for the operation leaving edge 7
  input  logic                      read_valid,
  input  logic [7:0]                read_index,

  // write-back of the oldest finished tag update
  input  logic                      write_valid,
  input  logic [7:0]                write_index,
  input  logic [TAG_ENTRY_BITS-1:0] write_word,
  output logic                      write_issue,

  // substitution between edges 9 and 10
  input  logic                      window_hit,
  input  logic [TAG_ENTRY_BITS-1:0] window_word,
  input  logic                      window_parity_error,
  output logic [TAG_ENTRY_BITS-1:0] entry,
  output logic                      parity_error
);

  logic                      enable_q;
  logic                      write_q;
  logic [7:0]                address_q;
  logic [TAG_ENTRY_BITS-1:0] write_data_q;
  logic [TAG_ENTRY_BITS-1:0] read_data;
  logic                      data_gated_clk;

  // a read owns the slot, a write takes a free one
  assign write_issue = write_valid & ~read_valid & ~clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= clear | read_valid | write_issue;
      write_q <= clear | write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      address_q <= clear_row;
    end else if (read_valid) begin
      address_q <= read_index;
    end else begin
      address_q <= write_index;
    end
  end

  acu_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (clear | write_issue),
    .test_enable(scan_en),
    .gated_clk  (data_gated_clk)
  );

  // all zero clears to invalid with every mode none and even parity
  always_ff @(posedge data_gated_clk) begin
    write_data_q <= clear ? '0 : write_word;
  end

  acu_sram_256x34 u_sram (
    .clk       (clk),
    .enable    (enable_q),
    .write     (write_q),
    .address   (address_q),
    .write_data(write_data_q),
    .read_data (read_data)
  );

  // substitution
  assign entry = window_hit ? window_word : read_data;
  assign parity_error = window_hit ? window_parity_error : ^read_data;

endmodule
