// Head-cache bookkeeping against its copy with pop_pool reset to 2.
module lane_4
  import fla_pkg::*;
(
  input logic             clk,
  input logic             reset_n,
  input logic             scan_en,
  input logic [POOLS-1:0] stack_nonempty,
  input logic             pick_valid,
  input logic [POOLS-1:0] pick_select,
  input logic [POOLS-1:0] winner_select,
  input logic [3:0]       pick_pool,
  input logic             pop_ready,
  input logic             fill_valid,
  input logic [3:0]       fill_pool,
  input logic             fill_empty,
  input logic [255:0]     fill_data
);

  typedef struct packed {
    logic [POOLS-1:0] cache_nonempty;
    logic             read_half;
    logic             pop_valid;
    logic [3:0]       pop_pool;
    logic             sram_read_en;
    logic [6:0]       sram_read_addr;
    logic             sram_write_en;
    logic [6:0]       sram_write_addr;
    logic [63:0]      sram_write_data;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  fla_lane_head_cache u_original (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .stack_nonempty  (stack_nonempty),
    .cache_nonempty  (original.cache_nonempty),
    .pick_valid      (pick_valid),
    .pick_select     (pick_select),
    .winner_select   (winner_select),
    .pick_pool       (pick_pool),
    .read_half       (original.read_half),
    .pop_valid       (original.pop_valid),
    .pop_ready       (pop_ready),
    .pop_pool        (original.pop_pool),
    .fill_valid      (fill_valid),
    .fill_pool       (fill_pool),
    .fill_empty      (fill_empty),
    .fill_data       (fill_data),
    .sram_read_en    (original.sram_read_en),
    .sram_read_addr  (original.sram_read_addr),
    .sram_write_en   (original.sram_write_en),
    .sram_write_addr (original.sram_write_addr),
    .sram_write_data (original.sram_write_data)
  );

  fla_lane_head_cache_mutant u_mutant (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .stack_nonempty  (stack_nonempty),
    .cache_nonempty  (mutant.cache_nonempty),
    .pick_valid      (pick_valid),
    .pick_select     (pick_select),
    .winner_select   (winner_select),
    .pick_pool       (pick_pool),
    .read_half       (mutant.read_half),
    .pop_valid       (mutant.pop_valid),
    .pop_ready       (pop_ready),
    .pop_pool        (mutant.pop_pool),
    .fill_valid      (fill_valid),
    .fill_pool       (fill_pool),
    .fill_empty      (fill_empty),
    .fill_data       (fill_data),
    .sram_read_en    (mutant.sram_read_en),
    .sram_read_addr  (mutant.sram_read_addr),
    .sram_write_en   (mutant.sram_write_en),
    .sram_write_addr (mutant.sram_write_addr),
    .sram_write_data (mutant.sram_write_data)
  );

  // COMMON START
  // The copies power up in one and the same state, whatever it is. Resets may come at any time.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (u_mutant.count_q == u_original.count_q);
      assume (u_mutant.head_q == u_original.head_q);
      assume (u_mutant.tail_slot_q == u_original.tail_slot_q);
      assume (u_mutant.pending_q == u_original.pending_q);
      assume (u_mutant.read_half == u_original.read_half);
      assume (u_mutant.fill_slot_q == u_original.fill_slot_q);
      assume (u_mutant.entry_valid_q == u_original.entry_valid_q);
      assume (u_mutant.write_entry_q == u_original.write_entry_q);
      assume (u_mutant.write_word_q == u_original.write_word_q);
      assume (u_mutant.pop_valid == u_original.pop_valid);
      assume (u_mutant.pop_pool == u_original.pop_pool);
      assume (u_mutant.outstanding_q == u_original.outstanding_q);
      assume (u_mutant.cache_nonempty == u_original.cache_nonempty);
      assume (u_mutant.g_fill_entry[0].pool_q == u_original.g_fill_entry[0].pool_q);
      assume (u_mutant.g_fill_entry[0].data_q == u_original.g_fill_entry[0].data_q);
      assume (u_mutant.g_fill_entry[1].pool_q == u_original.g_fill_entry[1].pool_q);
      assume (u_mutant.g_fill_entry[1].data_q == u_original.g_fill_entry[1].data_q);
      assume (u_mutant.g_fill_entry[0].u_gate.u_cell.enable_latch == u_original.g_fill_entry[0].u_gate.u_cell.enable_latch);
      assume (u_mutant.g_fill_entry[1].u_gate.u_cell.enable_latch == u_original.g_fill_entry[1].u_gate.u_cell.enable_latch);
    end
  end

  // OUTPUTS
  // Every output in every cycle, but pop_pool only while pop_valid is high.
  always_comb begin
    assert (mutant.cache_nonempty == original.cache_nonempty);
    assert (mutant.read_half == original.read_half);
    assert (mutant.pop_valid == original.pop_valid);
    assert (mutant.sram_read_en == original.sram_read_en);
    assert (mutant.sram_read_addr == original.sram_read_addr);
    assert (mutant.sram_write_en == original.sram_write_en);
    assert (mutant.sram_write_addr == original.sram_write_addr);
    assert (mutant.sram_write_data == original.sram_write_data);
    if (original.pop_valid) assert (mutant.pop_pool == original.pop_pool);
  end

endmodule
