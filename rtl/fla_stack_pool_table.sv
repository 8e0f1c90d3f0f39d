// Head, prefetched next and chunk count of every pool's stack on chip.
module fla_stack_pool_table (
  input  logic             clk,
  input  logic             rst_n,

  // pop in its bank-read cycle
  input  logic             pop_en,
  input  logic [3:0]       pop_pool,
  output logic [8:0]       pop_slot,

  // splice of a finished run
  input  logic             splice_en,
  input  logic [3:0]       splice_pool,
  input  logic [8:0]       splice_first,
  input  logic [8:0]       splice_second,
  input  logic             splice_single,   // run of one chunk
  input  logic [9:0]       splice_count,
  output logic [8:0]       splice_link,     // what the run's tail must link to

  // link table read for the next of a popped pool
  output logic [8:0]       fetch_slot,
  input  logic [8:0]       fetch_link,

  output logic [15:0][8:0] head,
  output logic [15:0][9:0] onchip
);

  import fla_pkg::POOLS;

  logic [15:0][8:0] next;
  logic             fetch_valid;
  logic [3:0]       fetch_pool;
  logic             same_pool;

  assign pop_slot = head[pop_pool];
  assign same_pool = pop_en && splice_en && pop_pool == splice_pool;

  // The pop takes the old head, so a run spliced onto the same pool in that
  // cycle links to the old next and the popped chunk stays unreachable.
  assign splice_link = same_pool ? next[splice_pool] : head[splice_pool];

  // NEXT FETCH
  // A pop moves next into head, and the new next is read from the link table
  // in the following cycle. The scheduler never pops that pool in that cycle,
  // and a splice on it overrides the fetch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= pop_en && !same_pool;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_en) begin
      fetch_pool <= pop_pool;
      fetch_slot <= next[pop_pool];
    end
  end

  // POOL ENTRIES
  for (genvar p = 0; p < 16; p++) begin : g_pool
    if (p < POOLS) begin : g_used
      logic       pop_hit;
      logic       splice_hit;
      logic       fetch_hit;
      logic [8:0] head_slot;
      logic [8:0] next_slot;
      logic [9:0] count;

      assign pop_hit = pop_en && pop_pool == 4'(p);
      assign splice_hit = splice_en && splice_pool == 4'(p);
      assign fetch_hit = fetch_valid && fetch_pool == 4'(p);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          head_slot <= '0;
          next_slot <= '0;
          count <= '0;
        end else if (splice_hit) begin
          head_slot <= splice_first;
          if (!splice_single) begin
            next_slot <= splice_second;
          end else if (!pop_hit) begin
            next_slot <= head_slot;
          end
          count <= count + splice_count - 10'(pop_hit);
        end else if (pop_hit) begin
          head_slot <= next_slot;
          count <= count - 10'd1;
        end else if (fetch_hit) begin
          next_slot <= fetch_link;
        end
      end

      assign head[p] = head_slot;
      assign next[p] = next_slot;
      assign onchip[p] = count;
    end else begin : g_unused
      assign head[p] = '0;
      assign next[p] = '0;
      assign onchip[p] = '0;
    end
  end

endmodule
