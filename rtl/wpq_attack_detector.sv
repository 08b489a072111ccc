// Online attack detector

module wpq_attack_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [25:0] write_line,
  input  logic        insert_chance,
  input  logic        estimate_taken,
  input  logic        estimate_valid,
  input  logic [6:0]  estimate_interval,
  output logic        estimate_request,
  output logic [15:0] hit_count,
  output logic [15:0] write_count,
  output logic [6:0]  interval_minus_one
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]       stack_valid;
  logic [DEPTH-1:0][25:0] stack_line;
  logic [DEPTH-1:0]       stack_clk;
  logic                   top_valid;
  logic [25:0]            top_line;
  logic [DEPTH-1:0]       match;
  logic [DEPTH-1:0]       shift;
  logic                   hit;
  logic                   counted;
  logic                   counted_hit;
  logic                   count_clk;
  logic [15:0]            write_next;
  logic [15:0]            hit_next;
  logic                   saturated;
  logic                   interval_clk;

  // Look up the line in the stack
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match[i] = stack_valid[i] && (stack_line[i] == write_line);
    end
  end

  assign hit = |match;

  // Move the hit entry to the top, or push a sampled miss
  always_comb begin
    shift[0] = write_valid && (hit || insert_chance);
    for (int i = 1; i < DEPTH; i++) begin
      shift[i] = write_valid && (hit ? |(match >> i) : insert_chance);
    end
  end

  // Clock each stack entry only when it shifts
  for (genvar i = 0; i < DEPTH; i++) begin : g_stack
    wpq_clock_gate u_stack_gate (
      .clk         (clk),
      .enable      (shift[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stack_clk[i])
    );
  end

  always_ff @(posedge stack_clk[0]) begin
    top_valid <= rst_n;
    top_line <= write_line;
  end

  assign stack_valid[0] = top_valid;
  assign stack_line[0] = top_line;

  for (genvar i = 1; i < DEPTH; i++) begin : g_shift
    logic        valid;
    logic [25:0] line;

    always_ff @(posedge stack_clk[i]) begin
      valid <= rst_n && stack_valid[i-1];
      line <= stack_line[i-1];
    end

    assign stack_valid[i] = valid;
    assign stack_line[i] = line;
  end

  // Count a write one cycle after its lookup, to keep the counters off the compare path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= 1'b0;
      counted_hit <= 1'b0;
    end else begin
      counted <= write_valid;
      counted_hit <= write_valid && hit;
    end
  end

  // Count writes and hits, halving both when the write counter saturates
  assign write_next = write_count + 16'd1;
  assign hit_next = hit_count + {15'd0, counted_hit};
  assign saturated = write_count == 16'hFFFE;

  wpq_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (counted || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      write_count <= '0;
      hit_count <= '0;
    end else if (saturated) begin
      write_count <= write_next >> 1;
      hit_count <= hit_next >> 1;
    end else begin
      write_count <= write_next;
      hit_count <= hit_next;
    end
  end

  // Ask the shared divider for a new estimate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_request <= 1'b0;
    end else if (counted && saturated) begin
      estimate_request <= 1'b1;
    end else if (estimate_taken) begin
      estimate_request <= 1'b0;
    end
  end

  // Hold the gap-move interval less one, so that 128 fits in seven bits
  wpq_clock_gate u_interval_gate (
    .clk         (clk),
    .enable      (estimate_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (interval_clk)
  );

  always_ff @(posedge interval_clk) begin
    if (!rst_n) begin
      interval_minus_one <= 7'd127;
    end else begin
      interval_minus_one <= estimate_interval;
    end
  end

endmodule
