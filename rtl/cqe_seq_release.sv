// Completion release path

module cqe_seq_release (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  input  logic [3:0]   ctx_valid,
  output logic [3:0]   ctx_ready,
  input  logic [31:0]  ctx_slot,
  input  logic [255:0] ctx_data,

  input  logic [3:0]   post_valid,
  output logic [3:0]   post_ready,
  input  logic [167:0] post_data,

  output logic         cqe_valid,
  input  logic         cqe_ready,
  output logic [255:0] cqe_data,
  output logic         cqe_event,

  output logic [3:0]   bank_enable,
  output logic [3:0]   bank_write,
  output logic [31:0]  bank_addr,
  output logic [255:0] bank_wdata,
  input  logic [255:0] bank_rdata
);

  // Context inputs
  logic [3:0]   ctx_waiting;
  logic [3:0]   ctx_pop;
  logic [71:0]  ctx_head [4];
  logic [1:0]   ctx_bank [4];
  logic [5:0]   ctx_row [4];
  logic [63:0]  ctx_word [4];
  logic [1:0]   ctx_entry_valid [4];
  logic [143:0] ctx_entry_data [4];

  for (genvar k = 0; k < 4; k++) begin : g_ctx
    cqe_seq_skid #(
      .WIDTH (72)
    ) u_ctx_skid (
      .clk         (clk),
      .reset       (reset),
      .test_mode   (test_mode),
      .hold        (1'b0),
      .in_valid    (ctx_valid[k]),
      .in_ready    (ctx_ready[k]),
      .in_data     ({ctx_data[64*k +: 64], ctx_slot[8*k +: 8]}),
      .out_valid   (ctx_waiting[k]),
      .out_ready   (ctx_pop[k]),
      .out_data    (ctx_head[k]),
      .entry_valid (ctx_entry_valid[k]),
      .entry_data  (ctx_entry_data[k])
    );

    assign ctx_bank[k] = ctx_head[k][1:0] ^ ctx_head[k][3:2] ^ ctx_head[k][5:4] ^ ctx_head[k][7:6];
    assign ctx_row[k] = ctx_head[k][7:2];
    assign ctx_word[k] = ctx_head[k][71:8];
  end

  // Pick one context a cycle for its bank queue
  // A queue with a context already staged for it takes another only while it has two free entries.
  logic [3:0]  queue_full;
  logic [3:0]  queue_nearly_full;
  logic [3:0]  queue_closed;
  logic [3:0]  ctx_request;
  logic [3:0]  ctx_grant;
  logic        stage;
  logic [1:0]  stage_slice;
  logic [1:0]  stage_bank;
  logic [5:0]  stage_row;
  logic [63:0] stage_data;
  logic        stage_valid;
  logic        stage_clock;
  logic [1:0]  push_bank;
  logic [7:0]  push_addr;
  logic [63:0] push_data;
  logic [3:0]  queue_push;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      queue_closed[b] = queue_full[b] || (queue_nearly_full[b] && stage_valid && push_bank == 2'(b));
    end
    for (int k = 0; k < 4; k++) begin
      ctx_request[k] = ctx_waiting[k] && !queue_closed[ctx_bank[k]];
    end
  end

  cqe_seq_arbiter u_ctx_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (ctx_request),
    .advance (1'b1),
    .grant   (ctx_grant)
  );

  always_comb begin
    stage_slice = 2'd0;
    stage_bank = 2'd0;
    stage_row = 6'd0;
    stage_data = 64'd0;
    for (int k = 0; k < 4; k++) begin
      if (ctx_grant[k]) begin
        stage_slice = 2'(k);
        stage_bank = ctx_bank[k];
        stage_row = ctx_row[k];
        stage_data = ctx_word[k];
      end
    end
  end

  assign stage = |ctx_grant;
  assign ctx_pop = ctx_grant;

  // Stage the context for the push
  // A post that passes the skid check reads one cycle later, when a staged context is already queued.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage;
    end
  end

  cqe_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage),
    .test_mode (test_mode),
    .gated_clk (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    push_bank <= stage_bank;
    push_addr <= {stage_slice, stage_row};
    push_data <= stage_data;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      queue_push[b] = stage_valid && push_bank == 2'(b);
    end
  end

  // Post inputs
  logic [3:0]  post_waiting;
  logic [3:0]  post_pop;
  logic [41:0] post_head [4];
  logic [7:0]  post_slot [4];
  logic [1:0]  post_entry_valid_unused [4];
  logic [83:0] post_entry_data_unused [4];

  for (genvar k = 0; k < 4; k++) begin : g_post
    cqe_seq_skid #(
      .WIDTH (42)
    ) u_post_skid (
      .clk         (clk),
      .reset       (reset),
      .test_mode   (test_mode),
      .hold        (1'b0),
      .in_valid    (post_valid[k]),
      .in_ready    (post_ready[k]),
      .in_data     (post_data[42*k +: 42]),
      .out_valid   (post_waiting[k]),
      .out_ready   (post_pop[k]),
      .out_data    (post_head[k]),
      .entry_valid (post_entry_valid_unused[k]),
      .entry_data  (post_entry_data_unused[k])
    );

    assign post_slot[k] = post_head[k][7:0];
  end

  // Hold a post while its context still waits in the skid buffer of its slice, where no lookup can see it.
  logic [3:0] context_pending;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      context_pending[k] = 1'b0;
      for (int i = 0; i < 2; i++) begin
        if (ctx_entry_valid[k][i] && ctx_entry_data[k][72*i +: 8] == post_slot[k]) begin
          context_pending[k] = 1'b1;
        end
      end
    end
  end

  // Launch a post when the FIFO has room for it and all in flight
  logic [2:0] fifo_occupancy;
  logic       read_valid;
  logic       lookup_valid;
  logic       credit;
  logic [3:0] post_request;
  logic [3:0] post_grant;
  logic       launch;

  assign credit = {1'b0, fifo_occupancy} + {3'd0, read_valid} + {3'd0, lookup_valid} < 4'd4;
  assign post_request = (credit ? post_waiting : 4'b0000) & ~context_pending;

  cqe_seq_arbiter u_post_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (post_request),
    .advance (1'b1),
    .grant   (post_grant)
  );

  assign launch = |post_grant;
  assign post_pop = post_grant;

  // Select the launched post
  logic [1:0]  launch_slice;
  logic [41:0] launch_post;
  logic [1:0]  launch_bank;

  always_comb begin
    launch_slice = 2'd0;
    launch_post = 42'd0;
    for (int k = 0; k < 4; k++) begin
      if (post_grant[k]) begin
        launch_slice = 2'(k);
        launch_post = post_head[k];
      end
    end
  end

  assign launch_bank = launch_post[1:0] ^ launch_post[3:2] ^ launch_post[5:4] ^ launch_post[7:6];

  // Read stage registers
  logic        read_clock;
  logic [1:0]  read_slice;
  logic [1:0]  read_bank;
  logic [41:0] read_post;
  logic [7:0]  read_addr;
  logic [3:0]  bank_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= launch;
    end
  end

  cqe_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (launch),
    .test_mode (test_mode),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_slice <= launch_slice;
    read_bank <= launch_bank;
    read_post <= launch_post;
  end

  // Read the context bank
  assign read_addr = {read_slice, read_post[7:2]};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = read_valid && read_bank == 2'(b);
    end
  end

  // Look up the bank queue in the cycle of the bank read
  // A context found queued now is missing from the read data, because the read keeps the bank from draining.
  logic [3:0]  queue_hit;
  logic [63:0] queue_data [4];

  // Lookup stage registers
  logic        lookup_clock;
  logic [1:0]  lookup_slice;
  logic [1:0]  lookup_bank;
  logic [41:0] lookup_post;
  logic        lookup_hit;
  logic [63:0] lookup_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= read_valid;
    end
  end

  cqe_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (read_valid),
    .test_mode (test_mode),
    .gated_clk (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lookup_slice <= read_slice;
    lookup_bank <= read_bank;
    lookup_post <= read_post;
    lookup_hit <= queue_hit[read_bank];
    lookup_data <= queue_data[read_bank];
  end

  // Bank queues
  for (genvar b = 0; b < 4; b++) begin : g_bank
    cqe_seq_ctx_queue u_queue (
      .clk         (clk),
      .reset       (reset),
      .test_mode   (test_mode),
      .push        (queue_push[b]),
      .push_addr   (push_addr),
      .push_data   (push_data),
      .full        (queue_full[b]),
      .nearly_full (queue_nearly_full[b]),
      .read        (bank_read[b]),
      .read_addr   (read_addr),
      .lookup_addr (read_addr),
      .lookup_hit  (queue_hit[b]),
      .lookup_data (queue_data[b]),
      .sram_enable (bank_enable[b]),
      .sram_write  (bank_write[b]),
      .sram_addr   (bank_addr[8*b +: 8]),
      .sram_wdata  (bank_wdata[64*b +: 64])
    );
  end

  // Assemble the entry
  logic [63:0]  context_word;
  logic [107:0] entry;

  always_comb begin
    if (lookup_hit) begin
      context_word = lookup_data;
    end else begin
      context_word = bank_rdata[64*lookup_bank +: 64];
    end
  end

  assign entry = {
    context_word[31:0],
    context_word[51:32],
    lookup_post[35:24],
    context_word[63:56],
    lookup_post[23:16],
    lookup_post[39:36],
    context_word[55:52],
    lookup_post[41:40],
    lookup_post[15:8],
    lookup_slice,
    lookup_post[7:0]
  };

  // Output FIFO
  logic [107:0] out_entry;

  cqe_seq_fifo #(
    .WIDTH (108)
  ) u_fifo (
    .clk       (clk),
    .reset     (reset),
    .test_mode (test_mode),
    .push      (lookup_valid),
    .push_data (entry),
    .occupancy (fifo_occupancy),
    .out_valid (cqe_valid),
    .out_ready (cqe_ready),
    .out_data  (out_entry)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      cqe_event <= 1'b0;
    end else begin
      cqe_event <= cqe_valid && cqe_ready;
    end
  end

  // Place the fields, reserved bits 0
  assign cqe_data[27:0] = out_entry[27:0];
  assign cqe_data[31:28] = 4'd0;
  assign cqe_data[59:32] = out_entry[55:28];
  assign cqe_data[63:60] = 4'd0;
  assign cqe_data[83:64] = out_entry[75:56];
  assign cqe_data[95:84] = 12'd0;
  assign cqe_data[127:96] = out_entry[107:76];
  assign cqe_data[255:128] = 128'd0;

endmodule
