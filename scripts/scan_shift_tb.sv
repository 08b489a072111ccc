// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real CORE_HALF_NS = 5.0;
  localparam real CSR_HALF_NS = 7.0;
  localparam int REPORT_INTERVAL = 256;

  logic         core_clk;
  logic         core_rst_n;
  logic         csr_clk;
  logic         csr_rst_n;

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

  logic         scan_en;
  logic         scan_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  int           trace;
  int           core_cycles;
  int           csr_cycles;
  int           core_count;
  int           csr_count;
  int           seed;
  logic [31:0]  core_state;
  logic [31:0]  csr_state;
  logic [15:0]  core_sample;
  logic         csr_sample;
  bit           core_done;
  bit           csr_done;

  wpq_channel dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .csr_clk          (csr_clk),
    .csr_rst_n        (csr_rst_n),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_op      (host_req_op),
    .host_req_addr    (host_req_addr),
    .host_req_tag     (host_req_tag),
    .host_req_data    (host_req_data),
    .host_req_be      (host_req_be),
    .host_rsp_valid   (host_rsp_valid),
    .host_rsp_ready   (host_rsp_ready),
    .host_rsp_tag     (host_rsp_tag),
    .host_rsp_status  (host_rsp_status),
    .host_rsp_data    (host_rsp_data),
    .media_cmd_valid  (media_cmd_valid),
    .media_cmd_op     (media_cmd_op),
    .media_cmd_addr   (media_cmd_addr),
    .media_cmd_tag    (media_cmd_tag),
    .media_cmd_credit (media_cmd_credit),
    .media_wr_valid   (media_wr_valid),
    .media_wr_data    (media_wr_data),
    .media_wr_be      (media_wr_be),
    .media_wr_credit  (media_wr_credit),
    .media_rd_valid   (media_rd_valid),
    .media_rd_ready   (media_rd_ready),
    .media_rd_tag     (media_rd_tag),
    .media_rd_data    (media_rd_data),
    .media_ack_valid  (media_ack_valid),
    .media_ack_tag    (media_ack_tag),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Hold the functional inputs idle in scan mode
  initial begin
    core_rst_n = 1'b1;
    csr_rst_n = 1'b1;
    host_req_valid = 1'b0;
    host_req_op = '0;
    host_req_addr = '0;
    host_req_tag = '0;
    host_req_data = '0;
    host_req_be = '0;
    host_rsp_ready = 1'b1;
    media_cmd_credit = 1'b0;
    media_wr_credit = 1'b0;
    media_rd_valid = 1'b0;
    media_rd_tag = '0;
    media_rd_data = '0;
    media_ack_valid = 1'b0;
    media_ack_tag = '0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
  end

  // Read the run length and seed
  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) begin
      $display("scan-shift: no +trace given");
      $fatal(1);
    end
    if (!$value$plusargs("core_cycles=%d", core_cycles) || !$value$plusargs("csr_cycles=%d", csr_cycles)) begin
      $display("scan-shift: no +core_cycles or +csr_cycles given");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    core_state = 32'h9e3779b9 ^ seed;
    csr_state = 32'h7f4a7c15 ^ seed;
    trace = $fopen(path, "w");
    if (trace == 0) begin
      $display("scan-shift: cannot write %s", path);
      $fatal(1);
    end
    $display("scan-shift: shifting %0d core_clk and %0d csr_clk cycles, seed %0d", core_cycles, csr_cycles, seed);
  end

  // Step a xorshift generator, the same in every simulator
  function automatic logic [31:0] next_random(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Run both clocks from time zero
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    csr_clk = 1'b0;
    forever #(CSR_HALF_NS) csr_clk = ~csr_clk;
  end

  // Sample the outputs and drive the next bits between edges
  always @(negedge core_clk) begin
    if (!core_done) begin
      core_sample = scan_out[15:0];
      core_state = next_random(core_state);
      scan_in[15:0] = core_state[31:16];
      $fwrite(trace, "core %b %b\n", scan_in[15:0], core_sample);
      core_count++;
      if (core_count % REPORT_INTERVAL == 0) begin
        $display("scan-shift: core_clk cycle %0d of %0d", core_count, core_cycles);
      end
      core_done = core_count >= core_cycles;
    end
  end

  always @(negedge csr_clk) begin
    if (!csr_done) begin
      csr_sample = scan_out[16];
      csr_state = next_random(csr_state);
      scan_in[16] = csr_state[31];
      $fwrite(trace, "csr %b %b\n", scan_in[16], csr_sample);
      csr_count++;
      csr_done = csr_count >= csr_cycles;
    end
  end

  // Finish once both chains have been flushed
  initial begin
    wait (core_done && csr_done);
    $fclose(trace);
    $display("scan-shift: shift done at %0.1f ns", $realtime);
    $finish;
  end

endmodule
