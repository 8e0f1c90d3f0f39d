// Register access port of the stack.
module fla_stack_cfg (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              cfg_valid,
  output logic              cfg_ready,
  input  logic              cfg_write,
  input  logic [7:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_rvalid,
  output logic [31:0]       cfg_rdata,

  input  logic [15:0][26:0] region_base,
  input  logic [15:0][15:0] region_size,
  input  logic [15:0][9:0]  onchip,
  input  logic [15:0][15:0] dram_count,
  input  logic [1:0]        error_status,
  input  logic [31:0]       lost_count,

  output logic              write_en,
  output logic [7:0]        write_addr,
  output logic [31:0]       write_data
);

  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_data;
  logic [3:0]  pool;
  logic [31:0] read_value;
  logic        taken;
  logic        request_valid;

  // REQUEST CAPTURE
  // The request is sampled every cycle and ready is raised one cycle after
  // valid, so the access is served from registered address and data.
  always_ff @(posedge clk) begin
    request_valid <= cfg_valid;
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_data <= cfg_wdata;
  end

  // The top holds valid until ready, so the registered valid stands for it
  // and the port reaches only flops.
  assign taken = request_valid && cfg_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_ready <= cfg_valid && !cfg_ready;
      cfg_rvalid <= taken;
    end
  end

  // READ
  assign pool = request_addr[3:0];

  always_comb begin
    case (request_addr[7:4])
      4'h0: read_value = {region_base[pool], 5'd0};
      4'h1: read_value = {16'd0, region_size[pool]};
      4'h2: read_value = {22'd0, onchip[pool]};
      4'h3: read_value = {16'd0, dram_count[pool]};
      4'h4: begin
        case (pool)
          4'h0: read_value = {30'd0, error_status};
          4'h1: read_value = lost_count;
          default: read_value = '0;
        endcase
      end
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      cfg_rdata <= read_value;
    end
  end

  // WRITE
  assign write_en = taken && request_write;
  assign write_addr = request_addr;
  assign write_data = request_data;

endmodule
