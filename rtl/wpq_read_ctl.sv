// Read buffers, response selection and media returns

module wpq_read_ctl #(
  // Keep BUFFERS a power of two up to 16. The partial-hit media tag carries the index in four bits, and a stray
  // index must not address a missing buffer.
  parameter int BUFFERS = 16,
  parameter int BUFFER_BITS = $clog2(BUFFERS)
) (
  input  logic        clk,
  input  logic        rst_n,

  // Request in stage M
  input  logic        request_valid,
  input  logic [1:0]  request_op,
  input  logic [29:0] request_addr,
  input  logic [11:0] request_tag,
  input  logic        request_ready,
  input  logic [63:0] request_be,
  input  logic        read_hit,
  output logic        buffer_room,
  output logic        error_event,

  // Valid-map SRAM
  input  logic        sram_write_allocate,
  output logic [63:0] valid_write_data,
  output logic [63:0] valid_write_mask,
  input  logic [63:0] valid_read_data,

  // Slice lanes
  output logic        buffer_capture,
  output logic [BUFFER_BITS-1:0] buffer_capture_index,
  output logic        move_capture,
  output logic [1:0]  move_capture_index,
  output logic [1:0]  response_source,
  output logic [BUFFER_BITS-1:0] response_buffer,

  // Response queue
  input  logic        response_space,
  input  logic        response_space_next,
  output logic        push_write,
  output logic        push_valid,
  output logic [11:0] push_tag,
  output logic [1:0]  push_status,

  // Barriers
  input  logic        barrier_done_valid,
  input  logic [11:0] barrier_done_tag,
  output logic        barrier_done_ready,

  // Partial-hit media reads
  output logic        partial_waiting,
  output logic [29:0] partial_address,
  output logic [BUFFER_BITS-1:0] partial_buffer,
  input  logic        partial_claim,

  // Commands on the media port
  input  logic        issue_valid,
  input  logic [1:0]  issue_kind,
  input  logic [3:0]  issue_payload,
  input  logic        reset_epoch,

  // Media returns
  input  logic        media_rd_valid,
  input  logic [15:0] media_rd_tag,
  output logic        media_rd_ready,
  output logic        move_read_done,
  output logic [1:0]  move_read_id,
  output logic        return_dropped,
  output logic        return_waiting
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [1:0] KIND_MISS = 2'd0;
  localparam logic [1:0] KIND_PARTIAL = 2'd1;
  localparam logic [1:0] KIND_MOVE = 2'd3;

  localparam logic [1:0] STATUS_DATA = 2'd0;
  localparam logic [1:0] STATUS_BARRIER = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  localparam logic [1:0] SOURCE_SRAM = 2'd0;
  localparam logic [1:0] SOURCE_BUFFER = 2'd1;
  localparam logic [1:0] SOURCE_RETURN = 2'd2;
  localparam logic [1:0] SOURCE_MERGE = 2'd3;

  localparam int COUNT_BITS = $clog2(BUFFERS + 1);

  typedef enum logic [2:0] {
    BUFFER_FREE,
    BUFFER_BOUND,
    BUFFER_CLAIM,
    BUFFER_MEDIA,
    BUFFER_RESPOND
  } buffer_state_t;

  function automatic logic [BUFFER_BITS-1:0] encode(input logic [BUFFERS-1:0] onehot);
    logic [BUFFER_BITS-1:0] index;
    index = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      if (onehot[b]) begin
        index = index | BUFFER_BITS'(b);
      end
    end
    return index;
  endfunction

  function automatic logic [BUFFERS-1:0] first_one(input logic [BUFFERS-1:0] vector);
    return vector & (~vector + 1'b1);
  endfunction

  logic                         grant_return;
  logic                         grant_direct;
  logic                         grant_barrier;
  logic                         grant_buffer;
  logic                         barrier_first;
  logic                         barrier_first_next;
  buffer_state_t [BUFFERS-1:0]  state;
  logic [BUFFERS-1:0][11:0]     buffer_tag;
  logic [BUFFERS-1:0][1:0]      buffer_status;
  logic [BUFFERS-1:0][29:0]     buffer_address;
  logic [BUFFERS-1:0]           buffer_issued;
  logic [BUFFERS-1:0]           free_mask;
  logic [BUFFERS-1:0]           claim_mask;
  logic [BUFFERS-1:0]           respond_mask;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      free_mask[b] = state[b] == BUFFER_FREE;
      claim_mask[b] = state[b] == BUFFER_CLAIM;
      respond_mask[b] = state[b] == BUFFER_RESPOND;
    end
  end

  // Binding in stage M

  // Reads and reserved opcodes take the precomputed buffer. A miss gives it back in stage S.
  logic               m_read;
  logic               m_error;
  logic               m_bind;
  logic [BUFFERS-1:0] bind_pick;
  logic               bind_pick_valid;
  logic [BUFFERS-1:0] bind_candidates;
  logic [COUNT_BITS-1:0] free_count;

  assign m_read = request_valid && (request_op == OP_READ);
  assign m_error = request_valid && (request_op == OP_RESERVED);
  assign m_bind = m_read || m_error;
  assign error_event = m_error;

  assign bind_candidates = free_mask & ~bind_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bind_pick <= '0;
      bind_pick_valid <= 1'b0;
    end else if (m_bind || !bind_pick_valid) begin
      bind_pick <= first_one(bind_candidates);
      bind_pick_valid <= bind_candidates != '0;
    end
  end

  always_comb begin
    free_count = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      free_count = free_count + COUNT_BITS'(free_mask[b]);
    end
  end

  // The conservative term request_ready counts a request that may be accepted at this edge
  logic [COUNT_BITS-1:0] room_needed;

  assign room_needed = COUNT_BITS'(1) + COUNT_BITS'(m_bind) + COUNT_BITS'(request_ready);
  assign buffer_room = free_count >= room_needed;

  // Stage S and D registers

  logic        s_valid;
  logic        s_hit;
  logic [BUFFER_BITS-1:0] s_buffer;
  logic [63:0] s_be;
  logic        d_valid;
  logic [BUFFER_BITS-1:0] d_buffer;
  logic [63:0] d_be;
  logic        d_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_hit <= 1'b0;
      s_buffer <= '0;
      s_be <= '0;
      d_valid <= 1'b0;
      d_buffer <= '0;
      d_be <= '0;
    end else begin
      s_valid <= m_read;
      s_hit <= read_hit;
      s_buffer <= encode(bind_pick);
      s_be <= request_be;
      d_valid <= s_valid && s_hit;
      d_buffer <= s_buffer;
      d_be <= s_be;
    end
  end

  // Write the valid map whole on allocation and under the byte enables on coalescing
  assign valid_write_data = sram_write_allocate ? s_be : '1;
  assign valid_write_mask = sram_write_allocate ? '1 : s_be;

  // Every requested byte pending
  assign d_full = (d_be & ~valid_read_data) == '0;

  assign buffer_capture = d_valid;
  assign buffer_capture_index = d_buffer;

  // Media return register

  logic        return_valid;
  logic [15:0] return_tag;
  logic        return_fresh;
  logic        return_miss;
  logic        return_partial;
  logic        return_move;
  logic        return_respond;
  logic        return_consume;
  logic        return_next;
  logic        ready;
  logic [12:0] miss_count;
  logic [3:0]  move_read_outstanding;
  logic [BUFFER_BITS-1:0] return_buffer;

  assign return_buffer = return_tag[BUFFER_BITS-1:0];
  assign return_fresh = return_valid && (return_tag[15] == reset_epoch);
  assign return_miss = return_fresh && (return_tag[14:13] == KIND_MISS) && !return_tag[12] && (miss_count != '0);
  assign return_partial = return_fresh && (return_tag[14:13] == KIND_PARTIAL) && (return_tag[12:BUFFER_BITS] == '0)
                       && (state[return_buffer] == BUFFER_MEDIA) && buffer_issued[return_buffer];
  assign return_move = return_fresh && (return_tag[14:13] == KIND_MOVE) && (return_tag[12:6] == '0) && (return_tag[3:2] == '0)
                    && move_read_outstanding[return_tag[1:0]];

  // A miss or partial-hit return needs the response register
  assign return_respond = return_miss || return_partial;
  assign return_consume = return_valid && (!return_respond || grant_return);
  assign return_dropped = return_consume && !return_respond && !return_move;
  assign return_waiting = return_valid && !return_consume;

  // Raise ready only when whatever sits in the register next cycle is sure to be taken then, which a barrier
  // that has already lost the response register once would prevent
  assign return_next = (return_valid && !return_consume) || (media_rd_valid && ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_tag <= '0;
      ready <= 1'b0;
    end else begin
      return_valid <= return_next;
      if (ready) begin
        return_tag <= media_rd_tag;
      end
      ready <= !return_next || (response_space_next && !barrier_first_next);
    end
  end

  assign media_rd_ready = ready && rst_n;

  assign move_capture = return_consume && return_move;
  assign move_capture_index = return_tag[5:4];
  assign move_read_done = move_capture;
  assign move_read_id = return_tag[1:0];

  // Outstanding media reads, the miss count sized for every host tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_count <= '0;
      move_read_outstanding <= '0;
    end else begin
      miss_count <= miss_count + {12'd0, issue_valid && (issue_kind == KIND_MISS)}
                  - {12'd0, grant_return && return_miss};
      for (int m = 0; m < 4; m++) begin
        if (issue_valid && (issue_kind == KIND_MOVE) && !issue_payload[3] && (issue_payload[1:0] == 2'(m))) begin
          move_read_outstanding[m] <= 1'b1;
        end else if (move_capture && (return_tag[1:0] == 2'(m))) begin
          move_read_outstanding[m] <= 1'b0;
        end
      end
    end
  end

  // Response selection

  // One push per cycle. A barrier that lost the response register once goes first, then a media return, a
  // barrier, a waiting buffer and last the read in stage D, which otherwise waits in its buffer. The read in
  // stage D writes its data even when only part of it hits, and is then not marked valid.
  logic [BUFFERS-1:0] respond_first;
  logic [BUFFER_BITS-1:0] respond_index;
  assign respond_first = first_one(respond_mask);
  assign respond_index = encode(respond_first);

  assign grant_barrier = response_space && barrier_done_valid && (barrier_first || !return_respond);
  assign grant_return = response_space && return_respond && !grant_barrier;
  assign grant_buffer = response_space && !return_respond && !barrier_done_valid && (respond_mask != '0);
  assign grant_direct = response_space && !return_respond && !barrier_done_valid && (respond_mask == '0) && d_valid;

  assign barrier_done_ready = grant_barrier;
  assign barrier_first_next = barrier_done_valid && !grant_barrier;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      barrier_first <= 1'b0;
    end else begin
      barrier_first <= barrier_first_next;
    end
  end

  // Select the buffer from the return tag and the waiting buffers alone, not from the grants. The barrier grant
  // arrives late from the drain, and the slices' buffer mux then only waits for it at the final source select.
  assign response_buffer = return_partial ? return_buffer : respond_index;

  always_comb begin
    push_write = 1'b0;
    push_valid = 1'b0;
    push_tag = '0;
    push_status = STATUS_DATA;
    response_source = SOURCE_SRAM;
    if (grant_barrier) begin
      push_write = 1'b1;
      push_valid = 1'b1;
      push_tag = barrier_done_tag;
      push_status = STATUS_BARRIER;
    end else if (grant_return && return_partial) begin
      push_write = 1'b1;
      push_valid = 1'b1;
      push_tag = buffer_tag[return_buffer];
      response_source = SOURCE_MERGE;
    end else if (grant_return) begin
      push_write = 1'b1;
      push_valid = 1'b1;
      push_tag = return_tag[11:0];
      response_source = SOURCE_RETURN;
    end else if (grant_buffer) begin
      push_write = 1'b1;
      push_valid = 1'b1;
      push_tag = buffer_tag[respond_index];
      push_status = buffer_status[respond_index];
      response_source = SOURCE_BUFFER;
    end else if (grant_direct) begin
      push_write = 1'b1;
      push_valid = d_full;
      push_tag = buffer_tag[d_buffer];
      response_source = SOURCE_SRAM;
    end
  end

  // Partial hits waiting for a media read command
  logic [BUFFERS-1:0] claim_first;

  assign claim_first = first_one(claim_mask);
  assign partial_waiting = claim_mask != '0;
  assign partial_buffer = encode(claim_first);
  assign partial_address = buffer_address[partial_buffer];

  // Buffer state

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= {BUFFERS{BUFFER_FREE}};
      buffer_tag <= '0;
      buffer_status <= '0;
      buffer_address <= '0;
      buffer_issued <= '0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (m_bind && bind_pick[b]) begin
          state[b] <= m_read ? BUFFER_BOUND : BUFFER_RESPOND;
          buffer_tag[b] <= request_tag;
          buffer_status[b] <= m_read ? STATUS_DATA : STATUS_ERROR;
          buffer_address[b] <= request_addr;
        end else if (s_valid && !s_hit && (s_buffer == BUFFER_BITS'(b))) begin
          state[b] <= BUFFER_FREE;
        end else if (d_valid && (d_buffer == BUFFER_BITS'(b))) begin
          if (!d_full) begin
            state[b] <= BUFFER_CLAIM;
          end else if (grant_direct) begin
            state[b] <= BUFFER_FREE;
          end else begin
            state[b] <= BUFFER_RESPOND;
          end
        end else if (partial_claim && claim_first[b]) begin
          state[b] <= BUFFER_MEDIA;
        end else if (grant_return && return_partial && (return_buffer == BUFFER_BITS'(b))) begin
          state[b] <= BUFFER_FREE;
        end else if (grant_buffer && respond_first[b]) begin
          state[b] <= BUFFER_FREE;
        end

        if (partial_claim && claim_first[b]) begin
          buffer_issued[b] <= 1'b0;
        end else if (issue_valid && (issue_kind == KIND_PARTIAL) && (issue_payload[BUFFER_BITS-1:0] == BUFFER_BITS'(b))) begin
          buffer_issued[b] <= 1'b1;
        end
      end
    end
  end

endmodule
