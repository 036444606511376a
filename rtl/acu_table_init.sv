// Table clear after reset, then the window's credits, one a cycle
module acu_table_init #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clearing,
  output logic [7:0] clear_row,
  output logic       credit,
  output logic       ready
);

  localparam logic [8:0] LAST_STEP = 9'(256 + WINDOW_DEPTH);

  logic [8:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (step != LAST_STEP) begin
      step <= step + 9'd1;
    end
  end

  assign clearing = ~step[8];
  assign clear_row = step[7:0];
  assign ready = step[8];
  assign credit = step[8] && (step != LAST_STEP);

endmodule
