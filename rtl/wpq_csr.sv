// Control and status registers

module wpq_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Register access from the crossing
  input  logic        register_request,
  input  logic        register_write,
  input  logic [7:0]  register_address,
  input  logic [31:0] register_wdata,
  output logic        register_done,
  output logic [31:0] register_rdata,

  // Queue and drain
  input  logic        queue_empty,
  input  logic [6:0]  occupancy,
  input  logic [2:0]  barriers_waiting,
  input  logic [1:0]  dropped_events,
  input  logic        resync_event,
  input  logic        error_event,
  output logic [6:0]  drain_low_mark,
  output logic [6:0]  drain_high_mark,

  // Host interface
  output logic        mapping_valid,

  // Mapper
  output logic        map_register_valid,
  output logic        map_register_write,
  output logic [3:0]  map_register_region,
  output logic [2:0]  map_register_field,
  output logic [31:0] map_register_wdata,
  input  logic [31:0] map_register_rdata,
  output logic        move_enable,
  input  logic        mapper_idle,
  input  logic        move_completed
);

  localparam logic [31:0] ID_VALUE = 32'h5751_0001;

  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CONTROL = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_DROPPED = 6'h03;
  localparam logic [5:0] WORD_ERRORS = 6'h04;
  localparam logic [5:0] WORD_MOVES = 6'h05;
  localparam logic [5:0] WORD_REGION = 6'h06;
  localparam logic [5:0] WORD_START = 6'h07;
  localparam logic [5:0] WORD_KEY2 = 6'h0B;
  localparam logic [5:0] WORD_INTERVAL = 6'h0D;

  localparam logic [6:0] HIGH_MARK_RESET = 7'd32;

  logic [5:0]  word;
  logic        aligned;
  logic        write_access;
  logic        select_mapper;
  logic        select_quiesced_only;
  logic        quiesced;
  logic        control_write;
  logic        region_write;
  logic        status_write;
  logic        dropped_clear;
  logic        errors_clear;
  logic        refuse_write;
  logic        forward_start;
  logic        map_read_start;
  logic [2:0]  field_index;

  logic        queue_empty_sample;
  logic        mapper_idle_sample;
  logic [6:0]  occupancy_sample;
  logic [2:0]  barriers_sample;
  logic [1:0]  dropped_sample;
  logic        resync_sample;
  logic        error_sample;
  logic        move_sample;

  logic        write_refused;
  logic        media_resynchronized;
  logic [3:0]  region;
  logic [15:0] dropped_count;
  logic [15:0] dropped_base;
  logic [15:0] dropped_next;
  logic [16:0] dropped_sum;
  logic [15:0] errors_count;
  logic [15:0] errors_base;
  logic [15:0] errors_next;
  logic [31:0] moves_count;
  logic [31:0] status_value;
  logic [31:0] local_rdata;
  logic [31:0] read_data;
  logic        local_done;
  logic        map_read_wait;

  logic        control_clk;
  logic        region_clk;
  logic        dropped_clk;
  logic        errors_clk;
  logic        moves_clk;
  logic        read_clk;
  logic        forward_clk;

  // Decode the access
  assign word = register_address[7:2];
  assign aligned = (register_address[1:0] == 2'b00);
  assign write_access = register_request && register_write;
  assign select_mapper = aligned && (word >= WORD_START) && (word <= WORD_INTERVAL);
  assign select_quiesced_only = aligned && (word >= WORD_START) && (word <= WORD_KEY2);

  assign control_write = write_access && aligned && (word == WORD_CONTROL);
  assign region_write = write_access && aligned && (word == WORD_REGION);
  assign status_write = write_access && aligned && (word == WORD_STATUS);
  assign dropped_clear = write_access && aligned && (word == WORD_DROPPED);
  assign errors_clear = write_access && aligned && (word == WORD_ERRORS);

  // Apply the quiesced rule to start, gap and key writes
  assign quiesced = !move_enable && mapper_idle_sample && queue_empty_sample;
  assign refuse_write = write_access && select_quiesced_only && !quiesced;
  assign forward_start = register_request && select_mapper && (!register_write || (select_quiesced_only && quiesced));
  assign map_read_start = register_request && select_mapper && !register_write;

  // Sample status and event inputs
  always_ff @(posedge clk) begin
    queue_empty_sample <= queue_empty;
    mapper_idle_sample <= mapper_idle;
    occupancy_sample <= occupancy;
    barriers_sample <= barriers_waiting;
    dropped_sample <= dropped_events;
    resync_sample <= resync_event;
    error_sample <= error_event;
    move_sample <= move_completed;
  end

  // Control register
  wpq_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      move_enable <= 1'b0;
      mapping_valid <= 1'b0;
      drain_low_mark <= '0;
      drain_high_mark <= HIGH_MARK_RESET;
    end else begin
      move_enable <= register_wdata[0];
      mapping_valid <= register_wdata[1];
      drain_low_mark <= register_wdata[14:8];
      drain_high_mark <= register_wdata[22:16];
    end
  end

  // Refused-write flag, write 1 to clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_refused <= 1'b0;
    end else if (refuse_write) begin
      write_refused <= 1'b1;
    end else if (status_write && register_wdata[3]) begin
      write_refused <= 1'b0;
    end
  end

  // Media resynchronized flag, write 1 to clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      media_resynchronized <= 1'b0;
    end else if (resync_sample) begin
      media_resynchronized <= 1'b1;
    end else if (status_write && register_wdata[4]) begin
      media_resynchronized <= 1'b0;
    end
  end

  // Region window
  wpq_clock_gate u_region_gate (
    .clk         (clk),
    .enable      (region_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (region_clk)
  );

  always_ff @(posedge region_clk) begin
    if (!rst_n) begin
      region <= '0;
    end else begin
      region <= register_wdata[3:0];
    end
  end

  // Count dropped acknowledgments and returns
  // An event at the edge of a clearing write is kept, so the counter then reads 1.
  assign dropped_base = dropped_clear ? '0 : dropped_count;
  assign dropped_sum = {1'b0, dropped_base} + 17'(dropped_sample);
  assign dropped_next = dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];

  wpq_clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      ((dropped_sample != '0) || dropped_clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else begin
      dropped_count <= dropped_next;
    end
  end

  // Count reserved-opcode requests
  assign errors_base = errors_clear ? '0 : errors_count;
  assign errors_next = (&errors_base) ? errors_base : errors_base + 16'(error_sample);

  wpq_clock_gate u_errors_gate (
    .clk         (clk),
    .enable      (error_sample || errors_clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (errors_clk)
  );

  always_ff @(posedge errors_clk) begin
    if (!rst_n) begin
      errors_count <= '0;
    end else begin
      errors_count <= errors_next;
    end
  end

  // Count completed gap moves
  wpq_clock_gate u_moves_gate (
    .clk         (clk),
    .enable      (move_sample || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (moves_clk)
  );

  always_ff @(posedge moves_clk) begin
    if (!rst_n) begin
      moves_count <= '0;
    end else begin
      moves_count <= moves_count + 32'd1;
    end
  end

  // Select the local read data
  always_comb begin
    status_value = '0;
    status_value[0] = queue_empty_sample;
    status_value[1] = mapper_idle_sample;
    status_value[2] = quiesced;
    status_value[3] = write_refused;
    status_value[4] = media_resynchronized;
    status_value[14:8] = occupancy_sample;
    status_value[18:16] = barriers_sample;
  end

  always_comb begin
    local_rdata = '0;
    if (aligned) begin
      case (word)
        WORD_ID: local_rdata = ID_VALUE;
        WORD_CONTROL: local_rdata = {9'd0, drain_high_mark, 1'b0, drain_low_mark, 6'd0, mapping_valid, move_enable};
        WORD_STATUS: local_rdata = status_value;
        WORD_DROPPED: local_rdata = {16'd0, dropped_count};
        WORD_ERRORS: local_rdata = {16'd0, errors_count};
        WORD_MOVES: local_rdata = moves_count;
        WORD_REGION: local_rdata = {28'd0, region};
        default: local_rdata = '0;
      endcase
    end
  end

  wpq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (register_request || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= local_rdata;
    end
  end

  // Forward the region window to the mapper
  assign field_index = 3'(word - WORD_START);

  wpq_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    if (!rst_n) begin
      map_register_write <= 1'b0;
      map_register_field <= '0;
      map_register_wdata <= '0;
    end else begin
      map_register_write <= register_write;
      map_register_field <= field_index;
      map_register_wdata <= register_wdata;
    end
  end

  assign map_register_region = region;

  // Time the done pulse
  // A mapper read finishes one cycle later than the rest, because its data comes back the cycle after the pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_done <= 1'b0;
      map_register_valid <= 1'b0;
      map_read_wait <= 1'b0;
    end else begin
      local_done <= register_request && !map_read_start;
      map_register_valid <= forward_start;
      map_read_wait <= map_register_valid && !map_register_write;
    end
  end

  assign register_done = local_done || map_read_wait;
  assign register_rdata = map_read_wait ? map_register_rdata : read_data;

endmodule
