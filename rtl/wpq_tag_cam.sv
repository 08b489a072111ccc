// Line tags, entry state and age matrix

module wpq_tag_cam #(
  parameter int ENTRIES = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Request in stage M
  input  logic             request_valid,
  input  logic [1:0]       request_op,
  input  logic [29:0]      request_addr,
  input  logic             request_ready,
  input  logic [2:0]       barrier_epoch,
  output logic             read_hit,
  output logic             read_miss,
  output logic             allocate,
  output logic             entry_room,
  output logic             entry_held,

  // SRAM control in stage S
  output logic             sram_write_enable,
  output logic [5:0]       sram_write_address,
  output logic             sram_write_allocate,
  output logic             sram_read_enable,
  output logic [5:0]       sram_read_address,

  // Drain
  input  logic             pick_enable,
  output logic             eligible_any,
  output logic             pinned_any,
  output logic             select_valid,
  output logic             select_confirm,
  output logic [29:0]      select_address,
  output logic [5:0]       select_entry,
  output logic [2:0]       select_epoch,
  input  logic             drain_read,
  input  logic [5:0]       drain_read_entry,
  output logic [6:0]       pending_count,
  output logic [6:0]       occupancy,

  // Move reservations
  input  logic [3:0]       reserve_valid,
  input  logic [3:0][29:0] reserve_line,
  output logic [3:0]       reserve_held,
  input  logic [15:0]      region_hold
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;

  function automatic logic [5:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        index = index | 6'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [ENTRIES-1:0] decode(input logic [5:0] index);
    logic [ENTRIES-1:0] onehot;
    for (int i = 0; i < ENTRIES; i++) begin
      onehot[i] = index == 6'(i);
    end
    return onehot;
  endfunction

  logic [ENTRIES-1:0]       pending;
  logic [ENTRIES-1:0]       draining;
  logic [ENTRIES-1:0]       free_mask;
  wire  [29:0]              tag [ENTRIES];
  wire  [2:0]               entry_epoch [ENTRIES];
  logic [ENTRIES-1:0]       eligible;
  logic [ENTRIES-1:0]       pick;
  logic                     pick_valid;
  logic [ENTRIES-1:0]       grant;
  logic [ENTRIES-1:0]       pick_vector;
  logic [6:0]               free_count;

  assign free_mask = ~(pending | draining);
  assign occupancy = 7'(ENTRIES) - free_count;

  // Match and decision in stage M

  logic               m_read;
  logic               m_write;
  logic [ENTRIES-1:0] match;
  logic               hit;
  logic [5:0]         match_index;
  logic [ENTRIES-1:0] allocate_vector;

  assign m_read = request_valid && (request_op == OP_READ);
  assign m_write = request_valid && (request_op == OP_WRITE);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = pending[i] && (tag[i] == request_addr);
    end
  end

  assign hit = |match;
  assign match_index = encode(match);
  assign read_hit = m_read && hit;
  assign read_miss = m_read && !hit;
  assign allocate = m_write && !hit;

  // Precomputed free-entry pick

  logic [ENTRIES-1:0] free_pick;
  logic [5:0]         free_pick_index;
  logic               free_pick_valid;
  logic [ENTRIES-1:0] free_candidates;
  logic [ENTRIES-1:0] free_first;

  assign free_candidates = free_mask & ~free_pick;
  assign free_first = free_candidates & (~free_candidates + 1'b1);
  assign allocate_vector = allocate ? free_pick : '0;

  // Hand on the pick while it is unused, and take the next free entry once it is
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pick <= '0;
      free_pick_index <= '0;
      free_pick_valid <= 1'b0;
    end else if (allocate || !free_pick_valid) begin
      free_pick <= free_first;
      free_pick_index <= encode(free_first);
      free_pick_valid <= free_candidates != '0;
    end
  end

  // The conservative term request_ready counts a request that may be accepted at this edge
  logic [7:0] room_margin;

  assign room_margin = {1'b0, free_count} - {7'd0, request_ready};
  assign entry_room = allocate ? ($signed(room_margin) >= 8'sd2) : ($signed(room_margin) >= 8'sd1);

  // Tell the drain that the port is held for want of a free entry, which it must relieve whatever the marks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_held <= 1'b0;
    end else begin
      entry_held <= !entry_room;
    end
  end

  // SRAM access in stage S

  logic s_read_host;
  logic s_read_drain;

  // Read hits own the read port, and the drain pops only when stage M holds none
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_write_enable <= 1'b0;
      sram_write_address <= '0;
      sram_write_allocate <= 1'b0;
      sram_read_enable <= 1'b0;
      sram_read_address <= '0;
      s_read_host <= 1'b0;
      s_read_drain <= 1'b0;
    end else begin
      sram_write_enable <= m_write;
      sram_write_address <= hit ? match_index : free_pick_index;
      sram_write_allocate <= !hit;
      sram_read_enable <= read_hit || drain_read;
      sram_read_address <= read_hit ? match_index : drain_read_entry;
      s_read_host <= read_hit;
      s_read_drain <= drain_read;
    end
  end

  logic [ENTRIES-1:0] s_read_vector;
  logic [ENTRIES-1:0] drain_free;
  logic [ENTRIES-1:0] s_pin;

  assign s_read_vector = decode(sram_read_address);
  assign drain_free = s_read_drain ? s_read_vector : '0;
  assign s_pin = s_read_host ? s_read_vector : '0;

  // Tags and epochs, one clock gate per entry

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    wpq_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate_vector[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [29:0] line;
    logic [2:0]  epoch;

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        line <= '0;
        epoch <= '0;
      end else begin
        line <= request_addr;
        epoch <= barrier_epoch;
      end
    end

    assign tag[i] = line;
    assign entry_epoch[i] = epoch;
  end

  // Selection in stage T

  logic [3:0]  reserve_match;
  logic        region_blocked;
  logic [29:0] selected_tag;
  logic [2:0]  selected_epoch;

  always_comb begin
    selected_tag = '0;
    selected_epoch = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      selected_tag = selected_tag | (pick[i] ? tag[i] : 30'd0);
      selected_epoch = selected_epoch | (pick[i] ? entry_epoch[i] : 3'd0);
    end
  end

  // Check the pick against move reservations and held regions before it is committed
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      reserve_match[m] = reserve_valid[m] && (reserve_line[m] == selected_tag);
    end
  end

  assign region_blocked = region_hold[selected_tag[29:26]];
  assign select_valid = pick_valid;
  assign select_confirm = pick_valid && (reserve_match == '0) && !region_blocked;
  assign select_address = selected_tag;
  assign select_entry = encode(pick);
  assign select_epoch = selected_epoch;

  // Entry state

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      draining <= '0;
      free_count <= 7'(ENTRIES);
      pending_count <= '0;
    end else begin
      pending <= (pending & ~(select_confirm ? pick : '0)) | allocate_vector;
      draining <= (draining & ~drain_free) | (select_confirm ? pick : '0);
      free_count <= free_count - {6'd0, allocate} + {6'd0, s_read_drain};
      pending_count <= pending_count + {6'd0, allocate} - {6'd0, select_confirm};
    end
  end

  // Reservation holds

  // A pick refused for a reservation holds its entry until the reservation ends. The line has no other
  // Pending entry meanwhile, since writes to it coalesce into the held one.
  logic [3:0]         reserve_seen;
  logic [3:0]         hold_valid;
  logic [3:0][5:0]    hold_entry;
  logic [ENTRIES-1:0] held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_seen <= '0;
      hold_valid <= '0;
      hold_entry <= '0;
    end else begin
      reserve_seen <= reserve_valid;
      for (int m = 0; m < 4; m++) begin
        if (!reserve_valid[m]) begin
          hold_valid[m] <= 1'b0;
        end else if (pick_valid && reserve_match[m]) begin
          hold_valid[m] <= 1'b1;
          hold_entry[m] <= select_entry;
        end
      end
    end
  end

  // Every pick from the first cycle of a reservation is checked, so the hold is reported one cycle later
  assign reserve_held = reserve_valid & reserve_seen;

  always_comb begin
    held = '0;
    for (int m = 0; m < 4; m++) begin
      if (hold_valid[m]) begin
        held = held | decode(hold_entry[m]);
      end
    end
  end

  // Registered eligibility

  // A newly allocated entry becomes eligible one cycle later. Entries pinned by a host read in stage S or D
  // next cycle, the entry being picked and the entry in stage T are left out. The drain's starvation count
  // also sees a read hit in stage M or S, whose entry only a pause in host reads can free.
  logic [ENTRIES-1:0] eligible_next;
  logic [ENTRIES-1:0] region_held;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      region_held[i] = region_hold[tag[i][29:26]];
    end
  end

  assign eligible_next = pending & ~pick_vector & ~pick & ~(m_read ? match : '0) & ~s_pin & ~held & ~region_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
      pinned_any <= 1'b0;
      pick <= '0;
      pick_valid <= 1'b0;
    end else begin
      eligible <= eligible_next;
      pinned_any <= read_hit || s_read_host;
      pick <= pick_vector;
      pick_valid <= pick_vector != '0;
    end
  end

  assign eligible_any = eligible != '0;

  // Age matrix

  // older[i][j] is set when entry j is older than entry i. Only the pairs i < j hold a flop, which is set when
  // j is allocated and cleared when i is allocated.
  wire [ENTRIES-1:0] older [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    assign older[i][i] = 1'b0;
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_pair
      logic i_older;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          i_older <= 1'b0;
        end else if (allocate_vector[j]) begin
          i_older <= 1'b1;
        end else if (allocate_vector[i]) begin
          i_older <= 1'b0;
        end
      end

      assign older[j][i] = i_older;
      assign older[i][j] = !i_older;
    end
  end

  // Pick the eligible entry with no older eligible entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      grant[i] = eligible[i] && ((eligible & older[i]) == '0);
    end
  end

  assign pick_vector = pick_enable ? grant : '0;

endmodule
