// WPQ channel top

module wpq_channel #(
  parameter int ENTRIES = 40
) (
  // Host port
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [1:0]   host_req_op,
  input  logic [29:0]  host_req_addr,
  input  logic [11:0]  host_req_tag,
  input  logic [511:0] host_req_data,
  input  logic [63:0]  host_req_be,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [11:0]  host_rsp_tag,
  output logic [1:0]   host_rsp_status,
  output logic [511:0] host_rsp_data,

  // Media port
  output logic         media_cmd_valid,
  output logic         media_cmd_op,
  output logic [30:0]  media_cmd_addr,
  output logic [15:0]  media_cmd_tag,
  input  logic         media_cmd_credit,
  output logic         media_wr_valid,
  output logic [511:0] media_wr_data,
  output logic [63:0]  media_wr_be,
  input  logic         media_wr_credit,
  input  logic         media_rd_valid,
  output logic         media_rd_ready,
  input  logic [15:0]  media_rd_tag,
  input  logic [511:0] media_rd_data,
  input  logic         media_ack_valid,
  input  logic [15:0]  media_ack_tag,
  output logic         media_sync_req,
  input  logic         media_sync_ack,

  // Register port
  input  logic         csr_clk,
  input  logic         csr_rst_n,
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  // Core clock, reset and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  // Scan inputs are connected when the chains are stitched in the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  localparam int SLICES = 8;
  localparam int READ_BUFFERS = 16;
  localparam int BUFFER_BITS = $clog2(READ_BUFFERS);
  localparam int INFO_WIDTH = 21;

  // Chains are stitched in the flow
  assign scan_out = '0;

  // Resets

  logic       core_sync_rst_n;
  logic       csr_sync_rst_n;
  logic [1:0] core_reset_delay;
  logic [1:0] csr_reset_delay;
  logic       rst_n;
  logic       csr_domain_rst_n;
  logic       core_active;

  wpq_reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_sync_rst_n)
  );

  // Tell the register port when the core has left reset
  wpq_reset_sync u_core_active (
    .clk       (csr_clk),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_active)
  );

  wpq_reset_sync u_csr_reset (
    .clk       (csr_clk),
    .arst_n    (csr_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (csr_sync_rst_n)
  );

  // Pass each synchronized reset through two plain flops before any logic sees it. Assertion then also happens
  // at a clock edge, so the handshake outputs that it gates fall together at an edge and never between edges.
  // csr_ack alone also takes the synchronizer output, so that it falls with the pin.
  always_ff @(posedge core_clk) begin
    core_reset_delay <= {core_reset_delay[0], core_sync_rst_n};
  end

  always_ff @(posedge csr_clk) begin
    csr_reset_delay <= {csr_reset_delay[0], csr_sync_rst_n};
  end

  assign rst_n = core_reset_delay[1];
  assign csr_domain_rst_n = csr_reset_delay[1];

  // Request in stage M
  logic        request_ready;
  logic        request_valid;
  logic [1:0]  request_op;
  logic [29:0] request_addr;
  logic [11:0] request_tag;
  logic        write_capture;
  logic [63:0] request_be;

  // Room for requests
  logic entry_room;
  logic buffer_room;
  logic barrier_room;
  logic command_room;
  logic starve_hold;

  // Tag CAM results
  logic       read_hit;
  logic       read_miss;
  logic       allocate;
  logic       entry_held;
  logic [2:0] barrier_epoch;

  // SRAM control
  logic        sram_write_enable;
  logic [5:0]  sram_write_address;
  logic        sram_write_allocate;
  logic        sram_read_enable;
  logic [5:0]  sram_read_address;
  logic [63:0] valid_write_data;
  logic [63:0] valid_write_mask;
  logic [63:0] valid_read_data;

  // Drain selection
  logic        pick_enable;
  logic        eligible_any;
  logic        pinned_any;
  logic        select_valid;
  logic        select_confirm;
  logic [29:0] select_address;
  logic [5:0]  select_entry;
  logic [2:0]  select_epoch;
  logic        drain_read;
  logic [5:0]  drain_read_entry;
  logic [6:0]  pending_count;
  logic [6:0]  occupancy;

  // Partial hits
  logic        partial_waiting;
  logic [29:0] partial_address;
  logic [BUFFER_BITS-1:0] partial_buffer;
  logic        partial_claim;

  // Response queue
  logic        push_write;
  logic        push_valid;
  logic [11:0] push_tag;
  logic [1:0]  push_status;
  logic        response_space;
  logic        response_space_next;
  logic        response_load_out;
  logic        response_out_from_skid;
  logic        response_load_skid;
  logic [1:0]  response_source;
  logic [BUFFER_BITS-1:0] response_buffer;

  // Buffers in the slices
  logic       buffer_capture;
  logic [BUFFER_BITS-1:0] buffer_capture_index;
  logic       move_capture;
  logic [1:0] move_capture_index;

  // Command issue
  logic       write_data_capture;
  logic       write_data_from_move;
  logic [1:0] write_data_move_index;
  logic       issue_valid;
  logic [1:0] issue_kind;
  logic [3:0] issue_payload;
  logic       reset_epoch;

  // Barriers and events
  logic        barrier_done_valid;
  logic [11:0] barrier_done_tag;
  logic        barrier_done_ready;
  logic        return_dropped;
  logic        return_waiting;
  logic        queue_empty;
  logic [2:0]  barriers_waiting;
  logic [1:0]  dropped_events;
  logic        resync_event;
  logic        error_event;
  logic [6:0]  drain_low_mark;
  logic [6:0]  drain_high_mark;

  // Translation pipeline
  logic                  xlat_in_valid;
  logic [30:0]           xlat_in_address;
  logic                  xlat_in_physical;
  logic [INFO_WIDTH-1:0] xlat_in_info;
  logic                  xlat_out_valid;
  logic [30:0]           xlat_out_address;
  logic [INFO_WIDTH-1:0] xlat_out_info;

  // Move engine
  logic             move_command_valid;
  logic             move_command_write;
  logic [30:0]      move_command_address;
  logic [1:0]       move_command_id;
  logic [1:0]       move_command_buffer;
  logic             move_command_ready;
  logic             move_read_done;
  logic [1:0]       move_read_id;
  logic             move_ack;
  logic [1:0]       move_ack_id;
  logic [1:0]       rewrite_slot;
  logic [30:0]      rewrite_address;
  logic [1:0]       rewrite_buffer;
  logic [3:0]       reserve_valid;
  logic [3:0][29:0] reserve_line;
  logic [3:0]       reserve_held;
  logic [15:0]      region_hold;
  logic [15:0][2:0] region_epoch;
  logic             region_open;
  logic             drain_select;
  logic [29:0]      drain_select_address;
  logic             drain_ack;
  logic [3:0]       drain_ack_region;
  logic [2:0]       drain_ack_epoch;

  // Register access
  logic        register_request;
  logic        register_write;
  logic [7:0]  register_address;
  logic [31:0] register_wdata;
  logic        register_done;
  logic [31:0] register_rdata;
  logic        map_register_valid;
  logic        map_register_write;
  logic [3:0]  map_register_region;
  logic [2:0]  map_register_field;
  logic [31:0] map_register_wdata;
  logic [31:0] map_register_rdata;
  logic        move_enable;
  logic        mapping_valid;
  logic        mapper_idle;
  logic        move_completed;

  // Host interface

  wpq_host_if u_host_if (
    .clk                    (core_clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .host_req_valid         (host_req_valid),
    .host_req_ready         (host_req_ready),
    .host_req_op            (host_req_op),
    .host_req_addr          (host_req_addr),
    .host_req_tag           (host_req_tag),
    .host_rsp_valid         (host_rsp_valid),
    .host_rsp_ready         (host_rsp_ready),
    .host_rsp_tag           (host_rsp_tag),
    .host_rsp_status        (host_rsp_status),
    .entry_room             (entry_room),
    .buffer_room            (buffer_room),
    .barrier_room           (barrier_room),
    .command_room           (command_room),
    .starve_hold            (starve_hold),
    .mapping_valid          (mapping_valid),
    .request_ready          (request_ready),
    .request_valid          (request_valid),
    .request_op             (request_op),
    .request_addr           (request_addr),
    .request_tag            (request_tag),
    .write_capture          (write_capture),
    .push_write             (push_write),
    .push_valid             (push_valid),
    .push_tag               (push_tag),
    .push_status            (push_status),
    .response_space         (response_space),
    .response_space_next    (response_space_next),
    .response_load_out      (response_load_out),
    .response_out_from_skid (response_out_from_skid),
    .response_load_skid     (response_load_skid)
  );

  // Slices and their SRAMs

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [63:0] sram_write_data;
    logic [63:0] sram_write_mask;
    logic [63:0] sram_read_data;

    wpq_slice #(
      .BUFFERS (READ_BUFFERS)
    ) u_slice (
      .clk                    (core_clk),
      .rst_n                  (rst_n),
      .scan_en                (scan_en),
      .host_req_data          (host_req_data[64*s +: 64]),
      .host_req_be            (host_req_be[8*s +: 8]),
      .request_capture        (request_ready),
      .request_be             (request_be[8*s +: 8]),
      .write_capture          (write_capture),
      .sram_write_data        (sram_write_data),
      .sram_write_mask        (sram_write_mask),
      .sram_read_data         (sram_read_data),
      .valid_read_data        (valid_read_data[8*s +: 8]),
      .buffer_capture         (buffer_capture),
      .buffer_capture_index   (buffer_capture_index),
      .move_capture           (move_capture),
      .move_capture_index     (move_capture_index),
      .media_rd_data          (media_rd_data[64*s +: 64]),
      .return_capture         (media_rd_ready),
      .response_source        (response_source),
      .response_buffer        (response_buffer),
      .response_load_out      (response_load_out),
      .response_out_from_skid (response_out_from_skid),
      .response_load_skid     (response_load_skid),
      .host_rsp_data          (host_rsp_data[64*s +: 64]),
      .write_data_capture     (write_data_capture),
      .write_data_from_move   (write_data_from_move),
      .write_data_move_index  (write_data_move_index),
      .media_wr_data          (media_wr_data[64*s +: 64]),
      .media_wr_be            (media_wr_be[8*s +: 8])
    );

    wpq_sram u_sram (
      .clk           (core_clk),
      .write_enable  (sram_write_enable),
      .write_address (sram_write_address),
      .write_data    (sram_write_data),
      .write_mask    (sram_write_mask),
      .read_enable   (sram_read_enable),
      .read_address  (sram_read_address),
      .read_data     (sram_read_data)
    );
  end

  wpq_sram u_valid_map (
    .clk           (core_clk),
    .write_enable  (sram_write_enable),
    .write_address (sram_write_address),
    .write_data    (valid_write_data),
    .write_mask    (valid_write_mask),
    .read_enable   (sram_read_enable),
    .read_address  (sram_read_address),
    .read_data     (valid_read_data)
  );

  // Tag CAM

  wpq_tag_cam #(
    .ENTRIES (ENTRIES)
  ) u_tag_cam (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .request_valid       (request_valid),
    .request_op          (request_op),
    .request_addr        (request_addr),
    .request_ready       (request_ready),
    .barrier_epoch       (barrier_epoch),
    .read_hit            (read_hit),
    .read_miss           (read_miss),
    .allocate            (allocate),
    .entry_room          (entry_room),
    .entry_held          (entry_held),
    .sram_write_enable   (sram_write_enable),
    .sram_write_address  (sram_write_address),
    .sram_write_allocate (sram_write_allocate),
    .sram_read_enable    (sram_read_enable),
    .sram_read_address   (sram_read_address),
    .pick_enable         (pick_enable),
    .eligible_any        (eligible_any),
    .pinned_any          (pinned_any),
    .select_valid        (select_valid),
    .select_confirm      (select_confirm),
    .select_address      (select_address),
    .select_entry        (select_entry),
    .select_epoch        (select_epoch),
    .drain_read          (drain_read),
    .drain_read_entry    (drain_read_entry),
    .pending_count       (pending_count),
    .occupancy           (occupancy),
    .reserve_valid       (reserve_valid),
    .reserve_line        (reserve_line),
    .reserve_held        (reserve_held),
    .region_hold         (region_hold)
  );

  // Drain and command issue

  wpq_drain #(
    .INFO_WIDTH (INFO_WIDTH)
  ) u_drain (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .request_valid         (request_valid),
    .request_op            (request_op),
    .request_addr          (request_addr),
    .request_tag           (request_tag),
    .request_ready         (request_ready),
    .read_miss             (read_miss),
    .allocate              (allocate),
    .barrier_epoch         (barrier_epoch),
    .barrier_room          (barrier_room),
    .command_room          (command_room),
    .starve_hold           (starve_hold),
    .eligible_any          (eligible_any),
    .pinned_any            (pinned_any),
    .pending_count         (pending_count),
    .occupancy             (occupancy),
    .entry_held            (entry_held),
    .pick_enable           (pick_enable),
    .select_valid          (select_valid),
    .select_confirm        (select_confirm),
    .select_address        (select_address),
    .select_entry          (select_entry),
    .select_epoch          (select_epoch),
    .drain_read            (drain_read),
    .drain_read_entry      (drain_read_entry),
    .partial_waiting       (partial_waiting),
    .partial_address       (partial_address),
    .partial_buffer        (4'(partial_buffer)),
    .partial_claim         (partial_claim),
    .xlat_in_valid         (xlat_in_valid),
    .xlat_in_address       (xlat_in_address),
    .xlat_in_physical      (xlat_in_physical),
    .xlat_in_info          (xlat_in_info),
    .xlat_out_valid        (xlat_out_valid),
    .xlat_out_address      (xlat_out_address),
    .xlat_out_info         (xlat_out_info),
    .move_command_valid    (move_command_valid),
    .move_command_write    (move_command_write),
    .move_command_address  (move_command_address),
    .move_command_id       (move_command_id),
    .move_command_buffer   (move_command_buffer),
    .move_command_ready    (move_command_ready),
    .move_ack              (move_ack),
    .move_ack_id           (move_ack_id),
    .rewrite_slot          (rewrite_slot),
    .rewrite_address       (rewrite_address),
    .rewrite_buffer        (rewrite_buffer),
    .region_epoch          (region_epoch),
    .region_open           (region_open),
    .drain_select          (drain_select),
    .drain_select_address  (drain_select_address),
    .drain_ack             (drain_ack),
    .drain_ack_region      (drain_ack_region),
    .drain_ack_epoch       (drain_ack_epoch),
    .media_cmd_valid       (media_cmd_valid),
    .media_cmd_op          (media_cmd_op),
    .media_cmd_addr        (media_cmd_addr),
    .media_cmd_tag         (media_cmd_tag),
    .media_cmd_credit      (media_cmd_credit),
    .media_wr_valid        (media_wr_valid),
    .media_wr_credit       (media_wr_credit),
    .media_ack_valid       (media_ack_valid),
    .media_ack_tag         (media_ack_tag),
    .media_sync_req        (media_sync_req),
    .media_sync_ack        (media_sync_ack),
    .write_data_capture    (write_data_capture),
    .write_data_from_move  (write_data_from_move),
    .write_data_move_index (write_data_move_index),
    .issue_valid           (issue_valid),
    .issue_kind            (issue_kind),
    .issue_payload         (issue_payload),
    .reset_epoch           (reset_epoch),
    .barrier_done_valid    (barrier_done_valid),
    .barrier_done_tag      (barrier_done_tag),
    .barrier_done_ready    (barrier_done_ready),
    .return_dropped        (return_dropped),
    .return_waiting        (return_waiting),
    .drain_low_mark        (drain_low_mark),
    .drain_high_mark       (drain_high_mark),
    .queue_empty           (queue_empty),
    .barriers_waiting      (barriers_waiting),
    .dropped_events        (dropped_events),
    .resync_event          (resync_event)
  );

  // Read control

  wpq_read_ctl #(
    .BUFFERS (READ_BUFFERS)
  ) u_read_ctl (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .request_valid        (request_valid),
    .request_op           (request_op),
    .request_addr         (request_addr),
    .request_tag          (request_tag),
    .request_ready        (request_ready),
    .request_be           (request_be),
    .read_hit             (read_hit),
    .buffer_room          (buffer_room),
    .error_event          (error_event),
    .sram_write_allocate  (sram_write_allocate),
    .valid_write_data     (valid_write_data),
    .valid_write_mask     (valid_write_mask),
    .valid_read_data      (valid_read_data),
    .buffer_capture       (buffer_capture),
    .buffer_capture_index (buffer_capture_index),
    .move_capture         (move_capture),
    .move_capture_index   (move_capture_index),
    .response_source      (response_source),
    .response_buffer      (response_buffer),
    .response_space       (response_space),
    .response_space_next  (response_space_next),
    .push_write           (push_write),
    .push_valid           (push_valid),
    .push_tag             (push_tag),
    .push_status          (push_status),
    .barrier_done_valid   (barrier_done_valid),
    .barrier_done_tag     (barrier_done_tag),
    .barrier_done_ready   (barrier_done_ready),
    .partial_waiting      (partial_waiting),
    .partial_address      (partial_address),
    .partial_buffer       (partial_buffer),
    .partial_claim        (partial_claim),
    .issue_valid          (issue_valid),
    .issue_kind           (issue_kind),
    .issue_payload        (issue_payload),
    .reset_epoch          (reset_epoch),
    .media_rd_valid       (media_rd_valid),
    .media_rd_tag         (media_rd_tag),
    .media_rd_ready       (media_rd_ready),
    .move_read_done       (move_read_done),
    .move_read_id         (move_read_id),
    .return_dropped       (return_dropped),
    .return_waiting       (return_waiting)
  );

  // Mapper

  wpq_mapper #(
    .INFO_WIDTH (INFO_WIDTH)
  ) u_mapper (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .xlat_in_valid        (xlat_in_valid),
    .xlat_in_address      (xlat_in_address),
    .xlat_in_physical     (xlat_in_physical),
    .xlat_in_info         (xlat_in_info),
    .xlat_out_valid       (xlat_out_valid),
    .xlat_out_address     (xlat_out_address),
    .xlat_out_info        (xlat_out_info),
    .move_command_valid   (move_command_valid),
    .move_command_write   (move_command_write),
    .move_command_address (move_command_address),
    .move_command_id      (move_command_id),
    .move_command_buffer  (move_command_buffer),
    .move_command_ready   (move_command_ready),
    .move_read_done       (move_read_done),
    .move_read_id         (move_read_id),
    .move_ack             (move_ack),
    .move_ack_id          (move_ack_id),
    .reserve_valid        (reserve_valid),
    .reserve_line         (reserve_line),
    .reserve_held         (reserve_held),
    .region_hold          (region_hold),
    .rewrite_slot         (rewrite_slot),
    .rewrite_address      (rewrite_address),
    .rewrite_buffer       (rewrite_buffer),
    .region_epoch         (region_epoch),
    .region_open          (region_open),
    .drain_select         (drain_select),
    .drain_select_address (drain_select_address),
    .drain_ack            (drain_ack),
    .drain_ack_region     (drain_ack_region),
    .drain_ack_epoch      (drain_ack_epoch),
    .map_register_valid   (map_register_valid),
    .map_register_write   (map_register_write),
    .map_register_region  (map_register_region),
    .map_register_field   (map_register_field),
    .map_register_wdata   (map_register_wdata),
    .map_register_rdata   (map_register_rdata),
    .move_enable          (move_enable),
    .media_resync         (resync_event),
    .mapper_idle          (mapper_idle),
    .move_completed       (move_completed)
  );

  // Registers

  wpq_csr_cdc u_csr_cdc (
    .csr_clk          (csr_clk),
    .csr_rst_n        (csr_domain_rst_n),
    .csr_sync_rst_n   (csr_sync_rst_n),
    .core_active      (core_active),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .core_clk         (core_clk),
    .core_rst_n       (rst_n),
    .scan_en          (scan_en),
    .register_request (register_request),
    .register_write   (register_write),
    .register_address (register_address),
    .register_wdata   (register_wdata),
    .register_done    (register_done),
    .register_rdata   (register_rdata)
  );

  wpq_csr u_csr (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .register_request    (register_request),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_wdata      (register_wdata),
    .register_done       (register_done),
    .register_rdata      (register_rdata),
    .queue_empty         (queue_empty),
    .occupancy           (occupancy),
    .barriers_waiting    (barriers_waiting),
    .dropped_events      (dropped_events),
    .resync_event        (resync_event),
    .error_event         (error_event),
    .drain_low_mark      (drain_low_mark),
    .drain_high_mark     (drain_high_mark),
    .mapping_valid       (mapping_valid),
    .map_register_valid  (map_register_valid),
    .map_register_write  (map_register_write),
    .map_register_region (map_register_region),
    .map_register_field  (map_register_field),
    .map_register_wdata  (map_register_wdata),
    .map_register_rdata  (map_register_rdata),
    .move_enable         (move_enable),
    .mapper_idle         (mapper_idle),
    .move_completed      (move_completed)
  );

endmodule
