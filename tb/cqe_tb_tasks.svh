// Testbench procedures common to the runs

  int lookup_entries;

  initial lookup_entries = 32;

  // End the run with its verdict
  task automatic finish_run();
    $display("SUMMARY test %s: %0d descriptors, %0d acknowledgments, %0d entries, %0d ring accesses, %0d errors",
             test_name, desc_transfers, wack_transfers, cqe_transfers, ring_accesses, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s", first_error);
    $finish;
  endtask

  task automatic phase(input string text);
    $display("PHASE [%0d] %s", cycle, text);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Core reset of a length in clk cycles
  task automatic core_reset_start(input int length);
    core_reset_request = length;
    while (core_reset_request != 0) @(posedge clk);
  endtask

  task automatic core_reset_wait_flushed();
    while (!core_flushed) @(posedge clk);
  endtask

  task automatic core_reset_wait_released();
    while (core_in_reset) @(posedge clk);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(desc_ready && wack_ready)) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail("ports not ready 2000 cycles after reset");
        finish_run();
      end
    end
  endtask

  task automatic core_reset(input int length);
    core_reset_start(length);
    core_reset_wait_flushed();
    core_reset_wait_released();
    wait_ready();
  endtask

  // Ring reset of a length in ring_clk cycles
  task automatic ring_reset(input int length);
    ring_reset_request = length;
    while (ring_reset_request != 0) @(posedge ring_clk);
    while (ring_in_reset) @(posedge ring_clk);
  endtask

  // Leave the power-on resets and wait for the sweeps
  task automatic start_core();
    while (!started || core_in_reset || ring_in_reset) @(posedge clk);
    wait_ready();
    wait_ring_cycles(8);
    read_lookup_entries();
    phase($sformatf("engine ready after power-on reset, %0d lookup entries", lookup_entries));
  endtask

  // Quiet, well-behaved ports
  task automatic ports_plain();
    desc_gap_pct = 0;
    wack_gap_pct = 0;
    cqe_ready_pct = 100;
    cqe_low_pct = 0;
    cqe_low_left = 0;
    cqe_ready_forced = 0;
    ack_latency_min = 20;
    ack_latency_max = 60;
    ack_split_pct = 0;
    ack_status_pct = 0;
  endtask

  task automatic gen_plain();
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
    gen_repeat_pct = 0;
    gen_budget = -1;
  endtask

  // Connection pools, spread over each slice's 256 connections
  task automatic set_pools(input int per_slice, input int offset);
    for (int slice = 0; slice < 4; slice++) begin
      /* verilator unroll_disable */
      conn_pool[slice].delete();
      for (int i = 0; i < per_slice; i++) begin
        int local_conn;
        /* verilator unroll_disable */
        local_conn = (i * 37 + offset) % 256;
        if (!conn_reserved[local_conn * 4 + slice]) conn_pool[slice].push_back(local_conn * 4 + slice);
      end
    end
  endtask

  // Connection state over the ring; only for a connection with nothing in flight
  task automatic write_conn_state(input int conn, input logic [11:0] cq_value, input logic [3:0] flags_value,
                                  input logic [7:0] start_value);
    logic [63:0] data;
    data = {32'(rand32()), 8'(rand32()), start_value, flags_value, cq_value};
    ring_write(conn % 4 + 1, 16'h1000 + 16'(conn / 4), data, 2'b00);
    if (!model.on_conn_state_write(conn % 4, conn / 4, data)) fail({"stimulus: ", model.last_error});
    next_msn[conn] = {8'(rand32()), start_value};
  endtask

  task automatic configure_conns(input int count);
    for (int i = 0; i < count; i++) begin
      int slice;
      int conn;
      /* verilator unroll_disable */
      slice = i % 4;
      if (conn_pool[slice].size() == 0) continue;
      conn = conn_pool[slice][(i / 4) % conn_pool[slice].size()];
      write_conn_state(conn, 12'(rand32()), 4'(rand32()), 8'(rand32()));
    end
  endtask

  // Wait until all traffic is out and every complete message has posted
  task automatic drain_body(input bit expect_all, input int timeout);
    int waited;
    bit forced;
    bit value;
    forced = cqe_ready_forced;
    value = cqe_ready_value;
    gen_on = 0;
    waited = 0;
    while (!(desc_fifo.size() == 0 && gen_active.size() == 0 && !desc_valid)) begin
      @(posedge clk);
      if (++waited > timeout) break;
    end
    cqe_ready_forced = 1;
    cqe_ready_value = 1;
    while (!traffic_idle() && waited <= timeout) begin
      @(posedge clk);
      waited++;
    end
    while (waited <= timeout) begin
      wait_cycles(32);
      waited += 32;
      if (model.missing_entries(0) == 0 && !cqe_valid && (!expect_all || model.open_messages() == 0)) break;
    end
    wait_cycles(32);
    if (!traffic_idle()) fail("traffic still queued at the end of the drain");
    if (model.missing_entries(1) > 0) fail("complete messages never posted");
    if (expect_all && model.open_messages() != 0) begin
      int shown;
      shown = 0;
      for (int key = 0; key < SLOTS; key++) begin
        /* verilator unroll_disable */
        if (model.slot_open[key] && shown < 8) begin
          shown++;
          $display("ERROR open at the end: slot %0d of slice %0d conn %0d msn %0d arrived %0d acked %0d",
                   key % 256, key / 256, model.slot_conn[key], model.slot_msn[key], model.slot_arrived[key],
                   model.slot_acked[key]);
        end
      end
      fail($sformatf("%0d messages still open after the drain", model.open_messages()));
    end
    cqe_ready_forced = forced;
    cqe_ready_value = value;
    phase($sformatf("drained: %0d entries so far", cqe_transfers));
  endtask

  // Clear the counters of the top, the sequencer and two slices by writing them
  task automatic clear_counters_body();
    ring_write(0, 16'h0001, 64'd0, 2'b00);
    ring_write(0, 16'h0002, 64'd0, 2'b00);
    for (int slice = 1; slice < 4; slice += 2) begin
      /* verilator unroll_disable */
      for (int addr = 1; addr <= 4; addr++) ring_write(slice + 1, 16'(addr), 64'd0, 2'b00);
      model.window_errors[slice] = 0;
      model.msn_range_errors[slice] = 0;
      model.tag_errors[slice] = 0;
      model.partly_peak[slice] = model.partly[slice];
    end
    for (int slice = 0; slice < 4; slice++) begin
      model.reread_sure[slice] = 0;
      model.reread_possible[slice] = 0;
    end
    for (int addr = 1; addr <= 3; addr++) ring_write(5, 16'(addr), 64'd0, 2'b00);
    model.desc_count = 0;
    model.desc_stall_cycles = 0;
    model.cqe_count = 0;
    model.wack_count = 0;
    stall_tolerance = 0;
    phase("counters cleared");
  endtask

  // Error counters of every slice
  task automatic check_error_counters();
    logic [63:0] data;
    for (int slice = 0; slice < 4; slice++) begin
      /* verilator unroll_disable */
      ring_read(slice + 1, 16'h0001, 2'b00, 64'(16'(model.window_errors[slice])), 64'hffff_ffff_ffff_ffff, data);
      ring_read(slice + 1, 16'h0002, 2'b00, 64'(16'(model.msn_range_errors[slice])), 64'hffff_ffff_ffff_ffff, data);
      ring_read(slice + 1, 16'h0003, 2'b00, 64'(16'(model.tag_errors[slice])), 64'hffff_ffff_ffff_ffff, data);
    end
    phase("error counters match the model");
  endtask

  // Counters that clear_counters wrote, read back as the model has them
  task automatic check_cleared_counters();
    logic [63:0] data;
    ring_read(0, 16'h0001, 2'b00, 64'(32'(model.desc_count)), 64'hffff_ffff_ffff_ffff, data);
    ring_read(0, 16'h0002, 2'b00, 64'(32'(model.desc_stall_cycles)), 64'hffff_ffff_ffff_ffff, data);
    for (int slice = 1; slice < 4; slice += 2) begin
      /* verilator unroll_disable */
      ring_read(slice + 1, 16'h0001, 2'b00, 64'(16'(model.window_errors[slice])), 64'hffff_ffff_ffff_ffff, data);
      ring_read(slice + 1, 16'h0002, 2'b00, 64'(16'(model.msn_range_errors[slice])), 64'hffff_ffff_ffff_ffff, data);
      ring_read(slice + 1, 16'h0003, 2'b00, 64'(16'(model.tag_errors[slice])), 64'hffff_ffff_ffff_ffff, data);
      ring_read(slice + 1, 16'h0004, 2'b00, 64'd0, 64'hffff_ffff_ffff_ffff, data);
    end
    ring_read(5, 16'h0001, 2'b00, 64'(32'(model.cqe_count)), 64'hffff_ffff_ffff_ffff, data);
    ring_read(5, 16'h0002, 2'b00, 64'(32'(model.wack_count)), 64'hffff_ffff_ffff_ffff, data);
    ring_read(5, 16'h0003, 2'b00, 64'd0, 64'hffff_ffff_ffff_ffff, data);
    phase("cleared counters read as the model has them");
  endtask

  // Transfer counters, with bounds where the model cannot know the exact value; traffic must be idle
  task automatic check_traffic_counters_body();
    logic [63:0] data;
    longint      sure;
    longint      possible;
    ring_read(0, 16'h0001, 2'b00, 64'(32'(model.desc_count)), 64'hffff_ffff_ffff_ffff, data);
    ring_read(0, 16'h0002, 2'b00, 64'd0, 64'hffff_ffff_0000_0000, data);
    if (longint'(data[31:0]) > model.desc_stall_cycles + stall_tolerance ||
        longint'(data[31:0]) + stall_tolerance < model.desc_stall_cycles)
      fail($sformatf("desc_stall_cycles reads %0d, expected %0d within %0d", data[31:0], model.desc_stall_cycles,
                     stall_tolerance));
    ring_read(5, 16'h0001, 2'b00, 64'(32'(model.cqe_count)), 64'hffff_ffff_ffff_ffff, data);
    ring_read(5, 16'h0002, 2'b00, 64'(32'(model.wack_count)), 64'hffff_ffff_ffff_ffff, data);
    ring_read(5, 16'h0003, 2'b00, 64'd0, 64'hffff_ffff_0000_0000, data);
    sure = 0;
    possible = 0;
    for (int slice = 0; slice < 4; slice++) begin
      sure += model.reread_sure[slice];
      possible += model.reread_possible[slice];
    end
    if (longint'(data[31:0]) < sure || longint'(data[31:0]) > possible)
      fail($sformatf("reread_count reads %0d, expected %0d to %0d", data[31:0], sure, possible));
    phase("transfer counters match the model");
  endtask

  task automatic check_evictions();
    logic [63:0] data;
    for (int slice = 0; slice < 4; slice++) begin
      if (model.partly_peak[slice] <= lookup_entries) continue;
      ring_read(slice + 1, 16'h0004, 2'b00, 64'd0, 64'hffff_ffff_0000_0000, data);
      phase($sformatf("slice %0d evicted %0d lookup entries", slice, data[31:0]));
      if (longint'(data[31:0]) < longint'(model.partly_peak[slice] - lookup_entries))
        fail($sformatf("slice %0d held %0d partly received messages and evicted %0d", slice, model.partly_peak[slice],
                       data[31:0]));
    end
  endtask

  // Identity of every node
  task automatic check_identities_body();
    logic [63:0] data;
    for (int node = 0; node < 6; node++) begin
      /* verilator unroll_disable */
      ring_read(node, 16'h0000, 2'b00, identity_of(node, lookup_entries), 64'hffff_ffff_ffff_ffff, data);
    end
  endtask

  task automatic read_lookup_entries();
    logic [63:0] data;
    ring_read(1, 16'h0000, 2'b00, 64'd1, 64'hff, data);
    lookup_entries = int'(data[15:8]);
    if (lookup_entries < 16 || lookup_entries > 48) fail($sformatf("LOOKUP_ENTRIES reads %0d", lookup_entries));
  endtask

  // Directed messages
  function automatic int free_slot(int slice);
    for (int attempt = 0; attempt < 64; attempt++) begin
      int slot;
      /* verilator unroll_disable */
      slot = int'(rand32() % 256);
      if (!gen_busy[slice * 256 + slot] && !model.slot_open[slice * 256 + slot]) return slot;
    end
    for (int slot = 0; slot < 256; slot++) begin
      /* verilator unroll_disable */
      if (!gen_busy[slice * 256 + slot] && !model.slot_open[slice * 256 + slot]) return slot;
    end
    return -1;
  endfunction

  function automatic void push_packets(int key, bit want_ack);
    foreach (gen_order_queue[key][i]) queue_packet(key, gen_order_queue[key][i], want_ack);
    gen_order_queue[key].delete();
  endfunction

  function automatic void push_ack(int key, int count, logic [1:0] status);
    wack_queue.push_back(wack_pack(gen_conn[key], gen_msn[key][5:0], 8'(key % 256), count, status));
  endfunction

  task automatic wait_queues_empty();
    while (desc_fifo.size() != 0 || wack_queue.size() != 0 || desc_valid || wack_valid) @(posedge clk);
  endtask

  task automatic wait_posted(input int key, input int timeout);
    int waited;
    waited = 0;
    while (gen_busy[key]) begin
      @(posedge clk);
      if (++waited > timeout) begin
        fail($sformatf("slot %0d of slice %0d (conn %0d msn %0d) did not post within %0d cycles", key % 256, key / 256,
                       gen_conn[key], gen_msn[key], timeout));
        return;
      end
    end
  endtask

  task automatic wait_complete(input int key, input int timeout);
    int waited;
    waited = 0;
    while (!model.complete(key)) begin
      @(posedge clk);
      if (++waited > timeout) begin
        fail($sformatf("slot %0d of slice %0d did not complete within %0d cycles", key % 256, key / 256, timeout));
        return;
      end
    end
  endtask

  // Window of a connection at a settled moment
  task automatic check_window_word(input int conn);
    logic [63:0] data;
    ring_read(conn % 4 + 1, 16'h2000 + 16'(conn / 4), 2'b00, model.window_value(conn % 4, conn / 4),
              64'hffff_ffff_ffff_ffff, data);
  endtask

  // Done bits found already set, which legal traffic never causes
  task automatic check_window_errors();
    logic [63:0] data;
    for (int slice = 0; slice < 4; slice++) begin
      /* verilator unroll_disable */
      ring_read(slice + 1, 16'h0001, 2'b00, 64'(16'(model.window_errors[slice])), 64'hffff_ffff_ffff_ffff, data);
    end
    phase("window_errors of every slice match the model");
  endtask

  // Window and head of a connection at a settled moment
  task automatic check_window(input int conn);
    logic [63:0] data;
    ring_read(conn % 4 + 1, 16'h2000 + 16'(conn / 4), 2'b00, model.window_value(conn % 4, conn / 4),
              64'hffff_ffff_ffff_ffff, data);
    ring_read(conn % 4 + 1, 16'h3000 + 16'(conn / 4), 2'b00, 64'(model.head[conn]), 64'hffff_ffff_ffff_ffff, data);
  endtask

  // Count RAM rows against the model
  task automatic check_ack_rows_body(input int first, input int count);
    logic [63:0] data;
    for (int row = first; row < first + count; row++) begin
      /* verilator unroll_disable */
      ring_read(5, 16'h1000 + 16'(row), 2'b00, model.ack_count_row(row), 64'hffff_ffff_ffff_ffff, data);
    end
  endtask

  // Descriptor and entry rates of the generated traffic over a window. The entries of the
  // window's messages are timed from their mean latency at both ends of the window, which
  // removes the spread of the acknowledgment delay from the entry rate.
  task automatic measure_rates(input longint window, output longint desc_rate, output longint cqe_rate,
                               output longint mean_latency);
    longint desc_start;
    int     count;
    int     ends;
    longint first_sum;
    longint last_sum;
    real    span;
    desc_start = desc_transfers;
    window_latency.delete();
    window_open = 1;
    wait_cycles(int'(window));
    window_open = 0;
    desc_rate = per_kcycle(desc_transfers - desc_start, window);
    gen_on = 0;
    drain(1, 20000);
    count = window_latency.size();
    ends = count / 8;
    first_sum = 0;
    last_sum = 0;
    if (count < 64) fail($sformatf("only %0d messages in a rate window", count));
    for (int i = 0; i < ends; i++) begin
      first_sum += window_latency[i];
      last_sum += window_latency[count - ends + i];
    end
    foreach (window_latency[i]) if (window_latency[i] < 0) fail("an entry of a rate window never left");
    if (ends == 0) ends = 1;
    span = real'(window) + real'(last_sum - first_sum) / real'(ends);
    cqe_rate = longint'(real'(count) * 1000.0 / span);

    // Entries cannot leave faster than their descriptors came over the window
    if (cqe_rate > per_kcycle(count, window)) cqe_rate = per_kcycle(count, window);
    mean_latency = (first_sum + last_sum) / (2 * ends);
    phase($sformatf("window of %0d cycles: %0d descriptors; mean latency %0d cycles at its start, %0d at its end",
                    window, count, first_sum / ends, last_sum / ends));
  endtask

  // Rate of transfers over a window, scaled to 1,000 cycles
  function automatic longint per_kcycle(longint count, longint cycles);
    return (count * 1000 + cycles / 2) / cycles;
  endfunction


  // Long checks run in one process each, so that their code exists once
  int service_request;
  int service_first;
  int service_second;

  initial service_request = 0;

  initial begin
    forever begin
      @(posedge clk);
      case (service_request)
        1: drain_body(service_first[0], service_second);
        2: clear_counters_body();
        3: check_identities_body();
        4: check_ack_rows_body(service_first, service_second);
        5: check_traffic_counters_body();
        default: ;
      endcase
      service_request = 0;
    end
  end

  task automatic run_service(input int request, input int first, input int second);
    wait (service_request == 0);
    service_first = first;
    service_second = second;
    service_request = request;
    wait (service_request == 0);
  endtask

  task automatic drain(input bit expect_all, input int timeout);
    run_service(1, int'(expect_all), timeout);
  endtask

  task automatic clear_counters();
    run_service(2, 0, 0);
  endtask

  task automatic check_traffic_counters();
    run_service(5, 0, 0);
  endtask

  task automatic check_identities();
    run_service(3, 0, 0);
  endtask

  task automatic check_ack_rows(input int first, input int count);
    run_service(4, first, count);
  endtask
