// Completion queue engine top

module cqe_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [21:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [21:0]  scan_out,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  input  logic         wack_valid,
  output logic         wack_ready,
  input  logic [31:0]  wack_data,
  output logic         cqe_valid,
  input  logic         cqe_ready,
  output logic [255:0] cqe_data,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out
);

  logic         core_reset_n_sync;
  logic         core_reset;
  logic         ring_reset_n_sync;
  logic         ring_reset;

  logic [3:0]   in_valid;
  logic [3:0]   in_ready;
  logic [511:0] in_data;
  logic         desc_transfer;
  logic         desc_stall;

  logic [3:0]   ctx_valid;
  logic [3:0]   ctx_ready;
  logic [31:0]  ctx_slot;
  logic [255:0] ctx_data;
  logic [3:0]   post_valid;
  logic [3:0]   post_ready;
  logic [167:0] post_data;
  logic [3:0]   fwd_valid;
  logic [127:0] fwd_data;
  logic [3:0]   rr_valid;
  logic [3:0]   rr_ready;
  logic [87:0]  rr_data;

  logic [7:0]   ring_top_out;
  logic [7:0]   ring_slice_out [4];

  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic         reg_done;
  logic [63:0]  reg_rdata;
  logic [1:0]   reg_status;

  // Synchronize the resets
  cqe_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n_sync)
  );

  assign core_reset = ~core_reset_n_sync;

  cqe_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_n_sync)
  );

  assign ring_reset = ~ring_reset_n_sync;

  // Distribute descriptors
  cqe_dist u_dist (
    .clk           (clk),
    .reset         (core_reset),
    .test_mode     (test_mode),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .slice_valid   (in_valid),
    .slice_ready   (in_ready),
    .slice_data    (in_data),
    .desc_transfer (desc_transfer),
    .desc_stall    (desc_stall)
  );

  // Serve the top registers
  // The top has no wide writable register, so the write data is left open.
  // verilator lint_off PINCONNECTEMPTY
  cqe_ring_node u_ring_node (
    .ring_clk   (ring_clk),
    .ring_reset (ring_reset),
    .node_id    (3'd0),
    .ring_in    (ring_in),
    .ring_out   (ring_top_out),
    .clk        (clk),
    .core_reset (core_reset),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (),
    .reg_done   (reg_done),
    .reg_rdata  (reg_rdata),
    .reg_status (reg_status)
  );
  // verilator lint_on PINCONNECTEMPTY

  cqe_top_regs u_regs (
    .clk           (clk),
    .reset         (core_reset),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .reg_status    (reg_status),
    .desc_transfer (desc_transfer),
    .desc_stall    (desc_stall)
  );

  // Place the slices
  cqe_slice u_slice0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .slice_id   (2'd0),
    .in_valid   (in_valid[0]),
    .in_ready   (in_ready[0]),
    .in_data    (in_data[127:0]),
    .ctx_valid  (ctx_valid[0]),
    .ctx_ready  (ctx_ready[0]),
    .ctx_slot   (ctx_slot[7:0]),
    .ctx_data   (ctx_data[63:0]),
    .post_valid (post_valid[0]),
    .post_ready (post_ready[0]),
    .post_data  (post_data[41:0]),
    .fwd_valid  (fwd_valid[0]),
    .fwd_data   (fwd_data[31:0]),
    .rr_valid   (rr_valid[0]),
    .rr_ready   (rr_ready[0]),
    .rr_data    (rr_data[21:0]),
    .ring_in    (ring_top_out),
    .ring_out   (ring_slice_out[0])
  );

  cqe_slice u_slice1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .slice_id   (2'd1),
    .in_valid   (in_valid[1]),
    .in_ready   (in_ready[1]),
    .in_data    (in_data[255:128]),
    .ctx_valid  (ctx_valid[1]),
    .ctx_ready  (ctx_ready[1]),
    .ctx_slot   (ctx_slot[15:8]),
    .ctx_data   (ctx_data[127:64]),
    .post_valid (post_valid[1]),
    .post_ready (post_ready[1]),
    .post_data  (post_data[83:42]),
    .fwd_valid  (fwd_valid[1]),
    .fwd_data   (fwd_data[63:32]),
    .rr_valid   (rr_valid[1]),
    .rr_ready   (rr_ready[1]),
    .rr_data    (rr_data[43:22]),
    .ring_in    (ring_slice_out[0]),
    .ring_out   (ring_slice_out[1])
  );

  cqe_slice u_slice2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .slice_id   (2'd2),
    .in_valid   (in_valid[2]),
    .in_ready   (in_ready[2]),
    .in_data    (in_data[383:256]),
    .ctx_valid  (ctx_valid[2]),
    .ctx_ready  (ctx_ready[2]),
    .ctx_slot   (ctx_slot[23:16]),
    .ctx_data   (ctx_data[191:128]),
    .post_valid (post_valid[2]),
    .post_ready (post_ready[2]),
    .post_data  (post_data[125:84]),
    .fwd_valid  (fwd_valid[2]),
    .fwd_data   (fwd_data[95:64]),
    .rr_valid   (rr_valid[2]),
    .rr_ready   (rr_ready[2]),
    .rr_data    (rr_data[65:44]),
    .ring_in    (ring_slice_out[1]),
    .ring_out   (ring_slice_out[2])
  );

  cqe_slice u_slice3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .slice_id   (2'd3),
    .in_valid   (in_valid[3]),
    .in_ready   (in_ready[3]),
    .in_data    (in_data[511:384]),
    .ctx_valid  (ctx_valid[3]),
    .ctx_ready  (ctx_ready[3]),
    .ctx_slot   (ctx_slot[31:24]),
    .ctx_data   (ctx_data[255:192]),
    .post_valid (post_valid[3]),
    .post_ready (post_ready[3]),
    .post_data  (post_data[167:126]),
    .fwd_valid  (fwd_valid[3]),
    .fwd_data   (fwd_data[127:96]),
    .rr_valid   (rr_valid[3]),
    .rr_ready   (rr_ready[3]),
    .rr_data    (rr_data[87:66]),
    .ring_in    (ring_slice_out[2]),
    .ring_out   (ring_slice_out[3])
  );

  // Place the sequencer
  cqe_seq u_seq (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .wack_valid (wack_valid),
    .wack_ready (wack_ready),
    .wack_data  (wack_data),
    .cqe_valid  (cqe_valid),
    .cqe_ready  (cqe_ready),
    .cqe_data   (cqe_data),
    .ctx_valid  (ctx_valid),
    .ctx_ready  (ctx_ready),
    .ctx_slot   (ctx_slot),
    .ctx_data   (ctx_data),
    .post_valid (post_valid),
    .post_ready (post_ready),
    .post_data  (post_data),
    .fwd_valid  (fwd_valid),
    .fwd_data   (fwd_data),
    .rr_valid   (rr_valid),
    .rr_ready   (rr_ready),
    .rr_data    (rr_data),
    .ring_in    (ring_slice_out[3]),
    .ring_out   (ring_out)
  );

  // Leave the top chains to scan insertion
  assign scan_out[21:20] = 2'b00;

endmodule
