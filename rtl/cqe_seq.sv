// Completion sequencer

module cqe_seq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         wack_valid,
  output logic         wack_ready,
  input  logic [31:0]  wack_data,

  output logic         cqe_valid,
  input  logic         cqe_ready,
  output logic [255:0] cqe_data,

  input  logic [3:0]   ctx_valid,
  output logic [3:0]   ctx_ready,
  input  logic [31:0]  ctx_slot,
  input  logic [255:0] ctx_data,

  input  logic [3:0]   post_valid,
  output logic [3:0]   post_ready,
  input  logic [167:0] post_data,

  output logic [3:0]   fwd_valid,
  output logic [127:0] fwd_data,

  input  logic [3:0]   rr_valid,
  output logic [3:0]   rr_ready,
  input  logic [87:0]  rr_data,

  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out
);

  // Scan chains are stitched later in the flow
  assign scan_out = 4'd0;

  // Synchronize both resets
  logic core_reset_n_sync;
  logic ring_reset_n_sync;
  logic core_reset;
  logic ring_reset;

  cqe_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n_sync)
  );

  cqe_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_n_sync)
  );

  assign core_reset = !core_reset_n_sync;
  assign ring_reset = !ring_reset_n_sync;

  // Ring node
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [63:0] reg_wdata_unused;
  logic        reg_done;
  logic [63:0] reg_rdata;
  logic [1:0]  reg_status;

  cqe_ring_node u_ring_node (
    .ring_clk   (ring_clk),
    .ring_reset (ring_reset),
    .node_id    (3'd5),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .clk        (clk),
    .core_reset (core_reset),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata_unused),
    .reg_done   (reg_done),
    .reg_rdata  (reg_rdata),
    .reg_status (reg_status)
  );

  // Registers
  logic        wack_event;
  logic        reread_event;
  logic        cqe_event;
  logic        ring_read;
  logic [6:0]  ring_row;
  logic        ring_row_valid;
  logic [63:0] ring_row_data;

  cqe_seq_regs u_regs (
    .clk            (clk),
    .reset          (core_reset),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status),
    .wack_event     (wack_event),
    .reread_event   (reread_event),
    .cqe_event      (cqe_event),
    .ring_read      (ring_read),
    .ring_row       (ring_row),
    .ring_row_valid (ring_row_valid),
    .ring_row_data  (ring_row_data)
  );

  // Acknowledgment path and count RAM
  logic        count_read;
  logic [6:0]  count_read_row;
  logic [63:0] count_read_data;
  logic        count_write;
  logic [6:0]  count_write_row;
  logic [63:0] count_write_data;
  logic [63:0] count_write_mask;

  cqe_seq_ack u_ack (
    .clk              (clk),
    .reset            (core_reset),
    .test_mode        (test_mode),
    .wack_valid       (wack_valid),
    .wack_ready       (wack_ready),
    .wack_data        (wack_data),
    .rr_valid         (rr_valid),
    .rr_ready         (rr_ready),
    .rr_data          (rr_data),
    .fwd_valid        (fwd_valid),
    .fwd_data         (fwd_data),
    .ring_read        (ring_read),
    .ring_row         (ring_row),
    .ring_row_valid   (ring_row_valid),
    .ring_row_data    (ring_row_data),
    .wack_event       (wack_event),
    .reread_event     (reread_event),
    .count_read       (count_read),
    .count_read_row   (count_read_row),
    .count_read_data  (count_read_data),
    .count_write      (count_write),
    .count_write_row  (count_write_row),
    .count_write_data (count_write_data),
    .count_write_mask (count_write_mask)
  );

  cqe_sram_1r1w_128x64 u_ackcnt (
    .clk        (clk),
    .read       (count_read),
    .read_addr  (count_read_row),
    .read_data  (count_read_data),
    .write      (count_write),
    .write_addr (count_write_row),
    .write_data (count_write_data),
    .write_mask (count_write_mask)
  );

  // Release path and context banks
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [31:0]  bank_addr;
  logic [255:0] bank_wdata;
  logic [255:0] bank_rdata;

  cqe_seq_release u_release (
    .clk         (clk),
    .reset       (core_reset),
    .test_mode   (test_mode),
    .ctx_valid   (ctx_valid),
    .ctx_ready   (ctx_ready),
    .ctx_slot    (ctx_slot),
    .ctx_data    (ctx_data),
    .post_valid  (post_valid),
    .post_ready  (post_ready),
    .post_data   (post_data),
    .cqe_valid   (cqe_valid),
    .cqe_ready   (cqe_ready),
    .cqe_data    (cqe_data),
    .cqe_event   (cqe_event),
    .bank_enable (bank_enable),
    .bank_write  (bank_write),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata)
  );

  cqe_sram_1rw_256x64 u_ctx0 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[7:0]),
    .wdata  (bank_wdata[63:0]),
    .rdata  (bank_rdata[63:0])
  );

  cqe_sram_1rw_256x64 u_ctx1 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[15:8]),
    .wdata  (bank_wdata[127:64]),
    .rdata  (bank_rdata[127:64])
  );

  cqe_sram_1rw_256x64 u_ctx2 (
    .clk    (clk),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .addr   (bank_addr[23:16]),
    .wdata  (bank_wdata[191:128]),
    .rdata  (bank_rdata[191:128])
  );

  cqe_sram_1rw_256x64 u_ctx3 (
    .clk    (clk),
    .enable (bank_enable[3]),
    .write  (bank_write[3]),
    .addr   (bank_addr[31:24]),
    .wdata  (bank_wdata[255:192]),
    .rdata  (bank_rdata[255:192])
  );

endmodule
