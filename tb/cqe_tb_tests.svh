// Runs

  // Sustained single-packet workload and its throughput
  task automatic test_workload();
    longint window;
    longint warmup;
    longint desc_rate;
    longint cqe_rate;
    longint mean_latency;
    window = 3072;
    warmup = 512;
    void'($value$plusargs("window=%d", window));
    start_core();
    ports_plain();
    gen_plain();
    set_pools(256, 0);
    configure_conns(2);

    phase("workload: one single-packet descriptor a cycle, contiguous slots, every connection in turn");
    ack_shuffle = 1;
    gen_conn_mode = 1;
    gen_on = 1;
    ring_background_on = 1;
    fork
      raise_heads();
    join_none
    wait_cycles(int'(warmup));

    measure_rates(window, desc_rate, cqe_rate, mean_latency);
    $display("FIGURE desc_per_kcycle %0d", desc_rate);
    $display("FIGURE cqe_per_kcycle %0d", cqe_rate);
    $display("FIGURE workload_mean_latency_cycles %0d", mean_latency);
    ring_background_on = 0;
    wait (!raise_heads_busy);
    phase($sformatf("workload: %0d connections moved to a high start head", raised_conns.size()));
    foreach (raised_conns[i]) if (i < 2) check_window(raised_conns[i]);
    check_traffic_counters();
  endtask

  // Start heads in the upper half, written to connections of the walk while they are idle
  int raised_conns[$];
  bit raise_heads_busy;

  initial raise_heads_busy = 0;

  // No message of the connection in flight or queued
  function automatic bit conn_idle(int conn);
    if (model.in_flight[conn] != 0) return 0;
    if (desc_valid && int'(desc_data[17:8]) == conn) return 0;
    foreach (desc_fifo[i]) if (int'(desc_fifo[i].data[17:8]) == conn) return 0;
    foreach (gen_active[i]) if (int'(gen_conn[gen_active[i]]) == conn) return 0;
    return 1;
  endfunction

  task automatic raise_heads();
    int turn;
    raise_heads_busy = 1;
    turn = 0;
    raised_conns.delete();
    while (ring_background_on) begin
      int conn;
      /* verilator unroll_disable */
      conn = ((turn / 4) * 46 % 256) * 4 + turn % 4;
      conn_reserved[conn] = 1;
      while (ring_background_on && !conn_idle(conn)) @(posedge clk);
      if (ring_background_on) begin
        write_conn_state(conn, 12'(rand32()), 4'(rand32()), 8'h80 | 8'(rand32()));
        raised_conns.push_back(conn);
      end
      conn_reserved[conn] = 0;
      turn++;
    end
    raise_heads_busy = 0;
  endtask

  // Acknowledgment to entry latency of head messages without contention
  task automatic test_latency();
    longint worst;
    longint best;
    int     sizes[4];
    sizes = '{1, 2, 7, 64};
    worst = 0;
    best = 1000000;
    start_core();
    ports_plain();
    gen_plain();
    set_pools(4, 9);
    configure_conns(2);
    phase("latency: head messages completed by their last acknowledgment");
    for (int i = 0; i < 24; i++) begin
      int slice;
      int conn;
      int key;
      int packets;
      int acks;
      int remaining;
      longint latency;
      /* verilator unroll_disable */
      slice = i % 4;
      conn = conn_pool[slice][(i / 4) % conn_pool[slice].size()];
      packets = sizes[(i / 4) % 4];
      key = new_message(10'(conn), free_slot(slice), packets, i % 3);
      push_packets(key, 0);
      wait_queues_empty();
      wait_cycles(20);

      // Split the acknowledgments and send the last one alone
      acks = 1 + (i % 3);
      if (acks > packets) acks = packets;
      remaining = packets;
      for (int a = 0; a < acks - 1; a++) begin
        int count;
        /* verilator unroll_disable */
        count = rand_range(1, remaining - (acks - 1 - a));
        push_ack(key, count, 2'b00);
        remaining -= count;
      end
      wait_queues_empty();
      wait_cycles(10);
      push_ack(key, remaining, 2'(i % 4 == 3 ? 1 : 0));
      wait_posted(key, 2000);
      latency = entry_valid_cycle[key] - model.slot_last_ack_cycle[key];
      if (latency > worst) worst = latency;
      if (latency < best) best = latency;
      wait_cycles(5);
    end
    phase($sformatf("head latency %0d to %0d cycles", best, worst));
    if (worst > 14) fail($sformatf("head latency of %0d cycles, above the 14 allowed", worst));
    $display("FIGURE head_latency_max_cycles %0d", worst);
    $display("FIGURE head_latency_min_cycles %0d", best);
    drain(1, 5000);
    check_traffic_counters();
  endtask

  // Multi-packet messages in every packet order, split acknowledgments
  task automatic test_multipacket();
    string names[4];
    names = '{"forward", "reverse", "random", "mixed"};
    start_core();
    ports_plain();
    gen_plain();
    reserve_idle_conns(1);
    set_pools(8, 3);
    configure_conns(2);
    ring_background_writes = 1;
    ring_background_on = 1;
    fork
      ring_background();
    join_none
    ack_latency_min = 1;
    ack_latency_max = 150;
    ack_split_pct = 60;
    ack_status_pct = 3;
    gen_packets_min = 1;
    gen_packets_max = 64;
    gen_active_max = 6;
    gen_slot_mode = 2;
    gen_slice_mode = 1;
    for (int order = 0; order < 4; order++) begin
      /* verilator unroll_disable */
      phase($sformatf("multi-packet messages, %s packet order", names[order]));
      gen_order = order;
      gen_budget = 16;
      gen_on = 1;
      while (gen_budget != 0 || gen_active.size() != 0) wait_cycles(64);
      if (order == 1) begin
        drain(1, 20000);
        check_ack_rows(rand_range(0, 126), 2);
      end
    end
    drain(1, 20000);
    stop_ring_background();
    check_traffic_counters();
  endtask

  // Gaps on both inputs and backpressure on the completion port
  task automatic test_backpressure();
    start_core();
    ports_plain();
    gen_plain();
    reserve_idle_conns(1);

    // Queue the connections of the prompt phase for high start heads, written while the first phase runs
    for (int slice = 0; slice < 4; slice++) begin
      for (int i = 0; i < 3; i++) begin
        int conn;
        conn = ((i * 37 + 92) % 256) * 4 + slice;
        conn_reserved[conn] = 1;
        raise_queue.push_back(conn);
      end
    end

    // Queue local connection 249 of every slice for a start head in the top quarter, above the prompt
    // phase's heads, so that a candidate that also reads its upper head bits gets a wrong MSN
    for (int slice = 0; slice < 4; slice++) begin
      conn_reserved[249 * 4 + slice] = 1;
      top_queue.push_back(249 * 4 + slice);
    end
    set_pools(16, 7);
    configure_conns(4);
    ring_background_writes = 1;
    ring_background_on = 1;
    fork
      ring_background();
    join_none
    phase("backpressure: random input gaps, random and long cqe_ready low");
    desc_gap_pct = 30;
    wack_gap_pct = 30;
    cqe_ready_pct = 50;
    cqe_low_pct = 2;
    cqe_low_min = 200;
    cqe_low_max = 2500;
    ack_latency_min = 1;
    ack_latency_max = 100;
    ack_split_pct = 50;
    ack_status_pct = 2;
    gen_packets_min = 1;
    gen_packets_max = 8;
    gen_active_max = 4;
    gen_order = 3;
    gen_slot_mode = 2;
    gen_slice_mode = 1;
    gen_on = 1;
    wait_cycles(1000);
    drain(1, 30000);

    // Completions at the head meet posts of waiting chains while cqe_ready stalls the posts
    phase("backpressure: prompt acknowledgments on few connections, contiguous slots, short cqe_ready lows");
    ports_plain();
    gen_plain();
    while (raise_queue.size() > 0 || top_queue.size() > 0 || conn_reserved[((2 * 37 + 92) % 256) * 4 + 3])
      wait_cycles(16);
    set_pools(3, 92);
    for (int slice = 0; slice < 4; slice++) gen_slot_pointer[slice] = 128;
    cqe_ready_pct = 60;
    cqe_low_pct = 30;
    cqe_low_min = 4;
    cqe_low_max = 40;
    ack_latency_min = 1;
    ack_latency_max = 8;
    ack_split_pct = 30;
    ack_status_pct = 2;
    gen_packets_max = 3;
    gen_active_max = 8;
    gen_order = 3;
    gen_on = 1;
    wait_cycles(1400);
    drain(1, 30000);

    phase("cqe_ready held low for 1200 cycles under full-rate input");
    ports_plain();
    cqe_ready_forced = 1;
    cqe_ready_value = 0;
    gen_packets_max = 1;
    gen_active_max = 1;
    gen_slice_mode = 0;
    gen_slot_mode = 0;
    measured_desc_offers = 0;
    measured_desc_stalls = 0;
    measured_wack_offers = 0;
    measured_wack_stalls = 0;
    measure_stalls = 1;
    gen_on = 1;
    wait_cycles(1200);
    measure_stalls = 0;
    gen_on = 0;
    $display("FIGURE cqe_low_desc_stall_pct %0d",
             measured_desc_offers > 0 ? measured_desc_stalls * 100 / measured_desc_offers : 0);
    $display("FIGURE cqe_low_wack_stall_pct %0d",
             measured_wack_offers > 0 ? measured_wack_stalls * 100 / measured_wack_offers : 0);
    if (measured_desc_stalls * 100 > measured_desc_offers)
      fail($sformatf("descriptor port stalled %0d of %0d cycles while cqe_ready was low", measured_desc_stalls,
                     measured_desc_offers));
    if (measured_wack_stalls * 20 > measured_wack_offers)
      fail($sformatf("acknowledgment port stalled %0d of %0d cycles while cqe_ready was low", measured_wack_stalls,
                     measured_wack_offers));
    cqe_ready_forced = 0;
    drain(1, 30000);
    stop_ring_background();
    for (int slice = 0; slice < 4; slice++) check_window_word(idle_conns[slice][0]);
    check_window_errors();
    check_traffic_counters();
  endtask

  // More partly received messages on a slice than its lookup has entries
  task automatic test_lookup();
    int keys[$];
    start_core();
    ports_plain();
    gen_plain();
    read_lookup_entries();
    set_pools(16, 1);
    phase($sformatf("lookup: %0d entries; %0d messages of 32 packets in turn on slice 0", lookup_entries,
                    lookup_entries + 1));
    ack_split_pct = 50;
    for (int m = 0; m <= lookup_entries; m++) begin
      int conn;
      /* verilator unroll_disable */
      conn = conn_pool[0][m % conn_pool[0].size()];
      keys.push_back(new_message(10'(conn), (m * 41 + 3) % 256, 32, 0));
    end

    // Each packet misses the lookup, so every eviction is followed by the refill of that slot
    for (int p = 0; p < 32; p++) begin
      /* verilator unroll_disable */
      foreach (keys[m]) queue_packet(keys[m], p, 1);
      while (desc_fifo.size() > 64) @(posedge clk);
    end
    for (int m = 0; m <= lookup_entries; m++) gen_order_queue[keys[m]].delete();
    drain(1, 40000);
    check_evictions();

    phase("lookup: twice as many partly received messages as entries on every slice, random slots and packet order");
    ack_latency_min = 5;
    ack_latency_max = 200;
    keys.delete();
    for (int m = 0; m < 2 * lookup_entries; m++) begin
      /* verilator unroll_disable */
      for (int slice = 0; slice < 4; slice++) begin
        int conn;
        /* verilator unroll_disable */
        conn = conn_pool[slice][m % conn_pool[slice].size()];
        keys.push_back(new_message(10'(conn), free_slot(slice), rand_range(2, 6), 2));
      end
    end

    // Send one packet of every message in each round
    for (int round = 0; round < 6; round++) begin
      /* verilator unroll_disable */
      foreach (keys[i]) begin
        /* verilator unroll_disable */
        if (gen_order_queue[keys[i]].size() > 0) queue_packet(keys[i], gen_order_queue[keys[i]].pop_front(), 1);
        while (desc_fifo.size() > 64) @(posedge clk);
      end
    end
    drain(1, 40000);
    check_evictions();
    check_traffic_counters();
  endtask

  // Delayed heads with complete successors, early acknowledgments, slot patterns
  task automatic test_design_review();
    int chain_conns[$];
    start_core();
    ports_plain();
    gen_plain();
    reserve_idle_conns(1);
    set_pools(16, 13);
    configure_conns(4);
    chain_conns = {conn_pool[0][0], conn_pool[1][0], conn_pool[2][0]};
    dr1_chains(chain_conns);
    chain_conns = {conn_pool[3][0], conn_pool[3][1]};
    dr1_chains(chain_conns);
    for (int slice = 0; slice < 4; slice++) dr1_gap(conn_pool[slice][12]);
    for (int slice = 0; slice < 4; slice++) dr1_reuse(conn_pool[slice][13], conn_pool[slice][14]);
    dr1_mark_race('{conn_pool[0][6], conn_pool[1][6], conn_pool[2][6], conn_pool[3][6]});
    dr3_early();
    dr3_reread_burst();
    dr3_every_slot();
    dr1_window_reads();
    dr4_patterns();
    dr4_banks();
    dr4_queue_reuse();
    dr4_prompt_reuse();
    drain(1, 20000);
    check_window_errors();
    check_traffic_counters();
  endtask

  // Slots of one context bank at a time with prompt acknowledgments, so that posts find their context queued
  task automatic dr4_banks();
    for (int bank = 0; bank < 4; bank++) begin
      /* verilator unroll_disable */
      gen_plain();
      phase($sformatf("DR4: slots of bank %0d only, acknowledgments 1 to 4 cycles after their descriptors", bank));
      ack_latency_min = 1;
      ack_latency_max = 4;
      gen_slot_mode = 3;
      gen_bank = bank;
      gen_budget = 96;
      gen_on = 1;
      while (gen_budget != 0 || gen_active.size() != 0) wait_cycles(16);
      drain(1, 20000);
    end
    ports_plain();
  endtask

  // A slot of bank 0 opened again while its old context is still queued, because a chain reads the bank
  // in every cycle. The core reset puts every write pointer of the bank queues at 0, and 62 contexts
  // then place the old context in entry 6, so that eight runs of this step would cover every entry.
  task automatic dr4_queue_reuse();
    int keys[$];
    int first;
    int second;
    int chain_conn;
    int reuse_conn;
    int slot;
    phase("DR4: a bank 0 slot opened again while a chain keeps its old context queued");
    core_reset(32);
    chain_conn = conn_pool[0][15];
    reuse_conn = conn_pool[1][15];

    // Queue one context and a chain of 61, all in bank 0, and let the queue drain
    begin
      int key;
      key = new_message(10'(conn_pool[2][15]), bank_slots[0][1], 1, 0);
      push_packets(key, 1);
      wait_posted(key, 2000);
    end
    for (int m = 0; m < 61; m++) begin
      int key;
      /* verilator unroll_disable */
      key = new_message(10'(chain_conn), bank_slots[0][m], 1, 0);
      keys.push_back(key);
      push_packets(key, m != 0);
    end
    wait_queues_empty();
    wait_complete(keys[60], 2000);
    wait_cycles(20);

    // Release the chain, then complete and reopen one slot of slice 1 while it posts
    push_ack(keys[0], 1, 2'b00);
    wait_cycles(8);
    slot = bank_slots[0][2];
    first = new_message(10'(reuse_conn), slot, 1, 0);
    push_packets(first, 0);
    wait_queues_empty();
    push_ack(first, 1, 2'b00);
    while (gen_busy[first]) @(posedge clk);
    second = new_message(10'(reuse_conn), slot, 1, 0);
    push_packets(second, 0);
    wait_posted(keys[60], 2000);
    wait_cycles(100);
    push_ack(second, 1, 2'b00);
    wait_posted(second, 2000);
  endtask

  // Descriptor port over a window of an exact number of cycles
  int desc_watch_left;
  int desc_watch_transfers;
  int desc_watch_idle;
  int desc_watch_stalls;
  int desc_stall_runs;
  int desc_stall_length;
  int desc_stall_longest;

  initial begin
    desc_watch_left = 0;
    desc_watch_transfers = 0;
    desc_watch_idle = 0;
    desc_watch_stalls = 0;
    desc_stall_runs = 0;
    desc_stall_length = 0;
    desc_stall_longest = 0;
  end

  always @(posedge clk) begin
    if (desc_watch_left > 0) begin
      desc_watch_left--;
      if (!desc_valid) desc_watch_idle++;
      if (desc_valid && desc_ready) desc_watch_transfers++;
      if (desc_valid && !desc_ready) begin
        desc_watch_stalls++;
        if (desc_stall_length == 0) desc_stall_runs++;
        desc_stall_length++;
        if (desc_stall_length > desc_stall_longest) desc_stall_longest = desc_stall_length;
      end else begin
        desc_stall_length = 0;
      end
    end
  end

  // Start on a falling edge, so that the count covers exactly the next rising edges
  task automatic watch_descriptors(input int cycles);
    @(negedge clk);
    desc_watch_transfers = 0;
    desc_watch_idle = 0;
    desc_watch_stalls = 0;
    desc_stall_runs = 0;
    desc_stall_length = 0;
    desc_stall_longest = 0;
    desc_watch_left = cycles;
    while (desc_watch_left > 0) @(negedge clk);
  endtask

  // Slot reuse and context banks of the transferred descriptors
  bit     reuse_watch;
  longint reuse_cycle;
  longint reuse_open[SLOTS];
  longint reuse_left[SLOTS];
  int     reuse_prompt;
  int     reuse_count;
  longint reuse_gap_max;
  longint reuse_distance_min;
  longint reuse_distance_max;
  int     reuse_banks[$];
  int     reuse_bank_peak;
  int     reuse_entries;
  int     reuse_waited;
  longint reuse_wait_max;

  initial begin
    reuse_watch = 0;
    reuse_cycle = 0;
    reuse_bank_peak = 0;
  end

  always @(posedge clk) begin
    if (reuse_watch) begin
      reuse_cycle++;
      if (cqe_valid && cqe_ready) begin
        int key;
        longint waited;
        key = int'(cqe_data[9:8]) * 256 + int'(cqe_data[7:0]);
        reuse_left[key] = reuse_cycle;

        // Time the entry from the acknowledgment or descriptor that completed its message
        waited = cycle - model.slot_complete_cycle[key];
        reuse_entries++;
        if (waited > 14) reuse_waited++;
        if (waited > reuse_wait_max) reuse_wait_max = waited;
      end
      if (desc_valid && desc_ready) begin
        int key;
        int counts[4];
        key = int'(desc_data[9:8]) * 256 + int'(desc_data[7:0]);
        if (reuse_open[key] > 0 && reuse_left[key] > reuse_open[key]) begin
          longint gap;
          longint distance;
          gap = reuse_cycle - reuse_left[key];
          distance = reuse_cycle - reuse_open[key];
          reuse_count++;
          if (gap <= 3) reuse_prompt++;
          if (gap > reuse_gap_max) reuse_gap_max = gap;
          if (distance < reuse_distance_min) reuse_distance_min = distance;
          if (distance > reuse_distance_max) reuse_distance_max = distance;
        end
        reuse_open[key] = reuse_cycle;

        // Count the banks of the last 16 descriptors
        reuse_banks.push_back(int'(bank_of(desc_data[7:0])));
        if (reuse_banks.size() > 16) void'(reuse_banks.pop_front());
        counts = '{0, 0, 0, 0};
        foreach (reuse_banks[i]) counts[reuse_banks[i]]++;
        foreach (counts[bank]) if (counts[bank] > reuse_bank_peak) reuse_bank_peak = counts[bank];
      end
    end
  end

  function automatic void reuse_watch_start();
    for (int key = 0; key < SLOTS; key++) begin
      reuse_open[key] = 0;
      reuse_left[key] = 0;
    end
    reuse_cycle = 0;
    reuse_prompt = 0;
    reuse_count = 0;
    reuse_gap_max = 0;
    reuse_distance_min = 64'h7fff_ffff;
    reuse_distance_max = 0;
    reuse_banks.delete();
    reuse_bank_peak = 0;
    reuse_entries = 0;
    reuse_waited = 0;
    reuse_wait_max = 0;
    reuse_watch = 1;
  endfunction

  // Single-packet messages in every cycle on four connections of slice 1, on slots 0 to 63. Each new message
  // takes the slot whose entry left last, so a slot opens again 2 or 3 cycles after its entry, while the window
  // may still have to clear the done bit of its last message. Acknowledgments come one a cycle, 2 to 28
  // cycles after their descriptors in an order shuffled by +seed, and leave most messages waiting behind
  // their head.
  task automatic dr4_prompt_reuse();
    int window;
    int slice;
    window = 1000;
    slice = 1;
    gen_plain();
    ports_plain();
    conn_pool[slice] = conn_pool[slice][0:3];
    phase($sformatf("DR4: slots 0 to 63 of slice %0d opened again as their entries leave, connections %0d %0d %0d %0d",
                    slice, conn_pool[slice][0], conn_pool[slice][1], conn_pool[slice][2], conn_pool[slice][3]));

    // Start from slot 0 upwards
    for (int slot = 0; slot < gen_pool_slots; slot++) gen_freed[slice * 256 + slot] = -longint'(slot);
    gen_slice_mode = 2;
    gen_slice = slice;
    gen_conn_mode = 1;
    gen_slot_mode = 4;
    ack_latency_min = 1;
    ack_latency_max = 30;
    ack_shuffle = 1;
    ack_shuffle_seeded = 1;
    cqe_ready_forced = 1;
    cqe_ready_value = 1;
    reuse_watch_start();
    gen_on = 1;
    wait_cycles(400);

    phase($sformatf("DR4: warm-up done, %0d entries; counting descriptors over %0d cycles", cqe_transfers, window));
    watch_descriptors(window);
    reuse_watch = 0;
    gen_on = 0;
    ack_shuffle = 0;
    ack_shuffle_seeded = 0;
    phase($sformatf("DR4: %0d of %0d slots opened again within 3 cycles of their entries (the rest up to %0d)",
                    reuse_prompt, reuse_count, reuse_gap_max));
    phase($sformatf("DR4: slots opened again %0d to %0d cycles after their last opening", reuse_distance_min,
                    reuse_distance_max));
    phase($sformatf("DR4: %0d of %0d entries left more than 14 cycles after their message completed, up to %0d",
                    reuse_waited, reuse_entries, reuse_wait_max));
    phase($sformatf("DR4: at most %0d of 16 consecutive descriptors on one context bank", reuse_bank_peak));
    phase($sformatf("DR4: desc_ready low with a descriptor waiting in %0d cycles, %0d times, for up to %0d cycles",
                    desc_watch_stalls, desc_stall_runs, desc_stall_longest));
    $display("FIGURE prompt_reuse_desc_per_kcycle %0d", per_kcycle(desc_watch_transfers, window));

    // Blame the stimulus, not the design, when the source ran dry or broke the bank rule
    if (desc_watch_idle > 0)
      fail($sformatf("stimulus: no descriptor waiting in %0d cycles of the window", desc_watch_idle));
    if (reuse_bank_peak > 8)
      fail($sformatf("stimulus: %0d of 16 consecutive descriptors on one bank", reuse_bank_peak));
    if (desc_watch_transfers == window) begin
      $display("CHECK prompt_reuse PASS: %0d descriptors in %0d cycles", desc_watch_transfers, window);
    end else begin
      $display("CHECK prompt_reuse FAIL: %0d descriptors in %0d cycles, expected %0d", desc_watch_transfers, window,
               window);
      fail($sformatf("slots opened as their entries left took %0d descriptors in %0d cycles", desc_watch_transfers,
                     window));
    end
    drain(1, 20000);
    ports_plain();
    gen_plain();
  endtask

  // Delayed head message with 63 complete successors on each of some connections
  task automatic dr1_chains(input int conns[$]);
    int heads[$];
    int lasts[$];
    longint first_entry;
    longint last_entry;
    longint rate;
    longint settle_end;
    int     sides[$];
    string  names;
    names = "";
    foreach (conns[c]) names = {names, $sformatf(" %0d (slice %0d)", conns[c], conns[c] % 4)};
    phase($sformatf("DR1: a delayed head and 63 successors on connection%s", names));

    // Spread each chain over every group of slots with a stride of 4, and acknowledge a two-packet
    // message of another connection of each slice ahead of its packets
    foreach (conns[c]) begin
      /* verilator unroll_disable */
      sides.push_back(new_message(10'(conn_pool[conns[c] % 4][2]), 4 * (50 + c) + 3, 2, 0));
      push_ack(sides[c], 2, 2'(c));
    end
    wait_queues_empty();
    wait_cycles(20);
    foreach (sides[c]) queue_packet(sides[c], 0, 0);
    for (int m = 0; m < 64; m++) begin
      /* verilator unroll_disable */
      foreach (conns[c]) begin
        int key;
        /* verilator unroll_disable */
        key = new_message(10'(conns[c]), 4 * m + c, 1, 0);
        push_packets(key, m != 0);
        if (m == 0) heads.push_back(key);
        if (m == 63) lasts.push_back(key);
      end
    end
    // Read the window of an idle connection of each slice while done bits are being set, and once more after
    settle_end = cycle + 250;
    wait_queues_empty();
    while (cycle < settle_end) begin
      /* verilator unroll_disable */
      foreach (conns[c]) check_window_word(idle_conns[conns[c] % 4][0]);
    end
    foreach (lasts[c]) wait_complete(lasts[c], 2000);
    wait_cycles(200);
    foreach (conns[c]) check_window_word(conns[c]);
    foreach (conns[c]) if (c == 0 || conns[c] % 4 != conns[0] % 4) check_window_word(idle_conns[conns[c] % 4][0]);

    // Release every head in consecutive cycles, and complete the other messages by their last packet while the chains post
    foreach (heads[c]) push_ack(heads[c], 1, 2'b00);
    wait_cycles(24);
    foreach (sides[c]) begin
      /* verilator unroll_disable */
      queue_packet(sides[c], 1, 0);
      gen_order_queue[sides[c]].delete();
    end
    foreach (lasts[c]) wait_posted(lasts[c], 5000);
    foreach (sides[c]) wait_posted(sides[c], 2000);
    first_entry = entry_cycle[heads[0]];
    last_entry = 0;
    foreach (heads[c]) if (entry_cycle[heads[c]] < first_entry) first_entry = entry_cycle[heads[c]];
    foreach (lasts[c]) if (entry_cycle[lasts[c]] > last_entry) last_entry = entry_cycle[lasts[c]];
    rate = per_kcycle(64 * conns.size(), last_entry - first_entry + 1);
    phase($sformatf("DR1: %0d entries in %0d cycles", 64 * conns.size(), last_entry - first_entry + 1));
    $display("FIGURE dr1_chain%0d_cqe_per_kcycle %0d", conns.size(), rate);
    if (rate < 900) fail($sformatf("waiting chain posted at %0d entries per 1000 cycles", rate));
    wait_cycles(250);
    check_window(conns[conns.size() - 1]);
  endtask

  // Messages beyond a gap complete by their last descriptor while the chain ahead of the gap posts.
  // They must wait in the window until the gap closes.
  task automatic dr1_gap(input int conn);
    int keys[$];
    int slice;
    slice = conn % 4;
    phase($sformatf("DR1: completions beyond a gap while connection %0d (slice %0d) posts its chain", conn, slice));

    // Hold the head and message 25, complete 1 to 24, and acknowledge both writes of 26 to 33 after their
    // first packet, as when the last packet is held up in the distributor
    for (int m = 0; m < 34; m++) begin
      int          key;
      desc_entry_t item;
      /* verilator unroll_disable */
      key = new_message(10'(conn), free_slot(slice), m >= 26 ? 2 : 1, 0);
      keys.push_back(key);
      if (m == 0 || m == 25) begin
        push_packets(key, 0);
      end else if (m < 26) begin
        push_packets(key, 1);
      end else begin
        item.data = packet_data(key, 0);
        item.want_ack = 0;
        item.ack_now_count = 2;
        item.ack_now_status = 2'b00;
        desc_fifo.push_back(item);
      end
    end
    wait_queues_empty();
    wait_cycles(100);

    // Release the head, then send the last packets of 26 to 33 as the chain posts
    push_ack(keys[0], 1, 2'b00);
    wait_cycles(4);
    for (int m = 26; m < 34; m++) begin
      /* verilator unroll_disable */
      queue_packet(keys[m], 1, 0);
      gen_order_queue[keys[m]].delete();
    end
    wait_queues_empty();
    wait_posted(keys[24], 2000);
    wait_cycles(40);
    foreach (keys[m]) if (m > 25 && !gen_busy[keys[m]]) fail("a message beyond the gap posted before it");
    push_ack(keys[25], 1, 2'b00);
    wait_posted(keys[33], 2000);
  endtask

  // A chain of messages that completed ahead of their head posts, and each slot is opened again by
  // another connection as soon as its entry has left, while the window still clears the done bits
  task automatic dr1_reuse(input int conn, input int other_conn);
    int keys[$];
    int slots[$];
    int reopened[$];
    int slice;
    slice = conn % 4;
    phase($sformatf("DR1: slots of a posting chain on connection %0d (slice %0d) opened again at once", conn, slice));
    for (int m = 0; m < 41; m++) begin
      int key;
      /* verilator unroll_disable */
      key = new_message(10'(conn), free_slot(slice), 1, 0);
      keys.push_back(key);
      slots.push_back(key % 256);
      push_packets(key, m != 0);
    end
    wait_queues_empty();
    wait_complete(keys[40], 2000);
    push_ack(keys[0], 1, 2'b00);

    // Reopen each slot with a message of the other connection in the cycle after its entry leaves
    for (int m = 1; m < 41; m++) begin
      int key;
      /* verilator unroll_disable */
      while (gen_busy[keys[m]]) @(posedge clk);
      key = new_message(10'(other_conn), slots[m], 1, 0);
      reopened.push_back(key);
      push_packets(key, 1);
    end
    foreach (reopened[i]) wait_posted(reopened[i], 3000);
  endtask

  // A waiting message that its head's post makes the chain's next record in the cycle in which the window
  // engine picks it for its done bit. The engine must drop the set, so the window of the connection reads 0
  // once both have posted. The next message completes one cycle before its head, first by their last
  // descriptors and then by their last acknowledgments, on one connection of every slice at once.
  task automatic dr1_mark_race(input int conns[4]);
    phase($sformatf("DR1: window marks of messages that post in the cycle of their pick, connections %0d %0d %0d %0d",
                    conns[0], conns[1], conns[2], conns[3]));
    for (int way = 0; way < 2; way++) begin
      int head_keys[4];
      int next_keys[4];
      /* verilator unroll_disable */
      for (int slice = 0; slice < 4; slice++) begin
        /* verilator unroll_disable */
        head_keys[slice] = new_message(10'(conns[slice]), free_slot(slice), 2, 0);
        next_keys[slice] = new_message(10'(conns[slice]), free_slot(slice), 2, 0);
        gen_order_queue[head_keys[slice]].delete();
        gen_order_queue[next_keys[slice]].delete();
      end

      // Hold back the last packets of both messages
      if (way == 0) begin
        for (int slice = 0; slice < 4; slice++) begin
          /* verilator unroll_disable */
          queue_packet(head_keys[slice], 0, 0);
          queue_packet(next_keys[slice], 0, 0);
          push_ack(head_keys[slice], 2, 2'b00);
          push_ack(next_keys[slice], 2, 2'b00);
        end
        wait_queues_empty();
        wait_cycles(30);
        for (int slice = 0; slice < 4; slice++) begin
          /* verilator unroll_disable */
          queue_packet(next_keys[slice], 1, 0);
          queue_packet(head_keys[slice], 1, 0);
        end

      // Hold back the acknowledgments of both messages
      end else begin
        for (int slice = 0; slice < 4; slice++) begin
          /* verilator unroll_disable */
          queue_packet(head_keys[slice], 0, 0);
          queue_packet(head_keys[slice], 1, 0);
          queue_packet(next_keys[slice], 0, 0);
          queue_packet(next_keys[slice], 1, 0);
        end
        wait_queues_empty();
        wait_cycles(30);
        for (int slice = 0; slice < 4; slice++) begin
          /* verilator unroll_disable */
          push_ack(next_keys[slice], 2, 2'b00);
          push_ack(head_keys[slice], 2, 2'b00);
        end
      end
      for (int slice = 0; slice < 4; slice++) wait_posted(next_keys[slice], 2000);
    end
    wait_cycles(20);
    for (int slice = 0; slice < 4; slice++) check_window_word(conns[slice]);
  endtask

  // Window reads of an idle connection while the engine sets a done bit in every third cycle, one slice at a
  // time. A read takes the window port in its own cycle, and an engine write that meets it must wait and be
  // repeated. Reads follow each other about 136 cycles apart, which moves their phase against the engine by
  // a cycle from one read to the next, so that some of them meet a write.
  task automatic dr1_window_reads();
    int heads[4][$];
    int nexts[4][$];
    for (int slice = 0; slice < 4; slice++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 3; c++) begin
        /* verilator unroll_disable */
        for (int m = 0; m < 63; m++) begin
          int key;
          /* verilator unroll_disable */
          key = new_message(10'(conn_pool[slice][7 + c]), free_slot(slice), 1, 0);
          if (m == 0) heads[slice].push_back(key);
          else nexts[slice].push_back(key);
        end
      end
    end

    // Send the descriptors of slice 0
    foreach (heads[0][i]) push_packets(heads[0][i], 0);
    foreach (nexts[0][i]) push_packets(nexts[0][i], 0);
    wait_queues_empty();
    for (int slice = 0; slice < 4; slice++) begin
      longint reads_end;
      /* verilator unroll_disable */
      phase($sformatf("DR1: window reads of connection %0d while slice %0d sets 186 done bits", idle_conns[slice][0],
                      slice));
      foreach (nexts[slice][i]) push_ack(nexts[slice][i], 1, 2'b00);

      // Send the next slice's descriptors while this slice's reads run
      if (slice < 3) begin
        foreach (heads[slice + 1][i]) push_packets(heads[slice + 1][i], 0);
        foreach (nexts[slice + 1][i]) push_packets(nexts[slice + 1][i], 0);
      end
      reads_end = cycle + 3 * nexts[slice].size() + 40;
      while (cycle < reads_end) check_window_word(idle_conns[slice][0]);
      foreach (heads[slice][i]) push_ack(heads[slice][i], 1, 2'b00);
    end
    for (int slice = 0; slice < 4; slice++) foreach (nexts[slice][i]) wait_posted(nexts[slice][i], 3000);

    // Read each slice's last chain connection, which also waits until its done bits are cleared. Slots
    // that still wait for their clear would hold up the full-rate patterns that follow.
    for (int slice = 0; slice < 4; slice++) check_window_word(conn_pool[slice][9]);
  endtask

  // Acknowledgments ahead of, with and right after their descriptors
  task automatic dr3_early();
    int ahead_cycles[6];
    ahead_cycles = '{40, 8, 2, 1, 0, -1};
    phase("DR3: early acknowledgments");
    for (int v = 0; v < 6; v++) begin
      /* verilator unroll_disable */
      for (int packets = 1; packets <= 3; packets += 2) begin
        int slice;
        int conn;
        int key;
        logic [1:0] status;
        /* verilator unroll_disable */
        slice = (v + packets) % 4;
        conn = conn_pool[slice][v % 4];
        key = new_message(10'(conn), free_slot(slice), packets, 0);
        status = 2'(v % 3);
        wait_queues_empty();
        wait_cycles(4);
        if (ahead_cycles[v] > 0) begin
          push_ack(key, packets, status);
          wait_queues_empty();
          wait_cycles(ahead_cycles[v] - 1);
          push_packets(key, 0);
        end else if (ahead_cycles[v] == 0) begin
          push_ack(key, packets, status);
          push_packets(key, 0);
        end else begin
          desc_entry_t item;
          for (int p = 0; p < packets; p++) begin
            /* verilator unroll_disable */
            item.data = packet_data(key, p);
            item.want_ack = 0;
            item.ack_now_count = 1;
            item.ack_now_status = p == 0 ? status : 2'b00;
            desc_fifo.push_back(item);
          end
          gen_order_queue[key].delete();
        end
        wait_posted(key, 3000);
      end
    end

    // Partial acknowledgment before the first descriptor, the rest after the last
    begin
      int key;
      key = new_message(10'(conn_pool[3][0]), free_slot(3), 3, 1);
      push_ack(key, 1, 2'b10);
      wait_queues_empty();
      wait_cycles(20);
      push_packets(key, 0);
      wait_queues_empty();
      push_ack(key, 2, 2'b00);
      wait_posted(key, 3000);
    end
  endtask

  // Longest run of cycles with an acknowledgment offered and refused
  bit     wack_stall_watch;
  int     wack_stall_run;
  int     wack_stall_longest;

  initial begin
    wack_stall_watch = 0;
    wack_stall_run = 0;
    wack_stall_longest = 0;
  end

  always @(posedge clk) begin
    if (wack_stall_watch && wack_valid && !wack_ready) begin
      wack_stall_run++;
      if (wack_stall_run > wack_stall_longest) wack_stall_longest = wack_stall_run;
    end else begin
      wack_stall_run = 0;
    end
  end

  // Early acknowledgments of every slice in batches, each batch's descriptors sent with the next batch's
  // acknowledgments, so that rereads of all four slices queue behind a busy acknowledgment port
  task automatic dr3_reread_burst();
    int keys[$];
    phase("DR3: rereads of every slice while acknowledgments arrive in every cycle");
    for (int m = 0; m < 80; m++) begin
      int slice;
      int conn;
      /* verilator unroll_disable */
      slice = m % 4;
      conn = conn_pool[slice][4 + (m / 4) % 8];
      keys.push_back(new_message(10'(conn), free_slot(slice), 1, 0));
    end

    // Send the first batch's acknowledgments ahead, then overlap each batch's descriptors with the next batch's
    for (int i = 0; i < 16; i++) push_ack(keys[i], 1, 2'(i % 4));
    wait_queues_empty();
    wait_cycles(30);
    wack_stall_longest = 0;
    wack_stall_watch = 1;
    for (int batch = 0; batch < 5; batch++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 16; i++) begin
        /* verilator unroll_disable */
        push_packets(keys[16 * batch + i], 0);
        if (batch < 4) push_ack(keys[16 * (batch + 1) + i], 1, 2'((i + batch) % 4));
      end
      wait_queues_empty();
    end
    wait_cycles(40);
    wack_stall_watch = 0;
    foreach (keys[i]) wait_posted(keys[i], 3000);
    phase($sformatf("DR3: acknowledgment port refused at most %0d cycles in a row during the rereads",
                    wack_stall_longest));
    $display("FIGURE reread_burst_wack_stall_cycles %0d", wack_stall_longest);

    // A reread takes the count RAM for one cycle and then yields to a waiting acknowledgment
    if (wack_stall_longest > 2)
      fail($sformatf("acknowledgment port refused %0d cycles in a row while rereads were served", wack_stall_longest));
  endtask

  // An early acknowledgment in every slot of every slice, each answered by a reread. The first pass gives
  // each slot an MSN whose bits [5:0] equal the slot's, and the second pass, in reverse slot order, their
  // complement, so that each record bit that a reread carries takes both values in every slot.
  task automatic dr3_every_slot();
    int conns[4];
    for (int slice = 0; slice < 4; slice++) begin
      conns[slice] = conn_pool[slice][5];
      write_conn_state(conns[slice], 12'(rand32()), 4'(rand32()), 8'h40);
    end
    for (int pass = 0; pass < 2; pass++) begin
      int keys[$];
      /* verilator unroll_disable */
      if (pass == 0) phase("DR3: an early acknowledgment in every slot of every slice, MSN bits [5:0] as the slot's");
      else phase("DR3: the same in reverse slot order, MSN bits [5:0] the complement of the slot's");
      for (int i = 0; i < 256; i++) begin
        /* verilator unroll_disable */
        for (int slice = 0; slice < 4; slice++) begin
          /* verilator unroll_disable */
          keys.push_back(new_message(10'(conns[slice]), pass == 0 ? i : 255 - i, 1, 0));
        end
      end

      // Send each batch's acknowledgments with the descriptors of the batch before
      for (int i = 0; i < 64; i++) push_ack(keys[i], 1, 2'(keys[i]) ^ {2{pass[0]}});
      wait_queues_empty();
      wait_cycles(20);
      for (int batch = 0; batch < 16; batch++) begin
        /* verilator unroll_disable */
        // Keep two batches, 32 messages of a connection, in flight at most, well inside the MSN range
        if (batch >= 2) for (int i = 64 * batch - 128; i < 64 * batch - 64; i++) wait_posted(keys[i], 2000);
        for (int i = 64 * batch; i < 64 * batch + 64; i++) begin
          /* verilator unroll_disable */
          push_packets(keys[i], 0);
          if (batch < 15) push_ack(keys[i + 64], 1, 2'(keys[i + 64]) ^ {2{pass[0]}});
        end
        wait_queues_empty();
      end
      foreach (keys[i]) wait_posted(keys[i], 3000);
    end
  endtask

  // Slot allocations at full rate; the workload runs the contiguous one
  task automatic dr4_patterns();
    string  name;
    longint desc_rate;
    longint cqe_rate;
    longint mean_latency;
    set_pools(32, 17);
    for (int pattern = 0; pattern < 4; pattern++) begin
      /* verilator unroll_disable */
      gen_plain();
      case (pattern)
        0, 1: begin
          gen_slot_mode = 1;
          gen_stride = pattern == 0 ? 3 : 2;
          name = $sformatf("stride%0d", gen_stride);
        end
        2: begin
          gen_slot_mode = 2;
          name = "random";
        end
        default: begin
          gen_slot_mode = 3;
          name = "adversarial";
        end
      endcase
      phase($sformatf("DR4: %s slots at full rate", name));
      ack_shuffle = 1;
      gen_on = 1;
      wait_cycles(200);
      measure_rates(512, desc_rate, cqe_rate, mean_latency);
      ack_shuffle = 0;
      $display("FIGURE %s_cqe_per_kcycle %0d", name, cqe_rate);
      phase($sformatf("DR4: %s slots, %0d descriptors and %0d entries per 1000 cycles", name, desc_rate, cqe_rate));
      if (pattern < 2 && (desc_rate < 990 || cqe_rate < 990))
        fail($sformatf("%s slots ran at %0d descriptors and %0d entries per 1000 cycles", name, desc_rate, cqe_rate));
      drain(1, 20000);
    end
  endtask

  // Ring accesses in the background, tolerant of resets
  bit ring_background_on;

  initial ring_background_on = 0;

  // Background ring traffic
  bit ring_background_writes;
  int raise_queue[$];
  int top_queue[$];
  bit ring_background_busy;
  int idle_conns[4][$];

  initial begin
    ring_background_writes = 0;
    ring_background_busy = 0;
  end

  // Keep some connections of every slice out of the traffic, for ring accesses during it
  task automatic reserve_idle_conns(input int per_slice);
    for (int slice = 0; slice < 4; slice++) begin
      /* verilator unroll_disable */
      idle_conns[slice].delete();
      for (int k = 0; k < per_slice; k++) begin
        int conn;
        conn = ((250 + 67 * k) % 256) * 4 + slice;
        conn_reserved[conn] = 1;
        idle_conns[slice].push_back(conn);
      end
    end
  endtask

  // Mostly window and head reads of idle connections, which must read as the model has them at any time.
  // A read that meets a window update of a busy connection must leave both words intact.
  task automatic ring_background();
    ring_background_busy = 1;
    while (ring_background_on) begin
      int          node;
      int          choice;
      int          conn;
      bit          answered;
      logic [15:0] addr;
      logic [63:0] expected;
      logic [87:0] response;
      logic [1:0]  status;
      node = int'(rand32() % 10);
      node = node < 2 ? 5 * node : 1 + node % 4;
      addr = 16'h0000;
      expected = identity_of(node, lookup_entries);
      choice = int'(rand32() % 10);
      if (node >= 1 && node <= 4 && idle_conns[node - 1].size() > 0 && choice >= 2) begin
        conn = idle_conns[node - 1][rand32() % idle_conns[node - 1].size()];
        if (choice < 4 && ring_background_writes) begin
          write_conn_state(conn, 12'(rand32()), 4'(rand32()), 8'(rand32()));
          addr = 16'h2000 + 16'(conn / 4);
          expected = 64'd0;
        end else if (choice < 9) begin
          addr = 16'h2000 + 16'(conn / 4);
          expected = 64'd0;
        end else begin
          addr = 16'h3000 + 16'(conn / 4);
          expected = 64'(model.head[conn]);
        end
      end
      ring_access(node, 0, addr, 64'd0, answered, response);
      if (answered) begin
        status = ring_check_header(node, 0, addr, response);
        if (status == 2'b00 && response[63:0] != expected)
          fail($sformatf("ring: node %0d address %h reads %h, expected %h", node, addr, response[63:0], expected));
        if (status == 2'b10) fail($sformatf("ring: node %0d address %h answered status 10", node, addr));
      end
      wait_ring_cycles(rand_range(0, 6));

      // Move the connections queued for it to a high start head
      while (ring_background_on && raise_queue.size() > 0) begin
        conn = raise_queue.pop_front();
        write_conn_state(conn, 12'(rand32()), 4'(rand32()), 8'h80 | 8'(rand32() % 64));
        conn_reserved[conn] = 0;
      end
      while (ring_background_on && top_queue.size() > 0) begin
        conn = top_queue.pop_front();
        write_conn_state(conn, 12'(rand32()), 4'(rand32()), 8'hc0 | 8'(rand32() % 64));
      end
    end
    ring_background_busy = 0;
  endtask

  task automatic stop_ring_background();
    ring_background_on = 0;
    wait (!ring_background_busy);
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    start_core();
    read_lookup_entries();
    ports_plain();
    gen_plain();
    reserve_idle_conns(2);
    set_pools(16, 21);
    ack_latency_min = 1;
    ack_latency_max = 80;
    ack_split_pct = 40;
    gen_packets_max = 16;
    gen_active_max = 4;
    gen_order = 3;
    gen_slot_mode = 2;
    gen_slice_mode = 1;
    desc_gap_pct = 10;
    cqe_ready_pct = 80;
    ring_background_on = 1;
    fork
      ring_background();
    join_none
    for (int iteration = 0; iteration < 2; iteration++) begin
      int conn;
      int key;
      /* verilator unroll_disable */
      gen_on = 1;
      wait_cycles(rand_range(300, 700));
      phase($sformatf("core reset of 32 cycles in mid-traffic (%0d)", iteration));
      core_reset_start(32);
      core_reset_wait_flushed();
      gen_on = 0;

      // Offer a head descriptor and its acknowledgment in the first cycle after the reset
      conn = conn_pool[iteration][0];
      key = new_message(10'(conn), free_slot(iteration), 1, 0);
      push_packets(key, 0);
      push_ack(key, 1, 2'(iteration));
      core_reset_wait_released();
      wait_cycles(1);
      if (!desc_valid || !wack_valid) fail("offers of the first cycle after reset were not presented");
      wait_ready();
      wait_posted(key, 2000);
      phase("first descriptor and acknowledgment after reset completed");
    end
    gen_on = 1;
    wait_cycles(600);
    drain(1, 20000);
    stop_ring_background();
    check_traffic_counters();

    reset_across_node5_access();

    phase("long core reset: every node answers status 01");
    core_reset_start(1100);
    core_reset_wait_flushed();
    wait_cycles(20);
    for (int node = 0; node < 6; node++) begin
      logic [63:0] data;
      /* verilator unroll_disable */
      ring_read(node, 16'h0000, 2'b01, 64'd0, 64'hffff_ffff_ffff_ffff, data);
    end
    if (!core_in_reset) fail("long core reset ended before the ring reads");
    core_reset_wait_released();
    wait_ready();
    for (int node = 0; node < 6; node += 5) begin
      logic [63:0] data;
      ring_read(node, 16'h0000, 2'b00, identity_of(node, lookup_entries), 64'hffff_ffff_ffff_ffff, data);
    end
    gen_on = 1;
    wait_cycles(600);
    drain(1, 20000);
    check_traffic_counters();
    sweep_reads();
  endtask

  // Ring reads of the count RAM's last row sent 0 to 7 cycles after a core reset's release, which reach
  // the sequencer while the sweep is still clearing the rows
  task automatic sweep_reads();
    int conn;
    int stale;
    int keys[$];
    conn = conn_pool[3][0];
    stale = 0;
    phase("count RAM reads during the sweep after a core reset");
    core_reset(32);
    for (int offset = 0; offset < 8; offset++) begin
      bit good;
      /* verilator unroll_disable */
      sweep_read_try(offset, conn, good);
      if (!good) stale++;
    end

    // Complete one message on every slot of the row, so that the model's counts are checked once more
    phase("sweep reads: one message on each slot of row 127 after the last reset");
    for (int lane = 0; lane < 8; lane++) begin
      /* verilator unroll_disable */
      keys.push_back(new_message(10'(conn), 248 + lane, 1, 0));
      push_packets(keys[lane], 1);
    end
    foreach (keys[i]) wait_posted(keys[i], 2000);
    check_ack_rows(127, 1);

    $display("FIGURE sweep_read_stale %0d", stale);
    if (stale == 0) begin
      $display("CHECK sweep_read PASS: 8 reads of ack_count[127] during the sweep returned status 00 and 0");
    end else begin
      $display("CHECK sweep_read FAIL: %0d of 8 reads of ack_count[127] during the sweep were not status 00 and 0",
               stale);
      fail($sformatf("%0d of 8 reads of ack_count[127] during the count RAM sweep were wrong", stale));
    end
  endtask

  // One read, with its first byte on ring_in the given number of cycles after rst_n rises. good is set when
  // the read is answered with status 00 and the swept row.
  task automatic sweep_read_try(input int offset, input int conn, output bit good);
    int          keys[$];
    int          length;
    int          epoch;
    bit          answered;
    logic [87:0] response;
    logic [1:0]  status;
    realtime     period;
    realtime     ring_period;
    realtime     taken_time;
    realtime     send_time;
    realtime     rise_time;
    realtime     start_time;
    realtime     ready_time;
    real         measured;

    // Leave a count of 3 in every lane of row 127 with partly received messages of four packets
    for (int lane = 0; lane < 8; lane++) begin
      int key;
      /* verilator unroll_disable */
      key = new_message(10'(conn), 248 + lane, 4, 0);
      gen_order_queue[key].delete();
      for (int index = 0; index < 3; index++) queue_packet(key, index, 0);
      keys.push_back(key);
    end
    wait_queues_empty();
    foreach (keys[i]) push_ack(keys[i], 3, 2'b00);
    wait_queues_empty();
    wait_cycles(20);
    if (offset == 0) check_ack_rows(127, 1);

    // Choose the reset length that puts the frame's first byte on a falling ring_clk edge offset cycles
    // after the release. The lengths spread from 32 to 43 cycles over the tries.
    period = 2 * clk_half;
    ring_period = 2 * ring_half;
    @(negedge ring_clk);
    send_time = $realtime;
    @(negedge clk);
    taken_time = $realtime + clk_half;
    while (send_time - taken_time - drive_delay < (32 + 2 * offset) * period) send_time += ring_period;
    length = int'($floor((send_time - taken_time - drive_delay) / period + 0.001)) - offset;

    // Reset the core and send the read
    epoch = ring_epoch;
    core_reset_start(length);
    fork
      begin
        @(posedge rst_n);
        rise_time = $realtime;
      end
      begin
        @(posedge ring_in[7]);
        start_time = $realtime;
      end
      begin
        @(posedge wack_ready);
        ready_time = $realtime;
      end
      begin
        while ($realtime < send_time - ring_period - ring_half / 2) @(negedge ring_clk);
        ring_access(5, 0, 16'h107f, 64'd0, answered, response);
      end
    join
    measured = (start_time - rise_time) / period;

    // Check the answer against the model, which the reset has cleared
    status = 2'b11;
    if (answered) status = ring_check_header(5, 0, 16'h107f, response);
    good = answered && status == 2'b00 && response[63:0] === model.ack_count_row(127);
    phase($sformatf("sweep read %0d: reset of %0d cycles, first byte %0.2f and wack_ready %0.1f cycles after release",
                    offset, length, measured, (ready_time - rise_time) / period));
    phase($sformatf("sweep read %0d: status %b, data %h%s", offset, status, response[63:0],
                    good ? "" : $sformatf(", expected status 00 and %h", model.ack_count_row(127))));
    if (measured < real'(offset) || measured >= real'(offset + 1))
      fail($sformatf("stimulus: sweep read %0d started %0.2f cycles after the release", offset, measured));
    if (ring_epoch != epoch || ring_rst_n !== 1'b1) fail("ring_rst_n fell during a core reset");
    wait_ready();
  endtask

  // Core resets of minimum length swept across reads of the sequencer, from before its request to the
  // middle of its response. A response whose header left before the reset acted must carry the register,
  // and one refused or abandoned for the reset must carry status 01 and no data.
  task automatic reset_across_node5_access();
    int offsets[$];
    int sweep;
    int answered_count;
    int refused_count;
    phase("core resets swept across reads of node 5");
    begin
      logic [63:0] data;
      ring_read(5, 16'h0000, 2'b00, identity_of(5, lookup_entries), 64'hffff_ffff_ffff_ffff, data);
      sweep = ring_last_duration;
    end
    offsets = {8, 10, 11, 12, 13, 14, 16, sweep - 12, sweep - 10, sweep - 8, sweep - 6};
    answered_count = 0;
    refused_count = 0;
    foreach (offsets[i]) begin
      bit          answered;
      logic [87:0] response;
      logic [1:0]  status;
      /* verilator unroll_disable */
      fork
        ring_access(5, 0, 16'h0000, 64'd0, answered, response);
        begin
          while (!ring_sending) @(posedge ring_clk);
          while (ring_cycle < ring_send_cycle + offsets[i]) @(posedge ring_clk);
          core_reset_start(32);
        end
      join
      if (!answered) begin
        fail($sformatf("ring: no answer from node 5 with a core reset %0d cycles into the access", offsets[i]));
      end else begin
        status = ring_check_header(5, 0, 16'h0000, response);
        if (status == 2'b00) begin
          answered_count++;
          if (response[63:0] != identity_of(5, lookup_entries))
            fail($sformatf("ring: node 5 answered %h with a core reset %0d cycles into the access", response[63:0],
                           offsets[i]));
        end else if (status == 2'b01) begin
          refused_count++;
        end else begin
          fail($sformatf("ring: node 5 answered status %b with a core reset %0d cycles into the access", status,
                         offsets[i]));
        end
      end
      core_reset_wait_released();
    end
    wait_ready();
    phase($sformatf("node 5: %0d reads answered and %0d refused across the core resets", answered_count,
                    refused_count));
    if (answered_count == 0 || refused_count == 0) fail("the core resets did not fall both before and after the answers");
  endtask

  // Ring reset alone, swept across an access
  task automatic test_ring_reset();
    int spare_conn;
    int sweep;
    start_core();
    read_lookup_entries();
    ports_plain();
    gen_plain();
    spare_conn = 4 * 200 + 1;
    conn_reserved[spare_conn] = 1;
    set_pools(16, 3);
    ack_latency_min = 1;
    ack_latency_max = 80;
    ack_split_pct = 40;
    ack_status_pct = 2;
    gen_packets_max = 8;
    gen_active_max = 4;
    gen_order = 3;
    gen_slot_mode = 2;
    gen_slice_mode = 1;
    gen_on = 1;
    wait_cycles(200);

    // Time the longest access, to the node that is last on the ring
    begin
      logic [63:0] data;
      ring_read(5, 16'h0000, 2'b00, identity_of(5, lookup_entries), 64'hffff_ffff_ffff_ffff, data);
      sweep = ring_last_duration;
      $display("FIGURE ring_read_node5_ring_cycles %0d", ring_last_duration);
    end
    for (int offset = 0; offset < sweep; offset++) begin
      int          node;
      bit          write;
      bit          answered;
      logic [87:0] response;
      logic [63:0] data;
      /* verilator unroll_disable */
      node = offset % 6;
      write = offset % 4 == 2;
      if (write) node = spare_conn % 4 + 1;
      if (offset % 8 == 0) phase($sformatf("ring reset of 8 cycles, %0d to %0d cycles into an access", offset,
                                           offset + 7));
      fork
        ring_access(node, write, write ? 16'h1000 + 16'(spare_conn / 4) : 16'h0000, 64'(rand32()), answered,
                    response);
        begin
          while (!ring_sending) @(posedge ring_clk);
          while (ring_cycle < ring_send_cycle + offset) @(posedge ring_clk);
          ring_reset(8);
        end
      join
      if (answered) void'(ring_check_header(node, write, 16'h0000, response));

      // Check on some offsets that the ring works again; a write works on the others
      if (!write && offset % 4 == 0)
        ring_read((node + 1) % 6, 16'h0000, 2'b00, identity_of((node + 1) % 6, lookup_entries),
                  64'hffff_ffff_ffff_ffff, data);
      if (write) begin
        write_conn_state(spare_conn, 12'(offset), 4'(offset), 8'(offset));
      end
    end
    drain(1, 20000);
    check_traffic_counters();
  endtask

  // Both resets at their minimum lengths from random states
  task automatic test_both_resets();
    start_core();
    read_lookup_entries();
    ports_plain();
    gen_plain();
    reserve_idle_conns(2);
    set_pools(16, 29);
    ack_latency_min = 1;
    ack_latency_max = 80;
    ack_split_pct = 40;
    ack_status_pct = 2;
    gen_packets_max = 12;
    gen_active_max = 4;
    gen_order = 3;
    gen_slot_mode = 2;
    gen_slice_mode = 1;
    desc_gap_pct = 10;
    wack_gap_pct = 10;
    cqe_ready_pct = 70;
    ring_background_on = 1;
    fork
      ring_background();
    join_none
    for (int iteration = 0; iteration < 4; iteration++) begin
      int kind;
      int skew;
      /* verilator unroll_disable */
      kind = iteration < 2 ? iteration : 2;
      gen_on = 1;
      wait_cycles(rand_range(100, 300));
      skew = rand_range(-40, 40);
      phase($sformatf("%s reset at minimum length (skew %0d cycles)",
                      kind == 0 ? "core" : kind == 1 ? "ring" : "core and ring", skew));
      if (kind == 0) begin
        core_reset(32);
      end else if (kind == 1) begin
        ring_reset(8);
      end else begin
        fork
          begin
            if (skew > 0) wait_cycles(skew);
            core_reset(32);
          end
          begin
            if (skew < 0) wait_cycles(-skew);
            ring_reset(8);
          end
        join
      end
      gen_on = 1;
      wait_cycles(100);
    end
    stop_ring_background();
    phase("fresh traffic after the last reset");
    core_reset(32);
    ports_plain();
    gen_on = 1;
    wait_cycles(800);
    drain(1, 20000);
    check_traffic_counters();
    for (int node = 0; node < 6; node += 5) begin
      logic [63:0] data;
      ring_read(node, 16'h0000, 2'b00, identity_of(node, lookup_entries), 64'hffff_ffff_ffff_ffff, data);
    end

    // The connection state sweep after a core reset holds a ring read in the core for about 60 ring_clk
    // cycles, long enough for a ring reset to withdraw it and for the next request to arrive before it ends.
    for (int node = 1; node <= 4; node++) begin
      logic [63:0] data;
      /* verilator unroll_disable */
      phase($sformatf("ring reset while a read of node %0d waits for the sweep, then a new request", node));
      core_reset_start(32);
      core_reset_wait_released();
      fork
        begin
          bit          answered;
          logic [87:0] response;
          ring_access(node, 0, 16'h1000 + 16'(rand32() % 256), 64'd0, answered, response);
        end
        begin
          while (!ring_sending) @(posedge ring_clk);
          while (ring_cycle < ring_send_cycle + 18) @(posedge ring_clk);
          ring_reset(8);
        end
      join
      ring_read(node, 16'h0000, 2'b00, identity_of(node, lookup_entries), 64'hffff_ffff_ffff_ffff, data);
      wait_ready();
    end

    // A connection state write sent right after the release reaches the slice during the sweep, waits
    // for the sweep to end and must then hold
    for (int slice = 0; slice < 4; slice++) begin
      int conn;
      int key;
      /* verilator unroll_disable */
      phase($sformatf("connection state write to slice %0d during the sweep, then a message on it", slice));
      conn = idle_conns[slice][1];
      core_reset_start(32);
      core_reset_wait_released();
      write_conn_state(conn, 12'(rand32()) | 12'h800, 4'(rand32()) | 4'h8, 8'(rand32()));
      wait_ready();
      key = new_message(10'(conn), free_slot(slice), 1, 0);
      push_packets(key, 1);
      wait_posted(key, 2000);
    end
  endtask

  // Every register of every node
  task automatic test_ring();
    logic [63:0] data;
    logic [63:0] full;
    int          conns[2];
    full = 64'hffff_ffff_ffff_ffff;
    start_core();
    ports_plain();
    gen_plain();
    phase("ring: identities");
    read_lookup_entries();
    check_identities();

    phase("ring: connection state, head after a write");
    conns = '{0, 255};
    for (int slice = 0; slice < 4; slice += 3) begin
      int local_conn;
      int conn;
      /* verilator unroll_disable */
      local_conn = conns[slice % 2];
      conn = local_conn * 4 + slice;
      write_conn_state(conn, 12'(rand32()), 4'(rand32()), 8'(rand32()));
      ring_read(slice + 1, 16'h1000 + 16'(local_conn), 2'b00, model.conn_state_value(slice, local_conn),
                64'hffff_ffff_00ff_ffff, data);
      ring_read(slice + 1, 16'h3000 + 16'(local_conn), 2'b00, 64'(model.head[conn]), full, data);
      if (slice == 3) ring_read(slice + 1, 16'h2000 + 16'(local_conn), 2'b00, 64'd0, full, data);
    end

    phase("ring: window bits of messages ahead of their head");
    begin
      int conn;
      int keys[$];
      conn = 4 * 77 + 2;
      write_conn_state(conn, 12'h5a5, 4'h9, 8'hf6);
      for (int m = 0; m < 21; m++) begin
        int key;
        bit held;
        /* verilator unroll_disable */
        held = m == 0 || m == 7 || m == 15;
        key = new_message(10'(conn), 100 + m, 1 + m % 3, m % 3);
        push_packets(key, !held);
        keys.push_back(key);
      end
      wait_queues_empty();
      wait_cycles(200);
      check_window(conn);
      push_ack(keys[0], gen_packets[keys[0]], 2'b00);
      wait_posted(keys[6], 2000);
      wait_cycles(200);
      check_window(conn);
      push_ack(keys[7], gen_packets[keys[7]], 2'b01);
      push_ack(keys[15], gen_packets[keys[15]], 2'b00);
      wait_posted(keys[20], 2000);
      wait_cycles(100);
      check_window(conn);
    end

    phase("ring: traffic, then every counter, cleared by writes");
    set_pools(8, 41);
    gen_packets_max = 8;
    gen_active_max = 3;
    gen_order = 3;
    gen_slot_mode = 2;
    gen_slice_mode = 1;
    ack_split_pct = 50;
    gen_budget = 60;
    gen_on = 1;
    while (gen_budget != 0 || gen_active.size() != 0) wait_cycles(64);
    drain(1, 20000);
    clear_counters();

    phase("ring: last count RAM row");
    check_ack_rows(127, 1);

    phase("ring: addresses that are not listed");
    ring_read(0, 16'h0003, 2'b10, 64'd0, full, data);
    ring_read(1, 16'h0005, 2'b10, 64'd0, full, data);
    ring_read(2, 16'h1100, 2'b10, 64'd0, full, data);
    ring_read(5, 16'h1080, 2'b10, 64'd0, full, data);
    ring_write(3, 16'h5000, 64'd1, 2'b10);

    phase("ring: writes to read-only registers");
    ring_write(2, 16'h0000, 64'hffff, 2'b10);
    ring_write(3, 16'h2000 + 16'd77, 64'hffff_ffff_ffff_ffff, 2'b10);
    ring_write(3, 16'h3000 + 16'd77, 64'h12, 2'b10);
    ring_write(5, 16'h1000 + 16'd5, 64'hffff_ffff_ffff_ffff, 2'b10);
    ring_read(2, 16'h0000, 2'b00, identity_of(2, lookup_entries), full, data);
    check_window(4 * 77 + 2);
    check_ack_rows(5, 1);

    phase("ring: frames that no node takes come back unchanged");
    for (int node = 6; node < 8; node++) begin
      bit          answered;
      logic [87:0] response;
      /* verilator unroll_disable */
      ring_access(node, node == 7, 16'h1234, 64'h0123_4567_89ab_cdef, answered, response);
      if (!answered || response != {1'b1, 1'b0, 3'(node), node == 7, 2'b00, 16'h1234, 64'h0123_4567_89ab_cdef})
        fail($sformatf("ring: frame to node %0d came back as %h", node, response));
    end
    check_cleared_counters();
  endtask

  // Error and rule cases
  task automatic test_errors();
    logic [63:0] data;
    int          tag_slots[4];
    start_core();
    read_lookup_entries();
    ports_plain();
    gen_plain();
    set_pools(8, 33);
    configure_conns(2);

    phase("errors: failed writes reported in the entry status");
    ack_split_pct = 70;
    ack_status_pct = 25;
    ack_latency_min = 1;
    ack_latency_max = 120;
    gen_packets_max = 12;
    gen_active_max = 4;
    gen_order = 3;
    gen_slot_mode = 2;
    gen_slice_mode = 1;
    gen_budget = 40;
    gen_on = 1;
    while (gen_budget != 0 || gen_active.size() != 0) wait_cycles(64);
    drain(1, 20000);

    // Each slot keeps its own status bits, so visit every one
    phase("errors: a failed write in every slot of every slice");
    ack_split_pct = 0;
    ack_status_pct = 100;
    ack_latency_min = 1;
    ack_latency_max = 40;
    gen_packets_max = 1;
    gen_active_max = 1;
    gen_slot_mode = 0;
    gen_slice_mode = 0;
    gen_budget = 1024;
    gen_on = 1;
    while (gen_budget != 0 || gen_active.size() != 0) wait_cycles(64);
    drain(1, 20000);
    ack_split_pct = 70;
    ack_latency_min = 1;
    ack_latency_max = 120;
    gen_packets_max = 12;
    gen_active_max = 4;
    gen_slot_mode = 2;
    gen_slice_mode = 1;

    phase("errors: repeated packets are ignored");
    ack_status_pct = 0;
    gen_packets_min = 2;
    gen_packets_max = 24;
    gen_repeat_pct = 25;
    gen_budget = 30;
    gen_on = 1;
    while (gen_budget != 0 || gen_active.size() != 0) wait_cycles(64);
    drain(1, 20000);
    if (model.repeated_packets == 0) fail("no repeated packet was sent");
    gen_repeat_pct = 0;
    gen_packets_min = 1;

    phase("errors: descriptors outside the MSN range are dropped");
    for (int i = 0; i < 6; i++) begin
      int          slice;
      int          conn;
      int          slot;
      int          ahead[3];
      desc_entry_t item;
      /* verilator unroll_disable */
      ahead = '{64, 128, 255};
      slice = i % 4;
      conn = conn_pool[slice][1];
      slot = free_slot(slice);
      item.data = desc_pack(10'(conn), next_msn[conn] + 16'(ahead[i % 3]), 8'(slot), 6'd0, 6'd0, 4'h1, 20'h10,
                            32'h0);
      item.want_ack = 0;
      item.ack_now_count = 0;
      item.ack_now_status = 2'b00;
      desc_fifo.push_back(item);
      wait_queues_empty();
      wait_cycles(30);
      if (model.slot_open[slice * 256 + slot]) fail("model opened a dropped descriptor");

      // The slot then serves an ordinary message
      begin
        int key;
        key = new_message(10'(conn), slot, 1 + i, 2);
        push_packets(key, 1);
        wait_posted(key, 3000);
      end
    end

    phase("errors: a message 64 ahead of a delayed head is dropped and nothing posts out of order");
    begin
      int conn;
      int keys[$];
      int dropped_slot;
      desc_entry_t item;
      conn = conn_pool[1][2];
      for (int m = 0; m < 64; m++) begin
        int key;
        /* verilator unroll_disable */
        key = new_message(10'(conn), m, 1, 0);
        push_packets(key, m != 0);
        keys.push_back(key);
      end
      wait_queues_empty();
      wait_complete(keys[63], 2000);
      dropped_slot = 64;
      item.data = desc_pack(10'(conn), next_msn[conn], 8'(dropped_slot), 6'd0, 6'd0, 4'h2, 20'h20, 32'h5);
      item.want_ack = 0;
      item.ack_now_count = 0;
      item.ack_now_status = 2'b00;
      desc_fifo.push_back(item);
      wait_queues_empty();
      wait_cycles(40);
      push_ack(keys[0], 1, 2'b00);
      wait_posted(keys[63], 3000);
      begin
        int key;
        key = new_message(10'(conn), dropped_slot, 1, 0);
        push_packets(key, 1);
        wait_posted(key, 3000);
      end
    end

    phase("errors: acknowledgments with a tag that does not match");
    for (int i = 0; i < 4; i++) begin
      int          slice;
      int          conn;
      int          key;
      logic [9:0]  other;
      /* verilator unroll_disable */
      slice = i;
      conn = conn_pool[slice][3];
      other = 10'(conn ^ (4 << (i + 1)));
      key = new_message(10'(conn), free_slot(slice), 2, 0);
      tag_slots[i] = key % 256;
      queue_packet(key, 0, 0);
      wait_queues_empty();
      wait_cycles(40);

      // Four acknowledgments of 64 leave the slot's count where it was
      for (int a = 0; a < 4; a++) begin
        /* verilator unroll_disable */
        wack_queue.push_back(wack_pack(other, gen_msn[key][5:0], 8'(key % 256), 64, a == 1 ? 2'b01 : 2'b00));
        wack_queue.push_back(wack_pack(10'(conn), gen_msn[key][5:0] ^ 6'd9, 8'(key % 256), 64,
                                       a == 2 ? 2'b10 : 2'b00));
      end
      wait_queues_empty();
      wait_cycles(20);
      queue_packet(key, 1, 0);
      wait_queues_empty();
      push_ack(key, 2, 2'b00);
      gen_order_queue[key].delete();
      wait_posted(key, 3000);
    end
    drain(1, 20000);
    for (int slice = 0; slice < 4; slice++) check_ack_rows(slice * 32 + tag_slots[slice] / 8, 1);
    check_error_counters();
    check_traffic_counters();
  endtask

  // Run selection and watchdog
  initial begin
    longint watchdog_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 50;
    fork
      begin
        #(watchdog_us * 1us);
        fail($sformatf("watchdog: run not finished after %0d us of simulated time", watchdog_us));
        finish_run();
      end
    join_none
    @(posedge clk);
    $display("PHASE [%0d] test %s, clk period %0.3f ns, ring_clk period 5.000 ns", cycle, test_name, period_ns);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "multipacket": test_multipacket();
      "backpressure": test_backpressure();
      "lookup": test_lookup();
      "design_review": test_design_review();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "ring": test_ring();
      "errors": test_errors();
      "cases": test_cases();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end
