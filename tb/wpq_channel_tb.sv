// WPQ channel testbench

`timescale 1ns / 1ps

package wpq_bench;

  import wpq_reference::*;

  // Requests waiting for the host port, and the tags they hold
  class request_stream;
    reference_model model;
    request_t queue[$];
    bit presented = 0;
    int idle_percent = 0;
    int idle_remaining = 0;
    bit tag_busy [4096];
    logic [11:0] next_tag = '0;

    function new(reference_model model);
      this.model = model;
      foreach (tag_busy[i]) tag_busy[i] = 0;
    endfunction

    function logic [11:0] take_tag();
      for (int i = 0; i < 4096; i++) begin
        logic [11:0] tag = next_tag;
        next_tag++;
        if (!tag_busy[tag]) begin
          tag_busy[tag] = 1;
          return tag;
        end
      end
      $display("BENCH FAIL: every host tag is in use");
      $finish;
      return '0;
    endfunction

    function logic [11:0] send(logic [1:0] op, logic [29:0] addr, logic [511:0] data, logic [63:0] be, int delay = 0);
      request_t request;
      request.op = op;
      request.addr = addr;
      request.tag = op == OP_WRITE ? 12'($urandom) : take_tag();
      request.data = data;
      request.be = be;
      request.delay = delay;
      queue.push_back(request);
      return request.tag;
    endfunction

    // Send a request again with its own tag, which must be free
    function bit send_again(request_t request);
      if (request.op != OP_WRITE) begin
        if (tag_busy[request.tag]) return 0;
        tag_busy[request.tag] = 1;
      end
      queue.push_back(request);
      return 1;
    endfunction

    function void write_line(logic [29:0] addr, logic [511:0] data, logic [63:0] be, int delay = 0);
      void'(send(OP_WRITE, addr, data, be, delay));
    endfunction

    function logic [11:0] read_line(logic [29:0] addr, logic [63:0] be, int delay = 0);
      return send(OP_READ, addr, '0, be, delay);
    endfunction

    function logic [11:0] barrier(int delay = 0);
      return send(OP_BARRIER, 30'($urandom), random_line(), {$urandom, $urandom}, delay);
    endfunction

    function bit queued_line(logic [29:0] addr);
      foreach (queue[i]) if (queue[i].addr == addr) return 1;
      return 0;
    endfunction

    function bit queued_tag(logic [11:0] tag);
      foreach (queue[i]) if (queue[i].op != OP_WRITE && queue[i].tag == tag) return 1;
      return 0;
    endfunction

    // Free the tags of requests that a core reset dropped
    function void drop_answered_tags();
      for (int i = 0; i < 4096; i++) if (tag_busy[i] && !queued_tag(i[11:0])) tag_busy[i] = 0;
    endfunction

    // A line that no request has used yet
    function logic [29:0] fresh_line_in(logic [3:0] region);
      logic [29:0] addr;
      do addr = {region, 26'($urandom)}; while (model.lines.exists(addr) || queued_line(addr));
      return addr;
    endfunction

    function logic [29:0] fresh_line();
      return fresh_line_in(4'($urandom));
    endfunction
  endclass

endpackage

module wpq_channel_bench
  import wpq_reference::*;
  import wpq_bench::*;
#(
  parameter int ENTRIES = 40
) (
  output logic         core_clk,
  output logic         core_rst_n,
  output logic         csr_clk,
  output logic         csr_rst_n,
  output logic         scan_en,
  output logic         scan_mode,
  output logic [16:0]  scan_in,
  input  logic [16:0]  scan_out,
  output logic         host_req_valid,
  input  logic         host_req_ready,
  output logic [1:0]   host_req_op,
  output logic [29:0]  host_req_addr,
  output logic [11:0]  host_req_tag,
  output logic [511:0] host_req_data,
  output logic [63:0]  host_req_be,
  input  logic         host_rsp_valid,
  output logic         host_rsp_ready,
  input  logic [11:0]  host_rsp_tag,
  input  logic [1:0]   host_rsp_status,
  input  logic [511:0] host_rsp_data,
  input  logic         media_sync_req,
  output logic         media_sync_ack,
  input  logic         media_cmd_valid,
  input  logic         media_cmd_op,
  input  logic [30:0]  media_cmd_addr,
  input  logic [15:0]  media_cmd_tag,
  output logic         media_cmd_credit,
  input  logic         media_wr_valid,
  input  logic [511:0] media_wr_data,
  input  logic [63:0]  media_wr_be,
  output logic         media_wr_credit,
  output logic         media_rd_valid,
  input  logic         media_rd_ready,
  output logic [15:0]  media_rd_tag,
  output logic [511:0] media_rd_data,
  output logic         media_ack_valid,
  output logic [15:0]  media_ack_tag,
  output logic         csr_req,
  output logic         csr_write,
  output logic [7:0]   csr_addr,
  output logic [31:0]  csr_wdata,
  input  logic         csr_ack,
  input  logic [31:0]  csr_rdata
);

  localparam logic [63:0] ALL_BYTES = '1;
  localparam logic [63:0] LOW_HALF = 64'h0000_0000_FFFF_FFFF;
  localparam logic [63:0] HIGH_HALF = 64'hFFFF_FFFF_0000_0000;
  localparam int HIT_LATENCY_LIMIT = 6;
  localparam int EMPTY_BARRIER_LIMIT = 12;
  localparam int MISS_LIMIT = 100;
  localparam int BARRIER_LIMIT = 17 * ENTRIES + 160;
  localparam int CSR_ACK_LIMIT = 5;
  localparam int HOLD_LOW = ENTRIES - 16;
  localparam int HOLD_HIGH = ENTRIES - 8;
  localparam logic [31:0] WORKLOAD_CONTROL = 32'h0020_1803;

  reference_model model;
  string test_name;
  int seed;
  real period_ns;
  longint cycle;
  longint watchdog_cycles;
  bit checking;
  bit media_active;

  // Host request stream
  request_stream host;
  longint accept_cycle [4096];
  longint accepted;
  longint ready_low_cycles;
  longint accept_history[$];
  longint drain_writes [16];

  // Host response stream
  int rsp_ready_percent;
  int stall_per_mille;
  int stall_remaining;
  longint last_latency [4096];
  longint responses;
  longint last_response_cycle;
  longint max_read_latency;
  logic [11:0] watched_tag;
  logic [511:0] watched_data;
  logic [511:0] response_data [4096];

  // Workload window
  bit measuring;
  longint window_first;
  longint window_cycles;
  longint workload_base;
  longint window_start;
  longint window_requests;
  longint window_commands;
  longint window_drain_writes [16];
  int write_share;
  int share_total;

  // Reset and register-port monitors
  int reset_edges;
  int edges_since_fall;
  int release_edges;
  int csr_reset_edges;
  int csr_release_edges;
  logic csr_ack_previous;
  bit port_open_at_ack;
  bit host_hold;
  bit port_closed;
  longint hold_cycles;
  longint first_cycle_accepts;

  // Media port monitors
  realtime last_core_rise;
  logic sync_req_previous;
  logic sync_ack_previous;
  longint sync_ack_rise;
  bit epoch_known;
  logic epoch;
  longint move_returns_offered;
  longint host_return_cycle;
  logic rsp_valid_previous;
  int move_return_wait;
  longint valid_changes;

  wpq_media_model media (
    .clk             (core_clk),
    .active          (media_active),
    .cycle           (cycle),
    .media_sync_req  (media_sync_req),
    .media_sync_ack  (media_sync_ack),
    .media_cmd_valid (media_cmd_valid),
    .media_cmd_op    (media_cmd_op),
    .media_cmd_addr  (media_cmd_addr),
    .media_cmd_tag   (media_cmd_tag),
    .media_cmd_credit(media_cmd_credit),
    .media_wr_valid  (media_wr_valid),
    .media_wr_data   (media_wr_data),
    .media_wr_be     (media_wr_be),
    .media_wr_credit (media_wr_credit),
    .media_rd_valid  (media_rd_valid),
    .media_rd_tag    (media_rd_tag),
    .media_rd_data   (media_rd_data),
    .media_rd_ready  (media_rd_ready),
    .media_ack_valid (media_ack_valid),
    .media_ack_tag   (media_ack_tag)
  );

  task automatic fail(string text);
    $display("BENCH FAIL: %s, cycle %0d: %s", test_name, cycle, text);
    $finish;
  endtask

  function automatic void phase(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  // Inside the measurement window
  function automatic bit in_window();
    return measuring && window_start >= 0 && cycle < window_start + window_cycles;
  endfunction

  // Generate both clocks
  initial begin
    model = new();
    host = new(model);
    test_name = "workload";
    seed = 1;
    period_ns = 1.111;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    core_clk = 0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      #(period_ns - period_ns / 2.0);
      core_clk = 0;
    end
  end

  initial begin
    csr_clk = 0;
    #3.3;
    forever #5.0 csr_clk = ~csr_clk;
  end

  // Initialize bench state
  initial begin
    cycle = 0;
    watchdog_cycles = 150000;
    checking = 0;
    media_active = 0;
    host_req_valid = 0;
    host_req_op = '0;
    host_req_addr = '0;
    host_req_tag = '0;
    host_req_data = '0;
    host_req_be = '0;
    accepted = 0;
    ready_low_cycles = 0;
    for (int r = 0; r < 16; r++) drain_writes[r] = 0;
    host_rsp_ready = 0;
    rsp_ready_percent = 100;
    stall_per_mille = 0;
    stall_remaining = 0;
    responses = 0;
    last_response_cycle = 0;
    max_read_latency = 0;
    watched_tag = '0;
    watched_data = '0;
    measuring = 0;
    window_first = 2000;
    window_cycles = 10000;
    workload_base = 0;
    window_start = -1;
    window_requests = 0;
    window_commands = 0;
    for (int r = 0; r < 16; r++) window_drain_writes[r] = 0;
    write_share = 1;
    share_total = 2;
    reset_edges = 0;
    edges_since_fall = 1000;
    release_edges = 0;
    csr_reset_edges = 0;
    csr_release_edges = 0;
    csr_ack_previous = 0;
    port_open_at_ack = 0;
    host_hold = 1;
    port_closed = 1;
    hold_cycles = 0;
    first_cycle_accepts = 0;
    last_core_rise = 0;
    sync_req_previous = 0;
    sync_ack_previous = 0;
    sync_ack_rise = -1;
    epoch_known = 0;
    epoch = 0;
    move_returns_offered = 0;
    host_return_cycle = 0;
    rsp_valid_previous = 0;
    move_return_wait = 0;
    valid_changes = 0;
    for (int i = 0; i < 4096; i++) begin
      accept_cycle[i] = 0;
      last_latency[i] = 0;
    end
  end

  // Count cycles and stop a hung run
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) fail($sformatf("watchdog expired after %0d cycles", cycle));
  end

  // Count edges from the last fall of core_rst_n
  always @(negedge core_rst_n) edges_since_fall = 0;

  // The core takes three edges to enter reset, and transfers at those edges are lost with it
  function automatic bit core_running();
    return core_rst_n && edges_since_fall >= 3;
  endfunction

  // Check that no port transfers while the core is in reset. The outputs may take three edges to fall.
  always @(posedge core_clk) begin
    if (edges_since_fall < 1000) edges_since_fall <= edges_since_fall + 1;
    reset_edges <= core_rst_n ? 0 : reset_edges + 1;
    release_edges <= core_rst_n ? release_edges + 1 : 0;
    if (!core_rst_n && reset_edges >= 3) begin
      if (host_req_ready) fail("host_req_ready high during core reset");
      if (host_rsp_valid) fail("host_rsp_valid high during core reset");
      if (media_cmd_valid) fail("media_cmd_valid high during core reset");
      if (media_wr_valid) fail("media_wr_valid high during core reset");
      if (media_rd_ready) fail("media_rd_ready high during core reset");
    end
  end

  // Check that the host port stays closed while the mapping is not valid
  always @(posedge core_clk) begin
    if (checking && core_running() && host_hold) begin
      hold_cycles++;
      if (host_req_ready) fail("host_req_ready high while CONTROL mapping valid is low");
    end
    if (checking && core_running() && port_closed && host_req_ready) begin
      if (host_req_valid) first_cycle_accepts++;
      port_closed <= 0;
    end
  end

  // Note the time of every core_clk rising edge
  always @(posedge core_clk) last_core_rise = $realtime;

  // Check that the command and write-data valids change only at core_clk edges
  always @(media_cmd_valid or media_wr_valid) begin
    if (checking) begin
      valid_changes++;
      if ($realtime != last_core_rise) fail($sformatf("media_cmd_valid %0b and media_wr_valid %0b changed at %0.3f ns, between core_clk edges (last edge at %0.3f ns)", media_cmd_valid, media_wr_valid, $realtime, last_core_rise));
    end
  end

  // Check the write-data valid against the write command at every edge
  always @(posedge core_clk) begin
    if (checking && media_wr_valid != (media_cmd_valid && media_cmd_op)) fail($sformatf("media_wr_valid %0b with media_cmd_valid %0b and op %0b", media_wr_valid, media_cmd_valid, media_cmd_op));
  end

  // Check the credit handshake seen at the media port
  always @(posedge core_clk) begin
    sync_req_previous <= media_sync_req;
    sync_ack_previous <= media_sync_ack;
    if (media_sync_req) sync_ack_rise <= -1;
    else if (media_sync_ack && !sync_ack_previous) sync_ack_rise <= cycle;
    if (checking) begin
      if (!core_rst_n && reset_edges >= 3 && !media_sync_req) fail("media_sync_req low during core reset");
      if (sync_req_previous && !media_sync_req && !sync_ack_previous) fail("media_sync_req fell while media_sync_ack was low");
      if (core_rst_n && sync_ack_rise >= 0 && cycle - sync_ack_rise > 8) fail("media_sync_req not raised within eight cycles of media_sync_ack rising after a sequencer reset");
    end
  end

  // Learn the reset epoch from the first command after each core reset
  always @(posedge core_clk) begin
    if (!core_running()) begin
      epoch_known <= 0;
    end else if (media_cmd_valid && !epoch_known) begin
      epoch_known <= 1;
      epoch <= media_cmd_tag[15];
    end
  end

  // Check that a move's read return is never held back for a buffer. The port's ready is registered, so it may
  // still be low for a host return taken just before, or while the response path is busy.
  always @(posedge core_clk) begin
    rsp_valid_previous <= host_rsp_valid;
    if (media_rd_valid && media_rd_ready && media_rd_tag[14:13] != 2'd3) host_return_cycle <= cycle;
    if (checking && core_rst_n && release_edges > 8 && epoch_known && media_rd_valid && media_rd_tag[15] == epoch && media_rd_tag[14:13] == 2'd3 && !media_rd_tag[3]) begin
      move_returns_offered++;
      if (media_rd_ready) begin
        move_return_wait <= 0;
      end else begin
        move_return_wait <= move_return_wait + 1;
        if (!host_rsp_valid && !rsp_valid_previous && cycle - host_return_cycle > 4) fail($sformatf("media_rd_ready fell for the move return %0h with the response path idle", media_rd_tag));
        if (move_return_wait >= 200) fail($sformatf("move return %0h held for 200 cycles", media_rd_tag));
      end
    end else begin
      move_return_wait <= 0;
    end
  end

  // Check responses and requests, then drive the next request and response ready
  always @(posedge core_clk) begin
    if (checking && core_running() && host_rsp_valid && host_rsp_ready) begin
      if (!model.respond(host_rsp_tag, host_rsp_status, host_rsp_data, cycle)) fail(model.message);
      last_latency[host_rsp_tag] = cycle - accept_cycle[host_rsp_tag];
      if (host_rsp_status == STATUS_DATA && last_latency[host_rsp_tag] > max_read_latency) max_read_latency = last_latency[host_rsp_tag];
      host.tag_busy[host_rsp_tag] = 0;
      if (host_rsp_tag == watched_tag) watched_data = host_rsp_data;
      response_data[host_rsp_tag] = host_rsp_data;
      responses++;
      last_response_cycle = cycle;
    end
    if (checking && core_running() && host_req_valid && host_req_ready) begin
      request_t request;
      if (!host.presented) fail("request accepted that the bench did not present");
      request = host.queue.pop_front();
      model.accept(request, cycle);
      if (model.message != "") fail(model.message);
      accept_cycle[request.tag] = cycle;
      accept_history.push_back(cycle);
      if (accept_history.size() > 64) void'(accept_history.pop_front());
      host.presented = 0;
      accepted++;
      if (measuring && accepted - workload_base == window_first) window_start = cycle;
      if (in_window()) window_requests++;
    end
    if (in_window() && media_cmd_valid) window_commands++;
    if (checking && core_running() && host_req_valid && !host_req_ready) ready_low_cycles++;

    // Present the next request, or random values while idle
    if (!host.presented && host.queue.size() > 0 && host.queue[0].delay > 0) begin
      host.queue[0].delay--;
    end else if (!host.presented && host.queue.size() > 0 && host.idle_remaining > 0) begin
      host.idle_remaining--;
    end else if (!host.presented && host.queue.size() > 0) begin
      host_req_valid <= 1;
      host_req_op <= host.queue[0].op;
      host_req_addr <= host.queue[0].addr;
      host_req_tag <= host.queue[0].tag;
      host_req_data <= host.queue[0].data;
      host_req_be <= host.queue[0].be;
      host.presented = 1;
      if (host.idle_percent > 0 && ($urandom % 100) < host.idle_percent) host.idle_remaining = 1 + $urandom % 3;
    end
    if (!host.presented) begin
      host_req_valid <= 0;
      host_req_op <= 2'($urandom);
      host_req_addr <= 30'($urandom);
      host_req_tag <= 12'($urandom);
      host_req_be <= {$urandom, $urandom};
      host_req_data <= random_line();
    end

    // Drive response ready, with stalls of 10 to 20 cycles when asked
    if (stall_remaining > 0) begin
      host_rsp_ready <= 0;
      stall_remaining--;
    end else if (stall_per_mille > 0 && ($urandom % 1000) < stall_per_mille) begin
      host_rsp_ready <= 0;
      stall_remaining = 9 + $urandom % 11;
    end else begin
      host_rsp_ready <= ($urandom % 100) < rsp_ready_percent;
    end
  end

  // Count drain writes per region
  always @(posedge core_clk) begin
    if (core_running() && media_cmd_valid && media_cmd_op && media_cmd_tag[14:13] == 2'd2) begin
      drain_writes[media_cmd_addr[30:27]]++;
      if (in_window()) window_drain_writes[media_cmd_addr[30:27]]++;
    end
  end

  // Gap moves followed on the media port
  localparam int MOVE_SLOTS = 4;
  localparam logic [1:0] MOVE_WRITTEN = 2'd1;
  localparam logic [1:0] MOVE_ACKNOWLEDGED = 2'd2;
  bit track_moves;
  longint tracked_moves;
  longint window_moves;
  int moves_in_flight [REGIONS];
  int most_in_flight [REGIONS];
  logic [30:0] move_destinations [logic [15:0]][$];
  logic [1:0] move_state [logic [30:0]];
  initial track_moves = 0;

  // Check a move command against the next moves that the model expects in its region. A move acknowledged ahead
  // of an older one has left its slot, so the window holds the next four moves not yet acknowledged.
  function automatic bit move_expected(logic [30:0] addr, bit write);
    int open_moves;
    open_moves = 0;
    for (int k = 0; k < 64 && open_moves < MOVE_SLOTS; k++) begin
      logic [26:0] source;
      logic [26:0] destination;
      model.next_move(addr[30:27], k, source, destination);
      if (move_state.exists({addr[30:27], destination}) && move_state[{addr[30:27], destination}] == MOVE_ACKNOWLEDGED) continue;
      if ((write ? destination : source) == addr[26:0]) return 1;
      open_moves++;
    end
    return 0;
  endfunction

  // A move completes at the acknowledgment of its destination write. The model applies moves in move order, so a
  // move acknowledged early waits in move_state until every move before it has completed.
  always @(posedge core_clk) begin
    if (track_moves && core_running() && epoch_known) begin
      if (media_cmd_valid && media_cmd_tag[15] == epoch && media_cmd_tag[14:13] == 2'd3) begin
        logic [3:0] r;
        r = media_cmd_addr[30:27];
        if (!move_expected(media_cmd_addr, media_cmd_op)) fail($sformatf("move %0s line %0h, which is none of the next %0d moves of region %0d at gap %0h", media_cmd_op ? "write to" : "read from", media_cmd_addr[26:0], MOVE_SLOTS, r, model.gap[r]));
        if (media_cmd_op) begin
          if (move_state.exists(media_cmd_addr)) fail($sformatf("second move write to line %0h of region %0d before the first completed", media_cmd_addr[26:0], r));
          move_state[media_cmd_addr] = MOVE_WRITTEN;
          move_destinations[media_cmd_tag].push_back(media_cmd_addr);
        end else begin
          moves_in_flight[r]++;
          if (moves_in_flight[r] > most_in_flight[r]) most_in_flight[r] = moves_in_flight[r];
        end
      end
      if (media_ack_valid && media_ack_tag[15] == epoch && media_ack_tag[14:13] == 2'd3) begin
        logic [30:0] written;
        logic [3:0] r;
        if (!move_destinations.exists(media_ack_tag) || move_destinations[media_ack_tag].size() == 0) fail($sformatf("acknowledgment %0h with no move write outstanding", media_ack_tag));
        written = move_destinations[media_ack_tag].pop_front();
        r = written[30:27];
        move_state[written] = MOVE_ACKNOWLEDGED;
        moves_in_flight[r]--;

        // Apply every move that is now complete in move order
        forever begin
          logic [26:0] source;
          logic [26:0] destination;
          model.next_move(r, 0, source, destination);
          if (!move_state.exists({r, destination}) || move_state[{r, destination}] != MOVE_ACKNOWLEDGED) break;
          move_state.delete({r, destination});
          model.complete_move(r);
          tracked_moves++;
          if (in_window()) window_moves++;
        end
      end
    end
  end

  // Move buffers and moving lines followed on the media port
  localparam int MOVE_BUFFERS = 3;
  bit buffer_taken [MOVE_BUFFERS];
  int buffers_most;
  bit source_valid [MOVE_SLOTS];
  logic [30:0] source_line [MOVE_SLOTS];
  longint move_reads [REGIONS];
  longint move_read_cycle [REGIONS];
  initial begin
    buffers_most = 0;
    foreach (buffer_taken[b]) buffer_taken[b] = 0;
    foreach (source_valid[s]) source_valid[s] = 0;
    for (int r = 0; r < REGIONS; r++) begin
      move_reads[r] = 0;
      move_read_cycle[r] = 0;
    end
  end

  // A move read takes the buffer named in tag bits 5:4 and the acknowledgment of the move write from that buffer
  // frees it, since the block may have to send a lost write again, so a read never names a buffer still taken. No
  // drain write reaches a move's source line from its read until its acknowledgment, or until the next move of the
  // region writes that line, which may come first. The state is cleared while the
  // core is in reset or resynchronizing, where commands in the issue stages are lost.
  always @(posedge core_clk) begin
    if (!core_running() || media_sync_req || !epoch_known) begin
      foreach (buffer_taken[b]) buffer_taken[b] = 0;
      foreach (source_valid[s]) source_valid[s] = 0;
    end else begin
      if (media_cmd_valid && media_cmd_tag[15] == epoch && media_cmd_tag[14:13] == 2'd3) begin
        logic [1:0] b;
        logic [1:0] s;
        int taken;
        b = media_cmd_tag[5:4];
        s = media_cmd_tag[1:0];
        if (checking && (b >= MOVE_BUFFERS || media_cmd_tag[2])) fail($sformatf("move command tag %0h names buffer %0d or has bit 2 set", media_cmd_tag, b));
        if (!media_cmd_op) begin
          if (checking && buffer_taken[b]) fail($sformatf("move read %0h from line %0h into buffer %0d, which still holds the line of an earlier move read", media_cmd_tag, media_cmd_addr, b));
          buffer_taken[b] = 1;
          source_valid[s] = 1;
          source_line[s] = media_cmd_addr;
          move_reads[media_cmd_addr[30:27]]++;
          move_read_cycle[media_cmd_addr[30:27]] = cycle;
          taken = 0;
          foreach (buffer_taken[i]) taken += buffer_taken[i];
          if (taken > buffers_most) buffers_most = taken;
        end else begin
          for (int k = 0; k < MOVE_SLOTS; k++) if (source_valid[k] && source_line[k] == media_cmd_addr) source_valid[k] = 0;
        end
      end
      if (media_cmd_valid && media_cmd_op && media_cmd_tag[15] == epoch && media_cmd_tag[14:13] == 2'd2) begin
        for (int s = 0; s < MOVE_SLOTS; s++) begin
          if (checking && source_valid[s] && source_line[s] == media_cmd_addr) fail($sformatf("drain write %0h to line %0h, which the move in slot %0d has read and not yet completed", media_cmd_tag, media_cmd_addr, s));
        end
      end
      if (media_ack_valid && media_ack_tag[15] == epoch && media_ack_tag[14:13] == 2'd3 && media_ack_tag[3]) begin
        source_valid[media_ack_tag[1:0]] = 0;
        if (media_ack_tag[5:4] < MOVE_BUFFERS) buffer_taken[media_ack_tag[5:4]] = 0;
      end
    end
  end

  // Note where each rise of csr_ack falls against the core reset
  longint csr_ack_rises;
  bit csr_ack_rise_in_reset;
  int csr_ack_rise_edges;
  logic [31:0] csr_ack_rise_data;
  initial begin
    csr_ack_rises = 0;
    csr_ack_rise_in_reset = 0;
    csr_ack_rise_edges = 0;
    csr_ack_rise_data = '0;
  end

  always @(posedge csr_ack) begin
    csr_ack_rises++;
    csr_ack_rise_in_reset = !core_rst_n && edges_since_fall >= 3;
    csr_ack_rise_edges = edges_since_fall;

    // Take the read data 1 ps later, once the edge that raised csr_ack has written it
    #0.001;
    csr_ack_rise_data = csr_rdata;
  end

  // Check the register-port handshake
  always @(posedge csr_clk) begin
    csr_reset_edges <= csr_rst_n ? 0 : csr_reset_edges + 1;
    if (!csr_rst_n) csr_release_edges <= 0;
    else if (csr_release_edges < 1000) csr_release_edges <= csr_release_edges + 1;
    csr_ack_previous <= csr_ack;
    if (checking && csr_rst_n && csr_ack && !csr_ack_previous && !csr_req) fail("csr_ack rose without csr_req");
    if (!csr_rst_n && csr_reset_edges >= 3 && csr_ack) fail("csr_ack high during register-port reset");
  end

  // Waits, all on the falling edge so that the posedge monitor has run
  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_sent(int limit = 50000);
    longint deadline = cycle + limit;
    while (host.queue.size() > 0 || host.presented) begin
      @(negedge core_clk);
      if (cycle > deadline) fail($sformatf("%0d requests not accepted after %0d cycles", host.queue.size(), limit));
    end
  endtask

  task automatic wait_idle(int limit = 50000);
    longint deadline = cycle + limit;
    while (host.queue.size() > 0 || host.presented || model.outstanding_count() > 0) begin
      @(negedge core_clk);
      if (cycle > deadline) fail($sformatf("%0d requests unsent and %0d unanswered after %0d cycles:%s last response at cycle %0d, %s", host.queue.size(), model.outstanding_count(), limit, model.describe_outstanding(), last_response_cycle, media.describe()));
    end
  endtask

  task automatic wait_response(logic [11:0] tag, int limit = 50000);
    longint deadline = cycle + limit;
    while (host.tag_busy[tag]) begin
      @(negedge core_clk);
      if (cycle > deadline) fail($sformatf("no response to tag %0h after %0d cycles", tag, limit));
    end
  endtask

  // Barrier, then wait for it and for everything before it
  task automatic flush(int limit = 50000);
    void'(host.barrier());
    wait_idle(limit);
    model.prune_acknowledged();
  endtask

  // Keep the number of queued requests near a target while the workload runs
  task automatic wait_queue_below(int size);
    while (host.queue.size() >= size) @(negedge core_clk);
  endtask

  // Register port, four-phase, served by one process
  bit csr_job;
  bit csr_job_write;
  logic [7:0] csr_job_addr;
  logic [31:0] csr_job_wdata;
  logic [31:0] csr_job_rdata;
  initial begin
    csr_job = 0;
    csr_job_write = 0;
    csr_job_addr = '0;
    csr_job_wdata = '0;
    csr_job_rdata = '0;
  end

  initial begin
    forever begin
      int waited;
      int limit;
      @(negedge csr_clk);
      if (!csr_job) continue;
      csr_write = csr_job_write;
      csr_addr = csr_job_addr;
      csr_wdata = csr_job_wdata;
      csr_req = 1;

      // A request raised before the register-port logic leaves reset counts from the end of that reset
      limit = CSR_ACK_LIMIT + (csr_release_edges < 4 ? 4 - csr_release_edges : 0);
      waited = 0;
      do begin
        @(posedge csr_clk);
        waited++;
        if (waited > limit) fail($sformatf("no csr_ack within four csr_clk cycles for address %0h", csr_job_addr));
      end while (!csr_ack);
      csr_job_rdata = csr_rdata;
      port_open_at_ack = !port_closed;
      @(negedge csr_clk);
      csr_req = 0;
      csr_write = 1'($urandom);
      csr_addr = 8'($urandom);
      csr_wdata = $urandom;
      waited = 0;
      do begin
        @(posedge csr_clk);
        waited++;
        if (waited > CSR_ACK_LIMIT) fail($sformatf("csr_ack still high four csr_clk cycles after csr_req fell, address %0h", csr_job_addr));
      end while (csr_ack);
      csr_job = 0;
    end
  end

  task automatic csr_access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    csr_job_write = write;
    csr_job_addr = addr;
    csr_job_wdata = wdata;
    csr_job = 1;
    wait (!csr_job);
    rdata = csr_job_rdata;
  endtask

  task automatic csr_read(logic [7:0] addr, output logic [31:0] data);
    csr_access(0, addr, '0, data);
  endtask

  task automatic csr_write_reg(logic [7:0] addr, logic [31:0] data, bit quiesced);
    logic [31:0] unused;
    if (addr == CSR_CONTROL && data[1]) host_hold = 0;
    csr_access(1, addr, data, unused);
    model.csr_write(addr, data, quiesced);
    if (addr == CSR_CONTROL && !data[1]) host_hold = 1;
  endtask

  task automatic csr_check(logic [7:0] addr);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    csr_read(addr, data);
    model.csr_expect(addr, expected, mask);
    if ((data & mask) != (expected & mask)) fail($sformatf("register %0h reads %0h, expected %0h under mask %0h", addr, data, expected, mask));
  endtask

  task automatic csr_expect_value(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    csr_read(addr, data);
    if (data != expected) fail($sformatf("%s: register %0h reads %0h, expected %0h", what, addr, data, expected));
  endtask

  task automatic set_moves(bit enable);
    csr_write_reg(CSR_CONTROL, {model.control[31:1], enable}, 0);
  endtask

  task automatic select_region(logic [3:0] region);
    csr_write_reg(CSR_REGION, {28'd0, region}, 0);
  endtask

  // Stop moves, empty the queue and wait for the quiesced status
  task automatic quiesce();
    logic [31:0] status;
    int polls = 0;
    set_moves(0);
    flush();
    do begin
      csr_read(CSR_STATUS, status);
      polls++;
      if (polls > 200) fail($sformatf("not quiesced, STATUS %0h", status));
    end while (!status[2]);
    if (!status[0] || !status[1] || status[14:8] != 0 || status[18:16] != 0) fail($sformatf("quiesced with STATUS %0h", status));
  endtask

  // Read start and gap of every region, which moves change
  task automatic learn_mapping(output longint moves_seen);
    logic [31:0] data;
    moves_seen = 0;
    for (int r = 0; r < REGIONS; r++) begin
      logic [26:0] old_gap = model.gap[r];
      logic [25:0] old_start = model.start[r];
      select_region(r[3:0]);
      csr_read(CSR_START, data);
      model.start[r] = data[25:0];
      csr_read(CSR_GAP, data);
      if (data[26:0] > REGION_LINES || data[31:27] != 0) fail($sformatf("region %0d gap reads %0h", r, data));
      model.gap[r] = data[26:0];
      if (model.start[r] == old_start) moves_seen += old_gap - model.gap[r];
      else moves_seen += old_gap + (REGION_LINES + 1) * (model.start[r] - old_start) - model.gap[r];
      csr_check(CSR_KEY0);
      csr_check(CSR_KEY1);
      csr_check(CSR_KEY2);
    end
    model.mapping_known = 1;
  endtask

  // Moves seen in start and gap must match the move counter
  task automatic check_moves(longint moves_before, output longint moves_done);
    logic [31:0] counter;
    longint moves_seen;
    learn_mapping(moves_seen);
    csr_read(CSR_MOVES, counter);
    moves_done = counter - moves_before;
    if (moves_done != moves_seen) fail($sformatf("MOVES counted %0d moves, start and gap show %0d", moves_done, moves_seen));
  endtask

  // Follow moves from a quiesced block, whose start and gap the model holds
  task automatic start_tracking();
    move_destinations.delete();
    move_state.delete();
    tracked_moves = 0;
    window_moves = 0;
    for (int r = 0; r < REGIONS; r++) begin
      moves_in_flight[r] = 0;
      most_in_flight[r] = 0;
    end
    track_moves = 1;
  endtask

  // Start, gap and the move counter of a quiesced block must show the moves that the model followed
  task automatic check_tracked_moves(logic [3:0] region, longint moves_before);
    logic [31:0] counter;
    track_moves = 0;
    foreach (move_state[addr]) fail($sformatf("move write to line %0h of region %0d not applied after quiesce", addr[26:0], addr[30:27]));
    csr_read(CSR_MOVES, counter);
    if (counter - moves_before != tracked_moves) fail($sformatf("MOVES counted %0d moves, the media port showed %0d", counter - moves_before, tracked_moves));
    for (int r = 0; r < REGIONS; r++) begin
      select_region(r[3:0]);
      csr_check(CSR_START);
      csr_check(CSR_GAP);
    end
    select_region(region);
    model.mapping_known = 1;
    phase($sformatf("%0d moves followed on the media port, region %0d at start %0h and gap %0h, most of its moves in flight at once %0d", tracked_moves, region, model.start[region], model.gap[region], most_in_flight[region]));
  endtask

  // Every settled line is on the media at its mapped address
  task automatic check_media_lines();
    int checked = 0;
    foreach (model.lines[addr]) begin
      line_state state = model.lines[addr];
      logic [30:0] physical = model.physical(addr);
      if (state.uncertain != 0 || state.history.size() != 0) continue;
      if (media.line_value(physical) != state.current) fail($sformatf("line %0h is not on the media at %0h", addr, physical));
      checked++;
    end
    phase($sformatf("%0d lines found on the media at their mapped addresses", checked));
  endtask

  // Read back every line that the model knows, or those of one region
  task automatic read_all_lines(int region = -1);
    int count = 0;
    foreach (model.lines[addr]) begin
      if (region >= 0 && addr[29:26] != region) continue;
      void'(host.read_line(addr, ALL_BYTES));
      count++;
      if (host.queue.size() > 16) wait_queue_below(8);
    end
    wait_idle();
    phase($sformatf("%0d lines read back", count));
  endtask

  // Set the drain thresholds. A low mark above the lines in use keeps them Pending.
  task automatic set_marks(int low, int high);
    csr_write_reg(CSR_CONTROL, {9'd0, 7'(high), 1'b0, 7'(low), 6'd0, model.control[1:0]}, 0);
  endtask

  task automatic hold_pending();
    set_marks(HOLD_LOW, HOLD_HIGH);
  endtask

  task automatic release_pending();
    set_marks(0, 32);
  endtask

  // Uncontended full hit, acceptance edge to response edge
  task automatic probe_hit_latency(output longint latency);
    logic [29:0] addr = host.fresh_line();
    logic [11:0] tag;
    rsp_ready_percent = 100;
    stall_per_mille = 0;
    flush();
    hold_pending();
    host.write_line(addr, random_line(), ALL_BYTES);
    wait_sent();
    cycles(10);
    tag = host.read_line(addr, ALL_BYTES);
    wait_response(tag, 200);
    latency = last_latency[tag];
    release_pending();
    flush();
    $display("FIGURE read_hit_latency_cycles %0d", latency);
    if (latency > HIT_LATENCY_LIMIT) fail($sformatf("full read hit took %0d cycles, limit %0d", latency, HIT_LATENCY_LIMIT));
  endtask

  // Firmware start after every core reset: the mapping is valid, then the host port opens
  task automatic enable_host();
    csr_write_reg(CSR_CONTROL, CONTROL_RUN, 0);

    // The port may already have opened and closed again for flow control
    if (!port_open_at_ack) fail("host_req_ready not yet high when csr_ack rose for the CONTROL write that set mapping valid");
  endtask

  // Reset both domains at start
  task automatic reset_all();
    core_rst_n = 0;
    csr_rst_n = 0;
    host_hold = 1;
    cycles(10);
    @(negedge csr_clk);
    csr_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    checking = 1;
    cycles(4);
    media_active = 1;
    cycles(30);
    enable_host();
  endtask

  // Core reset asserted and released at random points in a cycle
  task automatic assert_core_reset(int percent = -1);
    #(period_ns * (percent < 0 ? 1 + $urandom % 98 : percent) / 100.0);
    core_rst_n = 0;
    host_hold = 1;
    port_closed = 1;
    model.reset_core();
    host.drop_answered_tags();
  endtask

  task automatic release_core_reset();
    #(period_ns * (1 + $urandom % 98) / 100.0);
    core_rst_n = 1;
  endtask

  task automatic pulse_core_reset(int length);
    assert_core_reset();
    cycles(length);
    release_core_reset();
    enable_host();
  endtask

  // Random traffic over a small set of lines until stopped
  logic [29:0] traffic_lines[$];
  bit traffic_on;
  int traffic_write_percent;
  int traffic_barrier_percent;
  int traffic_reserved_percent;
  initial begin
    traffic_on = 0;
    traffic_write_percent = 40;
    traffic_barrier_percent = 4;
    traffic_reserved_percent = 0;
  end

  task automatic random_request(int delay = 0);
    logic [29:0] addr = traffic_lines[$urandom % traffic_lines.size()];
    int pick = $urandom % 100;
    if (pick < traffic_write_percent) host.write_line(addr, random_line(), random_be(), delay);
    else if (pick < traffic_write_percent + traffic_barrier_percent) void'(host.barrier(delay));
    else if (pick < traffic_write_percent + traffic_barrier_percent + traffic_reserved_percent) void'(host.send(OP_RESERVED, addr, random_line(), random_be(), delay));
    else void'(host.read_line(addr, random_be(), delay));
  endtask

  task automatic run_traffic();
    while (traffic_on) begin
      if (host.queue.size() < 4) random_request();
      else @(negedge core_clk);
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1;
    fork
      run_traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    cycles(2);
  endtask

  // Lines at consecutive physical lines just below the gap, so the next moves carry them
  task automatic lines_below_gap(logic [3:0] region, int count, ref logic [29:0] lines[$]);
    for (int i = 1; i <= count; i++) lines.push_back(model.logical(region, model.gap[region] - 27'(i)));
  endtask

  // Random keys and start for a region, written while quiesced, which strands the lines already there
  task automatic scramble_region(logic [3:0] region, bit random_gap);
    model.forget_lines(region);
    select_region(region);
    csr_write_reg(CSR_KEY0, $urandom, 1);
    csr_write_reg(CSR_KEY1, $urandom, 1);
    csr_write_reg(CSR_KEY2, $urandom, 1);
    csr_write_reg(CSR_START, $urandom, 1);
    if (random_gap) csr_write_reg(CSR_GAP, {5'd0, 27'($urandom % (REGION_LINES + 1))}, 1);
  endtask

  // Sustained workload over all regions, or over one, until the window ends
  task automatic sustained_workload(int region, output real rate, output real slot_use);
    logic [29:0] recent[$];
    int generated = 0;
    int total = window_first + window_cycles + 100;
    model.mapping_known = 0;
    csr_write_reg(CSR_CONTROL, WORKLOAD_CONTROL, 0);

    // Count the window from this workload's own requests, after any test before it in the run
    workload_base = accepted;
    window_start = -1;
    window_requests = 0;
    window_commands = 0;
    for (int r = 0; r < 16; r++) window_drain_writes[r] = 0;
    measuring = 1;
    while (generated < total && !(window_start >= 0 && cycle >= window_start + window_cycles)) begin
      logic [29:0] addr;
      if (($urandom % share_total) < write_share) begin
        if (recent.size() > 0 && ($urandom % 2) == 0) addr = recent[$urandom % recent.size()];
        else addr = region < 0 ? host.fresh_line() : host.fresh_line_in(region[3:0]);
        host.write_line(addr, random_line(), ALL_BYTES);
        foreach (recent[i]) if (recent[i] == addr) begin
          recent.delete(i);
          break;
        end
        recent.push_back(addr);
        if (recent.size() > 32) void'(recent.pop_front());
      end else begin
        if (recent.size() > 0 && ($urandom % 10) < 7) addr = recent[$urandom % recent.size()];
        else addr = region < 0 ? host.fresh_line() : host.fresh_line_in(region[3:0]);
        void'(host.read_line(addr, ALL_BYTES));
      end
      generated++;
      if (generated % 2000 == 0) phase($sformatf("%0d requests generated, %0d accepted", generated, accepted - workload_base));
      wait_queue_below(8);
    end
    wait_sent();
    measuring = 0;
    if (window_start < 0 || cycle < window_start + window_cycles) fail("the workload ended inside its measurement window");
    rate = real'(window_requests) / real'(window_cycles);
    slot_use = real'(window_commands) / real'(window_cycles);
    phase($sformatf("%0d requests accepted in the %0d cycles from the acceptance of request %0d", window_requests, window_cycles, window_first));
  endtask

  // Sustained workload
  task automatic test_workload();
    longint latency;
    real rate;
    real slot_use;
    phase("sustained workload: half full-line writes, half reads, media read 40+-20, acknowledgment 60+-30");
    sustained_workload(-1, rate, slot_use);
    wait_idle();
    $display("FIGURE requests_per_cycle %0.4f", rate);
    $display("FIGURE media_command_slot_use %0.4f", slot_use);
    phase($sformatf("%0.4f media commands per request", real'(window_commands) / real'(window_requests)));
    if (window_requests < window_cycles) fail($sformatf("%0d requests in %0d cycles, below one request per cycle", window_requests, window_cycles));
    phase("read-hit latency probe");
    probe_hit_latency(latency);
  endtask

  // Write after write, coalescing and allocation
  task automatic test_coalesce();
    logic [29:0] lines[$];
    logic [63:0] first_be[$];
    logic [63:0] second_be[$];
    logic [31:0] status;
    longint commands_before;
    int count;
    set_moves(0);

    phase("write after write at distances 0 to 7 with the lines held Pending by the low mark");
    hold_pending();
    for (int distance = 0; distance < 8; distance++) begin
      logic [29:0] addr = host.fresh_line();
      logic [63:0] be1 = random_be();
      logic [63:0] be2 = random_be();
      lines.push_back(addr);
      first_be.push_back(be1);
      second_be.push_back(be2);
      host.write_line(addr, random_line(), be1);
      host.write_line(addr, random_line(), be2, distance);
      wait_sent();
    end
    phase("write, other lines, write");
    for (int distance = 1; distance <= 4; distance++) begin
      logic [29:0] addr = host.fresh_line();
      logic [63:0] be1 = random_be();
      logic [63:0] be2 = random_be();
      lines.push_back(addr);
      first_be.push_back(be1);
      second_be.push_back(be2);
      host.write_line(addr, random_line(), be1);
      for (int other = 0; other < distance; other++) host.write_line(host.fresh_line(), random_line(), random_be());
      host.write_line(addr, random_line(), be2);
      wait_sent();
    end
    cycles(20);
    csr_read(CSR_STATUS, status);
    if (status[14:8] != 8 + 4 + 10) fail($sformatf("occupancy %0d with 22 pending lines", status[14:8]));
    foreach (lines[i]) void'(host.read_line(lines[i], first_be[i] | second_be[i]));
    wait_sent();
    cycles(20);
    commands_before = media.log.size();
    release_pending();
    flush();
    foreach (lines[i]) begin
      logic [30:0] physical = model.physical(lines[i]);
      count = 0;
      for (int c = commands_before; c < media.log.size(); c++) begin
        if (media.log[c].op && media.log[c].addr == physical) begin
          count++;
          if (media.log[c].be != (first_be[i] | second_be[i])) fail($sformatf("line %0h drained with enables %0h, expected %0h", lines[i], media.log[c].be, first_be[i] | second_be[i]));
        end
      end
      if (count != 1) fail($sformatf("line %0h written %0d times to the media after two coalescing writes", lines[i], count));
    end
    check_media_lines();

    phase("write after write at distances 0 to 7 with the drain running");
    for (int round = 0; round < 6; round++) begin
      media.ack_latency = 5 + $urandom % 60;
      media.read_latency = 5 + $urandom % 60;
      for (int distance = 0; distance < 8; distance++) begin
        logic [29:0] addr = host.fresh_line();
        host.write_line(addr, random_line(), random_be(), $urandom % 3);
        host.write_line(addr, random_line(), random_be(), distance);
        void'(host.read_line(addr, random_be(), $urandom % 4));
        host.write_line(addr, random_line(), random_be(), $urandom % 4);
      end
      wait_idle();
    end
    flush();
    check_media_lines();

    phase($sformatf("allocation of %0d new lines with the low mark at %0d", HOLD_LOW + 8, HOLD_LOW));
    hold_pending();
    commands_before = media.log.size();
    for (int i = 0; i < HOLD_LOW + 8; i++) host.write_line(host.fresh_line(), random_line(), random_be());
    wait_sent();
    cycles(300);
    csr_read(CSR_STATUS, status);
    count = media.log.size() - commands_before;
    phase($sformatf("occupancy %0d, %0d media writes", status[14:8], count));
    if (status[14:8] != HOLD_LOW) fail($sformatf("occupancy %0d after %0d new lines, expected the low mark %0d", status[14:8], HOLD_LOW + 8, HOLD_LOW));
    if (count != 8) fail($sformatf("%0d media writes, expected the 8 lines above the low mark", count));
    release_pending();
    flush();

    phase("allocation until the queue is full, with the credits at zero");
    media.hold_execution = 1;
    for (int i = 0; i < ENTRIES + 24; i++) host.write_line(host.fresh_line(), random_line(), random_be());
    cycles(300);
    csr_read(CSR_STATUS, status);
    count = ENTRIES + 24 - host.queue.size();
    phase($sformatf("queue took %0d writes, occupancy %0d", count, status[14:8]));
    if (status[14:8] != ENTRIES) fail($sformatf("occupancy %0d with the port held and the credits at zero, expected %0d", status[14:8], ENTRIES));
    if (count != ENTRIES + 16) fail($sformatf("%0d writes accepted, expected %0d entries and 16 drains", count, ENTRIES));
    media.hold_execution = 0;
    wait_sent();
    flush();
    check_media_lines();
    csr_read(CSR_STATUS, status);
    if (!status[0] || status[14:8] != 0) fail($sformatf("queue not empty after a barrier, STATUS %0h", status));
  endtask

  // Check acceptance distances
  task automatic check_distances(string name, int distances[$]);
    int count = distances.size() + 1;
    if (accept_history.size() < count) fail($sformatf("%s: %0d acceptances recorded, expected %0d", name, accept_history.size(), count));
    for (int i = 0; i < distances.size(); i++) begin
      longint earlier = accept_history[accept_history.size() - count + i];
      longint later = accept_history[accept_history.size() - count + i + 1];
      if (later - earlier != distances[i] + 1) fail($sformatf("%s not applied as listed: request %0d accepted %0d cycles after the one before, expected %0d", name, i + 1, later - earlier, distances[i] + 1));
    end
  endtask

  // Model case on line A, after writes to other lines that keep the drain busy
  task automatic model_case(int number, int lead_in);
    logic [29:0] addr = host.fresh_line();
    logic [511:0] media_data = random_line();
    logic [511:0] old_data = random_line();
    logic [511:0] new_data = random_line();
    int distances[$];
    string name;
    old_data[7:0] = media_data[7:0] ^ 8'hA5;
    new_data[7:0] = media_data[7:0] ^ 8'h5A;
    name = number == 2 ? "model case 2, row read two edges after selection" : "model cases 1 and 3, read pin (review R1) and command order within a cycle";
    phase($sformatf("%s, after %0d writes to other lines", name, lead_in));

    // Put known data on the media
    host.write_line(addr, media_data, ALL_BYTES);
    flush();
    cycles(20);

    // Apply the listed requests
    for (int i = 0; i < lead_in; i++) begin
      host.write_line(host.fresh_line(), random_line(), ALL_BYTES);
      distances.push_back(0);
    end
    host.write_line(addr, old_data, 64'h1);
    if (number == 2) begin
      host.write_line(addr, new_data, 64'h1);
      void'(host.read_line(addr, ALL_BYTES, 1));
      distances.push_back(0);
      distances.push_back(1);
    end else begin
      void'(host.read_line(addr, ALL_BYTES));
      host.write_line(addr, new_data, ALL_BYTES);
      distances.push_back(0);
      distances.push_back(0);
    end
    wait_idle();
    check_distances(name, distances);
  endtask

  // Read after write, hits, partial hits and the ordering cases
  task automatic test_forward();
    longint latency;
    logic [11:0] tag;
    logic [29:0] lines[$];
    set_moves(0);

    for (int lead_in = 0; lead_in < 4; lead_in++) begin
      model_case(1, lead_in);
      model_case(2, lead_in);
    end
    flush();
    check_media_lines();

    phase("read after write at distances 0 to 7 with the drain running");
    for (int round = 0; round < 4; round++) begin
      for (int distance = 0; distance < 8; distance++) begin
        logic [29:0] addr = host.fresh_line();
        host.write_line(addr, random_line(), random_be());
        void'(host.read_line(addr, random_be(), distance));
        void'(host.read_line(addr, ALL_BYTES, $urandom % 3));
      end
      wait_idle();
    end

    phase("full hits at distances 0 to 7 with the lines held Pending");
    hold_pending();
    for (int distance = 0; distance < 8; distance++) begin
      logic [29:0] addr = host.fresh_line();
      host.write_line(addr, random_line(), ALL_BYTES);
      tag = host.read_line(addr, ALL_BYTES, distance);
      wait_response(tag, 200);
      if (last_latency[tag] > HIT_LATENCY_LIMIT) fail($sformatf("full hit at distance %0d took %0d cycles", distance, last_latency[tag]));
    end
    release_pending();
    flush();

    phase("partial hits merged with media data");
    for (int i = 0; i < 16; i++) begin
      logic [29:0] addr = host.fresh_line();
      lines.push_back(addr);
      host.write_line(addr, random_line(), ALL_BYTES);
    end
    flush();
    foreach (lines[i]) begin
      host.write_line(lines[i], random_line(), random_be());
      void'(host.read_line(lines[i], ALL_BYTES, $urandom % 2));
      void'(host.read_line(lines[i], random_be(), $urandom % 2));
    end
    wait_idle();
    flush();
    check_media_lines();

    phase("older bytes and media data for a partial hit followed by a coalescing write, in-order media");
    media.in_order = 1;
    media.read_latency = 30;
    media.read_spread = 0;
    media.ack_latency = 30;
    media.ack_spread = 0;
    for (int lead = 0; lead < 4; lead++) begin
      for (int distance = 0; distance < 8; distance++) begin
        logic [29:0] addr = host.fresh_line();
        host.write_line(addr, random_line(), ALL_BYTES);
        flush();
        host.write_line(addr, random_line(), LOW_HALF);
        void'(host.read_line(addr, ALL_BYTES, lead));
        host.write_line(addr, random_line(), HIGH_HALF, distance);
        wait_idle();
      end
    end
    phase("older media data for a miss followed by a write of its line, in-order media");
    for (int distance = 0; distance < 8; distance++) begin
      logic [29:0] addr = host.fresh_line();
      host.write_line(addr, random_line(), ALL_BYTES);
      flush();
      void'(host.read_line(addr, ALL_BYTES));
      host.write_line(addr, random_line(), random_be(), distance);
      wait_idle();
    end
    flush();
    check_media_lines();

    phase("eight back-to-back partial hits with slow media, then sixteen with response stalls");
    media.in_order = 0;
    media.read_latency = 300;
    media.read_spread = 20;
    lines.delete();
    for (int i = 0; i < 16; i++) begin
      logic [29:0] addr = host.fresh_line();
      lines.push_back(addr);
      host.write_line(addr, random_line(), ALL_BYTES);
    end
    flush();
    for (int i = 0; i < 8; i++) host.write_line(lines[i], random_line(), LOW_HALF);
    for (int i = 0; i < 8; i++) void'(host.read_line(lines[i], ALL_BYTES));
    wait_idle();
    stall_per_mille = 40;
    for (int i = 0; i < 16; i++) host.write_line(lines[i], random_line(), HIGH_HALF);
    for (int i = 0; i < 16; i++) void'(host.read_line(lines[i], ALL_BYTES));
    for (int i = 0; i < 16; i++) void'(host.read_line(lines[i], random_be()));
    wait_idle();
    stall_per_mille = 0;
    media.read_latency = 40;
    media.read_spread = 20;
    flush();
    check_media_lines();

    phase("read-hit latency probe");
    probe_hit_latency(latency);
  endtask

  // Full hits to one line, noting when the request before them is answered
  task automatic hit_stream(logic [29:0] line, logic [11:0] tag, output longint latency);
    latency = -1;
    for (int i = 0; i < 10000; i++) begin
      void'(host.read_line(line, ALL_BYTES));
      if (host.queue.size() > 16) wait_queue_below(8);
      if (latency < 0 && !host.tag_busy[tag]) latency = last_latency[tag];
    end
    wait_idle();
    if (latency < 0) latency = last_latency[tag];
  endtask

  // Barriers on empty and full queues, out-of-order acknowledgments, starvation
  task automatic test_barrier();
    logic [11:0] tag;
    logic [11:0] tags[$];
    logic [29:0] hot;
    logic [31:0] status;
    longint start;
    longint latency;
    int bound;
    set_moves(0);

    phase("barrier on an empty queue");
    for (int i = 0; i < 4; i++) begin
      tag = host.barrier();
      wait_response(tag, 200);
      if (last_latency[tag] > EMPTY_BARRIER_LIMIT) fail($sformatf("barrier on an empty queue took %0d cycles", last_latency[tag]));
    end

    phase("barrier on a full queue, credits at zero, then acknowledgments held");
    media.hold_execution = 1;
    for (int i = 0; i < ENTRIES + 24; i++) host.write_line(host.fresh_line(), random_line(), random_be());
    cycles(300);
    csr_read(CSR_STATUS, status);
    phase($sformatf("queue took %0d writes, occupancy %0d, %0d media commands", ENTRIES + 24 - host.queue.size(), status[14:8], media.queue.size()));
    if (host.queue.size() == 0) fail("every write accepted with the credits at zero");
    tag = host.barrier();
    cycles(100);
    if (!host.queued_tag(tag)) fail("barrier accepted while the port was held");
    media.hold_acks = 1;
    media.hold_execution = 0;
    wait_sent(2000);
    cycles(500);
    if (!host.tag_busy[tag]) fail("barrier answered while every acknowledgment was held");
    csr_read(CSR_STATUS, status);
    if (status[18:16] != 1) fail($sformatf("STATUS shows %0d barriers waiting, expected 1", status[18:16]));
    media.hold_acks = 0;
    wait_response(tag, 5000);
    wait_idle();

    phase("barriers between writes with acknowledgments out of order");
    media.ack_latency = 80;
    media.ack_spread = 70;
    for (int i = 0; i < 32; i++) traffic_lines.push_back(host.fresh_line());
    for (int round = 0; round < 40; round++) begin
      for (int w = 0; w < 1 + $urandom % 6; w++) host.write_line(traffic_lines[$urandom % traffic_lines.size()], random_line(), random_be(), $urandom % 2);
      void'(host.barrier($urandom % 3));
    end
    wait_idle();

    phase("four barriers wait and a fifth stalls the port");
    media.hold_acks = 1;
    tags.delete();
    for (int i = 0; i < 5; i++) begin
      host.write_line(traffic_lines[i], random_line(), random_be());
      tags.push_back(host.barrier());
    end
    cycles(400);
    csr_read(CSR_STATUS, status);
    if (status[18:16] != 4) fail($sformatf("STATUS shows %0d barriers waiting, expected 4", status[18:16]));
    if (host.queue.size() != 2 || host.queue[1].tag != tags[4]) fail($sformatf("%0d requests held at the port while four barriers waited, expected the last write and the fifth barrier", host.queue.size()));
    media.hold_acks = 0;
    wait_idle();
    media.ack_latency = 60;
    media.ack_spread = 30;

    bound = BARRIER_LIMIT;
    media.read_latency = 40;
    media.read_spread = 20;
    phase($sformatf("barrier followed by 10,000 full hits, bound %0d cycles", bound));
    for (int i = 0; i < 24; i++) host.write_line(host.fresh_line(), random_line(), random_be());
    tag = host.barrier();
    hot = host.fresh_line();
    host.write_line(hot, random_line(), ALL_BYTES);
    start = ready_low_cycles;
    hit_stream(hot, tag, latency);
    phase($sformatf("host_req_ready was low in %0d cycles of the stream", ready_low_cycles - start));
    phase($sformatf("barrier answered after %0d cycles", latency));
    if (latency > bound) fail($sformatf("barrier under a stream of hits took %0d cycles", latency));

    phase($sformatf("miss followed by 10,000 full hits, bound %0d cycles", MISS_LIMIT));
    flush();
    host.write_line(hot, random_line(), ALL_BYTES);
    tag = host.read_line(host.fresh_line(), ALL_BYTES, 2);
    hit_stream(hot, tag, latency);
    phase($sformatf("miss answered after %0d cycles", latency));
    if (latency > MISS_LIMIT) fail($sformatf("miss under a stream of hits took %0d cycles", latency));
    flush();
    check_media_lines();
  endtask

  // Model case 4, line B written at several distances after the drain that makes the region owe its move
  task automatic model_case_4(logic [3:0] region, output longint moves_done);
    int distances[$] = '{0, 1, 2, 3, 4, 5, 6, 8, 40, 150, 200};
    longint trigger = 128;
    logic [31:0] data;
    foreach (distances[t]) begin
      logic [29:0] line_b = model.logical(region, model.gap[region] - 27'd1);
      int fillers = trigger - 2 - drain_writes[region];
      longint deadline;
      int polls = 0;
      phase($sformatf("model case 4, line hold during a gap move, line B written %0d idle cycles after the drain that starts the move", distances[t]));

      // Check interval and move count
      select_region(region);
      csr_read(CSR_INTERVAL, data);
      if (data[9:0] != 10'h080) fail($sformatf("region %0d INTERVAL reads %0h before the move, expected interval 128 and no move owed", region, data));
      csr_expect_value(CSR_MOVES, t, "before the move");

      // Bring the interval count to one below the move
      if (fillers < 0) fail($sformatf("region %0d already has %0d drain writes, more than %0d", region, drain_writes[region], trigger - 2));
      host.write_line(line_b, random_line(), ALL_BYTES);
      for (int i = 0; i < fillers; i++) host.write_line(host.fresh_line_in(region), random_line(), ALL_BYTES);
      deadline = cycle + 2000;
      while (drain_writes[region] < trigger - 1) begin
        @(negedge core_clk);
        if (cycle > deadline) fail($sformatf("region %0d shows %0d drain writes, expected %0d", region, drain_writes[region], trigger - 1));
      end
      cycles(20);
      if (drain_writes[region] != trigger - 1) fail($sformatf("region %0d shows %0d drain writes, expected %0d", region, drain_writes[region], trigger - 1));

      // Start the move, write and read B
      host.write_line(host.fresh_line_in(region), random_line(), ALL_BYTES);
      host.write_line(line_b, random_line(), random_be(), distances[t]);
      void'(host.read_line(line_b, ALL_BYTES, 4));
      do begin
        csr_read(CSR_MOVES, data);
        polls++;
        if (polls > 40) fail($sformatf("MOVES still reads %0d long after region %0d owed a move", data, region));
      end while (data != t + 1);
      model.gap[region]--;
      select_region(region);
      csr_check(CSR_GAP);
      flush();
      void'(host.read_line(line_b, ALL_BYTES));
      wait_idle();
      trigger += 128;
    end
    moves_done = distances.size();
  endtask

  // Wait for a region's gap
  task automatic wait_gap(logic [3:0] region, logic [26:0] gap);
    logic [31:0] data;
    int polls = 0;
    select_region(region);
    do begin
      csr_read(CSR_GAP, data);
      polls++;
      if (polls > 60) fail($sformatf("region %0d GAP still reads %0h, expected %0h after its move", region, data, gap));
    end while (data[26:0] != gap);
  endtask

  // Model case 4 with four moves in flight and the held lines at several queue positions
  task automatic model_case_4_parallel(output longint moves_done);
    logic [3:0] regions[4] = '{4'd8, 4'd9, 4'd10, 4'd11};
    logic [3:0] filler_regions[9] = '{4'd12, 4'd13, 4'd14, 4'd15, 4'd0, 4'd1, 4'd2, 4'd3, 4'd4};
    moves_done = 0;
    foreach (filler_regions[trial]) begin
      int pending = 4 * trial;
      int younger = ENTRIES - 4 - pending < 8 ? ENTRIES - 4 - pending : 8;
      logic [3:0] filler_region = filler_regions[trial];
      logic [29:0] lines_b[4];
      longint triggers[4];
      longint deadline;
      longint filler_drains;
      bit short;
      phase($sformatf("model case 4 with four moves in flight, the four lines B written behind %0d Pending entries held by zero credits", pending));

      // Bring each interval count to one below its move
      foreach (regions[i]) begin
        lines_b[i] = model.logical(regions[i], model.gap[regions[i]] - 27'd1);
        triggers[i] = (drain_writes[regions[i]] / 128 + 1) * 128;
        if (triggers[i] - drain_writes[regions[i]] < 2) triggers[i] += 128;
        host.write_line(lines_b[i], random_line(), ALL_BYTES);
      end
      foreach (regions[i]) begin
        int fillers = triggers[i] - 2 - drain_writes[regions[i]];
        for (int f = 0; f < fillers; f++) host.write_line(host.fresh_line_in(regions[i]), random_line(), ALL_BYTES);
      end
      deadline = cycle + 3000;
      do begin
        @(negedge core_clk);
        short = 0;
        foreach (regions[i]) if (drain_writes[regions[i]] < triggers[i] - 1) short = 1;
        if (cycle > deadline) fail("drain writes did not reach one below the move");
      end while (short);
      cycles(20);
      foreach (regions[i]) if (drain_writes[regions[i]] != triggers[i] - 1) fail($sformatf("region %0d shows %0d drain writes, expected %0d", regions[i], drain_writes[regions[i]], triggers[i] - 1));

      // Start four moves with the media stopped
      media.hold_execution = 1;
      foreach (regions[i]) host.write_line(host.fresh_line_in(regions[i]), random_line(), ALL_BYTES);
      wait_sent();
      cycles(30);
      for (int f = 0; f < 12 + pending; f++) host.write_line(host.fresh_line_in(filler_region), random_line(), ALL_BYTES);
      wait_sent();
      cycles(20);
      foreach (regions[i]) host.write_line(lines_b[i], random_line(), random_be());
      for (int f = 0; f < younger; f++) host.write_line(host.fresh_line_in(filler_region), random_line(), ALL_BYTES);
      wait_sent();
      cycles(20);

      // Check that younger lines drain past the held ones while the moves wait for acknowledgments
      filler_drains = drain_writes[filler_region] + pending + younger;
      media.hold_acks = 1;
      media.hold_execution = 0;
      deadline = cycle + 600;
      while (drain_writes[filler_region] < filler_drains) begin
        @(negedge core_clk);
        if (cycle > deadline) fail($sformatf("%0d of %0d other lines drained while four lines were held by their moves", drain_writes[filler_region] - filler_drains + pending + younger, pending + younger));
      end
      media.hold_acks = 0;

      // Read each B after its move
      foreach (regions[i]) begin
        wait_gap(regions[i], model.gap[regions[i]] - 27'd1);
        model.gap[regions[i]]--;
        moves_done++;
      end
      flush();
      foreach (regions[i]) void'(host.read_line(lines_b[i], ALL_BYTES));
      wait_idle();
    end
  endtask

  // Gap moves across all regions, and the attack patterns
  task automatic test_moves();
    int writes [REGIONS];
    longint moves_done;
    longint start;
    longint moves_total = 0;
    logic [31:0] data;
    logic [29:0] attack_lines[$];
    logic [29:0] target;
    model.mapping_known = 0;
    media.ack_latency = 100;
    media.ack_spread = 0;

    model_case_4(4'd7, moves_total);
    model_case_4_parallel(moves_done);
    moves_total += moves_done;

    phase("new lines across 16 regions, interval 128, 100-cycle acknowledgments");
    for (int r = 0; r < REGIONS; r++) writes[r] = drain_writes[r];
    start = cycle;
    for (int i = 0; i < REGIONS * 260; i++) begin
      logic [3:0] region = 4'($urandom);
      writes[region]++;
      host.write_line(host.fresh_line_in(region), random_line(), ALL_BYTES);
      wait_queue_below(8);
    end
    wait_sent();
    phase($sformatf("%0d writes took %0d cycles", REGIONS * 260, cycle - start));
    if (cycle - start > REGIONS * 260 * 11 / 10) fail("writes to new lines fell below 0.9 per cycle while moves ran");
    quiesce();
    check_moves(moves_total, moves_done);
    moves_total += moves_done;
    phase($sformatf("%0d gap moves", moves_done));
    for (int r = 0; r < REGIONS; r++) begin
      int owed = writes[r] / 128;
      int done = REGION_LINES - model.gap[r];
      if (done > owed || done + 2 < owed) fail($sformatf("region %0d made %0d moves after %0d drain writes", r, done, writes[r]));
    end
    check_media_lines();

    phase("repeat address attack, generalized repeat address attack and stealth attack");
    scramble_region(4'd3, 0);
    scramble_region(4'd6, 0);
    scramble_region(4'd12, 0);
    lines_below_gap(4'd3, 4, attack_lines);
    lines_below_gap(4'd6, 16, attack_lines);
    lines_below_gap(4'd12, 6, attack_lines);
    foreach (attack_lines[i]) host.write_line(attack_lines[i], random_line(), ALL_BYTES);
    flush();
    check_media_lines();
    model.mapping_known = 0;
    set_moves(1);
    media.ack_latency = 60;
    media.ack_spread = 30;
    host.idle_percent = 30;
    target = attack_lines[0];
    for (int i = 0; i < 1200; i++) begin
      host.write_line(target, random_line(), random_be());
      if (i % 64 == 0) void'(host.read_line(target, random_be()));
      host.write_line(attack_lines[4 + i % 16], random_line(), random_be());
      if (i % 4 == 0) host.write_line(attack_lines[20], random_line(), random_be());
      else host.write_line(host.fresh_line_in(4'd12), random_line(), ALL_BYTES);
      wait_queue_below(8);
    end
    host.idle_percent = 0;
    wait_idle();
    csr_read(CSR_MOVES, data);
    phase($sformatf("MOVES reads %0d", data));
    for (int r = 3; r <= 12; r += 3) begin
      select_region(r[3:0]);
      csr_read(CSR_INTERVAL, data);
      if (data[7:0] == 0 || data[7:0] > 128 || data[9:8] > 2) fail($sformatf("region %0d INTERVAL reads %0h", r, data));
      csr_read(CSR_DETECT, data);
      if (r != 9 && data[15:0] == 0) fail($sformatf("region %0d detector counted no writes", r));
    end
    quiesce();
    check_moves(moves_total, moves_done);
    phase($sformatf("%0d more gap moves", moves_done));
    check_media_lines();
    read_all_lines(4'd3);
    read_all_lines(4'd6);
    read_all_lines(4'd12);
  endtask

  // Credits at zero, response stalls, media read-return back-pressure
  task automatic test_backpressure();
    longint low_before;
    set_moves(0);
    for (int i = 0; i < 24; i++) traffic_lines.push_back(host.fresh_line());

    phase("credits at zero under traffic");
    media.hold_execution = 1;
    low_before = ready_low_cycles;
    traffic_barrier_percent = 0;
    for (int i = 0; i < 400; i++) random_request();
    cycles(800);
    if (ready_low_cycles == low_before) fail("host_req_ready never fell with the media credits at zero");
    if (media.queue.size() != 16) fail($sformatf("%0d commands sent against 16 credits", media.queue.size()));
    phase($sformatf("%0d requests held at the port", host.queue.size()));
    media.hold_execution = 0;
    wait_idle();

    phase("host response stalls of 10 to 20 cycles with full hits");
    traffic_write_percent = 30;
    stall_per_mille = 30;
    for (int i = 0; i < 3000; i++) begin
      random_request();
      if (host.queue.size() > 8) wait_queue_below(4);
    end
    wait_idle();

    phase("media read returns held back by a busy response path");
    rsp_ready_percent = 30;
    stall_per_mille = 10;
    for (int i = 0; i < 600; i++) begin
      void'(host.read_line(host.fresh_line(), random_be()));
      if ($urandom % 4 == 0) random_request();
      if (host.queue.size() > 8) wait_queue_below(4);
    end
    wait_idle();
    phase($sformatf("media returns waited %0d cycles on media_rd_ready", media.return_stall_cycles));
    if (media.return_stall_cycles == 0) fail("media_rd_ready never fell");
    rsp_ready_percent = 100;
    stall_per_mille = 0;
    flush();
    check_media_lines();
  endtask

  // Reserved opcode, stale and unknown media tags
  task automatic test_errors();
    logic [11:0] tag;
    longint commands_before;
    int injected = 0;
    logic [15:0] read_tag;
    logic [15:0] write_tag;
    bit have_read;
    bit have_write;
    set_moves(0);
    for (int i = 0; i < 16; i++) traffic_lines.push_back(host.fresh_line());

    phase("reserved opcode alone and in traffic");
    tag = host.send(OP_RESERVED, host.fresh_line(), random_line(), random_be());
    wait_response(tag, 200);
    traffic_reserved_percent = 10;
    for (int i = 0; i < 400; i++) random_request($urandom % 2);
    wait_idle();
    traffic_reserved_percent = 0;
    csr_check(CSR_ERRORS);
    phase($sformatf("%0d reserved-opcode requests answered with an error", model.errors));
    csr_write_reg(CSR_ERRORS, '0, 0);
    csr_check(CSR_ERRORS);

    phase("unknown tags while nothing is outstanding");
    csr_expect_value(CSR_DROPPED, 0, "after reset");
    flush();
    cycles(200);
    have_read = 0;
    have_write = 0;
    foreach (media.log[i]) begin
      if (media.log[i].op) begin
        write_tag = media.log[i].tag;
        have_write = 1;
      end else begin
        read_tag = media.log[i].tag;
        have_read = 1;
      end
    end
    if (!have_read || !have_write) fail("no media read or write seen to replay");
    media.inject_ack(write_tag);
    cycles(5);
    media.inject_return(read_tag);
    cycles(20);
    injected = 2;
    csr_expect_value(CSR_DROPPED, injected, "replayed acknowledgment and return");

    phase("stale tags of the other reset epoch in traffic");
    for (int i = 0; i < 400; i++) begin
      random_request($urandom % 2);
      if (i % 20 == 10 && media.log.size() > 0) begin
        logic [15:0] recent = media.log[media.log.size() - 1].tag;
        if ($urandom % 2) media.inject_ack(recent ^ 16'h8000);
        else media.inject_return(recent ^ 16'h8000);
        injected++;
      end
      if (host.queue.size() > 8) wait_queue_below(4);
    end
    wait_idle();
    flush();
    cycles(50);
    csr_expect_value(CSR_DROPPED, injected, "stale acknowledgments and returns");

    phase("acknowledgment naming a region with no drain in flight while its barrier epoch waits");
    media.ack_latency = 400;
    media.ack_spread = 0;
    have_write = 0;
    commands_before = media.log.size();
    host.write_line(host.fresh_line_in(4'd3), random_line(), ALL_BYTES);
    tag = host.barrier();
    for (int waited = 0; !have_write; waited++) begin
      @(negedge core_clk);
      if (waited > 200) fail("drain write not sent");
      if (media.log.size() > commands_before && media.log[commands_before].op) begin
        write_tag = media.log[commands_before].tag;
        have_write = 1;
      end
    end
    write_tag[3:0] = 4'd9;
    media.inject_ack(write_tag);
    injected++;
    cycles(40);
    if (!host.tag_busy[tag]) fail("barrier answered after an acknowledgment for a region with no drain in flight");
    wait_idle();
    media.ack_latency = 60;
    media.ack_spread = 30;
    csr_expect_value(CSR_DROPPED, injected, "acknowledgment for a region with no drain in flight");
    csr_write_reg(CSR_DROPPED, '0, 0);
    csr_expect_value(CSR_DROPPED, 0, "after clearing");
    check_media_lines();
  endtask

  // Media command port in one cycle
  typedef struct packed {
    logic        valid;
    logic        op;
    logic [30:0] addr;
    logic [14:0] tag;
  } command_sample_t;

  localparam int REPLAY_REQUESTS = 5;
  localparam int REPLAY_IDLE = 32;
  localparam int REPLAY_LIMIT = 200;
  localparam logic [11:0] REPLAY_TAG = 12'h5a0;

  function automatic string describe_sample(command_sample_t sample);
    return $sformatf("valid %0b op %0b addr %0h tag %0h", sample.valid, sample.op, sample.addr, sample.tag);
  endfunction

  // Wait until the sequencer has delivered everything and the block holds every credit
  task automatic settle_media();
    longint deadline = cycle + 5000;
    while (!media.idle()) begin
      @(negedge core_clk);
      if (cycle > deadline) fail($sformatf("sequencer not idle, %s", media.describe()));
    end
    wait_credits_held();
  endtask

  // Send the requests and sample the command port in every cycle from the edge that accepts the first. With no
  // length given, sampling ends once the port has been idle for REPLAY_IDLE cycles after the expected commands.
  task automatic record_commands(request_t requests[$], int length, ref command_sample_t trace[$]);
    longint accepted_before = accepted;
    longint deadline = cycle + REPLAY_LIMIT;
    int commands = 0;
    int idle = 0;
    trace.delete();
    foreach (requests[i]) begin
      if (!host.send_again(requests[i])) fail($sformatf("host tag %0h of the repeated sequence still in use", requests[i].tag));
    end
    while (accepted == accepted_before) begin
      @(negedge core_clk);
      if (cycle > deadline) fail("first request of the repeated sequence not accepted");
    end
    while (length < 0 ? idle < REPLAY_IDLE : trace.size() < length) begin
      command_sample_t sample;
      sample = '{media_cmd_valid, media_cmd_op, media_cmd_addr, media_cmd_tag[14:0]};
      trace.push_back(sample);
      commands += sample.valid;
      if (commands == REPLAY_REQUESTS && !sample.valid) idle++;
      if (commands > REPLAY_REQUESTS) fail($sformatf("%0d media commands for the %0d requests of the repeated sequence", commands, REPLAY_REQUESTS));
      if (trace.size() > REPLAY_LIMIT) fail($sformatf("%0d of %0d media commands within %0d cycles of the first acceptance", commands, REPLAY_REQUESTS, REPLAY_LIMIT));
      @(negedge core_clk);
    end
  endtask

  // Compare the command port in every cycle, valid or not, for the same requests after the power-up reset and after
  // short core resets in mid-traffic. A core reset clears the whole command path, so only the reset epoch may differ.
  task automatic reset_replay();
    request_t requests[$];
    command_sample_t reference[$];
    command_sample_t trace[$];
    int commands = 0;
    int differs;

    phase("the same five requests after the power-up reset and after core resets in mid-traffic, command port compared in every cycle");
    set_moves(0);
    settle_media();

    // Build three writes with two read misses between them
    for (int i = 0; i < REPLAY_REQUESTS; i++) begin
      request_t request;
      request.op = i % 2 == 0 ? OP_WRITE : OP_READ;
      request.addr = host.fresh_line();
      request.tag = REPLAY_TAG + 12'(i);
      request.data = random_line();
      request.be = ALL_BYTES;
      request.delay = 0;
      requests.push_back(request);
    end

    // Record the port after the power-up reset
    record_commands(requests, -1, reference);
    foreach (reference[k]) commands += reference[k].valid;
    phase($sformatf("after the power-up reset: %0d commands, then idle until %0d cycles after the first acceptance", commands, reference.size()));
    wait_idle();

    // Repeat after short core resets taken while traffic is in flight
    for (int i = 0; i < 16; i++) traffic_lines.push_back(host.fresh_line());
    for (int round = 0; round < 3; round++) begin
      int wait_cycles = $urandom % 4;
      start_traffic();
      cycles(100 + $urandom % 200);
      stop_traffic();
      wait_sent();
      cycles(wait_cycles);
      phase($sformatf("core reset %0d in mid-traffic, a %0d-cycle pulse %0d cycles after the last acceptance", round, 1 + round, wait_cycles));
      pulse_core_reset(1 + round);
      set_moves(0);
      settle_media();
      record_commands(requests, reference.size(), trace);
      differs = -1;
      foreach (reference[k]) if (differs < 0 && trace[k] != reference[k]) differs = k;
      if (differs >= 0) fail($sformatf("media command port %0d cycles after the first acceptance, after core reset %0d: %s, after the power-up reset: %s", differs, round, describe_sample(trace[differs]), describe_sample(reference[differs])));
      else phase($sformatf("the same command port in all %0d cycles", reference.size()));
      wait_idle();
    end
    traffic_lines.delete();
  endtask

  // Hold a register access across a core reset. csr_ack stays high, and a read's data holds while it is high.
  task automatic csr_across_core_reset(bit write, logic [7:0] addr, logic [31:0] wdata, logic [31:0] expected);
    int waited = 0;
    @(negedge csr_clk);
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_req = 1;
    do begin
      @(negedge csr_clk);
      waited++;
      if (waited > CSR_ACK_LIMIT) fail($sformatf("no csr_ack within four csr_clk cycles for address %0h", addr));
    end while (!csr_ack);

    // Check every csr_clk cycle through the reset and the repeated access after it
    assert_core_reset();
    for (int i = 0; i < 24; i++) begin
      if (i == 8) release_core_reset();
      @(negedge csr_clk);
      if (!csr_ack) fail($sformatf("csr_ack fell with csr_req high, %0d csr_clk cycles after the core reset was asserted", i + 1));
      if (!write && csr_rdata != expected) fail($sformatf("csr_rdata %0h while csr_ack is high, %0d csr_clk cycles after the core reset was asserted, expected %0h", csr_rdata, i + 1, expected));
    end
    csr_req = 0;
    waited = 0;
    do begin
      @(negedge csr_clk);
      waited++;
      if (waited > CSR_ACK_LIMIT) fail($sformatf("csr_ack still high four csr_clk cycles after csr_req fell, address %0h", addr));
    end while (csr_ack);
    if (write) model.csr_write(addr, wdata, 0);
  endtask

  // Core reset alone in mid-traffic, then save and restore around a reset
  task automatic test_core_reset();
    logic [29:0] attack_lines[$];
    logic [25:0] saved_start [REGIONS];
    logic [26:0] saved_gap [REGIONS];
    logic [12:0] saved_keys [REGIONS][3];
    longint moves_done;

    reset_replay();

    phase("register read and register write held across a core reset");
    set_moves(0);
    flush();
    csr_across_core_reset(0, CSR_ID, '0, ID_VALUE);
    enable_host();
    csr_across_core_reset(1, CSR_REGION, 32'd9, '0);
    csr_check(CSR_REGION);
    enable_host();

    set_moves(0);
    for (int i = 0; i < 40; i++) traffic_lines.push_back(host.fresh_line());
    media.ack_latency = 30;
    media.ack_spread = 25;
    media.read_latency = 20;
    media.read_spread = 15;

    phase("core resets at random cycles in mid-traffic");
    traffic_write_percent = 50;
    start_traffic();
    for (int i = 0; i < 6; i++) begin
      cycles(150 + $urandom % 300);
      phase($sformatf("core reset %0d", i));
      pulse_core_reset(1 + $urandom % 6);
      set_moves(0);
    end
    stop_traffic();
    wait_idle();
    flush();
    read_all_lines();
    check_media_lines();

    phase("quiesce, save start, gap and keys, reset, restore and read every line");
    quiesce();
    for (int r = 0; r < REGIONS; r++) scramble_region(r[3:0], 0);
    lines_below_gap(4'd5, 8, attack_lines);
    foreach (attack_lines[i]) host.write_line(attack_lines[i], random_line(), ALL_BYTES);
    flush();
    model.mapping_known = 0;
    set_moves(1);
    for (int i = 0; i < 600; i++) begin
      host.write_line(attack_lines[i % 2], random_line(), random_be());
      host.write_line(host.fresh_line_in(4'd5), random_line(), ALL_BYTES);
      wait_queue_below(8);
    end
    quiesce();
    check_moves(0, moves_done);
    phase($sformatf("%0d gap moves before the reset", moves_done));
    for (int r = 0; r < REGIONS; r++) begin
      saved_start[r] = model.start[r];
      saved_gap[r] = model.gap[r];
      for (int k = 0; k < 3; k++) saved_keys[r][k] = model.keys[r][k];
    end
    flush();
    assert_core_reset();
    cycles(4);
    release_core_reset();
    csr_check(CSR_CONTROL);
    csr_expect_value(CSR_STATUS, 32'h0000_0007, "after the core reset");
    for (int r = 0; r < REGIONS; r += 5) begin
      select_region(r[3:0]);
      csr_check(CSR_START);
      csr_check(CSR_GAP);
      csr_check(CSR_KEY0);
    end
    for (int r = 0; r < REGIONS; r++) begin
      select_region(r[3:0]);
      csr_write_reg(CSR_START, {6'd0, saved_start[r]}, 1);
      csr_write_reg(CSR_GAP, {5'd0, saved_gap[r]}, 1);
      csr_write_reg(CSR_KEY0, {19'd0, saved_keys[r][0]}, 1);
      csr_write_reg(CSR_KEY1, {19'd0, saved_keys[r][1]}, 1);
      csr_write_reg(CSR_KEY2, {19'd0, saved_keys[r][2]}, 1);
    end
    csr_expect_value(CSR_STATUS, 32'h0000_0007, "after restore");
    enable_host();
    set_moves(0);
    read_all_lines();
    check_media_lines();

    phase("core reset while moves run");
    set_moves(1);
    model.mapping_known = 0;
    for (int i = 0; i < 400; i++) begin
      host.write_line(attack_lines[0], random_line(), random_be());
      host.write_line(host.fresh_line_in(4'd5), random_line(), ALL_BYTES);
      if (i == 250) begin
        wait_queue_below(3);
        pulse_core_reset(2);
        model.forget_lines();
        model.mapping_known = 0;
      end
      wait_queue_below(8);
    end
    wait_idle();
    flush();
    read_all_lines(4'd5);
  endtask

  // Register-port reset alone in mid-traffic
  task automatic test_csr_reset();
    logic [31:0] data;
    set_moves(0);
    csr_write_reg(CSR_CONTROL, 32'h0020_0402, 0);
    for (int i = 0; i < 32; i++) traffic_lines.push_back(host.fresh_line());
    start_traffic();
    for (int i = 0; i < 6; i++) begin
      phase($sformatf("register-port reset %0d", i));
      @(negedge csr_clk);
      csr_write = i % 2;
      csr_addr = i % 2 ? CSR_REGION : CSR_ID;
      csr_wdata = $urandom;
      csr_req = 1;
      repeat ($urandom % 6) @(negedge csr_clk);
      #($urandom % 9);
      csr_rst_n = 0;
      csr_req = 0;
      repeat (1 + $urandom % 4) @(negedge csr_clk);
      csr_rst_n = 1;
      csr_read(CSR_ID, data);
      if (data != ID_VALUE) fail($sformatf("first access after register-port reset read ID %0h", data));
      select_region(4'(i));
      csr_check(CSR_REGION);
      csr_check(CSR_CONTROL);
    end
    stop_traffic();
    wait_idle();
    flush();
    read_all_lines();
    check_media_lines();

    phase("scan_mode high, both resets without their synchronizers, then traffic and register accesses");
    @(negedge core_clk);
    scan_mode = 1;
    cycles(4);
    pulse_core_reset(3);
    cycles(2);
    csr_check(CSR_CONTROL);
    set_moves(0);
    for (int i = 0; i < 8; i++) random_request();
    wait_idle();
    flush();
    @(negedge csr_clk);
    csr_rst_n = 0;
    repeat (2) @(negedge csr_clk);
    csr_rst_n = 1;
    csr_read(CSR_ID, data);
    if (data != ID_VALUE) fail($sformatf("first access after a register-port reset in scan mode read ID %0h", data));
    csr_check(CSR_CONTROL);
    @(negedge core_clk);
    scan_mode = 0;
    cycles(4);
    read_all_lines();
  endtask

  // Write four-line cycles, regions interleaved
  task automatic write_cycles(logic [25:0] cycle_lines [REGIONS][4], bit active [REGIONS], int repeats);
    for (int i = 0; i < repeats; i++) begin
      for (int k = 0; k < 4; k++) begin
        for (int r = 0; r < REGIONS; r++) begin
          if (!active[r]) continue;
          host.write_line({r[3:0], cycle_lines[r][k]}, random_line(), ALL_BYTES);
          if (host.queue.size() > 16) wait_queue_below(8);
        end
      end
    end
    flush();
  endtask

  // Read and check one detector
  task automatic read_detector(int region, output longint writes, output longint hits);
    logic [31:0] data;
    select_region(region[3:0]);
    csr_read(CSR_DETECT, data);
    writes = data[15:0];
    hits = data[31:16];
    if (writes != drain_writes[region]) fail($sformatf("region %0d DETECT counts %0d writes, %0d drain writes seen on the media", region, writes, drain_writes[region]));
    if (hits > writes) fail($sformatf("region %0d DETECT counts %0d hits in %0d writes", region, hits, writes));
  endtask

  // Each pass writes one new line number in every region, then the same lines again once the first writes have
  // drained. A region sees each line twice in a row, and each drain follows one with the same line number, yet
  // the second write hits only if the first was sampled into the stack.
  task automatic detector_repeats();
    localparam int PASSES = 16;
    longint total = 0;
    longint deadline;
    longint writes;
    longint hits;
    longint most_hits = 0;
    logic [25:0] line;
    set_moves(0);
    phase($sformatf("attack detector: %0d new lines written twice in a row in every region mostly miss", PASSES));
    for (int r = 0; r < REGIONS; r++) total += drain_writes[r];
    for (int p = 0; p < 2 * PASSES; p++) begin
      longint drained;
      if (p % 2 == 0) begin
        do line = 26'($urandom); while (model.lines.exists({4'd0, line}));
      end
      for (int r = 0; r < REGIONS; r++) host.write_line({r[3:0], line}, random_line(), ALL_BYTES);
      total += REGIONS;
      deadline = cycle + 400;
      do begin
        @(negedge core_clk);
        drained = 0;
        for (int r = 0; r < REGIONS; r++) drained += drain_writes[r];
        if (cycle > deadline) fail($sformatf("%0d of %0d drain writes after pass %0d", drained, total, p));
      end while (drained < total);
    end
    flush();
    for (int r = 0; r < REGIONS; r++) begin
      read_detector(r, writes, hits);
      if (hits > PASSES / 4) fail($sformatf("region %0d counts %0d hits in %0d lines written twice in a row, with lines sampled at 1 in 256", r, hits, PASSES));
      if (hits > most_hits) most_hits = hits;
    end
    phase($sformatf("at most %0d hits in one region", most_hits));
  endtask

  // Four-line cycle in every region, from an empty stack until every access hits
  task automatic detector_cycles();
    logic [25:0] cycle_lines [REGIONS][4];
    bit active [REGIONS];
    longint writes [REGIONS];
    longint hits [REGIONS];
    int remaining = REGIONS;
    int round = 0;
    logic [31:0] data;
    set_moves(0);

    // Pick complementary lines, so that every line bit is seen at 0 and at 1
    for (int r = 0; r < REGIONS; r++) begin
      cycle_lines[r][0] = 26'($urandom);
      cycle_lines[r][1] = ~cycle_lines[r][0];
      cycle_lines[r][2] = 26'($urandom);
      cycle_lines[r][3] = ~cycle_lines[r][2];
      active[r] = 1;
    end

    phase("attack detector, moves off: the first 16 passes of a four-line cycle in every region mostly miss");
    write_cycles(cycle_lines, active, 16);
    for (int r = 0; r < REGIONS; r++) begin
      read_detector(r, writes[r], hits[r]);
      if (writes[r] < 32 || hits[r] > writes[r] / 2) fail($sformatf("region %0d counts %0d hits in its first %0d writes, with lines sampled at 1 in 256", r, hits[r], writes[r]));
    end

    phase("attack detector: four-line cycles until every access hits, in every region");
    while (remaining > 0) begin
      round++;
      if (round > 40) fail($sformatf("%0d regions still miss in a four-line cycle after %0d rounds", remaining, round - 1));
      write_cycles(cycle_lines, active, 48);
      for (int r = 0; r < REGIONS; r++) begin
        longint new_writes;
        longint new_hits;
        if (!active[r]) continue;
        read_detector(r, new_writes, new_hits);
        if (new_hits - hits[r] == new_writes - writes[r]) begin
          active[r] = 0;
          remaining--;
        end
        writes[r] = new_writes;
        hits[r] = new_hits;
      end
    end
    phase($sformatf("every region hit on every access after %0d rounds", round));

    // Check intervals before any saturation
    for (int r = 0; r < REGIONS; r++) begin
      select_region(r[3:0]);
      csr_expect_value(CSR_INTERVAL, 32'h0000_0080, "before any saturation, moves off");
    end
    set_moves(1);
  endtask

  // Saturate one region's write counter, then check halving and interval
  task automatic detector_saturation(logic [3:0] region);
    logic [29:0] hot = host.fresh_line_in(region);
    logic [31:0] data;
    logic [31:0] interval;
    longint writes;
    longint hits;
    longint saturated_hits;
    logic [29:0] cold_lines[$];
    int expected;
    int sent = 0;
    set_moves(0);
    phase($sformatf("attack detector: region %0d write counter brought to saturation, one hot line in eight writes", region));

    // Approach saturation, one hot line in eight writes
    while (drain_writes[region] + host.queue.size() < 32'hFFFE - 64) begin
      if (sent % 8 == 0) host.write_line(hot, random_line(), ALL_BYTES);
      else host.write_line(host.fresh_line_in(region), random_line(), ALL_BYTES);
      sent++;
      if (host.queue.size() > 16) wait_queue_below(8);
      if (sent % 4096 == 0) begin
        flush();
        phase($sformatf("%0d drain writes in region %0d", drain_writes[region], region));
      end
    end
    flush();

    // Stop one write short with lines that cannot hit
    read_detector(region, writes, hits);
    for (longint i = writes; i < 32'hFFFE; i++) host.write_line(host.fresh_line_in(region), random_line(), ALL_BYTES);
    flush();
    read_detector(region, writes, saturated_hits);
    if (writes != 32'hFFFE || saturated_hits != hits) fail($sformatf("region %0d DETECT reads %0d writes and %0d hits, expected 65534 and %0d", region, writes, saturated_hits, hits));
    phase($sformatf("region %0d counts %0d hits in 65534 writes", region, hits));

    // Two more writes halve both counters, whether the halving comes at 65,535 or 65,536 writes
    host.write_line(host.fresh_line_in(region), random_line(), ALL_BYTES);
    host.write_line(host.fresh_line_in(region), random_line(), ALL_BYTES);
    flush();
    cycles(100);
    select_region(region);
    csr_read(CSR_DETECT, data);
    if (data[15:0] != 16'h8000 || data[31:16] != 16'(hits >> 1)) fail($sformatf("region %0d DETECT reads %0h after saturation, expected %0h hits and 8000 writes", region, data, hits >> 1));

    // Expect writes over hits, within one for rounding
    expected = hits == 0 ? 128 : 32'hFFFF / hits;
    if (expected > 128) expected = 128;
    if (expected < 1) expected = 1;
    csr_read(CSR_INTERVAL, interval);
    phase($sformatf("region %0d INTERVAL reads %0d, writes over hits give %0d", region, interval[7:0], expected));
    if (interval[7:0] + 1 < expected || interval[7:0] > expected + 1 || interval[7:0] == 0 || interval[7:0] > 128) fail($sformatf("region %0d interval %0d after saturation with %0d hits, expected %0d", region, interval[7:0], hits, expected));

    // Check that no other region took the new estimate
    for (int r = 0; r < REGIONS; r++) begin
      if (r == region) continue;
      select_region(r[3:0]);
      csr_expect_value(CSR_INTERVAL, 32'h0000_0080, $sformatf("after the saturation of region %0d", region));
    end

    // Write as many new lines as the region now counts hits. Writes over hits then grows by more than one, but the
    // estimate is made once per saturation, so the interval stays.
    phase($sformatf("region %0d interval kept through %0d more writes to new lines", region, (hits >> 1) + 16));
    for (longint i = 0; i < (hits >> 1) + 16; i++) begin
      host.write_line(host.fresh_line_in(region), random_line(), ALL_BYTES);
      if (host.queue.size() > 16) wait_queue_below(8);
    end
    flush();
    select_region(region);
    csr_expect_value(CSR_INTERVAL, interval, $sformatf("region %0d after more writes without a saturation", region));

    // Drop the single-write lines from the model
    foreach (model.lines[addr]) if (addr[29:26] == region && addr != hot) cold_lines.push_back(addr);
    foreach (cold_lines[i]) model.lines.delete(cold_lines[i]);
  endtask

  // Register map, refused writes and the address mapping
  task automatic test_registers();
    logic [31:0] data;
    logic [29:0] lines[$];
    phase("reset values");
    csr_check(CSR_ID);
    csr_check(CSR_CONTROL);
    csr_expect_value(CSR_STATUS, 32'h0000_0003, "after reset");
    csr_expect_value(CSR_DROPPED, 0, "after reset");
    csr_expect_value(CSR_ERRORS, 0, "after reset");
    csr_expect_value(CSR_MOVES, 0, "after reset");
    csr_check(CSR_REGION);
    for (int r = 0; r < REGIONS; r++) begin
      select_region(r[3:0]);
      csr_check(CSR_START);
      csr_check(CSR_GAP);
      csr_check(CSR_KEY0 + 8'(4 * (r % 3)));
      csr_expect_value(CSR_DETECT, 0, "after reset");
      csr_expect_value(CSR_INTERVAL, 32'h0000_0080, "after reset");
    end

    detector_repeats();
    detector_cycles();
    detector_saturation(4'd6);
    set_moves(1);

    phase("unmapped addresses and read-only registers");
    for (int i = 0; i < 8; i++) begin
      logic [7:0] unmapped = 8'h38 + 8'(4 * ($urandom % 50));
      logic [7:0] misaligned = 8'(4 * ($urandom % 14) + 1 + $urandom % 3);
      csr_write_reg(unmapped, $urandom, 0);
      csr_expect_value(unmapped, 0, "unmapped");
      csr_write_reg(misaligned, $urandom, 0);
      csr_expect_value(misaligned, 0, "misaligned");
    end
    csr_check(CSR_CONTROL);
    csr_check(CSR_REGION);
    csr_write_reg(CSR_ID, $urandom, 0);
    csr_check(CSR_ID);
    csr_read(CSR_MOVES, data);
    csr_write_reg(CSR_MOVES, $urandom, 0);
    csr_expect_value(CSR_MOVES, data, "read-only");
    csr_read(CSR_DETECT, data);
    csr_write_reg(CSR_DETECT, $urandom, 0);
    csr_expect_value(CSR_DETECT, data, "read-only");
    csr_read(CSR_INTERVAL, data);
    csr_write_reg(CSR_INTERVAL, $urandom, 0);
    csr_expect_value(CSR_INTERVAL, data, "read-only");
    for (int i = 0; i < 4; i++) begin
      csr_write_reg(CSR_CONTROL, $urandom, 0);
      csr_check(CSR_CONTROL);
    end
    csr_write_reg(CSR_CONTROL, CONTROL_RUN, 0);

    phase("quiesced-only writes refused while moves are enabled");
    select_region(4'd2);
    csr_write_reg(CSR_START, 32'h0000_1234, 0);
    csr_check(CSR_START);
    csr_check(CSR_STATUS);
    csr_write_reg(CSR_STATUS, 32'h0000_0008, 0);
    csr_check(CSR_STATUS);

    phase("quiesced-only writes refused during traffic");
    set_moves(0);
    for (int i = 0; i < 16; i++) traffic_lines.push_back(host.fresh_line());
    hold_pending();
    for (int i = 0; i < 8; i++) host.write_line(traffic_lines[i], random_line(), random_be());
    wait_sent();
    csr_write_reg(CSR_KEY1, 32'h0000_0ABC, 0);
    csr_write_reg(CSR_GAP, 32'h0000_0100, 0);
    csr_check(CSR_KEY1);
    csr_check(CSR_GAP);
    csr_check(CSR_STATUS);
    release_pending();
    flush();
    csr_write_reg(CSR_STATUS, 32'h0000_0008, 0);

    phase("keys, start and gap written while quiesced, and the mapping they give");
    quiesce();
    for (int r = 0; r < REGIONS; r++) begin
      select_region(r[3:0]);
      csr_write_reg(CSR_KEY0, 32'h0000_1FFF, 1);
      csr_write_reg(CSR_KEY1, 32'h0000_1FFF, 1);
      csr_write_reg(CSR_KEY2, 32'h0000_1FFF, 1);
      csr_write_reg(CSR_START, 32'h03FF_FFFF, 1);
      csr_check(CSR_KEY0);
      csr_check(CSR_KEY1);
      csr_check(CSR_KEY2);
      csr_check(CSR_START);
    end
    for (int r = 0; r < REGIONS; r++) begin
      scramble_region(r[3:0], 1);
      csr_check(CSR_KEY0);
      csr_check(CSR_KEY1);
      csr_check(CSR_KEY2);
      csr_check(CSR_START);
      csr_check(CSR_GAP);
    end
    csr_check(CSR_STATUS);
    select_region(4'd9);
    csr_write_reg(CSR_GAP, 32'hFFFF_FFFF, 1);
    csr_check(CSR_GAP);
    csr_write_reg(CSR_GAP, 32'h0400_0001, 1);
    csr_check(CSR_GAP);
    for (int r = 0; r < REGIONS; r++) begin
      logic [26:0] gap = model.gap[r];
      for (int i = 0; i < 3; i++) lines.push_back(host.fresh_line_in(r[3:0]));
      if (gap > 0) lines.push_back(model.logical(r[3:0], gap - 1));
      if (gap < REGION_LINES) lines.push_back(model.logical(r[3:0], gap + 1));
      if (gap < REGION_LINES) lines.push_back(model.logical(r[3:0], REGION_LINES));
      if (gap > 0) lines.push_back(model.logical(r[3:0], 0));
    end
    foreach (lines[i]) if (!model.lines.exists(lines[i])) host.write_line(lines[i], random_line(), ALL_BYTES);
    flush();
    check_media_lines();
    read_all_lines();
    phase("partial writes over media data");
    foreach (lines[i]) host.write_line(lines[i], random_line(), random_be());
    flush();
    check_media_lines();
    read_all_lines();
  endtask

  // Random collisions on a few lines
  task automatic test_random();
    bit with_moves = seed % 2 == 0;
    longint moves_done;
    int total = 5000;
    phase($sformatf("random collisions on a few lines, %s", with_moves ? "moves on lines next to the gap" : "moves off"));
    if (with_moves) begin
      quiesce();
      scramble_region(4'd1, 0);
      scramble_region(4'd14, 0);
      lines_below_gap(4'd1, 4, traffic_lines);
      lines_below_gap(4'd14, 3, traffic_lines);
      set_moves(1);
      model.mapping_known = 0;
    end else begin
      set_moves(0);
      for (int i = 0; i < 6; i++) traffic_lines.push_back(host.fresh_line_in(4'(i % 2)));
    end
    traffic_write_percent = 45;
    traffic_barrier_percent = 5;
    traffic_reserved_percent = 2;
    for (int i = 0; i < total; i++) begin
      if (i % 500 == 0) begin
        media.in_order = $urandom % 2;
        media.read_latency = 2 + $urandom % 60;
        media.read_spread = media.read_latency / 2;
        media.ack_latency = 2 + $urandom % 80;
        media.ack_spread = media.ack_latency / 2;
        host.idle_percent = $urandom % 40;
        stall_per_mille = $urandom % 20;
        rsp_ready_percent = 60 + $urandom % 41;
        phase($sformatf("%0d requests, media %s, read %0d, acknowledgment %0d", i, media.in_order ? "in order" : "out of order", media.read_latency, media.ack_latency));
      end
      if (with_moves && i % 4 == 0) host.write_line(host.fresh_line_in(i % 8 == 0 ? 4'd1 : 4'd14), random_line(), ALL_BYTES, $urandom % 2);
      random_request($urandom % 3 == 0 ? $urandom % 4 : 0);
      if (host.queue.size() > 8) wait_queue_below(4);
    end
    wait_idle();
    host.idle_percent = 0;
    stall_per_mille = 0;
    rsp_ready_percent = 100;
    if (with_moves) begin
      quiesce();
      check_moves(0, moves_done);
      phase($sformatf("%0d gap moves", moves_done));
      if (moves_done == 0) fail("no gap move happened");
    end
    flush();
    check_media_lines();
    read_all_lines();
  endtask

  // Return both domains and the sequencer to their power-on state between the tests of one run
  task automatic fresh_start();
    longint deadline;
    wait_idle();
    flush();
    deadline = cycle + 20000;
    while (!media.idle()) begin
      @(negedge core_clk);
      if (cycle > deadline) fail($sformatf("sequencer not idle before the next test, %s", media.describe()));
    end
    core_rst_n = 0;
    csr_rst_n = 0;
    host_hold = 1;
    port_closed = 1;
    model = new();
    host.model = model;
    acknowledged.delete();
    acknowledged_at.delete();
    media.clear_media();
    media.default_settings();
    for (int r = 0; r < REGIONS; r++) drain_writes[r] = 0;
    traffic_lines.delete();
    traffic_write_percent = 40;
    traffic_barrier_percent = 4;
    traffic_reserved_percent = 0;
    write_share = 1;
    share_total = 2;
    rsp_ready_percent = 100;
    stall_per_mille = 0;
    host.idle_percent = 0;
    accept_history.delete();
    cycles(10);
    @(negedge csr_clk);
    csr_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    cycles(34);
    enable_host();
  endtask

  // Wait until the block holds every credit that the sequencer granted
  task automatic wait_credits_held(int limit = 400);
    longint deadline = cycle + limit;
    while (media.block_credits != media.credits || media.block_data_credits != media.credits || media.credits_owed != 0 || media.data_credits_owed != 0) begin
      @(negedge core_clk);
      if (cycle > deadline) fail($sformatf("block does not hold every credit, %s", media.describe()));
    end
  endtask

  task automatic wait_handshake(longint handshakes_before, int limit = 1000);
    longint deadline = cycle + limit;
    while (media.handshakes == handshakes_before) begin
      @(negedge core_clk);
      if (cycle > deadline) fail($sformatf("credit handshake not complete after %0d cycles, media_sync_req %0b, %s", limit, media_sync_req, media.describe()));
    end
  endtask

  // Check that a waiting read miss leaves soon after the first credit of a handshake
  task automatic check_first_command(longint commands_before);
    longint deadline = cycle + 400;
    longint delay;
    while (media.log.size() <= commands_before) begin
      @(negedge core_clk);
      if (cycle > deadline) fail($sformatf("no media command after the handshake, %s", media.describe()));
    end
    delay = media.log[commands_before].issue_cycle - media.first_grant_cycle;
    phase($sformatf("first command %0d cycles after the first credit", delay));
    if (media.first_grant_cycle < 0 || delay < 0 || delay > 8) fail($sformatf("first command %0d cycles after the first credit of the handshake, limit 8", delay));
  endtask

  // Credit handshake after core resets and after a reset of the sequencer alone
  task automatic test_credit_sync();
    logic [29:0] lines[$];
    logic [11:0] tag;
    longint handshakes_before;
    longint commands_before;
    longint accepts_before;
    set_moves(0);
    for (int i = 0; i < 12; i++) lines.push_back(host.fresh_line());

    for (int round = 0; round < 4; round++) begin
      phase($sformatf("block idle with all its credits, core reset %0d while the sequencer runs", round));
      flush();
      wait_credits_held();
      handshakes_before = media.handshakes;
      commands_before = media.log.size();
      accepts_before = first_cycle_accepts;
      media.release_delay = round % 2 == 1 ? 200 : $urandom % 4;

      // Hold a read miss at the port through the reset
      assert_core_reset();
      cycles(1 + $urandom % 6);
      tag = host.read_line(host.fresh_line(), ALL_BYTES);
      release_core_reset();
      enable_host();
      set_moves(0);
      if (first_cycle_accepts == accepts_before) fail("no request waited at the host port when it opened");
      wait_handshake(handshakes_before);
      if (round % 2 == 1) check_first_command(commands_before);
      media.release_delay = 0;

      phase("writes, a read miss and a barrier after the handshake");
      foreach (lines[i]) host.write_line(lines[i], random_line(), random_be());
      void'(host.read_line(host.fresh_line(), ALL_BYTES));
      void'(host.barrier());
      void'(host.read_line(lines[round], ALL_BYTES));
      wait_idle(3000);
    end

    phase("sequencer reset alone while the block holds all its credits");
    flush();
    wait_credits_held();
    handshakes_before = media.handshakes;
    commands_before = media.log.size();
    media.release_delay = 150;
    media.reset_sequencer();
    cycles(20);
    tag = host.read_line(host.fresh_line(), ALL_BYTES);
    wait_handshake(handshakes_before);
    check_first_command(commands_before);
    media.release_delay = 0;
    model.resynchronized = 1;
    csr_check(CSR_STATUS);
    wait_idle(2000);

    phase("execution stopped: the block sends only the 16 commands granted since the handshake");
    media.hold_execution = 1;
    for (int i = 0; i < 40; i++) host.write_line(host.fresh_line(), random_line(), ALL_BYTES);
    cycles(300);
    phase($sformatf("%0d commands held by the sequencer", media.queue.size()));
    if (media.queue.size() != media.credits) fail($sformatf("%0d commands sent against %0d credits after the resynchronization", media.queue.size(), media.credits));
    media.hold_execution = 0;
    wait_idle(2000);
    flush(3000);
    csr_write_reg(CSR_STATUS, 32'h0000_0010, 0);
    csr_check(CSR_STATUS);

    phase("sequencer reset alone with writes taken and not yet acknowledged: their barrier waits until a core reset");
    media.hold_acks = 1;
    foreach (lines[i]) host.write_line(lines[i], random_line(), ALL_BYTES);
    cycles(100);
    media.hold_execution = 1;
    foreach (lines[i]) if (i % 2 == 0) host.write_line(lines[i], random_line(), ALL_BYTES);
    tag = host.barrier();
    cycles(200);
    handshakes_before = media.handshakes;
    media.reset_sequencer();
    cycles(2);
    media.hold_acks = 0;
    media.hold_execution = 0;
    wait_handshake(handshakes_before);
    model.resynchronized = 1;
    csr_check(CSR_STATUS);
    void'(host.read_line(host.fresh_line(), ALL_BYTES));
    host.write_line(host.fresh_line(), random_line(), ALL_BYTES);
    wait_sent();
    cycles(1500);
    if (!host.tag_busy[tag]) fail("barrier answered although the sequencer lost the writes before it");
    phase($sformatf("barrier still waiting, %0d commands lost in the sequencer reset", media.lost_commands));

    phase("core reset after the resynchronization, then traffic");
    handshakes_before = media.handshakes;
    pulse_core_reset(3);
    set_moves(0);
    wait_handshake(handshakes_before);
    csr_check(CSR_STATUS);
    foreach (lines[i]) begin
      void'(host.read_line(lines[i], ALL_BYTES));
      host.write_line(lines[i], random_line(), random_be());
    end
    void'(host.barrier());
    wait_idle(3000);
    flush();
    read_all_lines();
    phase($sformatf("%0d handshakes, %0d sequencer resets", media.handshakes, media.sequencer_resets));
  endtask

  // Save the mapping, reset the core, restore it while the host port is held
  task automatic test_map_restore();
    logic [3:0] regions[3] = '{4'd2, 4'd5, 4'd13};
    logic [29:0] hot_lines[$];
    logic [25:0] saved_start [REGIONS];
    logic [26:0] saved_gap [REGIONS];
    logic [12:0] saved_keys [REGIONS][3];
    logic [29:0] first_line;
    logic [31:0] status;
    longint moves_done;
    longint hold_before;
    longint restore_start;
    longint accepts_before;
    longint accepted_before;

    phase("moves in three regions with random keys and start");
    quiesce();
    foreach (regions[i]) begin
      scramble_region(regions[i], 0);
      lines_below_gap(regions[i], 6, hot_lines);
    end
    foreach (hot_lines[i]) host.write_line(hot_lines[i], random_line(), ALL_BYTES);
    flush();
    model.mapping_known = 0;
    set_moves(1);
    for (int i = 0; i < 900; i++) begin
      host.write_line(hot_lines[i % hot_lines.size()], random_line(), random_be());
      host.write_line(host.fresh_line_in(regions[i % 3]), random_line(), ALL_BYTES);
      wait_queue_below(8);
    end
    quiesce();
    check_moves(0, moves_done);
    phase($sformatf("%0d gap moves before the reset", moves_done));
    if (moves_done < 6) fail($sformatf("only %0d gap moves before the reset", moves_done));
    check_media_lines();
    for (int r = 0; r < REGIONS; r++) begin
      saved_start[r] = model.start[r];
      saved_gap[r] = model.gap[r];
      for (int k = 0; k < 3; k++) saved_keys[r][k] = model.keys[r][k];
    end

    phase("core reset, then start, gap and keys restored while mapping valid is low and a write waits");
    first_line = host.fresh_line();
    hold_before = hold_cycles;
    accepts_before = first_cycle_accepts;
    accepted_before = accepted;
    assert_core_reset();
    cycles(3);
    host.write_line(first_line, random_line(), ALL_BYTES);
    release_core_reset();
    restore_start = cycle;
    for (int r = 0; r < REGIONS; r++) begin
      select_region(r[3:0]);
      csr_write_reg(CSR_START, {6'd0, saved_start[r]}, 1);
      if (r == 0) begin
        csr_read(CSR_STATUS, status);
        if (status[3]) fail($sformatf("first restore write after the core reset refused, STATUS %0h", status));
      end
      csr_write_reg(CSR_GAP, {5'd0, saved_gap[r]}, 1);
      csr_write_reg(CSR_KEY0, {19'd0, saved_keys[r][0]}, 1);
      csr_write_reg(CSR_KEY1, {19'd0, saved_keys[r][1]}, 1);
      csr_write_reg(CSR_KEY2, {19'd0, saved_keys[r][2]}, 1);
    end
    csr_check(CSR_STATUS);
    for (int r = 0; r < REGIONS; r++) begin
      select_region(r[3:0]);
      csr_check(CSR_START);
      csr_check(CSR_GAP);
      csr_check(CSR_KEY1);
    end
    phase($sformatf("restore took %0d cycles, host_req_ready held low in %0d of them", cycle - restore_start, hold_cycles - hold_before));
    if (hold_cycles - hold_before < 1100) fail($sformatf("host port held for only %0d cycles of restore writes", hold_cycles - hold_before));
    if (accepted != accepted_before) fail($sformatf("%0d requests accepted while mapping valid was low", accepted - accepted_before));

    phase("mapping valid set: the waiting write goes first, then every line is read back");
    enable_host();
    if (first_cycle_accepts == accepts_before) fail("the write waiting at the host port was not taken in the first cycle");
    model.mapping_known = 1;
    read_all_lines();
    flush();
    check_media_lines();
  endtask

  // Few credits returned slowly, slow reads and stalled responses, with moves due in several regions
  task automatic test_move_backpressure();
    logic [3:0] regions[4] = '{4'd1, 4'd6, 4'd11, 4'd14};
    longint offered_before = move_returns_offered;
    longint moves_done;
    longint handshakes_before;
    phase("eight credits of each kind, one returned every two cycles and a read's only with its data, in-order media reads 150+-50, host responses stalled");
    flush();
    media.credits = 8;
    media.credit_interval = 2;
    media.credit_on_return = 1;
    handshakes_before = media.handshakes;
    pulse_core_reset(2);
    wait_handshake(handshakes_before);
    model.mapping_known = 0;
    media.read_latency = 150;
    media.read_spread = 50;
    media.in_order = 1;
    rsp_ready_percent = 25;
    stall_per_mille = 30;
    for (int i = 0; i < 1040; i++) begin
      host.write_line(host.fresh_line_in(regions[i % 4]), random_line(), ALL_BYTES);
      if (i % 2 == 0) void'(host.read_line(host.fresh_line(), ALL_BYTES));
      if (i % 260 == 259) phase($sformatf("%0d writes, %0d move returns offered", i + 1, move_returns_offered - offered_before));
      wait_queue_below(8);
    end
    wait_idle(30000);
    rsp_ready_percent = 100;
    stall_per_mille = 0;
    phase($sformatf("%0d move returns offered, media returns waited %0d cycles in all", move_returns_offered - offered_before, media.return_stall_cycles));
    if (move_returns_offered == offered_before) fail("no move return was offered");
    if (media.return_stall_cycles == 0) fail("media_rd_ready never fell");
    quiesce();
    check_moves(0, moves_done);
    phase($sformatf("%0d gap moves", moves_done));
    if (moves_done < 8) fail($sformatf("only %0d gap moves", moves_done));
    check_media_lines();
  endtask

  // Bring each region's drain writes to one below its next move
  task automatic approach_moves(logic [3:0] regions[4], ref longint triggers[4]);
    longint deadline;
    bit short;
    foreach (regions[i]) begin
      triggers[i] = (drain_writes[regions[i]] / 128 + 1) * 128;
      if (triggers[i] - drain_writes[regions[i]] < 2) triggers[i] += 128;
    end
    foreach (regions[i]) begin
      for (longint f = drain_writes[regions[i]]; f < triggers[i] - 1; f++) host.write_line(host.fresh_line_in(regions[i]), random_line(), ALL_BYTES);
    end
    deadline = cycle + 3000;
    do begin
      @(negedge core_clk);
      short = 0;
      foreach (regions[i]) if (drain_writes[regions[i]] < triggers[i] - 1) short = 1;
      if (cycle > deadline) fail("drain writes did not reach one below the move");
    end while (short);
    cycles(20);
    foreach (regions[i]) if (drain_writes[regions[i]] != triggers[i] - 1) fail($sformatf("region %0d shows %0d drain writes, expected %0d", regions[i], drain_writes[regions[i]], triggers[i] - 1));
  endtask

  // Wait until the drain writes of the filler regions reach a total
  task automatic wait_filler_drains(logic [3:0] fillers[2], longint total, int limit, string what);
    longint deadline = cycle + limit;
    while (drain_writes[fillers[0]] + drain_writes[fillers[1]] < total) begin
      @(negedge core_clk);
      if (cycle > deadline) fail($sformatf("%0d drain writes short after %0d cycles: %s", total - drain_writes[fillers[0]] - drain_writes[fillers[1]], limit, what));
    end
  endtask

  // Four moves in flight: every move buffer taken with a read waiting, lines written after their moves' source reads,
  // and moving lines held at entries 9 to 14 while younger lines drain below them
  task automatic test_move_holds();
    logic [3:0] regions[4] = '{4'd2, 4'd5, 4'd8, 4'd13};
    logic [3:0] fillers[2] = '{4'd0, 4'd15};
    logic [29:0] lines_b[4];
    longint triggers[4];
    longint reads_before[4];
    longint moves_before;
    longint first_read;
    longint filler_total;
    longint deadline;
    logic [31:0] data;
    bit [3:0] written;

    csr_read(CSR_MOVES, data);
    moves_before = data;
    start_tracking();

    phase("four moves due at once with 600-cycle media reads, so that a read waits for a move buffer");
    approach_moves(regions, triggers);
    media.read_latency = 600;
    media.read_spread = 0;
    foreach (regions[i]) begin
      lines_b[i] = model.logical(regions[i], model.gap[regions[i]] - 27'd1);
      reads_before[i] = move_reads[regions[i]];
      host.write_line(host.fresh_line_in(regions[i]), random_line(), ALL_BYTES);
    end

    // Write each moving line as soon as its source read is on the port
    written = '0;
    deadline = cycle + 4000;
    while (written != 4'hF) begin
      @(negedge core_clk);
      foreach (regions[i]) begin
        if (!written[i] && move_reads[regions[i]] > reads_before[i]) begin
          host.write_line(lines_b[i], random_line(), random_be());
          written[i] = 1;
        end
      end
      if (cycle > deadline) fail($sformatf("source reads seen for regions %b of four moves", written));
    end
    first_read = move_read_cycle[regions[0]];
    foreach (regions[i]) if (move_read_cycle[regions[i]] < first_read) first_read = move_read_cycle[regions[i]];
    phase($sformatf("source reads at cycles +%0d, +%0d, +%0d and +%0d, most move buffers taken %0d", move_read_cycle[regions[0]] - first_read, move_read_cycle[regions[1]] - first_read, move_read_cycle[regions[2]] - first_read, move_read_cycle[regions[3]] - first_read, buffers_most));
    if (buffers_most != MOVE_BUFFERS) fail($sformatf("at most %0d of the %0d move buffers taken at once", buffers_most, MOVE_BUFFERS));
    deadline = cycle + 6000;
    while (tracked_moves < 4) begin
      @(negedge core_clk);
      if (cycle > deadline) fail($sformatf("%0d of four moves completed", tracked_moves));
    end
    flush();
    foreach (lines_b[i]) void'(host.read_line(lines_b[i], ALL_BYTES));
    wait_idle();
    phase("the four moving lines read back after their moves");

    phase("four moves held in flight by withheld acknowledgments, their lines written behind ten Pending entries");
    media.read_latency = 40;
    media.read_spread = 20;
    approach_moves(regions, triggers);
    media.hold_acks = 1;
    foreach (regions[i]) host.write_line(host.fresh_line_in(regions[i]), random_line(), ALL_BYTES);
    wait_sent();
    cycles(30);

    // Ten older entries first. Free entries are taken lowest first, so the moving lines land at entries 9 to 14.
    hold_pending();
    filler_total = drain_writes[fillers[0]] + drain_writes[fillers[1]];
    for (int f = 0; f < 10; f++) host.write_line(host.fresh_line_in(fillers[f % 2]), random_line(), ALL_BYTES);
    foreach (regions[i]) begin
      lines_b[i] = model.logical(regions[i], model.gap[regions[i]] - 27'd1);
      host.write_line(lines_b[i], random_line(), random_be());
    end
    wait_sent();
    cycles(20);
    release_pending();
    filler_total += 10;
    wait_filler_drains(fillers, filler_total, 600, "ten older lines with the four moving lines held behind them");

    // Sixteen younger entries, which refill entries 0 to 9 below the held ones
    phase("sixteen younger lines must drain past the four held lines while the moves wait");
    hold_pending();
    for (int f = 0; f < 16; f++) host.write_line(host.fresh_line_in(fillers[f % 2]), random_line(), ALL_BYTES);
    wait_sent();
    cycles(20);
    release_pending();
    filler_total += 16;
    wait_filler_drains(fillers, filler_total, 600, "sixteen younger lines with the four moving lines held");
    media.hold_acks = 0;
    deadline = cycle + 6000;
    while (tracked_moves < 8) begin
      @(negedge core_clk);
      if (cycle > deadline) fail($sformatf("%0d of eight moves completed", tracked_moves));
    end
    flush();
    foreach (lines_b[i]) void'(host.read_line(lines_b[i], ALL_BYTES));
    wait_idle();

    quiesce();
    check_tracked_moves(regions[0], moves_before);
    check_media_lines();
  endtask

  // A region owing two moves with entries held, then move enable cleared
  task automatic test_quiesce_owed();
    logic [3:0] region = 4'd6;
    logic [31:0] data;
    logic [31:0] status;
    logic [11:0] tag;
    longint moves_before;
    longint moves_done;
    longint deadline;
    int owed;
    int polls;
    model.mapping_known = 0;

    phase("region 6 takes 266 writes with acknowledgments held, so it owes two moves and holds the last drains");
    media.hold_acks = 1;
    for (int i = 0; i < 266; i++) begin
      host.write_line(host.fresh_line_in(region), random_line(), ALL_BYTES);
      if (host.queue.size() > 16) wait_queue_below(8);
    end
    wait_sent();
    cycles(300);
    select_region(region);
    csr_read(CSR_INTERVAL, data);
    csr_read(CSR_STATUS, status);
    phase($sformatf("INTERVAL %0h, occupancy %0d, %0d drain writes", data, status[14:8], drain_writes[region]));
    if (data[9:8] != 2) fail($sformatf("region owes %0d moves after %0d drain writes with acknowledgments held, expected 2", data[9:8], drain_writes[region]));
    if (drain_writes[region] < 256 || status[14:8] < 8 || drain_writes[region] + status[14:8] != 266) fail($sformatf("%0d drain writes and %0d entries held, expected about 256 and 10", drain_writes[region], status[14:8]));

    phase("move enable cleared with acknowledgments still held: the held entries drain");
    set_moves(0);
    deadline = cycle + 1000;
    do begin
      csr_read(CSR_STATUS, status);
      if (cycle > deadline) fail($sformatf("queue not empty 1000 cycles after move enable fell, STATUS %0h", status));
    end while (status[14:8] != 0);
    if (drain_writes[region] != 266) fail($sformatf("%0d drain writes after the queue emptied, expected 266", drain_writes[region]));

    phase("acknowledgments released: a barrier completes and the block quiesces");
    media.hold_acks = 0;
    tag = host.barrier();
    wait_response(tag, 3000);
    polls = 0;
    do begin
      csr_read(CSR_STATUS, status);
      polls++;
      if (polls > 100) fail($sformatf("not quiesced with move enable low, STATUS %0h", status));
    end while (!status[2]);
    csr_read(CSR_MOVES, data);
    moves_before = data;
    select_region(region);
    csr_read(CSR_INTERVAL, data);
    owed = data[9:8];
    phase($sformatf("quiesced with %0d moves done and %0d still owed", moves_before, owed));
    if (moves_before + owed != 2) fail($sformatf("%0d moves done and %0d owed, expected two in all", moves_before, owed));
    cycles(500);
    csr_expect_value(CSR_MOVES, moves_before, "while move enable is low");

    phase("move enable set again: the owed moves run");
    set_moves(1);
    polls = 0;
    do begin
      csr_read(CSR_MOVES, data);
      polls++;
      if (polls > 60) fail($sformatf("MOVES reads %0d, expected %0d once move enable returned", data, moves_before + owed));
    end while (data != moves_before + owed);
    select_region(region);
    csr_read(CSR_INTERVAL, data);
    if (data[9:8] != 0) fail($sformatf("region still owes %0d moves", data[9:8]));
    quiesce();
    check_moves(0, moves_done);
    if (moves_done != 2) fail($sformatf("%0d moves, expected 2", moves_done));
    check_media_lines();
    read_all_lines(region);
  endtask

  // Core resets asserted between clock edges while write commands are on the port
  task automatic test_reset_assert();
    int resets = 0;
    longint changes_before = valid_changes;
    set_moves(0);
    for (int i = 0; i < 32; i++) traffic_lines.push_back(host.fresh_line());
    media.ack_latency = 20;
    media.ack_spread = 15;
    media.read_latency = 20;
    media.read_spread = 10;
    traffic_write_percent = 85;
    traffic_barrier_percent = 2;

    phase("core resets asserted at random points between core_clk edges during write traffic");
    start_traffic();
    for (int i = 0; i < 24; i++) begin
      longint deadline = cycle + 3000;
      cycles(20 + $urandom % 60);
      while (!(media_cmd_valid && media_cmd_op)) begin
        @(negedge core_clk);
        if (cycle > deadline) fail("no write command on the media port");
      end
      assert_core_reset(1 + $urandom % 48);
      resets++;
      cycles(1 + $urandom % 5);
      release_core_reset();
      enable_host();
      set_moves(0);
    end
    stop_traffic();
    wait_idle();
    flush();
    read_all_lines();
    check_media_lines();
    phase($sformatf("%0d resets asserted while a write command was on the port, %0d changes of the valids checked", resets, valid_changes - changes_before));
  endtask

  // Sustained workload in one region with long media latencies, then every line of the region read back
  task automatic test_one_region();
    localparam int PLACED_LINES = 8;
    logic [3:0] region = 4'd9;
    logic [29:0] placed[$];
    real rate;
    real slot_use;
    longint moves_before;
    longint moves_placed;
    longint deadline;
    media.ack_latency = int'(500.0 / period_ns);
    media.ack_spread = 0;
    media.read_latency = int'(150.0 / period_ns);
    media.read_spread = 0;
    window_first = 1500;
    window_cycles = 4000;
    phase($sformatf("sustained workload in region %0d, acknowledgment %0d cycles, media read %0d cycles", region, media.ack_latency, media.read_latency));

    // Take MOVES at its reset value, since a register read here would change the random stream of the workload
    moves_before = 0;
    start_tracking();
    sustained_workload(region, rate, slot_use);
    $display("FIGURE one_region_requests_per_cycle %0.4f", rate);
    phase($sformatf("%0.4f media commands per cycle", slot_use));
    phase($sformatf("%0d gap moves completed in the measurement window, most moves of the region in flight at once %0d", window_moves, most_in_flight[region]));

    // The workload's lines lie far from the gap, so place lines where the next moves will carry them
    phase($sformatf("lines placed at the next %0d physical lines to move, with writes to new lines until those moves complete", PLACED_LINES));
    moves_placed = tracked_moves;
    for (int k = 1; k <= PLACED_LINES; k++) placed.push_back(model.logical(region, model.near_gap(region, -k)));
    foreach (placed[i]) host.write_line(placed[i], random_line(), ALL_BYTES);
    deadline = cycle + 60000;
    while (tracked_moves < moves_placed + PLACED_LINES) begin
      host.write_line(host.fresh_line_in(region), random_line(), ALL_BYTES);
      if ($urandom % 16 == 0) host.write_line(placed[$urandom % PLACED_LINES], random_line(), random_be());
      if ($urandom % 16 == 0) void'(host.read_line(placed[$urandom % PLACED_LINES], ALL_BYTES));
      wait_queue_below(8);
      if (cycle > deadline) fail($sformatf("%0d of %0d moves after the lines were placed", tracked_moves - moves_placed, PLACED_LINES));
    end

    phase($sformatf("flush, quiesce, and read back every line of region %0d", region));
    flush(30000);
    quiesce();
    check_tracked_moves(region, moves_before);
    read_all_lines(region);
    check_media_lines();
    if (window_requests < window_cycles) fail($sformatf("%0d requests in %0d cycles with every line in one region, below one request per cycle", window_requests, window_cycles));
  endtask

  // Saturate a region's write counter with a four-line cycle, so that nearly every drain write hits its stack
  task automatic saturate_with_cycle(logic [3:0] region);
    logic [29:0] cycle_lines[4];
    logic [31:0] detect;
    logic [31:0] interval;
    longint sent = 0;
    set_moves(0);
    foreach (cycle_lines[i]) cycle_lines[i] = host.fresh_line_in(region);
    while (drain_writes[region] <= 32'h1_0000) begin
      host.write_line(cycle_lines[sent % 4], random_line(), ALL_BYTES);
      sent++;
      if (host.queue.size() > 16) wait_queue_below(8);

      // Flush often, because the barrier check grows with the square of the writes waiting for it
      if (sent % 256 == 0) begin
        flush();
        if (sent % 16384 == 0) phase($sformatf("%0d writes sent, %0d drain writes in region %0d", sent, drain_writes[region], region));
      end
    end
    flush();
    cycles(100);
    select_region(region);
    csr_read(CSR_DETECT, detect);
    csr_read(CSR_INTERVAL, interval);
    phase($sformatf("region %0d DETECT reads %0d writes and %0d hits after saturation, INTERVAL %0d", region, detect[15:0], detect[31:16], interval[7:0]));

    // One halving at saturation leaves the drain writes less 32,768
    if (detect[15:0] != 16'(drain_writes[region] - 32'h8000)) fail($sformatf("region %0d DETECT counts %0d writes after %0d drain writes, expected one halving at saturation", region, detect[15:0], drain_writes[region]));
    if (interval[7:0] != 1) fail($sformatf("region %0d interval %0d after a saturation in which nearly every write hit, expected 1", region, interval[7:0]));
  endtask

  // Moves of one region at interval 1 with long acknowledgments, traffic at the moving lines, through a wrap
  task automatic test_region_moves();
    logic [3:0] region = 4'd11;
    int offsets[6] = '{-1, -2, -3, -4, 1, 2};
    int moves_wanted = 24;
    logic [29:0] tracked[$];
    logic [29:0] stale[$];
    logic [25:0] start_before;
    logic [31:0] data;
    longint moves_before;
    longint deadline;
    int requests = 0;
    bit owed_seen = 0;

    phase($sformatf("region %0d write counter saturated by a four-line cycle with moves off, for the smallest interval", region));
    saturate_with_cycle(region);

    phase($sformatf("region %0d quiesced with random keys and start and GAP 6, lines placed around the gap and the wrap", region));
    quiesce();
    foreach (model.lines[addr]) if (addr[29:26] == region) stale.push_back(addr);
    foreach (stale[i]) model.lines.delete(stale[i]);
    scramble_region(region, 0);
    select_region(region);
    csr_write_reg(CSR_GAP, 32'd6, 1);
    csr_check(CSR_GAP);
    start_before = model.start[region];
    for (int p = 0; p <= 9; p++) if (p != 6) tracked.push_back(model.logical(region, 27'(p)));
    for (int p = 0; p < 8; p++) tracked.push_back(model.logical(region, REGION_LINES - 27'(p)));
    for (int i = 0; i < 8; i++) tracked.push_back(host.fresh_line_in(region));
    foreach (tracked[i]) host.write_line(tracked[i], random_line(), ALL_BYTES);
    flush();
    check_media_lines();
    read_all_lines(region);

    media.ack_latency = int'(500.0 / period_ns);
    media.ack_spread = int'(50.0 / period_ns);
    media.read_latency = int'(150.0 / period_ns);
    media.read_spread = int'(20.0 / period_ns);
    phase($sformatf("interval 1, acknowledgments %0d+-%0d cycles, media reads %0d+-%0d: writes, reads and barriers at the moving lines and their neighbours", media.ack_latency, media.ack_spread, media.read_latency, media.read_spread));
    csr_read(CSR_MOVES, data);
    moves_before = data;
    start_tracking();
    set_moves(1);
    deadline = cycle + 100000;

    // Aim at the four lines due to move next and the two moved last, by the model's mapping
    while (tracked_moves < moves_wanted) begin
      if (host.queue.size() < 6) begin
        logic [29:0] near = model.logical(region, model.near_gap(region, offsets[$urandom % 6]));
        host.write_line(near, random_line(), random_be());
        if ($urandom % 3 == 0) void'(host.read_line(model.logical(region, model.near_gap(region, offsets[$urandom % 6])), random_be()));
        if ($urandom % 4 == 0) host.write_line(host.fresh_line_in(region), random_line(), ALL_BYTES);
        requests++;
        if (requests % 16 == 0) void'(host.barrier());
      end else begin
        @(negedge core_clk);
      end
      if (!owed_seen && tracked_moves >= 4) begin
        csr_read(CSR_INTERVAL, data);
        phase($sformatf("after %0d moves region %0d INTERVAL reads %0h, %0d moves owed", tracked_moves, region, data, data[9:8]));
        owed_seen = 1;
      end
      if (cycle > deadline) fail($sformatf("only %0d of %0d moves completed in 100000 cycles", tracked_moves, moves_wanted));
    end

    phase("moves off, quiesce, then the mapping, the media and every line of the region checked");
    quiesce();
    check_tracked_moves(region, moves_before);
    if (model.start[region] != start_before + 26'd1) fail($sformatf("start %0h after %0d moves from gap 6, expected %0h", model.start[region], tracked_moves, start_before + 26'd1));
    read_all_lines(region);
    check_media_lines();
  endtask

  // Gap carried through 0, so that it wraps and start advances
  task automatic test_start_gap_wrap();
    logic [3:0] region = 4'd10;
    logic [29:0] tracked[$];
    logic [25:0] start_before;
    logic [31:0] data;
    longint moves_before;
    longint moves_done;

    phase("region 10 quiesced with random keys and start, GAP set to 3");
    quiesce();
    scramble_region(region, 0);
    select_region(region);
    csr_write_reg(CSR_GAP, 32'd3, 1);
    csr_check(CSR_GAP);
    start_before = model.start[region];
    foreach (model.lines[addr]) if (addr[29:26] == region) tracked.push_back(addr);
    for (int p = 0; p <= 5; p++) if (p != 3) tracked.push_back(model.logical(region, 27'(p)));
    for (int p = 0; p < 4; p++) tracked.push_back(model.logical(region, REGION_LINES - 27'(p)));
    foreach (tracked[i]) host.write_line(tracked[i], random_line(), ALL_BYTES);
    flush();
    check_media_lines();
    read_all_lines(region);
    csr_read(CSR_MOVES, data);
    moves_before = data;

    phase("moves carry the gap down through 0");
    model.mapping_known = 0;
    set_moves(1);
    for (int i = 0; i < 5 * 128 + 40; i++) begin
      host.write_line(host.fresh_line_in(region), random_line(), ALL_BYTES);
      if (i % 16 == 0) host.write_line(tracked[$urandom % tracked.size()], random_line(), random_be());
      wait_queue_below(8);
    end
    quiesce();
    check_moves(moves_before, moves_done);
    phase($sformatf("%0d moves, start %0h to %0h, gap %0h", moves_done, start_before, model.start[region], model.gap[region]));
    if (model.start[region] != start_before + 26'd1) fail($sformatf("start %0h after the gap wrapped, expected %0h", model.start[region], start_before + 26'd1));
    if (model.gap[region] < REGION_LINES - 27'd8) fail($sformatf("gap %0h after the wrap", model.gap[region]));
    check_media_lines();
    read_all_lines(region);
  endtask

  // Wait until a region's drain writes on the media reach a total
  task automatic wait_region_drains(logic [3:0] region, longint total, int limit, string what);
    longint deadline = cycle + limit;
    while (drain_writes[region] < total) begin
      @(negedge core_clk);
      if (cycle > deadline) fail($sformatf("region %0d shows %0d of %0d drain writes after %0d cycles: %s", region, drain_writes[region], total, limit, what));
    end
  endtask

  // Release withheld acknowledgments, then expect none dropped and a barrier answered without waiting on the media
  task automatic release_drain_acks(string what);
    logic [31:0] status;
    logic [31:0] dropped;
    logic [11:0] tag;
    longint deadline;
    phase($sformatf("acknowledgments released: %0d due", media.acks.size()));
    media.hold_acks = 0;
    deadline = cycle + 20000;
    do begin
      csr_read(CSR_STATUS, status);
      if (cycle > deadline) fail($sformatf("queue not empty and mapper not idle 20000 cycles after the acknowledgments were released, STATUS %0h", status));
    end while (!status[0] || !status[1] || host.queue.size() > 0);
    settle_media();
    csr_read(CSR_DROPPED, dropped);
    if (dropped != 0) fail($sformatf("DROPPED %0d after the acknowledgments of %s, expected 0", dropped, what));

    tag = host.barrier();
    deadline = cycle + 400;
    while (host.tag_busy[tag]) begin
      @(negedge core_clk);
      if (cycle > deadline) fail($sformatf("barrier not answered in 400 cycles after every acknowledgment of %s had come", what));
    end
    phase($sformatf("DROPPED 0, barrier answered in %0d cycles", last_latency[tag]));
    if (last_latency[tag] > EMPTY_BARRIER_LIMIT) fail($sformatf("barrier took %0d cycles after every acknowledgment of %s had come, limit %0d", last_latency[tag], what, EMPTY_BARRIER_LIMIT));
    model.prune_acknowledged();
  endtask

  // Drain writes of one region epoch in flight beyond 256, with moves off and then with every move slot waiting
  task automatic test_drain_count_wrap();
    logic [3:0] region = 4'd12;
    logic [3:0] slot_regions[4] = '{4'd0, 4'd1, 4'd2, 4'd3};
    logic [3:0] held_region = 4'd4;
    longint drains_before;
    longint last_drains;
    longint quiet;
    set_moves(0);

    phase($sformatf("move enable low: 300 full-line writes to new lines of region %0d, one per cycle, every acknowledgment withheld", region));
    media.hold_acks = 1;
    drains_before = drain_writes[region];
    for (int i = 0; i < 300; i++) begin
      host.write_line(host.fresh_line_in(region), random_line(), ALL_BYTES);
      if (host.queue.size() > 16) wait_queue_below(8);
    end
    wait_sent();
    wait_region_drains(region, drains_before + 300, 2000, "acknowledgments withheld");
    phase($sformatf("%0d drain writes of region %0d on the media, none acknowledged", drain_writes[region] - drains_before, region));
    release_drain_acks("300 drain writes of one region in flight");

    phase("move enable set: 130 drain writes in each of regions 0 to 3 start four moves, which wait for their acknowledgments");
    model.mapping_known = 0;
    set_moves(1);
    media.hold_acks = 1;
    for (int i = 0; i < 130; i++) begin
      foreach (slot_regions[r]) host.write_line(host.fresh_line_in(slot_regions[r]), random_line(), ALL_BYTES);
      if (host.queue.size() > 16) wait_queue_below(8);
    end
    wait_sent();
    foreach (slot_regions[r]) wait_region_drains(slot_regions[r], 130, 2000, "four moves due");

    phase($sformatf("region %0d takes new lines until its two owed moves hold its drains", held_region));
    for (int i = 0; i < 270; i++) begin
      host.write_line(host.fresh_line_in(held_region), random_line(), ALL_BYTES);
      if (host.queue.size() > 16) wait_queue_below(8);
    end
    wait_sent();
    last_drains = -1;
    quiet = 0;
    while (quiet < 100) begin
      @(negedge core_clk);
      quiet = drain_writes[held_region] == last_drains ? quiet + 1 : 0;
      last_drains = drain_writes[held_region];
    end
    phase($sformatf("region %0d holds its drains after %0d drain writes in flight", held_region, drain_writes[held_region]));
    if (drain_writes[held_region] < 256) fail($sformatf("region %0d held after %0d drain writes, before it owed two moves", held_region, drain_writes[held_region]));
    release_drain_acks($sformatf("%0d drain writes of region %0d in flight while every move slot waited", drain_writes[held_region], held_region));
  endtask

  // Barrier on ENTRIES - 4 Pending lines under a stream of full reads. Reads of the oldest line are offered
  // once every spacing cycles, or in every cycle alternating with reads of the newest line. The reads go on
  // for at most 60,000 cycles so that a barrier that misses its bound still gives its latency.
  task automatic barrier_under_reads(string name, int spacing, bit alternate);
    localparam int STREAM_LIMIT = 60000;
    logic [29:0] lines[$];
    logic [29:0] line;
    logic [31:0] status;
    logic [11:0] tag;
    longint first;
    longint stopped;
    longint length;
    longint ready_low;
    string figure;
    int reads = 0;
    set_moves(0);
    set_marks(127, 127);

    // Fill the queue with Pending lines
    phase($sformatf("%s: %0d full-line writes to new lines held Pending by marks of 127, then 50 idle cycles", name, ENTRIES - 4));
    for (int i = 0; i < ENTRIES - 4; i++) begin
      lines.push_back(host.fresh_line());
      host.write_line(lines[i], random_line(), ALL_BYTES);
    end
    wait_sent();
    cycles(50);
    csr_read(CSR_STATUS, status);
    if (status[14:8] != ENTRIES - 4) fail($sformatf("%s: occupancy %0d before the barrier, expected %0d Pending entries", name, status[14:8], ENTRIES - 4));

    // Offer the barrier and the reads until it is answered. The first read follows the barrier in the next
    // cycle, because a read that comes one cycle later lets the drain pick the oldest entry before it is pinned.
    if (alternate) phase($sformatf("%s: persist barrier, then full reads of the oldest and the newest line in turn, one offered in every cycle, bound %0d cycles", name, BARRIER_LIMIT));
    else phase($sformatf("%s: persist barrier, then a full read of the oldest line offered %s, bound %0d cycles", name, name, BARRIER_LIMIT));
    tag = host.barrier();
    first = cycle;
    stopped = -1;
    ready_low = 0;
    while (host.tag_busy[tag]) begin
      while (stopped < 0 && host.queue.size() < 4) begin
        line = alternate && reads % 2 == 1 ? lines[ENTRIES - 5] : lines[0];
        void'(host.read_line(line, ALL_BYTES, reads == 0 ? 0 : spacing - 1));
        reads++;
      end
      @(negedge core_clk);
      if (!host_req_ready) ready_low++;
      if (stopped < 0 && cycle - first > STREAM_LIMIT) begin
        stopped = cycle;
        phase($sformatf("%s: barrier not answered after %0d cycles, reads stopped", name, STREAM_LIMIT));
      end
    end
    length = cycle - first;
    wait_idle();

    // Report the figure and check the bound
    figure = $sformatf("barrier answered after %0d cycles", last_latency[tag]);
    if (stopped >= 0) figure = {figure, " once the reads stopped"};
    phase($sformatf("%s: %s, %0d reads offered, host_req_ready low in %0d of %0d cycles", name, figure, reads, ready_low, length));
    if (last_latency[tag] > BARRIER_LIMIT) fail($sformatf("%s: %s, bound %0d, host_req_ready low in %0d of %0d cycles", name, figure, BARRIER_LIMIT, ready_low, length));

    // Drain the lines and check them
    release_pending();
    flush();
    check_media_lines();
  endtask

  // A barrier under full read hits on the oldest Pending line at four spacings, and alternating with another line
  task automatic test_barrier_read_hits();
    barrier_under_reads("every cycle", 1, 0);
    barrier_under_reads("every second cycle", 2, 0);
    barrier_under_reads("every third cycle", 3, 0);
    barrier_under_reads("every fourth cycle", 4, 0);
    barrier_under_reads("oldest and newest line in turn", 1, 1);
  endtask

  // Wait until the queue is empty, no move is in flight and a region owes none
  task automatic wait_moves_settled(logic [3:0] region, int limit = 30000);
    logic [31:0] status;
    logic [31:0] interval;
    longint deadline = cycle + limit;
    wait_sent();
    do begin
      csr_read(CSR_STATUS, status);
      select_region(region);
      csr_read(CSR_INTERVAL, interval);
      if (cycle > deadline) fail($sformatf("moves of region %0d not settled after %0d cycles, STATUS %0h, INTERVAL %0h", region, limit, status, interval));
    end while (!status[0] || !status[1] || interval[9:8] != 0);
  endtask

  // One gap move per drain write at interval 1
  task automatic test_move_interval_one();
    localparam int NEW_LINES = 64;
    logic [3:0] region = 4'd5;
    logic [29:0] cycle_lines[4];
    logic [31:0] data;
    longint sent = 0;
    longint moves_before;
    longint drains_before;
    longint moves_done;
    longint drains_done;
    model.mapping_known = 0;
    media.ack_latency = 17;
    media.ack_spread = 12;
    media.read_latency = 17;
    media.read_spread = 12;

    phase($sformatf("CONTROL %0h, region %0d write counter saturated by full-line writes to four lines in turn, one per cycle", model.control, region));
    foreach (cycle_lines[i]) cycle_lines[i] = host.fresh_line_in(region);
    while (drain_writes[region] < 32'h1_0000) begin
      host.write_line(cycle_lines[sent % 4], random_line(), ALL_BYTES);
      sent++;
      if (host.queue.size() > 16) wait_queue_below(8);
      if (sent % 16384 == 0) phase($sformatf("%0d writes sent, %0d drain writes in region %0d", sent, drain_writes[region], region));
    end
    wait_sent();

    // Forget the cycle's writes before the first barrier, because the barrier check grows with the square of the writes waiting for it
    model.forget_lines(region);
    flush();
    wait_moves_settled(region);
    select_region(region);
    csr_read(CSR_DETECT, data);
    csr_read(CSR_INTERVAL, data);
    phase($sformatf("%0d drain writes, INTERVAL %0h", drain_writes[region], data));
    if (data[7:0] != 1) fail($sformatf("region %0d INTERVAL %0d after a saturation in which nearly every write hit, expected 1", region, data[7:0]));

    phase($sformatf("%0d full-line writes to new lines of region %0d, one per cycle, at interval 1", NEW_LINES, region));
    csr_read(CSR_MOVES, data);
    moves_before = data;
    drains_before = drain_writes[region];
    for (int i = 0; i < NEW_LINES; i++) host.write_line(host.fresh_line_in(region), random_line(), ALL_BYTES);
    wait_moves_settled(region);
    csr_read(CSR_MOVES, data);
    moves_done = data - moves_before;
    drains_done = drain_writes[region] - drains_before;
    phase($sformatf("%0d gap moves for %0d drain writes", moves_done, drains_done));
    if (moves_done > drains_done || moves_done + 2 < drains_done) fail($sformatf("%0d gap moves for %0d drain writes of region %0d at interval 1, expected one per drain write within two", moves_done, drains_done, region));
    flush();
  endtask

  // Stale acknowledgments and returns that arrive together, alone and after a core reset
  task automatic test_dropped_burst();
    logic [15:0] read_tag;
    logic [15:0] write_tag;
    logic [31:0] dropped;
    longint handshakes_before;
    int both = 0;
    int expected;
    set_moves(0);

    phase("one write and one read miss, for a drain tag and a read tag of this reset epoch");
    host.write_line(host.fresh_line(), random_line(), ALL_BYTES);
    void'(host.read_line(host.fresh_line(), ALL_BYTES));
    flush();
    settle_media();
    foreach (media.log[i]) begin
      if (media.log[i].op) write_tag = media.log[i].tag;
      else read_tag = media.log[i].tag;
    end
    csr_expect_value(CSR_DROPPED, 0, "before the stale tags");

    phase("six cycles of one acknowledgment and one read return each, with the other reset epoch and nothing outstanding");
    for (int i = 0; i < 6; i++) begin
      media.inject_ack(write_tag ^ 16'h8000);
      media.inject_return(read_tag ^ 16'h8000);
    end
    for (int i = 0; i < 20; i++) begin
      @(negedge core_clk);
      if (media_ack_valid && media_rd_valid && media_rd_ready) both++;
    end
    csr_read(CSR_DROPPED, dropped);
    phase($sformatf("%0d cycles with both, DROPPED %0d", both, dropped));
    if (dropped != 12) fail($sformatf("DROPPED %0d after six cycles of one stale acknowledgment and one stale return each, expected 12", dropped));

    phase("eight writes and eight read misses executed with their acknowledgments and returns held, then a core reset in traffic");
    csr_write_reg(CSR_DROPPED, '0, 0);
    media.hold_acks = 1;
    media.hold_returns = 1;
    for (int i = 0; i < 8; i++) begin
      host.write_line(host.fresh_line(), random_line(), ALL_BYTES);
      void'(host.read_line(host.fresh_line(), ALL_BYTES));
    end
    wait_sent();
    cycles(60);
    for (int i = 0; i < 8; i++) host.write_line(host.fresh_line(), random_line(), ALL_BYTES);
    wait_sent();
    handshakes_before = media.handshakes;
    assert_core_reset();
    cycles(4);
    release_core_reset();
    enable_host();
    set_moves(0);
    wait_handshake(handshakes_before);
    cycles(20);

    expected = media.acks.size() + media.returns.size();
    phase($sformatf("%0d acknowledgments and %0d returns of the old reset epoch released together", media.acks.size(), media.returns.size()));
    media.hold_acks = 0;
    media.hold_returns = 0;
    settle_media();
    cycles(10);
    csr_read(CSR_DROPPED, dropped);
    phase($sformatf("DROPPED %0d", dropped));
    if (dropped != expected) fail($sformatf("DROPPED %0d after a core reset for %0d acknowledgments and returns of the old reset epoch, expected %0d", dropped, expected, expected));
    csr_write_reg(CSR_DROPPED, '0, 0);
  endtask

  // A register read with the core reset asserted inside its window, at a sweep of offsets
  task automatic test_csr_read_core_reset();
    realtime request_time;
    realtime window;
    int trials = 0;
    set_moves(0);
    flush();

    // Time a plain read of ID, from csr_req rising to csr_ack rising
    @(negedge csr_clk);
    csr_write = 0;
    csr_addr = CSR_ID;
    csr_req = 1;
    request_time = $realtime;
    do @(posedge csr_clk); while (!csr_ack);
    window = $realtime - request_time;
    @(negedge csr_clk);
    csr_req = 0;
    do @(negedge csr_clk); while (csr_ack);
    phase($sformatf("read of ID acknowledged %0.1f ns after csr_req rose; core resets swept across that window", window));

    for (realtime offset = 0.5; offset < window; offset += 1.3) begin
      int length = 20 + $urandom % 41;
      longint rises_before;
      int waited;
      trials++;

      // Raise the read, then the core reset inside its window
      @(negedge csr_clk);
      csr_write = 0;
      csr_addr = CSR_ID;
      csr_req = 1;
      #(offset);
      rises_before = csr_ack_rises;
      core_rst_n = 0;
      host_hold = 1;
      port_closed = 1;
      model.reset_core();
      host.drop_answered_tags();
      repeat (length) begin
        @(negedge core_clk);
        if (csr_ack_rises != rises_before && csr_ack_rise_in_reset) fail($sformatf("csr_ack rose %0d core_clk edges into a core reset asserted %0.1f ns after csr_req, with csr_rdata %0h", csr_ack_rise_edges, offset, csr_ack_rise_data));
        if (csr_ack && csr_rdata != ID_VALUE) fail($sformatf("csr_rdata %0h with csr_ack high during a core reset asserted %0.1f ns after csr_req, expected %0h", csr_rdata, offset, ID_VALUE));
      end
      release_core_reset();

      // Expect the acknowledgment with ID within six csr_clk cycles of the release
      waited = 0;
      while (!csr_ack) begin
        @(posedge csr_clk);
        waited++;
        if (waited > 6 && !csr_ack) fail($sformatf("no csr_ack within six csr_clk cycles of core_rst_n rising, core reset asserted %0.1f ns after csr_req", offset));
      end
      #0.001;
      if (csr_rdata != ID_VALUE) fail($sformatf("read of ID returned %0h after a core reset asserted %0.1f ns after csr_req, expected %0h", csr_rdata, offset, ID_VALUE));
      @(negedge csr_clk);
      if (csr_rdata != ID_VALUE) fail($sformatf("read of ID returned %0h after a core reset asserted %0.1f ns after csr_req, expected %0h", csr_rdata, offset, ID_VALUE));
      csr_req = 0;
      waited = 0;
      do begin
        @(negedge csr_clk);
        waited++;
        if (waited > CSR_ACK_LIMIT) fail("csr_ack still high four csr_clk cycles after csr_req fell");
      end while (csr_ack);
      if (trials % 8 == 0) phase($sformatf("%0d core resets in the read's window, up to %0.1f ns after csr_req", trials, offset));
    end
    phase($sformatf("%0d core resets in the read's window, every read answered with ID after the reset", trials));
    enable_host();
    set_moves(0);
    csr_check(CSR_ID);
  endtask

  // A move write of a region held by the sequencer
  function automatic bit move_write_held(logic [3:0] region);
    foreach (media.queue[i]) if (media.queue[i].op && media.queue[i].tag[14:13] == 2'd3 && media.queue[i].addr[30:27] == region) return 1;
    return 0;
  endfunction

  // Offer a full read whose data the model does not judge, kept in watched_data
  function automatic logic [11:0] send_watched_read(logic [29:0] addr);
    line_state state = model.line(addr);
    state.uncertain = '1;
    state.anything = 1;
    watched_tag = host.read_line(addr, ALL_BYTES);
    return watched_tag;
  endfunction

  // Read a line and return its data, which the model does not judge
  task automatic read_line_data(logic [29:0] addr, output logic [511:0] data);
    void'(send_watched_read(addr));
    wait_response(watched_tag, 2000);
    data = watched_data;
  endtask

  // Recovery from a sequencer reset alone, as the integration notes give it. Only the regions under test are saved
  // and restored, because every other region holds the reset mapping that the core reset gives back.
  task automatic recover_regions(logic [3:0] regions[$]);
    logic [31:0] start [REGIONS];
    logic [31:0] gap [REGIONS];
    logic [31:0] keys [REGIONS][3];
    int wait_cycles = 2 * (media.ack_latency + media.ack_spread + media.read_latency + media.read_spread);

    phase($sformatf("recovery: move enable low, %0d cycles of wait, START, GAP and keys saved, core reset, restore", wait_cycles));
    set_moves(0);
    cycles(wait_cycles);
    foreach (regions[i]) begin
      select_region(regions[i]);
      csr_read(CSR_START, start[i]);
      csr_read(CSR_GAP, gap[i]);
      csr_read(CSR_KEY0, keys[i][0]);
      csr_read(CSR_KEY1, keys[i][1]);
      csr_read(CSR_KEY2, keys[i][2]);
      phase($sformatf("region %0d saved at START %0h and GAP %0h", regions[i], start[i], gap[i]));
    end
    assert_core_reset();
    cycles(4);
    release_core_reset();
    foreach (regions[i]) begin
      select_region(regions[i]);
      csr_write_reg(CSR_START, start[i], 1);
      csr_write_reg(CSR_GAP, gap[i], 1);
      csr_write_reg(CSR_KEY0, keys[i][0], 1);
      csr_write_reg(CSR_KEY1, keys[i][1], 1);
      csr_write_reg(CSR_KEY2, keys[i][2], 1);
      csr_check(CSR_GAP);
    end
    csr_check(CSR_STATUS);
    enable_host();
    model.mapping_known = 1;
  endtask

  task automatic recover_from_sequencer_reset(logic [3:0] region);
    logic [3:0] regions[$];
    regions.push_back(region);
    recover_regions(regions);
  endtask

  // Lines just below a region's gap, written and covered by a barrier, with the data each must keep
  task automatic place_lines_below_gap(logic [3:0] region, int count, ref logic [29:0] lines[$], ref logic [511:0] values[$]);
    lines.delete();
    values.delete();
    lines_below_gap(region, count, lines);
    foreach (lines[i]) begin
      values.push_back(random_line());
      host.write_line(lines[i], values[i], ALL_BYTES);
    end
    flush();
  endtask

  // Each line must read the data that it held before the sequencer reset
  task automatic check_lines_kept(logic [29:0] lines[$], logic [511:0] values[$], string what);
    foreach (lines[i]) begin
      logic [511:0] data;
      int differ = 0;
      read_line_data(lines[i], data);
      for (int b = 0; b < LINE_BYTES; b++) if (data[b*8 +: 8] != values[i][b*8 +: 8]) differ++;
      if (differ != 0) begin
        fail($sformatf("line %0h, which move %0d carried, differs in %0d of 64 bytes after the recovery (%0h... read, %0h... expected): %s", lines[i], i + 1, differ, data[511:480], values[i][511:480], what));
        return;
      end
    end
    phase($sformatf("the %0d moving lines read their data from before the sequencer reset", lines.size()));
  endtask

  // Gap-move writes lost in a sequencer reset, then the recovery of the integration notes
  task automatic test_move_write_lost();
    logic [3:0] region = 4'd13;
    logic [3:0] filler_region = 4'd2;
    logic [29:0] lines[$];
    logic [511:0] values[$];
    longint reads_before;
    longint handshakes_before;
    longint interval_base;
    longint deadline;
    int delay;
    int fillers;
    int log_before;
    int moves_after = 0;
    int held_drains;
    int held_moves;
    media.ack_latency = 40;
    media.ack_spread = 20;
    media.read_latency = 100;
    media.read_spread = 0;

    phase($sformatf("region %0d quiesced with keys written, START 0 and GAP %0h", region, REGION_LINES));
    quiesce();
    select_region(region);
    csr_write_reg(CSR_KEY0, $urandom, 1);
    csr_write_reg(CSR_KEY1, $urandom, 1);
    csr_write_reg(CSR_KEY2, $urandom, 1);
    place_lines_below_gap(region, 1, lines, values);
    model.mapping_known = 0;
    set_moves(1);

    phase("first move of the region: its write held by the sequencer, which then resets alone and loses it");
    reads_before = move_reads[region];
    for (longint i = drain_writes[region]; i < 128; i++) begin
      host.write_line(host.fresh_line_in(region), random_line(), ALL_BYTES);
      if (host.queue.size() > 16) wait_queue_below(8);
    end
    deadline = cycle + 3000;
    while (move_reads[region] == reads_before || media.queue.size() != 0) begin
      @(negedge core_clk);
      if (cycle > deadline) fail("no move read of the region after 128 drain writes");
    end
    media.hold_execution = 1;
    while (!move_write_held(region)) begin
      @(negedge core_clk);
      if (cycle > deadline) fail("move write not sent");
    end
    delay = $urandom % 4;
    cycles(delay);
    handshakes_before = media.handshakes;
    media.reset_sequencer();
    cycles(1);
    media.hold_execution = 0;
    phase($sformatf("sequencer reset %0d cycles after the move write reached it, %0d commands lost", delay, media.lost_commands));
    wait_handshake(handshakes_before);
    model.resynchronized = 1;
    csr_check(CSR_STATUS);
    recover_from_sequencer_reset(region);
    check_lines_kept(lines, values, "one move write lost");

    phase("two moves in flight: the first one's write lost in a sequencer reset while the second one's write waits in the block");
    quiesce();
    place_lines_below_gap(region, 2, lines, values);
    set_moves(1);
    model.mapping_known = 0;
    interval_base = drain_writes[region] - 2;
    media.hold_acks = 1;
    reads_before = move_reads[region];
    for (longint i = drain_writes[region] - interval_base; i < 256; i++) begin
      host.write_line(host.fresh_line_in(region), random_line(), ALL_BYTES);
      if (host.queue.size() > 16) wait_queue_below(8);
    end
    wait_region_drains(region, interval_base + 256, 2000, "two moves due");
    cycles(50);

    // Hold both move returns, so that the two writes follow the fillers below whatever the drain waits
    media.hold_returns = 1;
    media.hold_acks = 0;
    deadline = cycle + 3000;
    while (move_reads[region] < reads_before + 2 || media.queue.size() != 0) begin
      @(negedge core_clk);
      if (cycle > deadline) fail($sformatf("%0d of two move reads", move_reads[region] - reads_before));
    end
    media.hold_execution = 1;

    // Take every credit but one with drain writes of another region, so that the second move write waits in the block
    wait_credits_held();
    fillers = media.credits - 1;
    for (int i = 0; i < fillers; i++) host.write_line(host.fresh_line_in(filler_region), random_line(), ALL_BYTES);
    while (media.queue.size() < fillers) begin
      @(negedge core_clk);
      if (cycle > deadline) fail($sformatf("%0d of %0d filler drain writes held by the sequencer", media.queue.size(), fillers));
    end
    media.hold_returns = 0;
    while (!move_write_held(region) || media.returns.size() != 0 || media.presenting) begin
      @(negedge core_clk);
      if (cycle > deadline) fail($sformatf("the first move write is not held behind %0d drain writes, %s", fillers, media.describe()));
    end
    cycles(20);
    held_drains = 0;
    held_moves = 0;
    foreach (media.queue[i]) begin
      if (media.queue[i].tag[14:13] == 2'd2) held_drains++;
      if (media.queue[i].tag[14:13] == 2'd3) held_moves++;
    end
    phase($sformatf("%0d drain writes and %0d move write held by the sequencer, %0d credits left in the block, the second move write not sent", held_drains, held_moves, media.block_credits));
    if (held_moves != 1) fail($sformatf("%0d move writes held by the sequencer, expected only the first", held_moves));
    log_before = media.log.size();
    handshakes_before = media.handshakes;
    media.reset_sequencer();
    cycles(1);
    media.hold_execution = 0;
    wait_handshake(handshakes_before);
    model.resynchronized = 1;
    cycles(media.ack_latency + media.ack_spread + 20);
    for (int i = log_before; i < media.log.size(); i++) if (media.log[i].op && media.log[i].tag[14:13] == 2'd3) moves_after++;
    phase($sformatf("%0d move writes executed after the resynchronization", moves_after));
    recover_from_sequencer_reset(region);
    check_lines_kept(lines, values, "the first move write lost while the second waited in the block");
  endtask

  // Bytes in which two lines differ
  function automatic int bytes_differing(logic [511:0] first, logic [511:0] second);
    int count = 0;
    for (int b = 0; b < LINE_BYTES; b++) if (first[b*8 +: 8] != second[b*8 +: 8]) count++;
    return count;
  endfunction

  // Physical line of the media read sent for a host read miss since a point in the log, or -1
  function automatic longint miss_address(logic [11:0] tag, int log_from);
    for (int i = media.log.size() - 1; i >= log_from; i--) begin
      if (!media.log[i].op && media.log[i].tag[14:13] == 2'd0 && media.log[i].tag[11:0] == tag) return media.log[i].addr;
    end
    return -1;
  endfunction

  // A read of the moving line queued behind a move write that the sequencer loses, then the recovery
  task automatic test_moving_line_read();
    logic [3:0] regions[4] = '{4'd2, 4'd6, 4'd11, 4'd15};
    int read_delays[4] = '{0, 40, 120, 220};
    int reset_delays[4] = '{2, 8, 5, 3};
    int reset_lengths[4] = '{1, 20, 9, 14};
    media.ack_latency = 40;
    media.ack_spread = 20;
    media.read_latency = 30;
    media.read_spread = 10;

    phase("core reset, after which the sequencer grants one credit of each kind");
    set_moves(0);
    flush();
    settle_media();
    media.credits = 1;
    pulse_core_reset(4);

    foreach (regions[k]) begin
      logic [3:0] region = regions[k];
      logic [29:0] lines[$];
      logic [511:0] values[$];
      logic [511:0] data;
      logic [11:0] tag;
      longint reads_before;
      longint handshakes_before;
      longint lost_before;
      longint write_cycle;
      longint deadline;
      longint sent_to;
      int log_before;
      int differ;
      phase($sformatf("case %0d in region %0d: read offered %0d cycles after the move write is held, sequencer reset %0d cycles after its acceptance for %0d cycles", k, region, read_delays[k], reset_delays[k], reset_lengths[k]));

      // Place the line at the source of the region's first move
      quiesce();
      select_region(region);
      csr_write_reg(CSR_KEY0, $urandom, 1);
      csr_write_reg(CSR_KEY1, $urandom, 1);
      csr_write_reg(CSR_KEY2, $urandom, 1);
      place_lines_below_gap(region, 1, lines, values);
      phase($sformatf("line %0h written and persistent at physical line %0h", lines[0], model.physical(lines[0])));

      // Run light traffic on eight other lines of the region until the first move reads its source
      for (int i = 0; i < 8; i++) traffic_lines.push_back(host.fresh_line_in(region));
      model.mapping_known = 0;
      media.hold_from_move_write = 1;
      set_moves(1);
      reads_before = move_reads[region];
      deadline = cycle + 20000;
      while (move_reads[region] == reads_before) begin
        if (host.queue.size() < 2) begin
          random_request(4 + $urandom % 4);
          continue;
        end
        @(negedge core_clk);
        if (cycle > deadline) fail($sformatf("no move read in region %0d after %0d drain writes", region, drain_writes[region]));
      end
      traffic_lines.delete();

      // Wait for the move write, which the sequencer holds with the only credit
      while (!move_write_held(region)) begin
        @(negedge core_clk);
        if (cycle > deadline) fail($sformatf("move write of region %0d not sent, %s", region, media.describe()));
      end
      foreach (media.queue[i]) if (media.queue[i].op && media.queue[i].tag[14:13] == 2'd3) write_cycle = media.queue[i].issue_cycle;
      wait_sent(2000);
      phase($sformatf("move write to physical line %0h held by the sequencer from cycle %0d", media.queue[0].addr, write_cycle));

      // Offer the read of the moving line and reset the sequencer after its acceptance
      while (cycle < write_cycle + read_delays[k]) @(negedge core_clk);
      log_before = media.log.size();
      tag = send_watched_read(lines[0]);
      while (host.queued_tag(tag)) begin
        @(negedge core_clk);
        if (cycle > deadline) fail($sformatf("read of line %0h not accepted while the sequencer held the move write", lines[0]));
      end
      phase($sformatf("read of line %0h accepted %0d cycles after the move write reached the sequencer", lines[0], accept_cycle[tag] - write_cycle));
      cycles(reset_delays[k] + reset_lengths[k]);
      lost_before = media.lost_commands;
      handshakes_before = media.handshakes;
      media.reset_sequencer();
      cycles(1);
      media.hold_execution = 0;
      media.hold_from_move_write = 0;
      wait_handshake(handshakes_before);
      model.resynchronized = 1;
      phase($sformatf("sequencer reset alone, %0d commands lost", media.lost_commands - lost_before));

      // Check the queued read, then a read after the recovery
      wait_response(tag, 3000);
      data = watched_data;
      sent_to = miss_address(tag, log_before);
      differ = bytes_differing(data, values[0]);
      if (differ != 0) fail($sformatf("moving line read behind a lost move write: line %0h, read %0d cycles after the move write reached the sequencer, returned %0h... in place of %0h..., %0d of 64 bytes differ, media read sent to %0h", lines[0], accept_cycle[tag] - write_cycle, data[511:480], values[0][511:480], differ, sent_to));
      else phase($sformatf("the read queued during the reset returned the line's data, media read sent to %0h", sent_to));
      csr_check(CSR_STATUS);
      recover_from_sequencer_reset(region);
      read_line_data(lines[0], data);
      differ = bytes_differing(data, values[0]);
      if (differ != 0) fail($sformatf("moving line read behind a lost move write: line %0h after the recovery returned %0h... in place of %0h..., %0d of 64 bytes differ", lines[0], data[511:480], values[0][511:480], differ));
      else phase("the read after the recovery returned the line's data");
    end
  endtask

  // Move writes that the sequencer holds
  function automatic int move_writes_held();
    int count = 0;
    foreach (media.queue[i]) if (media.queue[i].op && media.queue[i].tag[14:13] == 2'd3) count++;
    return count;
  endfunction

  // Commands on the media port from a point in the log, for a failure message
  function automatic string describe_commands(int log_from, int count);
    string text = "";
    for (int i = log_from; i < media.log.size() && i < log_from + count; i++) begin
      logic [1:0] kind = media.log[i].tag[14:13];
      string name = "read";
      if (kind == 2'd2) name = "drain write";
      if (kind == 2'd3) name = media.log[i].op ? "move write" : "move read";
      text = {text, i == log_from ? "" : ", ", $sformatf("%s to %0h at cycle %0d", name, media.log[i].addr, media.log[i].issue_cycle)};
    end
    return text;
  endfunction

  // Two move writes lost in one sequencer reset, with a read of each moving line waiting in the command queue
  task automatic test_resend_two();
    localparam int CASES = 5;
    logic [3:0] first_regions[CASES] = '{4'd15, 4'd14, 4'd13, 4'd6, 4'd4};
    logic [3:0] second_regions[CASES] = '{4'd11, 4'd10, 4'd9, 4'd6, 4'd4};
    bit second_line_first[CASES] = '{1, 0, 1, 1, 0};
    int reset_delays[CASES] = '{2, 8, 5, 3, 6};
    int reset_lengths[CASES] = '{1, 20, 9, 14, 5};
    media.ack_latency = 40;
    media.ack_spread = 20;
    media.read_latency = 30;
    media.read_spread = 10;

    phase("core reset, after which the sequencer grants four credits of each kind");
    set_moves(0);
    flush();
    settle_media();
    media.credits = 4;
    pulse_core_reset(4);

    for (int k = 0; k < CASES; k++) begin
      logic [3:0] regions[$];
      logic [29:0] lines[$];
      logic [511:0] values[$];
      logic [11:0] tags[2];
      longint reads_before[2];
      int moves_wanted[2];
      longint handshakes_before;
      longint lost_before;
      longint deadline;
      int log_before;
      int order[2];
      string moves;
      string first_read;
      bit one_region = first_regions[k] == second_regions[k];

      regions.push_back(first_regions[k]);
      if (!one_region) regions.push_back(second_regions[k]);
      order = second_line_first[k] ? '{1, 0} : '{0, 1};
      if (one_region) moves = $sformatf("two moves of region %0d", regions[0]);
      else moves = $sformatf("moves of regions %0d and %0d", regions[0], regions[1]);
      if (second_line_first[k]) first_read = "the second move's line";
      else first_read = "the first move's line";
      phase($sformatf("case %0d, %s: %s read first, sequencer reset %0d cycles after the misses reach it, for %0d cycles", k, moves, first_read, reset_delays[k], reset_lengths[k]));

      // Place a line at the source of each move
      quiesce();
      foreach (regions[i]) begin
        select_region(regions[i]);
        csr_write_reg(CSR_KEY0, $urandom, 1);
        csr_write_reg(CSR_KEY1, $urandom, 1);
        csr_write_reg(CSR_KEY2, $urandom, 1);
        lines_below_gap(regions[i], one_region ? 2 : 1, lines);
      end
      foreach (lines[i]) begin
        values.push_back(random_line());
        host.write_line(lines[i], values[i], ALL_BYTES);
      end
      flush();
      foreach (lines[i]) phase($sformatf("line %0h written and persistent at physical line %0h", lines[i], model.physical(lines[i])));

      // Write new lines of each region until its moves have read their sources, then wait for the move writes
      model.mapping_known = 0;
      media.hold_move_writes = 1;
      set_moves(1);
      foreach (regions[i]) begin
        reads_before[i] = move_reads[regions[i]];
        moves_wanted[i] = one_region ? 2 : 1;
      end
      deadline = cycle + 20000;
      while (move_reads[regions[0]] < reads_before[0] + moves_wanted[0] || (!one_region && move_reads[regions[1]] < reads_before[1] + moves_wanted[1])) begin
        foreach (regions[i]) if (move_reads[regions[i]] < reads_before[i] + moves_wanted[i]) host.write_line(host.fresh_line_in(regions[i]), random_line(), ALL_BYTES);
        wait_queue_below(8);
        if (cycle > deadline) fail($sformatf("two move reads not seen after %0d drain writes to region %0d", drain_writes[regions[0]], regions[0]));
      end
      while (move_writes_held() < 2) begin
        @(negedge core_clk);
        if (cycle > deadline) fail($sformatf("%0d of two move writes held by the sequencer, %s", move_writes_held(), media.describe()));
      end
      wait_sent();

      // Let the command queue empty, then stop credits with the last two in the block
      cycles(600);
      if (media.queue.size() != 2) fail($sformatf("the sequencer holds %0d commands after 600 idle cycles, expected the two move writes", media.queue.size()));
      media.hold_execution = 1;
      while (media.credits_owed != 0 || media.data_credits_owed != 0) @(negedge core_clk);
      if (media.block_credits != 2) fail($sformatf("%0d command credits in the block with both move writes held, expected 2", media.block_credits));
      phase($sformatf("move writes to %0h and %0h held by the sequencer, credits stopped with two in the block", media.queue[0].addr, media.queue[1].addr));

      // Two misses of new lines take the last credits, and the reads of the moving lines wait in the block
      log_before = media.log.size();
      void'(host.read_line(host.fresh_line(), ALL_BYTES));
      void'(host.read_line(host.fresh_line(), ALL_BYTES));
      foreach (order[i]) tags[i] = send_watched_read(lines[order[i]]);
      wait_sent(200);
      deadline = cycle + 200;
      while (media.queue.size() < 4) begin
        @(negedge core_clk);
        if (cycle > deadline) fail($sformatf("the two read misses of new lines did not reach the sequencer, %s", media.describe()));
      end
      phase($sformatf("both misses of new lines at the sequencer %0d cycles after the last read was accepted", cycle - accept_cycle[tags[1]]));
      cycles(reset_delays[k] + reset_lengths[k]);
      if (media.queue.size() != 4) fail($sformatf("the sequencer holds %0d commands before its reset, expected two move writes and two read misses", media.queue.size()));
      foreach (tags[i]) if (miss_address(tags[i], log_before) >= 0) fail($sformatf("read of moving line %0h sent before the sequencer reset", lines[order[i]]));

      // Reset the sequencer alone, losing both move writes and the two misses
      lost_before = media.lost_commands;
      handshakes_before = media.handshakes;
      log_before = media.log.size();
      media.reset_sequencer();
      cycles(1);
      media.hold_execution = 0;
      media.hold_move_writes = 0;
      wait_handshake(handshakes_before);
      model.resynchronized = 1;
      phase($sformatf("sequencer reset alone, %0d commands lost", media.lost_commands - lost_before));

      // Check each queued read, then read the lines again after the recovery
      foreach (tags[i]) begin
        int line = order[i];
        int differ;
        wait_response(tags[i], 3000);
        differ = bytes_differing(response_data[tags[i]], values[line]);
        if (differ != 0) begin
          fail($sformatf("two move writes lost in a sequencer reset: the read of line %0h, queued behind them, returned %0h... in place of %0h..., %0d of 64 bytes differ; commands after the handshake: %s", lines[line], response_data[tags[i]][511:480], values[line][511:480], differ, describe_commands(log_before, 4)));
          return;
        end
      end
      phase($sformatf("both queued reads returned their lines' data, commands after the handshake: %s", describe_commands(log_before, 4)));
      csr_check(CSR_STATUS);
      recover_regions(regions);
      foreach (lines[i]) begin
        logic [511:0] data;
        int differ;
        read_line_data(lines[i], data);
        differ = bytes_differing(data, values[i]);
        if (differ != 0) begin
          fail($sformatf("two move writes lost in a sequencer reset: line %0h after the recovery returned %0h... in place of %0h..., %0d of 64 bytes differ", lines[i], data[511:480], values[i][511:480], differ));
          return;
        end
      end
      phase("both lines read their data after the recovery");
    end
  endtask

  // A request to one of the hot lines, or to a new line of any region
  task automatic hot_or_new_request();
    logic [29:0] addr;
    if ($urandom % 4 != 0) begin
      random_request();
      return;
    end
    addr = host.fresh_line();
    if ($urandom % 2 == 0) host.write_line(addr, random_line(), random_be());
    else void'(host.read_line(addr, random_be()));
  endtask

  // Show the moves owed in every region, then fail on a barrier that waited past its bound
  task automatic fail_owed_barrier(int spell, logic [11:0] tag, longint waited);
    logic [31:0] status;
    logic [31:0] interval;
    string owed = "";
    csr_read(CSR_STATUS, status);
    for (int r = 0; r < REGIONS; r++) begin
      select_region(r[3:0]);
      csr_read(CSR_INTERVAL, interval);
      if (interval[9:8] != 0) owed = {owed, $sformatf(", region %0d owes %0d", r, interval[9:8])};
    end
    fail($sformatf("owed moves after a resynchronization: barrier %0h waited %0d cycles, bound %0d, in spell %0d after %0d sequencer resets that lost no command, STATUS %0h%s", tag, waited, BARRIER_LIMIT, spell, spell, status, owed));
  endtask

  // Traffic for a number of cycles, then until every request is answered and a barrier covers the writes.
  // After a resynchronization moves are stopped, so no region may hold its drains and the barrier bound applies.
  task automatic owed_traffic_spell(int spell, int length);
    longint stop = cycle + length;
    longint deadline = stop + 30000;
    longint longest = 0;
    phase($sformatf("spell %0d: %0d cycles of requests on the hot lines and on new lines of every region", spell, length));
    while (cycle < stop || host.queue.size() > 0 || host.presented || model.outstanding_count() > 0) begin
      if (cycle < stop && host.queue.size() < 4) begin
        hot_or_new_request();
        continue;
      end
      @(negedge core_clk);
      if (model.barrier_order.size() > 0) begin
        logic [11:0] tag = model.barrier_order[0];
        longint waited = cycle - model.outstanding[tag].cycle;
        if (waited > longest) longest = waited;
        if (spell > 0 && waited > BARRIER_LIMIT) fail_owed_barrier(spell, tag, waited);
      end
      if (cycle > deadline) fail($sformatf("spell %0d: %0d requests unanswered 30000 cycles after the traffic stopped", spell, model.outstanding_count()));
    end
    flush();
    phase($sformatf("spell %0d answered, longest barrier wait %0d cycles", spell, longest));
  endtask

  // Sequencer resets alone while it holds nothing, between spells of traffic with moves enabled
  task automatic test_resync_owed();
    localparam int RESETS = 4;
    localparam int QUIET_CYCLES = 300;
    logic [3:0] hot_regions[2] = '{4'd0, 4'd10};
    media.ack_latency = 60;
    media.ack_spread = 30;

    phase($sformatf("keys written in regions %0d and %0d, three hot lines in each, CONTROL %0h", hot_regions[0], hot_regions[1], CONTROL_RUN));
    quiesce();
    foreach (hot_regions[i]) begin
      select_region(hot_regions[i]);
      csr_write_reg(CSR_KEY0, $urandom, 1);
      csr_write_reg(CSR_KEY1, $urandom, 1);
      csr_write_reg(CSR_KEY2, $urandom, 1);
    end
    for (int i = 0; i < 6; i++) traffic_lines.push_back(host.fresh_line_in(hot_regions[i % 2]));
    traffic_write_percent = 50;
    model.mapping_known = 0;
    csr_write_reg(CSR_CONTROL, CONTROL_RUN, 0);

    for (int spell = 0; spell <= RESETS; spell++) begin
      longint deadline;
      longint lost_before;
      longint handshakes_before;
      int quiet = 0;
      int length = 1 + $urandom % 40;
      owed_traffic_spell(spell, 500 + $urandom % 2501);
      csr_expect_value(CSR_DROPPED, 0, $sformatf("owed moves after a resynchronization: DROPPED after spell %0d", spell));
      if (spell == RESETS) break;

      // Wait until the media port has been idle for a while and the sequencer holds nothing
      deadline = cycle + 20000;
      while (quiet < QUIET_CYCLES) begin
        @(negedge core_clk);
        quiet = media_cmd_valid ? 0 : quiet + 1;
        if (cycle > deadline) fail("media port not idle after the traffic stopped");
      end
      settle_media();

      // Reset the sequencer alone, which executes nothing while in reset
      lost_before = media.lost_commands;
      handshakes_before = media.handshakes;
      media.hold_execution = 1;
      cycles(length);
      media.reset_sequencer();
      cycles(1);
      media.hold_execution = 0;
      wait_handshake(handshakes_before);
      model.resynchronized = 1;
      phase($sformatf("sequencer reset %0d alone for %0d cycles, %0d commands lost", spell + 1, length, media.lost_commands - lost_before));
      csr_check(CSR_STATUS);
      csr_write_reg(CSR_STATUS, 32'h0000_0010, 0);
      csr_check(CSR_STATUS);
    end
  endtask

  // One-region workload over the full 10,000-cycle window of the sustained workload
  task automatic test_one_region_long();
    logic [3:0] region = 4'd9;
    real rate;
    real slot_use;
    media.ack_latency = int'(500.0 / period_ns);
    media.ack_spread = 0;
    media.read_latency = int'(150.0 / period_ns);
    media.read_spread = 0;
    window_first = 2000;
    window_cycles = 10000;
    phase($sformatf("sustained workload in region %0d, acknowledgment %0d cycles, media read %0d cycles, %0d-cycle window", region, media.ack_latency, media.read_latency, window_cycles));
    start_tracking();
    sustained_workload(region, rate, slot_use);
    phase($sformatf("%0d requests and %0d gap moves in the window, most moves of the region in flight at once %0d", window_requests, window_moves, most_in_flight[region]));
    if (window_requests < window_cycles) fail($sformatf("one-region move rate: %0d requests in the %0d-cycle window with every line in region %0d, %0d gap moves completed in it, below one request per cycle", window_requests, window_cycles, region, window_moves));
    flush(30000);
    track_moves = 0;
  endtask

  // One-region workload with three writes in every four requests
  task automatic test_one_region_writes();
    logic [3:0] region = 4'd9;
    real rate;
    real slot_use;
    real drain_rate;
    media.ack_latency = 450;
    media.ack_spread = 0;
    media.read_latency = 135;
    media.read_spread = 0;
    window_first = 2000;
    window_cycles = 10000;
    write_share = 3;
    share_total = 4;
    phase($sformatf("sustained workload with 75%% writes in region %0d, acknowledgment %0d cycles, media read %0d cycles, %0d-cycle window", region, media.ack_latency, media.read_latency, window_cycles));
    start_tracking();
    sustained_workload(region, rate, slot_use);
    write_share = 1;
    share_total = 2;
    drain_rate = real'(window_drain_writes[region]) / real'(window_cycles);
    phase($sformatf("%0d requests and %0d gap moves in the window, %0.4f drain writes per cycle of region %0d, most moves of the region in flight at once %0d", window_requests, window_moves, drain_rate, region, most_in_flight[region]));
    if (window_requests < window_cycles) fail($sformatf("one-region move capacity at 75%% writes: %0d requests in the %0d-cycle window with every new line in region %0d, %0d gap moves and %0.4f drain writes per cycle of the region, below one request per cycle", window_requests, window_cycles, region, window_moves, drain_rate));

    // End without a barrier. With the mapping unknown, the model matches each of some 9,000 writes against every
    // acknowledged media write, which takes longer than the workload itself.
    wait_idle();
    track_moves = 0;
  endtask

  // Split the comma-separated test list
  function automatic void split_tests(string list, ref string names[$]);
    int first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list[i] != ",") continue;
      names.push_back(list.substr(first, i - 1));
      first = i + 1;
    end
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "coalesce": test_coalesce();
      "forward": test_forward();
      "barrier": test_barrier();
      "moves": test_moves();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "csr_reset": test_csr_reset();
      "registers": test_registers();
      "random": test_random();
      "credit_sync": test_credit_sync();
      "map_restore": test_map_restore();
      "move_backpressure": test_move_backpressure();
      "move_holds": test_move_holds();
      "quiesce_owed": test_quiesce_owed();
      "reset_assert": test_reset_assert();
      "one_region": test_one_region();
      "region_moves": test_region_moves();
      "start_gap_wrap": test_start_gap_wrap();
      "drain_count_wrap": test_drain_count_wrap();
      "barrier_read_hits": test_barrier_read_hits();
      "move_write_lost": test_move_write_lost();
      "move_interval_one": test_move_interval_one();
      "dropped_burst": test_dropped_burst();
      "csr_read_core_reset": test_csr_read_core_reset();
      "moving_line_read": test_moving_line_read();
      "resync_owed": test_resync_owed();
      "one_region_long": test_one_region_long();
      "resend_two": test_resend_two();
      "one_region_writes": test_one_region_writes();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Main sequence
  initial begin
    string tests[$];
    core_rst_n = 0;
    csr_rst_n = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    csr_req = 0;
    csr_write = 0;
    csr_addr = '0;
    csr_wdata = '0;
    #0.1;
    phase($sformatf("start, core_clk period %0.3f ns, seed %0d, %0d entries", period_ns, seed, ENTRIES));
    split_tests(test_name, tests);
    reset_all();
    phase("reset released");
    foreach (tests[t]) begin
      test_name = tests[t];
      if (t > 0) begin
        phase("both domains and the sequencer back to their power-on state");
        fresh_start();
      end
      watchdog_cycles = cycle + (test_name inside {"registers", "region_moves"} ? 300000 : 150000);
      run_test(test_name);
      wait_idle();

      // Check event counters
      if (test_name != "core_reset") begin
        csr_check(CSR_ERRORS);
        csr_check(CSR_STATUS);
      end
      if (!(test_name inside {"core_reset", "errors", "credit_sync", "reset_assert"})) csr_expect_value(CSR_DROPPED, 0, "at the end of the test");
      phase($sformatf("%0d requests accepted, %0d answered, %0d dropped by core resets, longest read %0d cycles", model.requests, model.responses, model.dropped_requests, max_read_latency));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

module wpq_channel_tb;

  logic         core_clk;
  logic         core_rst_n;
  logic         csr_clk;
  logic         csr_rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;
  logic         host_req_valid;
  logic         host_req_ready;
  logic [1:0]   host_req_op;
  logic [29:0]  host_req_addr;
  logic [11:0]  host_req_tag;
  logic [511:0] host_req_data;
  logic [63:0]  host_req_be;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [11:0]  host_rsp_tag;
  logic [1:0]   host_rsp_status;
  logic [511:0] host_rsp_data;
  logic         media_sync_req;
  logic         media_sync_ack;
  logic         media_cmd_valid;
  logic         media_cmd_op;
  logic [30:0]  media_cmd_addr;
  logic [15:0]  media_cmd_tag;
  logic         media_cmd_credit;
  logic         media_wr_valid;
  logic [511:0] media_wr_data;
  logic [63:0]  media_wr_be;
  logic         media_wr_credit;
  logic         media_rd_valid;
  logic         media_rd_ready;
  logic [15:0]  media_rd_tag;
  logic [511:0] media_rd_data;
  logic         media_ack_valid;
  logic [15:0]  media_ack_tag;
  logic         csr_req;
  logic         csr_write;
  logic [7:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;

  wpq_channel dut (.*);

  wpq_channel_bench bench (.*);

endmodule
