// Top level of the extent free-list allocator: four lanes, the stack and the quota, credit, arbiter and ring logic.
module fla_top (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic [15:0]  ring_in,
  output logic [15:0]  ring_out,

  // HOST LANE 0
  input  logic         host0_alloc_valid,
  output logic         host0_alloc_ready,
  input  logic [47:0]  host0_alloc_data,
  output logic         host0_resp_valid,
  input  logic         host0_resp_ready,
  output logic [39:0]  host0_resp_data,
  input  logic         host0_free_valid,
  output logic         host0_free_ready,
  input  logic [39:0]  host0_free_data,

  // HOST LANE 1
  input  logic         host1_alloc_valid,
  output logic         host1_alloc_ready,
  input  logic [47:0]  host1_alloc_data,
  output logic         host1_resp_valid,
  input  logic         host1_resp_ready,
  output logic [39:0]  host1_resp_data,
  input  logic         host1_free_valid,
  output logic         host1_free_ready,
  input  logic [39:0]  host1_free_data,

  // HOST LANE 2
  input  logic         host2_alloc_valid,
  output logic         host2_alloc_ready,
  input  logic [47:0]  host2_alloc_data,
  output logic         host2_resp_valid,
  input  logic         host2_resp_ready,
  output logic [39:0]  host2_resp_data,
  input  logic         host2_free_valid,
  output logic         host2_free_ready,
  input  logic [39:0]  host2_free_data,

  // HOST LANE 3
  input  logic         host3_alloc_valid,
  output logic         host3_alloc_ready,
  input  logic [47:0]  host3_alloc_data,
  output logic         host3_resp_valid,
  input  logic         host3_resp_ready,
  output logic [39:0]  host3_resp_data,
  input  logic         host3_free_valid,
  output logic         host3_free_ready,
  input  logic [39:0]  host3_free_data,

  // DRAM
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast
);

  // RESETS
  logic core_rst_n;
  logic ring_rst_sync_n;
  logic ring_up_n;
  logic core_run;
  logic units_rst_n;
  logic quota_rst_n;
  logic stack_rst_n;
  logic drain;
  logic drain_done;
  logic walk_done;

  // LANE PORTS
  logic [3:0] lane_rst_n;
  logic [3:0] quota_charge_valid;
  logic [3:0][5:0] quota_charge_tenant;
  logic [3:0][4:0] quota_charge_width;
  logic [3:0] quota_grant_valid;
  logic [3:0] quota_grant_ok;
  logic [3:0] refund_valid;
  logic [3:0][5:0] refund_tenant;
  logic [3:0][4:0] refund_count;
  logic [3:0] free_tenant_valid;
  logic [3:0][5:0] free_tenant_id;
  logic [3:0] pop_valid;
  logic [3:0] pop_ready;
  logic [3:0][3:0] pop_pool;
  logic [3:0] fill_valid;
  logic [3:0][3:0] fill_pool;
  logic [3:0] fill_empty;
  logic [3:0][255:0] fill_data;
  logic [3:0] ret_valid;
  logic [3:0] ret_ready;
  logic [3:0][3:0] ret_pool;
  logic [3:0] ret_first;
  logic [3:0] ret_last;
  logic [3:0][255:0] ret_data;
  logic [3:0][79:0] order;

  // LANE REGISTERS TO UNITS
  logic [3:0] charge_pending;
  logic [3:0][5:0] charge_tenant;
  logic [3:0][4:0] charge_width;
  logic [3:0] charge_taken;
  logic [3:0] grant_load;
  logic [3:0] refund_pending;
  logic [3:0][5:0] refund_tenant_q;
  logic [3:0][4:0] refund_count_q;
  logic [3:0] refund_taken;
  logic [3:0] free_valid;
  logic [3:0][5:0] free_tenant;
  logic [3:0] pop_pending;
  logic [3:0][3:0] pop_pool_q;
  logic [3:0] pop_taken;
  logic [3:0] ret_pending;
  logic [3:0][3:0] ret_pool_q;
  logic [3:0] ret_first_q;
  logic [3:0] ret_last_q;
  logic [3:0][255:0] ret_data_q;
  logic [3:0] ret_taken;
  logic grant_ok;

  // STACK PORTS
  logic lane_pop_valid;
  logic lane_pop_ready;
  logic [3:0] lane_pop_pool;
  logic [1:0] lane_pop_lane;
  logic lane_fill_valid;
  logic [1:0] lane_fill_lane;
  logic [3:0] lane_fill_pool;
  logic lane_fill_empty;
  logic [255:0] lane_fill_data;
  logic lane_ret_valid;
  logic lane_ret_ready;
  logic [1:0] lane_ret_lane;
  logic [3:0] lane_ret_pool;
  logic lane_ret_first;
  logic lane_ret_last;
  logic [255:0] lane_ret_data;
  logic [79:0] lane_order;
  logic cfg_valid;
  logic cfg_ready;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_rvalid;
  logic [31:0] cfg_rdata;

  // QUOTA AND RING
  logic credit_valid;
  logic [5:0] credit_tenant;
  logic [11:0] credit_amount;
  logic credit_taken;
  logic ring_valid;
  logic ring_write;
  logic ring_in_use;
  logic [5:0] ring_tenant;
  logic [31:0] ring_wdata;
  logic ring_taken;
  logic ring_done;
  logic [31:0] ring_rdata;
  logic ring_req;
  logic ring_ack;
  logic frame_write;
  logic [15:0] frame_addr;
  logic [31:0] frame_data;
  logic [1:0] core_status;
  logic [31:0] core_rdata;

  // SCAN
  // The flow stitches the top's own chains, so their outputs are tied off here
  assign scan_out[30:26] = 5'd0;
  assign scan_out[31] = 1'b0;

  // RESET SYNCHRONIZERS
  fla_reset_sync u_core_reset_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  fla_reset_sync u_ring_reset_sync (
    .clk    (ring_clk),
    .arst_n (ring_rst_n),
    .rst_n  (ring_rst_sync_n)
  );

  fla_reset_sync u_ring_level_sync (
    .clk    (clk),
    .arst_n (ring_rst_n),
    .rst_n  (ring_up_n)
  );

  // RESET AND DRAIN
  fla_top_reset_control u_reset_control (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .ring_up_n   (ring_up_n),
    .drain_done  (drain_done),
    .walk_done   (walk_done),
    .core_run    (core_run),
    .units_rst_n (units_rst_n),
    .quota_rst_n (quota_rst_n),
    .stack_rst_n (stack_rst_n),
    .drain       (drain)
  );

  // LANES
  fla_lane u_lane0 (
    .clk                 (clk),
    .rst_n               (lane_rst_n[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0]),
    .host_alloc_valid    (host0_alloc_valid),
    .host_alloc_ready    (host0_alloc_ready),
    .host_alloc_data     (host0_alloc_data),
    .host_resp_valid     (host0_resp_valid),
    .host_resp_ready     (host0_resp_ready),
    .host_resp_data      (host0_resp_data),
    .host_free_valid     (host0_free_valid),
    .host_free_ready     (host0_free_ready),
    .host_free_data      (host0_free_data),
    .quota_charge_valid  (quota_charge_valid[0]),
    .quota_charge_tenant (quota_charge_tenant[0]),
    .quota_charge_width  (quota_charge_width[0]),
    .quota_grant_valid   (quota_grant_valid[0]),
    .quota_grant_ok      (quota_grant_ok[0]),
    .refund_valid        (refund_valid[0]),
    .refund_tenant       (refund_tenant[0]),
    .refund_count        (refund_count[0]),
    .free_tenant_valid   (free_tenant_valid[0]),
    .free_tenant_id      (free_tenant_id[0]),
    .pop_valid           (pop_valid[0]),
    .pop_ready           (pop_ready[0]),
    .pop_pool            (pop_pool[0]),
    .fill_valid          (fill_valid[0]),
    .fill_pool           (fill_pool[0]),
    .fill_empty          (fill_empty[0]),
    .fill_data           (fill_data[0]),
    .ret_valid           (ret_valid[0]),
    .ret_ready           (ret_ready[0]),
    .ret_pool            (ret_pool[0]),
    .ret_first           (ret_first[0]),
    .ret_last            (ret_last[0]),
    .ret_data            (ret_data[0]),
    .order               (order[0])
  );

  fla_lane u_lane1 (
    .clk                 (clk),
    .rst_n               (lane_rst_n[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4]),
    .host_alloc_valid    (host1_alloc_valid),
    .host_alloc_ready    (host1_alloc_ready),
    .host_alloc_data     (host1_alloc_data),
    .host_resp_valid     (host1_resp_valid),
    .host_resp_ready     (host1_resp_ready),
    .host_resp_data      (host1_resp_data),
    .host_free_valid     (host1_free_valid),
    .host_free_ready     (host1_free_ready),
    .host_free_data      (host1_free_data),
    .quota_charge_valid  (quota_charge_valid[1]),
    .quota_charge_tenant (quota_charge_tenant[1]),
    .quota_charge_width  (quota_charge_width[1]),
    .quota_grant_valid   (quota_grant_valid[1]),
    .quota_grant_ok      (quota_grant_ok[1]),
    .refund_valid        (refund_valid[1]),
    .refund_tenant       (refund_tenant[1]),
    .refund_count        (refund_count[1]),
    .free_tenant_valid   (free_tenant_valid[1]),
    .free_tenant_id      (free_tenant_id[1]),
    .pop_valid           (pop_valid[1]),
    .pop_ready           (pop_ready[1]),
    .pop_pool            (pop_pool[1]),
    .fill_valid          (fill_valid[1]),
    .fill_pool           (fill_pool[1]),
    .fill_empty          (fill_empty[1]),
    .fill_data           (fill_data[1]),
    .ret_valid           (ret_valid[1]),
    .ret_ready           (ret_ready[1]),
    .ret_pool            (ret_pool[1]),
    .ret_first           (ret_first[1]),
    .ret_last            (ret_last[1]),
    .ret_data            (ret_data[1]),
    .order               (order[1])
  );

  fla_lane u_lane2 (
    .clk                 (clk),
    .rst_n               (lane_rst_n[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .host_alloc_valid    (host2_alloc_valid),
    .host_alloc_ready    (host2_alloc_ready),
    .host_alloc_data     (host2_alloc_data),
    .host_resp_valid     (host2_resp_valid),
    .host_resp_ready     (host2_resp_ready),
    .host_resp_data      (host2_resp_data),
    .host_free_valid     (host2_free_valid),
    .host_free_ready     (host2_free_ready),
    .host_free_data      (host2_free_data),
    .quota_charge_valid  (quota_charge_valid[2]),
    .quota_charge_tenant (quota_charge_tenant[2]),
    .quota_charge_width  (quota_charge_width[2]),
    .quota_grant_valid   (quota_grant_valid[2]),
    .quota_grant_ok      (quota_grant_ok[2]),
    .refund_valid        (refund_valid[2]),
    .refund_tenant       (refund_tenant[2]),
    .refund_count        (refund_count[2]),
    .free_tenant_valid   (free_tenant_valid[2]),
    .free_tenant_id      (free_tenant_id[2]),
    .pop_valid           (pop_valid[2]),
    .pop_ready           (pop_ready[2]),
    .pop_pool            (pop_pool[2]),
    .fill_valid          (fill_valid[2]),
    .fill_pool           (fill_pool[2]),
    .fill_empty          (fill_empty[2]),
    .fill_data           (fill_data[2]),
    .ret_valid           (ret_valid[2]),
    .ret_ready           (ret_ready[2]),
    .ret_pool            (ret_pool[2]),
    .ret_first           (ret_first[2]),
    .ret_last            (ret_last[2]),
    .ret_data            (ret_data[2]),
    .order               (order[2])
  );

  fla_lane u_lane3 (
    .clk                 (clk),
    .rst_n               (lane_rst_n[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12]),
    .host_alloc_valid    (host3_alloc_valid),
    .host_alloc_ready    (host3_alloc_ready),
    .host_alloc_data     (host3_alloc_data),
    .host_resp_valid     (host3_resp_valid),
    .host_resp_ready     (host3_resp_ready),
    .host_resp_data      (host3_resp_data),
    .host_free_valid     (host3_free_valid),
    .host_free_ready     (host3_free_ready),
    .host_free_data      (host3_free_data),
    .quota_charge_valid  (quota_charge_valid[3]),
    .quota_charge_tenant (quota_charge_tenant[3]),
    .quota_charge_width  (quota_charge_width[3]),
    .quota_grant_valid   (quota_grant_valid[3]),
    .quota_grant_ok      (quota_grant_ok[3]),
    .refund_valid        (refund_valid[3]),
    .refund_tenant       (refund_tenant[3]),
    .refund_count        (refund_count[3]),
    .free_tenant_valid   (free_tenant_valid[3]),
    .free_tenant_id      (free_tenant_id[3]),
    .pop_valid           (pop_valid[3]),
    .pop_ready           (pop_ready[3]),
    .pop_pool            (pop_pool[3]),
    .fill_valid          (fill_valid[3]),
    .fill_pool           (fill_pool[3]),
    .fill_empty          (fill_empty[3]),
    .fill_data           (fill_data[3]),
    .ret_valid           (ret_valid[3]),
    .ret_ready           (ret_ready[3]),
    .ret_pool            (ret_pool[3]),
    .ret_first           (ret_first[3]),
    .ret_last            (ret_last[3]),
    .ret_data            (ret_data[3]),
    .order               (order[3])
  );

  // LANE REGISTERS
  fla_top_lane_regs #(.LANE(2'd0)) u_lane_regs0 (
    .clk                 (clk),
    .rst_n               (units_rst_n),
    .scan_en             (scan_en),
    .core_run            (core_run),
    .lane_rst_n          (lane_rst_n[0]),
    .quota_charge_valid  (quota_charge_valid[0]),
    .quota_charge_tenant (quota_charge_tenant[0]),
    .quota_charge_width  (quota_charge_width[0]),
    .quota_grant_valid   (quota_grant_valid[0]),
    .quota_grant_ok      (quota_grant_ok[0]),
    .refund_valid        (refund_valid[0]),
    .refund_tenant       (refund_tenant[0]),
    .refund_count        (refund_count[0]),
    .free_tenant_valid   (free_tenant_valid[0]),
    .free_tenant_id      (free_tenant_id[0]),
    .pop_valid           (pop_valid[0]),
    .pop_ready           (pop_ready[0]),
    .pop_pool            (pop_pool[0]),
    .fill_valid          (fill_valid[0]),
    .fill_pool           (fill_pool[0]),
    .fill_empty          (fill_empty[0]),
    .fill_data           (fill_data[0]),
    .ret_valid           (ret_valid[0]),
    .ret_ready           (ret_ready[0]),
    .ret_pool            (ret_pool[0]),
    .ret_first           (ret_first[0]),
    .ret_last            (ret_last[0]),
    .ret_data            (ret_data[0]),
    .order               (order[0]),
    .charge_pending      (charge_pending[0]),
    .charge_tenant       (charge_tenant[0]),
    .charge_width        (charge_width[0]),
    .charge_taken        (charge_taken[0]),
    .grant_load          (grant_load[0]),
    .grant_ok            (grant_ok),
    .refund_pending      (refund_pending[0]),
    .refund_tenant_q     (refund_tenant_q[0]),
    .refund_count_q      (refund_count_q[0]),
    .refund_taken        (refund_taken[0]),
    .free_valid          (free_valid[0]),
    .free_tenant         (free_tenant[0]),
    .pop_pending         (pop_pending[0]),
    .pop_pool_q          (pop_pool_q[0]),
    .pop_taken           (pop_taken[0]),
    .ret_pending         (ret_pending[0]),
    .ret_pool_q          (ret_pool_q[0]),
    .ret_first_q         (ret_first_q[0]),
    .ret_last_q          (ret_last_q[0]),
    .ret_data_q          (ret_data_q[0]),
    .ret_taken           (ret_taken[0]),
    .stack_fill_valid    (lane_fill_valid),
    .stack_fill_lane     (lane_fill_lane),
    .stack_fill_pool     (lane_fill_pool),
    .stack_fill_empty    (lane_fill_empty),
    .stack_fill_data     (lane_fill_data),
    .stack_order         (lane_order)
  );

  fla_top_lane_regs #(.LANE(2'd1)) u_lane_regs1 (
    .clk                 (clk),
    .rst_n               (units_rst_n),
    .scan_en             (scan_en),
    .core_run            (core_run),
    .lane_rst_n          (lane_rst_n[1]),
    .quota_charge_valid  (quota_charge_valid[1]),
    .quota_charge_tenant (quota_charge_tenant[1]),
    .quota_charge_width  (quota_charge_width[1]),
    .quota_grant_valid   (quota_grant_valid[1]),
    .quota_grant_ok      (quota_grant_ok[1]),
    .refund_valid        (refund_valid[1]),
    .refund_tenant       (refund_tenant[1]),
    .refund_count        (refund_count[1]),
    .free_tenant_valid   (free_tenant_valid[1]),
    .free_tenant_id      (free_tenant_id[1]),
    .pop_valid           (pop_valid[1]),
    .pop_ready           (pop_ready[1]),
    .pop_pool            (pop_pool[1]),
    .fill_valid          (fill_valid[1]),
    .fill_pool           (fill_pool[1]),
    .fill_empty          (fill_empty[1]),
    .fill_data           (fill_data[1]),
    .ret_valid           (ret_valid[1]),
    .ret_ready           (ret_ready[1]),
    .ret_pool            (ret_pool[1]),
    .ret_first           (ret_first[1]),
    .ret_last            (ret_last[1]),
    .ret_data            (ret_data[1]),
    .order               (order[1]),
    .charge_pending      (charge_pending[1]),
    .charge_tenant       (charge_tenant[1]),
    .charge_width        (charge_width[1]),
    .charge_taken        (charge_taken[1]),
    .grant_load          (grant_load[1]),
    .grant_ok            (grant_ok),
    .refund_pending      (refund_pending[1]),
    .refund_tenant_q     (refund_tenant_q[1]),
    .refund_count_q      (refund_count_q[1]),
    .refund_taken        (refund_taken[1]),
    .free_valid          (free_valid[1]),
    .free_tenant         (free_tenant[1]),
    .pop_pending         (pop_pending[1]),
    .pop_pool_q          (pop_pool_q[1]),
    .pop_taken           (pop_taken[1]),
    .ret_pending         (ret_pending[1]),
    .ret_pool_q          (ret_pool_q[1]),
    .ret_first_q         (ret_first_q[1]),
    .ret_last_q          (ret_last_q[1]),
    .ret_data_q          (ret_data_q[1]),
    .ret_taken           (ret_taken[1]),
    .stack_fill_valid    (lane_fill_valid),
    .stack_fill_lane     (lane_fill_lane),
    .stack_fill_pool     (lane_fill_pool),
    .stack_fill_empty    (lane_fill_empty),
    .stack_fill_data     (lane_fill_data),
    .stack_order         (lane_order)
  );

  fla_top_lane_regs #(.LANE(2'd2)) u_lane_regs2 (
    .clk                 (clk),
    .rst_n               (units_rst_n),
    .scan_en             (scan_en),
    .core_run            (core_run),
    .lane_rst_n          (lane_rst_n[2]),
    .quota_charge_valid  (quota_charge_valid[2]),
    .quota_charge_tenant (quota_charge_tenant[2]),
    .quota_charge_width  (quota_charge_width[2]),
    .quota_grant_valid   (quota_grant_valid[2]),
    .quota_grant_ok      (quota_grant_ok[2]),
    .refund_valid        (refund_valid[2]),
    .refund_tenant       (refund_tenant[2]),
    .refund_count        (refund_count[2]),
    .free_tenant_valid   (free_tenant_valid[2]),
    .free_tenant_id      (free_tenant_id[2]),
    .pop_valid           (pop_valid[2]),
    .pop_ready           (pop_ready[2]),
    .pop_pool            (pop_pool[2]),
    .fill_valid          (fill_valid[2]),
    .fill_pool           (fill_pool[2]),
    .fill_empty          (fill_empty[2]),
    .fill_data           (fill_data[2]),
    .ret_valid           (ret_valid[2]),
    .ret_ready           (ret_ready[2]),
    .ret_pool            (ret_pool[2]),
    .ret_first           (ret_first[2]),
    .ret_last            (ret_last[2]),
    .ret_data            (ret_data[2]),
    .order               (order[2]),
    .charge_pending      (charge_pending[2]),
    .charge_tenant       (charge_tenant[2]),
    .charge_width        (charge_width[2]),
    .charge_taken        (charge_taken[2]),
    .grant_load          (grant_load[2]),
    .grant_ok            (grant_ok),
    .refund_pending      (refund_pending[2]),
    .refund_tenant_q     (refund_tenant_q[2]),
    .refund_count_q      (refund_count_q[2]),
    .refund_taken        (refund_taken[2]),
    .free_valid          (free_valid[2]),
    .free_tenant         (free_tenant[2]),
    .pop_pending         (pop_pending[2]),
    .pop_pool_q          (pop_pool_q[2]),
    .pop_taken           (pop_taken[2]),
    .ret_pending         (ret_pending[2]),
    .ret_pool_q          (ret_pool_q[2]),
    .ret_first_q         (ret_first_q[2]),
    .ret_last_q          (ret_last_q[2]),
    .ret_data_q          (ret_data_q[2]),
    .ret_taken           (ret_taken[2]),
    .stack_fill_valid    (lane_fill_valid),
    .stack_fill_lane     (lane_fill_lane),
    .stack_fill_pool     (lane_fill_pool),
    .stack_fill_empty    (lane_fill_empty),
    .stack_fill_data     (lane_fill_data),
    .stack_order         (lane_order)
  );

  fla_top_lane_regs #(.LANE(2'd3)) u_lane_regs3 (
    .clk                 (clk),
    .rst_n               (units_rst_n),
    .scan_en             (scan_en),
    .core_run            (core_run),
    .lane_rst_n          (lane_rst_n[3]),
    .quota_charge_valid  (quota_charge_valid[3]),
    .quota_charge_tenant (quota_charge_tenant[3]),
    .quota_charge_width  (quota_charge_width[3]),
    .quota_grant_valid   (quota_grant_valid[3]),
    .quota_grant_ok      (quota_grant_ok[3]),
    .refund_valid        (refund_valid[3]),
    .refund_tenant       (refund_tenant[3]),
    .refund_count        (refund_count[3]),
    .free_tenant_valid   (free_tenant_valid[3]),
    .free_tenant_id      (free_tenant_id[3]),
    .pop_valid           (pop_valid[3]),
    .pop_ready           (pop_ready[3]),
    .pop_pool            (pop_pool[3]),
    .fill_valid          (fill_valid[3]),
    .fill_pool           (fill_pool[3]),
    .fill_empty          (fill_empty[3]),
    .fill_data           (fill_data[3]),
    .ret_valid           (ret_valid[3]),
    .ret_ready           (ret_ready[3]),
    .ret_pool            (ret_pool[3]),
    .ret_first           (ret_first[3]),
    .ret_last            (ret_last[3]),
    .ret_data            (ret_data[3]),
    .order               (order[3]),
    .charge_pending      (charge_pending[3]),
    .charge_tenant       (charge_tenant[3]),
    .charge_width        (charge_width[3]),
    .charge_taken        (charge_taken[3]),
    .grant_load          (grant_load[3]),
    .grant_ok            (grant_ok),
    .refund_pending      (refund_pending[3]),
    .refund_tenant_q     (refund_tenant_q[3]),
    .refund_count_q      (refund_count_q[3]),
    .refund_taken        (refund_taken[3]),
    .free_valid          (free_valid[3]),
    .free_tenant         (free_tenant[3]),
    .pop_pending         (pop_pending[3]),
    .pop_pool_q          (pop_pool_q[3]),
    .pop_taken           (pop_taken[3]),
    .ret_pending         (ret_pending[3]),
    .ret_pool_q          (ret_pool_q[3]),
    .ret_first_q         (ret_first_q[3]),
    .ret_last_q          (ret_last_q[3]),
    .ret_data_q          (ret_data_q[3]),
    .ret_taken           (ret_taken[3]),
    .stack_fill_valid    (lane_fill_valid),
    .stack_fill_lane     (lane_fill_lane),
    .stack_fill_pool     (lane_fill_pool),
    .stack_fill_empty    (lane_fill_empty),
    .stack_fill_data     (lane_fill_data),
    .stack_order         (lane_order)
  );

  // QUOTA
  fla_top_quota u_quota (
    .clk            (clk),
    .rst_n          (quota_rst_n),
    .walk_done      (walk_done),
    .charge_pending (charge_pending),
    .charge_tenant  (charge_tenant),
    .charge_width   (charge_width),
    .charge_taken   (charge_taken),
    .grant_load     (grant_load),
    .grant_ok       (grant_ok),
    .credit_valid   (credit_valid),
    .credit_tenant  (credit_tenant),
    .credit_amount  (credit_amount),
    .credit_taken   (credit_taken),
    .ring_valid     (ring_valid),
    .ring_write     (ring_write),
    .ring_in_use    (ring_in_use),
    .ring_tenant    (ring_tenant),
    .ring_wdata     (ring_wdata),
    .ring_taken     (ring_taken),
    .ring_done      (ring_done),
    .ring_rdata     (ring_rdata)
  );

  // CREDITS
  fla_top_credit u_credit (
    .clk           (clk),
    .rst_n         (units_rst_n),
    .free_valid    (free_valid),
    .free_tenant   (free_tenant),
    .refund_pending (refund_pending),
    .refund_tenant  (refund_tenant_q),
    .refund_count   (refund_count_q),
    .refund_taken   (refund_taken),
    .credit_valid  (credit_valid),
    .credit_tenant (credit_tenant),
    .credit_amount (credit_amount),
    .credit_taken  (credit_taken)
  );

  // STACK ARBITER
  fla_top_stack_arbiter u_stack_arbiter (
    .clk            (clk),
    .rst_n          (units_rst_n),
    .scan_en        (scan_en),
    .pop_pending    (pop_pending),
    .pop_pool       (pop_pool_q),
    .pop_taken      (pop_taken),
    .lane_pop_valid (lane_pop_valid),
    .lane_pop_ready (lane_pop_ready),
    .lane_pop_pool  (lane_pop_pool),
    .lane_pop_lane  (lane_pop_lane),
    .ret_pending    (ret_pending),
    .ret_pool       (ret_pool_q),
    .ret_first      (ret_first_q),
    .ret_last       (ret_last_q),
    .ret_data       (ret_data_q),
    .ret_taken      (ret_taken),
    .lane_ret_valid (lane_ret_valid),
    .lane_ret_ready (lane_ret_ready),
    .lane_ret_lane  (lane_ret_lane),
    .lane_ret_pool  (lane_ret_pool),
    .lane_ret_first (lane_ret_first),
    .lane_ret_last  (lane_ret_last),
    .lane_ret_data  (lane_ret_data)
  );

  // STACK
  fla_stack u_stack (
    .clk             (clk),
    .rst_n           (stack_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[25:16]),
    .scan_out        (scan_out[25:16]),
    .drain           (drain),
    .drain_done      (drain_done),
    .lane_pop_valid  (lane_pop_valid),
    .lane_pop_ready  (lane_pop_ready),
    .lane_pop_pool   (lane_pop_pool),
    .lane_pop_lane   (lane_pop_lane),
    .lane_fill_valid (lane_fill_valid),
    .lane_fill_lane  (lane_fill_lane),
    .lane_fill_pool  (lane_fill_pool),
    .lane_fill_empty (lane_fill_empty),
    .lane_fill_data  (lane_fill_data),
    .lane_ret_valid  (lane_ret_valid),
    .lane_ret_ready  (lane_ret_ready),
    .lane_ret_lane   (lane_ret_lane),
    .lane_ret_pool   (lane_ret_pool),
    .lane_ret_first  (lane_ret_first),
    .lane_ret_last   (lane_ret_last),
    .lane_ret_data   (lane_ret_data),
    .lane_order      (lane_order),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast)
  );

  // REGISTER RING
  fla_top_ring_side u_ring_side (
    .ring_clk    (ring_clk),
    .rst_n       (ring_rst_sync_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .req         (ring_req),
    .ack         (ring_ack),
    .core_ready  (units_rst_n),
    .frame_write (frame_write),
    .frame_addr  (frame_addr),
    .frame_data  (frame_data),
    .core_status (core_status),
    .core_rdata  (core_rdata)
  );

  fla_top_ring_core u_ring_core (
    .clk         (clk),
    .rst_n       (units_rst_n),
    .req         (ring_req),
    .ack         (ring_ack),
    .frame_write (frame_write),
    .frame_addr  (frame_addr),
    .frame_data  (frame_data),
    .core_status (core_status),
    .core_rdata  (core_rdata),
    .ring_valid  (ring_valid),
    .ring_write  (ring_write),
    .ring_in_use (ring_in_use),
    .ring_tenant (ring_tenant),
    .ring_wdata  (ring_wdata),
    .ring_taken  (ring_taken),
    .ring_done   (ring_done),
    .ring_rdata  (ring_rdata),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata)
  );

endmodule
