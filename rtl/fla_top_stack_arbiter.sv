// Round-robin arbiter of the lanes' pops and returned chunks onto the stack's lane ports.
module fla_top_stack_arbiter (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // POPS
  input  logic [3:0]          pop_pending,
  input  logic [3:0][3:0]     pop_pool,
  output logic [3:0]          pop_taken,
  output logic                lane_pop_valid,
  input  logic                lane_pop_ready,
  output logic [3:0]          lane_pop_pool,
  output logic [1:0]          lane_pop_lane,

  // RETURNS
  input  logic [3:0]          ret_pending,
  input  logic [3:0][3:0]     ret_pool,
  input  logic [3:0]          ret_first,
  input  logic [3:0]          ret_last,
  input  logic [3:0][255:0]   ret_data,
  output logic [3:0]          ret_taken,
  output logic                lane_ret_valid,
  input  logic                lane_ret_ready,
  output logic [1:0]          lane_ret_lane,
  output logic [3:0]          lane_ret_pool,
  output logic                lane_ret_first,
  output logic                lane_ret_last,
  output logic [255:0]        lane_ret_data
);

  // POP SELECT
  logic [1:0] pop_pointer;
  logic       pop_any;
  logic [1:0] pop_lane;
  logic       pop_load;

  always_comb begin
    pop_any = 1'b0;
    pop_lane = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (pop_pending[2'(pop_pointer + 2'(i))]) begin
        pop_any = 1'b1;
        pop_lane = 2'(pop_pointer + 2'(i));
      end
    end
  end

  assign pop_load = pop_any && (!lane_pop_valid || lane_pop_ready);

  always_comb begin
    pop_taken = 4'd0;
    pop_taken[pop_lane] = pop_load;
  end

  // POP OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pop_valid <= 1'b0;
      pop_pointer <= 2'd0;
    end else begin
      if (pop_load) begin
        lane_pop_valid <= 1'b1;
        pop_pointer <= pop_lane + 2'd1;
      end else if (lane_pop_ready) begin
        lane_pop_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_load) begin
      lane_pop_pool <= pop_pool[pop_lane];
      lane_pop_lane <= pop_lane;
    end
  end

  // RETURN SELECT
  logic [1:0] ret_pointer;
  logic       ret_any;
  logic [1:0] ret_lane;
  logic       ret_load;
  logic       ret_clk;

  always_comb begin
    ret_any = 1'b0;
    ret_lane = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (ret_pending[2'(ret_pointer + 2'(i))]) begin
        ret_any = 1'b1;
        ret_lane = 2'(ret_pointer + 2'(i));
      end
    end
  end

  assign ret_load = ret_any && (!lane_ret_valid || lane_ret_ready);

  always_comb begin
    ret_taken = 4'd0;
    ret_taken[ret_lane] = ret_load;
  end

  // RETURN OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ret_valid <= 1'b0;
      ret_pointer <= 2'd0;
    end else begin
      if (ret_load) begin
        lane_ret_valid <= 1'b1;
        ret_pointer <= ret_lane + 2'd1;
      end else if (lane_ret_ready) begin
        lane_ret_valid <= 1'b0;
      end
    end
  end

  fla_clock_gate u_ret_gate (
    .clk       (clk),
    .enable    (ret_load),
    .scan_en   (scan_en),
    .gated_clk (ret_clk)
  );

  // RETURN CHAIN
  // One two-way stage a lane from west to east, so that each stage can sit by
  // its lane and every cut over the lane row carries one return bus. The
  // stages' outputs are kept, or synthesis folds them into one multiplexer.
  logic [261:0] ret_entry [4];
  (* keep *) logic [261:0] ret_chain1;
  (* keep *) logic [261:0] ret_chain2;
  logic [261:0] ret_chain3;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ret_entry[i] = {ret_pool[i], ret_first[i], ret_last[i], ret_data[i]};
    end
  end

  // Stage k only has to be right when the chosen lane is k or west of it, so
  // it takes lane k when no western lane is pending ahead of it in round-robin
  // order. Its choice then needs no pending bit from the east.
  logic [3:1] ret_stage_pick;

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      ret_stage_pick[k] = ret_pending[k];
      for (int j = 0; j < k; j++) begin
        if (ret_pending[j] && 2'(j - ret_pointer) < 2'(k - ret_pointer)) begin
          ret_stage_pick[k] = 1'b0;
        end
      end
    end
  end

  assign ret_chain1 = ret_stage_pick[1] ? ret_entry[1] : ret_entry[0];
  assign ret_chain2 = ret_stage_pick[2] ? ret_entry[2] : ret_chain1;
  assign ret_chain3 = ret_stage_pick[3] ? ret_entry[3] : ret_chain2;

  always_ff @(posedge ret_clk) begin
    lane_ret_lane <= ret_lane;
    {lane_ret_pool, lane_ret_first, lane_ret_last, lane_ret_data} <= ret_chain3;
  end

endmodule
