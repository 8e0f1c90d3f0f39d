// Per-tenant free counters that queue a credit of 16 extents on each wrap.
module fla_top_credit (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      free_valid,
  input  logic [3:0][5:0] free_tenant,
  output logic            credit_valid,
  output logic [5:0]      credit_tenant,
  output logic [7:0]      credit_amount,
  input  logic            credit_taken
);

  localparam int TENANTS = fla_pkg::TENANTS;

  // Each counter holds the free count in [3:0] and the wraps not yet credited in [7:4], so a wrap carries straight into the pending field.
  logic [TENANTS-1:0][7:0] counter;
  logic [TENANTS-1:0]      pending;
  logic [5:0]              pointer;

  // COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        logic [2:0] increment;
        logic [3:0] waiting;
        increment = 3'd0;
        for (int l = 0; l < 4; l++) begin
          increment = increment + {2'd0, free_valid[l] && (free_tenant[l] == 6'(t))};
        end
        waiting = counter[t][7:4];
        if (credit_taken && (credit_tenant == 6'(t))) begin
          waiting = 4'd0;
        end
        counter[t] <= {waiting, counter[t][3:0]} + {5'd0, increment};
      end
    end
  end

  // PICK
  // A taken tenant leaves a one-cycle gap before the next pick, so the pick never has to see the counter it clears.
  logic       found;
  logic [5:0] next_tenant;

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      pending[t] = counter[t][7:4] != 4'd0;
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

  assign credit_amount = {counter[credit_tenant][7:4], 4'd0};

endmodule
