// Register port crossing

module wpq_csr_cdc (
  // Register port, csr_clk
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  input  logic        csr_sync_rst_n,
  input  logic        core_active,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // Register file, core_clk
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        register_request,
  output logic        register_write,
  output logic [7:0]  register_address,
  output logic [31:0] register_wdata,
  input  logic        register_done,
  input  logic [31:0] register_rdata
);

  logic        request_seen;
  logic        request_start;
  logic        request_busy;
  logic        core_ack;
  logic [31:0] held_rdata;

  logic        ack_seen;
  logic        ack_seen_before;
  logic        ack_cleared;
  logic        ack_cleared_seen;
  logic        ack_capture;
  logic        ack_level;

  logic        capture_clk;
  logic        answer_clk;
  logic        rdata_clk;

  // Bring the request level into core_clk
  wpq_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (csr_req),
    .q     (request_seen)
  );

  // Start one access per request level. After a core reset the next access also waits until the register port
  // has seen core_ack low, so that the acknowledgment of the access before the reset cannot be taken for it.
  wpq_sync #(
    .WIDTH (1)
  ) u_cleared_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ack_cleared),
    .q     (ack_cleared_seen)
  );

  assign request_start = request_seen && !request_busy && !core_ack && ack_cleared_seen;

  // Capture address and data, held by the requester since csr_req rose
  wpq_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (request_start || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!core_rst_n) begin
      register_write <= 1'b0;
      register_address <= '0;
      register_wdata <= '0;
    end else begin
      register_write <= csr_write;
      register_address <= csr_addr;
      register_wdata <= csr_wdata;
    end
  end

  // Issue the access and wait for the register file
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      register_request <= 1'b0;
      request_busy <= 1'b0;
    end else begin
      register_request <= request_start;
      if (request_start) begin
        request_busy <= 1'b1;
      end else if (register_done) begin
        request_busy <= 1'b0;
      end
    end
  end

  // Hold the answer until the request falls
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ack <= 1'b0;
    end else if (register_done) begin
      core_ack <= 1'b1;
    end else if (!request_seen) begin
      core_ack <= 1'b0;
    end
  end

  // Keep the read data through a core reset, which may meet its capture in csr_clk
  wpq_clock_gate u_answer_gate (
    .clk         (core_clk),
    .enable      (register_done),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    held_rdata <= register_rdata;
  end

  // Bring the acknowledge level into csr_clk. The synchronizer only follows core_ack, which a register-port
  // reset keeps, so it is left out of that reset. A request raised just after a short reset then sees the
  // core's answer at the first edge out of reset instead of two edges later.
  wpq_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (csr_clk),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // Follow the acknowledgment while the core is in reset, and note once it has been low for two edges. After the
  // reset the flag is set by the first low sample and stays set.
  always_ff @(posedge csr_clk) begin
    ack_seen_before <= ack_seen;
    if (!core_active) begin
      ack_cleared <= !ack_seen && !ack_seen_before;
    end else if (!ack_seen) begin
      ack_cleared <= 1'b1;
    end
  end

  // Take no acknowledgment while the core is in reset
  assign ack_capture = csr_req && ack_seen && !ack_level && core_active;

  // Keep csr_ack high until both the request and the core's acknowledge are low.
  // A core reset clears core_ack early, and csr_ack must still not fall ahead of csr_req.
  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      ack_level <= 1'b0;
    end else if (ack_capture) begin
      ack_level <= 1'b1;
    end else if (!csr_req && !ack_seen) begin
      ack_level <= 1'b0;
    end
  end

  wpq_clock_gate u_rdata_gate (
    .clk         (csr_clk),
    .enable      (ack_capture || !csr_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!csr_rst_n) begin
      csr_rdata <= '0;
    end else begin
      csr_rdata <= held_rdata;
    end
  end

  // Gate the acknowledge also with the synchronizer output, which the pin clears at once. A request raised just
  // after a short reset would otherwise take the acknowledge of the access before it. The timed reset falls at
  // the second edge after the pin, before the synchronizer can release, so the two gates leave no gap.
  assign csr_ack = ack_level && csr_rst_n && csr_sync_rst_n;

endmodule
