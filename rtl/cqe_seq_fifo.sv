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
  // so that the port drives only out_valid, taken_move and the select registers of the output copies.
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

  // Show the words from two copies of the output register
  // out_ready comes from the port late in the cycle. As the load enable of one output register it passed a
  // buffer tree to 108 flops and missed setup at SS by 24.7 ps, and as the enable of its clock gate it missed
  // by 36 ps, since the gate's enable is checked ahead of the gated branch. It now sets only the select
  // registers, which pick the shown copy behind the flops. The copy not shown while out_valid is 1 loads the
  // next word every cycle, and a transfer shows it, so each copy's gate opens from registers alone. While
  // out_valid is 0 both copies load, as the one register did, and the first is shown. In reset both gates
  // shut and the select holds, so that the port keeps its word as the one register kept it.
  localparam int GROUPS = 9;
  localparam int GROUP_WIDTH = (WIDTH + GROUPS - 1) / GROUPS;

  logic [WIDTH-1:0]  next_word;
  logic [WIDTH-1:0]  copy_data [2];
  logic [1:0]        copy_load;
  logic [1:0]        copy_clock;
  logic [GROUPS-1:0] show_first;
  logic [GROUPS-1:0] show_second;

  assign next_word = stored ? store_data[read_pointer_now] : push_data;

  // One pair of select registers for each group of output bits, each pair the complement of the other, so
  // that each drives a few bits. A pair's own value feeds back, which keeps synthesis from merging the pairs.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!reset) begin
        if (!out_valid) begin
          show_first[g] <= 1'b1;
          show_second[g] <= 1'b0;
        end else begin
          show_first[g] <= show_first[g] ^ out_ready;
          show_second[g] <= show_second[g] ^ out_ready;
        end
      end
    end
  end

  assign copy_load[0] = !reset && (!out_valid || show_second[0]);
  assign copy_load[1] = !reset && (!out_valid || show_first[0]);

  for (genvar c = 0; c < 2; c++) begin : g_copy
    cqe_clock_gate u_copy_gate (
      .clk       (clk),
      .enable    (copy_load[c]),
      .test_mode (test_mode),
      .gated_clk (copy_clock[c])
    );

    logic [WIDTH-1:0] held;

    always_ff @(posedge copy_clock[c]) begin
      held <= next_word;
    end

    assign copy_data[c] = held;
  end

  always_comb begin
    for (int b = 0; b < WIDTH; b++) begin
      out_data[b] = (show_first[b / GROUP_WIDTH] && copy_data[0][b]) || (show_second[b / GROUP_WIDTH] && copy_data[1][b]);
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
