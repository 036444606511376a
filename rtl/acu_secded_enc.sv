// (64,56) SEC-DED encoder, data in bits 55:0 and check bits in 63:56
module acu_secded_enc (
  input  logic [55:0] data,
  output logic [63:0] code
);

  // Hsiao code: check bit c has the unit column c, and data bit d has the d-th
  // 3-of-8 combination of rows in lexicographic order as its column, which uses
  // all 56 weight-3 columns and gives every check bit 21 data bits.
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

  assign code[55:0] = data;

  for (genvar row = 0; row < 8; row++) begin : g_check
    localparam logic [55:0] MASK = row_mask(row);
    assign code[56+row] = ^(data & MASK);
  end

endmodule
