// Tracker slice

module cqe_slice #(
  parameter int LOOKUP_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [1:0]   slice_id,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  output logic         ctx_valid,
  input  logic         ctx_ready,
  output logic [7:0]   ctx_slot,
  output logic [63:0]  ctx_data,
  output logic         post_valid,
  input  logic         post_ready,
  output logic [41:0]  post_data,
  input  logic         fwd_valid,
  input  logic [31:0]  fwd_data,
  output logic         rr_valid,
  input  logic         rr_ready,
  output logic [21:0]  rr_data,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out
);

  localparam int GROUPS = 16;
  localparam int ENTRIES = LOOKUP_ENTRIES;
  localparam logic [7:0] ENTRIES_CODE = 8'(LOOKUP_ENTRIES);

  typedef struct packed {
    logic [31:0] immediate;
    logic [19:0] length;
    logic [3:0]  opcode;
    logic [15:0] msn;
    logic [5:0]  pkt_last;
    logic [5:0]  pkt_index;
    logic [7:0]  conn;
    logic [7:0]  slot;
  } descriptor_t;

  // Slot or connection number as two one-hot nibbles
  typedef struct packed {
    logic [15:0] upper;
    logic [15:0] lower;
  } lines_t;

  // Record flags as read a cycle ahead of their use
  typedef struct packed {
    logic open;
    logic arrived;
    logic acked;
  } flags_t;

  // Record changes made in one cycle
  typedef struct packed {
    logic        open;
    logic        arrive;
    logic [7:0]  descriptor_slot;
    logic        post;
    logic [7:0]  post_slot;
    logic        ack;
    logic [7:0]  ack_slot;
    logic        tags;
    logic [7:0]  tags_slot;
    logic [21:0] tags_value;
  } change_t;

  // Those changes as they fall on one slot
  typedef struct packed {
    logic        open;
    logic        arrived;
    logic        acked;
    logic        posted;
    logic        tags;
    logic [21:0] tags_value;
  } fix_t;

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_WAIT,
    RING_DATA
  } ring_state_t;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_WRITE
  } engine_state_t;

  typedef enum logic [1:0] {
    PICK_READY,
    PICK_REREAD,
    PICK_MARK
  } pick_kind_t;

  function automatic lines_t number_lines(input logic [7:0] number);
    lines_t lines;
    lines.upper = 16'd1 << number[7:4];
    lines.lower = 16'd1 << number[3:0];
    return lines;
  endfunction

  // Lowest set bit of a group vector
  function automatic logic [GROUPS-1:0] first_group(input logic [GROUPS-1:0] vector);
    logic              seen;
    logic [GROUPS-1:0] result;
    seen = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      result[group] = vector[group] & ~seen;
      seen = seen | vector[group];
    end
    return result;
  endfunction

  // Lowest set bit of a lookup entry vector
  function automatic logic [ENTRIES-1:0] first_entry(input logic [ENTRIES-1:0] vector);
    logic               seen;
    logic [ENTRIES-1:0] result;
    seen = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      result[entry] = vector[entry] & ~seen;
      seen = seen | vector[entry];
    end
    return result;
  endfunction

  function automatic fix_t slot_fix(input change_t change, input logic [7:0] slot);
    fix_t fix;
    fix.open = change.open && change.descriptor_slot == slot;
    fix.arrived = change.arrive && change.descriptor_slot == slot;
    fix.posted = change.post && change.post_slot == slot;
    fix.acked = change.ack && change.ack_slot == slot;
    fix.tags = change.tags && change.tags_slot == slot;
    fix.tags_value = change.tags_value;
    return fix;
  endfunction

  function automatic flags_t apply_fix(input flags_t flags, input fix_t fix);
    flags_t result;
    result.open = (flags.open | fix.open) & ~fix.posted;
    result.arrived = (flags.arrived | fix.arrived) & ~fix.posted;
    result.acked = (flags.acked | fix.acked) & ~fix.posted;
    return result;
  endfunction

  // Counter step that holds at the top value, with the late event selecting last
  function automatic logic [31:0] counter_next(input logic [31:0] value, input logic clear, input logic increment,
                                               input int width);
    logic [31:0] top;
    logic [31:0] held;
    logic [31:0] stepped;
    top = (width == 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 32'd1);
    held = clear ? 32'd0 : value;
    stepped = (held == top) ? held : held + 32'd1;
    return increment ? stepped : held;
  endfunction

  // Resets
  logic core_reset_n_sync;
  logic ring_reset_n_sync;
  logic core_reset;
  logic ring_reset;

  cqe_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n_sync)
  );

  cqe_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_n_sync)
  );

  assign core_reset = ~core_reset_n_sync;
  assign ring_reset = ~ring_reset_n_sync;

  assign scan_out = '0;

  // Slot record banks, one result of each read from every bank
  logic [GROUPS-1:0][2:0]  bank_d0_flags;
  logic [GROUPS-1:0][7:0]  bank_d0_expected;
  logic [GROUPS-1:0][7:0]  bank_head_read;
  logic [GROUPS-1:0][2:0]  bank_f1_flags;
  logic [GROUPS-1:0][21:0] bank_f1_tags;
  logic [GROUPS-1:0][7:0]  bank_f1_head;
  logic [GROUPS-1:0][1:0]  bank_candidate_head_top;
  logic [GROUPS-1:0]       bank_chain_any;
  logic [GROUPS-1:0][3:0]  bank_chain_index;
  logic [GROUPS-1:0]       bank_chain_marked;
  logic [GROUPS-1:0][1:0]  bank_p1_status;
  logic [GROUPS-1:0]       bank_pick_any;
  logic [GROUPS-1:0][3:0]  bank_pick_index;
  logic [GROUPS-1:0][7:0]  bank_pick_conn;
  logic [GROUPS-1:0][5:0]  bank_pick_msn;
  logic [GROUPS-1:0]       bank_pick_waiting;
  logic [GROUPS-1:0]       ready_groups;
  logic [GROUPS-1:0]       reread_groups;
  logic [GROUPS-1:0]       mark_groups;
  logic [7:0]       open_slot;
  lines_t           open_lines;
  logic [21:0]      open_tags;

  // Running head writes
  lines_t     head_write_lines;
  logic       head_write_any;
  logic [7:0] head_write_conn;
  logic [7:0] head_write_value;

  // Lookup
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       entry_used;
  logic [ENTRIES-1:0][7:0]  entry_slot;
  logic [ENTRIES-1:0][63:0] entry_map;

  // Memory read data
  logic [63:0] frag_rdata;
  logic [63:0] window_rdata;
  logic [31:0] conn_rdata;

  // Signals shared between the stages
  logic        sweep_active;
  logic [7:0]  sweep_index;
  logic        ring_conn_go;
  logic        ring_conn_write_go;
  logic        ring_window_go;
  logic        ring_head_go;
  lines_t      ring_addr_lines;
  logic        ring_head_write;
  logic [7:0]  ring_head_conn;
  logic [7:0]  ring_head_start;
  logic [7:0]  head_read_value;
  change_t     change;
  descriptor_t d1;
  logic        d1_valid;
  logic        d1_load;
  logic        open_now;
  logic        arrive_now;
  logic        f2_valid;
  logic [7:0]  f2_slot;
  logic [1:0]  f2_status;
  logic        forward_ack_now;
  logic        forward_status_merge;
  logic        context_room;
  logic        context_push;
  logic [7:0]  context_push_slot;
  logic [63:0] context_push_data;
  logic        post_now;
  logic [7:0]  post_slot;
  logic [7:0]  post_conn;
  logic        post_clear_set;
  logic        clear_queue_any;
  logic        clear_full;
  logic        post_credit;
  logic        select_candidate;
  logic        chain_valid;
  logic [7:0]  chain_conn;
  logic [7:0]  chain_msn;
  logic        candidate_valid;
  logic [1:0]  candidate_count;
  logic        p1_valid;
  logic [7:0]  p1_slot;
  logic        open_pending;
  logic [7:0]  open_pending_slot;
  logic [21:0] open_pending_tags;
  logic [1:0]  engine_state;
  logic        engine_clear;
  logic [7:0]  engine_slot;

  // Record tags, written in the cycle after the slot opens so that the wide write starts at registers
  lines_t      open_pending_lines;
  logic [21:0] open_bus;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      open_pending <= 1'b0;
    end else begin
      open_pending <= open_now;
    end
  end

  always_ff @(posedge clk) begin
    open_pending_slot <= open_slot;
    open_pending_lines <= open_lines;
    open_pending_tags <= open_tags;
  end

  assign open_bus = core_reset ? '0 : open_pending_tags;

  // Running head write data
  logic [7:0] head_bus;

  assign head_bus = core_reset ? '0 : head_write_value;

  // Ring node
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [63:0] reg_wdata;
  logic        reg_done;
  logic [63:0] reg_rdata;
  logic [1:0]  reg_status;
  logic [2:0]  node_id;

  assign node_id = {1'b0, slice_id} + 3'd1;

  cqe_ring_node u_ring_node (
    .ring_clk   (ring_clk),
    .ring_reset (ring_reset),
    .node_id    (node_id),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .clk        (clk),
    .core_reset (core_reset),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_done   (reg_done),
    .reg_rdata  (reg_rdata),
    .reg_status (reg_status)
  );

  // Decode the register address
  logic request_table;
  logic request_identity;
  logic request_counter;
  logic request_conn;
  logic request_window;
  logic request_head;

  assign request_table = reg_addr[11:8] == 4'd0;
  assign request_identity = reg_addr[15:12] == 4'd0 && reg_addr[11:0] == 12'd0 && !reg_write;
  assign request_counter = reg_addr[15:12] == 4'd0 && reg_addr[11:0] >= 12'd1 && reg_addr[11:0] <= 12'd4;
  assign request_conn = reg_addr[15:12] == 4'd1 && request_table;
  assign request_window = reg_addr[15:12] == 4'd2 && request_table && !reg_write;
  assign request_head = reg_addr[15:12] == 4'd3 && request_table && !reg_write;

  ring_state_t ring_state;
  logic        ring_identity;
  logic        ring_counter;
  logic        ring_conn;
  logic        ring_window;
  logic        ring_head;
  logic [2:0]  ring_counter_select;
  logic        ring_go;
  logic        clear_outstanding;
  logic        ring_counter_clear;
  logic [7:0]  ring_head_read;
  logic        ring_head_override;
  logic [7:0]  ring_head_override_value;
  logic [7:0]  ring_head_value;
  logic        reg_done_q;
  logic [63:0] reg_rdata_q;
  logic [1:0]  reg_status_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ring_state <= RING_IDLE;
      reg_done_q <= 1'b0;
    end else begin
      reg_done_q <= 1'b0;
      case (ring_state)
        RING_IDLE: begin
          if (reg_req) begin
            ring_state <= RING_WAIT;
          end
        end
        RING_WAIT: begin
          if (ring_go) begin
            ring_state <= RING_DATA;
          end
        end
        default: begin
          reg_done_q <= 1'b1;
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ring_state == RING_IDLE && reg_req) begin
      ring_identity <= request_identity;
      ring_counter <= request_counter;
      ring_conn <= request_conn;
      ring_window <= request_window;
      ring_head <= request_head;
      ring_counter_select <= reg_addr[2:0];
      ring_addr_lines <= number_lines(reg_addr[7:0]);
    end
  end

  // Hold a window read until no posted message still has its done bit set
  assign clear_outstanding = clear_queue_any || (engine_state != ENGINE_IDLE && engine_clear);

  // Start the connection state access without the window's wait, which would put a 256-bit OR ahead of every post
  assign ring_conn_go = ring_state == RING_WAIT && ring_conn && !sweep_active;
  assign ring_conn_write_go = ring_conn_go && reg_write;
  assign ring_window_go = ring_state == RING_WAIT && ring_window && !sweep_active && !clear_outstanding;
  assign ring_head_go = ring_state == RING_WAIT && ring_head;
  assign ring_counter_clear = ring_state == RING_WAIT && ring_counter && reg_write;
  assign ring_go = ring_conn_go || ring_window_go || (ring_state == RING_WAIT && !ring_conn && !ring_window);

  // Keep the head as read and correct it in the next cycle by the post or head write of this one
  always_ff @(posedge clk) begin
    if (ring_head_go) begin
      ring_head_read <= head_read_value;
      ring_head_override <= (chain_valid && chain_conn == reg_addr[7:0]) || (ring_head_write && ring_head_conn == reg_addr[7:0]);
      ring_head_override_value <= (ring_head_write && ring_head_conn == reg_addr[7:0]) ? ring_head_start : chain_msn;
    end
  end

  assign ring_head_value = ring_head_override ? ring_head_override_value : ring_head_read;

  // Counters
  logic [15:0] window_errors;
  logic [15:0] msn_range_errors;
  logic [15:0] tag_errors;
  logic [31:0] evictions;
  logic        count_window_error;
  logic        count_range_error;
  logic        count_tag_error;
  logic        count_eviction;
  logic        clear_window_errors;
  logic        clear_range_errors;
  logic        clear_tag_errors;
  logic        clear_evictions;

  assign clear_window_errors = ring_counter_clear && ring_counter_select == 3'd1;
  assign clear_range_errors = ring_counter_clear && ring_counter_select == 3'd2;
  assign clear_tag_errors = ring_counter_clear && ring_counter_select == 3'd3;
  assign clear_evictions = ring_counter_clear && ring_counter_select == 3'd4;

  // A write clears the counter, and an event in the same cycle still counts
  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_errors <= '0;
      msn_range_errors <= '0;
      tag_errors <= '0;
      evictions <= '0;
    end else begin
      window_errors <= 16'(counter_next({16'd0, window_errors}, clear_window_errors, count_window_error, 16));
      msn_range_errors <= 16'(counter_next({16'd0, msn_range_errors}, clear_range_errors, count_range_error, 16));
      tag_errors <= 16'(counter_next({16'd0, tag_errors}, clear_tag_errors, count_tag_error, 16));
      evictions <= counter_next(evictions, clear_evictions, count_eviction, 32);
    end
  end

  // Answer the ring access
  always_ff @(posedge clk) begin
    if (ring_state == RING_DATA) begin
      reg_status_q <= 2'b00;
      reg_rdata_q <= '0;
      if (!(ring_identity || ring_counter || ring_conn || ring_window || ring_head)) begin
        reg_status_q <= 2'b10;
      end else if (!reg_write) begin
        if (ring_identity) begin
          reg_rdata_q <= {48'd0, ENTRIES_CODE, 5'd0, node_id};
        end
        if (ring_counter) begin
          case (ring_counter_select)
            3'd1: reg_rdata_q <= {48'd0, window_errors};
            3'd2: reg_rdata_q <= {48'd0, msn_range_errors};
            3'd3: reg_rdata_q <= {48'd0, tag_errors};
            default: reg_rdata_q <= {32'd0, evictions};
          endcase
        end
        if (ring_conn) begin
          reg_rdata_q <= {40'd0, conn_rdata[23:0]};
        end
        if (ring_window) begin
          reg_rdata_q <= window_rdata;
        end
        if (ring_head) begin
          reg_rdata_q <= {56'd0, ring_head_value};
        end
      end
    end
  end

  assign reg_done = reg_done_q;
  assign reg_rdata = reg_rdata_q;
  assign reg_status = reg_status_q;

  // Connection state sweep after reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_active <= 1'b1;
      sweep_index <= '0;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'd255) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // Descriptor input buffer
  // Three entries with a valid bit each, and a ready that counts on a transfer whenever it was offered.
  // The entry to write follows the valid bits, and its gate opens whether or not in_valid is high, so that
  // in_valid reaches only the valid bits. What a free entry takes while in_valid is low is never read.
  descriptor_t       in_descriptor;
  descriptor_t [2:0] in_entry;
  descriptor_t       in_head;
  logic [2:0]        in_write_slot;
  logic [2:0]        in_write_open;
  logic [2:0]        in_read_pointer;
  logic [2:0]        in_entry_valid;
  logic              in_pop;
  logic              in_any;
  logic              in_two;
  logic              in_three;

  assign in_descriptor = {in_data[127:96], in_data[83:64], in_data[51:48], in_data[47:32],
                          in_data[29:24], in_data[23:18], in_data[17:10], in_data[7:0]};

  for (genvar index = 0; index < 3; index++) begin : g_in_entry
    logic        gated_clk;
    descriptor_t value;

    cqe_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_write_open[index]),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= in_descriptor;
    end

    assign in_entry[index] = value;
  end

  always_comb begin
    in_head = '0;
    for (int index = 0; index < 3; index++) begin
      in_head = in_head | (in_read_pointer[index] ? in_entry[index] : '0);
    end
  end

  assign in_any = |in_entry_valid;

  // Write the free entry after the oldest ones, or the read pointer's entry when the buffer is empty
  assign in_write_slot = in_any ? (~in_entry_valid & {in_entry_valid[1:0], in_entry_valid[2]}) : in_read_pointer;
  assign in_write_open = in_ready ? in_write_slot : 3'b000;
  assign in_three = &in_entry_valid;
  assign in_two = (in_entry_valid == 3'b011) || (in_entry_valid == 3'b101) || (in_entry_valid == 3'b110);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_entry_valid <= '0;
      in_read_pointer <= 3'b001;
      in_ready <= 1'b0;
    end else begin
      in_entry_valid <= (in_entry_valid & ~(in_pop ? in_read_pointer : 3'b000)) | (in_valid ? in_write_open : 3'b000);
      if (in_pop) begin
        in_read_pointer <= {in_read_pointer[1:0], in_read_pointer[2]};
      end
      in_ready <= !sweep_active && !(in_three && (in_ready || !in_pop)) && !(in_two && in_ready && !in_pop);
    end
  end

  // Descriptor stage zero, reading the record, the lookup and the head
  descriptor_t d0;
  lines_t      d0_slot_lines;
  lines_t      d0_conn_lines;
  logic        d0_valid;
  logic        d0_load;
  logic        d0_gated_clk;

  assign d0_load = in_any && (!d0_valid || d1_load);
  assign in_pop = d0_load;

  cqe_clock_gate u_d0_gate (
    .clk       (clk),
    .enable    (d0_load),
    .test_mode (test_mode),
    .gated_clk (d0_gated_clk)
  );

  // Decode the slot and the connection on the way in, so that the reads start from the lines
  always_ff @(posedge d0_gated_clk) begin
    d0 <= in_head;
    d0_slot_lines <= number_lines(in_head.slot);
    d0_conn_lines <= number_lines(in_head.conn);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      d0_valid <= 1'b0;
    end else begin
      d0_valid <= d0_load || (d0_valid && !d1_load);
    end
  end

  // Read the record
  flags_t     d0_flags;
  logic [7:0] d0_expected;

  always_comb begin
    d0_flags = '0;
    d0_expected = '0;
    for (int index = 0; index < GROUPS; index++) begin
      d0_flags = d0_flags | bank_d0_flags[index];
      d0_expected = d0_expected | bank_d0_expected[index];
    end
  end

  // Match against the lookup and read the bitmap of the matching entry
  logic [ENTRIES-1:0] lookup_match;
  logic [63:0]        d0_map;

  always_comb begin
    d0_map = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_match[entry] = entry_valid[entry] && entry_slot[entry] == d0.slot;
      d0_map = d0_map | (lookup_match[entry] ? entry_map[entry] : 64'd0);
    end
  end

  // Read the head for the descriptor, or for the ring in the cycle that it borrows the port
  lines_t head_read_lines;

  assign head_read_lines = ring_head_go ? ring_addr_lines : d0_conn_lines;

  always_comb begin
    head_read_value = '0;
    for (int index = 0; index < GROUPS; index++) begin
      head_read_value = head_read_value | bank_head_read[index];
    end
  end

  // Collect this cycle's record changes for the stages that read a record a cycle ahead
  assign change.open = open_now;
  assign change.arrive = arrive_now;
  assign change.descriptor_slot = d1.slot;
  assign change.post = post_now;
  assign change.post_slot = post_slot;
  assign change.ack = forward_ack_now;
  assign change.ack_slot = f2_slot;
  assign change.tags = open_pending;
  assign change.tags_slot = open_pending_slot;
  assign change.tags_value = open_pending_tags;

  // Descriptor stage one
  // Its record and head views are kept as read, together with the changes of the cycle they were read in.
  lines_t             d1_slot_lines;
  logic [63:0]        d1_map;
  logic [63:0]        merged_map;
  logic               d1_go;
  logic [ENTRIES-1:0] d1_match;
  logic [ENTRIES-1:0] d1_hit;
  logic               last_alloc_valid;
  logic [ENTRIES-1:0] last_alloc;
  logic               d1_same_slot;
  logic [ENTRIES-1:0] last_free;
  logic               d1_gated_clk;
  flags_t             d1_flags_read;
  logic [7:0]         d1_expected_read;
  fix_t               d1_fix;
  logic [7:0]         d1_head_read;
  logic               d1_head_fix;
  logic [7:0]         d1_head_fix_value;
  logic [7:0]         d1_next_slot;
  logic [7:0]         d1_next_conn;

  assign d1_load = d0_valid && (!d1_valid || d1_go) && !ring_head_go;

  cqe_clock_gate u_d1_gate (
    .clk       (clk),
    .enable    (d1_load),
    .test_mode (test_mode),
    .gated_clk (d1_gated_clk)
  );

  // Take the bitmap that the leaving descriptor writes when both are of one slot
  logic             map_written;

  always_ff @(posedge d1_gated_clk) begin
    d1 <= d0;
    d1_slot_lines <= d0_slot_lines;
    d1_map <= (map_written && d0.slot == d1.slot) ? merged_map : d0_map;
  end

  // The match was taken a cycle early, so apply the lookup change made in that cycle
  always_comb begin
    d1_hit = d1_match & ~last_free;
    if (last_alloc_valid) begin
      d1_hit = d1_hit & ~last_alloc;
      if (d1_same_slot) begin
        d1_hit = d1_hit | last_alloc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      d1_valid <= 1'b0;
      d1_match <= '0;
    end else begin
      d1_valid <= d1_load || (d1_valid && !d1_go);
      d1_match <= d1_load ? lookup_match : d1_hit;
    end
  end

  // Record and head views of the descriptor
  flags_t     d1_flags;
  logic [7:0] d1_expected;
  logic [7:0] d1_head;
  logic [7:0] head_at_descriptor;
  logic       head_from_chain;

  assign d1_flags = apply_fix(d1_flags_read, d1_fix);
  assign d1_expected = d1_fix.tags ? d1_fix.tags_value[7:0] : d1_expected_read;
  assign d1_head = d1_head_fix ? d1_head_fix_value : d1_head_read;

  assign d1_next_slot = d1_load ? d0.slot : d1.slot;
  assign d1_next_conn = d1_load ? d0.conn : d1.conn;

  always_ff @(posedge clk) begin
    if (d1_load) begin
      d1_flags_read <= d0_flags;
      d1_expected_read <= d0_expected;
      d1_head_read <= head_read_value;
    end else begin
      d1_flags_read <= d1_flags;
      d1_expected_read <= d1_expected;
      d1_head_read <= d1_head;
    end
    d1_fix <= slot_fix(change, d1_next_slot);
    d1_head_fix <= head_write_any && head_write_conn == d1_next_conn;
    d1_head_fix_value <= head_write_value;
  end

  // The chain key covers the post whose head write is still in stage one
  assign head_from_chain = chain_valid && chain_conn == d1.conn;
  assign head_at_descriptor = head_from_chain ? chain_msn : d1_head;

  // Subtract from both head sources at once, so that the range test starts at registers
  logic [7:0] msn_distance;
  logic [7:0] distance_from_chain;
  logic       in_window;

  assign msn_distance = d1.msn[7:0] - d1_head;
  assign distance_from_chain = d1.msn[7:0] - chain_msn;
  assign in_window = head_from_chain ? distance_from_chain[7:6] == 2'd0 : msn_distance[7:6] == 2'd0;

  // Test the packet against the hit bitmap, read a stage early, and against the refill
  logic [63:0]        packet_bit;
  logic [63:0]        last_mask;
  logic               any_hit;
  logic               hit_duplicate;
  logic               hit_full;
  logic               frag_duplicate;
  logic               frag_full;
  logic               single_full;

  assign packet_bit = 64'd1 << d1.pkt_index;
  assign last_mask = ~(64'hFFFF_FFFF_FFFF_FFFE << d1.pkt_last);
  assign any_hit = |d1_hit;
  assign hit_duplicate = |(d1_map & packet_bit);
  assign hit_full = &(d1_map | packet_bit | ~last_mask);
  assign frag_duplicate = |(frag_rdata & packet_bit);
  assign frag_full = &(frag_rdata | packet_bit | ~last_mask);
  assign single_full = &(packet_bit | ~last_mask);

  // Read the victim's bitmap for an eviction
  logic [ENTRIES-1:0] victim_entry;
  logic [63:0]        victim_map;

  always_comb begin
    victim_map = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      victim_map = victim_map | (victim_entry[entry] ? entry_map[entry] : 64'd0);
    end
  end

  // Classify the descriptor
  logic        is_new;
  logic        is_done_already;
  logic        is_spilled;
  logic        is_last_packet;
  logic [63:0] source_map;
  logic        duplicate;
  logic        map_full;
  logic        miss_duplicate;
  logic        miss_full;
  logic        refill_ready;
  logic        needs_refill;
  logic        context_blocked;
  logic        frag_read;

  assign is_new = !d1_flags.open;
  assign is_done_already = d1_flags.open && d1_flags.arrived;
  assign is_spilled = d1_flags.open && !d1_flags.arrived && !any_hit;
  assign is_last_packet = d1.pkt_index == d1.pkt_last;

  always_comb begin
    source_map = '0;
    if (!is_new) begin
      source_map = any_hit ? d1_map : frag_rdata;
    end
  end

  assign merged_map = source_map | packet_bit;
  assign duplicate = !is_new && (any_hit ? hit_duplicate : frag_duplicate);
  assign map_full = is_new ? single_full : (any_hit ? hit_full : frag_full);

  // Stall the descriptor
  // An open or reopened slot is always in the MSN window, so the stalls leave the range test out
  assign needs_refill = is_spilled && !refill_ready;
  assign context_blocked = is_last_packet && !context_room;
  assign d1_go = d1_valid && !needs_refill && !context_blocked;
  assign frag_read = d1_valid && is_spilled && !refill_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      refill_ready <= 1'b0;
    end else begin
      refill_ready <= frag_read;
    end
  end

  // Decide what the descriptor does
  logic accept;
  logic alloc_now;
  logic update_now;
  logic free_now;
  logic evict_now;

  // A new slot has no bitmap to find a duplicate in, so its open leaves the bitmap out
  assign accept = in_window && !is_done_already && !duplicate;
  assign open_now = d1_go && is_new && in_window;
  assign arrive_now = d1_go && accept && map_full;
  assign alloc_now = d1_go && accept && !map_full && !any_hit;
  assign update_now = d1_go && accept && !map_full && any_hit;
  assign free_now = d1_go && accept && map_full && any_hit;
  assign count_range_error = d1_go && !in_window;

  assign context_push = d1_go && accept && is_last_packet;
  assign context_push_slot = d1.slot;
  assign context_push_data = {d1.msn[15:8], d1.opcode, d1.length, d1.immediate};

  assign open_slot = d1.slot;
  assign open_lines = d1_slot_lines;
  assign open_tags = {d1.conn, d1.msn[5:0], d1_expected + {2'b00, d1.pkt_last} + 8'd1};

  // Allocate, update or free the lookup entry
  logic [ENTRIES-1:0] free_entry;
  logic [ENTRIES-1:0] alloc_entry;
  logic               any_free;
  logic [7:0]         victim_slot;
  logic [ENTRIES-1:0] alloc_vector;
  logic [ENTRIES-1:0] update_vector;
  logic [ENTRIES-1:0] free_vector;
  logic [ENTRIES-1:0] touch_vector;
  logic [ENTRIES-1:0] used_next;

  assign free_entry = first_entry(~entry_valid);
  assign any_free = |(~entry_valid);
  assign alloc_entry = any_free ? free_entry : victim_entry;

  // Decide an eviction from the miss side alone, since a hit never allocates
  assign miss_duplicate = !is_new && frag_duplicate;
  assign miss_full = is_new ? single_full : frag_full;
  assign evict_now = d1_go && !any_hit && !any_free && in_window && !is_done_already && !miss_duplicate && !miss_full;
  assign count_eviction = evict_now;

  always_comb begin
    victim_slot = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      victim_slot = victim_slot | (victim_entry[entry] ? entry_slot[entry] : 8'd0);
    end
  end

  assign alloc_vector = alloc_now ? alloc_entry : '0;
  assign update_vector = update_now ? d1_hit : '0;
  assign free_vector = free_now ? d1_hit : '0;
  assign touch_vector = alloc_vector | update_vector;
  assign map_written = alloc_now || update_now;

  // Start a new round of use bits once every entry has been used
  assign used_next = (&entry_used) ? touch_vector : (entry_used | touch_vector);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_valid <= '0;
      entry_used <= '0;
      last_alloc_valid <= 1'b0;
      last_free <= '0;
    end else begin
      entry_valid <= (entry_valid | alloc_vector) & ~free_vector;
      entry_used <= used_next;
      last_alloc_valid <= alloc_now;
      last_free <= free_vector;
    end
  end

  // Take the victim from the use bits of the cycle before, so it stays off the bitmap path
  always_ff @(posedge clk) begin
    if (core_reset) begin
      victim_entry <= {{(ENTRIES-1){1'b0}}, 1'b1};
    end else begin
      victim_entry <= (&entry_used) ? {{(ENTRIES-1){1'b0}}, 1'b1} : first_entry(~entry_used);
    end
  end

  // Compare the next slot with the current one at the load, for the hit correction of the next cycle
  always_ff @(posedge clk) begin
    last_alloc <= alloc_entry;
    if (d1_load) begin
      d1_same_slot <= d0.slot == d1.slot;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        slot_gated_clk;
    logic        map_gated_clk;
    logic [7:0]  slot_value;
    logic [63:0] map_value;

    cqe_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (alloc_vector[entry]),
      .test_mode (test_mode),
      .gated_clk (slot_gated_clk)
    );

    cqe_clock_gate u_map_gate (
      .clk       (clk),
      .enable    (alloc_vector[entry] | update_vector[entry]),
      .test_mode (test_mode),
      .gated_clk (map_gated_clk)
    );

    always_ff @(posedge slot_gated_clk) begin
      slot_value <= d1.slot;
    end

    always_ff @(posedge map_gated_clk) begin
      map_value <= merged_map;
    end

    assign entry_slot[entry] = slot_value;
    assign entry_map[entry] = map_value;
  end

  // Completion by the last missing packet
  logic       event_a_valid;
  logic [7:0] event_a_slot;
  logic [7:0] event_a_conn;
  logic [7:0] event_a_msn;
  logic [5:0] event_a_next;
  logic       event_a_own_head;
  logic       forward_same_slot;

  assign forward_same_slot = f2_valid && f2_slot == d1.slot;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_a_valid <= 1'b0;
    end else begin
      event_a_valid <= arrive_now && (d1_flags.acked || (forward_same_slot && forward_ack_now));
    end
  end

  always_ff @(posedge clk) begin
    event_a_slot <= d1.slot;
    event_a_conn <= d1.conn;
    event_a_msn <= d1.msn[7:0];
    event_a_next <= d1.msn[5:0] + 6'd1;
    event_a_own_head <= d1.msn[7:0] == head_at_descriptor;
  end

  // Forward register
  logic       forward_valid;
  logic [7:0] forward_slot;
  logic [7:0] forward_conn;
  logic [5:0] forward_msn;
  logic [7:0] forward_count;
  logic [1:0] forward_status;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= fwd_valid;
    end
  end

  always_ff @(posedge clk) begin
    forward_slot <= fwd_data[7:0];
    forward_conn <= fwd_data[15:8];
    forward_msn <= fwd_data[21:16];
    forward_count <= fwd_data[29:22];
    forward_status <= fwd_data[31:30];
  end

  // Forward stage one, reading the record and the head
  lines_t      f1_slot_lines;
  lines_t      f1_conn_lines;
  flags_t      f1_flags;
  logic [21:0] f1_tags;
  logic [7:0]  f1_head;

  assign f1_slot_lines = number_lines(forward_slot);
  assign f1_conn_lines = number_lines(forward_conn);

  always_comb begin
    f1_flags = '0;
    f1_tags = '0;
    f1_head = '0;
    for (int index = 0; index < GROUPS; index++) begin
      f1_flags = f1_flags | bank_f1_flags[index];
      f1_tags = f1_tags | bank_f1_tags[index];
      f1_head = f1_head | bank_f1_head[index];
    end
  end

  // Forward stage two, checking the count against the record as read and changed in stage one
  lines_t      f2_slot_lines;
  logic [7:0]  f2_conn;
  logic [5:0]  f2_msn;
  logic [7:0]  f2_count;
  flags_t      f2_flags_read;
  logic [21:0] f2_tags_read;
  fix_t        f2_fix;
  logic [7:0]  f2_head_read;
  logic        f2_head_fix;
  logic [7:0]  f2_head_fix_value;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= forward_valid;
    end
  end

  always_ff @(posedge clk) begin
    f2_slot <= forward_slot;
    f2_slot_lines <= f1_slot_lines;
    f2_conn <= forward_conn;
    f2_msn <= forward_msn;
    f2_count <= forward_count;
    f2_status <= forward_status;
    f2_flags_read <= f1_flags;
    f2_tags_read <= f1_tags;
    f2_fix <= slot_fix(change, forward_slot);
    f2_head_read <= f1_head;
    f2_head_fix <= head_write_any && head_write_conn == forward_conn;
    f2_head_fix_value <= head_write_value;
  end

  flags_t           f_flags;
  logic [21:0]      f2_tags;
  logic [21:0]      f_tags;
  logic [7:0]       f_conn;
  logic [5:0]       f_msn;
  logic [7:0]       f_expected;
  logic [7:0]       f2_head;
  logic [7:0]       head_at_forward;
  logic             forward_early;
  logic             forward_match;
  logic             forward_complete;
  logic             forward_opened_last;

  assign f_flags = apply_fix(f2_flags_read, f2_fix);
  assign f2_tags = f2_fix.tags ? f2_fix.tags_value : f2_tags_read;

  // Take the tags of a slot opened in the cycle before from the pending write
  assign forward_opened_last = f2_fix.open;
  assign f_tags = forward_opened_last ? open_pending_tags : f2_tags;
  assign f_conn = f_tags[21:14];
  assign f_msn = f_tags[13:8];
  assign f_expected = f_tags[7:0];

  assign f2_head = f2_head_fix ? f2_head_fix_value : f2_head_read;
  assign head_at_forward = (chain_valid && chain_conn == f2_conn) ? chain_msn : f2_head;

  // A count for a slot that is not open yet is kept as early and asked for again later
  assign forward_early = f2_valid && !f_flags.open;
  assign forward_match = f2_valid && f_flags.open && f_conn == f2_conn && f_msn == f2_msn;
  assign count_tag_error = f2_valid && f_flags.open && !(f_conn == f2_conn && f_msn == f2_msn);
  assign forward_ack_now = forward_match && !f_flags.acked && f2_count == f_expected;
  assign forward_complete = forward_ack_now && f_flags.arrived;
  assign forward_status_merge = forward_early || forward_match;

  // Completion by the last acknowledgment
  // Place the MSN within 64 of the head, which gives its upper bits for the post.
  logic       event_b_valid;
  logic [7:0] event_b_slot;
  logic [7:0] event_b_conn;
  logic [5:0] event_b_msn;
  logic [7:0] event_b_msn_full;
  logic [5:0] event_b_next;
  logic       event_b_own_head;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_b_valid <= 1'b0;
    end else begin
      event_b_valid <= forward_complete;
    end
  end

  always_ff @(posedge clk) begin
    event_b_slot <= f2_slot;
    event_b_conn <= f2_conn;
    event_b_msn <= f2_msn;
    event_b_msn_full <= head_at_forward + {2'b00, f2_msn - head_at_forward[5:0]};
    event_b_next <= f2_msn + 6'd1;
    event_b_own_head <= f2_msn == head_at_forward[5:0];
  end

  // Correct the head test of a cycle ago by the post made in that cycle
  logic event_a_at_head;
  logic event_b_at_head;

  assign event_a_at_head = event_a_valid && ((chain_valid && chain_conn == event_a_conn) ? event_a_msn == chain_msn
                                                                                         : event_a_own_head);
  assign event_b_at_head = event_b_valid && ((chain_valid && chain_conn == event_b_conn) ? event_b_msn == chain_msn[5:0]
                                                                                         : event_b_own_head);

  // Ready candidates, completed head messages that could not post at once
  typedef struct packed {
    logic [7:0] slot;
    logic [7:0] conn;
    logic [5:0] msn;
  } candidate_t;

  candidate_t [2:0] candidate_queue;
  candidate_t       candidate;
  logic [5:0]       candidate_next;

  assign candidate_valid = candidate_count != 2'd0;
  assign candidate = candidate_queue[0];

  // Read the upper head bits of the candidate's connection, which a candidate posts at
  lines_t     candidate_conn_lines;
  logic [1:0] candidate_head_read;
  logic [1:0] candidate_head_top;

  assign candidate_conn_lines = number_lines(candidate.conn);

  always_comb begin
    candidate_head_read = '0;
    for (int index = 0; index < GROUPS; index++) begin
      candidate_head_read = candidate_head_read | bank_candidate_head_top[index];
    end
  end

  assign candidate_head_top = (chain_valid && chain_conn == candidate.conn) ? chain_msn[7:6] : candidate_head_read;

  // Choose one post a cycle, taking the chain, a ready candidate, then the two new completions
  // The chain vector is a register, so only its OR stands ahead of the choice.
  logic       chain_any;
  logic [7:0] chain_slot;
  logic       select_chain;
  logic       select_a;
  logic       select_b;
  logic       can_post;
  logic       a_to_ready;
  logic       a_to_wait;
  logic       b_to_ready;
  logic       b_to_wait;
  logic [7:0] post_msn;
  logic [7:0] post_msn_next;
  lines_t     post_lines;

  assign chain_any = |bank_chain_any;

  always_comb begin
    chain_slot = '0;
    for (int index = 0; index < GROUPS; index++) begin
      chain_slot = chain_slot | {bank_chain_any[index] ? 4'(index) : 4'd0, bank_chain_index[index]};
    end
  end

  // No post is made while every window clear entry is taken, so that a posted message's clear always finds room
  assign can_post = post_credit && !ring_conn_go && !sweep_active && !clear_full;
  assign select_chain = can_post && chain_any;
  assign select_candidate = can_post && !chain_any && candidate_valid;
  assign select_a = can_post && !chain_any && !candidate_valid && event_a_at_head;
  assign select_b = can_post && !chain_any && !candidate_valid && !event_a_at_head && event_b_at_head;
  assign post_now = select_chain || select_candidate || select_a || select_b;

  assign a_to_ready = event_a_at_head && !select_a;
  assign a_to_wait = event_a_valid && !event_a_at_head;
  assign b_to_ready = event_b_at_head && !select_b;
  assign b_to_wait = event_b_valid && !event_b_at_head;

  always_comb begin
    if (chain_any) begin
      post_slot = chain_slot;
      post_conn = chain_conn;
      post_msn = chain_msn;
    end else if (candidate_valid) begin
      post_slot = candidate.slot;
      post_conn = candidate.conn;
      post_msn = {candidate_head_top, candidate.msn};
    end else if (event_a_at_head) begin
      post_slot = event_a_slot;
      post_conn = event_a_conn;
      post_msn = event_a_msn;
    end else begin
      post_slot = event_b_slot;
      post_conn = event_b_conn;
      post_msn = event_b_msn_full;
    end
  end

  assign post_msn_next = post_msn + 8'd1;
  assign post_lines = number_lines(post_slot);

  // Decode the posts that do not come from the chain vector
  logic       select_other;
  logic [7:0] other_slot;
  lines_t     other_lines;
  lines_t     event_a_lines;
  lines_t     event_b_lines;

  assign select_other = select_candidate || select_a || select_b;
  assign other_slot = candidate_valid ? candidate.slot : (event_a_at_head ? event_a_slot : event_b_slot);
  assign other_lines = number_lines(other_slot);
  assign event_a_lines = number_lines(event_a_slot);
  assign event_b_lines = number_lines(event_b_slot);

  // A posted waiting record needs its done bit cleared unless it was never marked
  assign post_clear_set = select_chain && !(|bank_chain_marked);

  // Window clear queue
  // A posted message's clear waits here, apart from its record, so that a descriptor can open the slot again at
  // once. Clears of one connection share an entry. Posts wait while all four entries are taken.
  localparam int CLEAR_ENTRIES = 4;

  logic [CLEAR_ENTRIES-1:0]       clear_valid;
  logic [CLEAR_ENTRIES-1:0][7:0]  clear_conn;
  logic [CLEAR_ENTRIES-1:0][63:0] clear_mask;
  logic [CLEAR_ENTRIES-1:0]       clear_take;
  logic [CLEAR_ENTRIES-1:0]       clear_match;
  logic [CLEAR_ENTRIES-1:0]       clear_fill;
  logic [63:0]                    clear_bit;
  logic                           clear_merge;
  logic                           clear_start;
  logic [7:0]                     clear_start_conn;
  logic [63:0]                    clear_start_mask;

  function automatic logic [CLEAR_ENTRIES-1:0] first_clear(input logic [CLEAR_ENTRIES-1:0] vector);
    logic                     seen;
    logic [CLEAR_ENTRIES-1:0] result;
    seen = 1'b0;
    for (int entry = 0; entry < CLEAR_ENTRIES; entry++) begin
      result[entry] = vector[entry] & ~seen;
      seen = seen | vector[entry];
    end
    return result;
  endfunction

  assign clear_queue_any = |clear_valid;
  assign clear_bit = 64'd1 << chain_msn[5:0];
  assign clear_take = clear_start ? first_clear(clear_valid) : '0;

  always_comb begin
    for (int entry = 0; entry < CLEAR_ENTRIES; entry++) begin
      clear_match[entry] = clear_valid[entry] && !clear_take[entry] && clear_conn[entry] == chain_conn;
    end
  end

  assign clear_merge = |clear_match;
  assign clear_full = &clear_valid;
  assign clear_fill = (post_clear_set && !clear_merge) ? first_clear(~clear_valid) : '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      clear_valid <= '0;
    end else begin
      clear_valid <= (clear_valid & ~clear_take) | clear_fill;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < CLEAR_ENTRIES; entry++) begin
      if (clear_fill[entry]) begin
        clear_conn[entry] <= chain_conn;
        clear_mask[entry] <= clear_bit;
      end else if (post_clear_set && clear_match[entry]) begin
        clear_mask[entry] <= clear_mask[entry] | clear_bit;
      end
    end
  end

  // Read the entry that the engine takes next
  always_comb begin
    clear_start_conn = '0;
    clear_start_mask = '0;
    for (int entry = 0; entry < CLEAR_ENTRIES; entry++) begin
      clear_start_conn = clear_start_conn | (clear_take[entry] ? clear_conn[entry] : 8'd0);
      clear_start_mask = clear_start_mask | (clear_take[entry] ? clear_mask[entry] : 64'd0);
    end
  end

  // Chain key, the connection and head of the last post
  logic chain_valid_next;

  always_comb begin
    chain_valid_next = chain_valid;
    if (post_now) begin
      chain_valid_next = 1'b1;
    end else if (ring_conn_write_go && reg_addr[7:0] == chain_conn) begin
      chain_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= chain_valid_next;
    end
  end

  logic [5:0] chain_next_msn;

  always_ff @(posedge clk) begin
    if (post_now) begin
      chain_conn <= post_conn;
      chain_msn <= post_msn_next;
      chain_next_msn <= post_msn[5:0] + 6'd2;
    end
  end

  // Find the waiting record that this cycle's post makes the head, for the next cycle's chain vector.
  // Every successor MSN is a register, so the key waits only for the chain's OR.
  logic [7:0] key_conn;
  logic [5:0] key_msn;
  logic       a_follows;
  logic       b_follows;

  always_comb begin
    if (chain_any) begin
      key_conn = chain_conn;
      key_msn = chain_next_msn;
    end else if (candidate_valid) begin
      key_conn = candidate.conn;
      key_msn = candidate_next;
    end else if (event_a_at_head) begin
      key_conn = event_a_conn;
      key_msn = event_a_next;
    end else begin
      key_conn = event_b_conn;
      key_msn = event_b_next;
    end
  end

  // Completions that turn waiting in this cycle
  assign a_follows = a_to_wait && event_a_conn == key_conn && event_a_msn[5:0] == key_msn;
  assign b_follows = b_to_wait && event_b_conn == key_conn && event_b_msn == key_msn;

  // Post stage one, with the connection state read in flight
  lines_t      p1_lines;
  logic [7:0]  p1_conn;
  logic [7:0]  p1_msn;
  logic [7:0]  p1_msn_next;
  logic [1:0]  p1_status;
  logic [41:0] post_entry;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= post_now;
    end
  end

  always_ff @(posedge clk) begin
    if (post_now) begin
      p1_slot <= post_slot;
      p1_lines <= post_lines;
      p1_conn <= post_conn;
      p1_msn <= post_msn;
      p1_msn_next <= post_msn_next;
    end
  end

  // Read the status of the posted record here, where every earlier forward has updated it
  always_comb begin
    p1_status = '0;
    for (int index = 0; index < GROUPS; index++) begin
      p1_status = p1_status | bank_p1_status[index];
    end
  end

  // Advance the head a cycle after the post, from stage one
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ring_head_write <= 1'b0;
    end else begin
      ring_head_write <= ring_conn_write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_conn_write_go) begin
      ring_head_conn <= reg_addr[7:0];
      ring_head_start <= reg_wdata[23:16];
    end
  end

  assign head_write_any = p1_valid || ring_head_write;
  assign head_write_conn = ring_head_write ? ring_head_conn : p1_conn;
  assign head_write_value = ring_head_write ? ring_head_start : p1_msn_next;
  assign head_write_lines = number_lines(head_write_conn);

  assign post_entry = {p1_status, conn_rdata[15:12], conn_rdata[11:0], p1_msn, p1_conn, p1_slot};

  // Pick one record a cycle for the ready candidate, a reread or the window
  // Stage A chooses the source and a group of 16 slots from the group summaries, stage B takes the lowest
  // record of that group as it stands then, and stage C reads its tags. A group that has emptied in between
  // gives no record, and that pick is lost.
  logic              ready_any;
  logic              reread_any;
  logic              mark_any;

  assign ready_any = |ready_groups;
  assign reread_any = |reread_groups;
  assign mark_any = |mark_groups;

  // Stage A
  logic              pick_b_valid;
  pick_kind_t        pick_b_kind;
  logic [GROUPS-1:0] pick_b_group;
  logic              pick_c_valid;
  pick_kind_t        pick_c_kind;
  logic              pick_b_window;
  logic              pick_c_window;
  logic              engine_free;
  logic [2:0]        candidate_fill;
  logic              candidate_room;
  logic              reread_free;
  logic              serve_ready;
  logic              serve_reread;
  logic              serve_window;
  pick_kind_t        pick_a_kind;
  logic [GROUPS-1:0] pick_a_groups;
  logic              rr_busy;
  logic              window_port_free;

  assign pick_b_window = pick_b_valid && pick_b_kind == PICK_MARK;
  assign pick_c_window = pick_c_valid && pick_c_kind == PICK_MARK;

  // The window engine takes a new record when it is idle or writes its last word in this cycle
  assign engine_free = (engine_state == ENGINE_IDLE || (engine_state == ENGINE_WRITE && window_port_free))
                       && !pick_b_window && !pick_c_window;

  // Count the candidates queued, in flight and leaving now against the three entries
  assign candidate_fill = {1'b0, candidate_count} + {2'b00, pick_b_valid && pick_b_kind == PICK_READY}
                          + {2'b00, pick_c_valid && pick_c_kind == PICK_READY};
  assign candidate_room = candidate_fill <= (select_candidate ? 3'd3 : 3'd2);

  assign reread_free = !rr_busy && !(pick_b_valid && pick_b_kind == PICK_REREAD)
                       && !(pick_c_valid && pick_c_kind == PICK_REREAD);

  // Marks wait for the queued clears, which the engine takes first
  assign serve_ready = candidate_room && ready_any;
  assign serve_reread = !serve_ready && reread_free && reread_any;
  assign serve_window = !serve_ready && !serve_reread && engine_free && !clear_queue_any && mark_any;

  always_comb begin
    if (serve_ready) begin
      pick_a_kind = PICK_READY;
      pick_a_groups = ready_groups;
    end else if (serve_reread) begin
      pick_a_kind = PICK_REREAD;
      pick_a_groups = reread_groups;
    end else begin
      pick_a_kind = PICK_MARK;
      pick_a_groups = mark_groups;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pick_b_valid <= 1'b0;
    end else begin
      pick_b_valid <= serve_ready || serve_reread || serve_window;
    end
  end

  always_ff @(posedge clk) begin
    pick_b_kind <= pick_a_kind;
    pick_b_group <= first_group(pick_a_groups);
  end

  // Stage B, in the bank of the chosen group
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pick_c_valid <= 1'b0;
    end else begin
      pick_c_valid <= pick_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_c_kind <= pick_b_kind;
  end

  // Stage C
  logic       pick_found;
  logic [7:0] pick_slot;
  logic [7:0] pick_conn;
  logic [5:0] pick_msn;
  logic       pick_waiting;
  logic       candidate_push;
  logic       reread_start;
  logic       engine_start;

  assign pick_found = pick_c_valid && (|bank_pick_any);

  always_comb begin
    pick_slot = '0;
    pick_conn = '0;
    pick_msn = '0;
    pick_waiting = 1'b0;
    for (int index = 0; index < GROUPS; index++) begin
      pick_slot = pick_slot | {bank_pick_any[index] ? 4'(index) : 4'd0, bank_pick_index[index]};
      pick_conn = pick_conn | bank_pick_conn[index];
      pick_msn = pick_msn | bank_pick_msn[index];
      pick_waiting = pick_waiting | bank_pick_waiting[index];
    end
  end
  assign candidate_push = pick_found && pick_c_kind == PICK_READY;
  assign reread_start = pick_found && pick_c_kind == PICK_REREAD;
  assign engine_start = pick_found && pick_c_window;

  // Queue the picked candidate behind the entries already waiting
  candidate_t       candidate_pick;
  logic [1:0]       candidate_fill_position;
  candidate_t [2:0] candidate_queue_next;

  assign candidate_pick = {pick_slot, pick_conn, pick_msn};
  assign candidate_fill_position = candidate_count - {1'b0, select_candidate};

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      candidate_queue_next[index] = candidate_queue[index];
      if (select_candidate && index < 2) begin
        candidate_queue_next[index] = candidate_queue[index + 1];
      end
      if (candidate_push && candidate_fill_position == 2'(index)) begin
        candidate_queue_next[index] = candidate_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      candidate_count <= '0;
    end else begin
      candidate_count <= candidate_count + {1'b0, candidate_push} - {1'b0, select_candidate};
    end
  end

  always_ff @(posedge clk) begin
    candidate_queue <= candidate_queue_next;
    candidate_next <= candidate_queue_next[0].msn + 6'd1;
  end

  // Reread request
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rr_valid <= 1'b0;
    end else begin
      rr_valid <= reread_start || (rr_valid && !rr_ready);
    end
  end

  assign rr_busy = rr_valid;

  always_ff @(posedge clk) begin
    if (reread_start) begin
      rr_data <= {pick_msn, pick_conn, pick_slot};
    end
  end

  // Window engine, one read-modify-write of u_window at a time
  // The first read takes its address straight from stage C, and a read that has to wait takes it from the register.
  engine_state_t    engine_state_q;
  logic [7:0]       engine_conn;
  logic [63:0]      engine_mask;
  logic             engine_waiting;
  logic             engine_read_go;
  logic             engine_write_go;
  logic             engine_still_waiting;
  logic             engine_write;
  logic [63:0]      engine_word;
  lines_t           engine_lines;

  assign engine_state = engine_state_q;
  assign window_port_free = !sweep_active && !ring_window_go && !ring_conn_write_go;
  assign engine_read_go = window_port_free && (engine_start || clear_start || engine_state_q == ENGINE_READ);
  assign engine_write_go = engine_state_q == ENGINE_WRITE && window_port_free;
  assign engine_word = engine_clear ? (window_rdata & ~engine_mask) : (window_rdata | engine_mask);

  // Start a queued clear when no pick is on its way to the engine
  assign clear_start = clear_queue_any && engine_state_q == ENGINE_IDLE && !pick_b_window && !pick_c_window;

  // Follow the record's waiting flag from its pick, since only a post clears it
  assign engine_still_waiting = engine_waiting && !(p1_valid && p1_slot == engine_slot);

  always_ff @(posedge clk) begin
    engine_waiting <= engine_start ? pick_waiting : engine_still_waiting;
  end

  // Skip the set when the message posted since it was picked
  assign engine_write = engine_write_go && (engine_clear || engine_still_waiting);
  assign count_window_error = engine_write_go && !engine_clear && engine_still_waiting && |(window_rdata & engine_mask);

  assign engine_lines = number_lines(engine_slot);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      engine_state_q <= ENGINE_IDLE;
    end else begin
      case (engine_state_q)
        ENGINE_IDLE: begin
          if ((engine_start || clear_start) && window_port_free) begin
            engine_state_q <= ENGINE_WRITE;
          end else if (engine_start || clear_start) begin
            engine_state_q <= ENGINE_READ;
          end
        end
        ENGINE_READ: begin
          if (window_port_free) begin
            engine_state_q <= ENGINE_WRITE;
          end
        end
        default: begin
          if (window_port_free) begin
            engine_state_q <= ENGINE_IDLE;
          end else begin
            engine_state_q <= ENGINE_READ;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start) begin
      engine_clear <= 1'b0;
      engine_slot <= pick_slot;
      engine_conn <= pick_conn;
      engine_mask <= 64'd1 << pick_msn;
    end else if (clear_start) begin
      engine_clear <= 1'b1;
      engine_conn <= clear_start_conn;
      engine_mask <= clear_start_mask;
    end
  end

  // Slot record banks
  // Each bank takes its own upper line and the lower lines of every slot number.
  for (genvar bank = 0; bank < GROUPS; bank++) begin : g_bank
    cqe_slice_bank u_bank (
      .clk                  (clk),
      .core_reset           (core_reset),
      .test_mode            (test_mode),
      .open_now             (open_now),
      .arrive_now           (arrive_now),
      .descriptor_lines     ({d1_slot_lines.upper[bank], d1_slot_lines.lower}),
      .forward_early        (forward_early),
      .forward_merge        (forward_status_merge),
      .forward_ack          (forward_ack_now),
      .forward_status       (f2_status),
      .forward_lines        ({f2_slot_lines.upper[bank], f2_slot_lines.lower}),
      .select_chain         (select_chain),
      .select_other         (select_other),
      .other_lines          ({other_lines.upper[bank], other_lines.lower}),
      .a_to_wait            (a_to_wait),
      .a_to_ready           (a_to_ready),
      .a_follows            (a_follows),
      .event_a_lines        ({event_a_lines.upper[bank], event_a_lines.lower}),
      .b_to_wait            (b_to_wait),
      .b_to_ready           (b_to_ready),
      .b_follows            (b_follows),
      .event_b_lines        ({event_b_lines.upper[bank], event_b_lines.lower}),
      .post_now             (post_now),
      .chain_hold           (chain_valid_next),
      .key_conn             (key_conn),
      .key_msn              (key_msn),
      .mark_done            (engine_write_go && !engine_clear),
      .marking              (engine_write && !engine_clear),
      .engine_lines         ({engine_lines.upper[bank], engine_lines.lower}),
      .p1_valid             (p1_valid),
      .p1_lines             ({p1_lines.upper[bank], p1_lines.lower}),
      .tags_write           (open_pending),
      .tags_lines           ({open_pending_lines.upper[bank], open_pending_lines.lower}),
      .tags_value           (open_bus),
      .head_write           (head_write_any),
      .head_write_lines     ({head_write_lines.upper[bank], head_write_lines.lower}),
      .head_value           (head_bus),
      .pick_valid           (pick_b_valid && pick_b_group[bank]),
      .pick_ready           (pick_b_kind == PICK_READY),
      .pick_reread          (pick_b_kind == PICK_REREAD),
      .d0_lines             ({d0_slot_lines.upper[bank], d0_slot_lines.lower}),
      .head_read_lines      ({head_read_lines.upper[bank], head_read_lines.lower}),
      .f1_lines             ({f1_slot_lines.upper[bank], f1_slot_lines.lower}),
      .f1_conn_lines        ({f1_conn_lines.upper[bank], f1_conn_lines.lower}),
      .candidate_conn_lines ({candidate_conn_lines.upper[bank], candidate_conn_lines.lower}),
      .d0_flags             (bank_d0_flags[bank]),
      .d0_expected          (bank_d0_expected[bank]),
      .head_read            (bank_head_read[bank]),
      .f1_flags             (bank_f1_flags[bank]),
      .f1_tags              (bank_f1_tags[bank]),
      .f1_head              (bank_f1_head[bank]),
      .candidate_head_top   (bank_candidate_head_top[bank]),
      .chain_any            (bank_chain_any[bank]),
      .chain_index          (bank_chain_index[bank]),
      .chain_marked         (bank_chain_marked[bank]),
      .p1_status            (bank_p1_status[bank]),
      .ready_any            (ready_groups[bank]),
      .reread_any           (reread_groups[bank]),
      .mark_any             (mark_groups[bank]),
      .pick_any             (bank_pick_any[bank]),
      .pick_index           (bank_pick_index[bank]),
      .pick_conn            (bank_pick_conn[bank]),
      .pick_msn             (bank_pick_msn[bank]),
      .pick_waiting         (bank_pick_waiting[bank])
    );
  end

  // Post queue
  // Every post of stage one enters the queue, and one that moves on in the same cycle passes straight through.
  // Credits count the queue and stage one only, because a post waiting on its context keeps the output stage empty.
  logic [2:0][41:0] post_fifo;
  logic [41:0]      post_candidate;
  logic             post_candidate_valid;
  logic [2:0]       post_fifo_write_pointer;
  logic [2:0]       post_fifo_read_pointer;
  logic [3:0]       post_fifo_count;
  logic             post_context_pending;
  logic             fifo_empty;
  logic [41:0]      post_fifo_head;

  assign fifo_empty = post_fifo_count[0];

  always_comb begin
    post_fifo_head = '0;
    for (int index = 0; index < 3; index++) begin
      post_fifo_head = post_fifo_head | (post_fifo_read_pointer[index] ? post_fifo[index] : 42'd0);
    end
  end

  assign post_candidate = fifo_empty ? post_entry : post_fifo_head;
  assign post_candidate_valid = !fifo_empty || p1_valid;

  for (genvar index = 0; index < 3; index++) begin : g_post_fifo
    logic        gated_clk;
    logic [41:0] value;

    cqe_clock_gate u_gate (
      .clk       (clk),
      .enable    (p1_valid && post_fifo_write_pointer[index]),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= post_entry;
    end

    assign post_fifo[index] = value;
  end

  // Move the oldest post into the output stage once its context has gone, while the stage has room
  logic post_second_valid;
  logic post_offer;

  assign post_offer = post_candidate_valid && !post_context_pending && !post_second_valid;
  assign post_credit = post_fifo_count[0] || post_fifo_count[1] || (post_fifo_count[2] && !p1_valid);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      post_fifo_count <= 4'b0001;
      post_fifo_write_pointer <= 3'b001;
      post_fifo_read_pointer <= 3'b001;
    end else begin
      if (post_offer && !p1_valid) begin
        post_fifo_count <= {1'b0, post_fifo_count[3:1]};
      end else if (p1_valid && !post_offer) begin
        post_fifo_count <= {post_fifo_count[2:0], 1'b0};
      end
      if (p1_valid) begin
        post_fifo_write_pointer <= {post_fifo_write_pointer[1:0], post_fifo_write_pointer[2]};
      end
      if (post_offer) begin
        post_fifo_read_pointer <= {post_fifo_read_pointer[1:0], post_fifo_read_pointer[2]};
      end
    end
  end

  // Output stage, a queue of two words in two copies of the output register
  // post_ready comes from the port late in the cycle. As the load enable of one 42-bit output register, through
  // a clock gate (run 014) or a mux (run 017), it missed setup at SS by 36.6 ps and hold at FF by 13.9 ps. It now
  // reaches only the two valid bits and the select registers, which pick the copy shown at the port behind the
  // flops. The copies take words in turn, each through its own gate whose enable comes from registers alone: a
  // word is written into the copy after the last one held, and a transfer shows the other copy.
  localparam int POST_GROUPS = 6;
  localparam int POST_GROUP_WIDTH = 7;

  logic [41:0]            post_copy [2];
  logic [1:0]             post_copy_load;
  logic                   post_write_second;
  logic [POST_GROUPS-1:0] post_show_first;
  logic [POST_GROUPS-1:0] post_show_second;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      post_valid <= 1'b0;
      post_second_valid <= 1'b0;
    end else begin
      post_valid <= (post_valid && !post_ready) || post_second_valid || post_offer;
      post_second_valid <= post_valid && !post_ready && (post_second_valid || post_offer);
    end
  end

  // One pair of select registers for each group of output bits, each pair the complement of the other, so
  // that each drives a few bits. A pair's own value feeds back, which keeps synthesis from merging the pairs.
  always_ff @(posedge clk) begin
    for (int g = 0; g < POST_GROUPS; g++) begin
      if (core_reset) begin
        post_show_first[g] <= 1'b1;
        post_show_second[g] <= 1'b0;
      end else begin
        post_show_first[g] <= post_show_first[g] ^ (post_valid && post_ready);
        post_show_second[g] <= post_show_second[g] ^ (post_valid && post_ready);
      end
    end
  end

  // The copy after the shown one takes the next word while one word is held, the shown one while none is
  assign post_write_second = post_show_second[0] ^ post_valid;
  assign post_copy_load[0] = post_offer && !post_write_second;
  assign post_copy_load[1] = post_offer && post_write_second;

  for (genvar c = 0; c < 2; c++) begin : g_post_copy
    logic        gated_clk;
    logic [41:0] held;

    cqe_clock_gate u_gate (
      .clk       (clk),
      .enable    (post_copy_load[c]),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= post_candidate;
    end

    assign post_copy[c] = held;
  end

  always_comb begin
    for (int b = 0; b < 42; b++) begin
      post_data[b] = (post_show_first[b / POST_GROUP_WIDTH] && post_copy[0][b])
                     || (post_show_second[b / POST_GROUP_WIDTH] && post_copy[1][b]);
    end
  end

  // Context output stage, a queue of two words in two copies of the output register, as the post output stage
  // ctx_ready missed setup at SS as the load enable of the one output register (run 017), as post_ready did.
  localparam int CONTEXT_GROUPS = 9;
  localparam int CONTEXT_GROUP_WIDTH = 8;

  logic [71:0]               context_copy [2];
  logic [1:0]                context_copy_load;
  logic [1:0]                context_copy_held;
  logic                      context_second_valid;
  logic                      context_write_second;
  logic [CONTEXT_GROUPS-1:0] context_show_first;
  logic [CONTEXT_GROUPS-1:0] context_show_second;
  logic [71:0]               context_port;

  assign context_room = !context_second_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ctx_valid <= 1'b0;
      context_second_valid <= 1'b0;
    end else begin
      ctx_valid <= (ctx_valid && !ctx_ready) || context_second_valid || context_push;
      context_second_valid <= ctx_valid && !ctx_ready && (context_second_valid || context_push);
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < CONTEXT_GROUPS; g++) begin
      if (core_reset) begin
        context_show_first[g] <= 1'b1;
        context_show_second[g] <= 1'b0;
      end else begin
        context_show_first[g] <= context_show_first[g] ^ (ctx_valid && ctx_ready);
        context_show_second[g] <= context_show_second[g] ^ (ctx_valid && ctx_ready);
      end
    end
  end

  assign context_write_second = context_show_second[0] ^ ctx_valid;
  assign context_copy_load[0] = context_push && !context_write_second;
  assign context_copy_load[1] = context_push && context_write_second;

  for (genvar c = 0; c < 2; c++) begin : g_context_copy
    logic        gated_clk;
    logic [71:0] held;

    cqe_clock_gate u_gate (
      .clk       (clk),
      .enable    (context_copy_load[c]),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= {context_push_slot, context_push_data};
    end

    assign context_copy[c] = held;
  end

  always_comb begin
    for (int b = 0; b < 72; b++) begin
      context_port[b] = (context_show_first[b / CONTEXT_GROUP_WIDTH] && context_copy[0][b])
                        || (context_show_second[b / CONTEXT_GROUP_WIDTH] && context_copy[1][b]);
    end
  end

  assign ctx_slot = context_port[71:64];
  assign ctx_data = context_port[63:0];

  // A copy holds a context still to be sent while both are held, or while it is the one shown
  assign context_copy_held[0] = context_second_valid || (ctx_valid && context_show_first[0]);
  assign context_copy_held[1] = context_second_valid || (ctx_valid && context_show_second[0]);

  assign post_context_pending = (context_copy_held[0] && context_copy[0][71:64] == post_candidate[7:0])
                                || (context_copy_held[1] && context_copy[1][71:64] == post_candidate[7:0]);

  // Fragment memory
  logic       frag_enable;
  logic [7:0] frag_address;

  assign frag_enable = frag_read || evict_now;
  assign frag_address = frag_read ? d1.slot : victim_slot;

  cqe_sram_1rw_256x64 u_frag (
    .clk    (clk),
    .enable (frag_enable),
    .write  (evict_now),
    .addr   (frag_address),
    .wdata  (victim_map),
    .rdata  (frag_rdata)
  );

  // Reorder window memory
  logic        window_enable;
  logic        window_write;
  logic [7:0]  window_address;
  logic [63:0] window_wdata;

  assign window_enable = sweep_active || ring_conn_write_go || ring_window_go || engine_read_go || engine_write;
  assign window_write = sweep_active || ring_conn_write_go || engine_write;

  always_comb begin
    if (sweep_active) begin
      window_address = sweep_index;
    end else if (ring_conn_write_go || ring_window_go) begin
      window_address = reg_addr[7:0];
    end else if (engine_state_q == ENGINE_IDLE) begin
      window_address = pick_c_window ? pick_conn : clear_start_conn;
    end else begin
      window_address = engine_conn;
    end
  end

  assign window_wdata = (sweep_active || ring_conn_write_go) ? 64'd0 : engine_word;

  cqe_sram_1rw_256x64 u_window (
    .clk    (clk),
    .enable (window_enable),
    .write  (window_write),
    .addr   (window_address),
    .wdata  (window_wdata),
    .rdata  (window_rdata)
  );

  // Connection state memory
  logic        conn_enable;
  logic        conn_write;
  logic [7:0]  conn_address;
  logic [31:0] conn_wdata;

  assign conn_enable = sweep_active || ring_conn_go || post_now;
  assign conn_write = sweep_active || ring_conn_write_go;

  always_comb begin
    if (sweep_active) begin
      conn_address = sweep_index;
    end else if (ring_conn_go) begin
      conn_address = reg_addr[7:0];
    end else begin
      conn_address = post_conn;
    end
  end

  assign conn_wdata = sweep_active ? 32'd0 : {8'd0, reg_wdata[23:0]};

  cqe_sram_1rw_256x32 u_conn (
    .clk    (clk),
    .enable (conn_enable),
    .write  (conn_write),
    .addr   (conn_address),
    .wdata  (conn_wdata),
    .rdata  (conn_rdata)
  );

endmodule
