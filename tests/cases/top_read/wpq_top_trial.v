// Four wpq_channel instances for the top-level read trial
// Written by make_netlist.py from the ports of rtl/wpq_channel.sv

module wpq_top_trial (
  csr_clk,
  core_clk,
  ch0_host_req_valid,
  ch0_host_req_ready,
  ch0_host_req_op,
  ch0_host_req_addr,
  ch0_host_req_tag,
  ch0_host_req_data,
  ch0_host_req_be,
  ch0_host_rsp_valid,
  ch0_host_rsp_ready,
  ch0_host_rsp_tag,
  ch0_host_rsp_status,
  ch0_host_rsp_data,
  ch0_media_cmd_valid,
  ch0_media_cmd_op,
  ch0_media_cmd_addr,
  ch0_media_cmd_tag,
  ch0_media_cmd_credit,
  ch0_media_wr_valid,
  ch0_media_wr_data,
  ch0_media_wr_be,
  ch0_media_wr_credit,
  ch0_media_rd_valid,
  ch0_media_rd_ready,
  ch0_media_rd_tag,
  ch0_media_rd_data,
  ch0_media_ack_valid,
  ch0_media_ack_tag,
  ch0_media_sync_req,
  ch0_media_sync_ack,
  ch0_csr_rst_n,
  ch0_csr_req,
  ch0_csr_write,
  ch0_csr_addr,
  ch0_csr_wdata,
  ch0_csr_ack,
  ch0_csr_rdata,
  ch0_core_rst_n,
  ch0_scan_en,
  ch0_scan_mode,
  ch0_scan_in,
  ch0_scan_out,
  ch1_host_req_valid,
  ch1_host_req_ready,
  ch1_host_req_op,
  ch1_host_req_addr,
  ch1_host_req_tag,
  ch1_host_req_data,
  ch1_host_req_be,
  ch1_host_rsp_valid,
  ch1_host_rsp_ready,
  ch1_host_rsp_tag,
  ch1_host_rsp_status,
  ch1_host_rsp_data,
  ch1_media_cmd_valid,
  ch1_media_cmd_op,
  ch1_media_cmd_addr,
  ch1_media_cmd_tag,
  ch1_media_cmd_credit,
  ch1_media_wr_valid,
  ch1_media_wr_data,
  ch1_media_wr_be,
  ch1_media_wr_credit,
  ch1_media_rd_valid,
  ch1_media_rd_ready,
  ch1_media_rd_tag,
  ch1_media_rd_data,
  ch1_media_ack_valid,
  ch1_media_ack_tag,
  ch1_media_sync_req,
  ch1_media_sync_ack,
  ch1_csr_rst_n,
  ch1_csr_req,
  ch1_csr_write,
  ch1_csr_addr,
  ch1_csr_wdata,
  ch1_csr_ack,
  ch1_csr_rdata,
  ch1_core_rst_n,
  ch1_scan_en,
  ch1_scan_mode,
  ch1_scan_in,
  ch1_scan_out,
  ch2_host_req_valid,
  ch2_host_req_ready,
  ch2_host_req_op,
  ch2_host_req_addr,
  ch2_host_req_tag,
  ch2_host_req_data,
  ch2_host_req_be,
  ch2_host_rsp_valid,
  ch2_host_rsp_ready,
  ch2_host_rsp_tag,
  ch2_host_rsp_status,
  ch2_host_rsp_data,
  ch2_media_cmd_valid,
  ch2_media_cmd_op,
  ch2_media_cmd_addr,
  ch2_media_cmd_tag,
  ch2_media_cmd_credit,
  ch2_media_wr_valid,
  ch2_media_wr_data,
  ch2_media_wr_be,
  ch2_media_wr_credit,
  ch2_media_rd_valid,
  ch2_media_rd_ready,
  ch2_media_rd_tag,
  ch2_media_rd_data,
  ch2_media_ack_valid,
  ch2_media_ack_tag,
  ch2_media_sync_req,
  ch2_media_sync_ack,
  ch2_csr_rst_n,
  ch2_csr_req,
  ch2_csr_write,
  ch2_csr_addr,
  ch2_csr_wdata,
  ch2_csr_ack,
  ch2_csr_rdata,
  ch2_core_rst_n,
  ch2_scan_en,
  ch2_scan_mode,
  ch2_scan_in,
  ch2_scan_out,
  ch3_host_req_valid,
  ch3_host_req_ready,
  ch3_host_req_op,
  ch3_host_req_addr,
  ch3_host_req_tag,
  ch3_host_req_data,
  ch3_host_req_be,
  ch3_host_rsp_valid,
  ch3_host_rsp_ready,
  ch3_host_rsp_tag,
  ch3_host_rsp_status,
  ch3_host_rsp_data,
  ch3_media_cmd_valid,
  ch3_media_cmd_op,
  ch3_media_cmd_addr,
  ch3_media_cmd_tag,
  ch3_media_cmd_credit,
  ch3_media_wr_valid,
  ch3_media_wr_data,
  ch3_media_wr_be,
  ch3_media_wr_credit,
  ch3_media_rd_valid,
  ch3_media_rd_ready,
  ch3_media_rd_tag,
  ch3_media_rd_data,
  ch3_media_ack_valid,
  ch3_media_ack_tag,
  ch3_media_sync_req,
  ch3_media_sync_ack,
  ch3_csr_rst_n,
  ch3_csr_req,
  ch3_csr_write,
  ch3_csr_addr,
  ch3_csr_wdata,
  ch3_csr_ack,
  ch3_csr_rdata,
  ch3_core_rst_n,
  ch3_scan_en,
  ch3_scan_mode,
  ch3_scan_in,
  ch3_scan_out
);

  input csr_clk;
  input core_clk;
  input ch0_host_req_valid;
  output ch0_host_req_ready;
  input [1:0] ch0_host_req_op;
  input [29:0] ch0_host_req_addr;
  input [11:0] ch0_host_req_tag;
  input [511:0] ch0_host_req_data;
  input [63:0] ch0_host_req_be;
  output ch0_host_rsp_valid;
  input ch0_host_rsp_ready;
  output [11:0] ch0_host_rsp_tag;
  output [1:0] ch0_host_rsp_status;
  output [511:0] ch0_host_rsp_data;
  output ch0_media_cmd_valid;
  output ch0_media_cmd_op;
  output [30:0] ch0_media_cmd_addr;
  output [15:0] ch0_media_cmd_tag;
  input ch0_media_cmd_credit;
  output ch0_media_wr_valid;
  output [511:0] ch0_media_wr_data;
  output [63:0] ch0_media_wr_be;
  input ch0_media_wr_credit;
  input ch0_media_rd_valid;
  output ch0_media_rd_ready;
  input [15:0] ch0_media_rd_tag;
  input [511:0] ch0_media_rd_data;
  input ch0_media_ack_valid;
  input [15:0] ch0_media_ack_tag;
  output ch0_media_sync_req;
  input ch0_media_sync_ack;
  input ch0_csr_rst_n;
  input ch0_csr_req;
  input ch0_csr_write;
  input [7:0] ch0_csr_addr;
  input [31:0] ch0_csr_wdata;
  output ch0_csr_ack;
  output [31:0] ch0_csr_rdata;
  input ch0_core_rst_n;
  input ch0_scan_en;
  input ch0_scan_mode;
  input [16:0] ch0_scan_in;
  output [16:0] ch0_scan_out;
  input ch1_host_req_valid;
  output ch1_host_req_ready;
  input [1:0] ch1_host_req_op;
  input [29:0] ch1_host_req_addr;
  input [11:0] ch1_host_req_tag;
  input [511:0] ch1_host_req_data;
  input [63:0] ch1_host_req_be;
  output ch1_host_rsp_valid;
  input ch1_host_rsp_ready;
  output [11:0] ch1_host_rsp_tag;
  output [1:0] ch1_host_rsp_status;
  output [511:0] ch1_host_rsp_data;
  output ch1_media_cmd_valid;
  output ch1_media_cmd_op;
  output [30:0] ch1_media_cmd_addr;
  output [15:0] ch1_media_cmd_tag;
  input ch1_media_cmd_credit;
  output ch1_media_wr_valid;
  output [511:0] ch1_media_wr_data;
  output [63:0] ch1_media_wr_be;
  input ch1_media_wr_credit;
  input ch1_media_rd_valid;
  output ch1_media_rd_ready;
  input [15:0] ch1_media_rd_tag;
  input [511:0] ch1_media_rd_data;
  input ch1_media_ack_valid;
  input [15:0] ch1_media_ack_tag;
  output ch1_media_sync_req;
  input ch1_media_sync_ack;
  input ch1_csr_rst_n;
  input ch1_csr_req;
  input ch1_csr_write;
  input [7:0] ch1_csr_addr;
  input [31:0] ch1_csr_wdata;
  output ch1_csr_ack;
  output [31:0] ch1_csr_rdata;
  input ch1_core_rst_n;
  input ch1_scan_en;
  input ch1_scan_mode;
  input [16:0] ch1_scan_in;
  output [16:0] ch1_scan_out;
  input ch2_host_req_valid;
  output ch2_host_req_ready;
  input [1:0] ch2_host_req_op;
  input [29:0] ch2_host_req_addr;
  input [11:0] ch2_host_req_tag;
  input [511:0] ch2_host_req_data;
  input [63:0] ch2_host_req_be;
  output ch2_host_rsp_valid;
  input ch2_host_rsp_ready;
  output [11:0] ch2_host_rsp_tag;
  output [1:0] ch2_host_rsp_status;
  output [511:0] ch2_host_rsp_data;
  output ch2_media_cmd_valid;
  output ch2_media_cmd_op;
  output [30:0] ch2_media_cmd_addr;
  output [15:0] ch2_media_cmd_tag;
  input ch2_media_cmd_credit;
  output ch2_media_wr_valid;
  output [511:0] ch2_media_wr_data;
  output [63:0] ch2_media_wr_be;
  input ch2_media_wr_credit;
  input ch2_media_rd_valid;
  output ch2_media_rd_ready;
  input [15:0] ch2_media_rd_tag;
  input [511:0] ch2_media_rd_data;
  input ch2_media_ack_valid;
  input [15:0] ch2_media_ack_tag;
  output ch2_media_sync_req;
  input ch2_media_sync_ack;
  input ch2_csr_rst_n;
  input ch2_csr_req;
  input ch2_csr_write;
  input [7:0] ch2_csr_addr;
  input [31:0] ch2_csr_wdata;
  output ch2_csr_ack;
  output [31:0] ch2_csr_rdata;
  input ch2_core_rst_n;
  input ch2_scan_en;
  input ch2_scan_mode;
  input [16:0] ch2_scan_in;
  output [16:0] ch2_scan_out;
  input ch3_host_req_valid;
  output ch3_host_req_ready;
  input [1:0] ch3_host_req_op;
  input [29:0] ch3_host_req_addr;
  input [11:0] ch3_host_req_tag;
  input [511:0] ch3_host_req_data;
  input [63:0] ch3_host_req_be;
  output ch3_host_rsp_valid;
  input ch3_host_rsp_ready;
  output [11:0] ch3_host_rsp_tag;
  output [1:0] ch3_host_rsp_status;
  output [511:0] ch3_host_rsp_data;
  output ch3_media_cmd_valid;
  output ch3_media_cmd_op;
  output [30:0] ch3_media_cmd_addr;
  output [15:0] ch3_media_cmd_tag;
  input ch3_media_cmd_credit;
  output ch3_media_wr_valid;
  output [511:0] ch3_media_wr_data;
  output [63:0] ch3_media_wr_be;
  input ch3_media_wr_credit;
  input ch3_media_rd_valid;
  output ch3_media_rd_ready;
  input [15:0] ch3_media_rd_tag;
  input [511:0] ch3_media_rd_data;
  input ch3_media_ack_valid;
  input [15:0] ch3_media_ack_tag;
  output ch3_media_sync_req;
  input ch3_media_sync_ack;
  input ch3_csr_rst_n;
  input ch3_csr_req;
  input ch3_csr_write;
  input [7:0] ch3_csr_addr;
  input [31:0] ch3_csr_wdata;
  output ch3_csr_ack;
  output [31:0] ch3_csr_rdata;
  input ch3_core_rst_n;
  input ch3_scan_en;
  input ch3_scan_mode;
  input [16:0] ch3_scan_in;
  output [16:0] ch3_scan_out;

  wpq_channel u_channel0 (
    .host_req_valid(ch0_host_req_valid),
    .host_req_ready(ch0_host_req_ready),
    .host_req_op(ch0_host_req_op),
    .host_req_addr(ch0_host_req_addr),
    .host_req_tag(ch0_host_req_tag),
    .host_req_data(ch0_host_req_data),
    .host_req_be(ch0_host_req_be),
    .host_rsp_valid(ch0_host_rsp_valid),
    .host_rsp_ready(ch0_host_rsp_ready),
    .host_rsp_tag(ch0_host_rsp_tag),
    .host_rsp_status(ch0_host_rsp_status),
    .host_rsp_data(ch0_host_rsp_data),
    .media_cmd_valid(ch0_media_cmd_valid),
    .media_cmd_op(ch0_media_cmd_op),
    .media_cmd_addr(ch0_media_cmd_addr),
    .media_cmd_tag(ch0_media_cmd_tag),
    .media_cmd_credit(ch0_media_cmd_credit),
    .media_wr_valid(ch0_media_wr_valid),
    .media_wr_data(ch0_media_wr_data),
    .media_wr_be(ch0_media_wr_be),
    .media_wr_credit(ch0_media_wr_credit),
    .media_rd_valid(ch0_media_rd_valid),
    .media_rd_ready(ch0_media_rd_ready),
    .media_rd_tag(ch0_media_rd_tag),
    .media_rd_data(ch0_media_rd_data),
    .media_ack_valid(ch0_media_ack_valid),
    .media_ack_tag(ch0_media_ack_tag),
    .media_sync_req(ch0_media_sync_req),
    .media_sync_ack(ch0_media_sync_ack),
    .csr_clk(csr_clk),
    .csr_rst_n(ch0_csr_rst_n),
    .csr_req(ch0_csr_req),
    .csr_write(ch0_csr_write),
    .csr_addr(ch0_csr_addr),
    .csr_wdata(ch0_csr_wdata),
    .csr_ack(ch0_csr_ack),
    .csr_rdata(ch0_csr_rdata),
    .core_clk(core_clk),
    .core_rst_n(ch0_core_rst_n),
    .scan_en(ch0_scan_en),
    .scan_mode(ch0_scan_mode),
    .scan_in(ch0_scan_in),
    .scan_out(ch0_scan_out)
  );

  wpq_channel u_channel1 (
    .host_req_valid(ch1_host_req_valid),
    .host_req_ready(ch1_host_req_ready),
    .host_req_op(ch1_host_req_op),
    .host_req_addr(ch1_host_req_addr),
    .host_req_tag(ch1_host_req_tag),
    .host_req_data(ch1_host_req_data),
    .host_req_be(ch1_host_req_be),
    .host_rsp_valid(ch1_host_rsp_valid),
    .host_rsp_ready(ch1_host_rsp_ready),
    .host_rsp_tag(ch1_host_rsp_tag),
    .host_rsp_status(ch1_host_rsp_status),
    .host_rsp_data(ch1_host_rsp_data),
    .media_cmd_valid(ch1_media_cmd_valid),
    .media_cmd_op(ch1_media_cmd_op),
    .media_cmd_addr(ch1_media_cmd_addr),
    .media_cmd_tag(ch1_media_cmd_tag),
    .media_cmd_credit(ch1_media_cmd_credit),
    .media_wr_valid(ch1_media_wr_valid),
    .media_wr_data(ch1_media_wr_data),
    .media_wr_be(ch1_media_wr_be),
    .media_wr_credit(ch1_media_wr_credit),
    .media_rd_valid(ch1_media_rd_valid),
    .media_rd_ready(ch1_media_rd_ready),
    .media_rd_tag(ch1_media_rd_tag),
    .media_rd_data(ch1_media_rd_data),
    .media_ack_valid(ch1_media_ack_valid),
    .media_ack_tag(ch1_media_ack_tag),
    .media_sync_req(ch1_media_sync_req),
    .media_sync_ack(ch1_media_sync_ack),
    .csr_clk(csr_clk),
    .csr_rst_n(ch1_csr_rst_n),
    .csr_req(ch1_csr_req),
    .csr_write(ch1_csr_write),
    .csr_addr(ch1_csr_addr),
    .csr_wdata(ch1_csr_wdata),
    .csr_ack(ch1_csr_ack),
    .csr_rdata(ch1_csr_rdata),
    .core_clk(core_clk),
    .core_rst_n(ch1_core_rst_n),
    .scan_en(ch1_scan_en),
    .scan_mode(ch1_scan_mode),
    .scan_in(ch1_scan_in),
    .scan_out(ch1_scan_out)
  );

  wpq_channel u_channel2 (
    .host_req_valid(ch2_host_req_valid),
    .host_req_ready(ch2_host_req_ready),
    .host_req_op(ch2_host_req_op),
    .host_req_addr(ch2_host_req_addr),
    .host_req_tag(ch2_host_req_tag),
    .host_req_data(ch2_host_req_data),
    .host_req_be(ch2_host_req_be),
    .host_rsp_valid(ch2_host_rsp_valid),
    .host_rsp_ready(ch2_host_rsp_ready),
    .host_rsp_tag(ch2_host_rsp_tag),
    .host_rsp_status(ch2_host_rsp_status),
    .host_rsp_data(ch2_host_rsp_data),
    .media_cmd_valid(ch2_media_cmd_valid),
    .media_cmd_op(ch2_media_cmd_op),
    .media_cmd_addr(ch2_media_cmd_addr),
    .media_cmd_tag(ch2_media_cmd_tag),
    .media_cmd_credit(ch2_media_cmd_credit),
    .media_wr_valid(ch2_media_wr_valid),
    .media_wr_data(ch2_media_wr_data),
    .media_wr_be(ch2_media_wr_be),
    .media_wr_credit(ch2_media_wr_credit),
    .media_rd_valid(ch2_media_rd_valid),
    .media_rd_ready(ch2_media_rd_ready),
    .media_rd_tag(ch2_media_rd_tag),
    .media_rd_data(ch2_media_rd_data),
    .media_ack_valid(ch2_media_ack_valid),
    .media_ack_tag(ch2_media_ack_tag),
    .media_sync_req(ch2_media_sync_req),
    .media_sync_ack(ch2_media_sync_ack),
    .csr_clk(csr_clk),
    .csr_rst_n(ch2_csr_rst_n),
    .csr_req(ch2_csr_req),
    .csr_write(ch2_csr_write),
    .csr_addr(ch2_csr_addr),
    .csr_wdata(ch2_csr_wdata),
    .csr_ack(ch2_csr_ack),
    .csr_rdata(ch2_csr_rdata),
    .core_clk(core_clk),
    .core_rst_n(ch2_core_rst_n),
    .scan_en(ch2_scan_en),
    .scan_mode(ch2_scan_mode),
    .scan_in(ch2_scan_in),
    .scan_out(ch2_scan_out)
  );

  wpq_channel u_channel3 (
    .host_req_valid(ch3_host_req_valid),
    .host_req_ready(ch3_host_req_ready),
    .host_req_op(ch3_host_req_op),
    .host_req_addr(ch3_host_req_addr),
    .host_req_tag(ch3_host_req_tag),
    .host_req_data(ch3_host_req_data),
    .host_req_be(ch3_host_req_be),
    .host_rsp_valid(ch3_host_rsp_valid),
    .host_rsp_ready(ch3_host_rsp_ready),
    .host_rsp_tag(ch3_host_rsp_tag),
    .host_rsp_status(ch3_host_rsp_status),
    .host_rsp_data(ch3_host_rsp_data),
    .media_cmd_valid(ch3_media_cmd_valid),
    .media_cmd_op(ch3_media_cmd_op),
    .media_cmd_addr(ch3_media_cmd_addr),
    .media_cmd_tag(ch3_media_cmd_tag),
    .media_cmd_credit(ch3_media_cmd_credit),
    .media_wr_valid(ch3_media_wr_valid),
    .media_wr_data(ch3_media_wr_data),
    .media_wr_be(ch3_media_wr_be),
    .media_wr_credit(ch3_media_wr_credit),
    .media_rd_valid(ch3_media_rd_valid),
    .media_rd_ready(ch3_media_rd_ready),
    .media_rd_tag(ch3_media_rd_tag),
    .media_rd_data(ch3_media_rd_data),
    .media_ack_valid(ch3_media_ack_valid),
    .media_ack_tag(ch3_media_ack_tag),
    .media_sync_req(ch3_media_sync_req),
    .media_sync_ack(ch3_media_sync_ack),
    .csr_clk(csr_clk),
    .csr_rst_n(ch3_csr_rst_n),
    .csr_req(ch3_csr_req),
    .csr_write(ch3_csr_write),
    .csr_addr(ch3_csr_addr),
    .csr_wdata(ch3_csr_wdata),
    .csr_ack(ch3_csr_ack),
    .csr_rdata(ch3_csr_rdata),
    .core_clk(core_clk),
    .core_rst_n(ch3_core_rst_n),
    .scan_en(ch3_scan_en),
    .scan_mode(ch3_scan_mode),
    .scan_in(ch3_scan_in),
    .scan_out(ch3_scan_out)
  );

endmodule
