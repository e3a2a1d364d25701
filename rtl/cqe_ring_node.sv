// Register ring node

module cqe_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [2:0]  node_id,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  input  logic        clk,
  input  logic        core_reset,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [63:0] reg_wdata,
  input  logic        reg_done,
  input  logic [63:0] reg_rdata,
  input  logic [1:0]  reg_status
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_RECEIVE,
    STATE_ISSUE,
    STATE_REQUEST,
    STATE_RESPOND,
    STATE_SEND
  } ring_state_t;

  // Ring side
  ring_state_t ring_state;
  logic [3:0]  frame_count;
  logic [3:0]  send_count;
  logic        frame_start;
  logic        frame_for_node;
  logic        take_frame;
  logic        ring_gap;
  logic        access_write;
  logic [79:0] frame_body;
  logic [1:0]  response_status;
  logic        request;
  logic        acknowledge_sync;
  logic        core_down_sync;
  logic        issue_refused;
  logic        request_answered;
  logic        request_abandoned;

  // Core side
  logic        request_sync;
  logic        armed;
  logic        busy;
  logic        withdrawn;
  logic        start;
  logic        acknowledge;
  logic        core_down;
  logic [1:0]  answer_status;
  logic [63:0] answer_data;

  // Track frame boundaries on the input
  assign frame_start = (frame_count == 4'd0) && ring_in[7];
  assign frame_for_node = frame_start && !ring_in[6] && (ring_in[5:3] == node_id);
  assign take_frame = frame_for_node && (ring_state == STATE_IDLE);
  assign ring_gap = (frame_count == 4'd0) && !ring_in[7];

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      frame_count <= 4'd0;
    end else if (frame_start) begin
      frame_count <= 4'd10;
    end else if (frame_count != 4'd0) begin
      frame_count <= frame_count - 4'd1;
    end
  end

  // Decide the access outcome
  assign issue_refused = (ring_state == STATE_ISSUE) && core_down_sync;
  assign request_answered = (ring_state == STATE_REQUEST) && acknowledge_sync;
  assign request_abandoned = (ring_state == STATE_REQUEST) && !acknowledge_sync && core_down_sync;

  // Sequence the access
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_state <= STATE_IDLE;
      request <= 1'b0;
      send_count <= 4'd0;
    end else begin
      case (ring_state)
        STATE_IDLE: begin
          if (take_frame) begin
            ring_state <= STATE_RECEIVE;
          end
        end
        STATE_RECEIVE: begin
          if (frame_count == 4'd1) begin
            ring_state <= STATE_ISSUE;
          end
        end
        STATE_ISSUE: begin
          if (core_down_sync) begin
            ring_state <= STATE_RESPOND;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            ring_state <= STATE_REQUEST;
          end
        end
        STATE_REQUEST: begin
          if (request_answered || request_abandoned) begin
            request <= 1'b0;
            ring_state <= STATE_RESPOND;
          end
        end
        STATE_RESPOND: begin
          if (ring_gap) begin
            send_count <= 4'd10;
            ring_state <= STATE_SEND;
          end
        end
        STATE_SEND: begin
          send_count <= send_count - 4'd1;
          if (send_count == 4'd1) begin
            ring_state <= STATE_IDLE;
          end
        end
        default: begin
          ring_state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Hold the request and build the response
  // The data half of the frame body takes the answer on the edge where the
  // request falls. The core samples the body only on a fresh request, so it
  // still crosses as a held bus.
  always_ff @(posedge ring_clk) begin
    if (take_frame) begin
      access_write <= ring_in[2];
    end

    if (ring_state == STATE_RECEIVE) begin
      frame_body <= {frame_body[71:0], ring_in};
    end else if (issue_refused || request_abandoned) begin
      frame_body[63:0] <= 64'd0;
    end else if (request_answered) begin
      frame_body[63:0] <= answer_data;
    end else if (ring_state == STATE_SEND) begin
      frame_body <= {frame_body[71:0], 8'h00};
    end

    if (issue_refused || request_abandoned) begin
      response_status <= 2'b01;
    end else if (request_answered) begin
      response_status <= answer_status;
    end
  end

  // Drive the ring output
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out <= 8'h00;
    end else if ((ring_state == STATE_RESPOND) && ring_gap) begin
      ring_out <= {2'b11, node_id, access_write, response_status};
    end else if (ring_state == STATE_SEND) begin
      ring_out <= frame_body[79:72];
    end else if (take_frame || (ring_state == STATE_RECEIVE)) begin
      ring_out <= 8'h00;
    end else begin
      ring_out <= ring_in;
    end
  end

  // Synchronize the handshake
  cqe_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  cqe_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  cqe_sync u_core_down_sync (
    .clk (ring_clk),
    .d   (core_down),
    .q   (core_down_sync)
  );

  // Flag the core reset to the ring side
  always_ff @(posedge clk) begin
    core_down <= core_reset;
  end

  // Start an access on a fresh request
  // Serve a request only after it has been seen low, so that one left high
  // across a core reset is not served. An access whose request fell while it
  // ran gets no acknowledge, because a later request may already be waiting.
  assign start = request_sync && armed && !busy && !acknowledge;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reg_req <= 1'b0;
      armed <= 1'b0;
      busy <= 1'b0;
      withdrawn <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      reg_req <= start;

      if (!request_sync) begin
        armed <= 1'b1;
      end else if (start) begin
        armed <= 1'b0;
      end

      if (start) begin
        busy <= 1'b1;
      end else if (reg_done) begin
        busy <= 1'b0;
      end

      if (start) begin
        withdrawn <= 1'b0;
      end else if (busy && !request_sync) begin
        withdrawn <= 1'b1;
      end

      if (busy && reg_done) begin
        acknowledge <= request_sync && !withdrawn;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Capture the request
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reg_write <= 1'b0;
      reg_addr <= 16'd0;
    end else if (start) begin
      reg_write <= access_write;
      reg_addr <= frame_body[79:64];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      reg_wdata <= frame_body[63:0];
    end
  end

  // Capture the answer
  always_ff @(posedge clk) begin
    if (busy && reg_done) begin
      answer_status <= reg_status;
      if (reg_write || (reg_status != 2'b00)) begin
        answer_data <= 64'd0;
      end else begin
        answer_data <= reg_rdata;
      end
    end
  end

endmodule
