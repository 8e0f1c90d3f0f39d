// Push side: one returned, refilled or restored chunk a cycle into its slot.
module fla_stack_push (
  input  logic            clk,
  input  logic            drain,

  // lane chunk at the head of the return input
  input  logic            ret_valid,
  input  logic [1:0]      ret_lane,
  input  logic [3:0]      ret_pool,
  input  logic            ret_first,
  input  logic            ret_last,
  output logic            ret_take,

  // refilled chunk and spilled chunk coming back after a write error
  input  logic            refill_valid,
  input  logic [3:0]      refill_pool,
  output logic            refill_take,
  input  logic            restore_valid,
  input  logic [3:0]      restore_pool,
  input  logic [8:0]      restore_slot,
  output logic            restore_take,

  // pop in this cycle
  input  logic            pop_valid,
  input  logic            pop_group,

  // free slots of both groups
  input  logic [1:0]      ready_valid,
  input  logic [1:0][7:0] ready_addr,
  input  logic [1:0][8:0] free_count,
  input  logic            dram_used,
  input  logic            spare_one,
  input  logic            spare_two,
  input  logic            spare_three,
  input  logic            spare_four,
  output logic [1:0]      take,

  // bank write
  output logic            write_en,
  output logic            write_group,
  output logic [7:0]      write_addr,

  // link table write
  output logic            link_en,
  output logic [8:0]      link_slot,
  output logic [8:0]      link_value,

  // splice onto the pool table
  output logic            splice_en,
  output logic [3:0]      splice_pool,
  output logic [8:0]      splice_first,
  output logic [8:0]      splice_second,
  output logic            splice_single,
  output logic [9:0]      splice_count,
  input  logic [8:0]      splice_link,

  // group the next pop must leave to a waiting run chunk
  output logic            avoid_en,
  output logic            avoid_group
);

  // Runs in progress, one a lane
  logic [3:0][3:0] run_pool;
  logic [3:0][8:0] run_first;
  logic [3:0][8:0] run_second;
  logic [3:0][8:0] run_reserved;          // slot of the run's next chunk
  logic [3:0][9:0] run_count;             // chunks written so far

  logic            preferred_group;
  logic            fresh_group;
  logic            fresh_ok;
  logic            continuing;
  logic [8:0]      reserved;
  logic            lane_group;
  logic            lane_slot_ok;
  logic            lane_next_ok;
  logic            lane_spare_ok;
  logic            lane_ok;
  logic            first;
  logic            last;
  logic [8:0]      slot;
  logic [8:0]      reserve_slot;

  // SLOT GROUP
  // A fresh slot goes to the group the pop leaves free, otherwise to the
  // group with more free slots.
  assign preferred_group = free_count[1] > free_count[0];
  always_comb begin
    if (pop_valid) begin
      fresh_group = !pop_group;
    end else if (ready_valid[preferred_group]) begin
      fresh_group = preferred_group;
    end else begin
      fresh_group = !preferred_group;
    end
  end
  assign fresh_ok = ready_valid[fresh_group];

  // LANE CHUNK
  assign continuing = !ret_first;
  assign reserved = run_reserved[ret_lane];
  assign lane_group = continuing ? reserved[8] : fresh_group;
  assign lane_slot_ok = continuing ? !(pop_valid && pop_group == reserved[8]) : fresh_ok;
  assign lane_next_ok = ret_last || ready_valid[!lane_group];

  // A lane chunk never takes a slot kept for a refill in flight. While a pool
  // has chunks in DRAM it also leaves one more, even next to a read issued in
  // the same cycle, so that a refill that a waiting lane needs can always be
  // issued. Without chunks in DRAM no refill can be needed and every slot is
  // used.
  always_comb begin
    if (continuing && ret_last) begin
      lane_spare_ok = 1'b1;
    end else if (continuing || ret_last) begin
      lane_spare_ok = dram_used ? spare_three : spare_one;
    end else begin
      lane_spare_ok = dram_used ? spare_four : spare_two;
    end
  end
  assign lane_ok = ret_valid && lane_slot_ok && lane_next_ok && lane_spare_ok;

  // SOURCE
  // Restores and refills are bounded by their buffers, so they go ahead of
  // lane chunks. A restored chunk never left its slot and needs no bank write.
  assign restore_take = !drain && restore_valid;
  assign refill_take = !drain && !restore_take && refill_valid && fresh_ok;
  assign ret_take = !drain && !restore_take && !refill_take && lane_ok;
  assign write_en = refill_take || ret_take;
  assign link_en = restore_take || write_en;

  assign first = !ret_take || ret_first;
  assign last = !ret_take || ret_last;
  assign write_group = ret_take ? lane_group : fresh_group;
  always_comb begin
    if (restore_take) begin
      slot = restore_slot;
    end else if (ret_take && continuing) begin
      slot = reserved;
    end else begin
      slot = {write_group, ready_addr[write_group]};
    end
  end
  assign reserve_slot = {!write_group, ready_addr[!write_group]};
  assign write_addr = slot[7:0];

  assign take[0] = write_en && ((first && !write_group) || (!last && write_group));
  assign take[1] = write_en && ((first && write_group) || (!last && !write_group));

  // LINK AND SPLICE
  assign link_slot = slot;
  assign link_value = last ? splice_link : reserve_slot;

  assign splice_en = link_en && last;
  always_comb begin
    if (restore_take) begin
      splice_pool = restore_pool;
    end else if (refill_take) begin
      splice_pool = refill_pool;
    end else if (ret_first) begin
      splice_pool = ret_pool;
    end else begin
      splice_pool = run_pool[ret_lane];
    end
  end
  assign splice_first = first ? slot : run_first[ret_lane];
  assign splice_second = run_second[ret_lane];
  assign splice_single = first;
  assign splice_count = first ? 10'd1 : run_count[ret_lane] + 10'd1;

  assign avoid_en = ret_valid && continuing && !ret_take;
  assign avoid_group = reserved[8];

  // RUN STATE
  always_ff @(posedge clk) begin
    if (ret_take && !last) begin
      run_reserved[ret_lane] <= reserve_slot;
      if (first) begin
        run_pool[ret_lane] <= ret_pool;
        run_first[ret_lane] <= slot;
        run_second[ret_lane] <= reserve_slot;
        run_count[ret_lane] <= 10'd1;
      end else begin
        run_count[ret_lane] <= run_count[ret_lane] + 10'd1;
      end
    end
  end

endmodule
