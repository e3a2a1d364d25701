// Register ring master and monitor

  logic [87:0] ring_rx[$];
  logic [87:0] ring_rx_frame;
  int          ring_rx_count;
  int          ring_epoch;
  bit          ring_started;
  bit          ring_sending;
  longint      ring_send_cycle;
  int          ring_accesses;
  int          ring_last_duration;
  bit          ring_address_noted;

  initial begin
    ring_rx_count = 0;
    ring_rx_frame = '0;
    ring_epoch = 0;
    ring_started = 0;
    ring_sending = 0;
    ring_send_cycle = 0;
    ring_accesses = 0;
    ring_last_duration = 0;
    ring_address_noted = 0;
  end

  // Ring clock process
  always @(posedge ring_clk) begin
    ring_cycle++;

    // Sequence the ring reset
    if (ring_reset_request > 0 && !ring_in_reset) begin
      ring_rst_n <= 1'b0;
      ring_in_reset = 1;
      ring_reset_left = ring_reset_request;
      ring_reset_request = 0;
      ring_fall_cycle = ring_cycle + 1;
      ring_epoch++;
    end else if (ring_in_reset && ring_cycle == ring_fall_cycle + ring_reset_left - 1) begin
      ring_rst_n <= 1'b1;
      ring_in_reset = 0;
      ring_rise_cycle = ring_cycle + 1;
    end

    // Collect frames from ring_out
    if (ring_in_reset || ring_cycle < ring_rise_cycle + 4) begin
      ring_rx_count = 0;
      if (ring_in_reset && ring_cycle >= ring_fall_cycle + 4) ring_started = 1;

      // Expect idle bytes from the fourth cycle of a ring reset until the first frame after it
      if (ring_started && (!ring_in_reset || ring_cycle >= ring_fall_cycle + 4) && ring_out !== 8'h00)
        fail($sformatf("ring_out is %h while the ring is in reset or leaving it", ring_out));
    end else if (ring_started) begin
      if (ring_rx_count == 0) begin
        if (ring_out[7]) begin
          ring_rx_frame = {80'd0, ring_out};
          ring_rx_count = 1;
        end else if (ring_out !== 8'h00) begin
          fail($sformatf("ring_out byte %h outside a frame", ring_out));
        end
      end else begin
        ring_rx_frame = {ring_rx_frame[79:0], ring_out};
        ring_rx_count++;
        if (ring_rx_count == 11) begin
          ring_rx.push_back(ring_rx_frame);
          ring_rx_count = 0;
        end
      end
    end
  end

  // One access at a time, served by a single process to keep the code small
  typedef struct {
    int          node;
    bit          write;
    logic [15:0] addr;
    logic [63:0] wdata;
    bit          check;
    logic [1:0]  want_status;
    logic [63:0] want_data;
    logic [63:0] mask;
  } ring_request_t;

  ring_request_t ring_request;
  bit            ring_request_pending;
  bit            ring_master_taken;
  bit            ring_answered;
  logic [87:0]   ring_response;

  initial begin
    ring_request_pending = 0;
    ring_master_taken = 0;
    ring_answered = 0;
    ring_response = '0;
  end

  // Check the response header; returns its status
  function automatic logic [1:0] ring_check_header(int node, bit write, logic [15:0] addr, logic [87:0] response);
    logic [7:0] head_byte;
    head_byte = response[87:80];
    if (head_byte[7:6] != 2'b11 || head_byte[5:3] != 3'(node) || head_byte[2] != write)
      fail($sformatf("ring: bad response header %h to node %0d write %0d", head_byte, node, write));
    if (response[79:64] != addr && !ring_address_noted) begin
      ring_address_noted = 1;
      $display("NOTE ring response to node %0d carries address %h, the request had %h", node, response[79:64], addr);
    end
    if ((head_byte[1:0] != 2'b00 || write) && response[63:0] != 64'd0)
      fail($sformatf("ring: response data %h to node %0d address %h should be 0", response[63:0], node, addr));
    return head_byte[1:0];
  endfunction

  // Send one request frame, wait for the frame that comes back and check it.
  // Bytes change on the falling edge, away from the edge that samples them.
  initial begin
    forever begin
      logic [87:0] frame;
      int          epoch;
      int          waited;
      bit          aborted;
      ring_request_t request;
      @(posedge ring_clk);
      if (!ring_request_pending) continue;
      request = ring_request;
      frame = {1'b1, 1'b0, 3'(request.node), request.write, 2'b00, request.addr, request.wdata};
      ring_answered = 0;
      ring_response = '0;
      while (ring_in_reset || ring_cycle < ring_rise_cycle + 5 || !ring_started) @(posedge ring_clk);
      epoch = ring_epoch;
      ring_rx.delete();

      // Hold off processes that time from the send cycle until the first byte sets it
      ring_send_cycle = 64'h3fff_ffff_ffff_ffff;
      ring_sending = 1;
      ring_accesses++;
      aborted = 0;
      for (int i = 0; i < 11 && !aborted; i++) begin
        @(negedge ring_clk);
        if (i == 0) ring_send_cycle = ring_cycle + 1;
        if (ring_epoch != epoch) aborted = 1;
        else ring_in = frame[87 - 8 * i -: 8];
      end
      @(negedge ring_clk);
      ring_in = 8'h00;
      waited = 0;
      while (!aborted && ring_rx.size() == 0) begin
        @(posedge ring_clk);
        if (ring_epoch != epoch) aborted = 1;
        waited++;
        if (waited > 3000) begin
          fail($sformatf("ring: no frame came back for node %0d address %h", request.node, request.addr));
          aborted = 1;
        end
      end
      if (!aborted) begin
        ring_response = ring_rx.pop_front();
        ring_answered = 1;
        ring_last_duration = int'(ring_cycle - ring_send_cycle);
      end
      ring_sending = 0;

      if (request.check) begin
        logic [1:0] status;
        string      name;
        name = $sformatf("%s of node %0d address %h", request.write ? "write" : "read", request.node, request.addr);
        if (!ring_answered) begin
          fail($sformatf("ring: %s got no answer", name));
        end else begin
          status = ring_check_header(request.node, request.write, request.addr, ring_response);
          if (status != request.want_status)
            fail($sformatf("ring: %s returned status %b, expected %b", name, status, request.want_status));
          else if ((ring_response[63:0] & request.mask) !== (request.want_data & request.mask))
            fail($sformatf("ring: %s returned %h, expected %h (mask %h)", name, ring_response[63:0],
                           request.want_data, request.mask));
        end
      end
      ring_request_pending = 0;
    end
  end

  task automatic ring_request_run(input int node, input bit write, input logic [15:0] addr, input logic [63:0] wdata,
                                  input bit check, input logic [1:0] want_status, input logic [63:0] want_data,
                                  input logic [63:0] mask);
    // Take the master with a test and set that cannot be interleaved, since background and foreground share it
    forever begin
      if (!ring_master_taken) begin
        ring_master_taken = 1;
        break;
      end
      @(posedge ring_clk);
    end
    ring_request.node = node;
    ring_request.write = write;
    ring_request.addr = addr;
    ring_request.wdata = wdata;
    ring_request.check = check;
    ring_request.want_status = want_status;
    ring_request.want_data = want_data;
    ring_request.mask = mask;
    ring_request_pending = 1;
    wait (!ring_request_pending);
    ring_master_taken = 0;
  endtask

  task automatic ring_access(input int node, input bit write, input logic [15:0] addr, input logic [63:0] wdata,
                             output bit answered, output logic [87:0] response);
    ring_request_run(node, write, addr, wdata, 0, 2'b00, 64'd0, 64'd0);
    answered = ring_answered;
    response = ring_response;
  endtask

  // Read and compare under a mask
  task automatic ring_read(input int node, input logic [15:0] addr, input logic [1:0] want_status,
                           input logic [63:0] want_data, input logic [63:0] mask, output logic [63:0] data);
    ring_request_run(node, 0, addr, 64'd0, 1, want_status, want_data, mask);
    data = ring_response[63:0];
  endtask

  task automatic ring_write(input int node, input logic [15:0] addr, input logic [63:0] wdata, input logic [1:0] want_status);
    ring_request_run(node, 1, addr, wdata, 1, want_status, 64'd0, 64'd0);
  endtask

  // Identity value of a node
  function automatic logic [63:0] identity_of(int node, int lookup_entries);
    if (node >= 1 && node <= 4) return {48'd0, 8'(lookup_entries), 8'(node)};
    return {48'd0, 8'h43, 8'(node)};
  endfunction
