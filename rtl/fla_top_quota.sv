// Tenant quota table with its arbiter and read-modify-write pipeline.
module fla_top_quota (
  input  logic            clk,
  input  logic            rst_n,
  output logic            walk_done,

  // CHARGES
  input  logic [3:0]      charge_pending,
  input  logic [3:0][5:0] charge_tenant,
  input  logic [3:0][4:0] charge_width,
  output logic [3:0]      charge_taken,
  output logic [3:0]      grant_load,
  output logic            grant_ok,

  // RELEASES
  input  logic            credit_valid,
  input  logic [5:0]      credit_tenant,
  input  logic [11:0]     credit_amount,
  output logic            credit_taken,

  // RING ACCESS
  input  logic            ring_valid,
  input  logic            ring_write,
  input  logic            ring_in_use,          // in-use half, else limit
  input  logic [5:0]      ring_tenant,
  input  logic [31:0]     ring_wdata,           // held until ring_done
  output logic            ring_taken,
  output logic            ring_done,
  output logic [31:0]     ring_rdata
);

  localparam logic [1:0] OP_CHARGE = 2'd0;
  localparam logic [1:0] OP_RELEASE = 2'd1;
  localparam logic [1:0] OP_RING_READ = 2'd2;
  localparam logic [1:0] OP_RING_WRITE = 2'd3;

  // WALK
  logic [5:0] walk_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_addr <= 6'd0;
      walk_done <= 1'b0;
    end else if (!walk_done) begin
      walk_addr <= walk_addr + 6'd1;
      walk_done <= (walk_addr == 6'd63);
    end
  end

  // SELECT
  logic [1:0] charge_pointer;
  logic       charge_any;
  logic [1:0] charge_lane;

  always_comb begin
    charge_any = 1'b0;
    charge_lane = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (charge_pending[2'(charge_pointer + 2'(i))]) begin
        charge_any = 1'b1;
        charge_lane = 2'(charge_pointer + 2'(i));
      end
    end
  end

  logic        issue;
  logic [1:0]  issue_kind;
  logic [5:0]  issue_tenant;
  logic [11:0] issue_amount;

  // Charges first, then the ring and releases in cycles with no charge waiting
  always_comb begin
    issue = walk_done;
    issue_kind = OP_CHARGE;
    issue_tenant = charge_tenant[charge_lane];
    issue_amount = {7'd0, charge_width[charge_lane]};
    charge_taken = 4'd0;
    credit_taken = 1'b0;
    ring_taken = 1'b0;
    if (charge_any) begin
      charge_taken[charge_lane] = walk_done;
    end else if (ring_valid) begin
      issue_kind = ring_write ? OP_RING_WRITE : OP_RING_READ;
      issue_tenant = ring_tenant;
      ring_taken = walk_done;
    end else if (credit_valid) begin
      issue_kind = OP_RELEASE;
      issue_tenant = credit_tenant;
      issue_amount = credit_amount;
      credit_taken = walk_done;
    end else begin
      issue = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      charge_pointer <= 2'd0;
    end else begin
      if (charge_taken != 4'd0) begin
        charge_pointer <= charge_lane + 2'd1;
      end
    end
  end

  // OPERATION REGISTER
  logic        op_valid;
  logic [1:0]  op_kind;
  logic [1:0]  op_lane;
  logic [5:0]  op_tenant;
  logic [11:0] op_amount;
  logic        op_in_use;
  logic        op_from_result;
  logic        op_from_retire;

  logic        result_valid;
  logic [1:0]  result_kind;
  logic [5:0]  result_tenant;
  logic [63:0] result_entry;
  logic        result_in_use;

  logic [63:0] retire_entry;

  // The forward selects are settled here, a cycle early, to keep the tenant compare off the SRAM data path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    op_kind <= issue_kind;
    op_lane <= charge_lane;
    op_tenant <= issue_tenant;
    op_amount <= issue_amount;
    op_in_use <= ring_in_use;
    op_from_result <= op_valid && (op_tenant == issue_tenant);
    op_from_retire <= !(op_valid && (op_tenant == issue_tenant)) && result_valid && (result_tenant == issue_tenant);
  end

  // TABLE
  logic [63:0] read_data;
  logic        write_en;
  logic [5:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  always_comb begin
    if (!walk_done) begin
      write_en = 1'b1;
      write_addr = walk_addr;
      write_data = {32'd0, 32'hffff_ffff};
      write_mask = {64{1'b1}};
    end else begin
      write_en = result_valid && (result_kind != OP_RING_READ);
      write_addr = result_tenant;
      write_data = result_entry;
      write_mask = (result_kind == OP_RING_WRITE) ? {32'd0, {32{1'b1}}} : {{32{1'b1}}, 32'd0};
    end
  end

  fla_sram_1r1w_64x64 u_table (
    .clk        (clk),
    .read_en    (issue),
    .read_addr  (issue_tenant),
    .read_data  (read_data),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .write_mask (write_mask)
  );

  // FORWARD AND COMPUTE
  logic [63:0] entry;
  logic [31:0] limit;
  logic [31:0] in_use;

  always_comb begin
    entry = read_data;
    if (op_from_result) begin
      entry = result_entry;
    end else if (op_from_retire) begin
      entry = retire_entry;
    end
    limit = entry[31:0];
    in_use = entry[63:32];
  end

  // The sum and difference are split at bit 8. A charge's width fits in the low byte, so the upper 24 bits are
  // only compared or incremented, and a release subtracts its top four bits from them in two versions, with and
  // without the low byte's borrow. This keeps the SRAM-to-result path to one short carry chain in each branch.
  logic [8:0]  lower_sum;
  logic [8:0]  lower_difference;
  logic [23:0] upper_plus_one;
  logic [24:0] upper_less;
  logic [24:0] upper_less_one;
  logic [24:0] released_upper;
  logic        upper_below;
  logic        upper_same;
  logic        upper_next_same;
  logic        lower_fits;
  logic        fits;
  logic        released_to_zero;
  logic [31:0] charged;
  logic [31:0] released;
  logic [31:0] next_limit;
  logic [31:0] next_in_use;

  assign lower_sum = {1'b0, in_use[7:0]} + {1'b0, op_amount[7:0]};
  assign lower_difference = {1'b0, in_use[7:0]} - {1'b0, op_amount[7:0]};
  assign upper_plus_one = in_use[31:8] + 24'd1;
  assign upper_less = {1'b0, in_use[31:8]} - {21'd0, op_amount[11:8]};
  assign upper_less_one = {1'b0, in_use[31:8]} - {21'd0, op_amount[11:8]} - 25'd1;
  assign upper_below = in_use[31:8] < limit[31:8];
  assign upper_same = in_use[31:8] == limit[31:8];
  assign upper_next_same = (upper_plus_one == limit[31:8]) && (in_use[31:8] != 24'hff_ffff);
  assign lower_fits = lower_sum[7:0] <= limit[7:0];

  // Charge fits when in-use plus the width stays within the limit
  always_comb begin
    if (lower_sum[8]) begin
      fits = (upper_below && !upper_next_same) || (upper_next_same && lower_fits);
    end else begin
      fits = upper_below || (upper_same && lower_fits);
    end
  end

  assign charged = {lower_sum[8] ? upper_plus_one : in_use[31:8], lower_sum[7:0]};
  assign released_upper = lower_difference[8] ? upper_less_one : upper_less;
  assign released_to_zero = released_upper[24];
  assign released = released_to_zero ? 32'd0 : {released_upper[23:0], lower_difference[7:0]};

  always_comb begin
    next_limit = limit;
    next_in_use = in_use;
    case (op_kind)
      OP_CHARGE: begin
        if (fits) begin
          next_in_use = charged;
        end
      end
      OP_RELEASE: begin
        next_in_use = released;
      end
      OP_RING_WRITE: begin
        next_limit = ring_wdata;
      end
      default: begin
      end
    endcase
  end

  // Grant straight from the compare into the lane's output register, to meet the worst-case grant cycle
  always_comb begin
    grant_load = 4'd0;
    grant_load[op_lane] = op_valid && (op_kind == OP_CHARGE);
  end

  assign grant_ok = fits;

  // RESULT AND RETIRE
  // A read in the cycle of the result's write sees the old word, so the result is kept one more cycle for forwarding.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_kind <= op_kind;
    result_tenant <= op_tenant;
    result_entry <= {next_in_use, next_limit};
    result_in_use <= op_in_use;
    retire_entry <= result_entry;
  end

  assign ring_done = result_valid && ((result_kind == OP_RING_READ) || (result_kind == OP_RING_WRITE));
  assign ring_rdata = result_in_use ? result_entry[63:32] : result_entry[31:0];

endmodule
