// Self-checking top-level testbench of acu_top
module acu_tb;
  import acu_pkg::*;
  import acu_ref_model::*;
  import acu_scoreboard::*;

  // clocks and resets
  real period_ns = 1.0;
  real mgmt_half_ns = 2.502;
  real mgmt_phase_ns = 0.61;
  logic clk = '0;
  logic mgmt_clk = '0;
  logic rst_n = '0;
  logic mgmt_rst_n = '0;

  // ports
  logic [NUM_PORTS-1:0] host_valid = '0;
  logic [NUM_PORTS-1:0] host_ready;
  logic [REQ_BITS-1:0] host_data [NUM_PORTS] = '{default: '0};
  logic [NUM_SLICES-1:0] mc_valid;
  logic [NUM_SLICES-1:0] mc_ready = '0;
  logic [VRD_BITS-1:0] mc_data [NUM_SLICES];
  logic [BUS_BITS-1:0] dp_wr_in [NUM_SLICES] = '{default: '0};
  logic [BUS_BITS-1:0] dp_wr_out [NUM_SLICES];
  logic [BUS_BITS-1:0] dp_rd_in [NUM_SLICES] = '{default: '0};
  logic [BUS_BITS-1:0] dp_rd_out [NUM_SLICES];
  logic reg_req = '0;
  logic reg_write = '0;
  logic [REG_ADDR_BITS-1:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = '0;
  logic test_mode = '0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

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

  acu_model model;
  acu_scoreboard scoreboard;
  string test_name;
  int seed = 0;

  // cycle bookkeeping
  longint cycle = 0;
  bit checks_on = 0;
  bit mgmt_checks_on = 0;
  longint quiet_until = 0;
  int main_epoch = 0;
  int mgmt_epoch = 0;
  bit main_ready_state = 0;
  bit test_started = 0;
  bit debug = 0;
  realtime main_fall_time = 0;

  // host port drivers
  logic [REQ_BITS-1:0] host_queue [NUM_PORTS][$];
  bit host_take [NUM_PORTS] = '{default: 0};

  // verdict ports
  int mc_ready_pct [NUM_SLICES] = '{default: 0};
  bit mc_stall [NUM_SLICES] = '{default: 0};
  bit mc_lockstep = 0;
  bit mc_take [NUM_SLICES] = '{default: 0};
  logic [VRD_BITS-1:0] mc_sampled [NUM_SLICES] = '{default: '0};
  bit mc_waiting [NUM_SLICES] = '{default: 0};
  logic [VRD_BITS-1:0] mc_wait_data [NUM_SLICES] = '{default: '0};
  longint mc_verdicts [NUM_SLICES] = '{default: 0};
  bit sampled_rst_n = 0;
  int take_epoch = 0;
  int latency_max = 0;
  logic [REQ_BITS-1:0] watch_data = '0;
  bit watch_seen = 0;
  logic [VRD_BITS-1:0] watch_verdict = '0;
  int watch_latency = 0;
  logic [2:0] expected_cause [logic [REQ_BITS-1:0]];
  localparam logic [2:0] CAUSE_PENDING = 3'd7;
  logic [2:0] tracked_cause [logic [REQ_BITS-1:0]];
  int exact_latency_channel = -1;
  longint exact_latency_checked = 0;

  // the update's own slot, seen as the first gap in a saturated verdict stream
  int slot_channel = -1;
  bit slot_armed = 0;
  int slot_version = 0;
  longint slot_gap = 0;
  longint slot_last = 0;
  longint slot_before = 0;
  longint slot_after = 0;
  int slot_commands = 0;
  longint slot_verdicts = 0;

  // feedthrough
  logic [BUS_BITS-1:0] dp_wr_captured [NUM_SLICES] = '{default: '0};
  logic [BUS_BITS-1:0] dp_rd_captured [NUM_SLICES] = '{default: '0};
  bit dp_toggle = 0;
  longint dp_checked = 0;

  // traffic settings
  localparam int CHANNELS_RANDOM = 0;
  localparam int CHANNELS_DISTINCT = 1;
  localparam int CHANNELS_FIXED = 2;
  bit traffic_on = 0;
  logic [NUM_PORTS-1:0] traffic_ports = '0;
  int valid_pct = 0;
  int channel_mode = 0;
  int fixed_channel = 0;
  int hot_first = 0;
  int hot_count = 0;
  int hot_pct = 0;
  int owned_pct = 0;
  int write_pct = 0;
  int forged_pct = 0;
  int range_pct = 0;
  int stream_block [NUM_PORTS] = '{default: 0};
  int stream_host [NUM_PORTS] = '{default: 0};
  int stream_write_pct [NUM_PORTS] = '{default: 0};

  // register port
  bit ack_sampled = 0;
  logic [31:0] rdata_sampled = '0;
  bit ack_previous = 0;
  logic [31:0] arg_cache [4] = '{default: '0};
  bit arg_cache_valid [4] = '{default: 0};
  logic [31:0] last_result_value = '0;
  bit ack_grace = 0;
  bit command_issued = 0;
  longint last_command_cycles = 0;

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'($urandom % limit);
  endfunction

  function automatic bit chance(int pct);
    return random_below(100) < pct;
  endfunction

  function automatic logic [BUS_BITS-1:0] random_bus();
    logic [BUS_BITS-1:0] value;
    for (int w = 0; w < BUS_BITS / 32; w++) value[32 * w +: 32] = $urandom;
    return value;
  endfunction

  function void error(string text);
    scoreboard.error(text);
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // mgmt_clk runs 0.08% slow so that its phase walks against clk
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    mgmt_half_ns = 2.502;
    mgmt_phase_ns = 0.61 + 0.53 * (seed % 7);
    mgmt_clk = 1'b0;
    #(mgmt_phase_ns);
    forever #(mgmt_half_ns) mgmt_clk = ~mgmt_clk;
  end

  // Everything is done at the falling edge: the transfers of the rising edge before are taken, outputs are
  // checked, and new inputs are driven. Fewer time steps keep the simulation fast.
  initial begin
    cycle = 0;
    forever begin
      @(negedge clk);
      cycle++;
      apply_edge();
      sample_cycle();
      drive_cycle();
      take_epoch = main_epoch;
      for (int p = 0; p < NUM_PORTS; p++) host_take[p] = host_valid[p] && host_ready[p];
      for (int c = 0; c < NUM_SLICES; c++) begin
        mc_take[c] = mc_valid[c] && mc_ready[c];
        mc_waiting[c] = mc_valid[c] && !mc_ready[c] && rst_n;
        mc_wait_data[c] = mc_data[c];
      end
    end
  end

  function void sample_cycle();
    sampled_rst_n = rst_n;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (checks_on && (!rst_n || cycle < quiet_until) && host_ready[p])
        error($sformatf("host%0d_req_ready is 1 during %s", p, rst_n ? "the table clear" : "reset"));
    end
    for (int c = 0; c < NUM_SLICES; c++) begin
      mc_sampled[c] = mc_data[c];
      if (checks_on && (!rst_n || cycle < quiet_until) && mc_valid[c])
        error($sformatf("mc%0d_vrd_valid is 1 during %s", c, rst_n ? "the table clear" : "reset"));
      if (checks_on && mc_waiting[c] && rst_n && (!mc_valid[c] || mc_data[c] != mc_wait_data[c]))
        error($sformatf("mc%0d: waiting verdict changed before it was taken", c));
      if (checks_on && dp_checked > 0) begin
        if (dp_wr_out[c] != dp_wr_captured[c]) error($sformatf("dp%0d_wr_out is not dp%0d_wr_in one cycle later", c, c));
        if (dp_rd_out[c] != dp_rd_captured[c]) error($sformatf("dp%0d_rd_out is not dp%0d_rd_in one cycle later", c, c));
      end
    end
  endfunction

  // A main reset that falls between the sample and the rising edge voids that edge's transfers: the request
  // stays queued, and a verdict of the old epoch is dropped.
  function void apply_edge();
    int latency;
    if (take_epoch != main_epoch) begin
      for (int p = 0; p < NUM_PORTS; p++) host_take[p] = 0;
      for (int c = 0; c < NUM_SLICES; c++) mc_take[c] = 0;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!host_take[p]) continue;
      host_take[p] = 0;
      if (!sampled_rst_n) continue;
      if (host_queue[p].size() == 0) begin
        error($sformatf("host%0d: transfer with no request queued", p));
        continue;
      end
      scoreboard.accept(p, host_queue[p][0], cycle);
      void'(host_queue[p].pop_front());
    end
    for (int c = 0; c < NUM_SLICES; c++) begin
      if (!mc_take[c]) continue;
      mc_take[c] = 0;
      if (!sampled_rst_n) continue;
      latency = scoreboard.verdict(c, mc_sampled[c], cycle);
      if (mc_sampled[c][REQ_BITS-1:0] == watch_data) begin
        watch_seen = 1;
        watch_verdict = mc_sampled[c];
        watch_latency = latency;
      end
      mc_verdicts[c]++;
      if (latency > latency_max) latency_max = latency;
      if (c == exact_latency_channel && latency >= 0) begin
        exact_latency_checked++;
        if (latency != 10)
          error($sformatf("mc%0d: latency %0d cycles while updates use the stream's idle cycles, 10 expected", c,
                          latency));
      end
      if (c == slot_channel && latency >= 0) check_slot();
      if (tracked_cause.exists(mc_sampled[c][REQ_BITS-1:0]))
        tracked_cause[mc_sampled[c][REQ_BITS-1:0]] = mc_sampled[c][VRD_CAUSE_LSB +: 3];
      if (expected_cause.exists(mc_sampled[c][REQ_BITS-1:0])) begin
        if (mc_sampled[c][VRD_CAUSE_LSB +: 3] != expected_cause[mc_sampled[c][REQ_BITS-1:0]])
          error($sformatf("mc%0d: %s, expected cause %0d", c, scoreboard.describe(mc_sampled[c]),
                          expected_cause[mc_sampled[c][REQ_BITS-1:0]]));
        expected_cause.delete(mc_sampled[c][REQ_BITS-1:0]);
      end
    end
    for (int c = 0; c < NUM_SLICES; c++) begin
      dp_wr_captured[c] = dp_wr_in[c];
      dp_rd_captured[c] = dp_rd_in[c];
    end
    if (checks_on && sampled_rst_n) dp_checked++;
    if (scoreboard.errors >= scoreboard.max_errors) fail_now("too many errors");
  endfunction

  // Verdicts before the gap were taken ahead of the update and must match the old state, the rest the new one.
  function void check_slot();
    if (slot_armed && slot_gap < 0 && cycle > slot_last + 1) slot_gap = slot_last + 1;
    slot_last = cycle;
    if (!slot_armed) return;
    if (slot_gap < 0) begin
      slot_before++;
      if (scoreboard.last_low > slot_version - 1)
        error($sformatf("mc%0d: verdict ahead of the update's slot shows the new state", slot_channel));
    end else begin
      slot_after++;
      if (scoreboard.last_high < slot_version)
        error($sformatf("mc%0d: verdict behind the update's slot (gap at cycle %0d) shows the old state",
                        slot_channel, slot_gap));
    end
  endfunction

  function void drive_cycle();
    int channels [NUM_SLICES];
    int swap;
    int other;
    bit shared_ready;
    if (traffic_on) begin
      for (int c = 0; c < NUM_SLICES; c++) channels[c] = c;
      for (int c = NUM_SLICES - 1; c > 0; c--) begin
        other = random_below(c + 1);
        swap = channels[c];
        channels[c] = channels[other];
        channels[other] = swap;
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (!traffic_ports[p] || host_queue[p].size() != 0) continue;
        if (stream_block[p] < 0 && !chance(valid_pct)) continue;
        case (channel_mode)
          CHANNELS_DISTINCT: host_queue[p].push_back(random_request(p, channels[p]));
          CHANNELS_FIXED: host_queue[p].push_back(random_request(p, fixed_channel));
          default: host_queue[p].push_back(random_request(p, random_below(NUM_SLICES)));
        endcase
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      host_valid[p] = host_queue[p].size() != 0;
      if (host_valid[p]) host_data[p] = host_queue[p][0];
    end
    shared_ready = chance(mc_ready_pct[0]);
    for (int c = 0; c < NUM_SLICES; c++) begin
      if (mc_stall[c]) mc_ready[c] = 1'b0;
      else if (mc_lockstep) mc_ready[c] = mc_ready_pct[c] >= 100 ? 1'b1 : shared_ready;
      else mc_ready[c] = chance(mc_ready_pct[c]);
    end
    if (dp_toggle) begin
      for (int c = 0; c < NUM_SLICES; c++) begin
        dp_wr_in[c] = random_bus();
        dp_rd_in[c] = random_bus();
      end
    end
    scan_in = {$urandom, $urandom};
  endfunction

  // register port monitor at the falling edge of mgmt_clk
  initial begin
    ack_previous = 0;
    forever begin
      @(negedge mgmt_clk);
      ack_sampled = reg_ack;
      rdata_sampled = reg_rdata;
      if (mgmt_checks_on) begin
        if (!mgmt_rst_n && reg_ack) error("reg_ack is 1 during the management reset");
        if (reg_ack && !reg_req) error("reg_ack with no request");
        if (reg_ack && ack_previous) error("reg_ack is 1 for more than one cycle");
      end
      ack_previous = reg_ack;
    end
  end

  function void fail_now(string reason);
    $display("ERROR: %0t: %s", $time, reason);
    $display("test %s: %0d errors", test_name, scoreboard.errors);
    scoreboard.report_pending(8);
    $display("BENCH FAIL");
    $finish(0);
  endfunction

  // requests
  function automatic logic [REQ_BITS-1:0] make_request(int port, int host, bit write, int channel, int index,
                                                       bit out_of_range);
    logic [REQ_BITS-1:0] request;
    logic [DPA_BITS-1:0] address;
    address = {$urandom, $urandom};
    address[DPA_CHANNEL_LSB +: 3] = 3'(channel);
    address[DPA_INDEX_LSB +: 10] = 10'(index);
    address[DPA_RANGE_LSB +: 7] = out_of_range ? 7'(1 + random_below(127)) : 7'd0;
    request = {$urandom, $urandom, $urandom};
    request[REQ_HOST_LSB +: 4] = 4'(host);
    request[REQ_OPCODE_LSB] = write;
    request[REQ_DPA_LSB +: DPA_BITS] = address;
    request[PORT_TAG_LSB +: 2] = 2'(port);
    return request;
  endfunction

  function automatic int pick_host(int port, bit forged);
    logic [15:0] mask;
    int candidates [$];
    mask = model.host_mask[port];
    for (int h = 0; h < NUM_HOSTS; h++) if (mask[h] != forged) candidates.push_back(h);
    if (candidates.size() == 0) return random_below(NUM_HOSTS);
    return candidates[random_below(candidates.size())];
  endfunction

  // blocks owned by a host in the standard setup: 16 private ones and 16 shared ones
  function automatic int owned_block(int host, int channel);
    if (chance(50)) return 16 * host + channel + 8 * random_below(2);
    return 384 + 16 * (host % 4) + channel + 8 * random_below(2);
  endfunction

  function automatic logic [REQ_BITS-1:0] random_request(int port, int channel);
    int host;
    int index;
    int block;
    if (stream_block[port] >= 0)
      return make_request(port, stream_host[port], chance(stream_write_pct[port]), stream_block[port] % NUM_SLICES,
                          stream_block[port] / NUM_SLICES, 0);
    host = pick_host(port, chance(forged_pct));
    if (chance(owned_pct)) begin
      block = owned_block(host, channel);
      index = block / NUM_SLICES;
    end else if (chance(hot_pct)) begin
      index = hot_first + random_below(hot_count);
    end else begin
      index = random_below(BLOCKS_PER_SLICE);
    end
    return make_request(port, host, chance(write_pct), channel, index, chance(range_pct));
  endfunction

  task automatic stream(int port, int host, int block, int write_share);
    stream_host[port] = host;
    stream_block[port] = block;
    stream_write_pct[port] = write_share;
  endtask

  task automatic stop_stream(int port);
    stream_block[port] = -1;
  endtask

  task automatic send(int port, logic [REQ_BITS-1:0] request);
    host_queue[port].push_back(request);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_mgmt_cycles(int count);
    repeat (count) @(posedge mgmt_clk);
  endtask

  task automatic traffic_defaults();
    traffic_on = 0;
    traffic_ports = '1;
    valid_pct = 100;
    channel_mode = CHANNELS_RANDOM;
    fixed_channel = 0;
    hot_first = 0;
    hot_count = 64;
    hot_pct = 80;
    owned_pct = 60;
    write_pct = 40;
    forged_pct = 3;
    range_pct = 2;
    for (int p = 0; p < NUM_PORTS; p++) stop_stream(p);
    mc_lockstep = 0;
    for (int c = 0; c < NUM_SLICES; c++) begin
      mc_ready_pct[c] = 100;
      mc_stall[c] = 0;
    end
  endtask

  // stop traffic and wait until every request has its verdict
  task automatic drain(int limit);
    longint start;
    traffic_on = 0;
    for (int c = 0; c < NUM_SLICES; c++) begin
      mc_stall[c] = 0;
      mc_ready_pct[c] = 100;
    end
    start = cycle;
    while ((scoreboard.pending_total() != 0 || host_queue[0].size() + host_queue[1].size() +
            host_queue[2].size() + host_queue[3].size() != 0) && cycle - start < limit)
      wait_cycles(1);
    if (scoreboard.pending_total() != 0) begin
      error($sformatf("%0d requests still without a verdict %0d cycles after traffic stopped",
                      scoreboard.pending_total(), limit));
      scoreboard.report_pending(8);
    end
  endtask

  // register port access; ok is 0 when a management reset cut it off
  task automatic engine_access(input bit write, input logic [3:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit ok, input int ack_limit = 3);
    int epoch;
    int edges;
    ok = 0;
    rdata = '0;
    @(negedge mgmt_clk);
    while (!mgmt_rst_n) @(negedge mgmt_clk);
    epoch = mgmt_epoch;
    if (ack_grace) ack_limit = 7;
    ack_grace = 0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    edges = 0;
    do begin
      @(posedge mgmt_clk);
      edges++;
      if (epoch != mgmt_epoch) begin
        @(negedge mgmt_clk);
        reg_req = 1'b0;
        return;
      end
    end while (!ack_sampled && edges < 64);
    if (!ack_sampled) error($sformatf("reg_ack never came for %s of address %0d", write ? "a write" : "a read", address));
    else if (edges < 2 || edges > ack_limit)
      error($sformatf("reg_ack came %0d cycles after reg_req was seen (one or two allowed)", edges - 1));
    rdata = rdata_sampled;
    ok = ack_sampled;
    @(negedge mgmt_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_wdata = $urandom;
  endtask

  task automatic engine_write(input logic [3:0] address, input logic [31:0] data, output bit ok);
    logic [31:0] unused;
    engine_access(1'b1, address, data, unused, ok);
  endtask

  task automatic engine_read(input logic [3:0] address, output logic [31:0] data, output bit ok);
    engine_access(1'b0, address, '0, data, ok);
  endtask

  task automatic engine_argument(int slot, logic [31:0] value, output bit ok);
    ok = 1;
    if (arg_cache_valid[slot] && arg_cache[slot] == value) return;
    engine_write(4'(REG_ARG_BLOCK + slot), value, ok);
    arg_cache[slot] = value;
    arg_cache_valid[slot] = ok;
  endtask

  task automatic engine_status(output logic [31:0] status, output bit ok);
    engine_read(REG_STATUS, status, ok);
    if (ok && status[31:6] != '0) error($sformatf("STATUS has unused bits set: %h", status));
    if (ok && status[1] && status[2]) error("STATUS shows busy and done together");
  endtask

  // poll STATUS until main ready
  // STATUS main ready crosses a two-stage synchronizer, so a reading taken within four mgmt_clk cycles of a
  // main reset's fall may still show the old 1 and is not trusted.
  task automatic engine_wait_ready(int limit_cycles, output bit ok);
    logic [31:0] status;
    longint start;
    realtime asked;
    start = cycle;
    ok = 0;
    while (cycle - start < limit_cycles) begin
      asked = $realtime;
      engine_status(status, ok);
      if (debug) $display("%0t: STATUS %h ok %0d", $time, status, ok);
      if (ok && status[1]) error("STATUS shows busy although no command is running");
      if (ok && status[0] && rst_n && asked > main_fall_time + 8.0 * mgmt_half_ns) begin
        main_ready_state = 1;
        return;
      end
    end
    ok = 0;
    error($sformatf("STATUS main ready stayed 0 for %0d cycles", limit_cycles));
  endtask

  // run one command through the register port and check its outcome
  task automatic engine_command(input command_t command, input bit strict, output int result,
                             output logic [31:0] value, output bit completed);
    outcome_t outcome;
    logic [31:0] status;
    bit ok;
    bit drains;
    int epoch;
    int management_epoch;
    int source_port;
    int channel;
    int host;
    longint low_count;
    longint high_count;
    longint start;
    completed = 0;
    result = -1;
    value = '0;
    management_epoch = mgmt_epoch;
    engine_argument(0, command.arg_block, ok);
    if (ok) engine_argument(1, command.arg_count, ok);
    if (ok) engine_argument(2, command.arg_host, ok);
    if (ok) engine_argument(3, command.arg_flip, ok);
    if (!ok || management_epoch != mgmt_epoch) return;

    source_port = int'(command.arg_block[1:0]);
    channel = int'(command.arg_block[2:0]);
    host = int'(command.arg_host[3:0]);
    low_count = command.arg_host[18] ? scoreboard.seen_port_rejects[source_port]
                                     : scoreboard.seen_slice_violations[channel][host];
    epoch = main_epoch;
    outcome = model.start(command, main_ready_state);
    if (debug)
      $display("%0t: %s block %0d count %0d host %h flip %h", $time, command_name(command.code), command.arg_block,
               command.arg_count, command.arg_host, command.arg_flip);
    if (outcome.changes_state) scoreboard.command_started();
    if (slot_channel >= 0 && outcome.changes_state) begin
      if (cycle > slot_last + 1) error($sformatf("mc%0d: verdict stream not saturated before the command", slot_channel));
      slot_armed = 1;
      slot_version = model.version;
      slot_gap = -1;
      slot_before = 0;
      slot_after = 0;
    end
    start = cycle;
    command_issued = 1;
    engine_write(REG_COMMAND, 32'(command.code), ok);
    if (!ok || management_epoch != mgmt_epoch) return;

    forever begin
      engine_status(status, ok);
      if (!ok || management_epoch != mgmt_epoch) return;
      if (!status[1]) break;
      if (cycle - start > 40000) begin
        error($sformatf("%s still busy after %0d cycles", command_name(command.code), cycle - start));
        return;
      end
    end
    last_command_cycles = cycle - start;
    if (!status[2]) error($sformatf("%s: busy fell without done", command_name(command.code)));
    result = int'(status[5:3]);
    drains = model.drain_blocks.num() != 0 || model.drain_tags.num() != 0;

    if (epoch != main_epoch) begin
      // a main reset met the command: it may have ended before the reset or been cut off
      if (result == RESULT_REJECTED && !outcome.rejected)
        error($sformatf("%s cut off by a main reset ended rejected", command_name(command.code)));
      completed = 1;
      return;
    end
    if (strict && result != outcome.result)
      error($sformatf("%s (block %0d count %0d host %h flip %h): result %0d, expected %0d",
                      command_name(command.code), command.arg_block, command.arg_count, command.arg_host,
                      command.arg_flip, result, outcome.result));
    if (outcome.changes_state) scoreboard.command_done(drains);

    if (!outcome.rejected && (outcome.reads_counter || outcome.reads_entry)) begin
      engine_read(REG_RESULT, value, ok);
      if (!ok || management_epoch != mgmt_epoch) return;
      last_result_value = value;
      if (outcome.reads_counter && epoch == main_epoch) begin
        if (command.arg_host[18])
          high_count = scoreboard.seen_port_rejects[source_port] + scoreboard.pending_rejects(source_port);
        else
          high_count = scoreboard.seen_slice_violations[channel][host] + scoreboard.pending_violations(channel, host);
        if (longint'(value) < low_count || longint'(value) > high_count)
          error($sformatf("READ_COUNTER %s %0d host %0d: %0d, expected %0d to %0d",
                          command.arg_host[18] ? "port" : "channel", command.arg_host[18] ? source_port : channel,
                          host, value, low_count, high_count));
      end
      if (outcome.reads_entry && ((value ^ outcome.entry_summary) & outcome.entry_compare_mask) != '0)
        error($sformatf("READ_ENTRY block %0d: %h, expected %h under mask %h", command.arg_block, value,
                        outcome.entry_summary, outcome.entry_compare_mask));
      if (outcome.reads_entry && outcome.entry_compare_mask[13:0] == '0 && value[25:24] != 2'd2)
        model.learn_generation(int'(command.arg_block[12:0]), value[13:0]);
    end
    completed = 1;
  endtask

  // every register access goes through one process, which keeps the port's accesses in order
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_ARGUMENT = 2;
  localparam int OP_WAIT_READY = 3;
  localparam int OP_COMMAND = 4;

  typedef struct {
    int kind;
    logic [3:0] address;
    logic [31:0] data;
    int limit;
    command_t command;
    bit strict;
  } mgmt_op_t;

  typedef struct {
    bit ok;
    logic [31:0] data;
    int result;
    bit completed;
  } mgmt_answer_t;

  mgmt_op_t op_queue [$];
  mgmt_answer_t op_answers [int];
  int op_posted = 0;
  int op_finished = 0;

  task automatic mgmt_do(input mgmt_op_t op, output mgmt_answer_t answer);
    int ticket;
    op_posted++;
    ticket = op_posted;
    op_queue.push_back(op);
    wait (op_finished >= ticket);
    answer = op_answers[ticket];
    op_answers.delete(ticket);
  endtask

  initial begin
    mgmt_op_t op;
    mgmt_answer_t answer;
    op_posted = 0;
    op_finished = 0;
    forever begin
      wait (op_queue.size() != 0);
      op = op_queue.pop_front();
      answer.ok = 0;
      answer.data = '0;
      answer.result = -1;
      answer.completed = 0;
      case (op.kind)
        OP_READ: engine_read(op.address, answer.data, answer.ok);
        OP_WRITE: engine_write(op.address, op.data, answer.ok);
        OP_ARGUMENT: engine_argument(int'(op.address), op.data, answer.ok);
        OP_WAIT_READY: engine_wait_ready(op.limit, answer.ok);
        default: engine_command(op.command, op.strict, answer.result, answer.data, answer.completed);
      endcase
      op_answers[op_finished + 1] = answer;
      op_finished++;
    end
  end

  task automatic reg_read_word(input logic [3:0] address, output logic [31:0] data, output bit ok);
    mgmt_op_t op;
    mgmt_answer_t answer;
    op.kind = OP_READ;
    op.address = address;
    mgmt_do(op, answer);
    data = answer.data;
    ok = answer.ok;
  endtask

  task automatic reg_write_word(input logic [3:0] address, input logic [31:0] data, output bit ok);
    mgmt_op_t op;
    mgmt_answer_t answer;
    op.kind = OP_WRITE;
    op.address = address;
    op.data = data;
    mgmt_do(op, answer);
    ok = answer.ok;
  endtask

  task automatic write_argument(int slot, logic [31:0] value, output bit ok);
    mgmt_op_t op;
    mgmt_answer_t answer;
    op.kind = OP_ARGUMENT;
    op.address = 4'(slot);
    op.data = value;
    mgmt_do(op, answer);
    ok = answer.ok;
  endtask

  task automatic read_status(output logic [31:0] status, output bit ok);
    mgmt_op_t op;
    mgmt_answer_t answer;
    op.kind = OP_READ;
    op.address = REG_STATUS;
    mgmt_do(op, answer);
    status = answer.data;
    ok = answer.ok;
    if (ok && status[31:6] != '0) error($sformatf("STATUS has unused bits set: %h", status));
    if (ok && status[1] && status[2]) error("STATUS shows busy and done together");
  endtask

  task automatic wait_main_ready(int limit_cycles, output bit ok);
    mgmt_op_t op;
    mgmt_answer_t answer;
    op.kind = OP_WAIT_READY;
    op.limit = limit_cycles;
    mgmt_do(op, answer);
    ok = answer.ok;
  endtask

  task automatic run_command(input command_t command, input bit strict, output int result,
                             output logic [31:0] value, output bit completed);
    mgmt_op_t op;
    mgmt_answer_t answer;
    op.kind = OP_COMMAND;
    op.command = command;
    op.strict = strict;
    mgmt_do(op, answer);
    result = answer.result;
    value = answer.data;
    completed = answer.completed;
  endtask

  // commands whose outcome must match the model
  task automatic command(int code, logic [31:0] arg_block, logic [31:0] arg_count, logic [31:0] arg_host,
                         logic [31:0] arg_flip);
    int result;
    logic [31:0] value;
    bit completed;
    run_command(make_command(code, arg_block, arg_count, arg_host, arg_flip), 1, result, value, completed);
    if (!completed) error($sformatf("%s did not complete", command_name(code)));
  endtask

  task automatic grant(int first, int count, int host, bit read, bit write, bit shared = 0, int tag = 0);
    command(CMD_ADD_EXTENT, first, count, extent_host(host, read, write, shared, tag), 0);
  endtask

  task automatic revoke(int first, int count, int host, bit read, bit write);
    command(CMD_RELEASE_EXTENT, first, count, extent_host(host, read, write, 0, 0), 0);
  endtask

  task automatic set_tag_mode(int host, int tag, int mode);
    command(CMD_SET_TAG_MODE, 0, 0, tag_mode_host(host, tag, mode), 0);
  endtask

  task automatic set_host_mask(int port, logic [15:0] mask);
    command(CMD_SET_HOST_MASK, port, mask, 0, 0);
  endtask

  task automatic read_counter(int channel, int host);
    command(CMD_READ_COUNTER, channel, 0, 32'(host), 0);
  endtask

  task automatic read_port_counter(int port);
    command(CMD_READ_COUNTER, port, 0, 32'h40000, 0);
  endtask

  task automatic read_entry(int block);
    command(CMD_READ_ENTRY, block, 0, 0, 0);
  endtask

  task automatic inject_block(int block, int bit_a, int bit_b, bit double);
    command(CMD_INJECT, block, 0, 0, flip_arg(bit_a, bit_b, double, 0));
  endtask

  task automatic inject_tag(int channel, int tag, int bit_a);
    command(CMD_INJECT, channel, 0, tag_mode_host(0, tag, 0), flip_arg(bit_a, 0, 0, 1));
  endtask

  // resets
  task automatic assert_main_reset();
    rst_n = 1'b0;
    main_fall_time = $realtime;
    main_epoch++;
    main_ready_state = 0;
    quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    scoreboard.flush();
    model.reset_main();
    for (int c = 0; c < NUM_SLICES; c++) mc_waiting[c] = 0;
  endtask

  task automatic release_main_reset();
    rst_n = 1'b1;
    quiet_until = cycle + 256;
  endtask

  task automatic assert_mgmt_reset();
    mgmt_rst_n = 1'b0;
    mgmt_epoch++;
    main_ready_state = 0;
    for (int i = 0; i < 4; i++) arg_cache_valid[i] = 1;
    for (int i = 0; i < 4; i++) arg_cache[i] = '0;
    last_result_value = '0;
    if (model.running && !model.interrupt())
      error("a management reset cut off a command that changes rights, which the model cannot follow");
  endtask

  task automatic release_mgmt_reset();
    mgmt_rst_n = 1'b1;
    ack_grace = 1;
  endtask

  // main reset of `length` cycles starting `phase` of a period after a clk edge
  task automatic pulse_main_reset(int length, real phase);
    @(posedge clk);
    #(period_ns * phase);
    assert_main_reset();
    repeat (length) @(posedge clk);
    #(period_ns * phase);
    release_main_reset();
  endtask

  task automatic pulse_mgmt_reset(int length, real phase);
    @(posedge mgmt_clk);
    #(mgmt_half_ns * 2.0 * phase);
    assert_mgmt_reset();
    repeat (length) @(posedge mgmt_clk);
    #(mgmt_half_ns * 2.0 * phase);
    release_mgmt_reset();
  endtask

  task automatic power_up();
    bit ok;
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    main_ready_state = 0;
    quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    fork
      begin
        wait_cycles(3);
        checks_on = 1;
      end
      begin
        wait_mgmt_cycles(2);
        mgmt_checks_on = 1;
      end
    join
    wait_cycles(25);
    #(period_ns * 0.37);
    mgmt_rst_n = 1'b1;
    release_main_reset();
    wait_cycles(250);
    wait_main_ready(1000, ok);
    if (!ok) fail_now("the design never became ready");
    wait (host_ready == '1);
  endtask

  // main reset in mid-run, then back to ready
  task automatic restart_main();
    bit ok;
    pulse_main_reset(8, 0.37);
    wait_cycles(250);
    wait_main_ready(1000, ok);
    if (!ok) fail_now("the design never became ready after a main reset");
    wait (host_ready == '1);
  endtask

  function automatic int queued_total();
    return host_queue[0].size() + host_queue[1].size() + host_queue[2].size() + host_queue[3].size();
  endfunction

  task automatic wait_idle(int limit);
    longint start;
    start = cycle;
    while ((scoreboard.pending_total() != 0 || queued_total() != 0) && cycle - start < limit) wait_cycles(1);
    if (scoreboard.pending_total() != 0 || queued_total() != 0)
      error($sformatf("%0d requests queued and %0d in flight after %0d cycles", queued_total(),
                      scoreboard.pending_total(), limit));
  endtask

  // one request on its own; its cause is also checked against the expectation given
  task automatic probe(int port, int host, int block, bit write, int expected_cause, bit out_of_range = 0);
    longint start;
    watch_data = make_request(port, host, write, block % NUM_SLICES, block / NUM_SLICES, out_of_range);
    watch_seen = 0;
    send(port, watch_data);
    start = cycle;
    while (!watch_seen && cycle - start < 400) wait_cycles(1);
    if (!watch_seen) error($sformatf("probe port %0d host %0d block %0d: no verdict", port, host, block));
    else if (expected_cause >= 0 && int'(watch_verdict[VRD_CAUSE_LSB +: 3]) != expected_cause)
      error($sformatf("probe port %0d host %0d block %0d %s: cause %0d, expected %0d", port, host, block,
                      write ? "write" : "read", watch_verdict[VRD_CAUSE_LSB +: 3], expected_cause));
  endtask

  // a request sent without waiting, whose cause is checked when its verdict leaves
  task automatic send_expecting(int port, int host, int block, bit write, int cause, bit out_of_range = 0);
    logic [REQ_BITS-1:0] request;
    request = make_request(port, host, write, block % NUM_SLICES, block / NUM_SLICES, out_of_range);
    expected_cause[request] = 3'(cause);
    send(port, request);
  endtask

  // every host owns 16 private blocks and 16 blocks of one of four shared tags
  task automatic setup_standard();
    for (int h = 0; h < NUM_HOSTS; h++) grant(16 * h, 16, h, 1, 1);
    for (int h = 0; h < NUM_HOSTS; h++) grant(384 + 16 * (h % 4), 16, h, 1, h % 3 != 2, 1, 1 + h % 4);
    for (int h = 0; h < NUM_HOSTS; h++)
      if (h % 4 != 3) set_tag_mode(h, 1 + h % 4, (h >= 8 && h < 12) ? MODE_READ_ONLY : MODE_COHERENT);
  endtask

  // a command of the workload mix: rights are taken away and given back
  task automatic workload_command();
    int host;
    int first;
    int choice;
    host = random_below(NUM_HOSTS);
    choice = random_below(100);
    if (choice < 40) begin
      first = 16 * host + 8 * random_below(2);
      revoke(first, 8, host, 0, 1);
      grant(first, 8, host, 0, 1);
    end else if (choice < 60) begin
      if (host % 4 == 3) host--;
      set_tag_mode(host, 1 + host % 4, MODE_READ_ONLY);
      set_tag_mode(host, 1 + host % 4, (host >= 8 && host < 12) ? MODE_READ_ONLY : MODE_COHERENT);
    end else if (choice < 75) begin
      first = 16 * random_below(NUM_HOSTS) + random_below(16);
      grant(first, 1 + random_below(4), host, 1, 0);
      revoke(first, 1 + random_below(4), host, 1, 0);
    end else if (choice < 88) begin
      read_counter(random_below(NUM_SLICES), host);
    end else begin
      read_entry(random_below(512));
    end
  endtask

  // any command, now and then one that is out of range
  task automatic random_command();
    int host;
    int first;
    int choice;
    int block;
    int tag;
    host = random_below(NUM_HOSTS);
    choice = random_below(100);
    first = random_below(520);
    if (choice < 22) begin
      grant(first, 1 + random_below(24), host, chance(80), chance(60), chance(30), random_below(8));
    end else if (choice < 42) begin
      revoke(first, 1 + random_below(24), host, chance(70), chance(70));
    end else if (choice < 54) begin
      set_tag_mode(host, random_below(8), random_below(3));
    end else if (choice < 60) begin
      set_host_mask(random_below(NUM_PORTS), 16'($urandom) | (16'h000F << (4 * random_below(4))));
    end else if (choice < 70) begin
      read_counter(random_below(NUM_SLICES), host);
    end else if (choice < 74) begin
      read_port_counter(random_below(NUM_PORTS));
    end else if (choice < 82) begin
      read_entry(random_below(600));
    end else if (choice < 87) begin
      block = random_below(512);
      if (model.blocks[block % NUM_SLICES][block / NUM_SLICES].code == CODE_CLEAN) begin
        first = random_below(64);
        inject_block(block, first, (first + 1 + random_below(63)) % 64, chance(40));
      end
    end else if (choice < 90) begin
      block = random_below(NUM_SLICES);
      tag = random_below(8);
      if (!model.tags[block][tag].damaged) inject_tag(block, tag, random_below(34));
    end else if (choice < 95) begin
      command(CMD_ADD_EXTENT, 8190, 3 + random_below(4), extent_host(host, 1, 1, 0, 0), 0);
    end else begin
      command(CMD_SET_TAG_MODE, 0, 0, tag_mode_host(host, random_below(8), 3), 0);
    end
  endtask

  task automatic check_counters(int samples);
    for (int p = 0; p < NUM_PORTS; p++) read_port_counter(p);
    for (int i = 0; i < samples; i++) read_counter(random_below(NUM_SLICES), random_below(NUM_HOSTS));
  endtask

  // +test=workload
  task automatic test_workload();
    longint start_cycle;
    longint start_count;
    int window;
    real rate;
    bit commands_done;
    power_up();
    traffic_defaults();
    channel_mode = CHANNELS_DISTINCT;
    owned_pct = 85;
    forged_pct = 1;
    range_pct = 1;
    write_pct = 35;
    traffic_on = 1;
    setup_standard();

    window = 2000;
    start_cycle = cycle;
    start_count = scoreboard.accepted_count;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    commands_done = 0;
    fork
      begin
        while (cycle - start_cycle < window - 300) workload_command();
        commands_done = 1;
      end
    join_none
    wait_cycles(window);
    rate = real'(scoreboard.accepted_count - start_count) / real'(window);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("FIGURE requests_per_cycle %0.3f", rate);
    if (rate < 3.99) error($sformatf("workload: %0.3f requests a cycle, four expected", rate));
    wait (commands_done);
    drain(2000);
    check_counters(6);
  endtask

  // +test=random
  task automatic test_random();
    longint start_cycle;
    longint start_count;
    real rate;
    bit commands_done;
    power_up();
    traffic_defaults();
    owned_pct = 40;
    traffic_on = 1;
    setup_standard();

    // uniform traffic with no backpressure gives the contended rate
    owned_pct = 50;
    start_cycle = cycle;
    start_count = scoreboard.accepted_count;
    wait_cycles(600);
    rate = real'(scoreboard.accepted_count - start_count) / real'(cycle - start_cycle);
    $display("random traffic without backpressure: %0.3f requests a cycle", rate);

    // gaps, backpressure and every kind of command
    valid_pct = 75;
    forged_pct = 6;
    range_pct = 4;
    commands_done = 0;
    start_cycle = cycle;
    fork
      begin
        while (cycle - start_cycle < 1800) random_command();
        commands_done = 1;
      end
    join_none
    while (cycle - start_cycle < 2000) begin
      for (int c = 0; c < NUM_SLICES; c++) mc_ready_pct[c] = chance(20) ? 100 : 20 + random_below(80);
      wait_cycles(150);
    end
    wait (commands_done);
    drain(3000);
    check_counters(10);
  endtask

  // +test=latency
  task automatic test_latency();
    int host;
    int block;
    power_up();
    traffic_defaults();
    for (int p = 0; p < NUM_PORTS; p++) grant(16 * 4 * p, 16, 4 * p, 1, 1);
    grant(384, 16, 0, 1, 1, 1, 1);
    set_tag_mode(0, 1, MODE_COHERENT);
    latency_max = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int c = 0; c < NUM_SLICES; c++) begin
        for (int kind = 0; kind < 5; kind++) begin
          host = 4 * p;
          block = 16 * host + c;
          case (kind)
            1: block = 8 * (200 + random_below(100)) + c;
            3: host = pick_host(p, 1);
            4: begin
              host = 0;
              block = 384 + c;
            end
            default: ;
          endcase
          if (kind == 4 && p != 0) continue;
          wait_cycles(2 + random_below(3));
          probe(p, host, block, chance(50), -1, kind == 2);
          if (watch_latency != 10)
            error($sformatf("port %0d to channel %0d: latency %0d cycles, the specification gives 10", p, c,
                            watch_latency));
        end
      end
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > 11) error($sformatf("latency %0d cycles over the bound of 11", latency_max));
  endtask

  // end of a command watched at its slot
  task automatic slot_check_end();
    wait_cycles(30);
    if (slot_gap < 0) error($sformatf("mc%0d: no gap for the update's slot in the verdict stream", slot_channel));
    else if (slot_before == 0 || slot_after == 0)
      error($sformatf("mc%0d: the update's slot has %0d verdicts ahead and %0d behind", slot_channel, slot_before,
                      slot_after));
    slot_armed = 0;
    slot_commands++;
    slot_verdicts += slot_before + slot_after;
  endtask

  // A release or a downgrade to none arrives while the slice holds as many requests of the old entry as it can take,
  // with more waiting at the stations. The held verdicts then leave one at a time, with pauses long enough for the
  // bench to see the command end, so an acknowledge that comes before the last of them has left is caught.
  task automatic held_full_slice(bit downgrade, int channel);
    int port;
    int host;
    int block;
    int tag;
    int steps;
    bit command_done;
    longint start;
    string what;
    what = downgrade ? "downgrade" : "release";
    port = 2;
    host = 9;
    block = 8 * (160 + channel) + channel;
    tag = 40 + channel;
    if (downgrade) begin
      grant(block, 1, host, 1, 1, 1, tag);
      set_tag_mode(host, tag, MODE_COHERENT);
    end else begin
      grant(block, 1, host, 1, 1);
    end
    wait_idle(300);
    mc_stall[channel] = 1;
    for (int k = 0; k < 14; k++) send(port, make_request(port, host, k % 2, channel, block / 8, 0));
    wait_cycles(40);
    command_done = 0;
    command_issued = 0;
    fork
      begin
        if (downgrade) set_tag_mode(host, tag, MODE_NONE);
        else revoke(block, 1, host, 1, 1);
        command_done = 1;
      end
    join_none
    wait (command_issued);
    wait_cycles(100);
    if (command_done)
      error($sformatf("%s acknowledged while every verdict of slice %0d was held", what, channel));
    steps = 0;
    while (!command_done && steps < 20) begin
      mc_stall[channel] = 0;
      wait_cycles(1);
      mc_stall[channel] = 1;
      steps++;
      wait_cycles(60);
    end
    mc_stall[channel] = 0;
    start = cycle;
    while (!command_done && cycle - start < 2000) wait_cycles(1);
    if (!command_done) fail_now($sformatf("%s behind a full slice never finished", what));
    wait_idle(500);
    $display("ordering: %s behind a full slice %0d acknowledged after %0d single verdicts", what, channel, steps);
  endtask

  // +test=ordering
  task automatic test_ordering();
    int host_a;
    int host_b;
    int port_a;
    int port_b;
    int channel;
    int block;
    int other;
    int tag;
    power_up();
    traffic_defaults();
    valid_pct = 30;
    traffic_on = 1;

    // a release, then a request to the same block in every following cycle
    for (int k = 0; k < 8; k++) begin
      channel = k;
      block = 8 * (40 + 256 * (k % 4) + k) + channel;
      port_a = k % 4;
      port_b = (k + 1) % 4;
      host_a = 4 * port_a + 1;
      host_b = 4 * port_b + 2;
      grant(block, 1, host_a, 1, 1);
      grant(block, 1, host_b, 1, 1);
      stream(port_a, host_a, block, 50);
      stream(port_b, host_b, block, 50);
      wait_cycles(10 + k);
      revoke(block, 1, host_a, 1, k % 2 == 0);
      wait_cycles(12);
      stop_stream(port_a);
      stop_stream(port_b);
    end
    wait_cycles(60);

    // a release that drains slowly, then an add of another host and its requests to the block
    for (int k = 0; k < 4; k++) begin
      channel = 2 * k + 1;
      block = 8 * (77 + 256 * k) + channel;
      port_a = k;
      port_b = (k + 2) % 4;
      host_a = 4 * port_a + 3;
      host_b = 4 * port_b;
      grant(block, 1, host_a, 1, 1);
      mc_ready_pct[channel] = 15;
      stream(port_a, host_a, block, 50);
      wait_cycles(30);
      revoke(block, 1, host_a, 1, 1);
      stream(port_b, host_b, block, 50);
      grant(block, 1, host_b, 1, 1);
      wait_cycles(30);
      mc_ready_pct[channel] = 100;
      stop_stream(port_a);
      stop_stream(port_b);
      wait_cycles(100);
      read_entry(block);
      revoke(block, 1, host_b, 1, 1);
    end

    // mode downgrades with requests of the tag in every cycle before and after
    tag = 7;
    host_a = 5;
    host_b = 9;
    grant(8 * 80, 8, host_a, 1, 1, 1, tag);
    grant(8 * 80, 8, host_b, 1, 1, 1, tag);
    set_tag_mode(host_a, tag, MODE_COHERENT);
    set_tag_mode(host_b, tag, MODE_COHERENT);
    for (int k = 0; k < 3; k++) begin
      channel = 2 + 3 * k;
      stream(1, host_a, 8 * 80 + channel, 70);
      stream(2, host_b, 8 * 80 + channel, 70);
      stream(0, 2, 8 * 80 + (channel + 1) % 8, 50);
      wait_cycles(20);
      set_tag_mode(host_a, tag, MODE_READ_ONLY);
      wait_cycles(6);
      set_tag_mode(host_a, tag, MODE_NONE);
      wait_cycles(6);
      set_tag_mode(host_a, tag, MODE_COHERENT);
      wait_cycles(3);
      set_tag_mode(host_a, tag, MODE_NONE);
      set_tag_mode(host_a, tag, MODE_COHERENT);
      wait_cycles(10);
    end
    for (int p = 0; p < NUM_PORTS; p++) stop_stream(p);
    wait_cycles(60);

    // window entry reuse: an update right behind another in the same slice, on a neighbouring block
    channel = 3;
    block = 8 * 100 + channel;
    other = 8 * 101 + channel;
    host_a = 6;
    host_b = 10;
    grant(block, 1, host_a, 1, 0);
    grant(other, 1, host_a, 1, 1);
    grant(other, 1, host_b, 1, 1);
    grant(other, 1, 1, 1, 1);
    grant(other, 1, 13, 1, 0);
    stream(1, host_a, block, 60);
    stream(2, host_b, block, 50);
    stream(0, 1, other, 50);
    stream(3, 13, other, 50);
    wait_cycles(20);
    grant(block, 1, host_a, 0, 1);
    revoke(other, 1, host_a, 1, 1);
    wait_cycles(10);
    revoke(block, 1, host_a, 0, 1);
    grant(other, 1, host_a, 1, 1);
    wait_cycles(10);
    revoke(block, 9, host_b, 1, 1);
    grant(block, 9, host_b, 1, 1);
    revoke(other - 8, 9, host_b, 1, 0);
    wait_cycles(10);
    for (int p = 0; p < NUM_PORTS; p++) stop_stream(p);
    wait_cycles(60);

    // two updates of one block in a row: the second starts from the first
    revoke(block, 1, host_a, 1, 1);
    grant(block, 1, host_a, 0, 1);
    read_entry(block);
    read_entry(other);

    // A saturated stream to one block puts each update's slot at the first gap of the verdict stream, which
    // tells exactly which requests the slice took before the update and which after.
    traffic_on = 0;
    block = 8 * 300 + 5;
    tag = 11;
    grant(block, 1, 1, 1, 1, 1, tag);
    grant(block, 1, 6, 1, 1, 1, tag);
    grant(block, 1, 9, 1, 1, 1, tag);
    grant(block, 1, 14, 1, 1, 1, tag);
    set_tag_mode(1, tag, MODE_COHERENT);
    set_tag_mode(6, tag, MODE_COHERENT);
    set_tag_mode(9, tag, MODE_READ_ONLY);
    set_tag_mode(14, tag, MODE_COHERENT);
    wait_idle(200);
    stream(0, 1, block, 50);
    stream(1, 6, block, 50);
    stream(2, 9, block, 50);
    stream(3, 14, block, 50);
    traffic_on = 1;
    wait_cycles(60);
    slot_channel = 5;
    for (int k = 0; k < 10; k++) begin
      wait_cycles(5 + random_below(12));
      case (k)
        0: set_tag_mode(1, tag, MODE_READ_ONLY);
        1: set_tag_mode(1, tag, MODE_COHERENT);
        2: revoke(block, 1, 6, 0, 1);
        3: grant(block, 1, 6, 0, 1);
        4: inject_block(block, 7, 30, 1);
        5: grant(block, 1, 9, 1, 1);
        6: grant(block, 1, 14, 1, 1, 1, tag);
        7: inject_tag(5, tag, 4);
        8: set_tag_mode(14, tag, MODE_COHERENT);
        default: set_tag_mode(14, tag, MODE_COHERENT);
      endcase
      slot_check_end();
    end
    slot_channel = -1;
    $display("ordering: %0d updates located in the verdict stream, %0d verdicts checked against their side",
             slot_commands, slot_verdicts);
    for (int p = 0; p < NUM_PORTS; p++) stop_stream(p);
    traffic_on = 0;
    wait_idle(500);
    traffic_on = 1;

    // long commands whose window entries are reused many times, against random traffic
    valid_pct = 90;
    hot_first = 95;
    hot_count = 8;
    hot_pct = 95;
    owned_pct = 0;
    grant(8 * 95, 8 * 8, 6, 1, 1);
    grant(8 * 95, 8 * 8, 10, 1, 0, 1, 2);
    set_tag_mode(10, 2, MODE_READ_ONLY);
    revoke(8 * 95, 8 * 8, 6, 0, 1);
    revoke(8 * 95, 8 * 8, 10, 1, 0);
    drain(2000);

    // drains that wait for a full slice
    for (int c = 0; c < NUM_SLICES; c += 3) begin
      held_full_slice(0, c);
      held_full_slice(1, c);
    end
  endtask

  // +test=errors
  task automatic test_errors();
    int host_a;
    int host_b;
    int single;
    int double_block;
    int read_only;
    int shared_first;
    int position;
    power_up();
    traffic_defaults();
    valid_pct = 15;
    owned_pct = 0;
    hot_first = 8;
    hot_count = 16;
    traffic_on = 1;
    host_a = 1;
    host_b = 6;
    single = 8 * 10 + 2;
    double_block = 8 * 11 + 2;
    read_only = 8 * 300 + 5;
    shared_first = 8 * 12;
    grant(single, 1, host_a, 1, 1);
    grant(double_block, 1, host_a, 1, 1);
    grant(read_only, 1, host_a, 1, 0);
    grant(shared_first, 8, host_a, 1, 1, 1, 9);
    grant(shared_first, 8, host_b, 1, 0, 1, 9);
    set_tag_mode(host_a, 9, MODE_COHERENT);
    set_tag_mode(host_b, 9, MODE_READ_ONLY);

    // one inverted bit is corrected on every read
    for (int k = 0; k < 4; k++) begin
      position = k == 0 ? 0 : (k == 1 ? 63 : random_below(64));
      inject_block(single, position, 0, 0);
      probe(0, host_a, single, 0, CAUSE_ALLOWED);
      probe(0, host_a, single, 1, CAUSE_ALLOWED);
      probe(1, host_b, single, 0, CAUSE_NO_BLOCK);
      read_entry(single);
      grant(single, 1, host_a, 1, 1);
      read_entry(single);
    end

    // two inverted bits: every request in range gets the block ECC cause
    inject_block(double_block, 3, 40, 1);
    probe(0, host_a, double_block, 0, CAUSE_BLOCK_ECC);
    probe(0, host_a, double_block, 1, CAUSE_BLOCK_ECC);
    probe(1, host_b, double_block, 1, CAUSE_BLOCK_ECC);
    probe(0, 5, double_block, 0, CAUSE_HOST_MASK);
    probe(0, host_a, double_block, 0, CAUSE_RANGE, 1);
    read_entry(double_block);

    // a parity error in one slice's copy of a tag, seen only through shared blocks
    inject_tag(2, 9, random_below(34));
    probe(0, host_a, shared_first + 2, 0, CAUSE_TAG_PARITY);
    probe(0, host_a, shared_first + 2, 1, CAUSE_TAG_PARITY);
    probe(1, host_b, shared_first + 2, 0, CAUSE_TAG_PARITY);
    probe(1, host_b, shared_first + 2, 1, CAUSE_NO_BLOCK);
    probe(0, host_a, shared_first + 4, 1, CAUSE_ALLOWED);
    probe(1, host_b, shared_first + 4, 1, CAUSE_NO_BLOCK);
    inject_tag(5, 0, 33);
    probe(0, host_a, read_only, 0, CAUSE_ALLOWED);
    probe(0, host_a, read_only, 1, CAUSE_NO_BLOCK);

    // an add on the uncorrectable entry reports it and leaves the block with no access
    grant(double_block, 1, host_b, 1, 1);
    probe(1, host_b, double_block, 0, CAUSE_NO_BLOCK);
    probe(0, host_a, double_block, 0, CAUSE_NO_BLOCK);
    read_entry(double_block);
    grant(double_block, 1, host_b, 1, 1);
    probe(1, host_b, double_block, 1, CAUSE_ALLOWED);

    // a release on an uncorrectable entry, and a longer add across one
    inject_block(read_only, 0, 63, 1);
    probe(0, host_a, read_only, 0, CAUSE_BLOCK_ECC);
    revoke(read_only, 1, host_a, 1, 0);
    probe(0, host_a, read_only, 0, CAUSE_NO_BLOCK);
    inject_block(8 * 20 + 1, 10, 20, 1);
    grant(8 * 20, 8, host_a, 1, 1);
    probe(0, host_a, 8 * 20, 1, CAUSE_ALLOWED);
    probe(0, host_a, 8 * 20 + 1, 1, CAUSE_NO_BLOCK);
    probe(0, host_a, 8 * 20 + 2, 0, CAUSE_ALLOWED);

    // a mode change over the damaged tag: that copy becomes invalid, the others take the mode
    set_tag_mode(host_b, 9, MODE_COHERENT);
    probe(0, host_a, shared_first + 2, 0, CAUSE_TAG_MODE);
    probe(1, host_b, shared_first + 2, 0, CAUSE_TAG_MODE);
    probe(1, host_b, shared_first + 3, 0, CAUSE_ALLOWED);
    set_tag_mode(host_a, 9, MODE_COHERENT);
    probe(0, host_a, shared_first + 2, 1, CAUSE_ALLOWED);
    probe(1, host_b, shared_first + 2, 0, CAUSE_TAG_MODE);
    command(CMD_INJECT, 2, 0, tag_mode_host(0, 9, 0), flip_arg(34, 0, 0, 1));
    drain(1000);
    check_counters(8);
  endtask

  // +test=rejects
  task automatic test_rejects();
    logic [31:0] value;
    logic [31:0] status;
    bit ok;
    int host;
    outcome_t outcome;
    command_t long_add;
    power_up();
    traffic_defaults();

    // register map
    reg_read_word(REG_ID, value, ok);
    if (value != ACU_ID) error($sformatf("ID reads %h", value));
    read_status(status, ok);
    if (status != 32'h1) error($sformatf("STATUS after reset reads %h, expected main ready alone", status));
    reg_read_word(REG_RESULT, value, ok);
    if (value != '0) error($sformatf("RESULT after reset reads %h", value));
    for (int a = 8; a < 16; a++) begin
      reg_write_word(4'(a), $urandom, ok);
      reg_read_word(4'(a), value, ok);
      if (value != '0) error($sformatf("unused address %0d reads %h", a, value));
    end
    for (int slot = 0; slot < 4; slot++) begin
      reg_write_word(4'(REG_ARG_BLOCK + slot), '1, ok);
      reg_read_word(4'(REG_ARG_BLOCK + slot), value, ok);
      if (value != (slot == 0 ? 32'h1FFF : slot == 1 ? 32'hFFFF : slot == 2 ? 32'h7FFFF : 32'h3FFFF))
        error($sformatf("argument register %0d reads %h after all ones were written", slot, value));
      arg_cache[slot] = value;
      arg_cache_valid[slot] = 1;
    end
    reg_read_word(REG_COMMAND, value, ok);
    if (value != '0) error($sformatf("COMMAND reads %h", value));
    reg_write_word(REG_COMMAND, 32'h8, ok);
    read_status(status, ok);
    if (status != 32'h1) error($sformatf("COMMAND code 0 changed STATUS to %h", status));

    // every port, every channel: host mask and range rejects, and a served request
    for (int p = 0; p < NUM_PORTS; p++) grant(16 * (4 * p + 1), 16, 4 * p + 1, 1, 1);
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int c = 0; c < NUM_SLICES; c++) begin
        host = 4 * p + 1;
        send_expecting(p, pick_host(p, 1), 16 * host + c, chance(50), CAUSE_HOST_MASK);
        send_expecting(p, host, 16 * host + c, chance(50), CAUSE_RANGE, 1);
        send_expecting(p, pick_host(p, 1), 16 * host + c, chance(50), CAUSE_HOST_MASK, 1);
        send_expecting(p, host, 16 * host + c + 8, chance(50), CAUSE_ALLOWED);
        send_expecting(p, host, 8 * 500 + c, chance(50), CAUSE_NO_BLOCK);
      end
    end
    wait_idle(500);
    if (expected_cause.num() != 0) error($sformatf("%0d requests sent with an expected cause got no verdict",
                                                   expected_cause.num()));
    check_counters(4);

    // a forged host ID is counted against the port, not the host
    for (int k = 0; k < 20; k++) send(1, make_request(1, 0, chance(50), k % NUM_SLICES, random_below(1024), 0));
    wait_idle(300);
    read_port_counter(1);
    for (int c = 0; c < NUM_SLICES; c++) read_counter(c, 0);
    set_host_mask(1, 16'h00F1);
    grant(0, 16, 0, 1, 1);
    probe(1, 0, 3, 0, CAUSE_ALLOWED);
    probe(1, 0, 20, 1, CAUSE_NO_BLOCK);
    probe(0, 0, 20, 0, CAUSE_NO_BLOCK);
    probe(1, 8, 20, 0, CAUSE_HOST_MASK);
    read_counter(4, 0);
    read_port_counter(1);
    set_host_mask(0, 16'h0000);
    probe(0, 1, 16 + 3, 0, CAUSE_HOST_MASK);
    set_host_mask(0, 16'h000F);
    read_port_counter(0);

    // arguments out of range
    command(CMD_ADD_EXTENT, 0, 0, extent_host(1, 1, 1, 0, 0), 0);
    command(CMD_ADD_EXTENT, 0, 8193, extent_host(1, 1, 1, 0, 0), 0);
    command(CMD_ADD_EXTENT, 8000, 193, extent_host(1, 1, 1, 0, 0), 0);
    command(CMD_RELEASE_EXTENT, 8191, 2, extent_host(1, 1, 1, 0, 0), 0);
    command(CMD_ADD_EXTENT, 8000, 192, extent_host(1, 1, 1, 0, 0), 0);
    command(CMD_SET_TAG_MODE, 0, 0, tag_mode_host(1, 3, 3), 0);
    command(CMD_READ_COUNTER, 5, 0, 32'h40000, 0);
    command(CMD_INJECT, 3, 0, tag_mode_host(0, 3, 0), flip_arg(40, 0, 0, 1));
    command(CMD_INJECT, 8000, 0, 0, flip_arg(17, 17, 1, 0));
    probe(0, 1, 8000 + 9, 1, CAUSE_ALLOWED);
    probe(0, 1, 8191, 0, CAUSE_ALLOWED);

    // RESULT keeps the last read value
    read_entry(8000);
    value = last_result_value;
    grant(8100, 3, 2, 1, 0);
    reg_read_word(REG_RESULT, status, ok);
    if (status != value) error($sformatf("RESULT changed from %h to %h without a read command", value, status));

    // a COMMAND write while busy is ignored
    long_add = make_command(CMD_ADD_EXTENT, 1024, 512, extent_host(7, 1, 0, 0, 0), 0);
    write_argument(0, long_add.arg_block, ok);
    write_argument(1, long_add.arg_count, ok);
    write_argument(2, long_add.arg_host, ok);
    write_argument(3, long_add.arg_flip, ok);
    outcome = model.start(long_add, 1);
    scoreboard.command_started();
    reg_write_word(REG_COMMAND, CMD_ADD_EXTENT, ok);
    read_status(status, ok);
    if (!status[1]) error($sformatf("STATUS %h right after a long ADD_EXTENT started", status));
    reg_write_word(REG_COMMAND, CMD_RELEASE_EXTENT, ok);
    reg_write_word(REG_COMMAND, CMD_READ_COUNTER, ok);
    do read_status(status, ok); while (ok && status[1]);
    if (status[5:2] != {RESULT_OK, 1'b1}) error($sformatf("STATUS %h after the long ADD_EXTENT", status));
    scoreboard.command_done(0);
    probe(1, 7, 1024 + 300, 0, CAUSE_ALLOWED);
    probe(1, 7, 1024 + 511, 0, CAUSE_ALLOWED);
    probe(1, 7, 1024 + 512, 0, CAUSE_NO_BLOCK);
    reg_read_word(REG_RESULT, status, ok);
    if (status != value) error("RESULT changed by a COMMAND write that was ignored");
    check_counters(6);
  endtask

  // one counter through READ_COUNTER
  task automatic counter_value(bit port_source, int index, int host, output longint value);
    int result;
    logic [31:0] word;
    bit completed;
    run_command(make_command(CMD_READ_COUNTER, index, 0, port_source ? 32'h40000 : 32'(host), 0), 1, result, word,
                completed);
    if (!completed) error("mask_wait: READ_COUNTER did not complete");
    value = longint'(word);
  endtask

  // Every port fills up behind its stalled channel, so that its last request waits in the port while the port's
  // mask changes. The verdict may follow either mask, but the counters must agree with the causes that leave.
  task automatic mask_wait_round(int round, int hosts [NUM_PORTS], logic [15:0] masks [NUM_PORTS]);
    int channel [NUM_PORTS];
    int block [NUM_PORTS];
    longint held [NUM_PORTS];
    logic [REQ_BITS-1:0] last_taken [NUM_PORTS];
    logic [15:0] previous [NUM_PORTS];
    bit ready_seen [NUM_PORTS];
    bit commands_done;
    longint port_start [NUM_PORTS];
    longint slice_start [NUM_PORTS];
    longint port_verdicts [NUM_PORTS];
    longint slice_verdicts [NUM_PORTS];
    longint value;

    // rights for reads only, so an allowed write is still a violation
    for (int p = 0; p < NUM_PORTS; p++) begin
      channel[p] = (2 + 3 * p + round) % NUM_SLICES;
      block[p] = 8 * (40 + p) + channel[p];
      grant(block[p], 1, hosts[p], 1, 0);
    end

    // counters before the round
    for (int p = 0; p < NUM_PORTS; p++) begin
      counter_value(1, p, 0, port_start[p]);
      counter_value(0, channel[p], hosts[p], slice_start[p]);
      port_verdicts[p] = scoreboard.seen_port_rejects[p];
      slice_verdicts[p] = scoreboard.seen_slice_violations[channel[p]][hosts[p]];
    end

    // fill every port
    for (int p = 0; p < NUM_PORTS; p++) begin
      mc_stall[channel[p]] = 1;
      for (int k = 0; k < 24; k++) send(p, make_request(p, hosts[p], chance(50), channel[p], block[p] / 8, 0));
    end
    wait_cycles(80);
    @(negedge clk);
    for (int p = 0; p < NUM_PORTS; p++) begin
      held[p] = scoreboard.pending_rejects(p);
      previous[p] = model.host_mask[p];
      ready_seen[p] = host_ready[p];
      last_taken[p] = '0;
      if (scoreboard.in_flight[p][channel[p]].size() != 0)
        last_taken[p] = scoreboard.in_flight[p][channel[p]][$].data;
      tracked_cause[last_taken[p]] = CAUSE_PENDING;
    end

    // new masks while the ports hold
    commands_done = 0;
    fork
      begin
        for (int p = 0; p < NUM_PORTS; p++) set_host_mask(p, masks[p]);
        commands_done = 1;
      end
    join_none
    while (!commands_done) begin
      @(negedge clk);
      for (int p = 0; p < NUM_PORTS; p++) if (host_ready[p]) ready_seen[p] = 1;
    end
    @(negedge clk);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (host_ready[p]) ready_seen[p] = 1;
      if (ready_seen[p] || scoreboard.pending_rejects(p) != held[p])
        error($sformatf("mask_wait: host%0d_req_ready rose while the mask changed, so no request waited in the port",
                        p));
      if (host_queue[p].size() == 0)
        error($sformatf("mask_wait: port %0d took every request, so it never filled", p));
    end

    // release the verdicts, then the counters
    drain(2000);
    for (int p = 0; p < NUM_PORTS; p++) begin
      $display("mask_wait: round %0d port %0d host %0d to channel %0d, mask %h to %h, %0d requests held, last one %s",
               round, p, hosts[p], channel[p], previous[p], masks[p], held[p],
               tracked_cause[last_taken[p]] == CAUSE_PENDING ? "without a verdict" :
               $sformatf("left with cause %0d", tracked_cause[last_taken[p]]));
      port_verdicts[p] = scoreboard.seen_port_rejects[p] - port_verdicts[p];
      slice_verdicts[p] = scoreboard.seen_slice_violations[channel[p]][hosts[p]] - slice_verdicts[p];
      counter_value(1, p, 0, value);
      if (value - port_start[p] != port_verdicts[p])
        error($sformatf("mask_wait: port %0d host mask counter rose by %0d for %0d host mask verdicts", p,
                        value - port_start[p], port_verdicts[p]));
      counter_value(0, channel[p], hosts[p], value);
      if (value - slice_start[p] != slice_verdicts[p])
        error($sformatf("mask_wait: channel %0d counter of host %0d rose by %0d for %0d violating verdicts", channel[p],
                        hosts[p], value - slice_start[p], slice_verdicts[p]));
    end
    tracked_cause.delete();
  endtask

  // part of +test=rejects: requests held in their host port across SET_HOST_MASK
  task automatic test_mask_wait();
    int hosts [NUM_PORTS];
    logic [15:0] opened [NUM_PORTS];
    logic [15:0] restored [NUM_PORTS];
    restart_main();
    traffic_defaults();
    hosts = '{4, 5, 3, 13};
    opened = '{16'hFFFF, 16'h0000, 16'h0F08, 16'hD000};
    restored = '{16'h000F, 16'h00F0, 16'h0F00, 16'hF000};

    // ports 0 and 2 go from rejected to allowed, ports 1 and 3 the other way, then back
    mask_wait_round(0, hosts, opened);
    mask_wait_round(1, hosts, restored);
  endtask

  // +test=reset_main
  task automatic test_reset_main();
    int result;
    logic [31:0] value;
    logic [31:0] status;
    bit completed;
    bit ok;
    bit long_done;
    longint released;
    int refused;
    command_t first_command;
    power_up();
    traffic_defaults();
    valid_pct = 80;
    owned_pct = 0;
    hot_first = 0;
    hot_count = 40;
    traffic_on = 1;
    grant(0, 320, 1, 1, 1);
    set_host_mask(0, 16'h00FF);

    // main reset in the middle of traffic and of a long command
    long_done = 0;
    fork
      begin
        run_command(make_command(CMD_ADD_EXTENT, 0, 4096, extent_host(2, 1, 1, 0, 0), 0), 0, result, value, completed);
        if (!completed || result != RESULT_ABORTED)
          error($sformatf("ADD_EXTENT cut off by a main reset: result %0d, expected aborted", result));
        long_done = 1;
      end
    join_none
    wait_cycles(300);
    @(posedge clk);
    #(period_ns * 0.37);
    assert_main_reset();
    for (int p = 0; p < NUM_PORTS; p++) send(p, make_request(p, 4 * p + 2, p % 2, 2 * p, 32 + p, 0));
    wait_cycles(12);
    #(period_ns * 0.37);
    release_main_reset();
    released = cycle;
    wait (long_done);

    // the register port answers throughout, and commands are refused during the clear
    read_status(status, ok);
    if (status[0]) error("STATUS main ready is 1 during the table clear");
    if (cycle - released > 150) error("the aborted command ended too late to try another during the table clear");
    command(CMD_ADD_EXTENT, 256, 8, extent_host(2, 1, 1, 0, 0), 0);
    reg_read_word(REG_STATUS, status, ok);
    if (status[5:2] != {RESULT_REJECTED, 1'b1}) error($sformatf("STATUS %h after a command during the clear", status));

    // a command in the first cycle after main ready, then requests to its extent
    first_command = make_command(CMD_ADD_EXTENT, 256, 8, extent_host(2, 1, 1, 0, 0), 0);
    write_argument(0, first_command.arg_block, ok);
    write_argument(1, first_command.arg_count, ok);
    write_argument(2, first_command.arg_host, ok);
    write_argument(3, first_command.arg_flip, ok);
    wait_main_ready(2000, ok);
    run_command(first_command, 1, result, value, completed);
    if (cycle - released < 256) error("main ready rose before the table clear could end");
    for (int c = 0; c < NUM_SLICES; c++) probe(0, 2, 256 + c, c % 2, CAUSE_ALLOWED);
    probe(0, 1, 8, 0, CAUSE_NO_BLOCK);
    probe(0, 4, 8, 0, CAUSE_HOST_MASK);
    read_counter(1, 1);
    read_port_counter(0);
    wait_cycles(200);

    // the same with the reset in the middle of a mode change
    set_tag_mode(1, 4, MODE_COHERENT);
    fork
      begin
        run_command(make_command(CMD_SET_TAG_MODE, 0, 0, tag_mode_host(2, 4, MODE_READ_ONLY), 0), 0, result, value, completed);
        long_done = 1;
      end
    join_none
    long_done = 0;
    wait_cycles(3);
    pulse_main_reset(6, 0.71);
    wait (long_done);
    wait_main_ready(2000, ok);
    grant(512, 16, 1, 1, 0, 1, 4);
    set_tag_mode(1, 4, MODE_READ_ONLY);
    probe(0, 1, 512 + 3, 0, CAUSE_ALLOWED);
    probe(0, 1, 512 + 5, 1, CAUSE_NO_BLOCK);

    // commands written from the pin's rise on are refused until the clear is over; the six start offsets
    // together put a COMMAND write in every mgmt_clk cycle
    drain(2000);
    refused = 0;
    for (int offset = 0; offset < 6; offset++) begin
      first_command = make_command(CMD_ADD_EXTENT, 8 * 700 + 3, 1, extent_host(2, 1, 1, 0, 0), 0);
      pulse_main_reset(4, 0.3);
      released = cycle;
      wait_mgmt_cycles(offset);
      do begin
        run_command(first_command, 0, result, value, completed);
        if (result != RESULT_REJECTED && result != RESULT_OK)
          error($sformatf("command during the clear: result %0d", result));
        if (result == RESULT_REJECTED) refused++;
        if (result == RESULT_OK && cycle - released < 256)
          error($sformatf("command taken %0d cycles after a main reset, during the table clear", cycle - released));
      end while (result == RESULT_REJECTED && cycle - released < 400);
      if (result == RESULT_OK) begin
        void'(model.start(first_command, 1));
        scoreboard.command_started();
        scoreboard.command_done(0);
      end
      wait_main_ready(2000, ok);
      probe(0, 2, 8 * 700 + 3, 0, -1);
      probe(0, 2, 8 * 700 + 3, 1, -1);
    end
    $display("reset_main: %0d commands refused during the table clear", refused);
    if (refused < 30) error("too few commands reached the register port during the table clear");
    check_counters(4);
  endtask

  // +test=reset_mgmt
  task automatic test_reset_mgmt();
    int result;
    logic [31:0] value;
    logic [31:0] status;
    bit completed;
    bit ok;
    bit long_done;
    int block;
    longint accepted_before;
    longint issued_cycle;
    longint cut_cycle;
    longint held_from;
    logic [13:0] last_generation;
    bit last_known;
    command_t release_command;
    power_up();
    traffic_defaults();
    valid_pct = 70;
    owned_pct = 0;
    hot_first = 0;
    hot_count = 128;
    hot_pct = 90;
    traffic_on = 1;
    grant(0, 1024, 3, 1, 1);

    // management reset during a long add that changes no rights
    long_done = 0;
    fork
      begin
        run_command(make_command(CMD_ADD_EXTENT, 0, 1024, extent_host(3, 1, 1, 0, 0), 0), 0, result, value, completed);
        if (completed) error("ADD_EXTENT finished although a management reset cut it off");
        long_done = 1;
      end
    join_none
    wait (command_issued);
    command_issued = 0;
    issued_cycle = cycle;
    last_generation = model.blocks[7][127].generation;
    last_known = model.blocks[7][127].generation_known;
    wait_mgmt_cycles(30);
    accepted_before = scoreboard.accepted_count;
    cut_cycle = cycle;
    pulse_mgmt_reset(6, 0.41);
    wait (long_done);
    if (scoreboard.accepted_count - accepted_before < 30)
      error($sformatf("host traffic stalled during the management reset (%0d requests taken)",
                      scoreboard.accepted_count - accepted_before));

    // the register port starts from zero
    read_status(status, ok);
    if (status[5:1] != '0) error($sformatf("STATUS %h after the management reset", status));
    for (int slot = 0; slot < 4; slot++) begin
      reg_read_word(4'(REG_ARG_BLOCK + slot), value, ok);
      if (value != '0) error($sformatf("argument register %0d reads %h after the management reset", slot, value));
    end
    reg_read_word(REG_RESULT, value, ok);
    if (value != '0) error($sformatf("RESULT reads %h after the management reset", value));

    // a read command while the old command winds up is refused or served, never mixed up
    if (!status[0]) begin
      run_command(make_command(CMD_READ_ENTRY, 5, 0, 0, 0), 0, result, value, completed);
      if (result != RESULT_REJECTED && result != RESULT_OK)
        error($sformatf("READ_ENTRY during the wind-up: result %0d", result));
    end

    // The cut-off add sends no update after the reset, and it had too few cycles to reach its last block
    // before, so that block keeps its generation.
    wait_cycles(2000);
    wait_main_ready(3000, ok);
    run_command(make_command(CMD_READ_ENTRY, 1023, 0, 0, 0), 1, result, value, completed);
    if (completed && result == RESULT_OK && last_known && cut_cycle + 20 - issued_cycle < 1023 && value[13:0] != last_generation)
      error($sformatf("block 1023 has generation %0d, not %0d: the add went on after the management reset",
                      value[13:0], last_generation));

    // a one-block release right after main ready returns, with its verdicts draining slowly
    block = 8 * 50 + 4;
    stream(0, 3, block, 60);
    mc_ready_pct[4] = 20;
    release_command = make_command(CMD_RELEASE_EXTENT, block, 1, extent_host(3, 0, 1, 0, 0), 0);
    write_argument(0, release_command.arg_block, ok);
    write_argument(1, release_command.arg_count, ok);
    write_argument(2, release_command.arg_host, ok);
    write_argument(3, release_command.arg_flip, ok);
    wait_main_ready(3000, ok);
    run_command(release_command, 1, result, value, completed);
    if (!completed) error("RELEASE_EXTENT after the management reset did not complete");
    wait_cycles(30);
    stop_stream(0);
    mc_ready_pct[4] = 100;
    probe(0, 3, block, 1, CAUSE_NO_BLOCK);
    probe(0, 3, block, 0, CAUSE_ALLOWED);
    read_entry(block);
    for (int k = 0; k < 6; k++) read_entry(random_below(1024));

    // once more, with the reset right at the start of the command
    fork
      begin
        run_command(make_command(CMD_ADD_EXTENT, 64, 512, extent_host(3, 1, 0, 0, 0), 0), 0, result, value, completed);
        long_done = 1;
      end
    join_none
    long_done = 0;
    wait (command_issued);
    command_issued = 0;
    wait_mgmt_cycles(1);
    pulse_mgmt_reset(4, 0.77);
    wait (long_done);
    wait_main_ready(3000, ok);
    revoke(block, 1, 3, 1, 0);
    probe(0, 3, block, 0, CAUSE_NO_BLOCK);

    // A release that changes no rights waits for verdicts that the memory controllers hold, and a management
    // reset cuts it off. Main ready must stay 0, and a command must be refused, until its last acknowledge.
    for (int c = 0; c < NUM_SLICES; c++) mc_stall[c] = 1;
    wait_cycles(30);
    command_issued = 0;
    fork
      begin
        run_command(make_command(CMD_RELEASE_EXTENT, 8 * 16, 8, extent_host(3, 0, 0, 0, 0), 0), 0, result, value,
                    completed);
        long_done = 1;
      end
    join_none
    long_done = 0;
    wait (command_issued);
    command_issued = 0;
    wait_cycles(100);
    pulse_mgmt_reset(4, 0.5);
    wait (long_done);
    held_from = cycle;
    while (cycle - held_from < 150) begin
      read_status(status, ok);
      if (ok && status[0]) error("STATUS main ready is 1 while a release cut off by a management reset is held");
    end
    command(CMD_READ_ENTRY, 8 * 16, 0, 0, 0);
    for (int c = 0; c < NUM_SLICES; c++) mc_stall[c] = 0;
    wait_main_ready(3000, ok);
    probe(0, 3, 8 * 16 + 5, 1, CAUSE_ALLOWED);
    drain(2000);
    check_counters(4);
  endtask

  // after a reset: a command in the first cycle allowed, and a request waiting at a port
  task automatic recover_and_check(bit main_too, bit thorough, inout int fresh);
    bit ok;
    command_t first_command;
    int block;
    block = main_too ? 0 : fresh;
    if (!main_too) fresh += 8;
    first_command = make_command(CMD_ADD_EXTENT, block, 2, extent_host(1, 1, 1, 0, 0), 0);
    if (main_too) send(0, make_request(0, 1, 1, 0, 0, 0));
    write_argument(0, first_command.arg_block, ok);
    write_argument(1, first_command.arg_count, ok);
    write_argument(2, first_command.arg_host, ok);
    write_argument(3, first_command.arg_flip, ok);
    wait_main_ready(3000, ok);
    command(CMD_ADD_EXTENT, block, 2, extent_host(1, 1, 1, 0, 0), 0);
    probe(0, 1, block + random_below(2), chance(50), CAUSE_ALLOWED);
    if (thorough) begin
      probe(0, 1, block, chance(50), CAUSE_ALLOWED);
      probe(0, 1, block + 1, chance(50), CAUSE_ALLOWED);
      if (!main_too) begin
        read_entry(0);
        read_entry(1);
      end
    end
  endtask

  // cycles from the release of a main reset until every host port is ready
  task automatic ready_after_main_reset(output int cycles);
    bit ok;
    pulse_main_reset(4, 0.3);
    cycles = 0;
    do begin
      @(posedge clk);
      #(period_ns * 0.25);
      cycles++;
    end while (host_ready != '1 && cycles < 1000);
    wait_main_ready(2000, ok);
  endtask

  // In test mode the reset pins reach the registers without their synchronizers, so the ports come up two cycles
  // sooner after a main reset.
  task automatic reset_bypass();
    int synchronized;
    int bypassed;
    ready_after_main_reset(synchronized);
    test_mode = 1'b1;
    ready_after_main_reset(bypassed);
    test_mode = 1'b0;
    $display("reset_min: ports ready %0d cycles after the main reset, %0d in test mode", synchronized, bypassed);
    if (synchronized - bypassed != 2)
      error($sformatf("test mode brings the ports up %0d cycles sooner after a main reset, not two",
                      synchronized - bypassed));
  endtask

  // +test=reset_min
  task automatic test_reset_min();
    int result;
    logic [31:0] value;
    bit completed;
    bit command_done;
    int fresh;
    int handshake;
    int mgmt_handshake;
    power_up();
    traffic_defaults();
    valid_pct = 50;
    owned_pct = 0;
    hot_first = 0;
    hot_count = 16;
    traffic_on = 1;
    fresh = 8 * 20 + 1;
    grant(0, 2, 1, 1, 1);

    // each reset at its minimum length from a busy state, alone and together
    for (int kind = 0; kind < 3; kind++) begin
      command_done = 0;
      fork
        begin
          run_command(make_command(CMD_ADD_EXTENT, 0, 2, extent_host(1, 1, 1, 0, 0), 0), 0, result, value, completed);
          command_done = 1;
        end
      join_none
      wait (command_issued);
      command_issued = 0;
      wait_cycles(random_below(30));
      case (kind)
        0: pulse_main_reset(4, 0.2 + 0.1 * random_below(7));
        1: pulse_mgmt_reset(4, 0.2 + 0.1 * random_below(7));
        default: fork
          pulse_main_reset(4, 0.3);
          pulse_mgmt_reset(4, 0.6);
        join
      endcase
      wait (command_done);
      recover_and_check(kind != 1, 1, fresh);
    end

    // the reset's start swept over every cycle of one command handshake
    command(CMD_ADD_EXTENT, 0, 2, extent_host(1, 1, 1, 0, 0), 0);
    handshake = int'(last_command_cycles) + 6;
    mgmt_handshake = handshake / 5 + 2;
    $display("reset_min: sweeping %0d clk and %0d mgmt_clk cycles", handshake, mgmt_handshake);
    for (int step = 0; step < handshake + mgmt_handshake; step++) begin
      command_done = 0;
      command_issued = 0;
      fork
        begin
          run_command(make_command(CMD_ADD_EXTENT, 0, 2, extent_host(1, 1, 1, 0, 0), 0), 0, result, value, completed);
          command_done = 1;
        end
      join_none
      wait (command_issued);
      if (debug) $display("%0t: reset_min step %0d", $time, step);
      if (step < handshake) begin
        wait_cycles(step);
        pulse_main_reset(4, 0.15 + 0.1 * (step % 8));
      end else begin
        wait_mgmt_cycles(step - handshake);
        pulse_mgmt_reset(4, 0.15 + 0.1 * (step % 8));
      end
      wait (command_done);
      recover_and_check(step < handshake, step % 8 == 0, fresh);
    end
    reset_bypass();
    probe(0, 1, 0, 1, -1);
    drain(2000);
  endtask

  // A release of a few blocks in every slice while every verdict is held and one slice takes a request to its last
  // block every fourth cycle, so each of that slice's window entries waits for more requests than the one before.
  // The held verdicts then leave one at a time, with pauses long enough for the bench to see the command end, so an
  // acknowledge that comes before a request taken ahead of the slice's last update has left is caught.
  task automatic release_by_steps(int rows, int channel);
    int first;
    int index;
    bit command_done;
    longint start;
    first = 128 * rows;
    index = first / 8 + rows - 1;
    grant(first, 8 * rows, 1, 1, 1);
    wait_idle(300);
    for (int c = 0; c < NUM_SLICES; c++) mc_stall[c] = 1;
    command_done = 0;
    command_issued = 0;
    fork
      begin
        revoke(first, 8 * rows, 1, 1, 1);
        command_done = 1;
      end
    join_none
    wait (command_issued);
    for (int k = 0; k < 8 * rows + 24; k++) begin
      if (k >= 12 && k % 4 == 0) send(0, make_request(0, 1, chance(50), channel, index, 0));
      wait_cycles(1);
    end
    for (int step = 0; step < 12 && !command_done; step++) begin
      for (int c = 0; c < NUM_SLICES; c++) mc_stall[c] = 0;
      wait_cycles(1);
      for (int c = 0; c < NUM_SLICES; c++) mc_stall[c] = 1;
      wait_cycles(60);
    end
    for (int c = 0; c < NUM_SLICES; c++) mc_stall[c] = 0;
    start = cycle;
    while (!command_done && cycle - start < 2000) wait_cycles(1);
    if (!command_done) fail_now($sformatf("release of %0d blocks in every slice never finished", rows));
    wait_idle(500);
  endtask

  // +test=backpressure
  task automatic test_backpressure();
    int block;
    bit command_done;
    longint start;
    int result;
    logic [31:0] value;
    bit completed;
    power_up();
    traffic_defaults();
    set_host_mask(1, 16'h00F2);
    grant(0, 64, 1, 1, 1);
    grant(0, 64, 6, 1, 1);

    // two slices complete releases in the same cycle under the same verdict stalls
    mc_lockstep = 1;
    for (int k = 0; k < 4; k++) begin
      block = 10 * k;
      for (int c = 0; c < NUM_SLICES; c++) mc_ready_pct[c] = 25 + 10 * k;
      stream(0, 1, block, 50);
      stream(1, 1, block + 1, 50);
      stream(2, 9, block, 50);
      stream(3, 13, block + 1, 50);
      wait_cycles(40);
      command_done = 0;
      fork
        begin
          revoke(block, 2, 1, 1, 1);
          command_done = 1;
        end
      join_none
      start = cycle;
      while (!command_done && cycle - start < 3000) wait_cycles(1);
      if (!command_done)
        error($sformatf("release of blocks %0d and %0d not acknowledged in 3000 cycles of traffic at %0d%% verdict ready",
                        block, block + 1, mc_ready_pct[0]));
      for (int p = 0; p < NUM_PORTS; p++) stop_stream(p);
      start = cycle;
      while (!command_done && cycle - start < 3000) wait_cycles(1);
      if (!command_done) fail_now("release never acknowledged after its traffic stopped");
      wait_idle(2000);
      grant(block, 2, 1, 1, 1);
    end
    mc_lockstep = 0;
    for (int c = 0; c < NUM_SLICES; c++) mc_ready_pct[c] = 100;

    // a long release while every verdict port stalls
    for (int c = 0; c < NUM_SLICES; c++) mc_stall[c] = 1;
    traffic_on = 1;
    traffic_ports = 4'b1100;
    for (int k = 0; k < 300; k++) begin
      stream(0, 1, random_below(64), 50);
      stream(1, 1, random_below(64), 50);
      wait_cycles(1);
    end
    command_done = 0;
    fork
      begin
        run_command(make_command(CMD_RELEASE_EXTENT, 0, 64, extent_host(1, 1, 1, 0, 0), 0), 1, result, value, completed);
        if (!completed) error("long RELEASE_EXTENT did not complete");
        command_done = 1;
      end
    join_none
    wait_cycles(600);
    if (command_done) error("RELEASE_EXTENT finished while every verdict of its blocks was held");
    for (int c = 0; c < NUM_SLICES; c++) mc_stall[c] = 0;
    start = cycle;
    while (!command_done && cycle - start < 5000) wait_cycles(1);
    if (!command_done) error("RELEASE_EXTENT did not finish after the verdict stall ended");
    for (int p = 0; p < NUM_PORTS; p++) stop_stream(p);
    traffic_on = 0;
    wait_idle(3000);
    probe(0, 1, 7, 0, CAUSE_NO_BLOCK);
    probe(1, 6, 7, 1, CAUSE_ALLOWED);
    grant(0, 64, 1, 1, 0);
    probe(0, 1, 63, 0, CAUSE_ALLOWED);
    for (int rows = 2; rows <= 4; rows++) release_by_steps(rows, rows + 1);

    // random stalls on every port with commands going on
    traffic_defaults();
    valid_pct = 90;
    owned_pct = 0;
    hot_first = 0;
    hot_count = 8;
    traffic_on = 1;
    command_done = 0;
    fork
      begin
        for (int k = 0; k < 6; k++) begin
          revoke(8 * random_below(8), 8 + random_below(16), 6, 1, chance(50));
          grant(0, 64, 6, 1, 1);
        end
        command_done = 1;
      end
    join_none
    while (!command_done) begin
      for (int c = 0; c < NUM_SLICES; c++) begin
        mc_ready_pct[c] = random_below(60);
        mc_stall[c] = chance(30);
      end
      wait_cycles(20 + random_below(200));
    end
    drain(4000);
  endtask

  // +test=one_bank
  task automatic test_one_bank();
    longint start;
    longint verdicts_before;
    int lost;
    int updates;
    int worst;
    bit extent_done;
    bit gaps_done;
    power_up();
    traffic_defaults();
    grant(0, 8 * 16, 1, 1, 1);
    grant(8 * 300, 8, 1, 1, 0);
    set_tag_mode(2, 3, MODE_COHERENT);
    channel_mode = CHANNELS_FIXED;
    fixed_channel = 0;
    owned_pct = 0;
    hot_first = 0;
    hot_count = 16;
    hot_pct = 100;
    range_pct = 0;
    traffic_on = 1;
    wait_cycles(100);

    start = cycle;
    verdicts_before = mc_verdicts[0];
    wait_cycles(300);
    lost = int'((cycle - start) - (mc_verdicts[0] - verdicts_before));
    $display("one_bank: %0d cycles lost with no update", lost);
    if (lost != 0) error($sformatf("slice 0 lost %0d request cycles with no update at work", lost));

    // The last two extents send 40 updates to slice 0, enough for its waiting updates to fill the window, so
    // that freed entries are taken again while older ones still wait.
    worst = 0;
    for (int k = 0; k < 10; k++) begin
      start = cycle;
      verdicts_before = mc_verdicts[0];
      case (k)
        0: begin grant(8 * 5, 1, 2, 1, 0); updates = 1; end
        1: begin revoke(8 * 5, 1, 2, 1, 0); updates = 1; end
        2: begin set_tag_mode(2, 3, MODE_READ_ONLY); updates = 1; end
        3: begin grant(0, 8 * 6, 3, 1, 1); updates = 6; end
        4: begin revoke(0, 8 * 6, 3, 1, 1); updates = 6; end
        5: begin grant(8 * 300, 1, 2, 1, 1); updates = 1; end
        6: begin inject_block(8 * 7, 5, 0, 0); updates = 1; end
        7: begin grant(8 * 7, 1, 1, 1, 1); updates = 1; end
        8: begin bounded(CMD_ADD_EXTENT, 0, 8 * 40, extent_host(3, 1, 0, 0, 0), 0, 2500, "one_bank"); updates = 40; end
        default: begin bounded(CMD_RELEASE_EXTENT, 0, 8 * 40, extent_host(3, 1, 0, 0, 0), 0, 2500, "one_bank"); updates = 40; end
      endcase
      wait_cycles(40);
      lost = int'((cycle - start) - (mc_verdicts[0] - verdicts_before));
      $display("one_bank: %0d update(s) in slice 0 cost %0d request cycles", updates, lost);
      if (lost > 2 * updates)
        error($sformatf("slice 0 lost %0d request cycles for %0d update(s), at most two each", lost, updates));
      if (lost * 100 / updates > worst) worst = lost * 100 / updates;
    end
    $display("one_bank: worst %0d.%02d request cycles lost per update", worst / 100, worst % 100);

    // The stream comes in bursts of random length during two longer extents, so that the waiting updates fill
    // the window and leave it many times and its entries are taken again in many orders.
    for (int k = 0; k < 2; k++) begin
      extent_done = 0;
      fork
        begin
          if (k == 0) bounded(CMD_ADD_EXTENT, 0, 8 * 80, extent_host(3, 1, 1, 0, 0), 0, 5000, "one_bank bursts");
          else bounded(CMD_RELEASE_EXTENT, 0, 8 * 80, extent_host(3, 1, 1, 0, 0), 0, 5000, "one_bank bursts");
          extent_done = 1;
        end
      join_none
      while (!extent_done) begin
        traffic_on = 1;
        for (int t = 180 + random_below(141); t > 0 && !extent_done; t--) wait_cycles(1);
        traffic_on = 0;
        for (int t = 40 + random_below(21); t > 0 && !extent_done; t--) wait_cycles(1);
      end
    end
    drain(2000);

    // With an idle cycle in every four, and then in every twelve, each update, each table write and each read
    // finds an idle cycle before it has waited the 16 cycles after which it takes one, so no request of port 0
    // waits and every verdict takes 10 cycles.
    traffic_on = 0;
    exact_latency_checked = 0;
    for (int gap = 4; gap <= 12; gap += 8) begin
      gaps_done = 0;
      fork
        begin
          for (int k = (gap == 4 ? 0 : 6); k < (gap == 4 ? 6 : 10); k++) begin
            case (k)
              0: grant(8 * 9, 1, 2, 1, 0);
              1: set_tag_mode(2, 3, MODE_COHERENT);
              2: read_entry(8 * 3);
              3: revoke(8 * 9, 1, 2, 1, 0);
              4: read_counter(0, 1);
              5: grant(8 * 300, 1, 2, 0, 1);
              6: set_tag_mode(2, 3, MODE_READ_ONLY);
              7: grant(8 * 9, 1, 2, 1, 0);
              8: set_tag_mode(2, 3, MODE_COHERENT);
              default: revoke(8 * 9, 1, 2, 1, 0);
            endcase
            wait_cycles(20 + random_below(20));
          end
          gaps_done = 1;
        end
      join_none
      exact_latency_channel = 0;
      for (int k = 0; !gaps_done; k++) begin
        if (k % gap != gap - 1) send(0, make_request(0, 1, chance(30), 0, random_below(16), 0));
        wait_cycles(1);
      end
      wait_idle(200);
      exact_latency_channel = -1;
    end
    $display("one_bank: %0d verdicts at 10 cycles with updates in the idle cycles", exact_latency_checked);
  endtask

  // a command that must finish within a bound while traffic goes on; a hang stops the run at once
  task automatic bounded(int code, int block, int count, logic [31:0] arg_host, logic [31:0] arg_flip, int limit,
                         string what);
    bit command_done;
    longint start;
    command_done = 0;
    fork
      begin
        command(code, block, count, arg_host, arg_flip);
        command_done = 1;
      end
    join_none
    start = cycle;
    while (!command_done && cycle - start < limit) wait_cycles(1);
    if (!command_done) fail_now($sformatf("%s: %s not done in %0d cycles", what, command_name(code), limit));
  endtask

  // rows that differ from a written row in one address bit, in every bank of every slice
  task automatic sweep_rows();
    int index;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      grant(8 * 256 * bank, 8, 1, 1, 1);
      grant(8 * (256 * bank + 255), 8, 1, 1, 1);
    end
    for (int c = 0; c < NUM_SLICES; c++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        send(0, make_request(0, 1, chance(50), c, 256 * bank, 0));
        send(0, make_request(0, 1, chance(50), c, 256 * bank + 255, 0));
        for (int k = 0; k < 8; k++) begin
          index = 256 * bank + (1 << k);
          send(0, make_request(0, 1, chance(50), c, index, 0));
          index = 256 * bank + (255 ^ (1 << k));
          send(0, make_request(0, 1, chance(50), c, index, 0));
        end
      end
    end
    wait_idle(2000);
  endtask

  // every host's counter in every slice, with neighbouring counters at different values
  task automatic sweep_counters();
    for (int h = 0; h < NUM_HOSTS; h++)
      for (int c = 0; c < NUM_SLICES; c++)
        for (int k = 0; k < 1 + (h + c) % 4; k++)
          send(h / 4, make_request(h / 4, h, chance(50), c, 900 + k, chance(30)));
    for (int p = 0; p < NUM_PORTS; p++)
      for (int k = 0; k <= p; k++) send(p, make_request(p, pick_host(p, 1), chance(50), random_below(8), 900, 0));
    wait_idle(2000);
    for (int h = 0; h < NUM_HOSTS; h++) begin
      for (int c = 0; c < NUM_SLICES; c++) read_counter(c, h);
      if (h % 4 == 3) read_port_counter(h / 4);
    end
  endtask

  // Slices that take a code position: half of them for the bitmap, tag and state bits, which requests show, two
  // for the generation bits and one for the check bits, which only READ_ENTRY shows.
  function automatic bit ecc_slice(int position, int channel);
    if (position < 42) return channel % 2 == position % 2;
    if (position < 56) return channel % 4 == position % 4;
    return channel == position % 8;
  endfunction

  // One inverted bit at each code position of an entry must be corrected. The entries are shared under a tag
  // that only host 0 may use, so a wrong read bitmap, write bitmap, tag or state bit shows in a request's
  // verdict; the generation and check bits are read back with READ_ENTRY.
  task automatic sweep_ecc();
    int first;
    int block;
    int host;
    int tag;
    first = 8 * 640;
    tag = 8'h5A;
    grant(first, 8 * 64, 0, 1, 0, 1, tag);
    set_tag_mode(0, tag, MODE_COHERENT);
    for (int position = 0; position < 64; position++)
      for (int c = 0; c < NUM_SLICES; c++)
        if (ecc_slice(position, c)) inject_block(first + 8 * position + c, position, 0, 0);
    for (int position = 0; position < 42; position++) begin
      for (int c = 0; c < NUM_SLICES; c++) begin
        if (!ecc_slice(position, c)) continue;
        block = first + 8 * position + c;
        host = position < 32 ? position % 16 : 0;
        send(host / 4, make_request(host / 4, host, position >= 16 && position < 32, c, block / 8, 0));
        send(0, make_request(0, 0, 0, c, block / 8, 0));
      end
    end
    wait_idle(2000);
    for (int position = 42; position < 64; position++)
      for (int c = 0; c < NUM_SLICES; c++)
        if (ecc_slice(position, c)) read_entry(first + 8 * position + c);

    // two inverted bits in every slice
    for (int c = 0; c < NUM_SLICES; c++) inject_block(first + c, 5 * c + 2, 63 - 3 * c, 1);
    for (int c = 0; c < NUM_SLICES; c++) begin
      send(0, make_request(0, 0, 0, c, first / 8, 0));
      send(1, make_request(1, 5, 1, c, first / 8, 0));
      send(2, make_request(2, 8, 0, c, first / 8, 0));
    end
    wait_idle(500);
    read_entry(first + 3);
    grant(first, 8, 0, 1, 1);
    for (int c = 0; c < NUM_SLICES; c++) send(0, make_request(0, 0, 1, c, first / 8, 0));
    wait_idle(500);
  endtask

  // Two inverted check bits make an entry uncorrectable and leave its fields as they were, which READ_ENTRY shows.
  // Slice c inverts the check bits of rows c + 2 and c + 6, so every pair of rows four apart is tried in two slices,
  // on a clean entry of the code-bit sweep's extent.
  task automatic sweep_check_pairs();
    int row;
    int blocks [$];
    for (int c = 0; c < NUM_SLICES; c++) begin
      row = 1;
      while (model.blocks[c][640 + row].code != CODE_CLEAN) row++;
      blocks.push_back(8 * (640 + row) + c);
      inject_block(blocks[$], CODE_BITS - 8 + (c + 2) % 8, CODE_BITS - 8 + (c + 6) % 8, 1);
    end
    foreach (blocks[i]) read_entry(blocks[i]);
  endtask

  // Tag rows that differ from the code-bit sweep's tag in one address bit stay invalid, so that host 0's reads of
  // blocks shared under them get the tag mode cause in every slice.
  task automatic sweep_tag_rows();
    int tag;
    tag = 8'h5A;
    for (int k = 0; k < 8; k++) grant(8 * (720 + k), 8, 0, 1, 0, 1, tag ^ (1 << k));
    for (int k = 0; k < 8; k++)
      for (int c = 0; c < NUM_SLICES; c++) send(0, make_request(0, 0, 0, c, 720 + k, 0));
    wait_idle(500);
  endtask

  // Releases held back by stalled verdicts fill every slice's window, twice with different fields, then a release
  // fills it part way, which leaves the entries above it as an earlier command left them. A tag update then comes in
  // behind the deep entries.
  task automatic fill_window(int first_index, int host, bit read, bit write, int rows = 20);
    bit command_done;
    longint start;
    for (int c = 0; c < NUM_SLICES; c++) mc_stall[c] = 1;
    for (int c = 0; c < NUM_SLICES; c++) send(c % 4, make_request(c % 4, 4 * (c % 4) + 3, 0, c, first_index, 0));
    wait_cycles(40);
    command_done = 0;
    fork
      begin
        revoke(8 * first_index, 8 * rows, host, read, write);
        command_done = 1;
      end
    join_none
    wait_cycles(20 * rows);
    if (command_done) error("a release finished while verdicts older than it were held");
    for (int c = 0; c < NUM_SLICES; c++) mc_stall[c] = 0;
    start = cycle;
    while (!command_done && cycle - start < 2000) wait_cycles(1);
    if (!command_done) fail_now($sformatf("release of %0d blocks in every slice never finished after the stall", rows));
    for (int index = first_index - 1; index <= first_index + rows; index++) begin
      for (int c = 0; c < NUM_SLICES; c++) begin
        send(host / 4, make_request(host / 4, host, chance(50), c, index, 0));
        send(3, make_request(3, 14, chance(50), c, index, 0));
      end
    end
    wait_idle(2000);
  endtask

  task automatic sweep_window();
    grant(8 * 100, 8 * 20, 2, 1, 1);
    grant(8 * 100, 8 * 20, 14, 1, 0);
    grant(8 * 243, 8 * 20, 5, 1, 1);
    grant(8 * 243, 8 * 20, 14, 0, 1);
    fill_window(100, 2, 1, 1);

    // the release took every window entry of a slice in turn, so each entry's written value is read back
    for (int row = 0; row < 16; row++) read_entry(8 * (100 + row));
    fill_window(243, 5, 1, 0);
    grant(8 * 300, 8 * 9, 2, 1, 1);
    fill_window(300, 2, 1, 1, 9);
    grant(8 * 60, 8, 6, 1, 1, 1, 21);
    bounded(CMD_SET_TAG_MODE, 0, 0, tag_mode_host(6, 21, MODE_COHERENT), 0, 1000, "tag update after the fill");
    for (int c = 0; c < NUM_SLICES; c++) send(1, make_request(1, 6, chance(50), c, 60, 0));
    wait_idle(500);
    bounded(CMD_SET_TAG_MODE, 0, 0, tag_mode_host(6, 21, MODE_READ_ONLY), 0, 1000, "tag downgrade after the fill");
    for (int c = 0; c < NUM_SLICES; c++) send(1, make_request(1, 6, 1, c, 60, 0));
    wait_idle(500);
  endtask

  // Four ports keep one block of each slice in turn busy in every cycle. Each update's slot is located in the
  // verdict stream, its block write must find a slot in the saturated bank, and an entry read must get in.
  task automatic sweep_saturated();
    int block;
    int open_tag;
    int closed_tag;
    open_tag = 31;
    closed_tag = 32;
    for (int p = 0; p < NUM_PORTS; p++) begin
      grant(8 * 520, 8, 4 * p + 1, 1, 1, 1, open_tag);
      set_tag_mode(4 * p + 1, open_tag, MODE_COHERENT);
    end
    forged_pct = 0;
    range_pct = 0;
    for (int c = 0; c < NUM_SLICES; c++) begin
      block = 8 * 520 + c;
      wait_idle(300);
      for (int p = 0; p < NUM_PORTS; p++) stream(p, 4 * p + 1, block, 50);
      traffic_on = 1;
      wait_cycles(30);
      slot_channel = c;
      for (int k = 0; k < 4; k++) begin
        wait_cycles(3 + random_below(10));
        case (k)
          0: bounded(CMD_ADD_EXTENT, block, 1, extent_host(1, 0, 0, 1, closed_tag), 0, 600, "slot");
          1: bounded(CMD_ADD_EXTENT, block, 1, extent_host(1, 0, 0, 1, open_tag), 0, 600, "slot");
          2: bounded(CMD_SET_TAG_MODE, 0, 0, tag_mode_host(5, open_tag, MODE_READ_ONLY), 0, 600, "slot");
          default: bounded(CMD_SET_TAG_MODE, 0, 0, tag_mode_host(5, open_tag, MODE_COHERENT), 0, 600, "slot");
        endcase
        slot_check_end();
      end
      slot_channel = -1;
      bounded(CMD_READ_ENTRY, block, 0, 0, 0, 400, $sformatf("saturated slice %0d", c));
      bounded(CMD_ADD_EXTENT, block + 8, 1, extent_host(9, 1, 0, 0, 0), 0, 400, $sformatf("saturated slice %0d", c));
      bounded(CMD_READ_COUNTER, c, 0, 32'(1), 0, 400, $sformatf("saturated slice %0d", c));
      for (int p = 0; p < NUM_PORTS; p++) stop_stream(p);
      traffic_on = 0;
    end
    wait_idle(500);
  endtask

  // +test=sweep
  task automatic test_sweep();
    longint mark;
    power_up();
    traffic_defaults();
    mark = cycle;
    sweep_rows();
    $display("sweep: rows %0d cycles", cycle - mark);
    mark = cycle;
    sweep_counters();
    $display("sweep: counters %0d cycles", cycle - mark);
    mark = cycle;
    sweep_ecc();
    sweep_check_pairs();
    sweep_tag_rows();
    $display("sweep: code bits %0d cycles", cycle - mark);
    mark = cycle;
    sweep_window();
    $display("sweep: window %0d cycles", cycle - mark);
    mark = cycle;
    sweep_saturated();
    $display("sweep: saturated slices %0d cycles", cycle - mark);
    drain(2000);
  endtask

  // run control
  task automatic finish_run();
    drain(4000);
    if (dp_checked == 0) error("the feedthrough buses were never checked");
    $display("test %s: %0d requests, %0d verdicts, causes %0d/%0d/%0d/%0d/%0d/%0d/%0d, %0d errors", test_name,
             scoreboard.accepted_count, scoreboard.verdict_count, scoreboard.cause_count[0], scoreboard.cause_count[1],
             scoreboard.cause_count[2], scoreboard.cause_count[3], scoreboard.cause_count[4], scoreboard.cause_count[5],
             scoreboard.cause_count[6], scoreboard.errors);
    $display("test %s: %0d verdicts could see either side of a command, %0d old values ruled out by a drain",
             test_name, scoreboard.raced_count, scoreboard.pruned_count);
    if (scoreboard.errors != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish(0);
  endtask

  initial begin
    real limit_us;
    model = new();
    scoreboard = new(model);
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    host_valid = '0;
    mc_ready = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    checks_on = 0;
    mgmt_checks_on = 0;
    slot_channel = -1;
    slot_armed = 0;
    slot_last = 0;
    slot_commands = 0;
    slot_verdicts = 0;
    test_started = 0;
    dp_toggle = 1;
    dp_checked = 0;
    latency_max = 0;
    main_epoch = 0;
    mgmt_epoch = 0;
    ack_grace = 0;
    command_issued = 0;
    last_result_value = '0;
    for (int i = 0; i < 4; i++) begin
      arg_cache[i] = '0;
      arg_cache_valid[i] = 1;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      host_data[p] = '0;
    end
    for (int c = 0; c < NUM_SLICES; c++) begin
      mc_verdicts[c] = 0;
      mc_waiting[c] = 0;
      dp_wr_in[c] = '0;
      dp_rd_in[c] = '0;
    end
    traffic_defaults();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    debug = $test$plusargs("debug");
    void'($urandom(seed));
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 200.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    mgmt_half_ns = 2.502;
    fork
      begin
        #(limit_us * 1000.0);
        fail_now($sformatf("watchdog: test %s still running after %0.1f us", test_name, limit_us));
      end
    join_none
    $display("test %s, seed %0d, clk %0.3f ns, mgmt_clk %0.3f ns", test_name, seed, period_ns, 2.0 * mgmt_half_ns);
    case (test_name)
      "workload", "random", "latency", "ordering", "errors", "rejects", "reset_main", "reset_mgmt", "reset_min",
      "backpressure", "one_bank", "sweep": test_started = 1;
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase
  end

  // one process for each test keeps the simulator's code in pieces of moderate size
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ordering") begin
      test_ordering();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "errors") begin
      test_errors();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "rejects") begin
      test_rejects();
      test_mask_wait();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_main") begin
      test_reset_main();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_mgmt") begin
      test_reset_mgmt();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_min") begin
      test_reset_min();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "one_bank") begin
      test_one_bank();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "sweep") begin
      test_sweep();
      finish_run();
    end
  end

endmodule
