// Per-tenant release counters that gather credits of 16 freed extents and refunds into one release.
module fla_top_credit (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      free_valid,
  input  logic [3:0][5:0] free_tenant,
  input  logic [3:0]      refund_pending,
  input  logic [3:0][5:0] refund_tenant,
  input  logic [3:0][4:0] refund_count,
  output logic [3:0]      refund_taken,
  output logic            credit_valid,
  output logic [5:0]      credit_tenant,
  output logic [11:0]     credit_amount,
  input  logic            credit_taken
);

  localparam int TENANTS = fla_pkg::TENANTS;

  logic [TENANTS-1:0][3:0]  free_count;
  logic [TENANTS-1:0][11:0] owed;      // extents to release
  logic [TENANTS-1:0]       pending;
  logic [5:0]               pointer;

  // REFUNDS
  // One lane's refund a cycle, in round robin. A lane sends at most one in 8
  // cycles, so each is taken within four.
  logic [1:0] refund_pointer;
  logic       refund_any;
  logic [1:0] refund_lane;
  logic       refund_valid_q;
  logic [5:0] refund_tenant_q;
  logic [4:0] refund_count_q;

  always_comb begin
    refund_any = 1'b0;
    refund_lane = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (refund_pending[2'(refund_pointer + 2'(i))]) begin
        refund_any = 1'b1;
        refund_lane = 2'(refund_pointer + 2'(i));
      end
    end
  end

  always_comb begin
    refund_taken = 4'd0;
    refund_taken[refund_lane] = refund_any;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refund_pointer <= 2'd0;
      refund_valid_q <= 1'b0;
    end else begin
      if (refund_any) begin
        refund_pointer <= refund_lane + 2'd1;
      end
      refund_valid_q <= refund_any;
    end
  end

  always_ff @(posedge clk) begin
    refund_tenant_q <= refund_tenant[refund_lane];
    refund_count_q <= refund_count[refund_lane];
  end

  // COUNT
  // A wrap of the free count from 15 to 0 owes the tenant 16 extents. A
  // taken release clears what was owed, and what arrives in that cycle stays.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= '0;
      owed <= '0;
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        logic [2:0]  increment;
        logic [4:0]  counted;
        logic [11:0] kept;
        logic [11:0] refunded;
        increment = 3'd0;
        for (int l = 0; l < 4; l++) begin
          increment = increment + {2'd0, free_valid[l] && (free_tenant[l] == 6'(t))};
        end
        counted = {1'b0, free_count[t]} + {2'd0, increment};
        kept = (credit_taken && (credit_tenant == 6'(t))) ? 12'd0 : owed[t];
        refunded = (refund_valid_q && (refund_tenant_q == 6'(t))) ? 12'(refund_count_q) : 12'd0;
        free_count[t] <= counted[3:0];
        owed[t] <= kept + {7'd0, counted[4], 4'd0} + refunded;
      end
    end
  end

  // PICK
  // A taken tenant leaves a one-cycle gap before the next pick, so the pick never has to see the counter it clears.
  logic       found;
  logic [5:0] next_tenant;

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      pending[t] = owed[t] != 12'd0;
    end
  end

  logic [TENANTS-1:0] upper;
  logic               upper_found;
  logic [5:0]         upper_tenant;
  logic [5:0]         lower_tenant;

  // Round robin as two find-first searches, one from the pointer up and one from 0
  assign upper = pending & ({TENANTS{1'b1}} << pointer);

  always_comb begin
    upper_found = 1'b0;
    upper_tenant = 6'd0;
    lower_tenant = 6'd0;
    for (int t = TENANTS - 1; t >= 0; t--) begin
      if (upper[t]) begin
        upper_found = 1'b1;
        upper_tenant = 6'(t);
      end
      if (pending[t]) begin
        lower_tenant = 6'(t);
      end
    end
  end

  assign found = pending != '0;
  assign next_tenant = upper_found ? upper_tenant : lower_tenant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
      pointer <= 6'd0;
    end else if (credit_taken) begin
      credit_valid <= 1'b0;
      pointer <= credit_tenant + 6'd1;
    end else if (!credit_valid) begin
      credit_valid <= found;
    end
  end

  always_ff @(posedge clk) begin
    if (!credit_valid) begin
      credit_tenant <= next_tenant;
    end
  end

  assign credit_amount = owed[credit_tenant];

endmodule
