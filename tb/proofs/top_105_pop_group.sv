// A pop reads the bank group of the head slot that it takes.
module top_105_pop_group (
  input logic             clk,
  input logic             rst_n,
  input logic             drain,
  input logic [15:0]      waiting,
  input logic [15:0][1:0] oldest_lane,
  input logic [15:0]      nonempty,
  input logic [15:0]      spill_allowed,
  input logic             spill_ready,
  input logic             spill_wanted,
  input logic             avoid_en,
  input logic             avoid_group,
  input logic             splice_en,
  input logic [3:0]       splice_pool,
  input logic [8:0]       splice_first,
  input logic [8:0]       splice_second,
  input logic             splice_single,
  input logic [9:0]       splice_count,
  input logic [8:0]       fetch_link
);

  logic [15:0][9:0] onchip;
  logic [15:0][8:0] head;
  logic             pop_valid;
  logic [3:0]       pop_pool;
  logic             pop_group;
  logic [8:0]       pop_slot;

  // The push side and the link table are left out. Their splices and links come in as free inputs, which
  // covers every value they can give.
  fla_stack_pop_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .drain            (drain),
    .waiting          (waiting),
    .oldest_lane      (oldest_lane),
    .onchip           (onchip),
    .head             (head),
    .nonempty         (nonempty),
    .spill_allowed    (spill_allowed),
    .spill_ready      (spill_ready),
    .spill_wanted     (spill_wanted),
    .avoid_en         (avoid_en),
    .avoid_group      (avoid_group),
    .splice_en        (splice_en),
    .splice_pool      (splice_pool),
    .splice_group     (splice_first[8]),
    .dequeue          (),
    .dequeue_mask     (),
    .spill_start      (),
    .spill_start_pool (),
    .pop_valid        (pop_valid),
    .pop_pool         (pop_pool),
    .pop_lane         (),
    .pop_group        (pop_group),
    .pop_spill        (),
    .pop_empty        ()
  );

  fla_stack_pool_table u_pool_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .pop_en        (pop_valid),
    .pop_pool      (pop_pool),
    .pop_slot      (pop_slot),
    .splice_en     (splice_en),
    .splice_pool   (splice_pool),
    .splice_first  (splice_first),
    .splice_second (splice_second),
    .splice_single (splice_single),
    .splice_count  (splice_count),
    .splice_link   (),
    .fetch_slot    (),
    .fetch_link    (fetch_link),
    .head          (head),
    .onchip        (onchip)
  );

  // START
  // Any state, then a reset of one cycle or more.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
    if (started && pop_valid) assert (pop_group == pop_slot[8]);
  end

endmodule
