// Power-on check from unknown state

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_HALF_NS = 0.5555;
  localparam real CSR_HALF_NS = 5.0;
  localparam int RESET_CYCLES = 40;
  localparam int IDLE_CYCLES = 400;
  localparam int REPORT_LIMIT = 20;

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
  logic         media_sync_req;
  logic         media_sync_ack;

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

  bit           checking;
  int           checks;
  int           unknowns;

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
    .media_sync_req   (media_sync_req),
    .media_sync_ack   (media_sync_ack),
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

  // Run both clocks from time zero
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    csr_clk = 1'b0;
    forever #(CSR_HALF_NS) csr_clk = ~csr_clk;
  end

  // Report one output that is X or Z
  task automatic judge(input string name, input logic [1:0] value, input int width, input string domain);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT && width == 1) begin
        $display("four-state: %s is %b at %0.3f ns (%s edge)", name, value[0], $realtime, domain);
      end else if (unknowns <= REPORT_LIMIT) begin
        $display("four-state: %s is %b at %0.3f ns (%s edge)", name, value, $realtime, domain);
      end
    end
  endtask

  task automatic judge_outputs(input string domain);
    judge("host_req_ready", {1'b0, host_req_ready}, 1, domain);
    judge("host_rsp_valid", {1'b0, host_rsp_valid}, 1, domain);
    judge("host_rsp_status", host_rsp_status, 2, domain);
    judge("media_cmd_valid", {1'b0, media_cmd_valid}, 1, domain);
    judge("media_cmd_op", {1'b0, media_cmd_op}, 1, domain);
    judge("media_wr_valid", {1'b0, media_wr_valid}, 1, domain);
    judge("media_rd_ready", {1'b0, media_rd_ready}, 1, domain);
    judge("media_sync_req", {1'b0, media_sync_req}, 1, domain);
    judge("csr_ack", {1'b0, csr_ack}, 1, domain);
  endtask

  // Sample the outputs between the edges of each clock
  always @(negedge core_clk) begin
    if (checking) begin
      judge_outputs("core_clk");
    end
  end

  always @(negedge csr_clk) begin
    if (checking) begin
      judge_outputs("csr_clk");
    end
  end

  initial begin
    checking = 1'b0;
    checks = 0;
    unknowns = 0;

    // Hold every input at a known idle value
    core_rst_n = 1'b0;
    csr_rst_n = 1'b0;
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
    media_sync_ack = 1'b0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // Hold both resets with the clocks running
    $display("four-state: both resets low for %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge core_clk);
    repeat (2) @(posedge csr_clk);

    // Release both resets and watch the idle block
    @(negedge csr_clk);
    csr_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    checking = 1'b1;
    $display("four-state: resets released at %0.3f ns, %0d idle core cycles follow", $realtime, IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    repeat (4) @(posedge csr_clk);
    checking = 1'b0;

    $display("four-state: %0d output samples, %0d unknown", checks, unknowns);
    if (checks == 0) begin
      $display("FOUR-STATE FAIL (nothing was sampled)");
    end else if (unknowns != 0) begin
      $display("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
