// Core clock domain drivers, monitor and scoreboard

  typedef struct {
    logic [127:0] data;
    bit           want_ack;
    int           ack_now_count;
    logic [1:0]   ack_now_status;
  } desc_entry_t;

  desc_entry_t  desc_fifo[$];
  int           gen_packets[SLOTS];
  desc_entry_t  desc_offer;
  longint       scheduled_writes;
  longint       stall_tolerance;
  bit           cqe_hold;
  logic [255:0] cqe_hold_data;
  bit           measure_stalls;
  bit           ack_shuffle;
  bit           ack_shuffle_seeded;
  int           ack_block_order[$];
  int           ack_block_position;
  longint       ack_block_base;
  bit           window_open;
  int           window_index[SLOTS];
  longint       window_latency[$];
  bit           trace_on;
  longint       measured_desc_offers;
  longint       measured_desc_stalls;
  longint       measured_wack_offers;
  longint       measured_wack_stalls;

  // Set every variable, so that no run depends on an unset value
  function automatic void bench_init();
    model = new();
    desc_fifo.delete();
    wack_queue.delete();
    cycle = 0;
    ring_cycle = 0;
    errors = 0;
    first_error = "";
    first_error_cycle = 0;
    started = 0;
    last_progress_cycle = 0;
    core_reset_request = 0;
    core_reset_left = 40;
    core_in_reset = 1;
    core_flushed = 0;
    core_fall_cycle = 1;
    core_rise_cycle = 0;
    core_resets_done = 0;
    ring_reset_request = 0;
    ring_reset_left = 12;
    ring_in_reset = 1;
    ring_fall_cycle = 1;
    ring_rise_cycle = 0;
    desc_gap_pct = 0;
    wack_gap_pct = 0;
    cqe_ready_pct = 100;
    cqe_low_pct = 0;
    cqe_low_min = 0;
    cqe_low_max = 0;
    cqe_low_left = 0;
    cqe_ready_forced = 0;
    cqe_ready_value = 1;
    ack_latency_min = 20;
    ack_latency_max = 60;
    ack_split_pct = 0;
    ack_status_pct = 0;
    gen_on = 0;
    gen_packets_min = 1;
    gen_packets_max = 1;
    gen_active_max = 1;
    gen_order = 0;
    gen_slot_mode = 0;
    gen_stride = 1;
    gen_pool_slots = 64;
    gen_slice_mode = 0;
    gen_conn_mode = 0;
    gen_bank = 0;
    gen_slice = 0;
    gen_next_slice = 0;
    gen_repeat_pct = 0;
    gen_budget = -1;
    desc_transfers = 0;
    wack_transfers = 0;
    cqe_transfers = 0;
    entry_first_valid = 0;
    entry_waiting = 0;
    scheduled_writes = 0;
    stall_tolerance = 0;
    cqe_hold = 0;
    cqe_hold_data = '0;
    measure_stalls = 0;
    ack_shuffle = 0;
    ack_shuffle_seeded = 0;
    ack_block_position = 0;
    ack_block_base = 0;
    window_open = 0;
    window_latency.delete();
    trace_on = $test$plusargs("trace");
    measured_desc_offers = 0;
    measured_desc_stalls = 0;
    measured_wack_offers = 0;
    measured_wack_stalls = 0;
    if (!$value$plusargs("seed=%d", rng_state)) rng_state = 64'd1;
    rng_state = rng_state * 64'h9e3779b97f4a7c15 + 64'd12345;
    for (int slice = 0; slice < 4; slice++) begin
      gen_slot_pointer[slice] = 0;
      gen_conn_pointer[slice] = 0;
      conn_pool[slice].delete();
      bank_slots[slice].delete();
    end
    for (int key = 0; key < SLOTS; key++) begin
      pending_writes[key] = 0;
      pending_listed[key] = 0;
      gen_order_queue[key].delete();
      gen_busy[key] = 0;
      gen_packets[key] = 1;
      gen_conn[key] = '0;
      gen_msn[key] = '0;
      desc_cycle[key] = 0;
      window_index[key] = -1;
      entry_valid_cycle[key] = 0;
      entry_cycle[key] = 0;
      gen_freed[key] = 0;
    end
    for (int conn = 0; conn < CONNS; conn++) begin
      next_msn[conn] = '0;
      conn_reserved[conn] = 0;
    end
    for (int slot = 0; slot < 256; slot++) bank_slots[bank_of(8'(slot))].push_back(slot);
    for (int i = 0; i < 1024; i++) calendar[i].delete();
    ack_keys.delete();
    gen_active.delete();
    gen_recent_banks.delete();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    desc_valid = 1'b0;
    desc_data = '0;
    wack_valid = 1'b0;
    wack_data = '0;
    cqe_ready = 1'b0;
    ring_in = 8'h00;
  endfunction

  initial bench_init();

  // Forget all traffic, as the receive pipeline does when the core resets
  function automatic void flush_traffic();
    model.reset();
    desc_fifo.delete();
    wack_queue.delete();
    for (int i = 0; i < 1024; i++) calendar[i].delete();
    ack_keys.delete();
    gen_active.delete();
    scheduled_writes = 0;
    for (int key = 0; key < SLOTS; key++) begin
      pending_writes[key] = 0;
      pending_listed[key] = 0;
      gen_order_queue[key].delete();
      gen_busy[key] = 0;
    end
    for (int conn = 0; conn < CONNS; conn++) begin
      next_msn[conn] = {8'(rand32()), 8'h00};
    end
    entry_waiting = 0;
    cqe_hold = 0;
    stall_tolerance = 0;
  endfunction

  // Pick a slot for a new message of a slice, or -1
  function automatic int pick_slot(int slice);
    int slot;
    case (gen_slot_mode)
      0, 1: begin
        slot = gen_slot_pointer[slice] % 256;
        if (gen_busy[slice * 256 + slot]) return -1;
        return slot;
      end
      2: begin
        for (int attempt = 0; attempt < 8; attempt++) begin
          slot = int'(rand32() % 256);
          if (!gen_busy[slice * 256 + slot]) return slot;
        end
        return -1;
      end

      // The free slot of the pool that was freed last, with at most 8 of 16 consecutive messages on one bank
      4: begin
        int best;
        best = -1;
        for (int candidate = 0; candidate < gen_pool_slots; candidate++) begin
          int key;
          int same;
          key = slice * 256 + candidate;
          if (gen_busy[key]) continue;
          same = 0;
          foreach (gen_recent_banks[i]) same += int'(gen_recent_banks[i] == int'(bank_of(8'(candidate))));
          if (same >= 8) continue;
          if (best < 0 || gen_freed[key] > gen_freed[slice * 256 + best]) best = candidate;
        end
        return best;
      end
      default: begin
        slot = bank_slots[gen_bank][gen_slot_pointer[slice] % bank_slots[gen_bank].size()];
        if (gen_busy[slice * 256 + slot]) return -1;
        return slot;
      end
    endcase
  endfunction

  function automatic void advance_slot(int slice);
    case (gen_slot_mode)
      0: gen_slot_pointer[slice] = (gen_slot_pointer[slice] + 1) % 256;
      1: gen_slot_pointer[slice] = (gen_slot_pointer[slice] + gen_stride) % 256;
      3: gen_slot_pointer[slice] = (gen_slot_pointer[slice] + 1) % bank_slots[gen_bank].size();
      default: ;
    endcase
  endfunction

  // Open a message in the generator's tables
  function automatic int new_message(logic [9:0] conn, int slot, int packets, int order);
    int key;
    int indices[$];
    key = int'(conn[1:0]) * 256 + slot;
    gen_busy[key] = 1;
    gen_packets[key] = packets;
    gen_conn[key] = conn;
    gen_msn[key] = next_msn[conn];
    next_msn[conn] = next_msn[conn] + 16'd1;
    gen_order_queue[key].delete();
    for (int i = 0; i < packets; i++) indices.push_back(i);
    if (order == 1) indices.reverse();
    if (order == 2) indices.shuffle();
    foreach (indices[i]) gen_order_queue[key].push_back(indices[i]);
    return key;
  endfunction

  function automatic logic [127:0] packet_data(int key, int index);
    int packets;
    packets = gen_packets[key];
    return desc_pack(gen_conn[key], gen_msn[key], 8'(key % 256), 6'(index), 6'(packets - 1),
                     opcode_of(gen_conn[key], gen_msn[key]), length_of(gen_conn[key], gen_msn[key]),
                     immediate_of(gen_conn[key], gen_msn[key]));
  endfunction

  function automatic void queue_packet(int key, int index, bit want_ack);
    desc_entry_t item;
    item.data = packet_data(key, index);
    item.want_ack = want_ack;
    item.ack_now_count = 0;
    item.ack_now_status = 2'b00;
    desc_fifo.push_back(item);
  endfunction

  // Produce at most one descriptor of generated traffic
  function automatic void gen_step();
    int key;
    int pick;
    int index;
    if (gen_on && gen_active.size() < gen_active_max && gen_budget != 0) begin
      int slice;
      int slot;
      int conn;
      bit found;
      case (gen_slice_mode)
        0: begin
          slice = gen_next_slice;
          gen_next_slice = (gen_next_slice + 1) % 4;
        end
        1: slice = int'(rand32() % 4);
        default: slice = gen_slice;
      endcase
      slot = conn_pool[slice].size() > 0 ? pick_slot(slice) : -1;
      found = 0;
      if (slot >= 0) begin
        for (int attempt = 0; attempt < 4 && !found; attempt++) begin
          bit [7:0] ahead;
          if (gen_conn_mode == 1) begin
            conn = conn_pool[slice][gen_conn_pointer[slice] % conn_pool[slice].size()];
            gen_conn_pointer[slice] = (gen_conn_pointer[slice] + 1) % conn_pool[slice].size();
          end else begin
            conn = conn_pool[slice][rand32() % conn_pool[slice].size()];
          end
          ahead = next_msn[conn][7:0] - model.head[conn];
          if (ahead < 8'd56 && !conn_reserved[conn]) found = 1;
        end
      end
      if (found) begin
        int packets;
        int order;
        packets = rand_range(gen_packets_min, gen_packets_max);
        order = gen_order == 3 ? int'(rand32() % 3) : gen_order;
        advance_slot(slice);
        gen_recent_banks.push_back(int'(bank_of(8'(slot))));
        if (gen_recent_banks.size() > 15) void'(gen_recent_banks.pop_front());
        key = new_message(10'(conn), slot, packets, order);
        gen_active.push_back(key);
        if (gen_budget > 0) gen_budget--;
      end
    end
    if (gen_active.size() == 0) return;

    pick = gen_active_max == 1 ? 0 : int'(rand32() % gen_active.size());
    key = gen_active[pick];
    index = gen_order_queue[key].pop_front();
    queue_packet(key, index, 1);

    // Repeat a packet while its message is still partly received
    if (gen_order_queue[key].size() > 1 && chance(gen_repeat_pct)) begin
      desc_entry_t item;
      item.data = packet_data(key, index);
      item.want_ack = 0;
      item.ack_now_count = 0;
      item.ack_now_status = 2'b00;
      desc_fifo.push_back(item);
    end
    if (gen_order_queue[key].size() == 0) gen_active.delete(pick);
  endfunction

  // Turn matured writes into acknowledgments
  function automatic void ack_step();
    int slot_index;
    int builds;
    slot_index = int'(cycle % 1024);
    foreach (calendar[slot_index][i]) begin
      int key;
      key = calendar[slot_index][i];
      pending_writes[key]++;
      scheduled_writes--;
      if (!pending_listed[key]) begin
        pending_listed[key] = 1;
        ack_keys.push_back(key);
      end
    end
    calendar[slot_index].delete();

    builds = 0;
    while (ack_keys.size() > 0 && builds < 2 && wack_queue.size() < 8) begin
      int key;
      int count;
      logic [1:0] status;
      key = ack_keys.pop_front();
      count = pending_writes[key];
      if (count > 1 && chance(ack_split_pct)) count = rand_range(1, count);
      status = chance(ack_status_pct) ? 2'(rand_range(1, 3)) : 2'b00;
      wack_queue.push_back(wack_pack(gen_conn[key], gen_msn[key][5:0], 8'(key % 256), count, status));
      pending_writes[key] -= count;
      if (pending_writes[key] > 0) ack_keys.push_back(key);
      else pending_listed[key] = 0;
      builds++;
    end
  endfunction

  // Shuffle with the bench's own generator, so that +seed changes the order
  function automatic void shuffle_seeded(ref int order[$]);
    for (int i = order.size() - 1; i > 0; i--) begin
      int pick;
      int value;
      pick = int'(rand32() % (i + 1));
      value = order[i];
      order[i] = order[pick];
      order[pick] = value;
    end
  endfunction

  function automatic void schedule_write(int key);
    longint due;
    due = cycle + longint'(rand_range(ack_latency_min, ack_latency_max));

    // Shuffle the delays within blocks of writes, so that one write matures in every cycle at full rate
    if (ack_shuffle) begin
      int block;
      block = (ack_latency_max - ack_latency_min) / 2;
      if (cycle - ack_block_base > 4 * block) ack_block_position = 0;
      if (ack_block_position == 0) begin
        ack_block_order.delete();
        for (int i = 0; i < block; i++) ack_block_order.push_back(i);
        if (ack_shuffle_seeded) shuffle_seeded(ack_block_order);
        else ack_block_order.shuffle();
        ack_block_base = cycle;
      end
      due = ack_block_base + longint'((ack_latency_min + ack_latency_max) / 2 + ack_block_order[ack_block_position]);
      if (due <= cycle) due = cycle + 1;
      ack_block_position = (ack_block_position + 1) % block;
    end
    calendar[int'(due % 1024)].push_back(key);
    scheduled_writes++;
  endfunction

  function automatic bit traffic_idle();
    return desc_fifo.size() == 0 && wack_queue.size() == 0 && scheduled_writes == 0 && ack_keys.size() == 0 &&
           gen_active.size() == 0 && !desc_valid && !wack_valid;
  endfunction

  // Core clock process
  always @(posedge clk) begin
    bit release_now;
    cycle++;
    release_now = 0;

    // Sequence the core reset
    if (core_reset_request > 0 && !core_in_reset) begin
      rst_n <= #(drive_delay) 1'b0;
      core_in_reset = 1;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      core_fall_cycle = cycle + 1;
      core_flushed = 0;
    end else if (core_in_reset && cycle == core_fall_cycle + core_reset_left - 1) begin
      rst_n <= #(drive_delay) 1'b1;
      release_now = 1;
    end

    // Check the ports while the core is in reset and sweeping
    if (core_in_reset && cycle >= core_fall_cycle + 4) begin
      if (desc_ready) fail("desc_ready is 1 while the core is in reset");
      if (wack_ready) fail("wack_ready is 1 while the core is in reset");
      if (cqe_valid) fail("cqe_valid is 1 while the core is in reset");
    end
    if (!core_in_reset && core_resets_done > 0) begin
      if (cycle < core_rise_cycle + 128 && wack_ready) fail("wack_ready rose before the count RAM sweep could end");
      if (cycle < core_rise_cycle + 256 && desc_ready) fail("desc_ready rose before the connection state sweep could end");
      if (cycle < core_rise_cycle + 4 && cqe_valid) fail("cqe_valid is 1 right after reset");
      if (cycle >= core_rise_cycle && cycle <= core_rise_cycle + 5 && desc_valid && !desc_ready) stall_tolerance++;
    end

    if (started && !(core_in_reset && cycle >= core_fall_cycle + 4)) begin
      // Completion port
      if (cqe_hold && !core_in_reset) begin
        if (!cqe_valid) fail("cqe_valid fell before its transfer");
        else if (cqe_data !== cqe_hold_data) fail("cqe_data changed before its transfer");
      end
      if (cqe_valid && !entry_waiting) begin
        entry_waiting = 1;
        entry_first_valid = cycle;
      end
      if (cqe_valid && cqe_ready) begin
        int key;
        string text;
        key = int'(cqe_data[9:8]) * 256 + int'(cqe_data[7:0]);
        if (trace_on) $display("TRACE [%0d] entry slice %0d slot %0d conn %0d msn %0d status %0d", cycle, key / 256,
                               key % 256, cqe_data[17:8], cqe_data[47:32], cqe_data[19:18]);
        text = model.on_entry(cqe_data, cycle);
        if (text != "") fail(text);
        else begin
          entry_valid_cycle[key] = entry_first_valid;
          entry_cycle[key] = cycle;
          gen_freed[key] = cycle;
          if (window_index[key] >= 0) begin
            window_latency[window_index[key]] = cycle - desc_cycle[key];
            window_index[key] = -1;
          end
          gen_busy[key] = 0;
        end
        cqe_transfers++;
        entry_waiting = 0;
        last_progress_cycle = cycle;
      end
      cqe_hold = cqe_valid && !cqe_ready;
      cqe_hold_data = cqe_data;

      // Descriptor port
      if (desc_valid && desc_ready) begin
        desc_result_t result;
        int key;
        key = int'(desc_data[9:8]) * 256 + int'(desc_data[7:0]);
        result = model.on_desc(desc_data, cycle);
        if (trace_on) $display("TRACE [%0d] desc slice %0d slot %0d conn %0d msn %0d index %0d last %0d: %s", cycle,
                               key / 256, key % 256, desc_data[17:8], desc_data[47:32], desc_data[23:18],
                               desc_data[29:24], result.name());
        if (result == DESC_AMBIGUOUS || result == DESC_BAD) fail({"stimulus: ", model.last_error});
        if (result == DESC_OPENED) desc_cycle[key] = cycle;
        if (result == DESC_OPENED && window_open) begin
          window_index[key] = window_latency.size();
          window_latency.push_back(-1);
        end
        if (desc_offer.want_ack && (result == DESC_OPENED || result == DESC_ADDED)) schedule_write(key);
        if (desc_offer.ack_now_count > 0) begin
          wack_queue.push_front(wack_pack(desc_data[17:8], desc_data[37:32], desc_data[7:0],
                                          desc_offer.ack_now_count, desc_offer.ack_now_status));
        end
        desc_transfers++;
        last_progress_cycle = cycle;
      end
      if (desc_valid && !desc_ready && !core_in_reset && cycle >= core_rise_cycle + 3) model.desc_stall_cycles++;
      if (measure_stalls && desc_valid) begin
        measured_desc_offers++;
        if (!desc_ready) measured_desc_stalls++;
      end

      // Acknowledgment port
      if (wack_valid && wack_ready) begin
        if (trace_on) $display("TRACE [%0d] wack slot %0d conn %0d msn %0d count %0d status %0d", cycle, wack_data[7:0],
                               wack_data[17:8], wack_data[23:18], int'(wack_data[29:24]) + 1, wack_data[31:30]);
        if (!model.on_wack(wack_data, cycle)) fail({"stimulus: ", model.last_error});
        wack_transfers++;
        last_progress_cycle = cycle;
      end
      if (measure_stalls && wack_valid) begin
        measured_wack_offers++;
        if (!wack_ready) measured_wack_stalls++;
      end
    end

    // Forget the traffic once the reset has acted
    if (core_in_reset && !core_flushed && cycle >= core_fall_cycle + 3) begin
      flush_traffic();
      core_flushed = 1;
      started = 1;
    end
    if (release_now) begin
      core_in_reset = 0;
      core_rise_cycle = cycle + 1;
      core_resets_done++;
    end

    // Drive the descriptor port
    if (core_in_reset && !release_now) begin
      desc_valid <= #(drive_delay) 1'b0;
    end else if (desc_valid && !desc_ready) begin
      desc_valid <= #(drive_delay) 1'b1;
    end else if (desc_fifo.size() > 0 && !chance(desc_gap_pct)) begin
      desc_offer = desc_fifo.pop_front();
      desc_valid <= #(drive_delay) 1'b1;
      desc_data <= #(drive_delay) desc_offer.data;
    end else begin
      desc_valid <= #(drive_delay) 1'b0;
    end

    // Drive the acknowledgment port
    if (core_in_reset && !release_now) begin
      wack_valid <= #(drive_delay) 1'b0;
    end else if (wack_valid && !wack_ready) begin
      wack_valid <= #(drive_delay) 1'b1;
    end else if (wack_queue.size() > 0 && !chance(wack_gap_pct)) begin
      wack_valid <= #(drive_delay) 1'b1;
      wack_data <= #(drive_delay) wack_queue.pop_front();
    end else begin
      wack_valid <= #(drive_delay) 1'b0;
    end

    // Drive the completion ready
    if (cqe_ready_forced) begin
      cqe_ready <= #(drive_delay) cqe_ready_value;
    end else if (cqe_low_left > 0) begin
      cqe_low_left--;
      cqe_ready <= #(drive_delay) 1'b0;
    end else if (int'(rand32() % 1000) < cqe_low_pct) begin
      cqe_low_left = rand_range(cqe_low_min, cqe_low_max);
      cqe_ready <= #(drive_delay) 1'b0;
    end else begin
      cqe_ready <= #(drive_delay) chance(cqe_ready_pct);
    end

    // Make traffic for later cycles
    if (!core_in_reset) begin
      if ((gen_on || gen_active.size() > 0) && desc_fifo.size() < 2) gen_step();
      ack_step();
    end

    // Stop soon after the first failure, so that failing runs stay short
    if (errors > 0 && cycle > first_error_cycle + 2000) finish_run();

    // Catch a hung engine
    if (started && !core_in_reset && cycle - last_progress_cycle > 8000 && cycle % 1024 == 0) begin
      if (!traffic_idle() || model.open_messages() > 0) begin
        fail($sformatf("no transfer for %0d cycles with traffic pending", cycle - last_progress_cycle));
        finish_run();
      end
    end
  end
