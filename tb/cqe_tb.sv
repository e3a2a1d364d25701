// Completion queue engine top-level testbench

module cqe_tb;

  import cqe_ref_pkg::*;

  // Clocks
  real     period_ns;
  realtime clk_half;
  realtime ring_half;
  realtime drive_delay;
  logic    clk;
  logic    ring_clk;

  // Generate the core clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    clk_half = period_ns * 1ns / 2.0;

    // Drive the core inputs a quarter period after the edge, as a real sender would, so that
    // registers behind clock gates never race the bench in a zero-delay netlist.
    drive_delay = clk_half / 2.0;
    forever begin
      #(clk_half);
      clk = ~clk;
    end
  end

  // Start the ring clock off the core clock's phase
  initial begin
    ring_clk = 1'b0;
    ring_half = 2.5ns;
    #1.3ns;
    forever begin
      #(ring_half);
      ring_clk = ~ring_clk;
    end
  end

  // Design
  logic         rst_n;
  logic         ring_rst_n;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         wack_valid;
  logic         wack_ready;
  logic [31:0]  wack_data;
  logic         cqe_valid;
  logic         cqe_ready;
  logic [255:0] cqe_data;
  logic [7:0]   ring_in;
  logic [7:0]   ring_out;
  logic [21:0]  scan_out;

  cqe_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (22'd0),
    .scan_out   (scan_out),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .wack_valid (wack_valid),
    .wack_ready (wack_ready),
    .wack_data  (wack_data),
    .cqe_valid  (cqe_valid),
    .cqe_ready  (cqe_ready),
    .cqe_data   (cqe_data),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  // Every task is inlined at each of its calls when built, so loops that call
  // tasks carry a pragma against unrolling and long checks run in one process each.
  `include "cqe_tb_state.svh"
  `include "cqe_tb_core.svh"
  `include "cqe_tb_ring.svh"
  `include "cqe_tb_tasks.svh"
  `include "cqe_tb_cases.svh"
  `include "cqe_tb_tests.svh"

endmodule
