// WPQ channel testbench at 64 entries

`timescale 1ns / 1ps

module wpq_channel_64_tb;

  logic         core_clk;
  logic         core_rst_n;
  logic         csr_clk;
  logic         csr_rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;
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
  logic         media_sync_req;
  logic         media_sync_ack;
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

  wpq_channel #(.ENTRIES(64)) dut (.*);

  wpq_channel_bench #(.ENTRIES(64)) bench (.*);

endmodule
