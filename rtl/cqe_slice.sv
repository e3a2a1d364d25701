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

  localparam int SLOTS = 256;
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

  // Lowest set bit of a slot vector, found in groups of 16
  function automatic logic [SLOTS-1:0] first_slot(input logic [SLOTS-1:0] vector);
    logic [15:0]      group_any;
    logic [15:0]      group_first;
    logic             seen;
    logic [SLOTS-1:0] result;
    for (int group = 0; group < 16; group++) begin
      group_any[group] = |vector[group*16 +: 16];
    end
    seen = 1'b0;
    for (int group = 0; group < 16; group++) begin
      group_first[group] = group_any[group] & ~seen;
      seen = seen | group_any[group];
    end
    for (int group = 0; group < 16; group++) begin
      seen = 1'b0;
      for (int position = 0; position < 16; position++) begin
        result[group*16 + position] = vector[group*16 + position] & ~seen & group_first[group];
        seen = seen | vector[group*16 + position];
      end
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

  // Number of the single set bit of a slot vector
  function automatic logic [7:0] slot_number(input logic [SLOTS-1:0] onehot);
    logic [7:0] number;
    number = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      number = number | (onehot[slot] ? slot[7:0] : 8'd0);
    end
    return number;
  endfunction

  function automatic logic [SLOTS-1:0] slot_decode(input logic [7:0] number);
    return {{(SLOTS-1){1'b0}}, 1'b1} << number;
  endfunction

  // Counter step that holds at the top value
  function automatic logic [31:0] saturating_step(input logic [31:0] value, input logic increment, input int width);
    logic [31:0] top;
    top = (width == 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 32'd1);
    if (increment && value != top) begin
      return value + 32'd1;
    end
    return value;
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

  // Slot records
  logic [SLOTS-1:0]      record_open;
  logic [SLOTS-1:0]      record_arrived;
  logic [SLOTS-1:0]      record_acked;
  logic [SLOTS-1:0]      record_early;
  logic [SLOTS-1:0]      record_waiting;
  logic [SLOTS-1:0]      record_ready;
  logic [SLOTS-1:0]      record_mark_pending;
  logic [SLOTS-1:0]      record_clear_pending;
  logic [SLOTS-1:0][1:0] record_status;
  logic [SLOTS-1:0][7:0] record_conn;
  logic [SLOTS-1:0][5:0] record_msn;
  logic [SLOTS-1:0][7:0] record_expected;

  // Record updates, one vector per event source
  logic [SLOTS-1:0] open_vector;
  logic [SLOTS-1:0] arrive_vector;
  logic [SLOTS-1:0] ack_vector;
  logic [SLOTS-1:0] early_vector;
  logic [SLOTS-1:0] status_vector;
  logic [SLOTS-1:0] post_vector;
  logic [SLOTS-1:0] wait_vector;
  logic [SLOTS-1:0] ready_vector;
  logic [SLOTS-1:0] reread_vector;
  logic [SLOTS-1:0] ready_pick_vector;
  logic [SLOTS-1:0] mark_done_vector;
  logic [SLOTS-1:0] clear_done_vector;
  logic [SLOTS-1:0] marking_vector;
  logic [7:0]       open_slot;
  logic [7:0]       open_conn;
  logic [5:0]       open_msn;
  logic [7:0]       open_expected_base;
  logic [5:0]       open_pkt_last;

  // Running heads
  logic [SLOTS-1:0][7:0] head;
  logic [SLOTS-1:0]      head_write_vector;
  logic [7:0]            head_write_value;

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
  logic [7:0]  head_at_descriptor;
  logic [7:0]  head_at_next;
  logic        ring_head_write;
  logic [7:0]  ring_head_conn;
  logic [7:0]  ring_head_start;
  logic        forward_valid;
  logic [7:0]  forward_slot;
  logic [1:0]  forward_status;
  logic        forward_ack_now;
  logic        forward_status_merge;
  logic        context_room;
  logic        context_push;
  logic [7:0]  context_push_slot;
  logic [63:0] context_push_data;
  logic        post_now;
  logic [7:0]  post_conn;
  logic        post_credit;
  logic        chain_valid;
  logic [7:0]  chain_conn;
  logic [7:0]  chain_msn;
  logic        candidate_valid;
  logic [1:0]  engine_state;
  logic        engine_clear;

  // Record flags
  always_ff @(posedge clk) begin
    if (core_reset) begin
      record_open <= '0;
      record_arrived <= '0;
      record_acked <= '0;
      record_early <= '0;
      record_waiting <= '0;
      record_ready <= '0;
      record_mark_pending <= '0;
      record_clear_pending <= '0;
    end else begin
      record_open <= (record_open | open_vector) & ~post_vector;
      record_arrived <= (record_arrived | arrive_vector) & ~post_vector;
      record_acked <= (record_acked | ack_vector) & ~post_vector;
      record_early <= (record_early | early_vector) & ~reread_vector & ~post_vector;
      record_waiting <= (record_waiting | wait_vector) & ~post_vector;
      record_ready <= (record_ready | ready_vector) & ~ready_pick_vector & ~post_vector;
      record_mark_pending <= (record_mark_pending | wait_vector) & ~mark_done_vector & ~post_vector;
      record_clear_pending <= (record_clear_pending | (post_vector & record_waiting & (~record_mark_pending | marking_vector)))
                              & ~clear_done_vector;
    end
  end

  // Record status, the OR of the acknowledgment status
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (core_reset || post_vector[slot]) begin
        record_status[slot] <= 2'b00;
      end else if (status_vector[slot]) begin
        record_status[slot] <= record_status[slot] | forward_status;
      end
    end
  end

  // Record tags, written in the cycle after the slot opens so that the wide write starts at registers
  logic             open_pending;
  logic [7:0]       open_pending_slot;
  logic [21:0]      open_pending_tags;
  logic [7:0]       open_pending_conn;
  logic [5:0]       open_pending_msn;
  logic [7:0]       open_pending_base;
  logic [5:0]       open_pending_pkt_last;
  logic [SLOTS-1:0] open_pending_vector;
  logic [21:0]      open_bus;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      open_pending <= 1'b0;
    end else begin
      open_pending <= |open_vector;
    end
  end

  always_ff @(posedge clk) begin
    open_pending_slot <= open_slot;
    open_pending_conn <= open_conn;
    open_pending_msn <= open_msn;
    open_pending_base <= open_expected_base;
    open_pending_pkt_last <= open_pkt_last;
  end

  assign open_pending_vector = open_pending ? slot_decode(open_pending_slot) : '0;

  // Add the packet count here rather than behind the record read of the stage before
  assign open_pending_tags = {open_pending_conn, open_pending_msn, open_pending_base + {2'b00, open_pending_pkt_last} + 8'd1};
  assign open_bus = core_reset ? '0 : open_pending_tags;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_record
    logic        gated_clk;
    logic [21:0] value;

    cqe_clock_gate u_gate (
      .clk       (clk),
      .enable    (core_reset | open_pending_vector[slot]),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= open_bus;
    end

    assign record_conn[slot] = value[21:14];
    assign record_msn[slot] = value[13:8];
    assign record_expected[slot] = value[7:0];
  end

  // Running head registers
  logic [7:0] head_bus;

  assign head_bus = core_reset ? '0 : head_write_value;

  for (genvar conn = 0; conn < SLOTS; conn++) begin : g_head
    logic       gated_clk;
    logic [7:0] value;

    cqe_clock_gate u_gate (
      .clk       (clk),
      .enable    (core_reset | head_write_vector[conn]),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= head_bus;
    end

    assign head[conn] = value;
  end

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
    end
  end

  // Hold a window read until no posted message still has its done bit set
  assign clear_outstanding = (|record_clear_pending) || (engine_state != ENGINE_IDLE && engine_clear);

  always_comb begin
    ring_go = ring_state == RING_WAIT;
    if (ring_conn) begin
      ring_go = ring_state == RING_WAIT && !sweep_active;
    end
    if (ring_window) begin
      ring_go = ring_state == RING_WAIT && !sweep_active && !clear_outstanding;
    end
  end

  assign ring_conn_go = ring_go && ring_conn;
  assign ring_conn_write_go = ring_conn_go && reg_write;
  assign ring_window_go = ring_go && ring_window;
  assign ring_head_go = ring_go && ring_head;
  assign ring_counter_clear = ring_go && ring_counter && reg_write;

  always_ff @(posedge clk) begin
    if (ring_head_go) begin
      ring_head_value <= head_at_next;
    end
  end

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
      window_errors <= 16'(saturating_step(clear_window_errors ? 32'd0 : {16'd0, window_errors}, count_window_error, 16));
      msn_range_errors <= 16'(saturating_step(clear_range_errors ? 32'd0 : {16'd0, msn_range_errors}, count_range_error, 16));
      tag_errors <= 16'(saturating_step(clear_tag_errors ? 32'd0 : {16'd0, tag_errors}, count_tag_error, 16));
      evictions <= saturating_step(clear_evictions ? 32'd0 : evictions, count_eviction, 32);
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
  descriptor_t       in_descriptor;
  descriptor_t [1:0] in_entry;
  descriptor_t       in_head;
  logic              in_write_pointer;
  logic              in_read_pointer;
  logic [1:0]        in_count;
  logic [1:0]        in_count_next;
  logic              in_push;
  logic              in_pop;

  assign in_descriptor = {in_data[127:96], in_data[83:64], in_data[51:48], in_data[47:32],
                          in_data[29:24], in_data[23:18], in_data[17:10], in_data[7:0]};
  assign in_push = in_valid && in_ready;

  for (genvar index = 0; index < 2; index++) begin : g_in_entry
    logic        gated_clk;
    descriptor_t value;

    cqe_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_push && (in_write_pointer == index[0])),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= in_descriptor;
    end

    assign in_entry[index] = value;
  end

  assign in_head = in_entry[in_read_pointer];
  // Work out the count with and without a transfer and let in_valid pick, to keep the port path short
  logic [1:0] in_count_with_push;
  logic [1:0] in_count_without_push;

  assign in_count_with_push = in_count + {1'b0, in_ready} - {1'b0, in_pop};
  assign in_count_without_push = in_count - {1'b0, in_pop};
  assign in_count_next = in_valid ? in_count_with_push : in_count_without_push;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_count <= '0;
      in_write_pointer <= 1'b0;
      in_read_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_count <= in_count_next;
      in_write_pointer <= in_write_pointer ^ in_push;
      in_read_pointer <= in_read_pointer ^ in_pop;
      in_ready <= in_valid ? (!sweep_active && in_count_with_push != 2'd2) : (!sweep_active && in_count_without_push != 2'd2);
    end
  end

  // Match the next descriptor against the lookup
  logic [ENTRIES-1:0] lookup_match;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_match[entry] = entry_valid[entry] && entry_slot[entry] == in_head.slot;
    end
  end

  // Read the head for the next descriptor, or for the ring in the cycle that it borrows the port
  logic [7:0]       head_read_conn;
  logic [SLOTS-1:0] head_read_decode;
  logic [7:0]       head_register_at_next;

  assign head_read_conn = ring_head_go ? reg_addr[7:0] : in_head.conn;
  assign head_read_decode = slot_decode(head_read_conn);

  always_comb begin
    head_register_at_next = '0;
    for (int conn = 0; conn < SLOTS; conn++) begin
      head_register_at_next = head_register_at_next | (head_read_decode[conn] ? head[conn] : 8'd0);
    end
  end

  always_comb begin
    head_at_next = head_register_at_next;
    if (chain_valid && chain_conn == head_read_conn) begin
      head_at_next = chain_msn;
    end
    if (ring_head_write && ring_head_conn == head_read_conn) begin
      head_at_next = ring_head_start;
    end
  end

  // Descriptor stage register
  descriptor_t        d1;
  logic               d1_valid;
  logic               d1_go;
  logic               d1_load;
  logic [ENTRIES-1:0] d1_match;
  logic [ENTRIES-1:0] d1_hit;
  logic               last_alloc_valid;
  logic [ENTRIES-1:0] last_alloc;
  logic               d1_same_slot;
  logic [ENTRIES-1:0] last_free;
  logic               d1_gated_clk;

  assign d1_load = in_count != 2'd0 && (!d1_valid || d1_go) && !ring_head_go;
  assign in_pop = d1_load;

  cqe_clock_gate u_d1_gate (
    .clk       (clk),
    .enable    (d1_load),
    .test_mode (test_mode),
    .gated_clk (d1_gated_clk)
  );

  always_ff @(posedge d1_gated_clk) begin
    d1 <= in_head;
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

  // Read the record, the head and the lookup entry
  logic [SLOTS-1:0] d1_decode;
  logic             d1_open;
  logic             d1_arrived;
  logic             d1_acked;
  logic             d1_clear_pending;
  logic [7:0]       d1_expected;
  logic [7:0]       d1_head;
  logic             head_from_chain;
  logic [7:0]       distance_from_chain;
  logic             head_write_vector_conn_match;
  logic [7:0]       msn_distance;
  logic             in_window;
  logic             any_hit;
  logic [ENTRIES-1:0] map_select;
  logic [63:0]      selected_map;
  logic [ENTRIES-1:0] victim_entry;

  assign d1_decode = slot_decode(d1.slot);
  assign d1_open = |(record_open & d1_decode);
  assign d1_arrived = |(record_arrived & d1_decode);
  assign d1_acked = |(record_acked & d1_decode);
  assign d1_clear_pending = |(record_clear_pending & d1_decode);

  always_comb begin
    d1_expected = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      d1_expected = d1_expected | (d1_decode[slot] ? record_expected[slot] : 8'd0);
    end
  end

  // Keep the head of the descriptor's connection, read a stage early and followed by every head write
  // that lands while the descriptor waits. The chain key covers the post whose write is still in stage one.
  always_ff @(posedge clk) begin
    if (d1_load) begin
      d1_head <= head_at_next;
    end else if (head_write_vector_conn_match) begin
      d1_head <= head_write_value;
    end
  end

  assign head_at_descriptor = head_from_chain ? chain_msn : d1_head;

  // Subtract from both head sources at once, so that the range test starts at registers

  assign head_from_chain = chain_valid && chain_conn == d1.conn;
  assign msn_distance = d1.msn[7:0] - d1_head;
  assign distance_from_chain = d1.msn[7:0] - chain_msn;
  assign in_window = head_from_chain ? distance_from_chain[7:6] == 2'd0 : msn_distance[7:6] == 2'd0;

  assign any_hit = |d1_hit;

  // One bitmap read serves the hit entry or the victim, never both in a cycle
  assign map_select = any_hit ? d1_hit : victim_entry;

  always_comb begin
    selected_map = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      selected_map = selected_map | (map_select[entry] ? entry_map[entry] : 64'd0);
    end
  end

  // Classify the descriptor
  logic        is_new;
  logic        is_done_already;
  logic        is_spilled;
  logic        is_last_packet;
  logic [63:0] source_map;
  logic [63:0] packet_bit;
  logic [63:0] merged_map;
  logic [63:0] last_mask;
  logic        duplicate;
  logic        map_full;
  logic        refill_ready;
  logic        needs_refill;
  logic        open_blocked;
  logic        context_blocked;
  logic        frag_read;

  assign is_new = !d1_open;
  assign is_done_already = d1_open && d1_arrived;
  assign is_spilled = d1_open && !d1_arrived && !any_hit;
  assign is_last_packet = d1.pkt_index == d1.pkt_last;

  always_comb begin
    source_map = '0;
    if (!is_new) begin
      source_map = any_hit ? selected_map : frag_rdata;
    end
  end

  assign packet_bit = 64'd1 << d1.pkt_index;
  assign merged_map = source_map | packet_bit;
  assign last_mask = ~(64'hFFFF_FFFF_FFFF_FFFE << d1.pkt_last);
  assign duplicate = |(source_map & packet_bit);
  assign map_full = &(merged_map | ~last_mask);

  // Stall the descriptor
  // An open or reopened slot is always in the MSN window, so the stalls leave the range test out
  assign needs_refill = is_spilled && !refill_ready;
  assign open_blocked = is_new && d1_clear_pending;
  assign context_blocked = is_last_packet && !context_room;
  assign d1_go = d1_valid && !needs_refill && !open_blocked && !context_blocked;
  assign frag_read = d1_valid && is_spilled && !refill_ready;

  logic d1_open_blocked;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      refill_ready <= 1'b0;
      d1_open_blocked <= 1'b0;
    end else begin
      refill_ready <= frag_read;
      d1_open_blocked <= d1_valid && open_blocked;
    end
  end

  // Decide what the descriptor does
  logic accept;
  logic open_now;
  logic arrive_now;
  logic alloc_now;
  logic update_now;
  logic free_now;
  logic evict_now;

  assign accept = in_window && !is_done_already && !duplicate;
  assign open_now = d1_go && accept && is_new;
  assign arrive_now = d1_go && accept && map_full;
  assign alloc_now = d1_go && accept && !map_full && !any_hit;
  assign update_now = d1_go && accept && !map_full && any_hit;
  assign free_now = d1_go && accept && map_full && any_hit;
  assign count_range_error = d1_go && !in_window;

  assign context_push = d1_go && accept && is_last_packet;
  assign context_push_slot = d1.slot;
  assign context_push_data = {d1.msn[15:8], d1.opcode, d1.length, d1.immediate};

  assign open_vector = open_now ? d1_decode : '0;
  assign arrive_vector = arrive_now ? d1_decode : '0;
  assign open_slot = d1.slot;
  assign open_conn = d1.conn;
  assign open_msn = d1.msn[5:0];
  assign open_expected_base = d1_expected;
  assign open_pkt_last = d1.pkt_last;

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
  logic [63:0] miss_map;
  logic        miss_duplicate;
  logic        miss_full;

  assign miss_map = is_new ? 64'd0 : frag_rdata;
  assign miss_duplicate = |(miss_map & packet_bit);
  assign miss_full = &(miss_map | packet_bit | ~last_mask);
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
      d1_same_slot <= in_head.slot == d1.slot;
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
  logic [7:0] event_a_head;
  logic       forward_same_slot;

  assign forward_same_slot = forward_valid && forward_slot == d1.slot;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_a_valid <= 1'b0;
    end else begin
      event_a_valid <= arrive_now && (d1_acked || (forward_same_slot && forward_ack_now));
    end
  end

  always_ff @(posedge clk) begin
    event_a_slot <= d1.slot;
    event_a_conn <= d1.conn;
    event_a_msn <= d1.msn[7:0];
    event_a_head <= head_at_descriptor;
  end

  // Forward register
  logic [7:0] forward_conn;
  logic [5:0] forward_msn;
  logic [7:0] forward_count;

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

  // Check the forwarded count against the record
  logic       f_open;
  logic       f_acked;
  logic       f_arrived;
  logic [7:0] f_conn;
  logic [5:0] f_msn;
  logic [7:0] f_expected;
  logic [5:0] head_at_forward;
  logic [7:0] head_register_at_forward;
  logic       forward_early;
  logic       forward_match;
  logic       forward_complete;
  logic [SLOTS-1:0] forward_decode;
  logic [SLOTS-1:0] forward_conn_decode;

  assign forward_decode = slot_decode(forward_slot);
  assign forward_conn_decode = slot_decode(forward_conn);
  assign f_open = |(record_open & forward_decode);
  assign f_acked = |(record_acked & forward_decode);
  assign f_arrived = |(record_arrived & forward_decode);

  logic [7:0] record_conn_at_forward;
  logic [5:0] record_msn_at_forward;
  logic [7:0] record_expected_at_forward;
  logic       forward_opened_last;

  always_comb begin
    record_conn_at_forward = '0;
    record_msn_at_forward = '0;
    record_expected_at_forward = '0;
    head_register_at_forward = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      record_conn_at_forward = record_conn_at_forward | (forward_decode[slot] ? record_conn[slot] : 8'd0);
      record_msn_at_forward = record_msn_at_forward | (forward_decode[slot] ? record_msn[slot] : 6'd0);
      record_expected_at_forward = record_expected_at_forward | (forward_decode[slot] ? record_expected[slot] : 8'd0);
      head_register_at_forward = head_register_at_forward | (forward_conn_decode[slot] ? head[slot] : 8'd0);
    end
  end

  // Take the tags of a slot opened in the cycle before from the pending write
  assign forward_opened_last = open_pending && open_pending_slot == forward_slot;
  assign f_conn = forward_opened_last ? open_pending_tags[21:14] : record_conn_at_forward;
  assign f_msn = forward_opened_last ? open_pending_tags[13:8] : record_msn_at_forward;
  assign f_expected = forward_opened_last ? open_pending_tags[7:0] : record_expected_at_forward;

  assign head_at_forward = (chain_valid && chain_conn == forward_conn) ? chain_msn[5:0] : head_register_at_forward[5:0];

  // A count for a slot that is not open yet is kept as early and asked for again later
  assign forward_early = forward_valid && !f_open;
  assign forward_match = forward_valid && f_open && f_conn == forward_conn && f_msn == forward_msn;
  assign count_tag_error = forward_valid && f_open && !(f_conn == forward_conn && f_msn == forward_msn);
  assign forward_ack_now = forward_match && !f_acked && forward_count == f_expected;
  assign forward_complete = forward_ack_now && f_arrived;
  assign forward_status_merge = forward_early || forward_match;

  assign early_vector = forward_early ? forward_decode : '0;
  assign status_vector = forward_status_merge ? forward_decode : '0;
  assign ack_vector = forward_ack_now ? forward_decode : '0;

  // Completion by the last acknowledgment
  logic       event_b_valid;
  logic [7:0] event_b_slot;
  logic [7:0] event_b_conn;
  logic [5:0] event_b_msn;
  logic [5:0] event_b_head;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_b_valid <= 1'b0;
    end else begin
      event_b_valid <= forward_complete;
    end
  end

  always_ff @(posedge clk) begin
    event_b_slot <= forward_slot;
    event_b_conn <= forward_conn;
    event_b_msn <= forward_msn;
    event_b_head <= head_at_forward;
  end

  // Correct the head seen a cycle ago by the post made in that cycle
  logic [7:0] event_a_head_now;
  logic [5:0] event_b_head_now;
  logic       event_a_at_head;
  logic       event_b_at_head;

  assign event_a_head_now = (chain_valid && chain_conn == event_a_conn) ? chain_msn : event_a_head;
  assign event_b_head_now = (chain_valid && chain_conn == event_b_conn) ? chain_msn[5:0] : event_b_head;
  assign event_a_at_head = event_a_msn == event_a_head_now;
  assign event_b_at_head = event_b_msn == event_b_head_now;

  // Find the waiting message that the last post made the head
  logic [SLOTS-1:0] chain_hit;
  logic             chain_any;
  logic [7:0]       chain_slot;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      chain_hit[slot] = chain_valid && record_waiting[slot] && record_conn[slot] == chain_conn
                        && record_msn[slot] == chain_msn[5:0];
    end
  end

  assign chain_any = |chain_hit;
  assign chain_slot = slot_number(chain_hit);

  // Ready candidates, completed head messages that could not post at once
  logic [1:0][21:0] candidate_queue;
  logic [1:0]       candidate_count;
  logic [7:0]       candidate_slot;
  logic [7:0]       candidate_conn;
  logic [5:0]       candidate_msn;
  logic [1:0]       candidate_head_top;

  assign candidate_valid = candidate_count != 2'd0;
  assign candidate_slot = candidate_queue[0][21:14];
  assign candidate_conn = candidate_queue[0][13:6];
  assign candidate_msn = candidate_queue[0][5:0];

  // Read the top head bits for the candidate, or for the forward completion when no candidate waits
  logic [7:0]       top_read_conn;
  logic [SLOTS-1:0] top_read_decode;
  logic [7:0]       top_read_head;
  logic [1:0]       event_b_head_top;

  assign top_read_conn = candidate_valid ? candidate_conn : event_b_conn;
  assign top_read_decode = slot_decode(top_read_conn);

  always_comb begin
    top_read_head = '0;
    for (int conn = 0; conn < SLOTS; conn++) begin
      top_read_head = top_read_head | (top_read_decode[conn] ? head[conn] : 8'd0);
    end
  end

  assign candidate_head_top = (chain_valid && chain_conn == candidate_conn) ? chain_msn[7:6] : top_read_head[7:6];
  assign event_b_head_top = (chain_valid && chain_conn == event_b_conn) ? chain_msn[7:6] : top_read_head[7:6];

  // Choose one post a cycle: chain, ready candidate, then the two new completions
  logic select_chain;
  logic select_candidate;
  logic select_a;
  logic select_b;
  logic can_post;
  logic a_to_ready;
  logic a_to_wait;
  logic b_to_ready;
  logic b_to_wait;
  logic [7:0] post_slot;
  logic [7:0] post_msn;
  logic [7:0] post_msn_next;
  logic [1:0] post_status;

  assign can_post = post_credit && !ring_conn_go && !sweep_active;
  assign select_chain = can_post && chain_any;
  assign select_candidate = can_post && !chain_any && candidate_valid;
  assign select_a = can_post && !chain_any && !candidate_valid && event_a_valid && event_a_at_head;
  assign select_b = can_post && !chain_any && !candidate_valid && !(event_a_valid && event_a_at_head)
                    && event_b_valid && event_b_at_head;
  assign post_now = select_chain || select_candidate || select_a || select_b;

  assign a_to_ready = event_a_valid && event_a_at_head && !select_a;
  assign a_to_wait = event_a_valid && !event_a_at_head;
  assign b_to_ready = event_b_valid && event_b_at_head && !select_b;
  assign b_to_wait = event_b_valid && !event_b_at_head;

  always_comb begin
    if (chain_any) begin
      post_slot = chain_slot;
      post_conn = chain_conn;
      post_msn = chain_msn;
      post_msn_next = chain_msn + 8'd1;
    end else if (candidate_valid) begin
      post_slot = candidate_slot;
      post_conn = candidate_conn;
      post_msn = {candidate_head_top, candidate_msn};
      post_msn_next = {candidate_head_top, candidate_msn} + 8'd1;
    end else if (event_a_valid && event_a_at_head) begin
      post_slot = event_a_slot;
      post_conn = event_a_conn;
      post_msn = event_a_msn;
      post_msn_next = event_a_msn + 8'd1;
    end else begin
      post_slot = event_b_slot;
      post_conn = event_b_conn;
      post_msn = {event_b_head_top, event_b_msn};
      post_msn_next = {event_b_head_top, event_b_msn} + 8'd1;
    end
  end

  logic [SLOTS-1:0] event_a_decode;
  logic [SLOTS-1:0] event_b_decode;
  logic [SLOTS-1:0] candidate_decode;

  assign event_a_decode = slot_decode(event_a_slot);
  assign event_b_decode = slot_decode(event_b_slot);
  assign candidate_decode = slot_decode(candidate_slot);

  assign post_vector = (select_chain ? chain_hit : '0) | (select_candidate ? candidate_decode : '0)
                       | (select_a ? event_a_decode : '0) | (select_b ? event_b_decode : '0);

  // Read the status of the posted record, which every earlier forward has already updated
  always_comb begin
    post_status = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      post_status = post_status | (post_vector[slot] ? record_status[slot] : 2'b00);
    end
  end

  assign wait_vector = (a_to_wait ? event_a_decode : '0) | (b_to_wait ? event_b_decode : '0);
  assign ready_vector = (a_to_ready ? event_a_decode : '0) | (b_to_ready ? event_b_decode : '0);

  // Chain key, the connection and head of the last post
  always_ff @(posedge clk) begin
    if (core_reset) begin
      chain_valid <= 1'b0;
    end else if (post_now) begin
      chain_valid <= 1'b1;
    end else if (ring_conn_write_go && reg_addr[7:0] == chain_conn) begin
      chain_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (post_now) begin
      chain_conn <= post_conn;
      chain_msn <= post_msn_next;
    end
  end

  // Pick one record a cycle for the ready candidate, a reread or the window
  logic [SLOTS-1:0] reread_candidates;
  logic [SLOTS-1:0] mark_candidates;
  logic [SLOTS-1:0] urgent_candidates;
  logic [SLOTS-1:0] pick_source;
  logic [SLOTS-1:0] pick;
  logic             engine_idle;
  logic             clear_any;
  logic             serve_urgent;
  logic             serve_ready;
  logic             serve_reread;
  logic             serve_window;
  logic [7:0]       pick_slot;
  logic [7:0]       pick_conn;
  logic [5:0]       pick_msn;

  assign reread_candidates = record_early & record_open & ~record_acked & ~open_pending_vector;
  assign mark_candidates = record_mark_pending & record_waiting;
  assign urgent_candidates = d1_open_blocked ? (record_clear_pending & d1_decode) : '0;
  assign engine_idle = engine_state == ENGINE_IDLE;
  assign clear_any = |record_clear_pending;

  // A descriptor that reopens a slot with a pending window clear gets that clear first
  assign serve_urgent = engine_idle && (|urgent_candidates);
  assign serve_ready = !serve_urgent && candidate_count != 2'd2 && (|record_ready);
  assign serve_reread = !serve_urgent && !serve_ready && !rr_valid && (|reread_candidates);
  assign serve_window = !serve_urgent && !serve_ready && !serve_reread && engine_idle
                        && (clear_any || (|mark_candidates));

  always_comb begin
    if (serve_urgent) begin
      pick_source = urgent_candidates;
    end else if (serve_ready) begin
      pick_source = record_ready;
    end else if (serve_reread) begin
      pick_source = reread_candidates;
    end else if (clear_any) begin
      pick_source = record_clear_pending;
    end else begin
      pick_source = mark_candidates;
    end
  end

  assign pick = first_slot(pick_source);
  assign pick_slot = slot_number(pick);

  always_comb begin
    pick_conn = '0;
    pick_msn = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      pick_conn = pick_conn | (pick[slot] ? record_conn[slot] : 8'd0);
      pick_msn = pick_msn | (pick[slot] ? record_msn[slot] : 6'd0);
    end
  end

  assign reread_vector = serve_reread ? pick : '0;
  assign ready_pick_vector = serve_ready ? pick : '0;

  // Queue the picked candidate behind the head entry
  logic [21:0] candidate_pick;

  assign candidate_pick = {pick_slot, pick_conn, pick_msn};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      candidate_count <= '0;
    end else begin
      candidate_count <= candidate_count + {1'b0, serve_ready} - {1'b0, select_candidate};
    end
  end

  always_ff @(posedge clk) begin
    if (select_candidate) begin
      candidate_queue[0] <= (serve_ready && candidate_count == 2'd1) ? candidate_pick : candidate_queue[1];
    end else if (serve_ready && candidate_count == 2'd0) begin
      candidate_queue[0] <= candidate_pick;
    end
    if (serve_ready && candidate_count != 2'd0 && !(select_candidate && candidate_count == 2'd1)) begin
      candidate_queue[1] <= candidate_pick;
    end
  end

  // Reread request
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rr_valid <= 1'b0;
    end else begin
      rr_valid <= serve_reread || (rr_valid && !rr_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (serve_reread) begin
      rr_data <= {pick_msn, pick_conn, pick_slot};
    end
  end

  // Window engine, one read-modify-write of u_window at a time
  engine_state_t engine_state_q;
  logic [7:0]    engine_slot;
  logic [7:0]    engine_conn;
  logic [5:0]    engine_msn;
  logic          window_port_free;
  logic          engine_read_go;
  logic          engine_write_go;
  logic          engine_still_waiting;
  logic          engine_write;
  logic [63:0]   engine_bit;
  logic [63:0]   engine_word;
  logic [SLOTS-1:0] engine_decode;

  assign engine_state = engine_state_q;
  assign window_port_free = !sweep_active && !ring_window_go && !ring_conn_write_go;
  assign engine_read_go = engine_state_q == ENGINE_READ && window_port_free;
  assign engine_write_go = engine_state_q == ENGINE_WRITE && window_port_free;
  assign engine_bit = 64'd1 << engine_msn;
  assign engine_word = engine_clear ? (window_rdata & ~engine_bit) : (window_rdata | engine_bit);

  // Skip the set when the message posted since it was picked
  assign engine_write = engine_write_go && (engine_clear || engine_still_waiting);
  assign count_window_error = engine_write_go && !engine_clear && engine_still_waiting && |(window_rdata & engine_bit);

  assign engine_decode = slot_decode(engine_slot);
  assign engine_still_waiting = |(record_waiting & engine_decode);
  assign mark_done_vector = (engine_write_go && !engine_clear) ? engine_decode : '0;
  assign clear_done_vector = (engine_write_go && engine_clear) ? engine_decode : '0;
  assign marking_vector = (engine_write && !engine_clear) ? engine_decode : '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      engine_state_q <= ENGINE_IDLE;
    end else begin
      case (engine_state_q)
        ENGINE_IDLE: begin
          if (serve_urgent || serve_window) begin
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
    if (serve_urgent || serve_window) begin
      engine_clear <= serve_urgent || clear_any;
      engine_slot <= pick_slot;
      engine_conn <= pick_conn;
      engine_msn <= pick_msn;
    end
  end

  // Post stage one, with the connection state read in flight
  logic        p1_valid;
  logic [7:0]  p1_slot;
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
      p1_conn <= post_conn;
      p1_msn <= post_msn;
      p1_msn_next <= post_msn_next;
      p1_status <= post_status;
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

  assign head_write_vector = (p1_valid || ring_head_write) ? slot_decode(ring_head_write ? ring_head_conn : p1_conn) : '0;
  assign head_write_value = ring_head_write ? ring_head_start : p1_msn_next;
  assign head_write_vector_conn_match = (p1_valid || ring_head_write) && (ring_head_write ? ring_head_conn : p1_conn) == d1.conn;

  assign post_entry = {p1_status, conn_rdata[15:12], conn_rdata[11:0], p1_msn, p1_conn, p1_slot};

  // Post queue
  // Credits count the queue and stage one only, because a post waiting on its context keeps the output register empty.
  logic [2:0][41:0] post_fifo;
  logic [41:0]      post_candidate;
  logic             post_candidate_valid;
  logic [1:0]       post_fifo_write_pointer;
  logic [1:0]       post_fifo_read_pointer;
  logic [1:0]       post_fifo_count;
  logic             post_fifo_push;
  logic             post_fifo_pop;
  logic             post_load;
  logic             post_context_pending;
  logic             post_gated_clk;

  assign post_candidate = (post_fifo_count != 2'd0) ? post_fifo[post_fifo_read_pointer] : post_entry;
  assign post_candidate_valid = post_fifo_count != 2'd0 || p1_valid;

  for (genvar index = 0; index < 3; index++) begin : g_post_fifo
    logic        gated_clk;
    logic [41:0] value;

    cqe_clock_gate u_gate (
      .clk       (clk),
      .enable    (post_fifo_push && post_fifo_write_pointer == 2'(index)),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= post_entry;
    end

    assign post_fifo[index] = value;
  end

  // Keep a post behind the transfer of its context
  // Work out the queue for both outcomes of post_load and pick one last, which keeps post_ready a few gates from the registers.
  logic       load_when_ready;
  logic       load_when_waiting;
  logic       fifo_empty;
  logic       push_on_load;
  logic [1:0] count_on_load;
  logic [1:0] count_on_hold;
  logic [1:0] write_pointer_next;
  logic [1:0] read_pointer_next;
  logic [1:0] write_pointer_on_load;
  logic [1:0] write_pointer_on_hold;
  logic [1:0] read_pointer_on_load;

  assign fifo_empty = post_fifo_count == 2'd0;
  assign load_when_ready = post_candidate_valid && !post_context_pending;
  assign load_when_waiting = !post_valid && load_when_ready;
  assign post_load = post_ready ? load_when_ready : load_when_waiting;
  assign push_on_load = p1_valid && !fifo_empty;
  assign post_fifo_pop = post_load && !fifo_empty;
  assign post_fifo_push = post_load ? push_on_load : p1_valid;
  assign count_on_load = post_fifo_count + {1'b0, push_on_load} - {1'b0, !fifo_empty};
  assign count_on_hold = post_fifo_count + {1'b0, p1_valid};
  assign write_pointer_next = (post_fifo_write_pointer == 2'd2) ? 2'd0 : post_fifo_write_pointer + 2'd1;
  assign read_pointer_next = (post_fifo_read_pointer == 2'd2) ? 2'd0 : post_fifo_read_pointer + 2'd1;
  assign write_pointer_on_load = push_on_load ? write_pointer_next : post_fifo_write_pointer;
  assign write_pointer_on_hold = p1_valid ? write_pointer_next : post_fifo_write_pointer;
  assign read_pointer_on_load = fifo_empty ? post_fifo_read_pointer : read_pointer_next;
  assign post_credit = {1'b0, post_fifo_count} + {2'b00, p1_valid} <= 3'd2;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      post_valid <= 1'b0;
      post_fifo_count <= '0;
      post_fifo_write_pointer <= '0;
      post_fifo_read_pointer <= '0;
    end else begin
      post_valid <= post_load || (post_valid && !post_ready);
      post_fifo_count <= post_load ? count_on_load : count_on_hold;
      post_fifo_write_pointer <= post_load ? write_pointer_on_load : write_pointer_on_hold;
      post_fifo_read_pointer <= post_load ? read_pointer_on_load : post_fifo_read_pointer;
    end
  end

  cqe_clock_gate u_post_gate (
    .clk       (clk),
    .enable    (post_load),
    .test_mode (test_mode),
    .gated_clk (post_gated_clk)
  );

  always_ff @(posedge post_gated_clk) begin
    post_data <= post_candidate;
  end

  // Context queue, one entry behind the output register
  logic        context_spare_valid;
  logic [71:0] context_spare;
  logic        context_load;
  logic        context_spare_write;
  logic [71:0] context_candidate;
  logic        context_gated_clk;
  logic        context_spare_gated_clk;

  assign context_candidate = context_spare_valid ? context_spare : {context_push_slot, context_push_data};
  assign context_load = (!ctx_valid || ctx_ready) && (context_spare_valid || context_push);
  assign context_spare_write = context_push && !(context_load && !context_spare_valid);
  assign context_room = !(ctx_valid && context_spare_valid);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ctx_valid <= 1'b0;
      context_spare_valid <= 1'b0;
    end else begin
      ctx_valid <= context_load || (ctx_valid && !ctx_ready);
      context_spare_valid <= context_spare_write || (context_spare_valid && !context_load);
    end
  end

  cqe_clock_gate u_context_spare_gate (
    .clk       (clk),
    .enable    (context_spare_write),
    .test_mode (test_mode),
    .gated_clk (context_spare_gated_clk)
  );

  always_ff @(posedge context_spare_gated_clk) begin
    context_spare <= {context_push_slot, context_push_data};
  end

  cqe_clock_gate u_context_gate (
    .clk       (clk),
    .enable    (context_load),
    .test_mode (test_mode),
    .gated_clk (context_gated_clk)
  );

  always_ff @(posedge context_gated_clk) begin
    ctx_slot <= context_candidate[71:64];
    ctx_data <= context_candidate[63:0];
  end

  assign post_context_pending = (ctx_valid && ctx_slot == post_candidate[7:0])
                                || (context_spare_valid && context_spare[71:64] == post_candidate[7:0]);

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
    .wdata  (selected_map),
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
