// The top's registers on the ports of one lane.
module fla_top_lane_regs #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_run,              // lanes may leave reset

  // LANE SIDE
  output logic         lane_rst_n,
  input  logic         quota_charge_valid,
  input  logic [5:0]   quota_charge_tenant,
  input  logic [4:0]   quota_charge_width,
  output logic         quota_grant_valid,
  output logic         quota_grant_ok,
  input  logic         refund_valid,
  input  logic [5:0]   refund_tenant,
  input  logic [4:0]   refund_count,
  input  logic         free_tenant_valid,
  input  logic [5:0]   free_tenant_id,
  input  logic         pop_valid,
  output logic         pop_ready,
  input  logic [3:0]   pop_pool,
  output logic         fill_valid,
  output logic [3:0]   fill_pool,
  output logic         fill_empty,
  output logic [255:0] fill_data,
  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [3:0]   ret_pool,
  input  logic         ret_first,
  input  logic         ret_last,
  input  logic [255:0] ret_data,
  output logic [79:0]  order,

  // QUOTA SIDE
  output logic         charge_pending,
  output logic [5:0]   charge_tenant,
  output logic [4:0]   charge_width,
  input  logic         charge_taken,
  input  logic         grant_load,
  input  logic         grant_ok,
  output logic         refund_pending,
  output logic [5:0]   refund_tenant_q,
  output logic [4:0]   refund_count_q,
  input  logic         refund_taken,
  output logic         free_valid,
  output logic [5:0]   free_tenant,

  // STACK SIDE
  output logic         pop_pending,
  output logic [3:0]   pop_pool_q,
  input  logic         pop_taken,
  output logic         ret_pending,
  output logic [3:0]   ret_pool_q,
  output logic         ret_first_q,
  output logic         ret_last_q,
  output logic [255:0] ret_data_q,
  input  logic         ret_taken,
  input  logic         stack_fill_valid,
  input  logic [1:0]   stack_fill_lane,
  input  logic [3:0]   stack_fill_pool,
  input  logic         stack_fill_empty,
  input  logic [255:0] stack_fill_data,
  input  logic [79:0]  stack_order
);

  logic fill_load;
  logic fill_clk;
  logic ret_load;
  logic ret_clk;
  logic pop_load;

  // LANE RESET
  always_ff @(posedge clk) begin
    lane_rst_n <= core_run;
  end

  // CHARGE AND GRANT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      charge_pending <= 1'b0;
      quota_grant_valid <= 1'b0;
    end else begin
      if (quota_charge_valid) begin
        charge_pending <= 1'b1;
      end else if (charge_taken) begin
        charge_pending <= 1'b0;
      end
      quota_grant_valid <= grant_load;
    end
  end

  always_ff @(posedge clk) begin
    if (quota_charge_valid) begin
      charge_tenant <= quota_charge_tenant;
      charge_width <= quota_charge_width;
    end
    if (grant_load) begin
      quota_grant_ok <= grant_ok;
    end
  end

  // REFUND AND FREE TENANT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refund_pending <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      if (refund_valid) begin
        refund_pending <= 1'b1;
      end else if (refund_taken) begin
        refund_pending <= 1'b0;
      end
      free_valid <= free_tenant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (refund_valid) begin
      refund_tenant_q <= refund_tenant;
      refund_count_q <= refund_count;
    end
    free_tenant <= free_tenant_id;
  end

  // POP ENTRY
  // Ready is registered and only offered to an empty entry, so a lane pops at most every other cycle.
  assign pop_load = pop_valid && pop_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_pending <= 1'b0;
      pop_ready <= 1'b0;
    end else begin
      pop_pending <= pop_load || (pop_pending && !pop_taken);
      pop_ready <= !(pop_load || (pop_pending && !pop_taken));
    end
  end

  always_ff @(posedge clk) begin
    if (pop_load) begin
      pop_pool_q <= pop_pool;
    end
  end

  // FILL REGISTER
  assign fill_load = stack_fill_valid && (stack_fill_lane == LANE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_load;
    end
  end

  fla_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_load),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_pool <= stack_fill_pool;
    fill_empty <= stack_fill_empty;
    fill_data <= stack_fill_data;
  end

  // ORDER REGISTER
  // Each lane keeps its own copy beside its pins. The four copies hold equal
  // values, and synthesis merged them into one set that drove all four lanes
  // from above lane 3, the worst flat setup path of run r21 (-75.5 ps into
  // lane 0). The keep attribute holds the copies apart.
  (* keep *) always_ff @(posedge clk) begin
    order <= stack_order;
  end

  // RETURN ENTRY
  assign ret_load = ret_valid && ret_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_pending <= 1'b0;
      ret_ready <= 1'b0;
    end else begin
      ret_pending <= ret_load || (ret_pending && !ret_taken);
      ret_ready <= !(ret_load || (ret_pending && !ret_taken));
    end
  end

  fla_clock_gate u_ret_gate (
    .clk       (clk),
    .enable    (ret_load),
    .scan_en   (scan_en),
    .gated_clk (ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    ret_pool_q <= ret_pool;
    ret_first_q <= ret_first;
    ret_last_q <= ret_last;
    ret_data_q <= ret_data;
  end

endmodule
