// Round-robin arbiter over a slice's four stations, combinational into the slice's input register
module acu_slice_arbiter
  import acu_pkg::*;
#(
  parameter int INPUTS = NUM_PORTS,
  parameter int WIDTH = SREQ_BITS
) (
  input  logic                         clk,
  input  logic                         reset_n,

  input  logic [INPUTS-1:0]            in_valid,
  input  logic [INPUTS-1:0][WIDTH-1:0] in_data,
  output logic [INPUTS-1:0]            in_pop,

  input  logic                         slice_ready,
  output logic                         req_valid,
  output logic [WIDTH-1:0]             req_data
);

  localparam int INDEX_BITS = $clog2(INPUTS);

  logic [INDEX_BITS-1:0] last_q;
  logic [INDEX_BITS-1:0] grant_index;
  logic [INPUTS-1:0]     grant;

  // first waiting station after the one served last
  always_comb begin
    grant = '0;
    grant_index = last_q;
    for (int step = INPUTS; step >= 1; step--) begin
      if (in_valid[(int'(last_q) + step) % INPUTS]) begin
        grant = '0;
        grant[(int'(last_q) + step) % INPUTS] = 1'b1;
        grant_index = INDEX_BITS'((int'(last_q) + step) % INPUTS);
      end
    end
  end

  always_comb begin
    req_data = '0;
    for (int i = 0; i < INPUTS; i++) begin
      req_data = req_data | (in_data[i] & {WIDTH{grant[i]}});
    end
  end

  assign req_valid = slice_ready & (|in_valid);
  assign in_pop = grant & {INPUTS{slice_ready}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_q <= INDEX_BITS'(INPUTS - 1);
    end else if (req_valid) begin
      last_q <= grant_index;
    end
  end

endmodule
