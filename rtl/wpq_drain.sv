// Drain scheduler and media command issue

module wpq_drain #(
  parameter int INFO_WIDTH = 21
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Request in stage M
  input  logic                  request_valid,
  input  logic [1:0]            request_op,
  input  logic [29:0]           request_addr,
  input  logic [11:0]           request_tag,
  input  logic                  request_ready,
  input  logic                  read_miss,
  input  logic                  allocate,
  output logic [2:0]            barrier_epoch,
  output logic                  barrier_room,
  output logic                  command_room,
  output logic                  starve_hold,

  // Tag CAM
  input  logic                  eligible_any,
  input  logic                  pinned_any,
  input  logic [6:0]            pending_count,
  input  logic [6:0]            occupancy,
  input  logic                  entry_held,
  output logic                  pick_enable,
  input  logic                  select_valid,
  input  logic                  select_confirm,
  input  logic [29:0]           select_address,
  input  logic [5:0]            select_entry,
  input  logic [2:0]            select_epoch,
  output logic                  drain_read,
  output logic [5:0]            drain_read_entry,

  // Partial-hit media reads
  input  logic                  partial_waiting,
  input  logic [29:0]           partial_address,
  input  logic [3:0]            partial_buffer,
  output logic                  partial_claim,

  // Translation pipeline
  output logic                  xlat_in_valid,
  output logic [30:0]           xlat_in_address,
  output logic                  xlat_in_physical,
  output logic [INFO_WIDTH-1:0] xlat_in_info,
  input  logic                  xlat_out_valid,
  input  logic [30:0]           xlat_out_address,
  input  logic [INFO_WIDTH-1:0] xlat_out_info,

  // Move engine and region counts
  input  logic                  move_command_valid,
  input  logic                  move_command_write,
  input  logic [30:0]           move_command_address,
  input  logic [1:0]            move_command_id,
  input  logic [1:0]            move_command_buffer,
  output logic                  move_command_ready,
  output logic                  move_ack,
  output logic [1:0]            move_ack_id,
  output logic [1:0]            rewrite_slot,
  input  logic [30:0]           rewrite_address,
  input  logic [1:0]            rewrite_buffer,
  input  logic [15:0][2:0]      region_epoch,
  input  logic                  region_open,
  output logic                  drain_select,
  output logic [29:0]           drain_select_address,
  output logic                  drain_ack,
  output logic [3:0]            drain_ack_region,
  output logic [2:0]            drain_ack_epoch,

  // Media command, write data and acknowledgments
  output logic                  media_cmd_valid,
  output logic                  media_cmd_op,
  output logic [30:0]           media_cmd_addr,
  output logic [15:0]           media_cmd_tag,
  input  logic                  media_cmd_credit,
  output logic                  media_wr_valid,
  input  logic                  media_wr_credit,
  input  logic                  media_ack_valid,
  input  logic [15:0]           media_ack_tag,
  output logic                  media_sync_req,
  input  logic                  media_sync_ack,

  // Write-data lanes in the slices
  output logic                  write_data_capture,
  output logic                  write_data_from_move,
  output logic [1:0]            write_data_move_index,

  // Read control
  output logic                  issue_valid,
  output logic [1:0]            issue_kind,
  output logic [3:0]            issue_payload,
  output logic                  reset_epoch,
  output logic                  barrier_done_valid,
  output logic [11:0]           barrier_done_tag,
  input  logic                  barrier_done_ready,
  input  logic                  return_dropped,
  input  logic                  return_waiting,

  // Registers
  input  logic [6:0]            drain_low_mark,
  input  logic [6:0]            drain_high_mark,
  output logic                  queue_empty,
  output logic [2:0]            barriers_waiting,
  output logic [1:0]            dropped_events,
  output logic                  resync_event
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_BARRIER = 2'd2;

  localparam logic [1:0] KIND_MISS = 2'd0;
  localparam logic [1:0] KIND_PARTIAL = 2'd1;
  localparam logic [1:0] KIND_DRAIN = 2'd2;
  localparam logic [1:0] KIND_MOVE = 2'd3;

  // Commands wait here for credits, and a drain write at the head also waits out a run of read hits in stage M.
  // The sustained workload has used at most 9 of the 24 slots.
  localparam int QUEUE_DEPTH = 24;
  localparam int BARRIER_SLOTS = 4;
  localparam int EPOCHS = 8;

  // Info field layout
  localparam int INFO_ENTRY = 15;
  localparam int INFO_KIND = 13;

  logic m_read;
  logic m_barrier;

  assign m_read = request_valid && (request_op == OP_READ);
  assign m_barrier = request_valid && (request_op == OP_BARRIER);

  // Reset epoch

  // These two flops have no reset, because the epoch must toggle once per core reset. Acknowledgments and
  // returns of commands sent before the reset then carry the other epoch and are dropped.
  logic reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n && !reset_seen) begin
      reset_epoch <= !reset_epoch;
    end
  end

  // Barrier epochs and acknowledgment counts

  logic [2:0]                   current_epoch;
  logic [EPOCHS-1:0][11:0]      epoch_count;
  logic [BARRIER_SLOTS-1:0][11:0] barrier_tag;
  logic [BARRIER_SLOTS-1:0][2:0]  barrier_slot_epoch;
  logic [1:0]                   barrier_head;
  logic [1:0]                   barrier_tail;
  logic [2:0]                   barrier_count;
  logic                         barrier_pop;

  logic                         ack_valid;
  logic                         ack_epoch;
  logic [1:0]                   ack_kind;
  logic [12:0]                  ack_tag;
  logic                         ack_fresh;
  logic                         ack_drain;
  logic                         ack_move;
  logic [3:0]                   move_write_outstanding;

  assign barrier_epoch = current_epoch;
  assign barriers_waiting = barrier_count;

  // Register the acknowledgment port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
      ack_epoch <= 1'b0;
      ack_kind <= '0;
      ack_tag <= '0;
    end else begin
      ack_valid <= media_ack_valid;
      ack_epoch <= media_ack_tag[15];
      ack_kind <= media_ack_tag[14:13];
      ack_tag <= media_ack_tag[12:0];
    end
  end

  // Decode the acknowledgment, taking a tag with stray payload bits as unknown
  assign ack_fresh = ack_valid && (ack_epoch == reset_epoch);
  assign ack_drain = ack_fresh && (ack_kind == KIND_DRAIN) && (ack_tag[12:10] == '0)
                  && (epoch_count[ack_tag[9:7]] != '0) && region_open;
  assign ack_move = ack_fresh && (ack_kind == KIND_MOVE) && (ack_tag[12:6] == '0) && ack_tag[3] && !ack_tag[2]
                 && move_write_outstanding[ack_tag[1:0]];

  assign drain_ack = ack_drain;
  assign drain_ack_region = ack_tag[3:0];
  assign drain_ack_epoch = ack_tag[6:4];
  assign move_ack = ack_move;
  assign move_ack_id = ack_tag[1:0];

  // Count writes by epoch, up at allocation and down at acknowledgment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_count <= '0;
    end else begin
      for (int e = 0; e < EPOCHS; e++) begin
        if (allocate && (current_epoch == 3'(e)) && !(ack_drain && (ack_tag[9:7] == 3'(e)))) begin
          epoch_count[e] <= epoch_count[e] + 12'd1;
        end else if (!(allocate && (current_epoch == 3'(e))) && ack_drain && (ack_tag[9:7] == 3'(e))) begin
          epoch_count[e] <= epoch_count[e] - 12'd1;
        end
      end
    end
  end

  // Queue barriers in order and advance the epoch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_epoch <= '0;
      barrier_tail <= '0;
      barrier_head <= '0;
      barrier_count <= '0;
      barrier_tag <= '0;
      barrier_slot_epoch <= '0;
    end else begin
      if (m_barrier) begin
        barrier_tag[barrier_tail] <= request_tag;
        barrier_slot_epoch[barrier_tail] <= current_epoch;
        barrier_tail <= barrier_tail + 2'd1;
        current_epoch <= current_epoch + 3'd1;
      end
      if (barrier_pop) begin
        barrier_head <= barrier_head + 2'd1;
      end
      barrier_count <= barrier_count + {2'd0, m_barrier} - {2'd0, barrier_pop};
    end
  end

  // Answer the oldest barrier once its epoch has drained, which implies every older epoch has
  assign barrier_done_valid = (barrier_count != '0) && (epoch_count[barrier_slot_epoch[barrier_head]] == '0);
  assign barrier_done_tag = barrier_tag[barrier_head];
  assign barrier_pop = barrier_done_valid && barrier_done_ready;

  // Pops are not counted here, so a slot frees one cycle late. The port is also held once the current epoch has
  // 3,072 unacknowledged writes, so its count cannot wrap while acknowledgments are withheld.
  logic [11:0] current_count;

  assign current_count = epoch_count[current_epoch];
  assign barrier_room = (({1'b0, barrier_count} + {3'd0, m_barrier} + {3'd0, request_ready}) <= 4'd3)
                     && (current_count < 12'd3072);

  // Slot arbitration

  // One command per cycle enters the translation pipeline. A read in stage M keeps the slot whether it hits
  // or not, because the match result arrives too late to hand the slot to anyone else.
  logic [4:0] committed;
  logic [4:0] committed_next;
  logic       claim_allowed;
  logic       claim_any;
  logic       slot_unused;
  logic       pressure;
  logic       drain_wanted;
  logic       pop;
  logic       pop_ready;
  logic       pop_before_match;
  logic       queue_pop;
  logic [3:0] rewrite_pending;

  // Other claims leave room for the read that may be accepted now and the one after it, so only host read
  // misses can fill the queue and hold the port
  assign claim_allowed = !m_read && ({1'b0, committed} + 6'd2 + {5'd0, request_ready} <= 6'(QUEUE_DEPTH));

  // The pick in stage T still counts as Pending, so leave it out of the marks
  logic [6:0] pending_left;

  assign pending_left = pending_count - {6'd0, select_valid};
  assign pressure = (barrier_count != '0) || (pending_left > drain_high_mark);
  assign drain_wanted = (pending_left > drain_low_mark) || (barrier_count != '0) || entry_held;

  assign partial_claim = claim_allowed && partial_waiting;
  assign move_command_ready = claim_allowed && !partial_waiting && move_command_valid;
  assign pick_enable = claim_allowed && !partial_waiting && !move_command_valid && drain_wanted && eligible_any;
  assign claim_any = m_read || partial_claim || move_command_ready || pick_enable;

  // Slot register
  logic                  slot_claimed;
  logic                  slot_valid;
  logic [30:0]           slot_address;
  logic                  slot_physical;
  logic [1:0]            slot_kind;
  logic [12:0]           slot_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_claimed <= 1'b0;
      slot_valid <= 1'b0;
      slot_address <= '0;
      slot_physical <= 1'b0;
      slot_kind <= '0;
      slot_payload <= '0;
    end else begin
      slot_claimed <= claim_any;
      slot_valid <= (m_read && read_miss) || partial_claim || move_command_ready;
      if (m_read) begin
        slot_address <= {1'b0, request_addr};
        slot_physical <= 1'b0;
        slot_kind <= KIND_MISS;
        slot_payload <= {1'b0, request_tag};
      end else if (partial_claim) begin
        slot_address <= {1'b0, partial_address};
        slot_physical <= 1'b0;
        slot_kind <= KIND_PARTIAL;
        slot_payload <= {9'd0, partial_buffer};
      end else if (move_command_ready) begin
        slot_address <= move_command_address;
        slot_physical <= 1'b1;
        slot_kind <= KIND_MOVE;
        slot_payload <= {7'd0, move_command_buffer, move_command_write, 1'b0, move_command_id};
      end
    end
  end

  // Confirmed drain selection
  logic [2:0] region_epoch_selected;

  assign region_epoch_selected = region_epoch[select_address[29:26]];
  assign drain_select = select_confirm;
  assign drain_select_address = select_address;

  // Pipeline entry register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xlat_in_valid <= 1'b0;
      xlat_in_address <= '0;
      xlat_in_physical <= 1'b0;
      xlat_in_info <= '0;
    end else begin
      xlat_in_valid <= slot_valid || select_confirm;
      if (select_confirm) begin
        xlat_in_address <= {1'b0, select_address};
        xlat_in_physical <= 1'b0;
        xlat_in_info <= {select_entry, KIND_DRAIN, 3'd0, select_epoch, region_epoch_selected, select_address[29:26]};
      end else begin
        xlat_in_address <= slot_address;
        xlat_in_physical <= slot_physical;
        xlat_in_info <= {6'd0, slot_kind, slot_payload};
      end
    end
  end

  // Count every claimed command until it leaves the queue, and give back slots that went unused
  assign slot_unused = slot_claimed && !slot_valid && !(select_valid && select_confirm);
  assign committed_next = committed + {4'd0, claim_any} - {4'd0, queue_pop} - {4'd0, slot_unused};

  // Judge the room without a drain that pops beside a read miss, so that the match result stays off the path to
  // host_req_ready. Such a pop is then counted one cycle late.
  logic [4:0] committed_bound;

  assign committed_bound = committed + {4'd0, claim_any} - {4'd0, pop_before_match} - {4'd0, slot_unused};
  assign command_room = ({1'b0, committed_bound} + {5'd0, request_ready} + 6'd1) <= 6'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= '0;
    end else begin
      committed <= committed_next;
    end
  end

  // Command queue

  logic                  rewrite_valid;
  logic [30:0]           rewrite_command_address;
  logic [INFO_WIDTH-1:0] rewrite_info;

  wire  [30:0]                            queue_address [QUEUE_DEPTH];
  wire  [INFO_WIDTH-1:0]                  queue_info [QUEUE_DEPTH];
  logic [4:0]                             queue_head;
  logic [4:0]                             queue_tail;
  logic [4:0]                             queue_count;
  logic [30:0]                            head_address;
  logic [INFO_WIDTH-1:0]                  head_info;
  logic [1:0]                             head_kind;
  logic                                   head_write;
  logic                                   head_drain;

  // Write each slot through its own clock gate
  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    logic                  slot_clk;
    logic [30:0]           address;
    logic [INFO_WIDTH-1:0] info;

    wpq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((xlat_out_valid && (queue_tail == 5'(q))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        address <= '0;
        info <= '0;
      end else begin
        address <= xlat_out_address;
        info <= xlat_out_info;
      end
    end

    assign queue_address[q] = address;
    assign queue_info[q] = info;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (xlat_out_valid) begin
        queue_tail <= (queue_tail == 5'(QUEUE_DEPTH - 1)) ? 5'd0 : queue_tail + 5'd1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 5'(QUEUE_DEPTH - 1)) ? 5'd0 : queue_head + 5'd1;
      end
      queue_count <= queue_count + {4'd0, xlat_out_valid} - {4'd0, queue_pop};
    end
  end

  assign head_address = rewrite_valid ? rewrite_command_address : queue_address[queue_head];
  assign head_info = rewrite_valid ? rewrite_info : queue_info[queue_head];
  assign head_kind = head_info[INFO_KIND +: 2];
  assign head_drain = head_kind == KIND_DRAIN;
  assign head_write = head_drain || ((head_kind == KIND_MOVE) && head_info[3]);

  // Credit handshake

  // Only Run counts credits and sends. An acknowledge seen in Run means that the sequencer was reset alone, so
  // the credits are dropped and the handshake starts again from Sync.
  logic sync_ack_in;
  logic sync_state;
  logic release_state;
  logic run_state;
  logic run_leave;
  logic sending;

  assign run_leave = run_state && sync_ack_in;
  assign sending = run_state && !sync_ack_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_ack_in <= 1'b0;
      sync_state <= 1'b1;
      release_state <= 1'b0;
      run_state <= 1'b0;
      resync_event <= 1'b0;
    end else begin
      sync_ack_in <= media_sync_ack;
      sync_state <= (sync_state && !sync_ack_in) || run_leave;
      release_state <= (sync_state || release_state) && sync_ack_in;
      run_state <= (release_state && !sync_ack_in) || sending;
      resync_event <= run_leave;
    end
  end

  // Hold the request high through the core reset as well
  assign media_sync_req = sync_state || !rst_n;

  // Credits

  logic       command_credit_in;
  logic       write_credit_in;
  logic [4:0] command_credits;
  logic [4:0] write_credits;

  // Register the credit pins and count from zero, only while running
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_credit_in <= 1'b0;
      write_credit_in <= 1'b0;
      command_credits <= '0;
      write_credits <= '0;
    end else begin
      command_credit_in <= media_cmd_credit;
      write_credit_in <= media_wr_credit;
      if (!sending) begin
        command_credits <= '0;
        write_credits <= '0;
      end else begin
        command_credits <= command_credits + {4'd0, command_credit_in} - {4'd0, pop};
        write_credits <= write_credits + {4'd0, write_credit_in} - {4'd0, pop && head_write};
      end
    end
  end

  // Issue

  // A drain write reads its row at the edge after the pop, so it pops only when stage M holds no read hit,
  // which owns the SRAM read port in that cycle. A read miss leaves the port to the drain, so a run of host
  // reads cannot stop the queue behind a drain write while the misses pile up in it. The queue waits until
  // every lost move write has been sent again, because a read behind them may name a moving line.
  assign pop_ready = sending && (rewrite_valid || ((queue_count != '0) && (rewrite_pending == '0))) && (command_credits != '0)
                  && (!head_write || (write_credits != '0));
  assign pop = pop_ready && (!head_drain || !m_read || read_miss);
  assign pop_before_match = pop_ready && !rewrite_valid && (!head_drain || !m_read);
  assign queue_pop = pop && !rewrite_valid;
  assign drain_read = pop && head_drain;
  assign drain_read_entry = head_info[INFO_ENTRY +: 6];

  logic                  issue1_valid;
  logic [30:0]           issue1_address;
  logic [14:0]           issue1_info;
  logic                  issue2_valid;
  logic [30:0]           issue2_address;
  logic [14:0]           issue2_info;
  logic                  issue2_write;
  logic                  command_valid;
  logic                  write_valid;

  // Step through the row read and the data out of the SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue1_valid <= 1'b0;
      issue1_address <= '0;
      issue1_info <= '0;
      issue2_valid <= 1'b0;
      issue2_address <= '0;
      issue2_info <= '0;
    end else begin
      issue1_valid <= pop;
      issue1_address <= head_address;
      issue1_info <= head_info[14:0];
      issue2_valid <= issue1_valid;
      issue2_address <= issue1_address;
      issue2_info <= issue1_info;
    end
  end

  assign issue2_write = (issue2_info[14:13] == KIND_DRAIN) || ((issue2_info[14:13] == KIND_MOVE) && issue2_info[3]);

  assign write_data_capture = issue2_valid && issue2_write;
  assign write_data_from_move = issue2_info[14:13] == KIND_MOVE;
  assign write_data_move_index = issue2_info[5:4];

  assign issue_valid = issue2_valid;
  assign issue_kind = issue2_info[14:13];
  assign issue_payload = issue2_info[3:0];

  // Register the command port, write data leaves in the same cycle from the slices. A command still in the issue
  // stages when the block leaves Run is dropped, like the commands that the sequencer lost in its reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      write_valid <= 1'b0;
      media_cmd_op <= 1'b0;
      media_cmd_addr <= '0;
      media_cmd_tag <= '0;
    end else begin
      command_valid <= issue2_valid && sending;
      write_valid <= issue2_valid && issue2_write && sending;
      media_cmd_op <= issue2_write;
      media_cmd_addr <= issue2_address;
      media_cmd_tag <= {reset_epoch, issue2_info};
    end
  end

  assign media_cmd_valid = command_valid && rst_n;
  assign media_wr_valid = write_valid && rst_n;

  // Track move writes on the media
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_write_outstanding <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (issue2_valid && (issue2_info[14:13] == KIND_MOVE) && issue2_info[3] && (issue2_info[1:0] == 2'(m))) begin
          move_write_outstanding[m] <= 1'b1;
        end else if (ack_move && (ack_tag[1:0] == 2'(m))) begin
          move_write_outstanding[m] <= 1'b0;
        end
      end
    end
  end

  // Lost move writes

  // Send again, ahead of the queue, each move write that left the queue
  // before a resynchronization and has no acknowledgment. The sequencer may
  // have lost it while the next move's write overwrote its source line, and
  // the mapper keeps the data in the move's buffer until the acknowledgment.
  logic       run_enter;
  logic       rewrite_found;
  logic [1:0] rewrite_pick;
  logic       rewrite_load;
  logic [1:0] rewrite_id;
  logic [1:0] rewrite_command_buffer;

  assign run_enter = release_state && !sync_ack_in;

  always_comb begin
    rewrite_found = 1'b0;
    rewrite_pick = '0;
    for (int m = 0; m < 4; m++) begin
      if (!rewrite_found && rewrite_pending[m]) begin
        rewrite_found = 1'b1;
        rewrite_pick = 2'(m);
      end
    end
  end

  assign rewrite_slot = rewrite_pick;
  assign rewrite_load = rewrite_found && !rewrite_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewrite_pending <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (run_enter) begin
          rewrite_pending[m] <= move_write_outstanding[m] && !(ack_move && (ack_tag[1:0] == 2'(m)))
                             && !(rewrite_valid && (rewrite_id == 2'(m)));
        end else if (rewrite_load && (rewrite_pick == 2'(m))) begin
          rewrite_pending[m] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewrite_valid <= 1'b0;
    end else if (rewrite_load) begin
      rewrite_valid <= 1'b1;
    end else if (pop) begin
      rewrite_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rewrite_load) begin
      rewrite_command_address <= rewrite_address;
      rewrite_id <= rewrite_pick;
      rewrite_command_buffer <= rewrite_buffer;
    end
  end

  always_comb begin
    rewrite_info = '0;
    rewrite_info[INFO_KIND +: 2] = KIND_MOVE;
    rewrite_info[5:0] = {rewrite_command_buffer, 1'b1, 1'b0, rewrite_id};
  end

  // Starvation

  // Host reads own the slot and the SRAM read port. Hold host_req_ready low for one cycle after 16 cycles in
  // which a media return was not taken, and for three cycles after 16 in which the drain had work under
  // pressure and was blocked. A Pending entry that host reads keep pinned counts as blocked work in every
  // cycle, also between reads. Three cycles with no read in stage M free it, make it eligible and let the
  // drain pick it.
  logic       head_ready;
  logic       drain_blocked;
  logic [3:0] drain_wait;
  logic [3:0] return_wait;
  logic       drain_starved;
  logic       return_starved;
  logic [1:0] starve_left;

  assign head_ready = (queue_count != '0) && head_drain && (command_credits != '0) && (write_credits != '0);
  assign drain_blocked = pressure && ((m_read && (eligible_any || head_ready)) || pinned_any);
  assign drain_starved = drain_blocked && (drain_wait == 4'd15);
  assign return_starved = return_waiting && (return_wait == 4'd15);
  assign starve_hold = drain_starved || return_starved || (starve_left != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_wait <= '0;
      return_wait <= '0;
      starve_left <= '0;
    end else begin
      starve_left <= drain_starved ? 2'd2 : starve_left - {1'b0, starve_left != '0};
      drain_wait <= (drain_blocked && !starve_hold) ? drain_wait + 4'd1 : 4'd0;
      return_wait <= (return_waiting && !starve_hold) ? return_wait + 4'd1 : 4'd0;
    end
  end

  // Status

  assign queue_empty = (occupancy == '0) && (committed == '0) && !request_valid && !issue1_valid && !issue2_valid
                    && !command_valid && !rewrite_valid && (rewrite_pending == '0);

  // Count dropped acknowledgments and returns, up to two a cycle
  logic ack_dropped;

  assign ack_dropped = ack_valid && !ack_drain && !ack_move;
  assign dropped_events = {1'b0, ack_dropped} + {1'b0, return_dropped};

endmodule
