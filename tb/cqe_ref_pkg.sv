// Completion queue engine reference model

package cqe_ref_pkg;

  localparam int SLOTS = 1024;
  localparam int CONNS = 1024;

  // Outcome of a descriptor in the model
  typedef enum int {
    DESC_OPENED,
    DESC_ADDED,
    DESC_REPEATED,
    DESC_DROPPED,
    DESC_AMBIGUOUS,
    DESC_BAD
  } desc_result_t;

  // Descriptor fields
  function automatic logic [127:0] desc_pack(
    input logic [9:0]  conn,
    input logic [15:0] msn,
    input logic [7:0]  slot,
    input logic [5:0]  index,
    input logic [5:0]  last,
    input logic [3:0]  opcode,
    input logic [19:0] length,
    input logic [31:0] immediate
  );
    logic [127:0] data;
    data = '0;
    data[7:0] = slot;
    data[17:8] = conn;
    data[23:18] = index;
    data[29:24] = last;
    data[47:32] = msn;
    data[51:48] = opcode;
    data[83:64] = length;
    data[127:96] = immediate;
    return data;
  endfunction

  // Acknowledgment fields
  function automatic logic [31:0] wack_pack(
    input logic [9:0] conn,
    input logic [5:0] msn,
    input logic [7:0] slot,
    input int         count,
    input logic [1:0] status
  );
    logic [31:0] data;
    data[7:0] = slot;
    data[17:8] = conn;
    data[23:18] = msn;
    data[29:24] = 6'(count - 1);
    data[31:30] = status;
    return data;
  endfunction

  // Completion fields that the connection alone does not give
  function automatic logic [3:0] opcode_of(input logic [9:0] conn, input logic [15:0] msn);
    return 4'(conn[3:0] ^ msn[3:0] ^ msn[7:4]);
  endfunction

  // Hash of the connection and MSN in which every output bit depends on every input bit
  function automatic logic [31:0] field_hash(input logic [9:0] conn, input logic [15:0] msn, input logic [31:0] salt);
    logic [31:0] value;
    value = {conn, 6'h2a, msn} ^ salt;
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [19:0] length_of(input logic [9:0] conn, input logic [15:0] msn);
    return 20'(field_hash(conn, msn, 32'h9e3779b9));
  endfunction

  function automatic logic [31:0] immediate_of(input logic [9:0] conn, input logic [15:0] msn);
    return field_hash(conn, msn, 32'h85ebca6b);
  endfunction

  // Context bank of a slot
  function automatic logic [1:0] bank_of(input logic [7:0] slot);
    return slot[1:0] ^ slot[3:2] ^ slot[5:4] ^ slot[7:6];
  endfunction

  class cqe_model;

    // Slot records, index {slice, slot}
    bit          slot_open[SLOTS];
    bit [9:0]    slot_conn[SLOTS];
    bit [15:0]   slot_msn[SLOTS];
    int          slot_packets[SLOTS];
    bit [63:0]   slot_bitmap[SLOTS];
    int          slot_arrived_count[SLOTS];
    bit          slot_arrived[SLOTS];
    bit          slot_acked[SLOTS];
    bit [1:0]    slot_status[SLOTS];
    bit [3:0]    slot_opcode[SLOTS];
    bit [19:0]   slot_length[SLOTS];
    bit [31:0]   slot_immediate[SLOTS];
    longint      slot_complete_cycle[SLOTS];
    longint      slot_open_cycle[SLOTS];
    longint      slot_last_ack_cycle[SLOTS];
    bit [7:0]    slot_lane[SLOTS];
    bit [7:0]    slot_target[SLOTS];
    bit          slot_early[SLOTS];
    bit [1:0]    slot_early_status[SLOTS];
    longint      slot_early_cycle[SLOTS];

    // Connection state
    bit [7:0]    head[CONNS];
    bit [11:0]   cq[CONNS];
    bit [3:0]    flags[CONNS];
    bit [7:0]    start_head[CONNS];
    int          in_flight[CONNS];
    int          slot_by_msn[CONNS][64];
    int          msn_open[CONNS][64];

    // Registers
    longint      desc_count;
    longint      desc_stall_cycles;
    longint      cqe_count;
    longint      wack_count;
    longint      window_errors[4];
    longint      msn_range_errors[4];
    longint      tag_errors[4];
    longint      reread_sure[4];
    longint      reread_possible[4];
    int          partly[4];
    int          partly_peak[4];

    // Statistics
    longint      repeated_packets;
    string       last_error;

    function new();
      reset();
    endfunction

    function void reset();
      for (int key = 0; key < SLOTS; key++) begin
        slot_open[key] = 0;
        slot_conn[key] = '0;
        slot_msn[key] = '0;
        slot_packets[key] = 0;
        slot_bitmap[key] = '0;
        slot_arrived_count[key] = 0;
        slot_arrived[key] = 0;
        slot_acked[key] = 0;
        slot_status[key] = '0;
        slot_opcode[key] = '0;
        slot_length[key] = '0;
        slot_immediate[key] = '0;
        slot_complete_cycle[key] = -1;
        slot_open_cycle[key] = -1;
        slot_last_ack_cycle[key] = -1;
        slot_lane[key] = '0;
        slot_target[key] = '0;
        slot_early[key] = 0;
        slot_early_status[key] = '0;
        slot_early_cycle[key] = -1;
      end
      for (int conn = 0; conn < CONNS; conn++) begin
        head[conn] = '0;
        cq[conn] = '0;
        flags[conn] = '0;
        start_head[conn] = '0;
        in_flight[conn] = 0;
        for (int m = 0; m < 64; m++) begin
          slot_by_msn[conn][m] = -1;
          msn_open[conn][m] = 0;
        end
      end
      desc_count = 0;
      desc_stall_cycles = 0;
      cqe_count = 0;
      wack_count = 0;
      for (int slice = 0; slice < 4; slice++) begin
        window_errors[slice] = 0;
        msn_range_errors[slice] = 0;
        tag_errors[slice] = 0;
        reread_sure[slice] = 0;
        reread_possible[slice] = 0;
        partly[slice] = 0;
        partly_peak[slice] = 0;
      end
      repeated_packets = 0;
      last_error = "";
    endfunction

    function bit complete(int key);
      return slot_open[key] && slot_arrived[key] && slot_acked[key];
    endfunction

    // Count the consecutive complete messages from the head, which the engine may have posted already
    function int ready_run(logic [9:0] conn);
      int run;
      run = 0;
      for (int d = 0; d < 64; d++) begin
        int key;
        bit [7:0] msn8;
        msn8 = head[conn] + 8'(d);
        key = slot_by_msn[conn][msn8[5:0]];
        if (key < 0) break;
        if (slot_msn[key][7:0] != msn8 || !complete(key)) break;
        run++;
      end
      return run;
    endfunction

    // Descriptor transfer
    function desc_result_t on_desc(logic [127:0] data, longint cycle);
      logic [7:0]  slot;
      logic [9:0]  conn;
      logic [5:0]  index;
      logic [5:0]  last;
      logic [15:0] msn;
      int          key;
      int          slice;
      desc_count++;
      slot = data[7:0];
      conn = data[17:8];
      index = data[23:18];
      last = data[29:24];
      msn = data[47:32];
      slice = int'(conn[1:0]);
      key = slice * 256 + int'(slot);

      if (!slot_open[key]) begin
        bit [7:0] ahead;
        int run;
        bit drop;
        ahead = msn[7:0] - head[conn];
        drop = ahead >= 64;
        run = ready_run(conn);
        for (int d = 1; d <= run; d++) begin
          bit [7:0] ahead_d;
          ahead_d = msn[7:0] - head[conn] - 8'(d);
          if ((ahead_d >= 64) != drop) begin
            last_error = $sformatf("descriptor conn %0d msn %0d against a head that may have moved", conn, msn);
            return DESC_AMBIGUOUS;
          end
        end
        if (drop) begin
          msn_range_errors[slice]++;
          return DESC_DROPPED;
        end
        if (index > last) begin
          last_error = $sformatf("descriptor index %0d above last %0d", index, last);
          return DESC_BAD;
        end

        // A second message of an open MSN is defined only while the head cannot reach it
        if (slot_by_msn[conn][msn[5:0]] >= 0 && int'(ahead) <= run) begin
          last_error = $sformatf("conn %0d has msn %0d in flight twice at its head", conn, msn);
          return DESC_AMBIGUOUS;
        end

        // Open the slot
        slot_open[key] = 1;
        slot_conn[key] = conn;
        slot_msn[key] = msn;
        slot_packets[key] = int'(last) + 1;
        slot_bitmap[key] = '0;
        slot_arrived_count[key] = 0;
        slot_arrived[key] = 0;
        slot_status[key] = slot_early_status[key];
        slot_complete_cycle[key] = -1;
        slot_open_cycle[key] = cycle;
        slot_last_ack_cycle[key] = slot_early_cycle[key];
        slot_target[key] = slot_target[key] + 8'(int'(last) + 1);
        slot_acked[key] = slot_early[key] && (slot_lane[key] == slot_target[key]);
        // A descriptor can wait in the engine for long, so any opening may find an early acknowledgment
        reread_possible[slice]++;
        if (slot_early[key]) begin
          if (cycle - slot_early_cycle[key] >= 32) reread_sure[slice]++;
        end
        slot_early[key] = 0;
        slot_early_status[key] = '0;
        slot_early_cycle[key] = -1;
        if (slot_by_msn[conn][msn[5:0]] < 0) slot_by_msn[conn][msn[5:0]] = key;
        msn_open[conn][msn[5:0]]++;
        in_flight[conn]++;
        if (last != 0) begin
          partly[slice]++;
          if (partly[slice] > partly_peak[slice]) partly_peak[slice] = partly[slice];
        end
        add_packet(key, index, data, cycle);
        return DESC_OPENED;
      end

      // Later packet of an open message
      if (slot_conn[key] != conn || slot_msn[key] != msn || slot_packets[key] != int'(last) + 1 || index > last) begin
        last_error = $sformatf("descriptor conn %0d msn %0d slot %0d does not match the open message conn %0d msn %0d",
                               conn, msn, slot, slot_conn[key], slot_msn[key]);
        return DESC_BAD;
      end
      if (slot_bitmap[key][index] || slot_arrived[key]) begin
        repeated_packets++;
        return DESC_REPEATED;
      end
      add_packet(key, index, data, cycle);
      return DESC_ADDED;
    endfunction

    function void add_packet(int key, logic [5:0] index, logic [127:0] data, longint cycle);
      slot_bitmap[key][index] = 1;
      slot_arrived_count[key]++;
      if (index == data[29:24]) begin
        slot_opcode[key] = data[51:48];
        slot_length[key] = data[83:64];
        slot_immediate[key] = data[127:96];
      end
      if (slot_arrived_count[key] == slot_packets[key]) begin
        slot_arrived[key] = 1;
        if (slot_packets[key] > 1) partly[key / 256]--;
        if (slot_acked[key]) mark_complete(key, cycle);
      end
    endfunction

    // Acknowledgment transfer; returns 0 when the stimulus acknowledges more than the message holds
    function bit on_wack(logic [31:0] data, longint cycle);
      logic [7:0] slot;
      logic [9:0] conn;
      int         key;
      int         count;
      wack_count++;
      slot = data[7:0];
      conn = data[17:8];
      count = int'(data[29:24]) + 1;
      key = int'(conn[1:0]) * 256 + int'(slot);
      slot_lane[key] = slot_lane[key] + 8'(count);

      if (!slot_open[key]) begin
        if (!slot_early[key]) slot_early_cycle[key] = cycle;
        slot_early[key] = 1;
        slot_early_status[key] |= data[31:30];
        return 1;
      end
      if (slot_conn[key] != conn || slot_msn[key][5:0] != data[23:18]) begin
        tag_errors[conn[1:0]]++;
        return 1;
      end
      if (slot_acked[key]) begin
        last_error = $sformatf("acknowledgment past the packet count of conn %0d msn %0d slot %0d",
                               conn, slot_msn[key], slot);
        return 0;
      end
      slot_status[key] |= data[31:30];
      slot_last_ack_cycle[key] = cycle;
      if (slot_lane[key] == slot_target[key]) begin
        slot_acked[key] = 1;
        if (slot_arrived[key]) mark_complete(key, cycle);
      end
      return 1;
    endfunction

    // Another complete message of the same MSN has set the done bit, so this one finds it set
    function void mark_complete(int key, longint cycle);
      logic [9:0] conn;
      conn = slot_conn[key];
      slot_complete_cycle[key] = cycle;
      if (msn_open[conn][slot_msn[key][5:0]] > 1 && other_done(key)) window_errors[key / 256]++;
    endfunction

    // Open and complete message of the same connection and MSN in another slot
    function bit other_done(int key);
      for (int other = (key / 256) * 256; other < (key / 256) * 256 + 256; other++) begin
        if (other != key && slot_open[other] && slot_conn[other] == slot_conn[key] &&
            slot_msn[other][7:0] == slot_msn[key][7:0] && complete(other)) return 1;
      end
      return 0;
    endfunction

    // Expected entry of a slot
    function logic [255:0] expected_entry(int key);
      logic [255:0] entry;
      logic [9:0]   conn;
      conn = slot_conn[key];
      entry = '0;
      entry[7:0] = 8'(key % 256);
      entry[17:8] = conn;
      entry[19:18] = slot_status[key];
      entry[23:20] = slot_opcode[key];
      entry[27:24] = flags[conn];
      entry[47:32] = slot_msn[key];
      entry[59:48] = cq[conn];
      entry[83:64] = slot_length[key];
      entry[127:96] = slot_immediate[key];
      return entry;
    endfunction

    // Completion entry transfer; returns an empty string when it is the one expected
    function string on_entry(logic [255:0] entry, longint cycle);
      logic [7:0]   slot;
      logic [9:0]   conn;
      int           key;
      logic [255:0] expected;
      slot = entry[7:0];
      conn = entry[17:8];
      key = int'(conn[1:0]) * 256 + int'(slot);
      if (!slot_open[key])
        return $sformatf("entry conn %0d msn %0d slot %0d for no open message", conn, entry[47:32], slot);
      if (slot_conn[key] != conn)
        return $sformatf("entry slot %0d carries conn %0d, the open message has conn %0d", slot, conn, slot_conn[key]);
      if (!complete(key))
        return $sformatf("entry conn %0d msn %0d slot %0d before its message is complete (arrived %0d acked %0d)",
                         conn, slot_msn[key], slot, slot_arrived[key], slot_acked[key]);
      if (slot_msn[key][7:0] != head[conn])
        return $sformatf("entry conn %0d msn %0d out of order, head is %0d", conn, slot_msn[key], head[conn]);
      expected = expected_entry(key);
      if (entry !== expected)
        return $sformatf("entry conn %0d msn %0d slot %0d fields %h, expected %h",
                         conn, slot_msn[key], slot, entry[127:0], expected[127:0]);
      close_slot(key);
      cqe_count++;
      if (msn_open[conn][head[conn][5:0]] > 1)
        return $sformatf("head of conn %0d reached msn %0d, which is open twice", conn, head[conn]);
      return "";
    endfunction

    function void close_slot(int key);
      logic [9:0] conn;
      conn = slot_conn[key];
      slot_open[key] = 0;
      slot_by_msn[conn][slot_msn[key][5:0]] = -1;
      msn_open[conn][slot_msn[key][5:0]]--;
      in_flight[conn]--;
      head[conn] = head[conn] + 8'd1;
    endfunction

    // Connection state write over the ring
    function bit on_conn_state_write(int slice, int local_conn, logic [63:0] data);
      int conn;
      conn = local_conn * 4 + slice;
      cq[conn] = data[11:0];
      flags[conn] = data[15:12];
      start_head[conn] = data[23:16];
      head[conn] = data[23:16];
      if (in_flight[conn] != 0) begin
        last_error = $sformatf("conn_state write of conn %0d with %0d messages in flight", conn, in_flight[conn]);
        return 0;
      end
      return 1;
    endfunction

    function logic [63:0] conn_state_value(int slice, int local_conn);
      int conn;
      conn = local_conn * 4 + slice;
      return {40'd0, start_head[conn], flags[conn], cq[conn]};
    endfunction

    // Done bits of messages that completed ahead of their head; valid once posting has settled
    function logic [63:0] window_value(int slice, int local_conn);
      logic [63:0] bits;
      int          conn;
      conn = local_conn * 4 + slice;
      bits = '0;
      for (int m = 0; m < 64; m++) begin
        int key;
        key = slot_by_msn[conn][m];
        if (key >= 0 && (complete(key) || other_done(key)) && slot_msn[key][7:0] != head[conn]) bits[m] = 1;
      end
      return bits;
    endfunction

    function logic [63:0] ack_count_row(int row);
      logic [63:0] value;
      for (int lane = 0; lane < 8; lane++) begin
        value[8 * lane +: 8] = slot_lane[(row / 32) * 256 + (row % 32) * 8 + lane];
      end
      return value;
    endfunction

    // Messages that are complete and free to post but have not
    function int missing_entries(bit print);
      int missing;
      missing = 0;
      for (int conn = 0; conn < CONNS; conn++) begin
        int run;
        if (in_flight[conn] == 0) continue;
        run = ready_run(10'(conn));
        if (run > 0) begin
          missing += run;
          if (print) $display("ERROR conn %0d: %0d complete messages from msn[7:0] %0d never posted", conn, run, head[conn]);
        end
      end
      return missing;
    endfunction

    function int open_messages();
      int count;
      count = 0;
      for (int key = 0; key < SLOTS; key++) count += int'(slot_open[key]);
      return count;
    endfunction

  endclass

endpackage
