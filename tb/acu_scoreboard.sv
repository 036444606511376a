// Request tracking and verdict checking against the reference model
package acu_scoreboard;
  import acu_pkg::*;
  import acu_ref_model::*;

  // attr[1:0] of every bench request carries the port that sends it
  localparam int PORT_TAG_LSB = REQ_ATTR_LSB;

  typedef struct {
    int version;
    logic [VRD_BITS-1:0] verdict;
    int block_key;
    int tag_key;
  } candidate_t;

  class pending_request;
    logic [REQ_BITS-1:0] data;
    int port;
    int channel;
    longint accepted;
    bit mask_options[$];
    candidate_t candidates[$];
  endclass

  class acu_scoreboard;
    acu_model model;
    pending_request in_flight[NUM_PORTS][NUM_SLICES][$];
    int floor_version[int];
    longint seen_slice_violations[NUM_SLICES][NUM_HOSTS];
    longint seen_port_rejects[NUM_PORTS];
    longint accepted_count;
    longint verdict_count;
    longint cause_count[8];
    longint raced_count;
    longint pruned_count;
    int max_latency;
    int last_latency;
    int last_low;
    int last_high;
    int errors;
    int max_errors;

    function new(acu_model model_handle);
      model = model_handle;
      errors = 0;
      max_errors = 20;
      accepted_count = 0;
      verdict_count = 0;
      raced_count = 0;
      pruned_count = 0;
      max_latency = 0;
      clear_counts();
      foreach (cause_count[i]) cause_count[i] = 0;
    endfunction

    function void error(string text);
      errors++;
      $display("ERROR: %0t: %s", $time, text);
    endfunction

    function void clear_counts();
      foreach (seen_slice_violations[c, h]) seen_slice_violations[c][h] = 0;
      foreach (seen_port_rejects[p]) seen_port_rejects[p] = 0;
    endfunction

    function void add_candidates(pending_request request, bit old_state, int version);
      candidate_t candidate;
      int block_key;
      int tag_key;
      bit duplicate;
      foreach (request.mask_options[m]) begin
        candidate.verdict = model.verdict(request.data, request.mask_options[m], old_state, block_key, tag_key);
        candidate.version = version;
        candidate.block_key = block_key;
        candidate.tag_key = tag_key;
        duplicate = 0;
        foreach (request.candidates[i])
          if (request.candidates[i].version == version && request.candidates[i].verdict == candidate.verdict)
            duplicate = 1;
        if (!duplicate) request.candidates.push_back(candidate);
      end
    endfunction

    // a host port took a request
    function void accept(int port, logic [REQ_BITS-1:0] data, longint cycle);
      pending_request request;
      bit mask_now;
      bit mask_before;
      request = new();
      request.data = data;
      request.port = port;
      request.channel = request_channel(data);
      request.accepted = cycle;
      mask_now = model.mask_allows(port, request_host(data), 0);
      mask_before = model.mask_allows(port, request_host(data), 1);
      request.mask_options.push_back(mask_now);
      if (model.running && mask_before != mask_now) request.mask_options.push_back(mask_before);
      if (model.running) add_candidates(request, 1, model.version - 1);
      add_candidates(request, 0, model.version);
      in_flight[port][request.channel].push_back(request);
      accepted_count++;
    endfunction

    function void add_mask_option(pending_request request, bit allowed);
      foreach (request.mask_options[m]) if (request.mask_options[m] == allowed) return;
      request.mask_options.push_back(allowed);
    endfunction

    // a command that changes state has started: racing requests may see its new values
    // A request taken before a SET_HOST_MASK can still be held in its host port when the mask changes, so it
    // may be checked against either mask.
    function void command_started();
      foreach (in_flight[p, c]) foreach (in_flight[p][c][i]) begin
        if (model.old_masks.exists(p))
          add_mask_option(in_flight[p][c][i], model.mask_allows(p, request_host(in_flight[p][c][i].data), 0));
        add_candidates(in_flight[p][c][i], 0, model.version);
      end
    endfunction

    // a release or downgrade is done: no request checked against its old values may be left
    function void command_done(bit drains);
      int version;
      version = model.version;
      if (drains) begin
        foreach (in_flight[p, c]) begin
          foreach (in_flight[p][c][i]) begin
            pending_request request;
            candidate_t kept[$];
            request = in_flight[p][c][i];
            foreach (request.candidates[k]) begin
              if (request.candidates[k].version < version &&
                  (model.drain_blocks.exists(request.candidates[k].block_key) ||
                   model.drain_tags.exists(request.candidates[k].tag_key))) begin
                pruned_count++;
                continue;
              end
              kept.push_back(request.candidates[k]);
            end
            request.candidates = kept;
          end
        end
      end
      model.finish();
    endfunction

    function string describe(logic [VRD_BITS-1:0] verdict);
      return $sformatf("cause %0d poison %0b drop %0b host %0d %s channel %0d index %0d%s",
                       verdict[VRD_CAUSE_LSB +: 3], verdict[VRD_POISON], verdict[VRD_DROP],
                       request_host(verdict[REQ_BITS-1:0]),
                       request_is_write(verdict[REQ_BITS-1:0]) ? "write" : "read",
                       request_channel(verdict[REQ_BITS-1:0]), request_index(verdict[REQ_BITS-1:0]),
                       request_in_range(verdict[REQ_BITS-1:0]) ? "" : " out of range");
    endfunction

    // a verdict left on mc{channel}; returns its latency, or -1
    function int verdict(int channel, logic [VRD_BITS-1:0] value, longint cycle);
      int port;
      int found;
      int low;
      int high;
      int key;
      int latency;
      pending_request request;
      string expected;
      port = int'(value[PORT_TAG_LSB +: 2]);
      if (in_flight[port][channel].size() == 0) begin
        error($sformatf("mc%0d: verdict with no request in flight from port %0d: %s", channel, port, describe(value)));
        return -1;
      end
      request = in_flight[port][channel][0];
      if (request.data != value[REQ_BITS-1:0]) begin
        found = -1;
        foreach (in_flight[port][channel][i])
          if (found < 0 && in_flight[port][channel][i].data == value[REQ_BITS-1:0]) found = i;
        if (found > 0) begin
          error($sformatf("mc%0d: verdict out of port %0d order (%0d requests overtaken): %s",
                          channel, port, found, describe(value)));
          request = in_flight[port][channel][found];
          in_flight[port][channel].delete(found);
        end else begin
          error($sformatf("mc%0d: verdict for a request that port %0d never sent to this channel: %h",
                          channel, port, value));
          return -1;
        end
      end else begin
        void'(in_flight[port][channel].pop_front());
      end
      verdict_count++;
      cause_count[value[VRD_CAUSE_LSB +: 3]]++;
      latency = int'(cycle - request.accepted);
      last_latency = latency;

      low = -1;
      high = -1;
      expected = "";
      foreach (request.candidates[k])
        if (request.candidates[k].verdict != request.candidates[0].verdict) begin
          raced_count++;
          break;
        end
      foreach (request.candidates[k]) begin
        expected = {expected, $sformatf(" [v%0d cause %0d]", request.candidates[k].version,
                                        request.candidates[k].verdict[VRD_CAUSE_LSB +: 3])};
        if (request.candidates[k].verdict == value) begin
          if (low < 0 || request.candidates[k].version < low) low = request.candidates[k].version;
          if (request.candidates[k].version > high) high = request.candidates[k].version;
        end
      end
      last_low = low;
      last_high = high;
      if (high < 0) begin
        error($sformatf("mc%0d: wrong verdict from port %0d, taken at cycle %0d: %s; allowed:%s",
                        channel, port, request.accepted, describe(value), expected));
      end else if (request_in_range(value[REQ_BITS-1:0])) begin
        key = channel * BLOCKS_PER_SLICE + request_index(value[REQ_BITS-1:0]);
        if (!floor_version.exists(key)) floor_version[key] = 0;
        if (high < floor_version[key])
          error($sformatf("mc%0d: verdict older than an earlier verdict on the same block (state v%0d after v%0d): %s",
                          channel, high, floor_version[key], describe(value)));
        else if (low > floor_version[key]) floor_version[key] = low;
      end

      case (value[VRD_CAUSE_LSB +: 3])
        CAUSE_ALLOWED: ;
        CAUSE_HOST_MASK: seen_port_rejects[port]++;
        default: seen_slice_violations[channel][request_host(value[REQ_BITS-1:0])]++;
      endcase
      return latency;
    endfunction

    // verdicts that may still be counted by a counter read
    function int pending_violations(int channel, int host);
      int count;
      count = 0;
      foreach (in_flight[p]) foreach (in_flight[p][channel][i])
        if (request_host(in_flight[p][channel][i].data) == host) count++;
      return count;
    endfunction

    function int pending_rejects(int port);
      int count;
      count = 0;
      foreach (in_flight[port][c]) count += in_flight[port][c].size();
      return count;
    endfunction

    function int pending_total();
      int count;
      count = 0;
      foreach (in_flight[p, c]) count += in_flight[p][c].size();
      return count;
    endfunction

    // main reset: everything in flight is discarded
    function void flush();
      foreach (in_flight[p, c]) in_flight[p][c].delete();
      floor_version.delete();
      clear_counts();
    endfunction

    function void report_pending(int limit);
      int shown;
      shown = 0;
      foreach (in_flight[p, c]) foreach (in_flight[p][c][i]) begin
        if (shown < limit) $display("  still in flight: port %0d channel %0d taken at cycle %0d: %h",
                                    p, c, in_flight[p][c][i].accepted, in_flight[p][c][i].data);
        shown++;
      end
    endfunction
  endclass

endpackage
