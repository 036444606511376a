// Transaction-level model of the access tables, host masks and extent commands
package acu_ref_model;
  import acu_pkg::*;

  localparam int BLOCKS_PER_SLICE = 1024;
  localparam int TAGS_PER_SLICE = 256;
  localparam int POOL_BLOCKS = 8192;
  localparam logic [15:0] HOST_MASK_RESET = 16'h000F;
  localparam logic [2:0] CMD_READ_ENTRY = 3'd7;

  // code status of a stored block entry
  localparam int CODE_CLEAN = 0;
  localparam int CODE_CORRECTED = 1;
  localparam int CODE_UNCORRECTABLE = 2;

  typedef struct {
    logic [15:0] read_map;
    logic [15:0] write_map;
    logic [7:0] tag;
    logic [1:0] state;
    logic [13:0] generation;
    bit generation_known;
    int code;
    bit fields_intact;
  } block_entry_t;

  typedef struct {
    logic [31:0] modes;
    bit valid;
    bit damaged;
  } tag_entry_t;

  typedef struct {
    int code;
    logic [31:0] arg_block;
    logic [31:0] arg_count;
    logic [31:0] arg_host;
    logic [31:0] arg_flip;
  } command_t;

  // what a started command will answer
  typedef struct {
    bit rejected;
    int result;
    bit changes_state;
    bit reads_counter;
    bit reads_entry;
    logic [31:0] entry_summary;
    logic [31:0] entry_compare_mask;
  } outcome_t;

  function automatic string command_name(int code);
    case (code)
      CMD_ADD_EXTENT: return "ADD_EXTENT";
      CMD_RELEASE_EXTENT: return "RELEASE_EXTENT";
      CMD_SET_TAG_MODE: return "SET_TAG_MODE";
      CMD_READ_COUNTER: return "READ_COUNTER";
      CMD_INJECT: return "INJECT";
      CMD_SET_HOST_MASK: return "SET_HOST_MASK";
      CMD_READ_ENTRY: return "READ_ENTRY";
      default: return "NONE";
    endcase
  endfunction

  function automatic command_t make_command(int code, logic [31:0] arg_block, logic [31:0] arg_count,
                                            logic [31:0] arg_host, logic [31:0] arg_flip);
    command_t command;
    command.code = code;
    command.arg_block = arg_block;
    command.arg_count = arg_count;
    command.arg_host = arg_host;
    command.arg_flip = arg_flip;
    return command;
  endfunction

  // ARG_HOST layouts
  function automatic logic [31:0] extent_host(int host, bit read, bit write, bit shared, int tag);
    logic [31:0] value;
    value = '0;
    value[3:0] = 4'(host);
    value[4] = read;
    value[5] = write;
    value[6] = shared;
    value[15:8] = 8'(tag);
    return value;
  endfunction

  function automatic logic [31:0] tag_mode_host(int host, int tag, int mode);
    logic [31:0] value;
    value = '0;
    value[3:0] = 4'(host);
    value[15:8] = 8'(tag);
    value[17:16] = 2'(mode);
    return value;
  endfunction

  function automatic logic [31:0] flip_arg(int bit_a, int bit_b, bit double, bit tag_table);
    logic [31:0] value;
    value = '0;
    value[5:0] = 6'(bit_a);
    value[13:8] = 6'(bit_b);
    value[16] = double;
    value[17] = tag_table;
    return value;
  endfunction

  // request fields
  function automatic int request_channel(logic [95:0] request);
    return int'(request[REQ_DPA_LSB + DPA_CHANNEL_LSB +: 3]);
  endfunction

  function automatic int request_index(logic [95:0] request);
    return int'(request[REQ_DPA_LSB + DPA_INDEX_LSB +: 10]);
  endfunction

  function automatic bit request_in_range(logic [95:0] request);
    return request[REQ_DPA_LSB + DPA_RANGE_LSB +: 7] == 7'd0;
  endfunction

  function automatic int request_host(logic [95:0] request);
    return int'(request[REQ_HOST_LSB +: 4]);
  endfunction

  function automatic bit request_is_write(logic [95:0] request);
    return request[REQ_OPCODE_LSB];
  endfunction

  class acu_model;
    block_entry_t blocks[NUM_SLICES][BLOCKS_PER_SLICE];
    tag_entry_t tags[NUM_SLICES][TAGS_PER_SLICE];
    logic [15:0] host_mask[NUM_PORTS];

    // values from before the running command, for requests that may race it
    block_entry_t old_blocks[int];
    tag_entry_t old_tags[int];
    logic [15:0] old_masks[int];

    // keys that a release or a mode downgrade must drain
    int drain_blocks[int];
    int drain_tags[int];

    bit running;
    command_t running_command;
    int version;

    function new();
      version = 0;
      reset_main();
    endfunction

    function void reset_main();
      block_entry_t empty_block;
      tag_entry_t empty_tag;
      empty_block.read_map = '0;
      empty_block.write_map = '0;
      empty_block.tag = '0;
      empty_block.state = STATE_NONE;
      empty_block.generation = '0;
      empty_block.generation_known = 1;
      empty_block.code = CODE_CLEAN;
      empty_block.fields_intact = 1;
      empty_tag.modes = '0;
      empty_tag.valid = 0;
      empty_tag.damaged = 0;
      foreach (blocks[c, i]) blocks[c][i] = empty_block;
      foreach (tags[c, t]) tags[c][t] = empty_tag;
      foreach (host_mask[p]) host_mask[p] = HOST_MASK_RESET << (4 * p);
      old_blocks.delete();
      old_tags.delete();
      old_masks.delete();
      drain_blocks.delete();
      drain_tags.delete();
      running = 0;
    endfunction

    // lookups, optionally as they were before the running command
    function block_entry_t get_block(int channel, int index, bit old_state);
      int key;
      key = channel * BLOCKS_PER_SLICE + index;
      if (old_state && old_blocks.exists(key)) return old_blocks[key];
      return blocks[channel][index];
    endfunction

    function tag_entry_t get_tag(int channel, int tag, bit old_state);
      int key;
      key = channel * TAGS_PER_SLICE + tag;
      if (old_state && old_tags.exists(key)) return old_tags[key];
      return tags[channel][tag];
    endfunction

    function bit mask_allows(int port, int host, bit old_state);
      if (old_state && old_masks.exists(port)) return old_masks[port][host];
      return host_mask[port][host];
    endfunction

    // verdict of a request that passed or failed its port's host mask
    function logic [VRD_BITS-1:0] verdict(logic [95:0] request, bit mask_ok, bit old_state,
                                          output int block_key, output int tag_key);
      int host;
      int channel;
      int index;
      bit write;
      bit allowed_by_map;
      logic [2:0] cause;
      block_entry_t entry;
      tag_entry_t tag_entry;
      logic [1:0] mode;
      host = request_host(request);
      channel = request_channel(request);
      index = request_index(request);
      write = request_is_write(request);
      block_key = -1;
      tag_key = -1;
      if (!mask_ok) begin
        cause = CAUSE_HOST_MASK;
      end else if (!request_in_range(request)) begin
        cause = CAUSE_RANGE;
      end else begin
        entry = get_block(channel, index, old_state);
        block_key = channel * BLOCKS_PER_SLICE + index;
        allowed_by_map = write ? entry.write_map[host] : entry.read_map[host];
        if (entry.code == CODE_UNCORRECTABLE) begin
          cause = CAUSE_BLOCK_ECC;
        end else if (entry.state == STATE_NONE || entry.state == 2'd3 || !allowed_by_map) begin
          cause = CAUSE_NO_BLOCK;
        end else if (entry.state == STATE_PRIVATE) begin
          cause = CAUSE_ALLOWED;
        end else begin
          tag_entry = get_tag(channel, int'(entry.tag), old_state);
          tag_key = channel * TAGS_PER_SLICE + int'(entry.tag);
          mode = tag_entry.modes[2 * host +: 2];
          if (tag_entry.damaged) cause = CAUSE_TAG_PARITY;
          else if (!tag_entry.valid || mode == MODE_NONE) cause = CAUSE_TAG_MODE;
          else if (mode == MODE_READ_ONLY && write) cause = CAUSE_TAG_MODE;
          else cause = CAUSE_ALLOWED;
        end
      end
      return {cause, write && cause != CAUSE_ALLOWED, !write && cause != CAUSE_ALLOWED, request};
    endfunction

    function bit out_of_range(command_t command);
      int first;
      int count;
      case (command.code)
        CMD_ADD_EXTENT, CMD_RELEASE_EXTENT: begin
          first = int'(command.arg_block[12:0]);
          count = int'(command.arg_count[13:0]);
          return count == 0 || count > POOL_BLOCKS || first + count > POOL_BLOCKS;
        end
        CMD_SET_TAG_MODE: return command.arg_host[17:16] == 2'd3;
        CMD_READ_COUNTER: return command.arg_host[18] && command.arg_block[2:0] > 3'd3;
        CMD_INJECT: return command.arg_flip[17] ? command.arg_flip[5:0] > 6'd33
                                                : command.arg_flip[16] && command.arg_flip[13:8] == command.arg_flip[5:0];
        default: return 0;
      endcase
    endfunction

    function void save_block(int channel, int index);
      int key;
      key = channel * BLOCKS_PER_SLICE + index;
      if (!old_blocks.exists(key)) old_blocks[key] = blocks[channel][index];
    endfunction

    function void save_tag(int channel, int tag);
      int key;
      key = channel * TAGS_PER_SLICE + tag;
      if (!old_tags.exists(key)) old_tags[key] = tags[channel][tag];
    endfunction

    function void write_no_access(int channel, int index);
      blocks[channel][index].read_map = '0;
      blocks[channel][index].write_map = '0;
      blocks[channel][index].tag = '0;
      blocks[channel][index].state = STATE_NONE;
      blocks[channel][index].generation_known = 0;
      blocks[channel][index].code = CODE_CLEAN;
    endfunction

    // apply a command as it starts, keeping the old values for requests that race it
    function outcome_t start(command_t command, bit main_ready);
      outcome_t outcome;
      int first;
      int count;
      int host;
      int channel;
      int index;
      int tag;
      int mode;
      int old_mode;
      bit ecc_error;
      block_entry_t entry;
      outcome.rejected = 0;
      outcome.result = RESULT_OK;
      outcome.changes_state = 0;
      outcome.reads_counter = 0;
      outcome.reads_entry = 0;
      outcome.entry_summary = '0;
      outcome.entry_compare_mask = '0;
      old_blocks.delete();
      old_tags.delete();
      old_masks.delete();
      drain_blocks.delete();
      drain_tags.delete();
      if (!main_ready || out_of_range(command)) begin
        outcome.rejected = 1;
        outcome.result = RESULT_REJECTED;
        return outcome;
      end
      ecc_error = 0;
      host = int'(command.arg_host[3:0]);
      case (command.code)
        CMD_ADD_EXTENT, CMD_RELEASE_EXTENT: begin
          first = int'(command.arg_block[12:0]);
          count = int'(command.arg_count[13:0]);
          for (int block = first; block < first + count; block++) begin
            channel = block % NUM_SLICES;
            index = block / NUM_SLICES;
            save_block(channel, index);
            entry = blocks[channel][index];
            if (command.code == CMD_RELEASE_EXTENT) drain_blocks[channel * BLOCKS_PER_SLICE + index] = 1;
            if (entry.code == CODE_UNCORRECTABLE) begin
              write_no_access(channel, index);
              ecc_error = 1;
              continue;
            end
            if (command.code == CMD_ADD_EXTENT) begin
              if (command.arg_host[4]) entry.read_map[host] = 1'b1;
              if (command.arg_host[5]) entry.write_map[host] = 1'b1;
              if (command.arg_host[6]) begin
                entry.state = STATE_SHARED;
                entry.tag = command.arg_host[15:8];
              end else if (entry.state == STATE_NONE) begin
                entry.state = STATE_PRIVATE;
              end
            end else begin
              if (command.arg_host[4]) entry.read_map[host] = 1'b0;
              if (command.arg_host[5]) entry.write_map[host] = 1'b0;
              if (entry.read_map == '0 && entry.write_map == '0) begin
                entry.state = STATE_NONE;
                entry.tag = '0;
              end
            end
            entry.generation = entry.generation + 14'd1;
            entry.code = CODE_CLEAN;
            blocks[channel][index] = entry;
          end
          outcome.changes_state = 1;
        end
        CMD_SET_TAG_MODE: begin
          tag = int'(command.arg_host[15:8]);
          mode = int'(command.arg_host[17:16]);
          for (int c = 0; c < NUM_SLICES; c++) begin
            save_tag(c, tag);
            if (tags[c][tag].damaged) begin
              tags[c][tag].modes = '0;
              tags[c][tag].valid = 0;
              tags[c][tag].damaged = 0;
              ecc_error = 1;
              continue;
            end
            old_mode = tags[c][tag].valid ? int'(tags[c][tag].modes[2 * host +: 2]) : MODE_NONE;
            if (mode < old_mode) drain_tags[c * TAGS_PER_SLICE + tag] = 1;
            tags[c][tag].modes[2 * host +: 2] = 2'(mode);
            tags[c][tag].valid = 1;
          end
          outcome.changes_state = 1;
        end
        CMD_READ_COUNTER: begin
          outcome.reads_counter = 1;
        end
        CMD_INJECT: begin
          if (command.arg_flip[17]) begin
            channel = int'(command.arg_block[2:0]);
            tag = int'(command.arg_host[15:8]);
            save_tag(channel, tag);
            tags[channel][tag].damaged = 1;
          end else begin
            channel = int'(command.arg_block[12:0]) % NUM_SLICES;
            index = int'(command.arg_block[12:0]) / NUM_SLICES;
            save_block(channel, index);
            blocks[channel][index].code = command.arg_flip[16] ? CODE_UNCORRECTABLE : CODE_CORRECTED;
            // two inverted check bits leave the entry's fields as they were
            blocks[channel][index].fields_intact = command.arg_flip[5:0] >= CODE_BITS - 8 &&
                                                   command.arg_flip[13:8] >= CODE_BITS - 8;
          end
          outcome.changes_state = 1;
        end
        CMD_SET_HOST_MASK: begin
          old_masks[int'(command.arg_block[1:0])] = host_mask[command.arg_block[1:0]];
          host_mask[command.arg_block[1:0]] = command.arg_count[15:0];
          outcome.changes_state = 1;
        end
        CMD_READ_ENTRY: begin
          channel = int'(command.arg_block[12:0]) % NUM_SLICES;
          index = int'(command.arg_block[12:0]) / NUM_SLICES;
          entry = blocks[channel][index];
          outcome.reads_entry = 1;
          outcome.entry_summary[25:24] = 2'(entry.code);
          outcome.entry_compare_mask[31:24] = 8'hFF;
          if (entry.code != CODE_UNCORRECTABLE || entry.fields_intact) begin
            outcome.entry_summary[13:0] = entry.generation;
            outcome.entry_summary[21:14] = entry.tag;
            outcome.entry_summary[23:22] = entry.state;
            outcome.entry_compare_mask[23:14] = '1;
            if (entry.generation_known) outcome.entry_compare_mask[13:0] = '1;
          end
        end
        default: begin
        end
      endcase
      outcome.result = ecc_error ? RESULT_ECC_ERROR : RESULT_OK;
      if (outcome.changes_state) begin
        version++;
        running = 1;
        running_command = command;
      end
      return outcome;
    endfunction

    // the running command is done: old values no longer apply to new requests
    function void finish();
      old_blocks.delete();
      old_tags.delete();
      old_masks.delete();
      running = 0;
    endfunction

    // A management reset cut the running command off, so any part of it may have been applied. The bench cuts
    // off only commands that leave the rights as they were; returns 0 for any other.
    function bit interrupt();
      int key;
      int channel;
      int index;
      bit neutral;
      neutral = old_masks.num() == 0 && old_tags.num() == 0;
      if (old_blocks.first(key)) begin
        do begin
          channel = key / BLOCKS_PER_SLICE;
          index = key % BLOCKS_PER_SLICE;
          if (old_blocks[key].read_map != blocks[channel][index].read_map ||
              old_blocks[key].write_map != blocks[channel][index].write_map ||
              old_blocks[key].state != blocks[channel][index].state ||
              old_blocks[key].tag != blocks[channel][index].tag)
            neutral = 0;
          blocks[channel][index].generation_known = 0;
        end while (old_blocks.next(key));
      end
      finish();
      return neutral;
    endfunction

    // a READ_ENTRY generation that was unknown becomes known again
    function void learn_generation(int block, logic [13:0] generation);
      blocks[block % NUM_SLICES][block / NUM_SLICES].generation = generation;
      blocks[block % NUM_SLICES][block / NUM_SLICES].generation_known = 1;
    endfunction
  endclass

endpackage
