// Acknowledgment count and forward

module cqe_seq_ack (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  input  logic         wack_valid,
  output logic         wack_ready,
  input  logic [31:0]  wack_data,

  input  logic [3:0]   rr_valid,
  output logic [3:0]   rr_ready,
  input  logic [87:0]  rr_data,

  output logic [3:0]   fwd_valid,
  output logic [127:0] fwd_data,

  input  logic         ring_read,
  input  logic [6:0]   ring_row,
  output logic         ring_row_valid,
  output logic [63:0]  ring_row_data,

  output logic         wack_event,
  output logic         reread_event,

  output logic         count_read,
  output logic [6:0]   count_read_row,
  input  logic [63:0]  count_read_data,
  output logic         count_write,
  output logic [6:0]   count_write_row,
  output logic [63:0]  count_write_data,
  output logic [63:0]  count_write_mask
);

  // Count RAM sweep
  logic       sweeping;
  logic [6:0] sweep_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_row <= 7'd0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 7'd1;
      if (sweep_row == 7'd127) begin
        sweeping <= 1'b0;
      end
    end
  end

  // Acknowledgment input
  logic        wack_waiting;
  logic        wack_pop;
  logic [31:0] wack_head;
  logic [1:0]  wack_entry_valid_unused;
  logic [63:0] wack_entry_data_unused;

  cqe_seq_skid #(
    .WIDTH (32)
  ) u_wack_skid (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .hold        (sweeping),
    .in_valid    (wack_valid),
    .in_ready    (wack_ready),
    .in_data     (wack_data),
    .out_valid   (wack_waiting),
    .out_ready   (wack_pop),
    .out_data    (wack_head),
    .entry_valid (wack_entry_valid_unused),
    .entry_data  (wack_entry_data_unused)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      wack_event <= 1'b0;
    end else begin
      wack_event <= wack_valid && wack_ready;
    end
  end

  // Reread requests, one register per slice
  logic [3:0]  rr_push;
  logic [3:0]  rr_pop;
  logic [3:0]  rr_full;
  logic [3:0]  rr_full_next;
  logic [3:0]  rr_clock;
  logic [21:0] rr_entry [4];

  assign rr_push = rr_valid & rr_ready;
  assign rr_full_next = (rr_full & ~rr_pop) | rr_push;

  // Open an empty request register from its own state, not from the port's
  // valid, which would reach the gate too late. It takes whatever the port
  // holds until a push marks it full.
  for (genvar k = 0; k < 4; k++) begin : g_rr
    cqe_clock_gate u_rr_gate (
      .clk       (clk),
      .enable    (!rr_full[k]),
      .test_mode (test_mode),
      .gated_clk (rr_clock[k])
    );

    logic [21:0] stored;

    always_ff @(posedge rr_clock[k]) begin
      stored <= rr_data[22*k +: 22];
    end

    assign rr_entry[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rr_full <= 4'b0000;
      rr_ready <= 4'b0000;
    end else begin
      rr_full <= rr_full_next;
      rr_ready <= sweeping ? 4'b0000 : ~rr_full_next;
    end
  end

  // Pick the user of the read port
  logic       issue_ring;
  logic       issue_reread;
  logic       issue_wack;
  logic       rr_turn;
  logic       last_reread;
  logic [3:0] rr_grant;

  cqe_seq_arbiter u_rr_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (rr_full),
    .advance (issue_reread),
    .grant   (rr_grant)
  );

  // A reread yields to a waiting acknowledgment after one cycle to avoid starving it.
  assign rr_turn = |rr_full && !(last_reread && wack_waiting);
  assign issue_ring = ring_read;
  assign issue_reread = !ring_read && rr_turn;
  assign issue_wack = !ring_read && !rr_turn && wack_waiting;
  assign rr_pop = issue_reread ? rr_grant : 4'b0000;
  assign wack_pop = issue_wack;
  assign reread_event = issue_reread;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_reread <= 1'b0;
    end else begin
      last_reread <= issue_reread;
    end
  end

  // Select the issued request
  logic [1:0]  reread_slice;
  logic [21:0] reread_request;
  logic [1:0]  issue_slice;
  logic [7:0]  issue_slot;
  logic [7:0]  issue_conn;
  logic [5:0]  issue_msn;
  logic [5:0]  issue_count_m1;
  logic [1:0]  issue_status;

  always_comb begin
    reread_slice = 2'd0;
    reread_request = 22'd0;
    for (int k = 0; k < 4; k++) begin
      if (rr_grant[k]) begin
        reread_slice = 2'(k);
        reread_request = rr_entry[k];
      end
    end
  end

  assign issue_slice = issue_ring ? ring_row[6:5] : (issue_reread ? reread_slice : wack_head[9:8]);
  assign issue_slot = issue_ring ? {ring_row[4:0], 3'b000} : (issue_reread ? reread_request[7:0] : wack_head[7:0]);
  assign issue_conn = issue_reread ? reread_request[15:8] : wack_head[17:10];
  assign issue_msn = issue_reread ? reread_request[21:16] : wack_head[23:18];
  assign issue_count_m1 = wack_head[29:24];
  assign issue_status = issue_reread ? 2'b00 : wack_head[31:30];

  assign count_read = issue_ring || issue_reread || issue_wack;
  assign count_read_row = {issue_slice, issue_slot[7:3]};

  // Read stage registers
  logic       read_ack;
  logic       read_reread;
  logic       read_ring;
  logic       read_clock;
  logic [1:0] read_slice;
  logic [7:0] read_slot;
  logic [7:0] read_conn;
  logic [5:0] read_msn;
  logic [5:0] read_count_m1;
  logic [1:0] read_status;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ack <= 1'b0;
      read_reread <= 1'b0;
      read_ring <= 1'b0;
    end else begin
      read_ack <= issue_wack;
      read_reread <= issue_reread;
      read_ring <= issue_ring;
    end
  end

  cqe_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (count_read),
    .test_mode (test_mode),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_slice <= issue_slice;
    read_slot <= issue_slot;
    read_conn <= issue_conn;
    read_msn <= issue_msn;
    read_count_m1 <= issue_count_m1;
    read_status <= issue_status;
  end

  // Merge the two updates that the read could not see
  logic       write_valid;
  logic [6:0] write_row;
  logic [2:0] write_lane;
  logic [7:0] write_value;
  logic       written_valid;
  logic [6:0] written_row;
  logic [2:0] written_lane;
  logic [7:0] written_value;
  logic [6:0] read_row;
  logic [7:0] row_lane [8];
  logic [7:0] lane_count;
  logic [7:0] new_count;

  assign read_row = {read_slice, read_slot[7:3]};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (write_valid && write_row == read_row && write_lane == 3'(j)) begin
        row_lane[j] = write_value;
      end else if (written_valid && written_row == read_row && written_lane == 3'(j)) begin
        row_lane[j] = written_value;
      end else begin
        row_lane[j] = count_read_data[8*j +: 8];
      end
    end
  end

  // Add the acknowledged writes
  assign lane_count = row_lane[read_slot[2:0]];
  assign new_count = read_ack ? lane_count + {2'b00, read_count_m1} + 8'd1 : lane_count;

  // Forward registers, one per slice
  logic [3:0] forward;
  logic [3:0] forward_clock;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      forward[k] = (read_ack || read_reread) && read_slice == 2'(k);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_forward
    cqe_clock_gate u_forward_gate (
      .clk       (clk),
      .enable    (forward[k]),
      .test_mode (test_mode),
      .gated_clk (forward_clock[k])
    );

    logic [31:0] forward_word;

    always_ff @(posedge forward_clock[k]) begin
      forward_word <= {read_status, new_count, read_msn, read_conn, read_slot};
    end

    assign fwd_data[32*k +: 32] = forward_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fwd_valid <= 4'b0000;
    end else begin
      fwd_valid <= forward;
    end
  end

  // Write back the new count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      write_valid <= read_ack;
      written_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_row <= read_row;
    write_lane <= read_slot[2:0];
    write_value <= new_count;
    written_row <= write_row;
    written_lane <= write_lane;
    written_value <= write_value;
  end

  always_comb begin
    count_write = write_valid;
    count_write_row = write_row;
    count_write_data = {8{write_value}};
    for (int j = 0; j < 8; j++) begin
      count_write_mask[8*j +: 8] = (write_lane == 3'(j)) ? 8'hff : 8'h00;
    end
    if (sweeping) begin
      count_write = 1'b1;
      count_write_row = sweep_row;
      count_write_data = 64'd0;
      count_write_mask = {64{1'b1}};
    end
  end

  // Ring read result
  logic ring_clock;

  cqe_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (read_ring),
    .test_mode (test_mode),
    .gated_clk (ring_clock)
  );

  // Answer a read made during the sweep with zero, since the row may not be swept yet and nothing counts until
  // the sweep ends
  logic read_swept;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_swept <= 1'b0;
    end else begin
      read_swept <= sweeping;
    end
  end

  always_ff @(posedge ring_clock) begin
    for (int j = 0; j < 8; j++) begin
      ring_row_data[8*j +: 8] <= read_swept ? 8'd0 : row_lane[j];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_row_valid <= 1'b0;
    end else begin
      ring_row_valid <= read_ring;
    end
  end

endmodule
