// Top ring registers

module cqe_top_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  output logic        reg_done,
  output logic [63:0] reg_rdata,
  output logic [1:0]  reg_status,
  input  logic        desc_transfer,
  input  logic        desc_stall
);

  localparam logic [15:0] ADDR_IDENTITY = 16'h0000;
  localparam logic [15:0] ADDR_DESC_COUNT = 16'h0001;
  localparam logic [15:0] ADDR_DESC_STALL_CYCLES = 16'h0002;
  localparam logic [7:0]  BLOCK_CODE = 8'h43;
  localparam logic [7:0]  NODE_NUMBER = 8'd0;

  logic [31:0] desc_count;
  logic [31:0] desc_stall_cycles;
  logic        clear_desc_count;
  logic        clear_desc_stall_cycles;

  // Decode writes
  // Only the counters are writable, and any written value clears them.
  assign clear_desc_count = reg_req && reg_write && (reg_addr == ADDR_DESC_COUNT);
  assign clear_desc_stall_cycles = reg_req && reg_write && (reg_addr == ADDR_DESC_STALL_CYCLES);

  // Count descriptor events
  always_ff @(posedge clk) begin
    if (reset || clear_desc_count) begin
      desc_count <= 32'd0;
    end else if (desc_transfer) begin
      desc_count <= desc_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear_desc_stall_cycles) begin
      desc_stall_cycles <= 32'd0;
    end else if (desc_stall) begin
      desc_stall_cycles <= desc_stall_cycles + 32'd1;
    end
  end

  // Answer the access in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      reg_rdata <= 64'd0;
      reg_status <= 2'b00;
      case (reg_addr)
        ADDR_IDENTITY: begin
          if (reg_write) begin
            reg_status <= 2'b10;
          end else begin
            reg_rdata[15:0] <= {BLOCK_CODE, NODE_NUMBER};
          end
        end
        ADDR_DESC_COUNT: begin
          reg_rdata[31:0] <= desc_count;
        end
        ADDR_DESC_STALL_CYCLES: begin
          reg_rdata[31:0] <= desc_stall_cycles;
        end
        default: begin
          reg_status <= 2'b10;
        end
      endcase
    end
  end

endmodule
