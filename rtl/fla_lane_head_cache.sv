// Head-cache bookkeeping, chunk requests to the stack and the fill writer.
module fla_lane_head_cache
  import fla_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic [POOLS-1:0] stack_nonempty,
  output logic [POOLS-1:0] cache_nonempty,

  input  logic             pick_valid,
  input  logic [POOLS-1:0] pick_select,
  input  logic [POOLS-1:0] winner_select,
  input  logic [3:0]       pick_pool,
  output logic             read_half,           // pointer half of the word read last cycle

  output logic             pop_valid,
  input  logic             pop_ready,
  output logic [3:0]       pop_pool,

  input  logic             fill_valid,
  input  logic [3:0]       fill_pool,
  input  logic             fill_empty,          // no chunk, the pool is dry
  input  logic [255:0]     fill_data,

  output logic             sram_read_en,
  output logic [6:0]       sram_read_addr,
  output logic             sram_write_en,
  output logic [6:0]       sram_write_addr,
  output logic [63:0]      sram_write_data
);

  localparam int LEAVES = 16;

  // POOL STATE

  logic [4:0] count_q [POOLS];      // eligible pointers, 0 to 16
  logic [3:0] head_q [POOLS];       // next pointer to hand out
  logic       tail_slot_q [POOLS];  // chunk slot the next fill writes
  logic       pending_q [POOLS];    // pop issued and chunk not yet written

  // HEAD-CACHE READ

  logic [2:0] pick_word;
  logic       pick_half;

  always_comb begin
    pick_word = '0;
    pick_half = 1'b0;
    for (int p = 0; p < POOLS; p++) begin
      pick_word = pick_word | (head_q[p][3:1] & {3{winner_select[p]}});
      pick_half = pick_half | (head_q[p][0] & winner_select[p]);
    end
  end

  assign sram_read_en = pick_valid;
  assign sram_read_addr = {pick_pool, pick_word};

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      read_half <= pick_half;
    end
  end

  // FILL QUEUE
  // Two entries are enough because a pop stays pending until its chunk is
  // written, and at most two pops are pending. The entries capture fill_data
  // from the port, so the fill flags reach each clock gate enable through one gate.

  logic         fill_chunk;
  logic         fill_none;
  logic         fill_slot_q;
  logic [1:0]   entry_valid_q;
  logic [3:0]   entry_pool_q [2];
  logic [255:0] entry_data_q [2];
  logic [1:0]   entry_clk;

  assign fill_chunk = fill_valid & ~fill_empty;
  assign fill_none = fill_valid & fill_empty;

  for (genvar e = 0; e < 2; e++) begin : g_fill_entry
    fla_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill_chunk & (fill_slot_q == 1'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [3:0]   pool_q;
    logic [255:0] data_q;

    always_ff @(posedge entry_clk[e]) begin
      pool_q <= fill_pool;
      data_q <= fill_data;
    end

    assign entry_pool_q[e] = pool_q;
    assign entry_data_q[e] = data_q;
  end

  // FILL WRITER

  logic             write_entry_q;
  logic [1:0]       write_word_q;
  logic             write_valid;
  logic [3:0]       write_pool;
  logic [POOLS-1:0] write_select;
  logic             write_slot;
  logic             chunk_done;

  assign write_valid = entry_valid_q[write_entry_q];
  assign write_pool = entry_pool_q[write_entry_q];
  assign chunk_done = write_valid & (write_word_q == 2'd3);

  always_comb begin
    write_slot = 1'b0;
    for (int p = 0; p < POOLS; p++) begin
      write_select[p] = write_valid & (write_pool == 4'(p));
      write_slot = write_slot | (tail_slot_q[p] & write_select[p]);
    end
  end

  assign sram_write_en = write_valid;
  assign sram_write_addr = {write_pool, write_slot, write_word_q};
  assign sram_write_data = entry_data_q[write_entry_q][64*write_word_q +: 64];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_slot_q <= 1'b0;
      entry_valid_q <= '0;
      write_entry_q <= 1'b0;
      write_word_q <= '0;
    end else begin
      if (fill_chunk) begin
        fill_slot_q <= ~fill_slot_q;
      end
      for (int e = 0; e < 2; e++) begin
        if (fill_chunk & (fill_slot_q == 1'(e))) begin
          entry_valid_q[e] <= 1'b1;
        end else if (chunk_done & (write_entry_q == 1'(e))) begin
          entry_valid_q[e] <= 1'b0;
        end
      end
      if (write_valid) begin
        write_word_q <= write_word_q + 2'd1;
      end
      if (chunk_done) begin
        write_entry_q <= ~write_entry_q;
      end
    end
  end

  // POP CHOICE
  // A pool is asked for only while the stack marks it non-empty. Another
  // lane can still take its last chunk, and the stack then answers the pop
  // with an empty fill, so a pending pop never waits on a dry pool.

  logic [POOLS-1:0] candidate;
  logic             pop_load;
  logic [1:0]       outstanding_q;
  logic             choose;

  always_comb begin
    for (int p = 0; p < POOLS; p++) begin
      candidate[p] = stack_nonempty[p] & ~pending_q[p] & (count_q[p] <= 5'd8);
    end
  end

  // Lowest count wins, lower pool on a tie
  logic             node_valid [2*LEAVES-1];
  logic [3:0]       node_count [2*LEAVES-1];
  logic [3:0]       node_pool [2*LEAVES-1];
  logic             left_wins;

  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      node_valid[LEAVES-1+leaf] = 1'b0;
      node_count[LEAVES-1+leaf] = '0;
      node_pool[LEAVES-1+leaf] = 4'(leaf);
    end
    for (int p = 0; p < POOLS; p++) begin
      node_valid[LEAVES-1+p] = candidate[p];
      node_count[LEAVES-1+p] = count_q[p][3:0];
    end
    for (int n = LEAVES-2; n >= 0; n--) begin
      left_wins = node_valid[2*n+1] & (~node_valid[2*n+2] | (node_count[2*n+1] <= node_count[2*n+2]));
      node_valid[n] = node_valid[2*n+1] | node_valid[2*n+2];
      node_count[n] = left_wins ? node_count[2*n+1] : node_count[2*n+2];
      node_pool[n] = left_wins ? node_pool[2*n+1] : node_pool[2*n+2];
    end
  end

  assign pop_load = ~pop_valid | pop_ready;
  assign choose = pop_load & node_valid[0] & (outstanding_q != 2'd2);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop_valid <= 1'b0;
      pop_pool <= '0;
      outstanding_q <= '0;
    end else begin
      if (pop_load) begin
        pop_valid <= choose;
      end
      if (choose) begin
        pop_pool <= node_pool[0];
      end
      outstanding_q <= outstanding_q + {1'b0, choose} - {1'b0, chunk_done} - {1'b0, fill_none};
    end
  end

  // POOL STATE UPDATE

  // The non-empty flag is kept as its own register to take the count
  // compare out of the pick loop.
  logic [POOLS-1:0] nonempty_d;

  always_comb begin
    for (int p = 0; p < POOLS; p++) begin
      nonempty_d[p] = write_select[p] | (count_q[p] > 5'd1) | ((count_q[p] == 5'd1) & ~pick_select[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cache_nonempty <= '0;
    end else begin
      cache_nonempty <= nonempty_d;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int p = 0; p < POOLS; p++) begin
        count_q[p] <= '0;
        head_q[p] <= '0;
        tail_slot_q[p] <= 1'b0;
        pending_q[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < POOLS; p++) begin
        count_q[p] <= count_q[p] - {4'd0, pick_select[p]} + {3'd0, write_select[p], 1'b0};
        if (pick_select[p]) begin
          head_q[p] <= head_q[p] + 4'd1;
        end
        if (write_select[p] & chunk_done) begin
          tail_slot_q[p] <= ~tail_slot_q[p];
        end
        if (choose & (node_pool[0] == 4'(p))) begin
          pending_q[p] <= 1'b1;
        end else if ((write_select[p] & chunk_done) | (fill_none & (fill_pool == 4'(p)))) begin
          pending_q[p] <= 1'b0;
        end
      end
    end
  end

endmodule
