// Completion output FIFO

module cqe_seq_fifo #(
  parameter int WIDTH = 108
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic [2:0]       occupancy,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int STORAGE = 3;

  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       store_fill;
  logic             taken_move;
  logic [2:0]       store_load;
  logic [2:0]       store_clock;
  logic [WIDTH-1:0] store_data [STORAGE];

  // Write every pushed word into the storage
  // A word that goes straight to the output register is passed over by the read pointer in the same cycle.
  always_comb begin
    for (int i = 0; i < STORAGE; i++) begin
      store_load[i] = push && write_pointer == 2'(i);
    end
  end

  for (genvar i = 0; i < STORAGE; i++) begin : g_store
    cqe_clock_gate u_store_gate (
      .clk       (clk),
      .enable    (store_load[i]),
      .test_mode (test_mode),
      .gated_clk (store_clock[i])
    );

    logic [WIDTH-1:0] held;

    always_ff @(posedge store_clock[i]) begin
      held <= push_data;
    end

    assign store_data[i] = held;
  end

  // Apply the move of the last transfer
  // The read pointer and the fill count take a move caused by out_ready one cycle late, through taken_move,
  // so that the port drives only out_valid, taken_move and the output register's load enable.
  logic [1:0] read_pointer_now;
  logic [2:0] store_fill_now;
  logic       stored;
  logic       fresh;
  logic       idle_move;
  logic [1:0] read_pointer_step;

  assign read_pointer_now = taken_move ? ((read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1) : read_pointer;
  assign store_fill_now = taken_move ? {1'b0, store_fill[2:1]} : store_fill;
  assign stored = store_fill_now[0];
  assign fresh = stored || push;
  assign idle_move = !out_valid && fresh;
  assign read_pointer_step = (read_pointer_now == 2'd2) ? 2'd0 : read_pointer_now + 2'd1;

  // Load the output register
  // The load enable is a plain mux, because out_ready comes from the port late in the cycle. The clock still
  // passes a gate, open whenever the core is out of reset, so that these registers see the same insertion delay
  // as the gated registers that set the port's mean clock arrival.
  logic out_clock;

  cqe_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (!reset),
    .test_mode (test_mode),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (!out_valid || out_ready) begin
      out_data <= stored ? store_data[read_pointer_now] : push_data;
    end
  end

  // Track the words, fill count as a thermometer code
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      taken_move <= 1'b0;
      store_fill <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      out_valid <= (out_valid && !out_ready) || fresh;
      taken_move <= out_valid && out_ready && fresh;
      if (push && !idle_move) begin
        store_fill <= {store_fill_now[1:0], 1'b1};
      end else if (idle_move && !push) begin
        store_fill <= {1'b0, store_fill_now[2:1]};
      end else begin
        store_fill <= store_fill_now;
      end
      if (push) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      read_pointer <= idle_move ? read_pointer_step : read_pointer_now;
    end
  end

  assign occupancy = {2'b00, out_valid} + {2'b00, store_fill_now[0]} + {2'b00, store_fill_now[1]} + {2'b00, store_fill_now[2]};

endmodule
