// Allocate request input, stripe decode and the request pipeline up to the pick stage.
module fla_lane_request
  import fla_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,               // port copy, one cycle ahead of reset_n
  input  logic             reset_n,

  input  logic             host_alloc_valid,
  output logic             host_alloc_ready,
  input  logic [47:0]      host_alloc_data,

  input  logic             advance,             // stages 0 to 8 move
  input  logic             resp_pop,            // a response left on the host port
  input  logic [POOLS-1:0] stack_nonempty,
  input  logic [POOLS-1:0] cache_nonempty,

  output logic             quota_charge_valid,
  output logic [5:0]       quota_charge_tenant,
  output logic [4:0]       quota_charge_width,

  output logic             stripe_opening,      // stage 7 holds the first extent of a charged stripe
  output logic [5:0]       stripe_tenant,
  output logic [POOLS-1:0] stripe_excluded,

  output logic             pick_stage_valid,
  output logic             pick_stage_charged,
  output logic             pick_stage_malformed,
  output logic             pick_stage_first,
  output logic             pick_stage_last,
  output logic [3:0]       pick_stage_index
);

  localparam int STAGES = 8;
  localparam logic [4:0] CAPACITY = 5'd16;    // response queue entries
  localparam logic [4:0] WIDTH_MIN = 5'd8;
  localparam logic [4:0] WIDTH_MAX = 5'(POOLS);

  // INPUT REGISTER AND SKID

  logic        transfer;
  logic        input_open;
  logic        input_valid_q;
  logic [47:0] input_data_q;
  logic        skid_valid_q;
  logic        skid_valid_d;
  logic [47:0] skid_data_q;

  assign transfer = host_alloc_valid & host_alloc_ready;
  assign input_open = advance | ~input_valid_q;

  always_comb begin
    if (input_open) begin
      skid_valid_d = skid_valid_q & transfer;
    end else begin
      skid_valid_d = skid_valid_q | transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (input_open) begin
        input_valid_q <= skid_valid_q | transfer;
      end
      skid_valid_q <= skid_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (input_open & (skid_valid_q | transfer)) begin
      input_data_q <= skid_valid_q ? skid_data_q : host_alloc_data;
    end
    if (transfer & skid_valid_d) begin
      skid_data_q <= host_alloc_data;
    end
  end

  // READY FROM REQUESTS IN FLIGHT
  // Every accepted request is counted until its response leaves, so the
  // response queue can take them all even if resp_ready stays low.

  logic [4:0] flight_q;
  logic [4:0] flight_d;
  logic       ready_d;

  assign flight_d = flight_q + {4'd0, transfer} - {4'd0, resp_pop};
  assign ready_d = rst_n & reset_n & advance & ~skid_valid_d & (flight_d < CAPACITY);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flight_q <= '0;
      host_alloc_ready <= 1'b0;
    end else begin
      flight_q <= flight_d;
      host_alloc_ready <= ready_d;
    end
  end

  // STAGE 0 DECODE

  logic [5:0]       request_tenant;
  logic [4:0]       request_width;
  logic             request_first;
  logic [POOLS-1:0] request_excluded;
  logic [19:0]      request_reserved;
  logic             width_legal;
  logic             malformed;
  logic [POOLS-1:0] permitted;
  logic [4:0]       pools_available;
  logic             refused;
  logic             stripe_last;
  logic             stage0_go;

  logic             stripe_open_q;
  logic             stripe_charged_q;
  logic [4:0]       stripe_width_q;
  logic [3:0]       next_index_q;

  assign request_tenant = input_data_q[5:0];
  assign request_width = input_data_q[10:6];
  assign request_first = input_data_q[11];
  assign request_excluded = input_data_q[12 +: POOLS];
  assign request_reserved = input_data_q[47:28];

  assign width_legal = (request_width >= WIDTH_MIN) & (request_width <= WIDTH_MAX);
  assign malformed = (|request_reserved)
                   | (request_first & ~width_legal)
                   | (request_first & stripe_open_q)
                   | (~request_first & ~stripe_open_q);

  // Up-front check counts pools that the stack or this lane's head cache holds
  assign permitted = ~request_excluded & (stack_nonempty | cache_nonempty);

  always_comb begin
    pools_available = '0;
    for (int p = 0; p < POOLS; p++) begin
      pools_available = pools_available + {4'd0, permitted[p]};
    end
  end

  assign refused = pools_available < request_width;
  assign stripe_last = ({1'b0, next_index_q} == stripe_width_q - 5'd1);
  assign stage0_go = advance & input_valid_q;

  // STRIPE STATE
  // The pick stage copies tenant and excluded pools as the first extent moves
  // from stage 7 to 8. The next stripe cannot overwrite them earlier, because
  // it is at least eight extents behind and all stages hold together.

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stripe_open_q <= 1'b0;
      stripe_charged_q <= 1'b0;
      stripe_width_q <= '0;
      next_index_q <= '0;
      stripe_tenant <= '0;
      stripe_excluded <= '0;
    end else if (stage0_go & ~malformed) begin
      if (request_first) begin
        stripe_open_q <= 1'b1;
        stripe_charged_q <= ~refused;
        stripe_width_q <= request_width;
        next_index_q <= 4'd1;
        stripe_tenant <= request_tenant;
        stripe_excluded <= request_excluded;
      end else begin
        stripe_open_q <= ~stripe_last;
        next_index_q <= next_index_q + 4'd1;
      end
    end
  end

  // CHARGE

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quota_charge_valid <= 1'b0;
      quota_charge_tenant <= '0;
      quota_charge_width <= '0;
    end else begin
      quota_charge_valid <= stage0_go & ~malformed & request_first & ~refused;
      if (stage0_go & ~malformed & request_first & ~refused) begin
        quota_charge_tenant <= request_tenant;
        quota_charge_width <= request_width;
      end
    end
  end

  // STAGES 1 TO 8

  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_charged;
  logic [STAGES:1] stage_malformed;
  logic [STAGES:1] stage_first;
  logic [STAGES:1] stage_last;
  logic [3:0]      stage_index [STAGES:1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[STAGES-1:1], input_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_charged <= {stage_charged[STAGES-1:1], ~malformed & (request_first ? ~refused : stripe_charged_q)};
      stage_malformed <= {stage_malformed[STAGES-1:1], malformed};
      stage_first <= {stage_first[STAGES-1:1], ~malformed & request_first};
      stage_last <= {stage_last[STAGES-1:1], ~malformed & ~request_first & stripe_last};
      stage_index[1] <= (malformed | request_first) ? 4'd0 : next_index_q;
      for (int s = 2; s <= STAGES; s++) begin
        stage_index[s] <= stage_index[s-1];
      end
    end
  end

  assign stripe_opening = stage_valid[STAGES-1] & stage_first[STAGES-1] & stage_charged[STAGES-1];

  assign pick_stage_valid = stage_valid[STAGES];
  assign pick_stage_charged = stage_charged[STAGES];
  assign pick_stage_malformed = stage_malformed[STAGES];
  assign pick_stage_first = stage_first[STAGES];
  assign pick_stage_last = stage_last[STAGES];
  assign pick_stage_index = stage_index[STAGES];

endmodule
