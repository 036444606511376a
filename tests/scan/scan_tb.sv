// Scan shift through every chain of a flow netlist
`timescale 1ns / 1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MARGIN = 16;
  localparam int PHASES = 4;

  logic              clk = 1'b0;
  logic              mgmt_clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Only the clock, reset and test pins are driven. With scan_en at 1 every
  // scan flop takes SI, so the functional inputs cannot move a chain.
`ifdef SCAN_TOP
  acu_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  acu_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // stitched lengths and clocks, from the flow logs
  int stitched [CHAINS];
  int clock_of [CHAINS];

  task automatic read_chains(input string path);
    int file;
    int chain;
    int clock;
    int length;
    int found = 0;
    for (int k = 0; k < CHAINS; k++) stitched[k] = -1;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN FAIL: no chain list %s", path);
    while ($fscanf(file, "%d %d %d", chain, clock, length) == 3) begin
      if (chain < 0 || chain >= CHAINS || stitched[chain] != -1 || length < 1)
        $fatal(1, "SCAN FAIL: bad or repeated entry for chain %0d in %s", chain, path);
      stitched[chain] = length;
      clock_of[chain] = clock;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) $fatal(1, "SCAN FAIL: %s lists %0d chains, the netlist has %0d", path, found, CHAINS);
  endtask

  // one shift cycle on one clock: scan_in before the edge, scan_out after it
  task automatic shift(input int clock, input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    scan_in = bits;
    #4;
    if (clock == 0) clk = 1'b1;
    else mgmt_clk = 1'b1;
    #1;
    seen = scan_out;
    #4;
    clk = 1'b0;
    mgmt_clk = 1'b0;
    #1;
  endtask

  int failures = 0;

  // Shifts zeros to flush, a walking one, alternating bits and a pseudo-random
  // sequence of each chain's own on one clock, then checks every chain of that
  // clock against its stitched length.
  task automatic shift_clock(input int clock, input int longest);
    int span = longest + MARGIN;
    int cycles = PHASES * span;
    int inject = span;
    logic [CHAINS-1:0] applied [] = new[cycles];
    logic [CHAINS-1:0] observed [] = new[cycles];
    logic [15:0] lfsr [CHAINS];

    for (int k = 0; k < CHAINS; k++) lfsr[k] = 16'(k * 40503 + 1);
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        case (t / span)
          0: applied[t][k] = 1'b0;
          1: applied[t][k] = t == inject;
          2: applied[t][k] = (t + k) % 2 == 1;
          default: begin
            applied[t][k] = lfsr[k][0];
            lfsr[k] = {lfsr[k][0] ^ lfsr[k][2] ^ lfsr[k][3] ^ lfsr[k][5], lfsr[k][15:1]};
          end
        endcase
      end
      shift(clock, applied[t], observed[t]);
    end

    for (int k = 0; k < CHAINS; k++) begin
      int length = stitched[k];
      logic inversion = length % 2 == 1;
      logic level = observed[inject - 1][k];
      int measured = -1;
      int mismatches = 0;
      string name = clock == 1 ? "mgmt_clk" : "clk";
      if (clock_of[k] != clock) continue;

      // After the zeros every stage has settled, so scan_out stays at the
      // chain's inversion.
      for (int t = inject - MARGIN; t < inject; t++) begin
        if (observed[t][k] != level) mismatches++;
      end
      for (int t = inject; t < 2 * span && measured < 0; t++) begin
        if (observed[t][k] != level) measured = t - inject + 1;
      end
      for (int t = inject; t < cycles; t++) begin
        if (observed[t][k] != (applied[t - length + 1][k] ^ inversion)) mismatches++;
      end

      if (measured < 0) begin
        $display("chain %2d (%s): stitched with %0d flops, the walking one does not come out", k, name, length);
        failures++;
      end else if (measured != length || level != inversion || mismatches != 0) begin
        $display("chain %2d (%s): stitched with %0d flops, measured %0d, polarity %s, %0d bits wrong", k, name,
                 length, measured, level == inversion ? "right" : "wrong", mismatches);
        failures++;
      end else begin
        $display("chain %2d (%s): %0d flops, %s, %0d bits shifted through", k, name, length,
                 inversion ? "inverting" : "not inverting", cycles - inject);
      end
    end
  endtask

  initial begin
    string path;
    int longest;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN FAIL: no +chains=FILE");
    read_chains(path);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) longest = longest > stitched[k] ? longest : stitched[k];

    // Each clock shifts alone, so a chain that holds a flop of the other clock
    // stops there and fails.
    for (int clock = 0; clock < 2; clock++) begin
      if (clock_of.sum() with (int'(item == clock)) > 0) shift_clock(clock, longest);
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
      $finish;
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
  end

endmodule
