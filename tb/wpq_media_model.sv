// Media sequencer model

module wpq_media_model
  import wpq_reference::*;
(
  input  logic         clk,
  input  logic         active,
  input  longint       cycle,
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
  output logic [15:0]  media_rd_tag,
  output logic [511:0] media_rd_data,
  input  logic         media_rd_ready,
  output logic         media_ack_valid,
  output logic [15:0]  media_ack_tag
);

  localparam int CREDIT_LIMIT = 16;

  // A block that has just been told to stop may still send for this many edges
  localparam int SETTLE_CYCLES = 4;

  typedef enum {SYNC_RUN, SYNC_DRAIN, SYNC_ACK} sync_state_t;

  typedef struct {
    longint issue_cycle;
    logic op;
    logic [30:0] addr;
    logic [15:0] tag;
    logic [511:0] data;
    logic [63:0] be;
  } command_t;

  typedef struct {
    longint due;
    longint issue_cycle;
    logic [15:0] tag;
    logic [511:0] data;
    logic [30:0] addr;
    logic [63:0] be;
    bit credit;
  } event_t;

  // Settings, changed by the bench between phases
  int credits = CREDIT_LIMIT;
  int credit_interval = 1;
  int sync_delay = 2;
  int release_delay = 0;
  int read_latency = 40;
  int read_spread = 20;
  int ack_latency = 60;
  int ack_spread = 30;
  bit hold_execution = 0;
  bit hold_from_move_write = 0;
  bit hold_move_writes = 0;
  bit hold_acks = 0;
  bit hold_returns = 0;
  bit in_order = 0;
  bit credit_on_return = 0;

  // State
  logic [511:0] store [logic [30:0]];
  command_t queue[$];
  event_t returns[$];
  event_t acks[$];
  command_t log[$];
  sync_state_t sync_state;
  bit seen_request;
  longint request_low_since;
  bit discarding;
  bit reset_pending;
  longint settle_until;
  longint grant_from;
  longint last_grant;
  longint last_data_grant;
  int block_credits;
  int block_data_credits;
  int credits_owed;
  int data_credits_owed;
  bit presenting;
  bit presented_credit;
  longint commands;
  longint reads;
  longint writes;
  longint handshakes;
  longint sequencer_resets;
  longint lost_commands;
  longint return_stall_cycles;
  longint last_return_due;
  longint last_ack_due;
  longint last_handshake_cycle;
  longint first_grant_cycle;

  initial begin
    media_sync_ack = 0;
    media_cmd_credit = 0;
    media_wr_credit = 0;
    media_rd_valid = 0;
    media_rd_tag = '0;
    media_rd_data = '0;
    media_ack_valid = 0;
    media_ack_tag = '0;
    sync_state = SYNC_RUN;
    seen_request = 0;
    request_low_since = -1;
    discarding = 0;
    reset_pending = 0;
    settle_until = 0;
    grant_from = 0;
    last_grant = 0;
    last_data_grant = 0;
    block_credits = 0;
    block_data_credits = 0;
    credits_owed = 0;
    data_credits_owed = 0;
    presenting = 0;
    presented_credit = 0;
    commands = 0;
    reads = 0;
    writes = 0;
    handshakes = 0;
    sequencer_resets = 0;
    lost_commands = 0;
    return_stall_cycles = 0;
    last_return_due = 0;
    last_ack_due = 0;
    last_handshake_cycle = -1;
    first_grant_cycle = -1;
  end

  task automatic fail(string text);
    $display("BENCH FAIL: media model, cycle %0d: %s", cycle, text);
    $finish;
  endtask

  function automatic longint latency(int base, int spread);
    if (spread == 0) return base;
    return base - spread + ($urandom % (2 * spread + 1));
  endfunction

  function automatic logic [511:0] line_value(logic [30:0] addr);
    if (!store.exists(addr)) return '0;
    return store[addr];
  endfunction

  // Inject a return or acknowledgment that the block never asked for
  function automatic void inject_return(logic [15:0] tag);
    event_t item;
    item.due = cycle;
    item.issue_cycle = cycle;
    item.tag = tag;
    item.data = random_line();
    item.addr = '0;
    item.be = '0;
    item.credit = 0;
    returns.push_back(item);
  endfunction

  function automatic void inject_ack(logic [15:0] tag);
    event_t item;
    item.due = cycle;
    item.issue_cycle = -1;
    item.tag = tag;
    item.data = '0;
    item.addr = '0;
    item.be = '0;
    item.credit = 0;
    acks.push_back(item);
  endfunction

  // Reset the sequencer alone at the next edge, losing its commands, returns and acknowledgments
  function automatic void reset_sequencer();
    reset_pending = 1;
  endfunction

  // Commands taken and not yet executed, and events not yet delivered
  function automatic bit idle();
    return queue.size() == 0 && returns.size() == 0 && acks.size() == 0 && !presenting;
  endfunction

  // Start again from power-on, with an empty media, once the sequencer is idle
  function automatic void clear_media();
    store.delete();
    log.delete();
    commands = 0;
    reads = 0;
    writes = 0;
    return_stall_cycles = 0;
  endfunction

  function automatic void default_settings();
    credits = CREDIT_LIMIT;
    credit_interval = 1;
    sync_delay = 2;
    release_delay = 0;
    read_latency = 40;
    read_spread = 20;
    ack_latency = 60;
    ack_spread = 30;
    hold_execution = 0;
    hold_from_move_write = 0;
    hold_move_writes = 0;
    hold_acks = 0;
    hold_returns = 0;
    in_order = 0;
    credit_on_return = 0;
  endfunction

  function automatic string describe();
    string state = sync_state == SYNC_RUN ? "run" : sync_state == SYNC_DRAIN ? "drain" : "acknowledged";
    return $sformatf("media: handshake %s, last command at cycle %0d, %0d commands queued, %0d returns and %0d acknowledgments due, return offered %0d, block holds %0d and %0d credits, %0d and %0d owed", state, log.size() > 0 ? log[log.size() - 1].issue_cycle : 0, queue.size(), returns.size(), acks.size(), presenting, block_credits, block_data_credits, credits_owed, data_credits_owed);
  endfunction

  // Pick a due event, in order or at random
  function automatic int pick_due(ref event_t events[$]);
    int pick = -1;
    foreach (events[i]) begin
      if (events[i].due > cycle) continue;
      if (pick < 0 || (in_order ? i < pick : ($urandom % 2) == 1)) pick = i;
      if (in_order) break;
    end
    return pick;
  endfunction

  // First command that is neither a move write nor behind a held command to the same line
  function automatic int first_unheld();
    logic [30:0] held[$];
    foreach (queue[i]) begin
      bit blocked = queue[i].op && queue[i].tag[14:13] == 2'd3;
      foreach (held[h]) if (held[h] == queue[i].addr) blocked = 1;
      if (!blocked) return i;
      held.push_back(queue[i].addr);
    end
    return -1;
  endfunction

  // One process for the whole sequencer, so that the handshake, the credit counts and execution see each other in a fixed order
  always @(posedge clk) begin
    media_cmd_credit <= 0;
    media_wr_credit <= 0;
    media_ack_valid <= 0;

    // Reset the sequencer alone and raise the acknowledgment while the request is low
    if (reset_pending) begin
      reset_pending = 0;
      lost_commands += queue.size();
      queue.delete();
      returns.delete();
      acks.delete();
      presenting = 0;
      presented_credit = 0;
      media_rd_valid <= 0;
      block_credits = 0;
      block_data_credits = 0;
      credits_owed = 0;
      data_credits_owed = 0;
      sync_state = SYNC_ACK;
      seen_request = 0;
      discarding = 1;
      settle_until = cycle + SETTLE_CYCLES;
      media_sync_ack <= 1;
      sequencer_resets++;
    end

    // Take commands against the credits granted since the last handshake. The
    // port is judged only once the bench has reset the block, because a netlist
    // starts from random flop values and its outputs mean nothing before that.
    if (active && media_cmd_valid && media_cmd_op && !media_wr_valid) fail($sformatf("write command %0h without its data in the same cycle", media_cmd_tag));
    if (active && media_wr_valid && !(media_cmd_valid && media_cmd_op)) fail("write data without a write command");
    if (active && media_cmd_valid) begin
      if (sync_state != SYNC_RUN && cycle > settle_until) begin
        fail($sformatf("command %0h to %0h sent during the credit handshake", media_cmd_tag, media_cmd_addr));
      end else if (discarding) begin
        lost_commands++;
      end else begin
        command_t command;
        if (block_credits == 0) fail($sformatf("credit overrun: command %0h to %0h beyond the %0d command credits granted", media_cmd_tag, media_cmd_addr, credits));
        block_credits--;
        if (media_cmd_op) begin
          if (block_data_credits == 0) fail($sformatf("credit overrun: write data beyond the %0d write-data credits granted", credits));
          block_data_credits--;
        end
        command.issue_cycle = cycle;
        command.op = media_cmd_op;
        command.addr = media_cmd_addr;
        command.tag = media_cmd_tag;
        command.data = media_wr_data;
        command.be = media_cmd_op ? media_wr_be : '0;
        if (queue.size() >= credits) fail("credit overrun: more commands held than credits granted");
        queue.push_back(command);
        log.push_back(command);
        commands++;

        // Stop execution at the first move write taken, which is then held with its credit
        if (hold_from_move_write && command.op && command.tag[14:13] == 2'd3) hold_execution = 1;
      end
    end
    if (media_cmd_credit) block_credits++;
    if (media_wr_credit) block_data_credits++;
    if (block_credits > CREDIT_LIMIT || block_data_credits > CREDIT_LIMIT) fail($sformatf("credit overrun: block holds %0d and %0d credits, more than %0d", block_credits, block_data_credits, CREDIT_LIMIT));

    // Execute one command per cycle, in order per line
    if (active && !hold_execution && queue.size() > 0 && (!hold_move_writes || first_unheld() >= 0)) begin
      command_t command;
      event_t item;
      int pick;
      pick = hold_move_writes ? first_unheld() : 0;
      command = queue[pick];
      queue.delete(pick);
      item.issue_cycle = command.issue_cycle;
      item.tag = command.tag;
      item.addr = command.addr;
      item.be = command.be;
      item.credit = 0;
      if (command.op) begin
        store[command.addr] = merge(line_value(command.addr), command.data, command.be);
        item.data = command.data;
        item.due = cycle + latency(ack_latency, ack_spread);
        if (in_order && item.due < last_ack_due) item.due = last_ack_due;
        last_ack_due = item.due;
        acks.push_back(item);
        writes++;
        data_credits_owed++;
      end else begin
        item.data = line_value(command.addr);
        item.due = cycle + latency(read_latency, read_spread);
        if (in_order && item.due < last_return_due) item.due = last_return_due;
        last_return_due = item.due;
        item.credit = credit_on_return;
        returns.push_back(item);
        reads++;
      end

      // A read's command credit comes back with its data when the sequencer has no return buffer of its own
      if (!item.credit) credits_owed++;
    end

    // Credit handshake
    case (sync_state)
      SYNC_RUN: begin
        if (active && media_sync_req) begin
          sync_state = SYNC_DRAIN;
          settle_until = cycle + SETTLE_CYCLES;
        end
      end
      SYNC_DRAIN: begin
        if (queue.size() == 0 && cycle >= settle_until + sync_delay) begin
          foreach (returns[i]) returns[i].credit = 0;
          presented_credit = 0;
          block_credits = 0;
          block_data_credits = 0;
          credits_owed = credits;
          data_credits_owed = credits;
          seen_request = 1;
          sync_state = SYNC_ACK;
          media_sync_ack <= 1;
        end
      end
      SYNC_ACK: begin
        if (media_sync_req) begin
          seen_request = 1;
          request_low_since = -1;
        end else if (seen_request && request_low_since < 0) begin
          request_low_since = cycle;
        end
        if (seen_request && !media_sync_req && cycle >= request_low_since + release_delay) begin
          sync_state = SYNC_RUN;
          discarding = 0;
          block_credits = 0;
          block_data_credits = 0;
          credits_owed = credits;
          data_credits_owed = credits;
          grant_from = cycle + 1;
          first_grant_cycle = -1;
          last_handshake_cycle = cycle;
          handshakes++;
          media_sync_ack <= 0;
        end
      end
      default: ;
    endcase

    // Return credits, spaced by the credit interval
    if (active && sync_state == SYNC_RUN && cycle >= grant_from) begin
      if (credits_owed > 0 && cycle - last_grant >= credit_interval) begin
        media_cmd_credit <= 1;
        credits_owed--;
        last_grant = cycle;
        if (first_grant_cycle < 0) first_grant_cycle = cycle + 1;
      end
      if (data_credits_owed > 0 && cycle - last_data_grant >= credit_interval) begin
        media_wr_credit <= 1;
        data_credits_owed--;
        last_data_grant = cycle;
      end
    end

    // Read returns, held until taken
    if (presenting && media_rd_ready) begin
      presenting = 0;
      media_rd_valid <= 0;
      if (presented_credit) credits_owed++;
    end else if (presenting) begin
      return_stall_cycles++;
    end
    if (!presenting && !hold_returns && returns.size() > 0) begin
      int pick;
      pick = pick_due(returns);
      if (pick >= 0) begin
        media_rd_valid <= 1;
        media_rd_tag <= returns[pick].tag;
        media_rd_data <= returns[pick].data;
        presented_credit = returns[pick].credit;
        returns.delete(pick);
        presenting = 1;
      end
    end

    // Acknowledgments, never held back by the block
    if (!hold_acks && acks.size() > 0) begin
      int pick;
      pick = pick_due(acks);
      if (pick >= 0) begin
        media_ack_valid <= 1;
        media_ack_tag <= acks[pick].tag;
        if (acks[pick].issue_cycle >= 0) begin
          media_write record;
          record = new();
          record.issue_cycle = acks[pick].issue_cycle;
          record.ack_cycle = cycle + 1;
          record.addr = acks[pick].addr;
          record.data = acks[pick].data;
          record.be = acks[pick].be;
          record_acknowledged(record);
        end
        acks.delete(pick);
      end
    end
  end

endmodule
