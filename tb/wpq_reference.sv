// WPQ channel reference model

package wpq_reference;

  localparam int LINE_BYTES = 64;
  localparam int REGIONS = 16;
  localparam logic [26:0] REGION_LINES = 27'd1 << 26;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_BARRIER = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [1:0] STATUS_DATA = 2'd0;
  localparam logic [1:0] STATUS_BARRIER = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  localparam logic [7:0] CSR_ID = 8'h00;
  localparam logic [7:0] CSR_CONTROL = 8'h04;
  localparam logic [7:0] CSR_STATUS = 8'h08;
  localparam logic [7:0] CSR_DROPPED = 8'h0C;
  localparam logic [7:0] CSR_ERRORS = 8'h10;
  localparam logic [7:0] CSR_MOVES = 8'h14;
  localparam logic [7:0] CSR_REGION = 8'h18;
  localparam logic [7:0] CSR_START = 8'h1C;
  localparam logic [7:0] CSR_GAP = 8'h20;
  localparam logic [7:0] CSR_KEY0 = 8'h24;
  localparam logic [7:0] CSR_KEY1 = 8'h28;
  localparam logic [7:0] CSR_KEY2 = 8'h2C;
  localparam logic [7:0] CSR_DETECT = 8'h30;
  localparam logic [7:0] CSR_INTERVAL = 8'h34;

  localparam logic [31:0] ID_VALUE = 32'h5751_0001;
  localparam logic [31:0] CONTROL_RESET = 32'h0020_0000;
  localparam logic [31:0] CONTROL_RUN = 32'h0020_0003;
  localparam logic [31:0] CONTROL_FIELDS = 32'h007F_7F03;

  typedef struct {
    logic [1:0] op;
    logic [29:0] addr;
    logic [11:0] tag;
    logic [511:0] data;
    logic [63:0] be;
    int delay;
  } request_t;

  // Keep the wide helpers below out of line, because the simulator copies a function into every caller

  // Expand byte enables to bits
  function automatic logic [511:0] byte_mask(logic [63:0] be);
    /* verilator no_inline_task */
    logic [511:0] mask;
    for (int i = 0; i < LINE_BYTES; i++) mask[i*8 +: 8] = {8{be[i]}};
    return mask;
  endfunction

  function automatic logic [511:0] merge(logic [511:0] old_data, logic [511:0] new_data, logic [63:0] be);
    /* verilator no_inline_task */
    logic [511:0] mask = byte_mask(be);
    return (old_data & ~mask) | (new_data & mask);
  endfunction

  function automatic logic [63:0] random_be();
    /* verilator no_inline_task */
    logic [63:0] be = {$urandom, $urandom};
    case ($urandom % 4)
      0: be = '1;
      1: be = be & {$urandom, $urandom};
      default: ;
    endcase
    if (be == 0) be[$urandom % 64] = 1;
    return be;
  endfunction

  function automatic logic [511:0] random_line();
    /* verilator no_inline_task */
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[i*32 +: 32] = $urandom;
    return value;
  endfunction

  // Randomizer round function
  function automatic logic [12:0] rotate_left(logic [12:0] x, int n);
    /* verilator no_inline_task */
    return (x << n) | (x >> (13 - n));
  endfunction

  function automatic logic [12:0] round_function(logic [12:0] x, logic [12:0] key);
    /* verilator no_inline_task */
    logic [12:0] y = x ^ key;
    return y ^ rotate_left(y, 7) ^ (rotate_left(y, 1) & rotate_left(y, 2));
  endfunction

  function automatic logic [25:0] randomize_line(logic [25:0] line, logic [12:0] key0, logic [12:0] key1, logic [12:0] key2);
    /* verilator no_inline_task */
    logic [12:0] left = line[25:13];
    logic [12:0] right = line[12:0];
    logic [12:0] keys [3] = '{key0, key1, key2};
    logic [12:0] next;
    for (int round = 0; round < 3; round++) begin
      next = left ^ round_function(right, keys[round]);
      left = right;
      right = next;
    end
    return {left, right};
  endfunction

  function automatic logic [25:0] derandomize_line(logic [25:0] line, logic [12:0] key0, logic [12:0] key1, logic [12:0] key2);
    /* verilator no_inline_task */
    logic [12:0] left = line[25:13];
    logic [12:0] right = line[12:0];
    logic [12:0] keys [3] = '{key0, key1, key2};
    logic [12:0] previous;
    for (int round = 2; round >= 0; round--) begin
      previous = right ^ round_function(left, keys[round]);
      right = left;
      left = previous;
    end
    return {left, right};
  endfunction

  // Start-Gap over N lines and N+1 physical lines
  function automatic logic [26:0] start_gap(logic [25:0] randomized, logic [25:0] start, logic [26:0] gap);
    /* verilator no_inline_task */
    logic [26:0] sum = {1'b0, randomized} + {1'b0, start};
    logic [26:0] rotated = sum >= REGION_LINES ? sum - REGION_LINES : sum;
    return rotated >= gap ? rotated + 27'd1 : rotated;
  endfunction

  // One write as the host sent it
  class write_record;
    longint seq;
    longint cycle;
    logic [511:0] data;
    logic [63:0] be;
    function new(longint seq, longint cycle, logic [511:0] data, logic [63:0] be);
      this.seq = seq;
      this.cycle = cycle;
      this.data = data;
      this.be = be;
    endfunction
  endclass

  // Host-visible state of one line
  class line_state;
    logic [511:0] base = '0;
    logic [511:0] current = '0;
    logic [63:0] uncertain = '0;
    bit anything = 0;
    write_record history[$];
  endclass

  // A write as the media acknowledged it
  class media_write;
    longint issue_cycle;
    longint ack_cycle;
    logic [30:0] addr;
    logic [511:0] data;
    logic [63:0] be;
  endclass

  // Request waiting for its response
  class outstanding_request;
    logic [1:0] op;
    logic [29:0] addr;
    logic [11:0] tag;
    logic [63:0] be;
    longint seq;
    longint cycle;
    logic [511:0] expected;
    logic [63:0] unknown;
    logic [511:0] candidate_base;
    bit anything;
    write_record candidates[$];
  endclass

  // Acknowledged media writes, also indexed by physical line
  media_write acknowledged[$];
  media_write acknowledged_at[logic [30:0]][$];

  function automatic void record_acknowledged(media_write record);
    acknowledged.push_back(record);
    acknowledged_at[record.addr].push_back(record);
  endfunction

  class reference_model;
    line_state lines[logic [29:0]];
    outstanding_request outstanding[logic [11:0]];
    logic [11:0] barrier_order[$];
    longint seq = 0;
    longint responses = 0;
    longint requests = 0;
    longint dropped_requests = 0;
    longint reset_seq = 0;
    string message;

    // Register state of the core domain
    logic [31:0] control;
    logic [3:0] region;
    logic [25:0] start [REGIONS];
    logic [26:0] gap [REGIONS];
    logic [12:0] keys [REGIONS][3];
    bit refused;
    bit resynchronized;
    int errors;
    bit mapping_known;

    function new();
      reset_registers();
    endfunction

    function void reset_registers();
      /* verilator no_inline_task */
      control = CONTROL_RESET;
      region = '0;
      for (int r = 0; r < REGIONS; r++) begin
        start[r] = '0;
        gap[r] = REGION_LINES;
        for (int k = 0; k < 3; k++) keys[r][k] = '0;
      end
      refused = 0;
      resynchronized = 0;
      errors = 0;
      mapping_known = 1;
    endfunction

    function logic [30:0] physical(logic [29:0] addr);
      /* verilator no_inline_task */
      logic [3:0] r = addr[29:26];
      logic [25:0] randomized = randomize_line(addr[25:0], keys[r][0], keys[r][1], keys[r][2]);
      return {r, start_gap(randomized, start[r], gap[r])};
    endfunction

    // Logical line that sits at a physical line, for placing lines next to the gap
    function logic [29:0] logical(logic [3:0] r, logic [26:0] physical_line);
      /* verilator no_inline_task */
      logic [26:0] rotated = physical_line > gap[r] ? physical_line - 27'd1 : physical_line;
      logic [26:0] randomized = rotated >= {1'b0, start[r]} ? rotated - {1'b0, start[r]} : rotated + REGION_LINES - {1'b0, start[r]};
      return {r, derandomize_line(randomized[25:0], keys[r][0], keys[r][1], keys[r][2])};
    endfunction

    // Source and destination of a move, counted in move order from the next one due
    function void next_move(logic [3:0] r, int ahead, output logic [26:0] source, output logic [26:0] destination);
      /* verilator no_inline_task */
      logic [26:0] g = gap[r];
      for (int k = 0; k < ahead; k++) g = g == 0 ? REGION_LINES : g - 27'd1;
      source = g == 0 ? REGION_LINES : g - 27'd1;
      destination = g;
    endfunction

    // Apply the next move of a region. Only the line that it carries changes its mapping.
    function void complete_move(logic [3:0] r);
      /* verilator no_inline_task */
      if (gap[r] == 0) begin
        gap[r] = REGION_LINES;
        start[r] = start[r] + 26'd1;
      end else begin
        gap[r] = gap[r] - 27'd1;
      end
    endfunction

    // Physical line at a distance from the gap, around the N + 1 lines of the region
    function logic [26:0] near_gap(logic [3:0] r, int offset);
      /* verilator no_inline_task */
      longint lines = longint'(REGION_LINES) + 1;
      longint position = (longint'(gap[r]) + offset) % lines;
      if (position < 0) position += lines;
      return 27'(position);
    endfunction

    function line_state line(logic [29:0] addr);
      /* verilator no_inline_task */
      if (!lines.exists(addr)) lines[addr] = new();
      return lines[addr];
    endfunction

    // Oldest unanswered requests, for a time-out message
    function string describe_outstanding();
      string text = "";
      int shown = 0;
      foreach (outstanding[tag]) begin
        if (shown == 4) break;
        text = {text, $sformatf(" tag %0h op %0d line %0h accepted at cycle %0d;", tag, outstanding[tag].op, outstanding[tag].addr, outstanding[tag].cycle)};
        shown++;
      end
      return text;
    endfunction

    function int outstanding_count();
      /* verilator no_inline_task */
      return outstanding.num();
    endfunction

    // Apply a request at its acceptance edge
    function void accept(request_t request, longint cycle);
      /* verilator no_inline_task */
      outstanding_request entry;
      line_state state;
      seq++;
      requests++;
      if (request.op == OP_WRITE) begin
        write_record record = new(seq, cycle, request.data, request.be);
        state = line(request.addr);
        state.current = merge(state.current, request.data, request.be);
        state.uncertain &= ~request.be;
        state.history.push_back(record);
        return;
      end
      if (outstanding.exists(request.tag)) begin
        message = $sformatf("tag %0h reused while outstanding", request.tag);
        return;
      end
      entry = new();
      entry.op = request.op;
      entry.addr = request.addr;
      entry.tag = request.tag;
      entry.be = request.be;
      entry.seq = seq;
      entry.cycle = cycle;
      if (request.op == OP_READ) begin
        state = line(request.addr);
        entry.expected = state.current;
        entry.unknown = state.uncertain & request.be;
        if (entry.unknown != 0) begin
          entry.candidate_base = state.base;
          entry.anything = state.anything;
          foreach (state.history[i]) entry.candidates.push_back(state.history[i]);
        end
      end
      if (request.op == OP_BARRIER) barrier_order.push_back(request.tag);
      if (request.op == OP_RESERVED) errors++;
      outstanding[request.tag] = entry;
    endfunction

    // Byte value that some write could have left on the media
    function bit byte_possible(outstanding_request entry, int b, logic [7:0] observed);
      /* verilator no_inline_task */
      if (entry.anything) return 1;
      if (entry.candidate_base[b*8 +: 8] == observed) return 1;
      foreach (entry.candidates[i])
        if (entry.candidates[i].be[b] && entry.candidates[i].data[b*8 +: 8] == observed) return 1;
      return 0;
    endfunction

    // Check a read response and learn bytes left uncertain by a core reset
    function bit check_read(outstanding_request entry, logic [511:0] data);
      /* verilator no_inline_task */
      line_state state = line(entry.addr);
      for (int b = 0; b < LINE_BYTES; b++) begin
        if (!entry.be[b]) continue;
        if (entry.unknown[b]) begin
          if (!byte_possible(entry, b, data[b*8 +: 8])) begin
            message = $sformatf("read tag %0h line %0h byte %0d is %0h, which no write left there", entry.tag, entry.addr, b, data[b*8 +: 8]);
            return 0;
          end
          if (state.uncertain[b]) begin
            state.uncertain[b] = 0;
            if (state.uncertain == 0) state.anything = 0;
            state.base[b*8 +: 8] = data[b*8 +: 8];
            state.current[b*8 +: 8] = data[b*8 +: 8];
          end
        end else if (entry.expected[b*8 +: 8] != data[b*8 +: 8]) begin
          message = $sformatf("read tag %0h line %0h accepted at cycle %0d: byte %0d is %0h, expected %0h", entry.tag, entry.addr, entry.cycle, b, data[b*8 +: 8], entry.expected[b*8 +: 8]);
          return 0;
        end
      end
      return 1;
    endfunction

    // Check one acknowledged media write against a write
    function bit carries(media_write media, line_state state, int index, longint now);
      /* verilator no_inline_task */
      write_record record = state.history[index];
      if (media.ack_cycle >= now || media.issue_cycle <= record.cycle) return 0;
      if ((media.be & record.be) != record.be) return 0;
      for (int b = 0; b < LINE_BYTES; b++) begin
        bit found;
        if (!record.be[b]) continue;
        found = media.data[b*8 +: 8] == record.data[b*8 +: 8];
        for (int later = index + 1; later < state.history.size() && !found; later++)
          found = state.history[later].be[b] && state.history[later].data[b*8 +: 8] == media.data[b*8 +: 8];
        if (!found) return 0;
      end
      return 1;
    endfunction

    // Find an acknowledged media write that carries a write's bytes, at the mapped address when known
    function bit persisted(logic [29:0] addr, line_state state, int index, longint now);
      /* verilator no_inline_task */
      logic [30:0] target;
      media_write candidates[$];
      if (!mapping_known) begin
        foreach (acknowledged[a]) if (carries(acknowledged[a], state, index, now)) return 1;
        return 0;
      end
      target = physical(addr);
      if (!acknowledged_at.exists(target)) return 0;
      candidates = acknowledged_at[target];
      foreach (candidates[a]) if (carries(candidates[a], state, index, now)) return 1;
      return 0;
    endfunction

    // Every write accepted before the barrier, and after the last core reset, must be acknowledged
    function bit check_barrier(outstanding_request entry, longint now);
      /* verilator no_inline_task */
      foreach (lines[addr]) begin
        line_state state = lines[addr];
        int confirmed[$];
        foreach (state.history[i]) begin
          if (state.history[i].seq > entry.seq) break;
          if (state.history[i].seq <= reset_seq) continue;
          if (!persisted(addr, state, i, now)) begin
            message = $sformatf("barrier tag %0h answered at cycle %0d before the write to line %0h accepted at cycle %0d was acknowledged", entry.tag, now, addr, state.history[i].cycle);
            return 0;
          end
          confirmed.push_back(i);
        end
        foreach (confirmed[i]) state.base = merge(state.base, state.history[confirmed[i]].data, state.history[confirmed[i]].be);
        for (int i = confirmed.size() - 1; i >= 0; i--) state.history.delete(confirmed[i]);
      end
      return 1;
    endfunction

    // Check one host response at its handshake edge
    function bit respond(logic [11:0] tag, logic [1:0] status, logic [511:0] data, longint now);
      /* verilator no_inline_task */
      outstanding_request entry;
      logic [1:0] expected_status;
      if (!outstanding.exists(tag)) begin
        message = $sformatf("response with tag %0h, status %0d, that no request is waiting for", tag, status);
        return 0;
      end
      entry = outstanding[tag];
      expected_status = entry.op == OP_READ ? STATUS_DATA : entry.op == OP_BARRIER ? STATUS_BARRIER : STATUS_ERROR;
      if (status != expected_status) begin
        message = $sformatf("tag %0h op %0d answered with status %0d, expected %0d", tag, entry.op, status, expected_status);
        return 0;
      end
      if (entry.op == OP_READ && !check_read(entry, data)) return 0;
      if (entry.op == OP_BARRIER) begin
        if (barrier_order.size() == 0 || barrier_order[0] != tag) begin
          message = $sformatf("barrier tag %0h answered ahead of barrier tag %0h", tag, barrier_order[0]);
          return 0;
        end
        void'(barrier_order.pop_front());
        if (!check_barrier(entry, now)) return 0;
      end
      outstanding.delete(tag);
      responses++;
      return 1;
    endfunction

    // Forget acknowledged media writes once no write waits for a barrier, to keep barrier checks short
    function void prune_acknowledged();
      /* verilator no_inline_task */
      foreach (lines[addr]) if (lines[addr].history.size() != 0) return;
      acknowledged.delete();
      acknowledged_at.delete();
    endfunction

    // Core reset: the queue is lost, so unacknowledged bytes become uncertain
    function void reset_core();
      /* verilator no_inline_task */
      dropped_requests += outstanding.num();
      outstanding.delete();
      barrier_order.delete();
      reset_seq = seq;
      foreach (lines[addr]) begin
        line_state state = lines[addr];
        foreach (state.history[i]) state.uncertain |= state.history[i].be;
      end
      reset_registers();
    endfunction

    // Every byte is unknown once the mapping of its region changed under it
    function void forget_lines(int region = -1);
      foreach (lines[addr]) begin
        if (region >= 0 && addr[29:26] != region) continue;
        lines[addr].history.delete();
        lines[addr].uncertain = '1;
        lines[addr].anything = 1;
      end
    endfunction

    // Register write as the core domain would apply it
    function void csr_write(logic [7:0] addr, logic [31:0] data, bit quiesced);
      /* verilator no_inline_task */
      bit quiesced_only = addr inside {CSR_START, CSR_GAP, CSR_KEY0, CSR_KEY1, CSR_KEY2};
      if (quiesced_only && !quiesced) begin
        refused = 1;
        return;
      end
      case (addr)
        CSR_CONTROL: control = data & CONTROL_FIELDS;
        CSR_STATUS: begin
          if (data[3]) refused = 0;
          if (data[4]) resynchronized = 0;
        end
        CSR_ERRORS: errors = 0;
        CSR_REGION: region = data[3:0];
        CSR_START: start[region] = data[25:0];
        CSR_GAP: gap[region] = data[26:0] > REGION_LINES ? REGION_LINES : data[26:0];
        CSR_KEY0: keys[region][0] = data[12:0];
        CSR_KEY1: keys[region][1] = data[12:0];
        CSR_KEY2: keys[region][2] = data[12:0];
        default: ;
      endcase
    endfunction

    // Expected read value and the bits that the model predicts
    function void csr_expect(logic [7:0] addr, output logic [31:0] value, output logic [31:0] mask);
      /* verilator no_inline_task */
      value = '0;
      mask = '1;
      case (addr)
        CSR_ID: value = ID_VALUE;
        CSR_CONTROL: value = control;
        CSR_STATUS: begin
          value[3] = refused;
          value[4] = resynchronized;
          mask = 32'h0000_0018;
        end
        CSR_DROPPED: mask = '0;
        CSR_ERRORS: value = errors > 32'hFFFF ? 32'hFFFF : errors;
        CSR_MOVES: mask = '0;
        CSR_REGION: value = {28'd0, region};
        CSR_START: value = {6'd0, start[region]};
        CSR_GAP: value = {5'd0, gap[region]};
        CSR_KEY0: value = {19'd0, keys[region][0]};
        CSR_KEY1: value = {19'd0, keys[region][1]};
        CSR_KEY2: value = {19'd0, keys[region][2]};
        CSR_DETECT: mask = '0;
        CSR_INTERVAL: mask = '0;
        default: ;
      endcase
    endfunction
  endclass

endpackage
