// Violation counters: back-to-back increments of one host, interleaved hosts, and saturation
`timescale 1ns/1ps
module acu_slice_counters_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        count_valid = 1'b0;
  logic [3:0]  count_host = '0;
  logic [3:0]  read_host = '0;
  logic [31:0] read_value;
  logic [31:0] model [16];
  int          failures = 0;

  always #1 clk = ~clk;

  acu_violation_counters dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .count_valid(count_valid),
    .count_host (count_host),
    .read_host  (read_host),
    .read_value (read_value)
  );

  // the host is presented a cycle ahead of its violation, as stage 9 does
  task automatic violation(input logic [3:0] host, input logic valid);
    count_host = host;
    @(negedge clk);
    count_valid = valid;
    @(posedge clk);
    #0.1;
    count_valid = 1'b0;
    if (valid && model[host] != '1) begin
      model[host]++;
    end
  endtask

  task automatic check(input string what);
    repeat (3) @(posedge clk);
    for (int h = 0; h < 16; h++) begin
      read_host = h;
      #0.1;
      if (read_value !== model[h]) begin
        failures++;
        $display("FAIL %s: counter %0d is %h, want %h", what, h, read_value, model[h]);
      end
    end
  endtask

  initial begin
    for (int h = 0; h < 16; h++) begin
      model[h] = '0;
    end
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    check("after reset");

    // one host every cycle
    for (int i = 0; i < 20; i++) begin
      violation(4'd3, 1'b1);
    end
    check("back to back");

    // hosts interleaved, with and without violations
    for (int i = 0; i < 200; i++) begin
      violation(4'($urandom_range(0, 15)), 1'($urandom_range(0, 1)));
    end
    check("interleaved");

    // saturation: start counter 7 just below the top
    @(negedge clk);
    force dut.g_counter[7].value = 32'hFFFF_FFFD;
    @(negedge clk);
    release dut.g_counter[7].value;
    model[7] = 32'hFFFF_FFFD;
    for (int i = 0; i < 5; i++) begin
      violation(4'd7, 1'b1);
    end
    check("saturation");

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", failures);
    end
    $finish;
  end

endmodule
