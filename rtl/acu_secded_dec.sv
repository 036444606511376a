// (64,56) SEC-DED decoder, with the same matrix as acu_secded_enc
module acu_secded_dec (
  input  logic [63:0] code,
  output logic [55:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  function automatic logic [55:0] row_mask(input int row);
    logic [55:0] mask;
    int index;
    mask = '0;
    index = 0;
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        for (int c = b + 1; c < 8; c++) begin
          mask[index] = (row == a) || (row == b) || (row == c);
          index++;
        end
      end
    end
    return mask;
  endfunction

  function automatic logic [7:0] data_column(input logic [5:0] bit_index);
    logic [7:0] column;
    for (int row = 0; row < 8; row++) begin
      logic [55:0] mask;
      mask = row_mask(row);
      column[row] = mask[bit_index];
    end
    return column;
  endfunction

  logic [7:0]  syndrome;
  logic [55:0] flip;
  logic [3:0]  weight;

  for (genvar row = 0; row < 8; row++) begin : g_syndrome
    localparam logic [55:0] MASK = row_mask(row);
    assign syndrome[row] = (^(code[55:0] & MASK)) ^ code[56+row];
  end

  for (genvar d = 0; d < 56; d++) begin : g_flip
    localparam logic [7:0] COLUMN = data_column(d);
    assign flip[d] = syndrome == COLUMN;
  end

  assign data = code[55:0] ^ flip;

  // Every weight-3 syndrome is a data column and every weight-1 syndrome a check bit, so
  // the syndrome's weight alone gives the status, well ahead of the 56 column compares.
  always_comb begin
    weight = '0;
    for (int row = 0; row < 8; row++) begin
      weight = weight + {3'd0, syndrome[row]};
    end
  end

  assign corrected = (weight == 4'd1) || (weight == 4'd3);
  assign uncorrectable = (weight != 4'd0) && !corrected;

endmodule
