// Four-state reset testbench

`timescale 1ps / 1ps

module cqe_reset_tb;

  localparam int CORE_HALF_PS = 588;
  localparam int RING_HALF_PS = 2500;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;

  // Reset reaches the logic on the third edge, and one more covers the partition spread
  localparam int SETTLE_CYCLES = 4;
  localparam int SYNC_CYCLES = 2;

  // Ready stays low through the sweeps after release
  localparam int CONN_SWEEP_CYCLES = 256;
  localparam int COUNT_SWEEP_CYCLES = 128;

  // End of run, with margin after the longer sweep
  localparam int END_CYCLE = CORE_RESET_CYCLES + 300;

  localparam int OUTPUTS = 24;

`ifdef LEVEL_SLICE
  localparam string LEVEL = "cqe_slice";
  localparam bit HAS_COUNT_RAM = 1'b0;
  localparam bit HAS_CONN_STATE = 1'b1;
`elsif LEVEL_SEQ
  localparam string LEVEL = "cqe_seq";
  localparam bit HAS_COUNT_RAM = 1'b1;
  localparam bit HAS_CONN_STATE = 1'b0;
`else
  localparam string LEVEL = "cqe_top";
  localparam bit HAS_COUNT_RAM = 1'b1;
  localparam bit HAS_CONN_STATE = 1'b1;
