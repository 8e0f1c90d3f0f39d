// Pools sorted by chunks held, fullest first, and the non-empty mask.
module fla_stack_order (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [15:0][9:0]  onchip,
  input  logic [15:0][15:0] dram_count,
  input  logic [15:0][1:0]  refill_count,
  input  logic [15:0]       spill_busy,
  output logic [79:0]       order
);

  import fla_pkg::POOLS;

  localparam logic [15:0] REAL_POOLS = 16'((17'd1 << POOLS) - 17'd1);

  logic [15:0][3:0]  rank_pool;
  logic [15:0][17:0] rank_key;           // {real pool, chunks held}
  logic [15:0][17:0] fresh_key;
  logic [3:0]        low_pool;
  logic [3:0]        high_pool;
  logic [17:0]       low_key;            // count of low_pool, a cycle old
  logic [17:0]       high_key;
  logic [15:0][3:0]  sorted_pool;
  logic [15:0][17:0] sorted_key;
  logic [15:0]       mask;
  logic [15:0]       held_any;
  logic              odd_phase;
  logic [2:0]        refresh;

  // CHUNKS HELD
  // Chunks on their way to or from DRAM count for their pool, so a pool
  // never looks empty while a refill or a spill of it is in flight.
  function automatic logic [17:0] held(input logic [3:0] pool);
    held = {REAL_POOLS[pool],
            17'(onchip[pool]) + 17'(dram_count[pool])
            + 17'(refill_count[pool]) + 17'(spill_busy[pool])};
  endfunction

  for (genvar p = 0; p < 16; p++) begin : g_mask
    assign held_any[p] = onchip[p] != '0 || dram_count[p] != '0
                      || refill_count[p] != '0 || spill_busy[p];
  end

  // KEY REFRESH
  // Two pools a cycle have their count added up and registered, and the next
  // cycle the rank that holds each of them takes it. The add stays out of the
  // compare-exchange cycle, and every key is at most nine cycles old.
  always_comb begin
    for (int r = 0; r < 16; r++) begin
      if (rank_pool[r] == low_pool) begin
        fresh_key[r] = low_key;
      end else if (rank_pool[r] == high_pool) begin
        fresh_key[r] = high_key;
      end else begin
        fresh_key[r] = rank_key[r];
      end
    end
  end

  // COMPARE AND EXCHANGE
  always_comb begin
    sorted_pool = rank_pool;
    sorted_key = fresh_key;
    for (int r = 0; r < 15; r++) begin
      if (r[0] == odd_phase && fresh_key[r+1] > fresh_key[r]) begin
        sorted_pool[r] = rank_pool[r+1];
        sorted_pool[r+1] = rank_pool[r];
        sorted_key[r] = fresh_key[r+1];
        sorted_key[r+1] = fresh_key[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 16; r++) begin
        rank_pool[r] <= 4'(r);
        rank_key[r] <= {REAL_POOLS[r], 17'd0};
      end
      low_pool <= 4'd0;
      high_pool <= 4'd8;
      low_key <= {REAL_POOLS[0], 17'd0};
      high_key <= {REAL_POOLS[8], 17'd0};
      mask <= '0;
      odd_phase <= 1'b0;
      refresh <= '0;
    end else begin
      rank_pool <= sorted_pool;
      rank_key <= sorted_key;
      low_pool <= {1'b0, refresh};
      high_pool <= {1'b1, refresh};
      low_key <= held({1'b0, refresh});
      high_key <= held({1'b1, refresh});
      mask <= held_any;
      odd_phase <= !odd_phase;
      refresh <= refresh + 3'd1;
    end
  end

  assign order = {mask, rank_pool};

endmodule
