// Distributor slice buffer

module cqe_dist_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         push,
  input  logic [127:0] push_data,
  output logic         room,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data
);

  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         pop;
  logic         head_from_tail;
  logic         head_load;
  logic         tail_load;
  logic         full;
  logic         head_clk;
  logic         tail_clk;
  logic [127:0] tail_data;

  // Decide the moves
  assign pop = out_valid && out_ready;
  assign room = (count != 2'd2);
  assign head_from_tail = (count == 2'd2) && pop;
  assign head_load = head_from_tail || (push && ((count == 2'd0) || pop));
  assign tail_load = push && (count == 2'd1) && !pop;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      out_valid <= 1'b0;
      full <= 1'b0;
    end else begin
      count <= count_next;
      out_valid <= (count_next != 2'd0);
      full <= (count_next == 2'd2);
    end
  end

  // Check that a push always finds room
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && !room));
    end
  end

  // Gate the entry clocks
  cqe_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  cqe_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .test_mode (test_mode),
    .gated_clk (tail_clk)
  );

  // Load the entries
  // Select on a full buffer alone, since the head then loads only from the
  // tail. A separate flag flop keeps out_ready and the control logic off the
  // wide select.
  always_ff @(posedge head_clk) begin
    if (full) begin
      out_data <= tail_data;
    end else begin
      out_data <= push_data;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= push_data;
  end

endmodule
