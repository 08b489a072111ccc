// Wear-leveling address mapper

module wpq_mapper #(
  parameter int INFO_WIDTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Translation pipeline
  input  logic                  xlat_in_valid,
  input  logic [30:0]           xlat_in_address,
  input  logic                  xlat_in_physical,
  input  logic [INFO_WIDTH-1:0] xlat_in_info,
  output logic                  xlat_out_valid,
  output logic [30:0]           xlat_out_address,
  output logic [INFO_WIDTH-1:0] xlat_out_info,

  // Move engine
  output logic                  move_command_valid,
  output logic                  move_command_write,
  output logic [30:0]           move_command_address,
  output logic [1:0]            move_command_id,
  output logic [1:0]            move_command_buffer,
  input  logic                  move_command_ready,
  input  logic                  move_read_done,
  input  logic [1:0]            move_read_id,
  input  logic                  move_ack,
  input  logic [1:0]            move_ack_id,
  output logic [3:0]            reserve_valid,
  output logic [3:0][29:0]      reserve_line,
  input  logic [3:0]            reserve_held,
  output logic [15:0]           region_hold,
  input  logic [1:0]            rewrite_slot,
  output logic [30:0]           rewrite_address,
  output logic [1:0]            rewrite_buffer,

  // Region drain counts
  output logic [15:0][2:0]      region_epoch,
  output logic                  region_open,
  input  logic                  drain_select,
  input  logic [29:0]           drain_select_address,
  input  logic                  drain_ack,
  input  logic [3:0]            drain_ack_region,
  input  logic [2:0]            drain_ack_epoch,

  // Register access
  input  logic                  map_register_valid,
  input  logic                  map_register_write,
  input  logic [3:0]            map_register_region,
  input  logic [2:0]            map_register_field,
  input  logic [31:0]           map_register_wdata,
  output logic [31:0]           map_register_rdata,
  input  logic                  move_enable,
  input  logic                  media_resync,
  output logic                  mapper_idle,
  output logic                  move_completed
);

  localparam int REGIONS = 16;
  localparam int SLOTS = 4;
  localparam int MOVE_BUFFERS = 3;

  // Five cycles from xlat_in to xlat_out: three rounds, the start add and the gap skip
  localparam int XLAT_STAGES = 5;

  localparam logic [26:0] LINES = 27'h400_0000;

  // Drain counts hold every drain write in flight. Five barrier epochs of at
  // most 3,074 writes each stay below 2^14.
  localparam int COUNT_WIDTH = 14;

  localparam logic [2:0] FIELD_START = 3'd0;
  localparam logic [2:0] FIELD_GAP = 3'd1;
  localparam logic [2:0] FIELD_KEY0 = 3'd2;
  localparam logic [2:0] FIELD_KEY1 = 3'd3;
  localparam logic [2:0] FIELD_KEY2 = 3'd4;
  localparam logic [2:0] FIELD_DETECT = 3'd5;
  localparam logic [2:0] FIELD_INTERVAL = 3'd6;

  // The order matters: reserve_valid and the ordering checks compare states
  typedef enum logic [3:0] {
    SLOT_IDLE,
    SLOT_INVERSE,
    SLOT_RESERVE,
    SLOT_DRAIN,
    SLOT_READ,
    SLOT_READ_WAIT,
    SLOT_WRITE,
    SLOT_ACK_WAIT,
    SLOT_DONE,
    SLOT_DROPPED
  } slot_state_t;

  typedef enum logic [2:0] {
    INVERSE_IDLE,
    INVERSE_GAP,
    INVERSE_START,
    INVERSE_KEY2,
    INVERSE_KEY1,
    INVERSE_KEY0,
    INVERSE_LAST
  } inverse_step_t;

  // Randomizer rounds
  function automatic logic [12:0] rotate_left(input logic [12:0] value, input int amount);
    return (value << amount) | (value >> (13 - amount));
  endfunction

  function automatic logic [12:0] round_function(input logic [12:0] half, input logic [12:0] key);
    logic [12:0] mixed;
    mixed = half ^ key;
    return mixed ^ rotate_left(mixed, 7) ^ (rotate_left(mixed, 1) & rotate_left(mixed, 2));
  endfunction

  function automatic logic [25:0] forward_round(input logic [25:0] line, input logic [12:0] key);
    return {line[12:0], line[25:13] ^ round_function(line[12:0], key)};
  endfunction

  function automatic logic [25:0] inverse_round(input logic [25:0] line, input logic [12:0] key);
    return {line[12:0] ^ round_function(line[25:13], key), line[25:13]};
  endfunction

  // Region registers
  logic [REGIONS-1:0][25:0] start;
  logic [REGIONS-1:0][26:0] gap;
  logic [REGIONS-1:0][12:0] key0;
  logic [REGIONS-1:0][12:0] key1;
  logic [REGIONS-1:0][12:0] key2;
  logic [REGIONS-1:0][2:0]  epoch;
  logic [REGIONS-1:0][COUNT_WIDTH-1:0] drain_count;
  logic [REGIONS-1:0][COUNT_WIDTH-1:0] drain_count_next;
  logic [REGIONS-1:0][6:0]  interval_count;
  logic [REGIONS-1:0][1:0]  owed;
  logic [REGIONS-1:0]       region_write;
  logic [REGIONS-1:0]       region_ack;
  logic [REGIONS-1:0]       count_up;
  logic [REGIONS-1:0]       count_down;
  logic [REGIONS-1:0]       count_open;
  logic [REGIONS-1:0]       interval_reached;
  logic [REGIONS-1:0]       move_due;
  logic [REGIONS-1:0]       region_flip;
  logic [REGIONS-1:0]       region_clear;
  logic [REGIONS-1:0]       region_mapped;

  // Detector outputs
  logic [REGIONS-1:0]       estimate_request;
  logic [REGIONS-1:0][15:0] hit_count;
  logic [REGIONS-1:0][15:0] write_count;
  logic [REGIONS-1:0][6:0]  interval_minus_one;

  // Move slots
  slot_state_t [SLOTS-1:0]  slot_state;
  logic [SLOTS-1:0][3:0]    slot_region;
  logic [SLOTS-1:0][26:0]   slot_source;
  logic [SLOTS-1:0]         slot_wrap;
  logic [SLOTS-1:0][25:0]   slot_line;
  logic [SLOTS-1:0][1:0]    slot_buffer;
  logic [SLOTS-1:0][2:0]    slot_epoch;
  logic [SLOTS-1:0][COUNT_WIDTH-1:0] slot_count;
  logic [SLOTS-1:0][COUNT_WIDTH-1:0] slot_count_next;
  logic [SLOTS-1:0]         slot_counting;
  logic [SLOTS-1:0]         slot_up;
  logic [SLOTS-1:0]         slot_down;
  logic [SLOTS-1:0]         slot_drained;
  logic [SLOTS-1:0]         slot_open;
  logic [SLOTS-1:0][1:0]    slot_ahead;
  logic [SLOTS-1:0]         slot_ahead_valid;
  logic [SLOTS-1:0]         slot_last;
  logic [SLOTS-1:0]         slot_clean;
  logic [SLOTS-1:0][2:0]    slot_settle;
  logic [SLOTS-1:0][26:0]   slot_next_gap;
  logic [SLOTS-1:0][26:0]   slot_next_source;
  logic [SLOTS-1:0]         slot_flip;
  logic [SLOTS-1:0]         slot_clear;
  logic [MOVE_BUFFERS-1:0]  buffer_busy;

  // Translation pipeline

  logic [3:0]            entry_region;
  logic                  stage_valid [1:XLAT_STAGES];
  logic                  stage_enable [1:XLAT_STAGES];
  logic                  stage_clk [1:XLAT_STAGES];

  logic                  stage1_physical;
  logic [3:0]            stage1_region;
  logic [INFO_WIDTH-1:0] stage1_info;
  logic [26:0]           stage1_line;
  logic [12:0]           stage1_key1;
  logic [12:0]           stage1_key2;
  logic [25:0]           stage1_start;
  logic [26:0]           stage1_gap;

  logic                  stage2_physical;
  logic [3:0]            stage2_region;
  logic [INFO_WIDTH-1:0] stage2_info;
  logic [26:0]           stage2_line;
  logic [12:0]           stage2_key2;
  logic [25:0]           stage2_start;
  logic [26:0]           stage2_gap;

  logic                  stage3_physical;
  logic [3:0]            stage3_region;
  logic [INFO_WIDTH-1:0] stage3_info;
  logic [26:0]           stage3_line;
  logic [25:0]           stage3_start;
  logic [26:0]           stage3_gap;

  logic                  stage4_physical;
  logic [3:0]            stage4_region;
  logic [INFO_WIDTH-1:0] stage4_info;
  logic [26:0]           stage4_line;
  logic [26:0]           stage4_gap;

  logic [3:0]            stage5_region;
  logic [INFO_WIDTH-1:0] stage5_info;
  logic [26:0]           stage5_line;

  logic [REGIONS-1:0]    entry_select;
  logic [12:0]           entry_key0;
  logic [12:0]           entry_key1;
  logic [12:0]           entry_key2;
  logic [25:0]           entry_start;
  logic [26:0]           entry_gap;

  assign entry_region = xlat_in_physical ? xlat_in_address[30:27] : xlat_in_address[29:26];

  // Select the region registers with a one-hot AND-OR, which maps smaller than an indexed read
  always_comb begin
    entry_select = '0;
    entry_select[entry_region] = 1'b1;
    entry_key0 = '0;
    entry_key1 = '0;
    entry_key2 = '0;
    entry_start = '0;
    entry_gap = '0;
    for (int r = 0; r < REGIONS; r++) begin
      entry_key0 |= {13{entry_select[r]}} & key0[r];
      entry_key1 |= {13{entry_select[r]}} & key1[r];
      entry_key2 |= {13{entry_select[r]}} & key2[r];
      entry_start |= {26{entry_select[r]}} & start[r];
      entry_gap |= {27{entry_select[r]}} & gap[r];
    end
  end

  // Carry valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= XLAT_STAGES; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= xlat_in_valid;
      for (int s = 2; s <= XLAT_STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  // Clock each stage only behind a valid command
  assign stage_enable[1] = xlat_in_valid;

  for (genvar s = 2; s <= XLAT_STAGES; s++) begin : g_stage_enable
    assign stage_enable[s] = stage_valid[s-1];
  end

  for (genvar s = 1; s <= XLAT_STAGES; s++) begin : g_stage_gate
    wpq_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable[s] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // Sample the region registers on entry and run the first round
  always_ff @(posedge stage_clk[1]) begin
    stage1_physical <= xlat_in_physical;
    stage1_region <= entry_region;
    stage1_info <= xlat_in_info;
    stage1_key1 <= entry_key1;
    stage1_key2 <= entry_key2;
    stage1_start <= entry_start;
    stage1_gap <= entry_gap;
    if (xlat_in_physical) begin
      stage1_line <= xlat_in_address[26:0];
    end else begin
      stage1_line <= {1'b0, forward_round(xlat_in_address[25:0], entry_key0)};
    end
  end

  // Run the second round
  always_ff @(posedge stage_clk[2]) begin
    stage2_physical <= stage1_physical;
    stage2_region <= stage1_region;
    stage2_info <= stage1_info;
    stage2_key2 <= stage1_key2;
    stage2_start <= stage1_start;
    stage2_gap <= stage1_gap;
    if (stage1_physical) begin
      stage2_line <= stage1_line;
    end else begin
      stage2_line <= {1'b0, forward_round(stage1_line[25:0], stage1_key1)};
    end
  end

  // Run the third round
  always_ff @(posedge stage_clk[3]) begin
    stage3_physical <= stage2_physical;
    stage3_region <= stage2_region;
    stage3_info <= stage2_info;
    stage3_start <= stage2_start;
    stage3_gap <= stage2_gap;
    if (stage2_physical) begin
      stage3_line <= stage2_line;
    end else begin
      stage3_line <= {1'b0, forward_round(stage2_line[25:0], stage2_key2)};
    end
  end

  // Add start modulo the region size
  always_ff @(posedge stage_clk[4]) begin
    stage4_physical <= stage3_physical;
    stage4_region <= stage3_region;
    stage4_info <= stage3_info;
    stage4_gap <= stage3_gap;
    if (stage3_physical) begin
      stage4_line <= stage3_line;
    end else begin
      stage4_line <= {1'b0, stage3_line[25:0] + stage3_start};
    end
  end

  // Step over the gap line
  always_ff @(posedge stage_clk[5]) begin
    stage5_region <= stage4_region;
    stage5_info <= stage4_info;
    if (!stage4_physical && (stage4_line >= stage4_gap)) begin
      stage5_line <= stage4_line + 27'd1;
    end else begin
      stage5_line <= stage4_line;
    end
  end

  assign xlat_out_valid = stage_valid[XLAT_STAGES];
  assign xlat_out_address = {stage5_region, stage5_line};
  assign xlat_out_info = stage5_info;

  // Shared register read

  // The register port, the inverse unit and the divider load share one read
  // multiplexer. The register port always wins, and the other two wait a cycle.
  logic [3:0]    read_region;
  logic [2:0]    read_field;
  logic [31:0]   read_value;
  inverse_step_t inverse_step;
  logic [1:0]    inverse_slot;
  logic [3:0]    inverse_region;
  logic [25:0]   inverse_line;
  logic [26:0]   inverse_operand;
  logic          inverse_wrap;
  logic          inverse_turn;
  logic          divider_busy;
  logic          divider_found;
  logic [3:0]    divider_pick;
  logic          divider_turn;

  assign inverse_turn = (inverse_step != INVERSE_IDLE) && (!map_register_valid || (inverse_step == INVERSE_LAST));
  assign divider_turn = !map_register_valid && (inverse_step == INVERSE_IDLE) && !divider_busy && divider_found;

  always_comb begin
    if (map_register_valid) begin
      read_region = map_register_region;
      read_field = map_register_field;
    end else if (inverse_step != INVERSE_IDLE) begin
      read_region = inverse_region;
      case (inverse_step)
        INVERSE_GAP: read_field = FIELD_GAP;
        INVERSE_START: read_field = FIELD_START;
        INVERSE_KEY2: read_field = FIELD_KEY2;
        INVERSE_KEY1: read_field = FIELD_KEY1;
        default: read_field = FIELD_KEY0;
      endcase
    end else begin
      read_region = divider_pick;
      read_field = FIELD_DETECT;
    end
  end

  logic [REGIONS-1:0] read_select;
  logic [25:0]        read_start;
  logic [26:0]        read_gap;
  logic [12:0]        read_key0;
  logic [12:0]        read_key1;
  logic [12:0]        read_key2;
  logic [31:0]        read_detect;
  logic [8:0]         read_interval;
  logic               read_clk;

  always_comb begin
    read_select = '0;
    read_select[read_region] = 1'b1;
    read_start = '0;
    read_gap = '0;
    read_key0 = '0;
    read_key1 = '0;
    read_key2 = '0;
    read_detect = '0;
    read_interval = '0;
    for (int r = 0; r < REGIONS; r++) begin
      read_start |= {26{read_select[r]}} & start[r];
      read_gap |= {27{read_select[r]}} & gap[r];
      read_key0 |= {13{read_select[r]}} & key0[r];
      read_key1 |= {13{read_select[r]}} & key1[r];
      read_key2 |= {13{read_select[r]}} & key2[r];
      read_detect |= {32{read_select[r]}} & {hit_count[r], write_count[r]};
      read_interval |= {9{read_select[r]}} & {owed[r], interval_minus_one[r]};
    end
  end

  always_comb begin
    case (read_field)
      FIELD_START: read_value = {6'd0, read_start};
      FIELD_GAP: read_value = {5'd0, read_gap};
      FIELD_KEY0: read_value = {19'd0, read_key0};
      FIELD_KEY1: read_value = {19'd0, read_key1};
      FIELD_KEY2: read_value = {19'd0, read_key2};
      FIELD_DETECT: read_value = read_detect;
      FIELD_INTERVAL: read_value = {22'd0, read_interval[8:7], {1'b0, read_interval[6:0]} + 8'd1};
      default: read_value = '0;
    endcase
  end

  wpq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (map_register_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    map_register_rdata <= read_value;
  end

  // Drain events

  // Register drain selections and acknowledgments before they fan out to the
  // sixteen regions and the four slots. A selection is counted one cycle late,
  // so the drain wait of a move also checks the selection still in this
  // register.
  logic        selected;
  logic [29:0] selected_address;
  logic [2:0]  selected_epoch;
  logic [3:0]  selected_region;
  logic        acknowledged;
  logic [3:0]  acknowledged_region;
  logic [2:0]  acknowledged_epoch;
  logic        selected_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= 1'b0;
      acknowledged <= 1'b0;
    end else begin
      selected <= drain_select;
      acknowledged <= drain_ack;
    end
  end

  wpq_clock_gate u_selected_gate (
    .clk         (clk),
    .enable      (drain_select || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (selected_clk)
  );

  always_ff @(posedge selected_clk) begin
    selected_address <= drain_select_address;
    selected_epoch <= epoch[drain_select_address[29:26]];
  end

  always_ff @(posedge clk) begin
    acknowledged_region <= drain_ack_region;
    acknowledged_epoch <= drain_ack_epoch;
  end

  assign selected_region = selected_address[29:26];

  // Drain counts by region epoch

  // Each region counts the drains of its current epoch. A move takes that
  // count over when it flips the epoch, and keeps it until its own completion,
  // so a region has one count per live epoch and the four slots hold the old
  // ones. Events are routed by the epoch that the selection recorded.
  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      region_write[r] = selected && (selected_region == 4'(r));
      region_ack[r] = acknowledged && (acknowledged_region == 4'(r));
      count_up[r] = region_write[r] && (selected_epoch == epoch[r]);
      count_down[r] = region_ack[r] && (acknowledged_epoch == epoch[r]);
      drain_count_next[r] = drain_count[r];
      if (count_up[r] != count_down[r]) begin
        drain_count_next[r] = drain_count[r] + {{(COUNT_WIDTH-1){count_down[r]}}, 1'b1};
      end
      count_open[r] = ((drain_count[r] != '0) && !((drain_count[r] == COUNT_WIDTH'(1)) && count_down[r] && !count_up[r]))
                   || (count_up[r] && !count_down[r]);
    end
  end

  always_comb begin
    for (int m = 0; m < SLOTS; m++) begin
      slot_counting[m] = slot_state[m] >= SLOT_DRAIN;
      slot_up[m] = selected && slot_counting[m] && (selected_region == slot_region[m]) && (selected_epoch == slot_epoch[m]);
      slot_down[m] = acknowledged && slot_counting[m] && (acknowledged_region == slot_region[m])
                  && (acknowledged_epoch == slot_epoch[m]);
      slot_count_next[m] = slot_count[m];
      if (slot_up[m] != slot_down[m]) begin
        slot_count_next[m] = slot_count[m] + {{(COUNT_WIDTH-1){slot_down[m]}}, 1'b1};
      end
      slot_drained[m] = (slot_count[m] == '0) && !slot_up[m];
      slot_open[m] = slot_counting[m] && (((slot_count[m] != '0) && !((slot_count[m] == COUNT_WIDTH'(1)) && slot_down[m] && !slot_up[m]))
                                       || (slot_up[m] && !slot_down[m]));
    end
  end

  // Report whether the count named by the acknowledgment in the drain's
  // register stays above zero after this edge. An acknowledgment for a count
  // that does not is stale, and the drain drops it before it can wrap the count.
  always_comb begin
    region_open = 1'b0;
    if (drain_ack_epoch == epoch[drain_ack_region]) begin
      region_open = count_open[drain_ack_region];
    end
    for (int m = 0; m < SLOTS; m++) begin
      if (slot_open[m] && (slot_region[m] == drain_ack_region) && (slot_epoch[m] == drain_ack_epoch)) begin
        region_open = 1'b1;
      end
    end
  end

  // Move slot control

  logic [REGIONS-1:0] region_waiting;
  logic [REGIONS-1:0] region_waiting_two;
  logic [REGIONS-1:0] candidate;
  logic [3:0]         last_region;
  logic               allocate_found;
  logic [3:0]         allocate_region;
  logic               allocate_ahead_found;
  logic [1:0]         allocate_ahead;
  logic               slot_found;
  logic [1:0]         slot_pick;
  logic               allocate;
  logic               inverse_done;
  logic               ack_complete;
  logic               done_found;
  logic [1:0]         done_pick;
  logic               complete;
  logic [1:0]         complete_slot;

  // Flip the region epoch in the first cycle that the line is held. Only one
  // slot is in Reserve at a time, because the inverse unit serves one, so one
  // multiplexer hands the region's count to the slot.
  logic [3:0] flip_region;
  logic [2:0] flip_epoch;
  logic [COUNT_WIDTH-1:0] flip_count;

  always_comb begin
    region_flip = '0;
    flip_region = '0;
    for (int m = 0; m < SLOTS; m++) begin
      slot_flip[m] = (slot_state[m] == SLOT_RESERVE) && reserve_held[m];
      if (slot_state[m] == SLOT_RESERVE) begin
        flip_region = slot_region[m];
      end
      if (slot_flip[m]) begin
        region_flip[slot_region[m]] = 1'b1;
      end
    end
  end

  assign flip_epoch = epoch[flip_region];
  assign flip_count = drain_count_next[flip_region];

  // Leave the drain wait in order within the region. A move whose line was
  // not translated for a drain since the move ahead of it started waits only
  // for the counts up to that move's flip. Any other move also waits for its
  // own old epoch.
  always_comb begin
    region_clear = '0;
    for (int m = 0; m < SLOTS; m++) begin
      logic [1:0] ahead;
      ahead = slot_ahead[m];
      slot_clear[m] = (slot_state[m] == SLOT_DRAIN) && (slot_settle[m] == '0) && slot_drained[m];
      if (slot_ahead_valid[m]) begin
        slot_clear[m] = (slot_state[m] == SLOT_DRAIN) && (slot_settle[m] == '0) && (slot_state[ahead] >= SLOT_READ)
                     && slot_drained[ahead] && (slot_clean[ahead] || slot_drained[m]);
      end
      if (slot_clear[m]) begin
        region_clear[slot_region[m]] = 1'b1;
      end
    end
  end

  // Count the moves of each region that have not left the drain wait
  always_comb begin
    region_waiting = '0;
    region_waiting_two = '0;
    for (int m = 0; m < SLOTS; m++) begin
      if ((slot_state[m] != SLOT_IDLE) && (slot_state[m] <= SLOT_DRAIN)) begin
        region_waiting_two[slot_region[m]] = region_waiting_two[slot_region[m]] || region_waiting[slot_region[m]];
        region_waiting[slot_region[m]] = 1'b1;
      end
    end
  end

  // Pick the next owing region after the last one served
  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      candidate[r] = ((owed[r] == 2'd1) && !region_waiting[r]) || ((owed[r] == 2'd2) && !region_waiting_two[r]);
    end
  end

  always_comb begin
    logic [3:0] index;
    allocate_found = 1'b0;
    allocate_region = '0;
    for (int offset = 1; offset <= REGIONS; offset++) begin
      index = last_region + 4'(offset);
      if (!allocate_found && candidate[index]) begin
        allocate_found = 1'b1;
        allocate_region = index;
      end
    end
  end

  // Pick a free slot
  always_comb begin
    slot_found = 1'b0;
    slot_pick = '0;
    for (int m = 0; m < SLOTS; m++) begin
      if (!slot_found && (slot_state[m] == SLOT_IDLE)) begin
        slot_found = 1'b1;
        slot_pick = 2'(m);
      end
    end
  end

  // Find the region's youngest move, which the new one follows
  always_comb begin
    allocate_ahead_found = 1'b0;
    allocate_ahead = '0;
    for (int m = 0; m < SLOTS; m++) begin
      if (slot_last[m] && (slot_region[m] == allocate_region) && !(complete && (complete_slot == 2'(m)))) begin
        allocate_ahead_found = 1'b1;
        allocate_ahead = 2'(m);
      end
    end
  end

  // Stop moves at a resynchronization until the core reset
  logic moves_stopped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moves_stopped <= 1'b0;
    end else if (media_resync) begin
      moves_stopped <= 1'b1;
    end
  end

  // Start one move at a time, because the inverse unit serves one slot
  assign allocate = move_enable && !moves_stopped && (inverse_step == INVERSE_IDLE) && allocate_found && slot_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_region <= '0;
    end else if (allocate) begin
      last_region <= allocate_region;
    end
  end

  // Inverse mapping

  logic [26:0] gap_below;
  logic [25:0] inverse_round_line;
  logic [26:0] operand_value;
  logic        wrap_found;
  logic [25:0] wrap_start;
  logic        allocate_clk;
  logic        inverse_clk;

  assign gap_below = inverse_operand - 27'd1;
  assign inverse_round_line = inverse_round(inverse_line, inverse_operand[12:0]);
  assign inverse_done = inverse_turn && (inverse_step == INVERSE_LAST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inverse_step <= INVERSE_IDLE;
    end else if (allocate) begin
      inverse_step <= INVERSE_GAP;
    end else if (inverse_turn) begin
      case (inverse_step)
        INVERSE_GAP: inverse_step <= INVERSE_START;
        INVERSE_START: inverse_step <= INVERSE_KEY2;
        INVERSE_KEY2: inverse_step <= INVERSE_KEY1;
        INVERSE_KEY1: inverse_step <= INVERSE_KEY0;
        INVERSE_KEY0: inverse_step <= INVERSE_LAST;
        default: inverse_step <= INVERSE_IDLE;
      endcase
    end
  end

  wpq_clock_gate u_allocate_gate (
    .clk         (clk),
    .enable      (allocate || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (allocate_clk)
  );

  always_ff @(posedge allocate_clk) begin
    inverse_slot <= slot_pick;
    inverse_region <= allocate_region;
  end

  // Find a wrap of the region still in flight, whose start the new move uses
  always_comb begin
    wrap_found = 1'b0;
    wrap_start = '0;
    for (int m = 0; m < SLOTS; m++) begin
      if ((slot_state[m] > SLOT_INVERSE) && (slot_region[m] == inverse_region) && slot_wrap[m]) begin
        wrap_found = 1'b1;
        wrap_start = 26'(slot_source[m]);
      end
    end
  end

  // Take gap and start as the region's moves in flight will leave them. The
  // registers hold the same values once those moves have written, so the
  // slot values are used for as long as the slots exist.
  always_comb begin
    operand_value = read_value[26:0];
    if ((inverse_step == INVERSE_GAP) && slot_ahead_valid[inverse_slot]) begin
      operand_value = slot_next_gap[slot_ahead[inverse_slot]];
    end
    if ((inverse_step == INVERSE_START) && wrap_found) begin
      operand_value = {1'b0, wrap_start};
    end
  end

  // Undo the gap, the start and the rounds in turn. Each step registers the
  // next field and works on the one read in the step before, so the read
  // multiplexer and the arithmetic fall in different cycles. The line and the
  // wrap flag load in every step, because the steps that do not use them are
  // followed by one that loads them again.
  wpq_clock_gate u_inverse_gate (
    .clk         (clk),
    .enable      (inverse_turn || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (inverse_clk)
  );

  always_ff @(posedge inverse_clk) begin
    inverse_operand <= operand_value;
    inverse_wrap <= inverse_operand == 27'd0;
    if (inverse_step == INVERSE_START) begin
      inverse_line <= gap_below[25:0];
    end else if (inverse_step == INVERSE_KEY2) begin
      inverse_line <= inverse_line - inverse_operand[25:0];
    end else begin
      inverse_line <= inverse_round_line;
    end
  end

  // Move commands

  logic        pick_found;
  logic        pick_write;
  logic [1:0]  pick_slot;
  logic [1:0]  free_buffer;
  logic [3:0]  pick_region;
  logic [26:0] pick_source;
  logic        pick_wrap;
  logic [26:0] pick_line;
  logic        command_load;
  logic        command_clk;
  logic [SLOTS-1:0] read_ready;
  logic [SLOTS-1:0] write_ready;

  // Keep a move's buffer from its source read to the acknowledgment of its
  // write, because the drain sends a write lost in a resynchronization again
  // from the buffer
  always_comb begin
    buffer_busy = '0;
    for (int m = 0; m < SLOTS; m++) begin
      if ((slot_state[m] >= SLOT_READ_WAIT) && (slot_state[m] <= SLOT_ACK_WAIT)) begin
        buffer_busy[slot_buffer[m]] = 1'b1;
      end
    end
  end

  // Take the lowest free buffer
  always_comb begin
    free_buffer = '0;
    for (int b = MOVE_BUFFERS - 1; b >= 0; b--) begin
      if (!buffer_busy[b]) begin
        free_buffer = 2'(b);
      end
    end
  end

  // Send the reads and the writes of one region in the order of its moves.
  // The buffers are taken in the order of the reads, so the oldest move
  // always gets one.
  always_comb begin
    for (int m = 0; m < SLOTS; m++) begin
      logic [1:0] ahead;
      ahead = slot_ahead[m];
      read_ready[m] = !moves_stopped && (slot_state[m] == SLOT_READ) && !(&buffer_busy)
                   && (!slot_ahead_valid[m] || (slot_state[ahead] >= SLOT_READ_WAIT));
      write_ready[m] = !moves_stopped && (slot_state[m] == SLOT_WRITE)
                    && (!slot_ahead_valid[m] || (slot_state[ahead] >= SLOT_ACK_WAIT));
    end
  end

  // Prefer destination writes, which lead to the acknowledgments that free the buffers
  always_comb begin
    pick_found = 1'b0;
    pick_write = 1'b0;
    pick_slot = '0;
    for (int m = 0; m < SLOTS; m++) begin
      if (!pick_found && write_ready[m]) begin
        pick_found = 1'b1;
        pick_write = 1'b1;
        pick_slot = 2'(m);
      end
    end
    for (int m = 0; m < SLOTS; m++) begin
      if (!pick_found && read_ready[m]) begin
        pick_found = 1'b1;
        pick_slot = 2'(m);
      end
    end
  end

  // Form the address of the picked slot. At the wrap the source is line 2^26
  // and the destination line 0.
  assign pick_region = slot_region[pick_slot];
  assign pick_source = slot_source[pick_slot];
  assign pick_wrap = slot_wrap[pick_slot];

  always_comb begin
    if (pick_wrap) begin
      pick_line = pick_write ? 27'd0 : LINES;
    end else begin
      pick_line = pick_source + {26'd0, pick_write};
    end
  end

  assign command_load = pick_found && (!move_command_valid || move_command_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_command_valid <= 1'b0;
    end else if (!move_command_valid || move_command_ready) begin
      move_command_valid <= pick_found;
    end
  end

  wpq_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    move_command_write <= pick_write;
    move_command_id <= pick_slot;
    move_command_address <= {pick_region, pick_line};
    if (pick_write) begin
      move_command_buffer <= slot_buffer[pick_slot];
    end else begin
      move_command_buffer <= free_buffer;
    end
  end

  // Move the mapping with the destination write. The update lands one edge
  // after the core takes the write, which is before any later command samples
  // the region registers and after every earlier one has.
  logic        mapped;
  logic [1:0]  mapped_slot;
  logic [3:0]  mapped_region;
  logic [26:0] mapped_source;
  logic        mapped_wrap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mapped <= 1'b0;
      mapped_slot <= '0;
    end else begin
      mapped <= move_command_valid && move_command_ready && move_command_write;
      mapped_slot <= move_command_id;
    end
  end

  assign mapped_region = slot_region[mapped_slot];
  assign mapped_source = slot_source[mapped_slot];
  assign mapped_wrap = slot_wrap[mapped_slot];

  // Form the destination write of a slot for the drain to send again
  assign rewrite_address = {slot_region[rewrite_slot],
                            slot_wrap[rewrite_slot] ? 27'd0 : slot_source[rewrite_slot] + 27'd1};
  assign rewrite_buffer = slot_buffer[rewrite_slot];

  // Move slots

  // Complete a move on its acknowledgment once its own epoch count is zero,
  // or later from Done. One completes per cycle.
  assign ack_complete = move_ack && (slot_state[move_ack_id] == SLOT_ACK_WAIT) && slot_drained[move_ack_id];

  always_comb begin
    done_found = 1'b0;
    done_pick = '0;
    for (int m = 0; m < SLOTS; m++) begin
      if (!done_found && (slot_state[m] >= SLOT_DONE) && slot_drained[m]) begin
        done_found = 1'b1;
        done_pick = 2'(m);
      end
    end
  end

  assign complete = ack_complete || done_found;
  assign complete_slot = ack_complete ? move_ack_id : done_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < SLOTS; m++) begin
        slot_state[m] <= SLOT_IDLE;
      end
    end else begin
      for (int m = 0; m < SLOTS; m++) begin
        // Drop the moves that have not sent their writes once moves stop. A
        // move that holds its region's old epoch count keeps it until those
        // drains are acknowledged, but no longer holds its line.
        if (moves_stopped && (slot_state[m] != SLOT_IDLE) && (slot_state[m] < SLOT_ACK_WAIT)) begin
          slot_state[m] <= ((slot_state[m] <= SLOT_RESERVE) && !slot_flip[m]) ? SLOT_IDLE : SLOT_DROPPED;
        end else case (slot_state[m])
          SLOT_IDLE: begin
            if (allocate && (slot_pick == 2'(m))) begin
              slot_state[m] <= SLOT_INVERSE;
            end
          end
          SLOT_INVERSE: begin
            if (inverse_done && (inverse_slot == 2'(m))) begin
              slot_state[m] <= SLOT_RESERVE;
            end
          end
          SLOT_RESERVE: begin
            if (reserve_held[m]) begin
              slot_state[m] <= SLOT_DRAIN;
            end
          end
          SLOT_DRAIN: begin
            if (slot_clear[m]) begin
              slot_state[m] <= SLOT_READ;
            end
          end
          SLOT_READ: begin
            if (command_load && (pick_slot == 2'(m))) begin
              slot_state[m] <= SLOT_READ_WAIT;
            end
          end
          SLOT_READ_WAIT: begin
            if (move_read_done && (move_read_id == 2'(m))) begin
              slot_state[m] <= SLOT_WRITE;
            end
          end
          SLOT_WRITE: begin
            if (command_load && (pick_slot == 2'(m))) begin
              slot_state[m] <= SLOT_ACK_WAIT;
            end
          end
          SLOT_ACK_WAIT: begin
            if (complete && (complete_slot == 2'(m))) begin
              slot_state[m] <= SLOT_IDLE;
            end else if (move_ack && (move_ack_id == 2'(m))) begin
              slot_state[m] <= SLOT_DONE;
            end
          end
          default: begin
            if (complete && (complete_slot == 2'(m))) begin
              slot_state[m] <= SLOT_IDLE;
            end
          end
        endcase
      end
    end
  end

  // Link each move to the region's move ahead of it, and take over the
  // region's count when the epoch flips
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ahead <= '0;
      slot_ahead_valid <= '0;
      slot_last <= '0;
      slot_epoch <= '0;
      slot_count <= '0;
      slot_settle <= '0;
    end else begin
      for (int m = 0; m < SLOTS; m++) begin
        if (allocate && (slot_pick == 2'(m))) begin
          slot_ahead[m] <= allocate_ahead;
          slot_ahead_valid[m] <= allocate_ahead_found;
          slot_last[m] <= 1'b1;
        end else begin
          if (complete && (slot_ahead[m] == complete_slot)) begin
            slot_ahead_valid[m] <= 1'b0;
          end
          if ((allocate && allocate_ahead_found && (allocate_ahead == 2'(m))) || (complete && (complete_slot == 2'(m)))) begin
            slot_last[m] <= 1'b0;
          end
        end
        if (slot_flip[m]) begin
          slot_epoch[m] <= flip_epoch;
          slot_count[m] <= flip_count;
          slot_settle[m] <= 3'd7;
        end else begin
          slot_count[m] <= slot_count_next[m];
          if (slot_settle[m] != '0) begin
            slot_settle[m] <= slot_settle[m] - 3'd1;
          end
        end
      end
    end
  end

  // Watch the next move's source line. A drain selected up to the flip leaves
  // the translation pipeline within six cycles, which the settle count covers.
  always_comb begin
    for (int m = 0; m < SLOTS; m++) begin
      slot_next_gap[m] = slot_wrap[m] ? LINES : slot_source[m];
      slot_next_source[m] = (slot_next_gap[m] == 27'd0) ? LINES : slot_next_gap[m] - 27'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_clean <= '0;
    end else begin
      for (int m = 0; m < SLOTS; m++) begin
        if (inverse_done && (inverse_slot == 2'(m))) begin
          slot_clean[m] <= 1'b1;
        end else if (xlat_out_valid && (xlat_out_address == {slot_region[m], slot_next_source[m]})) begin
          slot_clean[m] <= 1'b0;
        end
      end
    end
  end

  // Fill in the slot from the inverse unit. At the wrap the source field holds
  // the next start instead, because the source is then fixed at line 2^26.
  logic [SLOTS-1:0] source_load;
  logic [SLOTS-1:0] line_load;
  logic [SLOTS-1:0] source_clk;
  logic [SLOTS-1:0] line_clk;
  logic [26:0]      source_value;

  assign source_value = (inverse_step == INVERSE_START) ? gap_below : {1'b0, inverse_operand[25:0] + 26'd1};

  always_comb begin
    for (int m = 0; m < SLOTS; m++) begin
      source_load[m] = inverse_turn && (inverse_slot == 2'(m))
          && ((inverse_step == INVERSE_START) || ((inverse_step == INVERSE_KEY2) && inverse_wrap));
      line_load[m] = inverse_done && (inverse_slot == 2'(m));
    end
  end

  for (genvar m = 0; m < SLOTS; m++) begin : g_slot
    logic [26:0] source;
    logic        wrap;
    logic [25:0] line;

    wpq_clock_gate u_source_gate (
      .clk         (clk),
      .enable      (source_load[m] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (source_clk[m])
    );

    wpq_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (line_load[m] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (line_clk[m])
    );

    // Keep the wrap flag through the second load of a wrapping slot
    always_ff @(posedge source_clk[m]) begin
      source <= source_value;
      if (inverse_step == INVERSE_START) begin
        wrap <= inverse_operand == 27'd0;
      end
    end

    always_ff @(posedge line_clk[m]) begin
      line <= inverse_round_line;
    end

    assign slot_source[m] = source;
    assign slot_wrap[m] = wrap;
    assign slot_line[m] = line;
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < SLOTS; m++) begin
      if (allocate && (slot_pick == 2'(m))) begin
        slot_region[m] <= allocate_region;
      end
      if (command_load && !pick_write && (pick_slot == 2'(m))) begin
        slot_buffer[m] <= free_buffer;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < SLOTS; m++) begin
      reserve_valid[m] = (slot_state[m] >= SLOT_RESERVE) && (slot_state[m] != SLOT_DROPPED);
      reserve_line[m] = {slot_region[m], slot_line[m]};
    end
  end

  always_comb begin
    mapper_idle = 1'b1;
    for (int m = 0; m < SLOTS; m++) begin
      if (slot_state[m] != SLOT_IDLE) begin
        mapper_idle = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_completed <= 1'b0;
    end else begin
      move_completed <= complete && (slot_state[complete_slot] != SLOT_DROPPED);
    end
  end

  // Region state

  logic register_write;

  assign register_write = map_register_valid && map_register_write;

  // Load start, gap and keys from one shared value each. The reset is folded
  // into the shared value and the load, so that the gated register bits need
  // no reset gate of their own.
  logic [25:0]        start_value;
  logic [26:0]        gap_value;
  logic [12:0]        key_value;
  logic [REGIONS-1:0] start_load;
  logic [REGIONS-1:0] gap_load;
  logic [REGIONS-1:0] key0_load;
  logic [REGIONS-1:0] key1_load;
  logic [REGIONS-1:0] key2_load;
  logic [REGIONS-1:0] write_select;

  // Advance gap, and start at the wrap, as a destination write is taken
  always_comb begin
    if (!rst_n) begin
      start_value = '0;
      gap_value = LINES;
      key_value = '0;
    end else if (mapped) begin
      start_value = mapped_source[25:0];
      gap_value = mapped_wrap ? LINES : mapped_source;
      key_value = map_register_wdata[12:0];
    end else begin
      start_value = map_register_wdata[25:0];
      gap_value = (map_register_wdata > 32'(LINES)) ? LINES : map_register_wdata[26:0];
      key_value = map_register_wdata[12:0];
    end
  end

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      region_mapped[r] = mapped && (mapped_region == 4'(r));
      write_select[r] = register_write && (map_register_region == 4'(r));
      start_load[r] = !rst_n || (write_select[r] && (map_register_field == FIELD_START))
                  || (region_mapped[r] && mapped_wrap);
      gap_load[r] = !rst_n || (write_select[r] && (map_register_field == FIELD_GAP)) || region_mapped[r];
      key0_load[r] = !rst_n || (write_select[r] && (map_register_field == FIELD_KEY0));
      key1_load[r] = !rst_n || (write_select[r] && (map_register_field == FIELD_KEY1));
      key2_load[r] = !rst_n || (write_select[r] && (map_register_field == FIELD_KEY2));
    end
  end

  // Advance epochs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
    end else begin
      for (int r = 0; r < REGIONS; r++) begin
        epoch[r] <= epoch[r] + {2'd0, region_flip[r]};
      end
    end
  end

  assign region_epoch = epoch;

  // Owe a move at each interval and pay it when the move leaves its drain wait
  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      interval_reached[r] = interval_count[r] >= interval_minus_one[r];
      move_due[r] = region_write[r] && interval_reached[r] && move_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      for (int r = 0; r < REGIONS; r++) begin
        if (move_due[r] && !region_clear[r] && (owed[r] != 2'd2)) begin
          owed[r] <= owed[r] + 2'd1;
        end else if (region_clear[r] && !move_due[r]) begin
          owed[r] <= owed[r] - 2'd1;
        end
      end
    end
  end

  // Region registers and counters, each group behind its own clock gate
  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    logic        start_clk;
    logic        gap_clk;
    logic        key0_clk;
    logic        key1_clk;
    logic        key2_clk;
    logic        count_clk;
    logic        interval_clk;
    logic [25:0] region_start;
    logic [26:0] region_gap;
    logic [12:0] region_key0;
    logic [12:0] region_key1;
    logic [12:0] region_key2;
    logic [COUNT_WIDTH-1:0] count;
    logic [6:0]  count_interval;

    wpq_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (start_load[r]),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    wpq_clock_gate u_gap_gate (
      .clk         (clk),
      .enable      (gap_load[r]),
      .test_enable (scan_en),
      .gated_clk   (gap_clk)
    );

    wpq_clock_gate u_key0_gate (
      .clk         (clk),
      .enable      (key0_load[r]),
      .test_enable (scan_en),
      .gated_clk   (key0_clk)
    );

    wpq_clock_gate u_key1_gate (
      .clk         (clk),
      .enable      (key1_load[r]),
      .test_enable (scan_en),
      .gated_clk   (key1_clk)
    );

    wpq_clock_gate u_key2_gate (
      .clk         (clk),
      .enable      (key2_load[r]),
      .test_enable (scan_en),
      .gated_clk   (key2_clk)
    );

    always_ff @(posedge start_clk) begin
      region_start <= start_value;
    end

    always_ff @(posedge gap_clk) begin
      region_gap <= gap_value;
    end

    always_ff @(posedge key0_clk) begin
      region_key0 <= key_value;
    end

    always_ff @(posedge key1_clk) begin
      region_key1 <= key_value;
    end

    always_ff @(posedge key2_clk) begin
      region_key2 <= key_value;
    end

    assign start[r] = region_start;
    assign gap[r] = region_gap;
    assign key0[r] = region_key0;
    assign key1[r] = region_key1;
    assign key2[r] = region_key2;

    // Count drain writes of the current epoch. The counter is clocked only
    // when it moves or hands its count to a move.
    wpq_clock_gate u_count_gate (
      .clk         (clk),
      .enable      ((count_up[r] != count_down[r]) || region_flip[r] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n || region_flip[r]) begin
        count <= '0;
      end else begin
        count <= drain_count_next[r];
      end
    end

    assign drain_count[r] = count;

    // Count writes up to the interval. The count never passes 127, because it
    // restarts once it reaches the interval less one.
    wpq_clock_gate u_interval_gate (
      .clk         (clk),
      .enable      (region_write[r] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (interval_clk)
    );

    always_ff @(posedge interval_clk) begin
      if (!rst_n || interval_reached[r]) begin
        count_interval <= '0;
      end else begin
        count_interval <= count_interval + 7'd1;
      end
    end

    assign interval_count[r] = count_interval;
  end

  // Hold from the selection that brings the second owed move, because the
  // count of owed moves lags that selection by one cycle and the drain would
  // confirm one more write of the region in between.
  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      region_hold[r] = move_enable && !moves_stopped && ((owed[r] == 2'd2) || ((owed[r] == 2'd1) && move_due[r]));
    end
  end

  // Attack detectors

  // Step the sampling LFSR eight bits a cycle, so every write sees fresh bits
  logic [15:0] lfsr;
  logic [15:0] lfsr_next;
  logic        insert_chance;

  always_comb begin
    lfsr_next = lfsr;
    for (int i = 0; i < 8; i++) begin
      lfsr_next = {lfsr_next[14:0], lfsr_next[15] ^ lfsr_next[13] ^ lfsr_next[12] ^ lfsr_next[10]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= 16'h0001;
    end else begin
      lfsr <= lfsr_next;
    end
  end

  // Insert with probability 256 in 65535
  assign insert_chance = lfsr[7:0] == 8'hFF;

  logic [REGIONS-1:0] estimate_taken;
  logic [REGIONS-1:0] estimate_valid;
  logic [6:0]         estimate_interval;

  for (genvar r = 0; r < REGIONS; r++) begin : detector
    wpq_attack_detector detector (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .write_valid        (region_write[r]),
      .write_line         (selected_address[25:0]),
      .insert_chance      (insert_chance),
      .estimate_taken     (estimate_taken[r]),
      .estimate_valid     (estimate_valid[r]),
      .estimate_interval  (estimate_interval),
      .estimate_request   (estimate_request[r]),
      .hit_count          (hit_count[r]),
      .write_count        (write_count[r]),
      .interval_minus_one (interval_minus_one[r])
    );
  end

  // Distance divider

  logic [3:0]  divider_region;
  logic [4:0]  divider_count;
  logic [15:0] divider_quotient;
  logic [15:0] divider_remainder;
  logic [15:0] divider_divisor;
  logic [16:0] divider_shifted;
  logic        divider_fits;
  logic        divider_done;
  logic        divider_step;
  logic        divisor_clk;
  logic        divider_clk;

  // Serve the lowest requesting region
  always_comb begin
    divider_found = 1'b0;
    divider_pick = '0;
    for (int r = 0; r < REGIONS; r++) begin
      if (!divider_found && estimate_request[r]) begin
        divider_found = 1'b1;
        divider_pick = 4'(r);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      estimate_taken[r] = divider_turn && (divider_pick == 4'(r));
      estimate_valid[r] = divider_done && (divider_region == 4'(r));
    end
  end

  // Divide writes by hits, one quotient bit a cycle
  assign divider_shifted = {divider_remainder, divider_quotient[15]};
  assign divider_fits = divider_shifted >= {1'b0, divider_divisor};
  assign divider_done = divider_busy && (divider_count == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divider_busy <= 1'b0;
    end else if (divider_turn) begin
      divider_busy <= 1'b1;
    end else if (divider_done) begin
      divider_busy <= 1'b0;
    end
  end

  assign divider_step = divider_busy && (divider_count != 5'd0);

  wpq_clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (divider_turn || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  wpq_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (divider_turn || divider_step || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (divider_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divider_region <= divider_pick;
    divider_divisor <= read_value[31:16];
  end

  always_ff @(posedge divider_clk) begin
    if (divider_turn) begin
      divider_count <= 5'd16;
      divider_quotient <= read_value[15:0];
      divider_remainder <= '0;
    end else begin
      divider_count <= divider_count - 5'd1;
      if (divider_fits) begin
        divider_remainder <= 16'(divider_shifted - {1'b0, divider_divisor});
        divider_quotient <= {divider_quotient[14:0], 1'b1};
      end else begin
        divider_remainder <= divider_shifted[15:0];
        divider_quotient <= {divider_quotient[14:0], 1'b0};
      end
    end
  end

  // Clamp the estimate to 1 to 128, with no hits giving 128, and pass it on less one
  always_comb begin
    if ((divider_divisor == 16'd0) || (divider_quotient[15:7] != 9'd0)) begin
      estimate_interval = 7'd127;
    end else if (divider_quotient[6:0] == 7'd0) begin
      estimate_interval = 7'd0;
    end else begin
      estimate_interval = divider_quotient[6:0] - 7'd1;
    end
  end

endmodule
