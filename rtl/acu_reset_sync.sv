// Reset synchronizer: asserted at once, released two clocks after the pin rises
module acu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // test mode hands the pin straight to the registers
  assign rst_sync_n = test_mode ? rst_n : stage[1];

endmodule
