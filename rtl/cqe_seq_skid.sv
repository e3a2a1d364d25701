// Two-entry input skid buffer

module cqe_seq_skid #(
  parameter int WIDTH = 32
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_mode,
  input  logic               hold,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [WIDTH-1:0]   in_data,
  output logic               out_valid,
  input  logic               out_ready,
  output logic [WIDTH-1:0]   out_data,
  output logic [1:0]         entry_valid,
  output logic [2*WIDTH-1:0] entry_data
);

  logic             pop;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       unload;
  logic [1:0]       occupied;
  logic [1:0]       entry_clock;
  logic [WIDTH-1:0] entry [2];

  assign pop = out_valid && out_ready;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      unload[i] = pop && read_pointer == 1'(i);
    end
  end

  // Open the free entry under the write pointer, from registers alone. The
  // port's valid would reach the gate's enable too late, since the gate sits
  // above the leaf buffers. A free entry takes whatever the port holds until
  // a push marks it occupied.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic open;

    assign open = write_pointer == 1'(i) && !occupied[i];

    cqe_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (open),
      .test_mode (test_mode),
      .gated_clk (entry_clock[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= in_data;
    end

    assign entry[i] = stored;
    assign entry_data[WIDTH*i +: WIDTH] = stored;
  end

  // Track occupancy and order
  // The next state is formed for both values of in_valid from registers alone, and in_valid, which comes from
  // the port late in the cycle, only picks one of them ahead of each register. The kept wires stop synthesis
  // from folding in_valid back into the logic ahead of the pick.
  (* keep *) logic [1:0] occupied_if_push;
  (* keep *) logic [1:0] occupied_if_idle;
  (* keep *) logic       in_ready_if_push;
  (* keep *) logic       in_ready_if_idle;
  (* keep *) logic       write_pointer_if_push;

  assign occupied_if_idle = occupied & ~unload;
  assign occupied_if_push = occupied_if_idle | ({in_ready && write_pointer, in_ready && !write_pointer});
  assign in_ready_if_push = !hold && !(&occupied_if_push);
  assign in_ready_if_idle = !hold && !(&occupied_if_idle);
  assign write_pointer_if_push = write_pointer ^ in_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      occupied <= in_valid ? occupied_if_push : occupied_if_idle;
      write_pointer <= in_valid ? write_pointer_if_push : write_pointer;
      read_pointer <= read_pointer ^ pop;
      in_ready <= in_valid ? in_ready_if_push : in_ready_if_idle;
    end
  end

  assign out_valid = occupied[read_pointer];
  assign out_data = entry[read_pointer];
  assign entry_valid = occupied;

endmodule
