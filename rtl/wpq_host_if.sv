// Host request and response registers

module wpq_host_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Host port, control half
  input  logic        host_req_valid,
  output logic        host_req_ready,
  input  logic [1:0]  host_req_op,
  input  logic [29:0] host_req_addr,
  input  logic [11:0] host_req_tag,
  output logic        host_rsp_valid,
  input  logic        host_rsp_ready,
  output logic [11:0] host_rsp_tag,
  output logic [1:0]  host_rsp_status,

  // Room for one more request
  input  logic        entry_room,
  input  logic        buffer_room,
  input  logic        barrier_room,
  input  logic        command_room,
  input  logic        starve_hold,
  input  logic        mapping_valid,

  // Request in stage M
  output logic        request_ready,
  output logic        request_valid,
  output logic [1:0]  request_op,
  output logic [29:0] request_addr,
  output logic [11:0] request_tag,
  output logic        write_capture,

  // Response queue
  input  logic        push_write,
  input  logic        push_valid,
  input  logic [11:0] push_tag,
  input  logic [1:0]  push_status,
  output logic        response_space,
  output logic        response_space_next,
  output logic        response_load_out,
  output logic        response_out_from_skid,
  output logic        response_load_skid
);

  // Request register

  logic ready;
  logic request_clk;

  assign request_ready = ready;
  assign host_req_ready = ready && rst_n;

  // Capture whenever ready was raised, since nothing is accepted otherwise
  wpq_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (ready || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      request_op <= '0;
      request_addr <= '0;
      request_tag <= '0;
    end else begin
      request_op <= host_req_op;
      request_addr <= host_req_addr;
      request_tag <= host_req_tag;
    end
  end

  // Load the slices' write stage while a write is in stage M
  assign write_capture = request_valid && (request_op == 2'd1);

  // Every unit reports room for the request that may be accepted now and one more
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      request_valid <= host_req_valid && ready;
      ready <= mapping_valid && entry_room && buffer_room && barrier_room && command_room && !starve_hold;
    end
  end

  // Response output register and skid

  logic        out_valid;
  logic [11:0] out_tag;
  logic [1:0]  out_status;
  logic        skid_valid;
  logic [11:0] skid_tag;
  logic [1:0]  skid_status;
  logic        pop;
  logic        out_valid_next;
  logic        skid_valid_next;

  assign pop = out_valid && host_rsp_ready;

  // Steer the push into the output register when it empties, else into the skid
  always_comb begin
    response_load_out = 1'b0;
    response_out_from_skid = 1'b0;
    response_load_skid = 1'b0;
    out_valid_next = out_valid;
    skid_valid_next = skid_valid;
    if (!out_valid || pop) begin
      if (skid_valid) begin
        response_load_out = 1'b1;
        response_out_from_skid = 1'b1;
        out_valid_next = 1'b1;
        response_load_skid = push_write;
        skid_valid_next = push_valid;
      end else begin
        response_load_out = push_write;
        out_valid_next = push_valid;
      end
    end else begin
      response_load_skid = push_write;
      skid_valid_next = skid_valid || push_valid;
    end
  end

  // One free slot after this edge takes the single push of the next cycle
  assign response_space_next = !(out_valid_next && skid_valid_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      out_status <= '0;
      skid_valid <= 1'b0;
      skid_tag <= '0;
      skid_status <= '0;
      response_space <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      response_space <= response_space_next;
      if (response_load_out) begin
        out_tag <= response_out_from_skid ? skid_tag : push_tag;
        out_status <= response_out_from_skid ? skid_status : push_status;
      end
      if (response_load_skid) begin
        skid_tag <= push_tag;
        skid_status <= push_status;
      end
    end
  end

  assign host_rsp_valid = out_valid && rst_n;
  assign host_rsp_tag = out_tag;
  assign host_rsp_status = out_status;

endmodule