`endif

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic test_mode;
  logic sink_ready;
  string run_name;

  int core_cycle;
  int ring_cycle;

  // Check windows, in cycles of each clock from time 0
  logic core_in_reset;
  logic conn_sweep;
  logic count_sweep;
  logic ring_in_reset;

  assign core_in_reset = core_cycle <= CORE_RESET_CYCLES + SYNC_CYCLES;
  assign conn_sweep = core_cycle <= CORE_RESET_CYCLES + CONN_SWEEP_CYCLES;
  assign count_sweep = core_cycle <= CORE_RESET_CYCLES + COUNT_SWEEP_CYCLES;
  assign ring_in_reset = ring_cycle <= RING_RESET_CYCLES + SYNC_CYCLES;

  // Failure records by output
  string    output_name [OUTPUTS];
  int       unknown_count [OUTPUTS];
  realtime  unknown_first [OUTPUTS];
  int       active_count [OUTPUTS];
  realtime  active_first [OUTPUTS];
  logic     end_failed [OUTPUTS];
  int       high_cycle [OUTPUTS];
  logic     is_data [OUTPUTS];
  int       used_outputs;
  string    data_unknown_list;

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CORE_HALF_PS) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_HALF_PS) ring_clk = ~ring_clk;
  end

  // Resets, each low for its minimum length
  // Icarus takes the else branch of an if on X, so a flop that has no reset term but loads a known input
  // while its synchronizer is still X can look reset in a partition run. The top run chains the partitions
  // and sees such a flop through its neighbours.
  initial begin
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset_check: %s: rst_n released at %0.3f ns after %0d clk cycles", run_name, $realtime / 1000.0,
             CORE_RESET_CYCLES);
  end

  initial begin
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("reset_check: %s: ring_rst_n released at %0.3f ns after %0d ring_clk cycles", run_name,
             $realtime / 1000.0, RING_RESET_CYCLES);
  end

  // Record one control output
  // A value that must be low fails when it is anything but 0, unknown bits included.
  task automatic control(input int index, input string name, input logic [255:0] value, input logic must_be_low);
    output_name[index] = name;
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0) begin
        unknown_first[index] = $realtime;
      end
      unknown_count[index]++;
    end else if (value != '0 && high_cycle[index] == 0) begin
      high_cycle[index] = core_cycle;
    end
    if (must_be_low && value !== '0) begin
      if (active_count[index] == 0) begin
        active_first[index] = $realtime;
      end
      active_count[index]++;
    end
  endtask

  // Record one data output, which can be unknown only while its valid is 0
  task automatic data(input int index, input string name, input logic [255:0] value, input logic valid);
    output_name[index] = name;
    is_data[index] = 1'b1;
    if (valid !== 1'b0 && $isunknown(value)) begin
      if (unknown_count[index] == 0) begin
        unknown_first[index] = $realtime;
      end
      unknown_count[index]++;
    end
  endtask

  // Note data outputs left unknown at the end
  task automatic data_at_end(input string name, input logic [255:0] value);
    if ($isunknown(value)) begin
      data_unknown_list = {data_unknown_list, " ", name};
    end
  endtask

  // Require a ready to be up after the sweep
  task automatic ready_at_end(input int index, input logic value);
    if (value !== 1'b1) begin
      end_failed[index] = 1'b1;
    end else begin
      $display("reset_check: %s: %s high from cycle %0d, %0d cycles after release", run_name, output_name[index],
               high_cycle[index], high_cycle[index] - CORE_RESET_CYCLES);
    end
  endtask

`ifdef LEVEL_SLICE

  logic [3:0]   scan_out;
  logic         in_ready;
  logic         ctx_valid;
  logic [7:0]   ctx_slot;
  logic [63:0]  ctx_data;
  logic         post_valid;
  logic [41:0]  post_data;
  logic         rr_valid;
  logic [21:0]  rr_data;
  logic [7:0]   ring_out;

  cqe_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .slice_id   (2'd0),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (128'd0),
    .ctx_valid  (ctx_valid),
    .ctx_ready  (sink_ready),
    .ctx_slot   (ctx_slot),
    .ctx_data   (ctx_data),
    .post_valid (post_valid),
    .post_ready (sink_ready),
    .post_data  (post_data),
    .fwd_valid  (1'b0),
    .fwd_data   (32'd0),
    .rr_valid   (rr_valid),
    .rr_ready   (sink_ready),
    .rr_data    (rr_data),
    .ring_in    (8'd0),
    .ring_out   (ring_out)
  );

  // Treat ctx_slot, ctx_data, post_data and rr_data as data, because the sequencer takes them only with
  // their valid. ring_out has no valid and carries the frame start bit, so it is checked as control.
  task automatic check_core;
    control(0, "in_ready", in_ready, conn_sweep);
    control(1, "ctx_valid", ctx_valid, 1'b1);
    control(2, "post_valid", post_valid, 1'b1);
    control(3, "rr_valid", rr_valid, 1'b1);
    control(4, "scan_out", scan_out, 1'b0);
    data(5, "ctx_slot", ctx_slot, ctx_valid);
    data(6, "ctx_data", ctx_data, ctx_valid);
    data(7, "post_data", post_data, post_valid);
    data(8, "rr_data", rr_data, rr_valid);
  endtask

  task automatic check_ring;
    control(9, "ring_out", ring_out, ring_in_reset);
  endtask

  task automatic check_end;
    ready_at_end(0, in_ready);
    data_at_end("ctx_slot", ctx_slot);
    data_at_end("ctx_data", ctx_data);
    data_at_end("post_data", post_data);
    data_at_end("rr_data", rr_data);
  endtask

`elsif LEVEL_SEQ

  logic [3:0]   scan_out;
  logic         wack_ready;
  logic         cqe_valid;
  logic [255:0] cqe_data;
  logic [3:0]   ctx_ready;
  logic [3:0]   post_ready;
  logic [3:0]   fwd_valid;
  logic [127:0] fwd_data;
  logic [3:0]   rr_ready;
  logic [7:0]   ring_out;

  cqe_seq dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .wack_valid (1'b0),
    .wack_ready (wack_ready),
    .wack_data  (32'd0),
    .cqe_valid  (cqe_valid),
    .cqe_ready  (sink_ready),
    .cqe_data   (cqe_data),
    .ctx_valid  (4'd0),
    .ctx_ready  (ctx_ready),
    .ctx_slot   (32'd0),
    .ctx_data   (256'd0),
    .post_valid (4'd0),
    .post_ready (post_ready),
    .post_data  (168'd0),
    .fwd_valid  (fwd_valid),
    .fwd_data   (fwd_data),
    .rr_valid   (4'd0),
    .rr_ready   (rr_ready),
    .rr_data    (88'd0),
    .ring_in    (8'd0),
    .ring_out   (ring_out)
  );

  // Treat cqe_data and each slice's fwd_data as data, because the receiver takes them only with cqe_valid
  // or that slice's fwd_valid bit. ring_out has no valid, so it is checked as control.
  task automatic check_core;
    control(0, "wack_ready", wack_ready, count_sweep);
    control(1, "cqe_valid", cqe_valid, 1'b1);
    control(2, "ctx_ready", ctx_ready, core_in_reset);
    control(3, "post_ready", post_ready, core_in_reset);
    control(4, "fwd_valid", fwd_valid, 1'b1);
    control(5, "rr_ready", rr_ready, core_in_reset);
    control(6, "scan_out", scan_out, 1'b0);
    data(7, "cqe_data", cqe_data, cqe_valid);
    for (int slice = 0; slice < 4; slice++) begin
      data(8 + slice, $sformatf("fwd_data[%0d]", slice), fwd_data[32 * slice +: 32], fwd_valid[slice]);
    end
  endtask

  task automatic check_ring;
    control(12, "ring_out", ring_out, ring_in_reset);
  endtask

  task automatic check_end;
    ready_at_end(0, wack_ready);
    data_at_end("cqe_data", cqe_data);
    data_at_end("fwd_data", fwd_data);
  endtask

`else

  logic [21:0]  scan_out;
  logic         desc_ready;
  logic         wack_ready;
  logic         cqe_valid;
  logic [255:0] cqe_data;
  logic [7:0]   ring_out;

  cqe_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (22'd0),
    .scan_out   (scan_out),
    .desc_valid (1'b0),
    .desc_ready (desc_ready),
    .desc_data  (128'd0),
    .wack_valid (1'b0),
    .wack_ready (wack_ready),
    .wack_data  (32'd0),
    .cqe_valid  (cqe_valid),
    .cqe_ready  (sink_ready),
    .cqe_data   (cqe_data),
    .ring_in    (8'd0),
    .ring_out   (ring_out)
  );

  // Treat cqe_data as data, because the host takes it only with cqe_valid. ring_out has no valid and
  // carries the frame start bit, so it is checked as control.
  task automatic check_core;
    control(0, "desc_ready", desc_ready, conn_sweep);
    control(1, "wack_ready", wack_ready, count_sweep);
    control(2, "cqe_valid", cqe_valid, 1'b1);
    control(3, "scan_out", scan_out, 1'b0);
    data(4, "cqe_data", cqe_data, cqe_valid);
  endtask

  task automatic check_ring;
    control(5, "ring_out", ring_out, ring_in_reset);
  endtask

  task automatic check_end;
    ready_at_end(0, desc_ready);
    ready_at_end(1, wack_ready);
    data_at_end("cqe_data", cqe_data);
  endtask

`endif

  // Set the controls and clear the records
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    if (!$value$plusargs("sink_ready=%d", sink_ready)) begin
      sink_ready = 1'b1;
    end
    run_name = $sformatf("%s, sink ready %0d", LEVEL, sink_ready);
    core_cycle = 0;
    ring_cycle = 0;
    used_outputs = 0;
    data_unknown_list = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      output_name[index] = "";
      unknown_count[index] = 0;
      active_count[index] = 0;
      end_failed[index] = 1'b0;
      high_cycle[index] = 0;
      is_data[index] = 1'b0;
    end
    $display("reset_check: %s: both resets low, inputs idle, clk %0d ps, ring_clk %0d ps", run_name,
             2 * CORE_HALF_PS, 2 * RING_HALF_PS);
  end

  // Sample the ring domain in the middle of its cycle
  always @(negedge ring_clk) begin
    ring_cycle++;
    if (ring_cycle >= SETTLE_CYCLES) begin
      check_ring();
    end
  end

  // Sample the core domain and end the run
  always @(negedge clk) begin
    core_cycle++;
    if (core_cycle == SETTLE_CYCLES) begin
      $display("reset_check: %s: checking outputs from %0.3f ns", run_name, $realtime / 1000.0);
    end
    if (core_cycle == CORE_RESET_CYCLES + SYNC_CYCLES) begin
      $display("reset_check: %s: reset window over at cycle %0d", run_name, core_cycle);
    end
    if (core_cycle == CORE_RESET_CYCLES + COUNT_SWEEP_CYCLES && HAS_COUNT_RAM) begin
      $display("reset_check: %s: count RAM sweep window over at cycle %0d", run_name, core_cycle);
    end
    if (core_cycle == CORE_RESET_CYCLES + CONN_SWEEP_CYCLES && HAS_CONN_STATE) begin
      $display("reset_check: %s: connection state sweep window over at cycle %0d", run_name, core_cycle);
    end
    if (core_cycle >= SETTLE_CYCLES) begin
      check_core();
    end
    if (core_cycle == END_CYCLE) begin
      check_end();
      report();
      $finish(0);
    end
  end

  // Print failures and the verdict
  task automatic report;
    int    failed;
    string detail;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (output_name[index] != "") begin
        used_outputs++;
      end
      detail = "";
      if (unknown_count[index] != 0) begin
        detail = {detail, ", unknown"};
        if (is_data[index]) begin
          detail = {detail, " while its valid is not 0"};
        end
        detail = {detail, $sformatf(" in %0d samples from %0.3f ns", unknown_count[index],
                                    unknown_first[index] / 1000.0)};
      end
      if (active_count[index] != 0) begin
        detail = {detail, $sformatf(", not 0 where it must be low in %0d samples from %0.3f ns",
                                    active_count[index], active_first[index] / 1000.0)};
      end
      if (end_failed[index]) begin
        detail = {detail, ", not 1 at the end of the run"};
      end
      if (detail != "") begin
        failed++;
        $display("FAIL %s: %s%s", run_name, output_name[index], detail.substr(1, detail.len() - 1));
      end
    end
    $display("reset_check: %s: end of run at cycle %0d (%0.3f ns), %0d outputs checked, %0d failed", run_name,
             core_cycle, $realtime / 1000.0, used_outputs, failed);
    if (data_unknown_list != "") begin
      $display("reset_check: %s: unknown data with valid 0 at the end:%s", run_name, data_unknown_list);
    end
    if (failed == 0 && used_outputs > 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL");
    end
  endtask

endmodule
