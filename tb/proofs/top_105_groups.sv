// A push never writes the bank group that a pop of the same cycle reads.
module top_105_groups (
  input logic            clk,
  input logic            drain,
  input logic            ret_valid,
  input logic [1:0]      ret_lane,
  input logic [3:0]      ret_pool,
  input logic            ret_first,
  input logic            ret_last,
  input logic            refill_valid,
  input logic [3:0]      refill_pool,
  input logic            restore_valid,
  input logic [3:0]      restore_pool,
  input logic [8:0]      restore_slot,
  input logic            pop_valid,
  input logic            pop_group,
  input logic [1:0]      ready_valid,
  input logic [1:0][7:0] ready_addr,
  input logic [1:0][8:0] free_count,
  input logic [8:0]      splice_link
);

  logic write_en;
  logic write_group;

  // Every run register starts and stays free, so this holds whatever the runs in progress are.
  fla_stack_push u_push (
    .clk           (clk),
    .drain         (drain),
    .ret_valid     (ret_valid),
    .ret_lane      (ret_lane),
    .ret_pool      (ret_pool),
    .ret_first     (ret_first),
    .ret_last      (ret_last),
    .ret_take      (),
    .refill_valid  (refill_valid),
    .refill_pool   (refill_pool),
    .refill_take   (),
    .restore_valid (restore_valid),
    .restore_pool  (restore_pool),
    .restore_slot  (restore_slot),
    .restore_take  (),
    .pop_valid     (pop_valid),
    .pop_group     (pop_group),
    .ready_valid   (ready_valid),
    .ready_addr    (ready_addr),
    .free_count    (free_count),
    .take          (),
    .write_en      (write_en),
    .write_group   (write_group),
    .write_addr    (),
    .link_en       (),
    .link_slot     (),
    .link_value    (),
    .splice_en     (),
    .splice_pool   (),
    .splice_first  (),
    .splice_second (),
    .splice_single (),
    .splice_count  (),
    .splice_link   (splice_link),
    .avoid_en      (),
    .avoid_group   ()
  );

  always_comb begin
    if (pop_valid && write_en) assert (write_group != pop_group);
  end

endmodule
