// Sequencer ring registers

module cqe_seq_regs (
  input  logic        clk,
  input  logic        reset,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  output logic        reg_done,
  output logic [63:0] reg_rdata,
  output logic [1:0]  reg_status,

  input  logic        wack_event,
  input  logic        reread_event,
  input  logic        cqe_event,

  output logic        ring_read,
  output logic [6:0]  ring_row,
  input  logic        ring_row_valid,
  input  logic [63:0] ring_row_data
);

  localparam logic [7:0] NODE_NUMBER = 8'd5;
  localparam logic [7:0] IDENTITY_CODE = 8'h43;

  // Decode the address
  logic [3:0]  space;
  logic [11:0] index;
  logic        at_identity;
  logic        at_cqe_count;
  logic        at_wack_count;
  logic        at_reread_count;
  logic        at_ack_count;
  logic        accepted;

  assign space = reg_addr[15:12];
  assign index = reg_addr[11:0];
  assign at_identity = space == 4'h0 && index == 12'h000;
  assign at_cqe_count = space == 4'h0 && index == 12'h001;
  assign at_wack_count = space == 4'h0 && index == 12'h002;
  assign at_reread_count = space == 4'h0 && index == 12'h003;
  assign at_ack_count = space == 4'h1 && index[11:7] == 5'd0;

  always_comb begin
    if (reg_write) begin
      accepted = at_cqe_count || at_wack_count || at_reread_count;
    end else begin
      accepted = at_identity || at_cqe_count || at_wack_count || at_reread_count || at_ack_count;
    end
  end

  // Count RAM rows are read through the acknowledgment path
  assign ring_read = reg_req && !reg_write && at_ack_count;
  assign ring_row = index[6:0];

  // Event counters, cleared by a write
  logic [31:0] cqe_count;
  logic [31:0] wack_count;
  logic [31:0] reread_count;
  logic        clear;

  assign clear = reg_req && reg_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      cqe_count <= 32'd0;
      wack_count <= 32'd0;
      reread_count <= 32'd0;
    end else begin
      if (clear && at_cqe_count) begin
        cqe_count <= {31'd0, cqe_event};
      end else begin
        cqe_count <= cqe_count + {31'd0, cqe_event};
      end
      if (clear && at_wack_count) begin
        wack_count <= {31'd0, wack_event};
      end else begin
        wack_count <= wack_count + {31'd0, wack_event};
      end
      if (clear && at_reread_count) begin
        reread_count <= {31'd0, reread_event};
      end else begin
        reread_count <= reread_count + {31'd0, reread_event};
      end
    end
  end

  // Answer register accesses
  logic        answer_valid;
  logic [63:0] answer_data;
  logic [1:0]  answer_status;
  logic [63:0] read_value;

  always_comb begin
    read_value = 64'd0;
    if (at_identity) begin
      read_value[15:0] = {IDENTITY_CODE, NODE_NUMBER};
    end else if (at_cqe_count) begin
      read_value[31:0] = cqe_count;
    end else if (at_wack_count) begin
      read_value[31:0] = wack_count;
    end else if (at_reread_count) begin
      read_value[31:0] = reread_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid <= 1'b0;
      answer_data <= 64'd0;
      answer_status <= 2'b00;
    end else begin
      answer_valid <= reg_req && !ring_read;
      if (reg_req) begin
        answer_data <= reg_write ? 64'd0 : read_value;
        answer_status <= accepted ? 2'b00 : 2'b10;
      end
    end
  end

  assign reg_done = answer_valid || ring_row_valid;
  assign reg_rdata = ring_row_valid ? ring_row_data : answer_data;
  assign reg_status = ring_row_valid ? 2'b00 : answer_status;

endmodule
