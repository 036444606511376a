// Donghae-ACU top level. A request goes from its host port through the port station onto the port's bus, waits
// in one station beside its slice and enters the slice through that slice's arbiter. Extent commands come from
// the register port through the command handshake to the update sequencer, which broadcasts updates along the
// row and collects the slices' responses.
module acu_top
  import acu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,

  input  logic         host0_req_valid,
  output logic         host0_req_ready,
  input  logic [95:0]  host0_req_data,
  input  logic         host1_req_valid,
  output logic         host1_req_ready,
  input  logic [95:0]  host1_req_data,
  input  logic         host2_req_valid,
  output logic         host2_req_ready,
  input  logic [95:0]  host2_req_data,
  input  logic         host3_req_valid,
  output logic         host3_req_ready,
  input  logic [95:0]  host3_req_data,

  output logic         mc0_vrd_valid,
  input  logic         mc0_vrd_ready,
  output logic [100:0] mc0_vrd_data,
  output logic         mc1_vrd_valid,
  input  logic         mc1_vrd_ready,
  output logic [100:0] mc1_vrd_data,
  output logic         mc2_vrd_valid,
  input  logic         mc2_vrd_ready,
  output logic [100:0] mc2_vrd_data,
  output logic         mc3_vrd_valid,
  input  logic         mc3_vrd_ready,
  output logic [100:0] mc3_vrd_data,
  output logic         mc4_vrd_valid,
  input  logic         mc4_vrd_ready,
  output logic [100:0] mc4_vrd_data,
  output logic         mc5_vrd_valid,
  input  logic         mc5_vrd_ready,
  output logic [100:0] mc5_vrd_data,
  output logic         mc6_vrd_valid,
  input  logic         mc6_vrd_ready,
  output logic [100:0] mc6_vrd_data,
  output logic         mc7_vrd_valid,
  input  logic         mc7_vrd_ready,
  output logic [100:0] mc7_vrd_data,

  input  logic [575:0] dp0_wr_in,
  output logic [575:0] dp0_wr_out,
  input  logic [575:0] dp0_rd_in,
  output logic [575:0] dp0_rd_out,
  input  logic [575:0] dp1_wr_in,
  output logic [575:0] dp1_wr_out,
  input  logic [575:0] dp1_rd_in,
  output logic [575:0] dp1_rd_out,
  input  logic [575:0] dp2_wr_in,
  output logic [575:0] dp2_wr_out,
  input  logic [575:0] dp2_rd_in,
  output logic [575:0] dp2_rd_out,
  input  logic [575:0] dp3_wr_in,
  output logic [575:0] dp3_wr_out,
  input  logic [575:0] dp3_rd_in,
  output logic [575:0] dp3_rd_out,
  input  logic [575:0] dp4_wr_in,
  output logic [575:0] dp4_wr_out,
  input  logic [575:0] dp4_rd_in,
  output logic [575:0] dp4_rd_out,
  input  logic [575:0] dp5_wr_in,
  output logic [575:0] dp5_wr_out,
  input  logic [575:0] dp5_rd_in,
  output logic [575:0] dp5_rd_out,
  input  logic [575:0] dp6_wr_in,
  output logic [575:0] dp6_wr_out,
  input  logic [575:0] dp6_rd_in,
  output logic [575:0] dp6_rd_out,
  input  logic [575:0] dp7_wr_in,
  output logic [575:0] dp7_wr_out,
  input  logic [575:0] dp7_rd_in,
  output logic [575:0] dp7_rd_out,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [3:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  // A slice station holds three requests. With the ready and the bus both registered, a freed entry is refilled
  // three cycles later, so two entries would give a port only two requests in three cycles.
  localparam int STATION_DEPTH = 3;
  localparam int OWN_CHAINS = TOP_CHAINS - NUM_SLICES * SLICE_CHAINS;

  logic main_reset_n;
  logic mgmt_reset_n;

  logic [NUM_PORTS-1:0]                    host_valid;
  logic [NUM_PORTS-1:0]                    host_ready;
  logic [NUM_PORTS-1:0][REQ_BITS-1:0]      host_data;
  logic [NUM_SLICES-1:0]                   vrd_valid;
  logic [NUM_SLICES-1:0]                   vrd_ready;
  logic [NUM_SLICES-1:0][VRD_BITS-1:0]     vrd_data;
  logic [NUM_SLICES-1:0][BUS_BITS-1:0]     wr_in;
  logic [NUM_SLICES-1:0][BUS_BITS-1:0]     wr_out;
  logic [NUM_SLICES-1:0][BUS_BITS-1:0]     rd_in;
  logic [NUM_SLICES-1:0][BUS_BITS-1:0]     rd_out;

  // request buses
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0]    bus_valid;
  logic [NUM_PORTS-1:0][SREQ_BITS-1:0]     bus_data;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0]    station_ready;
  logic                                    slices_ready;

  // host masks and reject counters
  logic [NUM_PORTS-1:0]                    mask_write;
  logic [NUM_HOSTS-1:0]                    mask_data;
  logic [NUM_PORTS-1:0][31:0]              reject_count;

  // updates, credits and responses
  logic [NUM_SLICES-1:0]                   upd_valid;
  logic [UPD_BITS-1:0]                     upd_data;
  logic [NUM_SLICES-1:0]                   credit;
  logic [NUM_SLICES-1:0]                   rsp_valid;
  logic [NUM_SLICES-1:0][RSP_BITS-1:0]     rsp_data;
  logic [NUM_SLICES-1:0]                   slice_cleared;
  logic [7:0]                              ack_count;
  logic                                    ack_error;
  logic                                    read_valid;
  logic [31:0]                             read_value;

  // command handshake
  logic                                    request_toggle;
  logic [2:0]                              cmd_code;
  logic [12:0]                             cmd_block;
  logic [15:0]                             cmd_count;
  logic [18:0]                             cmd_host;
  logic [17:0]                             cmd_flip;
  logic                                    main_ready;
  logic                                    start;
  logic                                    stop;
  logic                                    busy;
  logic                                    done;
  logic [2:0]                              done_code;
  logic [31:0]                             done_value;
  logic                                    done_toggle;
  logic [2:0]                              result_code;
  logic [31:0]                             result_value;

  logic [NUM_SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_out;

  // ports as arrays
  assign host_valid[0] = host0_req_valid;
  assign host0_req_ready = host_ready[0];
  assign host_data[0] = host0_req_data;
  assign host_valid[1] = host1_req_valid;
  assign host1_req_ready = host_ready[1];
  assign host_data[1] = host1_req_data;
  assign host_valid[2] = host2_req_valid;
  assign host2_req_ready = host_ready[2];
  assign host_data[2] = host2_req_data;
  assign host_valid[3] = host3_req_valid;
  assign host3_req_ready = host_ready[3];
  assign host_data[3] = host3_req_data;

  assign mc0_vrd_valid = vrd_valid[0];
  assign vrd_ready[0] = mc0_vrd_ready;
  assign mc0_vrd_data = vrd_data[0];
  assign mc1_vrd_valid = vrd_valid[1];
  assign vrd_ready[1] = mc1_vrd_ready;
  assign mc1_vrd_data = vrd_data[1];
  assign mc2_vrd_valid = vrd_valid[2];
  assign vrd_ready[2] = mc2_vrd_ready;
  assign mc2_vrd_data = vrd_data[2];
  assign mc3_vrd_valid = vrd_valid[3];
  assign vrd_ready[3] = mc3_vrd_ready;
  assign mc3_vrd_data = vrd_data[3];
  assign mc4_vrd_valid = vrd_valid[4];
  assign vrd_ready[4] = mc4_vrd_ready;
  assign mc4_vrd_data = vrd_data[4];
  assign mc5_vrd_valid = vrd_valid[5];
  assign vrd_ready[5] = mc5_vrd_ready;
  assign mc5_vrd_data = vrd_data[5];
  assign mc6_vrd_valid = vrd_valid[6];
  assign vrd_ready[6] = mc6_vrd_ready;
  assign mc6_vrd_data = vrd_data[6];
  assign mc7_vrd_valid = vrd_valid[7];
  assign vrd_ready[7] = mc7_vrd_ready;
  assign mc7_vrd_data = vrd_data[7];

  assign wr_in[0] = dp0_wr_in;
  assign dp0_wr_out = wr_out[0];
  assign rd_in[0] = dp0_rd_in;
  assign dp0_rd_out = rd_out[0];
  assign wr_in[1] = dp1_wr_in;
  assign dp1_wr_out = wr_out[1];
  assign rd_in[1] = dp1_rd_in;
  assign dp1_rd_out = rd_out[1];
  assign wr_in[2] = dp2_wr_in;
  assign dp2_wr_out = wr_out[2];
  assign rd_in[2] = dp2_rd_in;
  assign dp2_rd_out = rd_out[2];
  assign wr_in[3] = dp3_wr_in;
  assign dp3_wr_out = wr_out[3];
  assign rd_in[3] = dp3_rd_in;
  assign dp3_rd_out = rd_out[3];
  assign wr_in[4] = dp4_wr_in;
  assign dp4_wr_out = wr_out[4];
  assign rd_in[4] = dp4_rd_in;
  assign dp4_rd_out = rd_out[4];
  assign wr_in[5] = dp5_wr_in;
  assign dp5_wr_out = wr_out[5];
  assign rd_in[5] = dp5_rd_in;
  assign dp5_rd_out = rd_out[5];
  assign wr_in[6] = dp6_wr_in;
  assign dp6_wr_out = wr_out[6];
  assign rd_in[6] = dp6_rd_in;
  assign dp6_rd_out = rd_out[6];
  assign wr_in[7] = dp7_wr_in;
  assign dp7_wr_out = wr_out[7];
  assign rd_in[7] = dp7_rd_in;
  assign dp7_rd_out = rd_out[7];

  // resets
  acu_reset_sync u_main_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (main_reset_n)
  );

  acu_reset_sync u_mgmt_reset (
    .clk        (mgmt_clk),
    .rst_n      (mgmt_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (mgmt_reset_n)
  );

  // host ports and port stations
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic                  in_valid;
    logic [SREQ_BITS-1:0]  in_data;
    logic [NUM_SLICES-1:0] in_dest;
    logic                  in_taken;
    logic                  station_full;

    acu_host_port #(
      .PORT (p)
    ) u_host_port (
      .clk          (clk),
      .rst_n        (rst_n),
      .reset_n      (main_reset_n),
      .test_mode    (test_mode),
      .test_enable  (scan_en),
      .slices_ready (slices_ready),
      .host_valid   (host_valid[p]),
      .host_ready   (host_ready[p]),
      .host_data    (host_data[p]),
      .out_valid    (in_valid),
      .out_data     (in_data),
      .out_dest     (in_dest),
      .out_taken    (in_taken),
      .station_full (station_full),
      .mask_write   (mask_write[p]),
      .mask_data    (mask_data),
      .reject_count (reject_count[p])
    );

    acu_port_station u_port_station (
      .clk         (clk),
      .reset_n     (main_reset_n),
      .test_enable (scan_en),
      .in_valid    (in_valid),
      .in_data     (in_data),
      .in_dest     (in_dest),
      .in_taken    (in_taken),
      .full_next   (station_full),
      .dest_ready  (station_ready[p]),
      .bus_valid   (bus_valid[p]),
      .bus_data    (bus_data[p])
    );
  end

  // slices with their stations, arbiter and link
  for (genvar c = 0; c < NUM_SLICES; c++) begin : g_slice
    logic [NUM_PORTS-1:0]                head_valid;
    logic [NUM_PORTS-1:0][SREQ_BITS-1:0] head_data;
    logic [NUM_PORTS-1:0]                head_pop;
    logic                                req_valid;
    logic                                req_ready;
    logic [SREQ_BITS-1:0]                req_data;
    logic                                slice_upd_valid;
    logic [UPD_BITS-1:0]                 slice_upd_data;
    logic                                slice_credit;
    logic                                slice_rsp_valid;
    logic                                slice_rsp_ready;
    logic [RSP_BITS-1:0]                 slice_rsp_data;

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_station
      acu_bus_station #(
        .WIDTH (SREQ_BITS),
        .DEPTH (STATION_DEPTH)
      ) u_station (
        .clk         (clk),
        .reset_n     (main_reset_n),
        .test_enable (scan_en),
        .in_valid    (bus_valid[p][c]),
        .in_data     (bus_data[p]),
        .in_ready    (station_ready[p][c]),
        .out_valid   (head_valid[p]),
        .out_data    (head_data[p]),
        .out_ready   (head_pop[p])
      );
    end

    acu_slice_arbiter u_arbiter (
      .clk         (clk),
      .reset_n     (main_reset_n),
      .in_valid    (head_valid),
      .in_data     (head_data),
      .in_pop      (head_pop),
      .slice_ready (req_ready),
      .req_valid   (req_valid),
      .req_data    (req_data)
    );

    acu_slice_link u_link (
      .clk           (clk),
      .reset_n       (main_reset_n),
      .test_enable   (scan_en),
      .bus_upd_valid (upd_valid[c]),
      .bus_upd_data  (upd_data),
      .upd_valid     (slice_upd_valid),
      .upd_data      (slice_upd_data),
      .upd_credit    (slice_credit),
      .credit        (credit[c]),
      .rsp_valid     (slice_rsp_valid),
      .rsp_ready     (slice_rsp_ready),
      .rsp_data      (slice_rsp_data),
      .out_valid     (rsp_valid[c]),
      .out_data      (rsp_data[c]),
      .req_ready     (req_ready),
      .cleared       (slice_cleared[c])
    );

    acu_slice u_slice (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_valid  (req_valid),
      .req_ready  (req_ready),
      .req_data   (req_data),
      .vrd_valid  (vrd_valid[c]),
      .vrd_ready  (vrd_ready[c]),
      .vrd_data   (vrd_data[c]),
      .upd_valid  (slice_upd_valid),
      .upd_data   (slice_upd_data),
      .upd_credit (slice_credit),
      .rsp_valid  (slice_rsp_valid),
      .rsp_ready  (slice_rsp_ready),
      .rsp_data   (slice_rsp_data),
      .dp_wr_in   (wr_in[c]),
      .dp_wr_out  (wr_out[c]),
      .dp_rd_in   (rd_in[c]),
      .dp_rd_out  (rd_out[c]),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .scan_in    (scan_in[OWN_CHAINS + SLICE_CHAINS * c +: SLICE_CHAINS]),
      .scan_out   (slice_scan_out[c])
    );
  end

  // update path
  acu_update_sequencer u_sequencer (
    .clk          (clk),
    .reset_n      (main_reset_n),
    .test_enable  (scan_en),
    .start        (start),
    .stop         (stop),
    .cmd_code     (cmd_code),
    .cmd_block    (cmd_block),
    .cmd_count    (cmd_count),
    .cmd_host     (cmd_host),
    .cmd_flip     (cmd_flip),
    .busy         (busy),
    .done         (done),
    .done_code    (done_code),
    .done_value   (done_value),
    .upd_valid    (upd_valid),
    .upd_data     (upd_data),
    .credit_in    (credit),
    .ack_count    (ack_count),
    .ack_error    (ack_error),
    .read_valid   (read_valid),
    .read_value   (read_value),
    .mask_write   (mask_write),
    .mask_data    (mask_data),
    .reject_count (reject_count)
  );

  acu_rsp_collector u_collector (
    .clk         (clk),
    .reset_n     (main_reset_n),
    .test_enable (scan_en),
    .in_valid    (rsp_valid),
    .in_data     (rsp_data),
    .ack_count   (ack_count),
    .ack_error   (ack_error),
    .read_valid  (read_valid),
    .read_value  (read_value)
  );

  // command handshake between the clock domains
  acu_cmd_port u_cmd_port (
    .clk            (clk),
    .reset_n        (main_reset_n),
    .test_enable    (scan_en),
    .request_toggle (request_toggle),
    .mgmt_reset_n   (mgmt_reset_n),
    .slice_cleared  (slice_cleared),
    .slices_ready   (slices_ready),
    .main_ready     (main_ready),
    .start          (start),
    .stop           (stop),
    .busy           (busy),
    .done           (done),
    .done_code      (done_code),
    .done_value     (done_value),
    .done_toggle    (done_toggle),
    .result_code    (result_code),
    .result_value   (result_value)
  );

  acu_reg_port u_reg_port (
    .clk            (mgmt_clk),
    .reset_n        (mgmt_reset_n),
    .test_enable    (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request_toggle (request_toggle),
    .cmd_code       (cmd_code),
    .cmd_block      (cmd_block),
    .cmd_count      (cmd_count),
    .cmd_host       (cmd_host),
    .cmd_flip       (cmd_flip),
    .main_ready     (main_ready),
    .done_toggle    (done_toggle),
    .result_code    (result_code),
    .result_value   (result_value)
  );

  // Chains 0 to 7 are the top's own. The scan step stitches them and connects their inputs, so the RTL leaves
  // scan_in[7:0] unread and ties their outputs low.
  assign scan_out = {slice_scan_out, OWN_CHAINS'(0)};

endmodule
