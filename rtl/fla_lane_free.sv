// Free input, batch buffer writes and the tenant of each charged free.
module fla_lane_free
  import fla_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,               // port copy, one cycle ahead of reset_n
  input  logic             reset_n,

  input  logic             host_free_valid,
  output logic             host_free_ready,
  input  logic [39:0]      host_free_data,

  output logic             free_tenant_valid,
  output logic [5:0]       free_tenant_id,

  output logic [POOLS-1:0] low_full,           // half 0 of the pool holds eight pointers
  output logic [POOLS-1:0] high_full,
  output logic [POOLS-1:0] current_half,
  input  logic             release_valid,       // a full half has been read out
  input  logic [3:0]       release_pool,
  input  logic             release_half,

  output logic             sram_write_en,
  output logic [6:0]       sram_write_addr,
  output logic [63:0]      sram_write_data,
  output logic [63:0]      sram_write_mask
);

  // INPUT REGISTER AND SKID

  logic        transfer;
  logic        advance;
  logic        input_valid_q;
  logic [39:0] input_data_q;
  logic        skid_valid_q;
  logic        skid_valid_d;
  logic [39:0] skid_data_q;

  assign transfer = host_free_valid & host_free_ready;

  always_comb begin
    if (advance) begin
      skid_valid_d = skid_valid_q & transfer;
    end else begin
      skid_valid_d = skid_valid_q | transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      host_free_ready <= 1'b0;
    end else begin
      if (advance) begin
        input_valid_q <= skid_valid_q | transfer;
      end
      skid_valid_q <= skid_valid_d;
      host_free_ready <= rst_n & ~skid_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & (skid_valid_q | transfer)) begin
      input_data_q <= skid_valid_q ? skid_data_q : host_free_data;
    end
    if (transfer & skid_valid_d) begin
      skid_data_q <= host_free_data;
    end
  end

  // DECODE

  logic [31:0]      pointer;
  logic [3:0]       pool;
  logic             malformed;
  logic [POOLS-1:0] pool_select;
  logic             half;
  logic [2:0]       position;
  logic             blocked;
  logic             write;
  logic [2:0]       position_q [POOLS];

  assign pointer = input_data_q[31:0];
  assign pool = pointer[31:28];
  logic             pool_known;

  always_comb begin
    pool_known = 1'b0;
    for (int p = 0; p < POOLS; p++) begin
      pool_known = pool_known | (pool == 4'(p));
    end
  end

  assign malformed = input_data_q[39] | ~pool_known;

  always_comb begin
    half = 1'b0;
    position = '0;
    blocked = 1'b0;
    for (int p = 0; p < POOLS; p++) begin
      pool_select[p] = ~malformed & (pool == 4'(p));
      half = half | (current_half[p] & pool_select[p]);
      position = position | (position_q[p] & {3{pool_select[p]}});
      blocked = blocked | ((current_half[p] ? high_full[p] : low_full[p]) & pool_select[p]);
    end
  end

  assign advance = ~(input_valid_q & blocked);
  assign write = input_valid_q & ~malformed & ~blocked;

  // BATCH BUFFER WRITE

  assign sram_write_en = write;
  assign sram_write_addr = {pool, half, position[2:1]};
  assign sram_write_data = {pointer, pointer};
  assign sram_write_mask = position[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // HALF STATE

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int p = 0; p < POOLS; p++) begin
        position_q[p] <= '0;
      end
      current_half <= '0;
      low_full <= '0;
      high_full <= '0;
    end else begin
      for (int p = 0; p < POOLS; p++) begin
        if (write & pool_select[p]) begin
          position_q[p] <= position_q[p] + 3'd1;
          if (position_q[p] == 3'd7) begin
            current_half[p] <= ~current_half[p];
          end
        end
        if (write & pool_select[p] & (position_q[p] == 3'd7) & ~current_half[p]) begin
          low_full[p] <= 1'b1;
        end else if (release_valid & (release_pool == 4'(p)) & ~release_half) begin
          low_full[p] <= 1'b0;
        end
        if (write & pool_select[p] & (position_q[p] == 3'd7) & current_half[p]) begin
          high_full[p] <= 1'b1;
        end else if (release_valid & (release_pool == 4'(p)) & release_half) begin
          high_full[p] <= 1'b0;
        end
      end
    end
  end

  // TENANT TO THE TOP

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_tenant_valid <= 1'b0;
      free_tenant_id <= '0;
    end else begin
      free_tenant_valid <= write & ~input_data_q[38];
      if (write & ~input_data_q[38]) begin
        free_tenant_id <= input_data_q[37:32];
      end
    end
  end

endmodule
