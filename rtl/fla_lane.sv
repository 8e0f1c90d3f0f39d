// Lane partition of the extent allocator: one host lane's allocate, response and free paths.
module fla_lane
  import fla_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,

  // HOST LANE
  input  logic                        host_alloc_valid,
  output logic                        host_alloc_ready,
  input  logic [47:0]                 host_alloc_data,
  output logic                        host_resp_valid,
  input  logic                        host_resp_ready,
  output logic [39:0]                 host_resp_data,
  input  logic                        host_free_valid,
  output logic                        host_free_ready,
  input  logic [39:0]                 host_free_data,

  // QUOTA
  output logic                        quota_charge_valid,
  output logic [5:0]                  quota_charge_tenant,
  output logic [4:0]                  quota_charge_width,
  input  logic                        quota_grant_valid,
  input  logic                        quota_grant_ok,
  output logic                        refund_valid,
  output logic [5:0]                  refund_tenant,
  output logic [4:0]                  refund_count,
  output logic                        free_tenant_valid,
  output logic [5:0]                  free_tenant_id,

  // STACK
  output logic                        pop_valid,
  input  logic                        pop_ready,
  output logic [3:0]                  pop_pool,
  input  logic                        fill_valid,
  input  logic [3:0]                  fill_pool,
  input  logic                        fill_empty,
  input  logic [255:0]                fill_data,
  output logic                        ret_valid,
  input  logic                        ret_ready,
  output logic [3:0]                  ret_pool,
  output logic                        ret_first,
  output logic                        ret_last,
  output logic [255:0]                ret_data,
  input  logic [79:0]                 order
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // RESET AND ORDER INPUT REGISTERS

  logic        reset_n;
  logic [79:0] order_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    order_q <= order;
  end

  logic [POOLS-1:0] stack_nonempty;
  logic [POOLS-1:0] cache_nonempty;

  assign stack_nonempty = order_q[64 +: POOLS];

  // REQUEST PIPELINE

  logic             advance;
  logic             resp_pop;
  logic             stripe_opening;
  logic [5:0]       stripe_tenant;
  logic [POOLS-1:0] stripe_excluded;
  logic             pick_stage_valid;
  logic             pick_stage_charged;
  logic             pick_stage_malformed;
  logic             pick_stage_first;
  logic             pick_stage_last;
  logic [3:0]       pick_stage_index;

  fla_lane_request u_request (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reset_n              (reset_n),
    .host_alloc_valid     (host_alloc_valid),
    .host_alloc_ready     (host_alloc_ready),
    .host_alloc_data      (host_alloc_data),
    .advance              (advance),
    .resp_pop             (resp_pop),
    .stack_nonempty       (stack_nonempty),
    .cache_nonempty       (cache_nonempty),
    .quota_charge_valid   (quota_charge_valid),
    .quota_charge_tenant  (quota_charge_tenant),
    .quota_charge_width   (quota_charge_width),
    .stripe_opening       (stripe_opening),
    .stripe_tenant        (stripe_tenant),
    .stripe_excluded      (stripe_excluded),
    .pick_stage_valid     (pick_stage_valid),
    .pick_stage_charged   (pick_stage_charged),
    .pick_stage_malformed (pick_stage_malformed),
    .pick_stage_first     (pick_stage_first),
    .pick_stage_last      (pick_stage_last),
    .pick_stage_index     (pick_stage_index)
  );

  // PICK STAGE

  logic             pick_valid;
  logic [POOLS-1:0] pick_select;
  logic [POOLS-1:0] winner_select;
  logic [3:0]       pick_pool;
  logic             data_stage_valid;
  logic [1:0]       data_stage_status;
  logic [3:0]       data_stage_index;
  logic             data_stage_first;
  logic             data_stage_last;

  fla_lane_pick u_pick (
    .clk                  (clk),
    .reset_n              (reset_n),
    .quota_grant_valid    (quota_grant_valid),
    .quota_grant_ok       (quota_grant_ok),
    .refund_valid         (refund_valid),
    .refund_tenant        (refund_tenant),
    .refund_count         (refund_count),
    .rank_order           (order_q[63:0]),
    .stack_nonempty       (stack_nonempty),
    .cache_nonempty       (cache_nonempty),
    .stripe_opening       (stripe_opening),
    .stripe_tenant        (stripe_tenant),
    .stripe_excluded      (stripe_excluded),
    .pick_stage_valid     (pick_stage_valid),
    .pick_stage_charged   (pick_stage_charged),
    .pick_stage_malformed (pick_stage_malformed),
    .pick_stage_first     (pick_stage_first),
    .pick_stage_last      (pick_stage_last),
    .pick_stage_index     (pick_stage_index),
    .advance              (advance),
    .pick_valid           (pick_valid),
    .pick_select          (pick_select),
    .winner_select        (winner_select),
    .pick_pool            (pick_pool),
    .data_stage_valid     (data_stage_valid),
    .data_stage_status    (data_stage_status),
    .data_stage_index     (data_stage_index),
    .data_stage_first     (data_stage_first),
    .data_stage_last      (data_stage_last)
  );

  // HEAD CACHE

  logic        read_half;
  logic        cache_read_en;
  logic [6:0]  cache_read_addr;
  logic [63:0] cache_read_data;
  logic        cache_write_en;
  logic [6:0]  cache_write_addr;
  logic [63:0] cache_write_data;

  fla_lane_head_cache u_head_cache (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .stack_nonempty  (stack_nonempty),
    .cache_nonempty  (cache_nonempty),
    .pick_valid      (pick_valid),
    .pick_select     (pick_select),
    .winner_select   (winner_select),
    .pick_pool       (pick_pool),
    .read_half       (read_half),
    .pop_valid       (pop_valid),
    .pop_ready       (pop_ready),
    .pop_pool        (pop_pool),
    .fill_valid      (fill_valid),
    .fill_pool       (fill_pool),
    .fill_empty      (fill_empty),
    .fill_data       (fill_data),
    .sram_read_en    (cache_read_en),
    .sram_read_addr  (cache_read_addr),
    .sram_write_en   (cache_write_en),
    .sram_write_addr (cache_write_addr),
    .sram_write_data (cache_write_data)
  );

  fla_sram_1r1w_128x64 u_head_cache_sram (
    .clk        (clk),
    .read_en    (cache_read_en),
    .read_addr  (cache_read_addr),
    .read_data  (cache_read_data),
    .write_en   (cache_write_en),
    .write_addr (cache_write_addr),
    .write_data (cache_write_data),
    .write_mask ({64{1'b1}})
  );

  // RESPONSE QUEUE

  fla_lane_response u_response (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .data_stage_valid  (data_stage_valid),
    .data_stage_status (data_stage_status),
    .data_stage_index  (data_stage_index),
    .data_stage_first  (data_stage_first),
    .data_stage_last   (data_stage_last),
    .read_half         (read_half),
    .read_data         (cache_read_data),
    .host_resp_valid   (host_resp_valid),
    .host_resp_ready   (host_resp_ready),
    .host_resp_data    (host_resp_data),
    .resp_pop          (resp_pop)
  );

  // FREE PATH

  logic [POOLS-1:0]      low_full;
  logic [POOLS-1:0]      high_full;
  logic [POOLS-1:0]      current_half;
  logic                  release_valid;
  logic [3:0]            release_pool;
  logic                  release_half;
  logic                  batch_write_en;
  logic [6:0]            batch_write_addr;
  logic [63:0]           batch_write_data;
  logic [63:0]           batch_write_mask;
  logic                  batch_read_en;
  logic [6:0]            batch_read_addr;
  logic [63:0]           batch_read_data;

  fla_lane_free u_free (
    .clk               (clk),
    .rst_n             (rst_n),
    .reset_n           (reset_n),
    .host_free_valid   (host_free_valid),
    .host_free_ready   (host_free_ready),
    .host_free_data    (host_free_data),
    .free_tenant_valid (free_tenant_valid),
    .free_tenant_id    (free_tenant_id),
    .low_full          (low_full),
    .high_full         (high_full),
    .current_half      (current_half),
    .release_valid     (release_valid),
    .release_pool      (release_pool),
    .release_half      (release_half),
    .sram_write_en     (batch_write_en),
    .sram_write_addr   (batch_write_addr),
    .sram_write_data   (batch_write_data),
    .sram_write_mask   (batch_write_mask)
  );

  fla_sram_1r1w_128x64 u_free_batch_sram (
    .clk        (clk),
    .read_en    (batch_read_en),
    .read_addr  (batch_read_addr),
    .read_data  (batch_read_data),
    .write_en   (batch_write_en),
    .write_addr (batch_write_addr),
    .write_data (batch_write_data),
    .write_mask (batch_write_mask)
  );

  fla_lane_return u_return (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .low_full       (low_full),
    .high_full      (high_full),
    .current_half   (current_half),
    .release_valid  (release_valid),
    .release_pool   (release_pool),
    .release_half   (release_half),
    .sram_read_en   (batch_read_en),
    .sram_read_addr (batch_read_addr),
    .sram_read_data (batch_read_data),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_pool       (ret_pool),
    .ret_first      (ret_first),
    .ret_last       (ret_last),
    .ret_data       (ret_data)
  );

endmodule
