// Slot record bank

module cqe_slice_bank (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_mode,

  input  logic        open_now,
  input  logic        arrive_now,
  input  logic [16:0] descriptor_lines,

  input  logic        forward_early,
  input  logic        forward_merge,
  input  logic        forward_ack,
  input  logic [1:0]  forward_status,
  input  logic [16:0] forward_lines,

  input  logic        select_chain,
  input  logic        select_other,
  input  logic [16:0] other_lines,
  input  logic        a_to_wait,
  input  logic        a_to_ready,
  input  logic        a_follows,
  input  logic [16:0] event_a_lines,
  input  logic        b_to_wait,
  input  logic        b_to_ready,
  input  logic        b_follows,
  input  logic [16:0] event_b_lines,
  input  logic        post_now,
  input  logic        chain_hold,
  input  logic [7:0]  key_conn,
  input  logic [5:0]  key_msn,

  input  logic        mark_done,
  input  logic        marking,
  input  logic [16:0] engine_lines,

  input  logic        p1_valid,
  input  logic [16:0] p1_lines,

  input  logic        tags_write,
  input  logic [16:0] tags_lines,
  input  logic [21:0] tags_value,

  input  logic        head_write,
  input  logic [16:0] head_write_lines,
  input  logic [7:0]  head_value,

  input  logic        pick_valid,
  input  logic        pick_ready,
  input  logic        pick_reread,

  input  logic [16:0] d0_lines,
  input  logic [16:0] head_read_lines,
  input  logic [16:0] f1_lines,
  input  logic [16:0] f1_conn_lines,
  input  logic [16:0] candidate_conn_lines,

  output logic [2:0]  d0_flags,
  output logic [7:0]  d0_expected,
  output logic [7:0]  head_read,
  output logic [2:0]  f1_flags,
  output logic [21:0] f1_tags,
  output logic [7:0]  f1_head,
  output logic [1:0]  candidate_head_top,
  output logic        chain_any,
  output logic [3:0]  chain_index,
  output logic        chain_marked,
  output logic [1:0]  p1_status,
  output logic        ready_any,
  output logic        reread_any,
  output logic        mark_any,
  output logic        pick_any,
  output logic [3:0]  pick_index,
  output logic [7:0]  pick_conn,
  output logic [5:0]  pick_msn,
  output logic        pick_waiting
);

  localparam int SLOTS = 16;

  // Slots of this bank selected by a bank line and the lower lines
  function automatic logic [SLOTS-1:0] select(input logic [16:0] lines);
    return lines[16] ? lines[15:0] : '0;
  endfunction

  function automatic logic [3:0] position(input logic [SLOTS-1:0] onehot);
    logic [3:0] number;
    number = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      number = number | (onehot[slot] ? slot[3:0] : 4'd0);
    end
    return number;
  endfunction

  function automatic logic [SLOTS-1:0] first_set(input logic [SLOTS-1:0] vector);
    logic             seen;
    logic [SLOTS-1:0] result;
    seen = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      result[slot] = vector[slot] & ~seen;
      seen = seen | vector[slot];
    end
    return result;
  endfunction

  // Records
  logic [SLOTS-1:0]      record_open;
  logic [SLOTS-1:0]      record_arrived;
  logic [SLOTS-1:0]      record_acked;
  logic [SLOTS-1:0]      record_early;
  logic [SLOTS-1:0]      record_waiting;
  logic [SLOTS-1:0]      record_ready;
  logic [SLOTS-1:0]      record_mark_pending;
  logic [SLOTS-1:0]      record_chain;
  logic [SLOTS-1:0][1:0] record_status;
  logic [SLOTS-1:0][7:0] record_conn;
  logic [SLOTS-1:0][5:0] record_msn;
  logic [SLOTS-1:0][7:0] record_expected;
  logic [SLOTS-1:0][7:0] head;
  logic [SLOTS-1:0][1:0] head_top;

  // Decode the events
  logic [SLOTS-1:0] descriptor_decode;
  logic [SLOTS-1:0] forward_decode;
  logic [SLOTS-1:0] event_a_decode;
  logic [SLOTS-1:0] event_b_decode;
  logic [SLOTS-1:0] engine_decode;
  logic [SLOTS-1:0] p1_decode;
  logic [SLOTS-1:0] tags_decode;
  logic [SLOTS-1:0] head_write_decode;

  assign descriptor_decode = select(descriptor_lines);
  assign forward_decode = select(forward_lines);
  assign event_a_decode = select(event_a_lines);
  assign event_b_decode = select(event_b_lines);
  assign engine_decode = select(engine_lines);
  assign p1_decode = p1_valid ? select(p1_lines) : '0;
  assign tags_decode = tags_write ? select(tags_lines) : '0;
  assign head_write_decode = head_write ? select(head_write_lines) : '0;

  logic [SLOTS-1:0] open_vector;
  logic [SLOTS-1:0] arrive_vector;
  logic [SLOTS-1:0] ack_vector;
  logic [SLOTS-1:0] early_vector;
  logic [SLOTS-1:0] status_vector;
  logic [SLOTS-1:0] post_vector;
  logic [SLOTS-1:0] wait_vector;
  logic [SLOTS-1:0] ready_vector;
  logic [SLOTS-1:0] mark_done_vector;
  logic [SLOTS-1:0] marking_vector;
  logic [SLOTS-1:0] reread_vector;
  logic [SLOTS-1:0] ready_pick_vector;
  logic [SLOTS-1:0] chain_next;

  assign open_vector = open_now ? descriptor_decode : '0;
  assign arrive_vector = arrive_now ? descriptor_decode : '0;
  assign early_vector = forward_early ? forward_decode : '0;
  assign status_vector = forward_merge ? forward_decode : '0;
  assign ack_vector = forward_ack ? forward_decode : '0;
  assign post_vector = (select_chain ? record_chain : '0) | (select_other ? select(other_lines) : '0);
  assign wait_vector = (a_to_wait ? event_a_decode : '0) | (b_to_wait ? event_b_decode : '0);
  assign ready_vector = (a_to_ready ? event_a_decode : '0) | (b_to_ready ? event_b_decode : '0);
  assign mark_done_vector = mark_done ? engine_decode : '0;
  assign marking_vector = marking ? engine_decode : '0;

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
      record_chain <= '0;
    end else begin
      record_open <= (record_open | open_vector) & ~post_vector;
      record_arrived <= (record_arrived | arrive_vector) & ~post_vector;
      record_acked <= (record_acked | ack_vector) & ~post_vector;
      record_early <= (record_early | early_vector) & ~reread_vector & ~post_vector;
      record_waiting <= (record_waiting | wait_vector) & ~post_vector;
      record_ready <= (record_ready | ready_vector) & ~ready_pick_vector & ~post_vector;
      record_mark_pending <= (record_mark_pending | wait_vector) & ~mark_done_vector & ~post_vector;
      record_chain <= chain_next;
    end
  end

  // Record status
  // It is cleared a cycle after the post, once post stage one has read it. A merge in the cycle of the post
  // belongs to the posted message and is dropped, and a merge a cycle later belongs to the next message.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (core_reset) begin
        record_status[slot] <= 2'b00;
      end else begin
        record_status[slot] <= (p1_decode[slot] ? 2'b00 : record_status[slot])
                               | ((status_vector[slot] && !post_vector[slot]) ? forward_status : 2'b00);
      end
    end
  end

  // Record tags
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_record
    logic        gated_clk;
    logic [21:0] value;

    cqe_clock_gate u_gate (
      .clk       (clk),
      .enable    (core_reset | tags_decode[slot]),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= tags_value;
    end

    assign record_conn[slot] = value[21:14];
    assign record_msn[slot] = value[13:8];
    assign record_expected[slot] = value[7:0];
  end

  // Running heads of the bank's connections
  for (genvar conn = 0; conn < SLOTS; conn++) begin : g_head
    logic       gated_clk;
    logic [7:0] value;

    cqe_clock_gate u_gate (
      .clk       (clk),
      .enable    (core_reset | head_write_decode[conn]),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= head_value;
    end

    assign head[conn] = value;
    assign head_top[conn] = value[7:6];
  end

  // Read for descriptor stage zero
  logic [SLOTS-1:0] d0_decode;
  logic [SLOTS-1:0] head_read_decode;

  assign d0_decode = select(d0_lines);
  assign head_read_decode = select(head_read_lines);
  assign d0_flags = {|(record_open & d0_decode), |(record_arrived & d0_decode), |(record_acked & d0_decode)};

  always_comb begin
    d0_expected = '0;
    head_read = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      d0_expected = d0_expected | (d0_decode[slot] ? record_expected[slot] : 8'd0);
      head_read = head_read | (head_read_decode[slot] ? head[slot] : 8'd0);
    end
  end

  // Read for forward stage one
  logic [SLOTS-1:0] f1_decode;
  logic [SLOTS-1:0] f1_conn_decode;

  assign f1_decode = select(f1_lines);
  assign f1_conn_decode = select(f1_conn_lines);
  assign f1_flags = {|(record_open & f1_decode), |(record_arrived & f1_decode), |(record_acked & f1_decode)};

  always_comb begin
    f1_tags = '0;
    f1_head = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      f1_tags = f1_tags | (f1_decode[slot] ? {record_conn[slot], record_msn[slot], record_expected[slot]} : 22'd0);
      f1_head = f1_head | (f1_conn_decode[slot] ? head[slot] : 8'd0);
    end
  end

  // Read the upper head bits of the candidate's connection
  logic [SLOTS-1:0] candidate_conn_decode;

  assign candidate_conn_decode = select(candidate_conn_lines);

  always_comb begin
    candidate_head_top = '0;
    for (int conn = 0; conn < SLOTS; conn++) begin
      candidate_head_top = candidate_head_top | (candidate_conn_decode[conn] ? head_top[conn] : 2'd0);
    end
  end

  // Read the status of the posted record
  always_comb begin
    p1_status = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      p1_status = p1_status | (p1_decode[slot] ? record_status[slot] : 2'b00);
    end
  end

  // Chain vector
  logic [SLOTS-1:0] successor;

  assign chain_any = |record_chain;
  assign chain_index = position(record_chain);
  assign chain_marked = |(record_chain & record_mark_pending & ~marking_vector);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      successor[slot] = record_waiting[slot] && record_conn[slot] == key_conn && record_msn[slot] == key_msn;
    end
  end

  always_comb begin
    if (post_now) begin
      chain_next = successor | (a_follows ? event_a_decode : '0) | (b_follows ? event_b_decode : '0);
    end else begin
      chain_next = chain_hold ? record_chain : '0;
    end
  end

  // Pick candidates
  logic [SLOTS-1:0] reread_candidates;
  logic [SLOTS-1:0] mark_candidates;

  assign reread_candidates = record_early & record_open & ~record_acked & ~tags_decode;
  assign mark_candidates = record_mark_pending & record_waiting;

  assign ready_any = |record_ready;
  assign reread_any = |reread_candidates;
  assign mark_any = |mark_candidates;

  // Take the lowest candidate when the bank's group is picked
  logic [SLOTS-1:0] pick_source;
  logic [SLOTS-1:0] pick;
  logic [SLOTS-1:0] pick_held;

  always_comb begin
    if (pick_ready) begin
      pick_source = record_ready;
    end else if (pick_reread) begin
      pick_source = reread_candidates;
    end else begin
      pick_source = mark_candidates;
    end
  end

  assign pick = pick_valid ? first_set(pick_source) : '0;
  assign reread_vector = pick_reread ? pick : '0;
  assign ready_pick_vector = pick_ready ? pick : '0;

  always_ff @(posedge clk) begin
    pick_held <= pick;
  end

  // Read the picked record
  assign pick_any = |pick_held;
  assign pick_index = position(pick_held);
  assign pick_waiting = |(pick_held & record_waiting);

  always_comb begin
    pick_conn = '0;
    pick_msn = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      pick_conn = pick_conn | (pick_held[slot] ? record_conn[slot] : 8'd0);
      pick_msn = pick_msn | (pick_held[slot] ? record_msn[slot] : 6'd0);
    end
  end

endmodule
