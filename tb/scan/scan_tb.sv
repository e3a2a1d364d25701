// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  localparam int WIDTH = `SCAN_WIDTH;

  logic             clk = 1'b0;
  logic             ring_clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

  // Both clocks at 10 ns, ring_clk a quarter period later
  always #5.0 clk = ~clk;
  initial begin
    #2.5;
    forever #5.0 ring_clk = ~ring_clk;
  end

  `SCAN_DUT dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Chains by scan port; a length of 0 marks a port without a chain
  int chain_length   [WIDTH];
  bit chain_ring     [WIDTH];
  int chain_errors   [WIDTH];
  int chain_first    [WIDTH];
  int chain_measured [WIDTH];

  function automatic string clock_name(input bit ring);
    if (ring) begin
      return "ring_clk";
    end
    return "clk";
  endfunction

  // Flush pattern: 0011 over the chain, zeros over the chain, one marker
  // and zeros again. The marker times the chain.
  function automatic bit pattern(input int length, input int cycle);
    if (cycle < length + 4) begin
      return (cycle % 4) >= 2;
    end
    return cycle == 2 * length + 8;
  endfunction

  function automatic int pattern_cycles(input int length);
    return 3 * length + 13;
  endfunction

  // Shift the chains of one clock
  // Inputs change and outputs are sampled at the falling edge. A bit driven
  // at cycle n leaves a chain of L flops at cycle n + L, inverted once per
  // flop through QN.
  task automatic shift_domain(input bit ring);
    int cycles;
    int length;
    int marker;
    bit expected;
    logic previous [WIDTH];

    cycles = 0;
    for (int port = 0; port < WIDTH; port++) begin
      if (chain_length[port] > 0 && chain_ring[port] == ring
          && chain_length[port] + pattern_cycles(chain_length[port]) > cycles) begin
        cycles = chain_length[port] + pattern_cycles(chain_length[port]);
      end
    end
    if (cycles == 0) begin
      return;
    end
    $display("scan_tb: shifting %0d cycles on %s", cycles, clock_name(ring));
    $fflush;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (ring) begin
        @(negedge ring_clk);
      end else begin
        @(negedge clk);
      end
      for (int port = 0; port < WIDTH; port++) begin
        if (chain_length[port] == 0 || chain_ring[port] != ring) begin
          continue;
        end
        length = chain_length[port];
        marker = 2 * length + 8;

        // Check the output
        if (cycle >= length && cycle < length + pattern_cycles(length)) begin
          expected = pattern(length, cycle - length) ^ (length % 2);
          if (scan_out[port] !== expected) begin
            if (chain_errors[port] == 0) begin
              chain_first[port] = cycle;
            end
            chain_errors[port]++;
          end
        end
        if (cycle > marker && chain_measured[port] < 0 && scan_out[port] !== previous[port]) begin
          chain_measured[port] = cycle - marker;
        end
        previous[port] = scan_out[port];

        // Drive the input
        scan_in[port] = cycle < pattern_cycles(length) ? pattern(length, cycle) : 1'b0;
      end
      if (cycle % 5000 == 4999) begin
        $display("scan_tb: %s cycle %0d of %0d", clock_name(ring), cycle + 1, cycles);
        $fflush;
      end
    end
  endtask

  initial begin : main
    string chain_file;
    int    stream;
    int    port;
    int    ring;
    int    length;
    int    fields;
    int    chains;
    int    failed;
    string verdict;

    for (int index = 0; index < WIDTH; index++) begin
      chain_length[index] = 0;
      chain_errors[index] = 0;
      chain_first[index] = -1;
      chain_measured[index] = -1;
    end

    // Read the chains
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan_tb: no +chains= file given");
    end
    stream = $fopen(chain_file, "r");
    if (stream == 0) begin
      $fatal(1, "scan_tb: cannot open %s", chain_file);
    end
    chains = 0;
    while (!$feof(stream)) begin
      fields = $fscanf(stream, "%d %d %d\n", port, ring, length);
      if (fields == -1) begin
        break;
      end
      if (fields != 3 || port < 0 || port >= WIDTH || length <= 0 || chain_length[port] != 0) begin
        $fatal(1, "scan_tb: bad entry %0d in %s", chains + 1, chain_file);
      end
      chain_length[port] = length;
      chain_ring[port] = ring;
      chains++;
    end
    $fclose(stream);
    if (chains == 0) begin
      $fatal(1, "scan_tb: %s lists no chain", chain_file);
    end
    $display("scan_tb: %0d chains from %s", chains, chain_file);

    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    // Report each chain
    failed = 0;
    for (int index = 0; index < WIDTH; index++) begin
      if (chain_length[index] == 0) begin
        continue;
      end
      verdict = "PASS";
      if (chain_errors[index] > 0 || chain_measured[index] != chain_length[index]) begin
        verdict = "FAIL";
        failed++;
      end
      $display("SCAN CHAIN %0d %s %0d %0d %0d %0d %s", index, clock_name(chain_ring[index]),
               chain_length[index], chain_measured[index], chain_errors[index], chain_first[index], verdict);
    end
    $display("scan_tb: done, %0d of %0d chains failed", failed, chains);
    $finish;
  end

endmodule
