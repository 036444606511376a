`timescale 1ns/1ps

// Four-state check: from an unknown start, both resets must leave every control output known
module acu_xcheck_tb;
  import acu_pkg::*;

  logic clk;
  logic mgmt_clk;
  wire rst_n;
  wire mgmt_rst_n;
  logic [NUM_PORTS-1:0] host_valid;
  wire [NUM_PORTS-1:0] host_ready;
  logic [REQ_BITS-1:0] host_data [NUM_PORTS];
  wire [NUM_SLICES-1:0] mc_valid;
  logic [NUM_SLICES-1:0] mc_ready;
  wire [VRD_BITS-1:0] mc_data [NUM_SLICES];
  logic [BUS_BITS-1:0] dp_wr_in [NUM_SLICES];
  wire [BUS_BITS-1:0] dp_wr_out [NUM_SLICES];
  logic [BUS_BITS-1:0] dp_rd_in [NUM_SLICES];
  wire [BUS_BITS-1:0] dp_rd_out [NUM_SLICES];
  logic reg_req;
  logic reg_write;
  logic [REG_ADDR_BITS-1:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [TOP_CHAINS-1:0] scan_in;
  wire [TOP_CHAINS-1:0] scan_out;

  acu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .host0_req_valid(host_valid[0]),
    .host0_req_ready(host_ready[0]),
    .host0_req_data(host_data[0]),
    .host1_req_valid(host_valid[1]),
    .host1_req_ready(host_ready[1]),
    .host1_req_data(host_data[1]),
    .host2_req_valid(host_valid[2]),
    .host2_req_ready(host_ready[2]),
    .host2_req_data(host_data[2]),
    .host3_req_valid(host_valid[3]),
    .host3_req_ready(host_ready[3]),
    .host3_req_data(host_data[3]),
    .mc0_vrd_valid(mc_valid[0]),
    .mc0_vrd_ready(mc_ready[0]),
    .mc0_vrd_data(mc_data[0]),
    .mc1_vrd_valid(mc_valid[1]),
    .mc1_vrd_ready(mc_ready[1]),
    .mc1_vrd_data(mc_data[1]),
    .mc2_vrd_valid(mc_valid[2]),
    .mc2_vrd_ready(mc_ready[2]),
    .mc2_vrd_data(mc_data[2]),
    .mc3_vrd_valid(mc_valid[3]),
    .mc3_vrd_ready(mc_ready[3]),
    .mc3_vrd_data(mc_data[3]),
    .mc4_vrd_valid(mc_valid[4]),
    .mc4_vrd_ready(mc_ready[4]),
    .mc4_vrd_data(mc_data[4]),
    .mc5_vrd_valid(mc_valid[5]),
    .mc5_vrd_ready(mc_ready[5]),
    .mc5_vrd_data(mc_data[5]),
    .mc6_vrd_valid(mc_valid[6]),
    .mc6_vrd_ready(mc_ready[6]),
    .mc6_vrd_data(mc_data[6]),
    .mc7_vrd_valid(mc_valid[7]),
    .mc7_vrd_ready(mc_ready[7]),
    .mc7_vrd_data(mc_data[7]),
    .dp0_wr_in(dp_wr_in[0]),
    .dp0_wr_out(dp_wr_out[0]),
    .dp0_rd_in(dp_rd_in[0]),
    .dp0_rd_out(dp_rd_out[0]),
    .dp1_wr_in(dp_wr_in[1]),
    .dp1_wr_out(dp_wr_out[1]),
    .dp1_rd_in(dp_rd_in[1]),
    .dp1_rd_out(dp_rd_out[1]),
    .dp2_wr_in(dp_wr_in[2]),
    .dp2_wr_out(dp_wr_out[2]),
    .dp2_rd_in(dp_rd_in[2]),
    .dp2_rd_out(dp_rd_out[2]),
    .dp3_wr_in(dp_wr_in[3]),
    .dp3_wr_out(dp_wr_out[3]),
    .dp3_rd_in(dp_rd_in[3]),
    .dp3_rd_out(dp_rd_out[3]),
    .dp4_wr_in(dp_wr_in[4]),
    .dp4_wr_out(dp_wr_out[4]),
    .dp4_rd_in(dp_rd_in[4]),
    .dp4_rd_out(dp_rd_out[4]),
    .dp5_wr_in(dp_wr_in[5]),
    .dp5_wr_out(dp_wr_out[5]),
    .dp5_rd_in(dp_rd_in[5]),
    .dp5_rd_out(dp_rd_out[5]),
    .dp6_wr_in(dp_wr_in[6]),
    .dp6_wr_out(dp_wr_out[6]),
    .dp6_rd_in(dp_rd_in[6]),
    .dp6_rd_out(dp_rd_out[6]),
    .dp7_wr_in(dp_wr_in[7]),
    .dp7_wr_out(dp_wr_out[7]),
    .dp7_rd_in(dp_rd_in[7]),
    .dp7_rd_out(dp_rd_out[7]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  acu_xcheck_resets resets (
    .clk(clk),
    .mgmt_clk(mgmt_clk),
    .rst_n(rst_n),
    .mgmt_rst_n(mgmt_rst_n)
  );

  integer cycle;
  integer unknown;
  integer acks;
  logic [31:0] status;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    mgmt_clk = 1'b0;
    #1.37;
    forever #2.5 mgmt_clk = ~mgmt_clk;
  end

  // quiet inputs
  initial begin
    host_valid = '0;
    mc_ready = '1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int i = 0; i < NUM_PORTS; i++) host_data[i] = '0;
    for (int i = 0; i < NUM_SLICES; i++) begin
      dp_wr_in[i] = '0;
      dp_rd_in[i] = '0;
    end
  end

  // control outputs, from the fourth clk cycle on
  initial begin
    cycle = 0;
    unknown = 0;
    forever begin
      @(negedge clk);
      cycle = cycle + 1;
      if (cycle >= 4) begin
        if ($isunknown(host_ready) || $isunknown(mc_valid) || $isunknown(reg_ack) || $isunknown(scan_out)) begin
          unknown = unknown + 1;
          if (unknown <= 5)
            $display("cycle %0d: unknown control output: host ready %b, verdict valid %b, reg_ack %b, scan_out %h",
                     cycle, host_ready, mc_valid, reg_ack, scan_out);
        end
      end
    end
  end

  // one register read once the clear is over, so that reg_ack is seen to work
  initial begin
    acks = 0;
    #400;
    @(negedge mgmt_clk);
    reg_req = 1'b1;
    reg_addr = REG_STATUS;
    repeat (4) begin
      @(negedge mgmt_clk);
      if (reg_ack === 1'b1) begin
        acks = acks + 1;
        status = reg_rdata;
      end
    end
    reg_req = 1'b0;
    #20;
    $display("%0d clk cycles checked, %0d with an unknown control output, STATUS %h", cycle - 3, unknown, status);
    if (unknown == 0 && acks == 1 && status[0] === 1'b1) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
