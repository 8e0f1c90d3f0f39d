// Scheduler against its copy with quarter 2's found_q left without reset.
module stack_4 #(
  parameter int RESET_CYCLES = 2   // shortest reset the stack's rst_n can carry
) (
  input logic             clk,
  input logic             rst_n,
  input logic             drain,
  input logic [15:0]      waiting,
  input logic [15:0][1:0] oldest_lane,
  input logic [15:0][9:0] onchip,
  input logic [15:0][8:0] head,
  input logic [15:0]      nonempty,
  input logic [15:0]      spill_allowed,
  input logic             spill_ready,
  input logic             spill_wanted,
  input logic             avoid_en,
  input logic             avoid_group,
  input logic             splice_en,
  input logic [3:0]       splice_pool,
  input logic             splice_group
);

  typedef struct packed {
    logic        dequeue;
    logic [15:0] dequeue_mask;
    logic        spill_start;
    logic [3:0]  spill_start_pool;
    logic        pop_valid;
    logic [3:0]  pop_pool;
    logic [1:0]  pop_lane;
    logic        pop_group;
    logic        pop_spill;
    logic        pop_empty;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  fla_stack_pop_scheduler u_original (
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
    .splice_group     (splice_group),
    .dequeue          (original.dequeue),
    .dequeue_mask     (original.dequeue_mask),
    .spill_start      (original.spill_start),
    .spill_start_pool (original.spill_start_pool),
    .pop_valid        (original.pop_valid),
    .pop_pool         (original.pop_pool),
    .pop_lane         (original.pop_lane),
    .pop_group        (original.pop_group),
    .pop_spill        (original.pop_spill),
    .pop_empty        (original.pop_empty)
  );

  fla_stack_pop_scheduler_mutant u_mutant (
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
    .splice_group     (splice_group),
    .dequeue          (mutant.dequeue),
    .dequeue_mask     (mutant.dequeue_mask),
    .spill_start      (mutant.spill_start),
    .spill_start_pool (mutant.spill_start_pool),
    .pop_valid        (mutant.pop_valid),
    .pop_pool         (mutant.pop_pool),
    .pop_lane         (mutant.pop_lane),
    .pop_group        (mutant.pop_group),
    .pop_spill        (mutant.pop_spill),
    .pop_empty        (mutant.pop_empty)
  );

  // RESET LENGTH
  // Both copies start from any state, and the first reset and every later one last RESET_CYCLES or more.
  logic [3:0] low_cycles = '0;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    low_cycles <= rst_n ? 4'd0 : (low_cycles == 4'd15 ? low_cycles : low_cycles + 4'd1);
    if (!rst_n && low_cycles + 4'd1 >= 4'(RESET_CYCLES)) started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
    if (low_cycles != 4'd0 && low_cycles < 4'(RESET_CYCLES)) assume (!rst_n);
  end

  // OUTPUTS
  // Each data output is compared where fla_stack reads it: the pool and lane of a pop or an empty answer, the
  // group and spill flag of a pop, the pool of a spill start and the mask of a dequeue.
  always_comb begin
    if (started) begin
      assert (mutant.dequeue == original.dequeue);
      assert (mutant.spill_start == original.spill_start);
      assert (mutant.pop_valid == original.pop_valid);
      assert (mutant.pop_empty == original.pop_empty);
      if (original.dequeue) assert (mutant.dequeue_mask == original.dequeue_mask);
      if (original.spill_start) assert (mutant.spill_start_pool == original.spill_start_pool);
      if (original.pop_valid || original.pop_empty) begin
        assert (mutant.pop_pool == original.pop_pool);
        assert (mutant.pop_lane == original.pop_lane);
      end
      if (original.pop_valid) begin
        assert (mutant.pop_group == original.pop_group);
        assert (mutant.pop_spill == original.pop_spill);
      end
    end
  end

endmodule
