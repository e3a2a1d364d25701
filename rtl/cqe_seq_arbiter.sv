// Round-robin arbiter

module cqe_seq_arbiter (
  input  logic       clk,
  input  logic       reset,
  input  logic [3:0] request,
  input  logic       advance,
  output logic [3:0] grant
);

  logic [3:0] eligible;
  logic [3:0] masked_request;

  // Prefer requesters after the last one served
  assign masked_request = request & eligible;

  always_comb begin
    if (|masked_request) begin
      grant = masked_request & (~masked_request + 4'd1);
    end else begin
      grant = request & (~request + 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      eligible <= 4'b1111;
    end else if (advance && |grant) begin
      eligible <= ~({grant[2:0], 1'b0} - 4'd1);
    end
  end

endmodule
