// Register port on the management clock. A COMMAND write that passes its checks flips the request toggle, with
// the command held in registers until the next one. The command ends when the synchronized done toggle moves,
// or with result aborted when the synchronized main ready falls first. While main ready is low the done toggle
// is tracked as seen, so a main reset leaves no false completion behind.
module acu_reg_port
  import acu_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  // no writable register is wider than 19 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request_toggle,
  output logic [2:0]  cmd_code,
  output logic [12:0] cmd_block,
  output logic [15:0] cmd_count,
  output logic [18:0] cmd_host,
  output logic [17:0] cmd_flip,

  input  logic        main_ready,
  input  logic        done_toggle,
  input  logic [2:0]  result_code,
  input  logic [31:0] result_value
);


  // access
  logic        req_q;
  logic        write_q;
  logic [3:0]  addr_q;
  logic [18:0] wdata_q;
  logic        held_q;
  logic        ack_q;
  logic        access;
  logic        write_access;
  logic        read_access;
  logic [31:0] read_data;

  // registers
  logic [12:0] block_q;
  logic [15:0] count_q;
  logic [18:0] host_q;
  logic [17:0] flip_q;
  logic        busy_q;
  logic        finished_q;
  logic [2:0]  result_q;
  logic [31:0] value_q;

  // handshake
  logic        ready_sync;
  logic        ready_q;
  logic        done_sync;
  logic        done_q;
  logic        seen_q;
  logic [2:0]  code;
  logic        command_write;
  logic        arguments_ok;
  logic [14:0] extent_end;
  logic        launch;
  logic        refuse;
  logic        complete;
  logic        abort;
  logic        read_command;
  logic        value_load;
  logic        hold_clk;
  logic        value_clk;

  // request capture
  always_ff @(posedge clk) begin
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata[18:0];
  end

  // one acknowledge for each rise of the request
  assign access = req_q & !held_q;
  assign write_access = access & write_q;
  assign read_access = access & !write_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_q <= 1'b0;
      held_q <= 1'b0;
      ack_q <= 1'b0;
      reg_rdata <= '0;
    end else begin
      req_q <= reg_req;
      held_q <= req_q;
      ack_q <= access;
      reg_rdata <= read_access ? read_data : '0;
    end
  end

  // Like the host ports, the acknowledge falls with the reset synchronizer's asynchronous assertion.
  assign reg_ack = ack_q & reset_n;

  always_comb begin
    case (addr_q)
      REG_ID:        read_data = ACU_ID;
      REG_STATUS:    read_data = {26'd0, result_q, finished_q, busy_q, ready_q};
      REG_ARG_BLOCK: read_data = {19'd0, block_q};
      REG_ARG_COUNT: read_data = {16'd0, count_q};
      REG_ARG_HOST:  read_data = {13'd0, host_q};
      REG_ARG_FLIP:  read_data = {14'd0, flip_q};
      REG_RESULT:    read_data = value_q;
      default:       read_data = '0;
    endcase
  end

  // argument registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_q <= '0;
      count_q <= '0;
      host_q <= '0;
      flip_q <= '0;
    end else if (write_access) begin
      if (addr_q == REG_ARG_BLOCK) begin
        block_q <= wdata_q[12:0];
      end
      if (addr_q == REG_ARG_COUNT) begin
        count_q <= wdata_q[15:0];
      end
      if (addr_q == REG_ARG_HOST) begin
        host_q <= wdata_q[18:0];
      end
      if (addr_q == REG_ARG_FLIP) begin
        flip_q <= wdata_q[17:0];
      end
    end
  end

  // argument checks
  assign code = wdata_q[2:0];
  assign extent_end = {2'b00, block_q} + {1'b0, count_q[13:0]};

  always_comb begin
    case (code)
      CMD_ADD_EXTENT:     arguments_ok = (count_q[13:0] != '0) & (extent_end <= 15'd8192);
      CMD_RELEASE_EXTENT: arguments_ok = (count_q[13:0] != '0) & (extent_end <= 15'd8192);
      CMD_SET_TAG_MODE:   arguments_ok = host_q[17:16] != 2'd3;
      CMD_READ_COUNTER:   arguments_ok = !(host_q[18] & block_q[2]);
      CMD_INJECT:         arguments_ok = flip_q[17] ? (flip_q[5:0] <= 6'd33)
                                                    : !(flip_q[16] & (flip_q[13:8] == flip_q[5:0]));
      CMD_SET_HOST_MASK:  arguments_ok = !block_q[2];
      default:            arguments_ok = 1'b1;
    endcase
  end

  // command start
  assign command_write = write_access & (addr_q == REG_COMMAND) & (code != 3'd0) & !busy_q;
  assign launch = command_write & ready_q & arguments_ok;
  assign refuse = command_write & !(ready_q & arguments_ok);

  acu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    cmd_code <= code;
    cmd_block <= block_q;
    cmd_count <= count_q;
    cmd_host <= host_q;
    cmd_flip <= flip_q;
  end

  // main ready and done from the main domain
  acu_sync u_ready_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (main_ready),
    .q     (ready_sync)
  );

  acu_sync u_done_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (done_toggle),
    .q     (done_sync)
  );

  // The done toggle passes one register more than main ready, so a toggle cleared by a main reset always comes
  // after the fall of main ready and ends the command as aborted. Commands start on ready_q, which has the same
  // depth as the done path, so that after a management reset the done toggle is settled before a command runs.
  assign complete = busy_q & ready_sync & (done_q != seen_q);
  assign abort = busy_q & !ready_sync;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      done_q <= 1'b0;
      seen_q <= 1'b0;
      request_toggle <= 1'b0;
      busy_q <= 1'b0;
      finished_q <= 1'b0;
      result_q <= '0;
    end else begin
      ready_q <= ready_sync;
      done_q <= done_sync;
      seen_q <= done_q;

      if (launch) begin
        request_toggle <= !request_toggle;
        busy_q <= 1'b1;
        finished_q <= 1'b0;
      end else if (refuse) begin
        finished_q <= 1'b1;
        result_q <= RESULT_REJECTED;
      end else if (complete) begin
        busy_q <= 1'b0;
        finished_q <= 1'b1;
        result_q <= result_code;
      end else if (abort) begin
        busy_q <= 1'b0;
        finished_q <= 1'b1;
        result_q <= RESULT_ABORTED;
      end
    end
  end

  // RESULT keeps the value of the last read that finished
  assign read_command = (cmd_code == CMD_READ_COUNTER) | (cmd_code == CMD_READ_ENTRY);
  assign value_load = !reset_n | (complete & read_command & (result_code == RESULT_OK));

  acu_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (value_load),
    .test_enable (test_enable),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    if (!reset_n) begin
      value_q <= '0;
    end else begin
      value_q <= result_value;
    end
  end

endmodule
