// Media sequencer model

module wpq_media_model
  import wpq_reference::*;
(
  input  logic         clk,
  input  logic         active,
  input  longint       cycle,
  input  logic         block_in_reset,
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

  localparam int CREDITS = 16;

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
  } event_t;

  // Settings, changed by the bench between phases
  int read_latency = 40;
  int read_spread = 20;
  int ack_latency = 60;
  int ack_spread = 30;
  bit hold_execution = 0;
  bit hold_acks = 0;
  bit in_order = 0;

  // State
  logic [511:0] store [logic [30:0]];
  command_t queue[$];
  event_t returns[$];
  event_t acks[$];
  command_t log[$];
  int block_credits;
  int block_data_credits;
  int credits_owed;
  int data_credits_owed;
  int start_delay;
  int release_delay;
  bit presenting;
  longint commands;
  longint reads;
  longint writes;
  longint return_stall_cycles;
  longint last_return_due;
  longint last_ack_due;

  initial begin
    media_cmd_credit = 0;
    media_wr_credit = 0;
    media_rd_valid = 0;
    media_rd_tag = '0;
    media_rd_data = '0;
    media_ack_valid = 0;
    media_ack_tag = '0;
    block_credits = 0;
    block_data_credits = 0;
    credits_owed = 0;
    data_credits_owed = 0;
    start_delay = 4;
    release_delay = 0;
    presenting = 0;
    commands = 0;
    reads = 0;
    writes = 0;
    return_stall_cycles = 0;
    last_return_due = 0;
    last_ack_due = 0;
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
    acks.push_back(item);
  endfunction

  function automatic string describe();
    return $sformatf("media: last command at cycle %0d, %0d commands queued, %0d returns and %0d acknowledgments due, return offered %0d, block holds %0d and %0d credits, %0d and %0d owed", log.size() > 0 ? log[log.size() - 1].issue_cycle : 0, queue.size(), returns.size(), acks.size(), presenting, block_credits, block_data_credits, credits_owed, data_credits_owed);
  endfunction


  // Take commands against the credits granted
  always @(posedge clk) begin
    if (media_cmd_valid) begin
      command_t command;
      if (block_credits == 0) fail($sformatf("command %0h to %0h without a command credit", media_cmd_tag, media_cmd_addr));
      block_credits--;
      if (media_cmd_op) begin
        if (!media_wr_valid) fail($sformatf("write command %0h without its data in the same cycle", media_cmd_tag));
        if (block_data_credits == 0) fail("write data without a write-data credit");
        block_data_credits--;
      end
      command.issue_cycle = cycle;
      command.op = media_cmd_op;
      command.addr = media_cmd_addr;
      command.tag = media_cmd_tag;
      command.data = media_wr_data;
      command.be = media_cmd_op ? media_wr_be : '0;
      if (queue.size() >= CREDITS) fail("command queue overflow");
      queue.push_back(command);
      log.push_back(command);
      commands++;
    end else if (media_wr_valid) begin
      fail("write data without a write command");
    end
    if (media_cmd_credit) block_credits++;
    if (media_wr_credit) block_data_credits++;

    // Count the credits that the block held as returned, and grant them again once it is out of reset
    if (block_in_reset) begin
      credits_owed += block_credits;
      data_credits_owed += block_data_credits;
      block_credits = 0;
      block_data_credits = 0;
      release_delay = 4;
    end else if (release_delay > 0) begin
      release_delay--;
    end
  end


  // Execute one command per cycle, in order
  always @(posedge clk) begin
    if (active && start_delay > 0) begin
      start_delay--;
      if (start_delay == 0) begin
        credits_owed += CREDITS;
        data_credits_owed += CREDITS;
      end
    end
    if (active && !hold_execution && queue.size() > 0) begin
      command_t command;
      event_t item;
      command = queue.pop_front();
      item.issue_cycle = command.issue_cycle;
      item.tag = command.tag;
      item.addr = command.addr;
      item.be = command.be;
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
        returns.push_back(item);
        reads++;
      end
      credits_owed++;
    end
  end

  // Return credits, one of each kind per cycle
  always @(posedge clk) begin
    media_cmd_credit <= 0;
    media_wr_credit <= 0;
    if (active && !block_in_reset && release_delay == 0 && credits_owed > 0) begin
      media_cmd_credit <= 1;
      credits_owed--;
    end
    if (active && !block_in_reset && release_delay == 0 && data_credits_owed > 0) begin
      media_wr_credit <= 1;
      data_credits_owed--;
    end
  end

  // Read returns, held until taken
  always @(posedge clk) begin
    if (presenting && media_rd_ready) begin
      presenting = 0;
      media_rd_valid <= 0;
    end else if (presenting) begin
      return_stall_cycles++;
    end
    if (!presenting && returns.size() > 0) begin
      int pick;
      pick = -1;
      foreach (returns[i]) begin
        if (returns[i].due > cycle) continue;
        if (pick < 0 || (in_order ? i < pick : ($urandom % 2) == 1)) pick = i;
        if (in_order) break;
      end
      if (pick >= 0) begin
        media_rd_valid <= 1;
        media_rd_tag <= returns[pick].tag;
        media_rd_data <= returns[pick].data;
        returns.delete(pick);
        presenting = 1;
      end
    end
  end

  // Acknowledgments, never held back by the block
  always @(posedge clk) begin
    media_ack_valid <= 0;
    if (!hold_acks && acks.size() > 0) begin
      int pick;
      pick = -1;
      foreach (acks[i]) begin
        if (acks[i].due > cycle) continue;
        if (pick < 0 || (in_order ? i < pick : ($urandom % 2) == 1)) pick = i;
        if (in_order) break;
      end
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
