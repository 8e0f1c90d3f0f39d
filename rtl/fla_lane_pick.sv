// Pick stage: quota grant, pool choice by fullness rank, head-cache read and refund.
module fla_lane_pick
  import fla_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  input  logic             quota_grant_valid,
  input  logic             quota_grant_ok,
  output logic             refund_valid,
  output logic [5:0]       refund_tenant,
  output logic [4:0]       refund_count,

  input  logic [63:0]      rank_order,          // rank r names its pool in [4r+3:4r]
  input  logic [POOLS-1:0] stack_nonempty,
  input  logic [POOLS-1:0] cache_nonempty,

  input  logic             stripe_opening,
  input  logic [5:0]       stripe_tenant,
  input  logic [POOLS-1:0] stripe_excluded,

  input  logic             pick_stage_valid,
  input  logic             pick_stage_charged,
  input  logic             pick_stage_malformed,
  input  logic             pick_stage_first,
  input  logic             pick_stage_last,
  input  logic [3:0]       pick_stage_index,

  output logic             advance,
  output logic             pick_valid,
  output logic [POOLS-1:0] pick_select,         // one-hot pool, gated by pick_valid
  output logic [POOLS-1:0] winner_select,       // one-hot pool, ungated, for the read address
  output logic [3:0]       pick_pool,

  output logic             data_stage_valid,
  output logic [1:0]       data_stage_status,
  output logic [3:0]       data_stage_index,
  output logic             data_stage_first,
  output logic             data_stage_last
);

  localparam int RANKS = 16;

  // GRANT INPUT AND HOLD
  // Only one charge can be outstanding, because the next charge leaves stage 0
  // no earlier than the cycle in which this stripe's first extent leaves the
  // pick stage. One held grant behind the input register is therefore enough.

  logic grant_valid_q;
  logic grant_ok_q;
  logic held_valid_q;
  logic held_ok_q;
  logic grant_present;
  logic grant_ok_now;
  logic take_grant;

  assign grant_present = held_valid_q | grant_valid_q;
  assign grant_ok_now = held_valid_q ? held_ok_q : grant_ok_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_valid_q <= 1'b0;
      grant_ok_q <= 1'b0;
      held_valid_q <= 1'b0;
      held_ok_q <= 1'b0;
    end else begin
      grant_valid_q <= quota_grant_valid;
      grant_ok_q <= quota_grant_ok;
      if (take_grant) begin
        held_valid_q <= held_valid_q & grant_valid_q;
      end else begin
        held_valid_q <= held_valid_q | grant_valid_q;
      end
      if (~held_valid_q | take_grant) begin
        held_ok_q <= grant_ok_q;
      end
    end
  end

  // STRIPE STATE AT THE PICK STAGE

  logic             granted_q;
  logic [POOLS-1:0] used_q;
  logic [POOLS-1:0] excluded_q;
  logic [5:0]       tenant_q;
  logic [4:0]       no_pool_q;

  // ELIGIBILITY BY POOL

  logic [15:0] eligible;
  logic [15:0] waiting;

  always_comb begin
    eligible = '0;
    waiting = '0;
    for (int p = 0; p < POOLS; p++) begin
      eligible[p] = cache_nonempty[p] & ~used_q[p] & ~excluded_q[p];
      waiting[p] = stack_nonempty[p] & ~used_q[p] & ~excluded_q[p];
    end
  end

  // SELECT BY RANK

  logic [3:0]       rank_pool [RANKS];
  logic [RANKS-1:0] rank_eligible;
  logic [RANKS-1:0] rank_winner;
  logic             found;

  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      rank_pool[r] = rank_order[4*r +: 4];
      rank_eligible[r] = eligible[rank_pool[r]];
    end
  end

  // Each rank tests its own OR of the ranks ahead, to keep the priority shallow
  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      rank_winner[r] = rank_eligible[r] & ~(|(rank_eligible & ((RANKS'(1) << r) - RANKS'(1))));
    end
  end

  assign found = |rank_eligible;

  logic [3:0]       winner_pool;

  always_comb begin
    winner_pool = '0;
    winner_select = '0;
    for (int r = 0; r < RANKS; r++) begin
      winner_pool = winner_pool | (rank_pool[r] & {4{rank_winner[r]}});
      for (int p = 0; p < POOLS; p++) begin
        winner_select[p] = winner_select[p] | (rank_winner[r] & (rank_pool[r] == 4'(p)));
      end
    end
  end

  // OUTCOME

  logic granted_now;
  logic grant_wait;
  logic pool_wait;
  logic [1:0] status;
  logic no_pool;
  logic [4:0] no_pool_total;
  logic stage_go;

  assign granted_now = pick_stage_first ? grant_ok_now : granted_q;
  assign grant_wait = pick_stage_valid & pick_stage_charged & pick_stage_first & ~grant_present;
  assign pool_wait = pick_stage_valid & pick_stage_charged & granted_now & ~found & (|waiting);
  assign advance = ~grant_wait & ~pool_wait;
  assign stage_go = pick_stage_valid & advance;

  assign pick_valid = stage_go & pick_stage_charged & granted_now & found;
  assign pick_select = winner_select & {POOLS{pick_valid}};
  assign pick_pool = winner_pool;
  assign take_grant = stage_go & pick_stage_charged & pick_stage_first;

  always_comb begin
    if (pick_stage_malformed) begin
      status = STATUS_MALFORMED;
    end else if (~pick_stage_charged) begin
      status = STATUS_NO_POOL;
    end else if (~granted_now) begin
      status = STATUS_QUOTA;
    end else if (found) begin
      status = STATUS_GRANTED;
    end else begin
      status = STATUS_NO_POOL;
    end
  end

  assign no_pool = pick_stage_charged & granted_now & ~found;
  assign no_pool_total = (pick_stage_first ? 5'd0 : no_pool_q) + {4'd0, no_pool};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted_q <= 1'b0;
      used_q <= '0;
      excluded_q <= '0;
      tenant_q <= '0;
      no_pool_q <= '0;
    end else begin
      if (advance & stripe_opening) begin
        excluded_q <= stripe_excluded;
        tenant_q <= stripe_tenant;
      end
      if (stage_go & pick_stage_charged) begin
        if (pick_stage_first) begin
          granted_q <= grant_ok_now;
        end
        if (pick_stage_last) begin
          used_q <= '0;
        end else begin
          used_q <= used_q | pick_select;
        end
        no_pool_q <= no_pool_total;
      end
    end
  end

  // REFUND

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refund_valid <= 1'b0;
      refund_tenant <= '0;
      refund_count <= '0;
    end else begin
      refund_valid <= stage_go & pick_stage_charged & pick_stage_last & granted_now & (no_pool_total != 5'd0);
      if (stage_go & pick_stage_charged & pick_stage_last) begin
        refund_tenant <= tenant_q;
        refund_count <= no_pool_total;
      end
    end
  end

  // DATA STAGE RECORD

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_stage_valid <= 1'b0;
    end else begin
      data_stage_valid <= stage_go;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_go) begin
      data_stage_status <= status;
      data_stage_index <= pick_stage_index;
      data_stage_first <= pick_stage_first;
      data_stage_last <= pick_stage_last;
    end
  end

endmodule
