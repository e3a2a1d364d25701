// Context bank write queue

module cqe_seq_ctx_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  input  logic        push,
  input  logic [7:0]  push_addr,
  input  logic [63:0] push_data,
  output logic        full,
  output logic        nearly_full,

  input  logic        read,
  input  logic [7:0]  read_addr,

  input  logic [7:0]  lookup_addr,
  output logic        lookup_hit,
  output logic [63:0] lookup_data,

  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_addr,
  output logic [63:0] sram_wdata
);

  localparam int DEPTH = 8;

  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [7:0]  read_select;
  logic [3:0]  count;
  logic [2:0]  write_index;
  logic        empty;
  logic        head_live;
  logic        drain;
  logic        pop;
  logic [7:0]  live;
  logic [7:0]  load;
  logic [7:0]  entry_clock;
  logic [7:0]  entry_addr [DEPTH];
  logic [63:0] entry_data [DEPTH];
  logic [7:0]  head_addr;
  logic [63:0] head_data;

  assign write_index = write_pointer[2:0];
  assign count = write_pointer - read_pointer;
  assign empty = count == 4'd0;
  assign full = count[3];
  assign nearly_full = count >= 4'd7;

  // Select the head by a one-hot copy of the read index
  // Decoded from read_pointer, the select put 286 loads on read_pointer[1], which reached the bank's write data
  // through a chain of four buffers, 588 ps at SS.
  always_comb begin
    head_addr = 8'd0;
    head_data = 64'd0;
    for (int i = 0; i < DEPTH; i++) begin
      head_addr = head_addr | (read_select[i] ? entry_addr[i] : 8'd0);
      head_data = head_data | (read_select[i] ? entry_data[i] : 64'd0);
    end
  end

  // Write the head to the bank when no post reads it
  assign head_live = |(live & read_select);
  assign drain = !empty && head_live && !read;
  assign pop = !empty && (!head_live || !read);

  assign sram_enable = read || drain;
  assign sram_write = drain;
  assign sram_addr = read ? read_addr : head_addr;
  assign sram_wdata = head_data;

  // Store a pushed context
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      load[i] = push && write_index == 3'(i);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    cqe_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (load[i]),
      .test_mode (test_mode),
      .gated_clk (entry_clock[i])
    );

    logic [7:0]  stored_addr;
    logic [63:0] stored_data;

    always_ff @(posedge entry_clock[i]) begin
      stored_addr <= push_addr;
      stored_data <= push_data;
    end

    assign entry_addr[i] = stored_addr;
    assign entry_data[i] = stored_data;
  end

  // A pushed context retires any older entry of its address to keep a lookup to one match.
  always_ff @(posedge clk) begin
    if (reset) begin
      live <= 8'd0;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      read_select <= 8'd1;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (load[i]) begin
          live[i] <= 1'b1;
        end else if (pop && read_select[i]) begin
          live[i] <= 1'b0;
        end else if (push && entry_addr[i] == push_addr) begin
          live[i] <= 1'b0;
        end
      end
      write_pointer <= write_pointer + {3'd0, push};
      read_pointer <= read_pointer + {3'd0, pop};
      if (pop) begin
        read_select <= {read_select[6:0], read_select[7]};
      end
    end
  end

  // Look up a queued context
  always_comb begin
    lookup_hit = 1'b0;
    lookup_data = 64'd0;
    for (int i = 0; i < DEPTH; i++) begin
      if (live[i] && entry_addr[i] == lookup_addr) begin
        lookup_hit = 1'b1;
        lookup_data = lookup_data | entry_data[i];
      end
    end
  end

endmodule
