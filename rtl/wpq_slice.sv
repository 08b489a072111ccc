// One 64-bit lane of the data path

module wpq_slice #(
  parameter int BUFFERS = 16,
  parameter int BUFFER_BITS = $clog2(BUFFERS)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Host request lane
  input  logic [63:0] host_req_data,
  input  logic [7:0]  host_req_be,
  input  logic        request_capture,
  output logic [7:0]  request_be,
  input  logic        write_capture,

  // Lane SRAM and valid-map lane
  output logic [63:0] sram_write_data,
  output logic [63:0] sram_write_mask,
  input  logic [63:0] sram_read_data,
  input  logic [7:0]  valid_read_data,

  // Read and move buffers
  input  logic        buffer_capture,
  input  logic [BUFFER_BITS-1:0] buffer_capture_index,
  input  logic        move_capture,
  input  logic [1:0]  move_capture_index,

  // Media return lane
  input  logic [63:0] media_rd_data,
  input  logic        return_capture,

  // Response lane
  input  logic [1:0]  response_source,
  input  logic [BUFFER_BITS-1:0] response_buffer,
  input  logic        response_load_out,
  input  logic        response_out_from_skid,
  input  logic        response_load_skid,
  output logic [63:0] host_rsp_data,

  // Media write-data lane
  input  logic        write_data_capture,
  input  logic        write_data_from_move,
  input  logic [1:0]  write_data_move_index,
  output logic [63:0] media_wr_data,
  output logic [7:0]  media_wr_be
);

  localparam logic [1:0] SOURCE_SRAM = 2'd0;
  localparam logic [1:0] SOURCE_BUFFER = 2'd1;
  localparam logic [1:0] SOURCE_RETURN = 2'd2;

  function automatic logic [63:0] expand(input logic [7:0] byte_enable);
    logic [63:0] mask;
    for (int k = 0; k < 8; k++) begin
      mask[8*k +: 8] = {8{byte_enable[k]}};
    end
    return mask;
  endfunction

  // Request stages

  // Only the request register resets, because its byte enables reach the
  // read control. The other lane registers hold data that control flops mark
  // valid, so they take no reset and no reset term in their clock gates.

  logic        request_clk;
  logic        write_clk;
  logic [63:0] request_data;
  logic [63:0] write_data;
  logic [7:0]  write_be;

  wpq_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_capture || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      request_data <= '0;
      request_be <= '0;
    end else begin
      request_data <= host_req_data;
      request_be <= host_req_be;
    end
  end

  wpq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_capture),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= request_data;
    write_be <= request_be;
  end

  assign sram_write_data = write_data;
  assign sram_write_mask = expand(write_be);

  // Return lane

  logic        return_clk;
  logic [63:0] return_data;

  // Load whenever ready is raised, since the register is then empty or emptied in this cycle
  wpq_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_capture),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= media_rd_data;
  end

  // Read buffers

  logic [63:0] buffer_data [BUFFERS];
  logic [7:0]  buffer_valid [BUFFERS];

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic        buffer_clk;
    logic [63:0] data;
    logic [7:0]  valid;

    wpq_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_capture && (buffer_capture_index == BUFFER_BITS'(b))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      data <= sram_read_data;
      valid <= valid_read_data;
    end

    assign buffer_data[b] = data;
    assign buffer_valid[b] = valid;
  end

  // Move buffers

  logic [63:0] move_data [3];

  for (genvar b = 0; b < 3; b++) begin : g_move
    logic        move_clk;
    logic [63:0] data;

    wpq_clock_gate u_gate (
      .clk         (clk),
      .enable      (move_capture && (move_capture_index == 2'(b))),
      .test_enable (scan_en),
      .gated_clk   (move_clk)
    );

    always_ff @(posedge move_clk) begin
      data <= return_data;
    end

    assign move_data[b] = data;
  end

  // Response output register and skid

  logic        out_clk;
  logic        skid_clk;
  logic [63:0] push_data;
  logic [63:0] out_data;
  logic [63:0] skid_data;
  logic [63:0] selected_buffer;
  logic [63:0] merged;

  // Merge a partial hit with its media line, pending bytes winning
  assign selected_buffer = buffer_data[response_buffer];
  assign merged = (selected_buffer & expand(buffer_valid[response_buffer]))
                | (return_data & ~expand(buffer_valid[response_buffer]));

  always_comb begin
    case (response_source)
      SOURCE_SRAM: push_data = sram_read_data;
      SOURCE_BUFFER: push_data = selected_buffer;
      SOURCE_RETURN: push_data = return_data;
      default: push_data = merged;
    endcase
  end

  wpq_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (response_load_out),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  wpq_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (response_load_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= response_out_from_skid ? skid_data : push_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
  end

  assign host_rsp_data = out_data;

  // Media write-data lane

  logic        media_clk;
  logic [63:0] media_data;
  logic [7:0]  media_be;

  wpq_clock_gate u_media_gate (
    .clk         (clk),
    .enable      (write_data_capture),
    .test_enable (scan_en),
    .gated_clk   (media_clk)
  );

  // Drain writes carry the row and its valid map, move writes a whole line
  always_ff @(posedge media_clk) begin
    if (write_data_from_move) begin
      media_data <= move_data[write_data_move_index];
      media_be <= '1;
    end else begin
      media_data <= sram_read_data;
      media_be <= valid_read_data;
    end
  end

  assign media_wr_data = media_data;
  assign media_wr_be = media_be;

endmodule
