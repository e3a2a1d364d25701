// Descriptor distributor

module cqe_dist (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  output logic [3:0]   slice_valid,
  input  logic [3:0]   slice_ready,
  output logic [511:0] slice_data,
  output logic         desc_transfer,
  output logic         desc_stall
);

  logic         port_transfer;
  logic [1:0]   port_slice;
  logic         held_valid;
  logic         held_valid_next;
  logic [127:0] held_data;
  logic [1:0]   held_slice;
  logic         held_clk;
  logic         park;
  logic         push_wanted;
  logic [1:0]   push_slice;
  logic [127:0] push_data;
  logic [3:0]   push;
  logic [3:0]   room;
  logic [3:0]   slice_seen;
  logic         started;

  // Steer the port or the held descriptor
  // The held register is the one skid entry of the port. A descriptor whose
  // slice buffer is full waits there, and desc_ready stays low until it moves.
  assign port_transfer = desc_valid && desc_ready;
  assign port_slice = desc_data[9:8];
  assign held_slice = held_data[9:8];
  assign push_wanted = held_valid || port_transfer;
  assign push_slice = held_valid ? held_slice : port_slice;
  assign push_data = held_valid ? held_data : desc_data;
  assign park = port_transfer && !room[port_slice];
  assign held_valid_next = park || (held_valid && !room[held_slice]);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      push[k] = push_wanted && room[k] && (push_slice == 2'(k));
    end
  end

  // Hold a blocked descriptor
  cqe_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (park),
    .test_mode (test_mode),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= desc_data;
  end

  // Wait for every slice to finish its sweep
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_seen <= 4'd0;
      started <= 1'b0;
    end else begin
      slice_seen <= slice_seen | slice_ready;
      started <= &slice_seen;
    end
  end

  // Drive the port handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      desc_ready <= 1'b0;
      desc_transfer <= 1'b0;
      desc_stall <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      desc_ready <= started && !held_valid_next;
      desc_transfer <= port_transfer;
      desc_stall <= desc_valid && !desc_ready;
    end
  end

  // Buffer each slice
  for (genvar k = 0; k < 4; k++) begin : g_slice
    cqe_dist_buffer u_buffer (
      .clk       (clk),
      .reset     (reset),
      .test_mode (test_mode),
      .push      (push[k]),
      .push_data (push_data),
      .room      (room[k]),
      .out_valid (slice_valid[k]),
      .out_ready (slice_ready[k]),
      .out_data  (slice_data[128 * k +: 128])
    );
  end

endmodule
