// Choice of the next cycle's pop, for a waiting lane or for a spill.
module fla_stack_pop_scheduler (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             drain,

  // pool state
  input  logic [15:0]      waiting,
  input  logic [15:0][1:0] oldest_lane,
  input  logic [15:0][9:0] onchip,
  input  logic [15:0][8:0] head,
  input  logic [15:0]      nonempty,    // the lanes' mask, registered

  // spill conditions
  input  logic [15:0]      spill_allowed,
  input  logic             spill_ready,
  input  logic             spill_wanted,

  // bank group kept free for a waiting run chunk
  input  logic             avoid_en,
  input  logic             avoid_group,

  // splice of this cycle, which moves a pool's head
  input  logic             splice_en,
  input  logic [3:0]       splice_pool,
  input  logic             splice_group,

  output logic             dequeue,
  output logic [15:0]      dequeue_mask, // one-hot pool of the dequeue
  output logic             spill_start,
  output logic [3:0]       spill_start_pool,

  // pop registered for its bank-read cycle
  output logic             pop_valid,
  output logic [3:0]       pop_pool,
  output logic [1:0]       pop_lane,
  output logic             pop_group,   // bank group of the popped head
  output logic             pop_spill,
  output logic             pop_empty    // answer without a chunk
);

  logic [15:0]      poppable;
  logic [15:0]      lane_request;
  logic [15:0]      lane_grant;
  logic             lane_go;
  logic [3:0]       lane_pool;
  logic [15:0]      dry_request;
  logic [15:0]      dry_grant;
  logic             empty_go;
  logic [3:0]       empty_pool;
  logic [15:0]      spill_candidate;
  logic [3:0]       quarter_valid;
  logic [3:0][3:0]  quarter_pool;
  logic [3:0][9:0]  quarter_count;
  logic             best_valid;
  logic [3:0]       best_pool;
  logic             spill_go;
  logic             final_found;
  logic [3:0]       final_pool;
  logic [9:0]       final_count;
  logic [15:0]      best_mask;
  logic [15:0]      popped;
  logic [15:0]      popping;
  logic [15:0]      head_group;
  logic             popping_group;
  logic [15:0]      spliced;
  logic             spliced_group;
  logic             pop_group_early;
  logic [1:0]       dequeue_lane;

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    encode = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (one_hot[i]) begin
        encode = encode | 4'(i);
      end
    end
  endfunction

  // ELIGIBLE POOLS
  // A pool popped in this cycle is left out of the next one, because its
  // next slot is still being read from the link table. The popped pool is
  // kept one-hot beside the pop register (popped[p] is pop_valid with
  // pop_pool == p), so no compare stands in the arbitration loop.
  for (genvar p = 0; p < 16; p++) begin : g_eligible
    assign poppable[p] = onchip[p] != 10'd0
                      && !popped[p]
                      && !(avoid_en && head[p][8] == avoid_group)
                      && !drain;
  end

  // The search below is checked again against live conditions, so its
  // candidates can be a cycle old. Registered, they keep the region compare
  // out of the search.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_candidate <= '0;
    end else begin
      for (int p = 0; p < 16; p++) begin
        spill_candidate[p] <= spill_allowed[p];
      end
    end
  end

  assign lane_request = poppable & waiting;

  // LANE POPS
  fla_stack_round_robin #(
    .WIDTH (16)
  ) u_lane_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (lane_request),
    .advance (1'b1),
    .grant   (lane_grant)
  );

  assign lane_go = lane_grant != 16'd0;
  assign lane_pool = encode(lane_grant);

  // EMPTY ANSWERS
  // A lane waiting on a dry pool is answered without a chunk to end its
  // pending pop. With two pops pending on dry pools a lane could otherwise
  // never ask for the pools its waiting extents need. Chunk pops go first,
  // and an empty answer takes the cycle ahead of a spill.
  assign dry_request = waiting & ~nonempty & {16{!drain}};

  fla_stack_round_robin #(
    .WIDTH (16)
  ) u_empty_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (dry_request),
    .advance (!lane_go),
    .grant   (dry_grant)
  );

  assign empty_go = !lane_go && dry_grant != 16'd0;
  assign empty_pool = encode(dry_grant);
  assign dequeue = lane_go || empty_go;
  assign dequeue_mask = lane_go ? lane_grant : dry_grant;

  // SPILL SOURCE
  // The pool with most chunks on chip is found over two cycles. The result
  // may be stale, so it is checked again against the live conditions.
  for (genvar k = 0; k < 4; k++) begin : g_quarter
    logic       found;
    logic [3:0] pool;
    logic [9:0] count;
    logic       found_q;
    logic [3:0] pool_q;
    logic [9:0] count_q;

    // Two pairs, then their winners: the most chunks, the lower pool on a
    // tie. Two compares deep instead of four in a row.
    logic [1:0]       pair_found;
    logic [1:0][3:0]  pair_pool;
    logic [1:0][9:0]  pair_count;
    logic             take_high;

    always_comb begin
      for (int j = 0; j < 2; j++) begin
        if (spill_candidate[4*k+2*j+1]
            && (!spill_candidate[4*k+2*j] || onchip[4*k+2*j+1] > onchip[4*k+2*j])) begin
          pair_pool[j] = 4'(4 * k + 2 * j + 1);
          pair_count[j] = onchip[4*k+2*j+1];
        end else begin
          pair_pool[j] = 4'(4 * k + 2 * j);
          pair_count[j] = onchip[4*k+2*j];
        end
        pair_found[j] = spill_candidate[4*k+2*j] || spill_candidate[4*k+2*j+1];
      end
      take_high = pair_found[1] && (!pair_found[0] || pair_count[1] > pair_count[0]);
      found = pair_found[0] || pair_found[1];
      pool = take_high ? pair_pool[1] : pair_pool[0];
      count = take_high ? pair_count[1] : pair_count[0];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        found_q <= 1'b0;
      end else begin
        found_q <= found;
      end
    end

    always_ff @(posedge clk) begin
      pool_q <= pool;
      count_q <= count;
    end

    assign quarter_valid[k] = found_q;
    assign quarter_pool[k] = pool_q;
    assign quarter_count[k] = count_q;
  end

  always_comb begin
    final_found = 1'b0;
    final_pool = '0;
    final_count = '0;
    for (int k = 0; k < 4; k++) begin
      if (quarter_valid[k] && (!final_found || quarter_count[k] > final_count)) begin
        final_found = 1'b1;
        final_pool = quarter_pool[k];
        final_count = quarter_count[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= final_found;
    end
  end

  always_ff @(posedge clk) begin
    best_pool <= final_pool;
  end

  always_comb begin
    best_mask = '0;
    best_mask[best_pool] = 1'b1;
  end

  assign spill_go = !lane_go && !empty_go && spill_wanted && spill_ready && best_valid
                 && poppable[best_pool] && spill_allowed[best_pool];
  assign spill_start = spill_go;
  assign spill_start_pool = best_pool;

  // POP REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
      pop_empty <= 1'b0;
      popped <= '0;
    end else begin
      pop_valid <= lane_go || spill_go;
      pop_empty <= empty_go;
      popped <= popping;
    end
  end

  assign popping = lane_go ? lane_grant : (spill_go ? best_mask : '0);

  // GROUP OF THE POPPED HEAD
  // The group is taken here from the chosen pool's head a cycle early, so that
  // the push side does not wait on the pool table's head multiplexer. A splice
  // in this cycle onto the same pool moves that head, and then its first slot's
  // group stands instead. No pool is popped twice in a row, so no pop moves it.
  for (genvar p = 0; p < 16; p++) begin : g_head_group
    assign head_group[p] = head[p][8];
  end

  assign popping_group = |(popping & head_group);

  always_ff @(posedge clk) begin
    for (int p = 0; p < 16; p++) begin
      spliced[p] <= splice_en && splice_pool == 4'(p);
    end
    spliced_group <= splice_group;
  end

  always_ff @(posedge clk) begin
    pop_group_early <= popping_group;
  end

  assign pop_group = |(popped & spliced) ? spliced_group : pop_group_early;

  // The oldest lane of the dequeued pool is picked by its one-hot mask.
  always_comb begin
    dequeue_lane = '0;
    for (int p = 0; p < 16; p++) begin
      dequeue_lane = dequeue_lane | (oldest_lane[p] & {2{dequeue_mask[p]}});
    end
  end

  always_ff @(posedge clk) begin
    pop_pool <= lane_go ? lane_pool : (empty_go ? empty_pool : best_pool);
    pop_lane <= dequeue_lane;
    pop_spill <= !lane_go;
  end

endmodule
