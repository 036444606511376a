// SEC-DED encoder and decoder: every single and double error on a set of words
module acu_slice_secded_tb;

  logic [55:0] data;
  logic [63:0] code;
  logic [63:0] received;
  logic [55:0] decoded;
  logic        corrected;
  logic        uncorrectable;
  int          failures;

  acu_secded_enc u_enc (
    .data(data),
    .code(code)
  );

  acu_secded_dec u_dec (
    .code         (received),
    .data         (decoded),
    .corrected    (corrected),
    .uncorrectable(uncorrectable)
  );

  task automatic check(input string what, input logic exp_corrected, input logic exp_uncorrectable,
                       input logic check_data);
    #1;
    if (corrected !== exp_corrected || uncorrectable !== exp_uncorrectable ||
        (check_data && decoded !== data)) begin
      failures++;
      if (failures < 10) begin
        $display("FAIL %s data %h received %h: decoded %h corrected %b uncorrectable %b",
                 what, data, received, decoded, corrected, uncorrectable);
      end
    end
  endtask

  initial begin
    logic [55:0] words [6];
    failures = 0;
    words[0] = '0;
    words[1] = '1;
    words[2] = 56'h55_5555_5555_5555;
    words[3] = 56'hAA_AAAA_AAAA_AAAA;
    words[4] = 56'h12_3456_789A_BCDE;
    words[5] = 56'h80_0000_0000_0001;

    // the zero word must be a code word, so the table clear writes all zero
    data = '0;
    #1;
    if (code !== 64'd0) begin
      failures++;
      $display("FAIL zero data does not give the zero code word: %h", code);
    end

    for (int w = 0; w < 6; w++) begin
      data = words[w];
      #1;
      received = code;
      check("clean", 1'b0, 1'b0, 1'b1);
      for (int i = 0; i < 64; i++) begin
        received = code ^ (64'd1 << i);
        check("single", 1'b1, 1'b0, 1'b1);
        for (int j = i + 1; j < 64; j++) begin
          received = code ^ (64'd1 << i) ^ (64'd1 << j);
          check("double", 1'b0, 1'b1, 1'b0);
        end
      end
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", failures);
    end
    $finish;
  end

endmodule
