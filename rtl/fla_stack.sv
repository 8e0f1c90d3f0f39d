// Stack partition: on-chip pool stacks, their DRAM spill and the fullness order.
module fla_stack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,

  input  logic         drain,
  output logic         drain_done,

  input  logic         lane_pop_valid,
  output logic         lane_pop_ready,
  input  logic [3:0]   lane_pop_pool,
  input  logic [1:0]   lane_pop_lane,

  output logic         lane_fill_valid,
  output logic [1:0]   lane_fill_lane,
  output logic [3:0]   lane_fill_pool,
  output logic         lane_fill_empty,
  output logic [255:0] lane_fill_data,

  input  logic         lane_ret_valid,
  output logic         lane_ret_ready,
  input  logic [1:0]   lane_ret_lane,
  input  logic [3:0]   lane_ret_pool,
  input  logic         lane_ret_first,
  input  logic         lane_ret_last,
  input  logic [255:0] lane_ret_data,

  output logic [79:0]  lane_order,

  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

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

  // LOCAL RESET
  // The top's reset reaches about 9,000 flops here, so it is registered once
  // at the port before it spreads across the partition.
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Chains are stitched by the flow
  assign scan_out = '0;
  logic [9:0] unused_scan_in;
  assign unused_scan_in = scan_in;

  // DRAIN INPUT
  logic drain_seen;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      drain_seen <= 1'b0;
    end else begin
      drain_seen <= drain;
    end
  end

  // LANE INPUTS
  logic         pop_in_valid;
  logic [3:0]   pop_in_pool;
  logic [1:0]   pop_in_lane;
  logic         pop_in_take;
  logic         ret_in_valid;
  logic [1:0]   ret_in_lane;
  logic [3:0]   ret_in_pool;
  logic         ret_in_first;
  logic         ret_in_last;
  logic [255:0] ret_in_data;
  logic         ret_in_take;

  fla_stack_skid #(
    .WIDTH (6)
  ) u_pop_input (
    .clk       (clk),
    .rst_n           (local_rst_n),
    .stop      (drain_seen),
    .in_valid  (lane_pop_valid),
    .in_ready  (lane_pop_ready),
    .in_data   ({lane_pop_pool, lane_pop_lane}),
    .out_valid (pop_in_valid),
    .out_data  ({pop_in_pool, pop_in_lane}),
    .out_take  (pop_in_take)
  );

  fla_stack_skid #(
    .WIDTH (264)
  ) u_ret_input (
    .clk       (clk),
    .rst_n           (local_rst_n),
    .stop      (drain_seen),
    .in_valid  (lane_ret_valid),
    .in_ready  (lane_ret_ready),
    .in_data   ({lane_ret_lane, lane_ret_pool, lane_ret_first, lane_ret_last, lane_ret_data}),
    .out_valid (ret_in_valid),
    .out_data  ({ret_in_lane, ret_in_pool, ret_in_first, ret_in_last, ret_in_data}),
    .out_take  (ret_in_take)
  );

  // WAITING POPS
  logic [15:0]      waiting;
  logic [15:0]      queue_full;
  logic [15:0][1:0] oldest_lane;
  logic             dequeue;
  logic [15:0]      dequeue_mask;

  assign pop_in_take = pop_in_valid && !queue_full[pop_in_pool];

  fla_stack_pop_queue u_pop_queue (
    .clk          (clk),
    .rst_n              (local_rst_n),
    .enqueue      (pop_in_take),
    .enqueue_pool (pop_in_pool),
    .enqueue_lane (pop_in_lane),
    .dequeue      (dequeue),
    .dequeue_mask (dequeue_mask),
    .waiting      (waiting),
    .full         (queue_full),
    .oldest_lane  (oldest_lane)
  );

  // POP SCHEDULER
  logic [15:0][9:0]  onchip;
  logic [15:0][8:0]  head;
  logic [15:0]       spill_allowed;
  logic              spill_ready;
  logic              spill_wanted;
  logic              avoid_en;
  logic              avoid_group;
  logic              spill_start;
  logic [3:0]        spill_start_pool;
  logic              pop_valid;
  logic [3:0]        pop_pool;
  logic [1:0]        pop_lane;
  logic              pop_spill;
  logic              pop_empty;
  logic              pop_group;
  logic              splice_en;
  logic [3:0]        splice_pool;
  logic [8:0]        splice_first;

  fla_stack_pop_scheduler u_scheduler (
    .clk              (clk),
    .rst_n                  (local_rst_n),
    .drain            (drain_seen),
    .waiting          (waiting),
    .oldest_lane      (oldest_lane),
    .onchip           (onchip),
    .head             (head),
    .nonempty         (lane_order[79:64]),
    .spill_allowed    (spill_allowed),
    .spill_ready      (spill_ready),
    .spill_wanted     (spill_wanted),
    .avoid_en         (avoid_en),
    .avoid_group      (avoid_group),
    .splice_en        (splice_en),
    .splice_pool      (splice_pool),
    .splice_group     (splice_first[8]),
    .dequeue          (dequeue),
    .dequeue_mask     (dequeue_mask),
    .spill_start      (spill_start),
    .spill_start_pool (spill_start_pool),
    .pop_valid        (pop_valid),
    .pop_pool         (pop_pool),
    .pop_lane         (pop_lane),
    .pop_group        (pop_group),
    .pop_spill        (pop_spill),
    .pop_empty        (pop_empty)
  );

  // POOL TABLE AND LINKS
  logic [8:0] pop_slot;
  logic [8:0] splice_second;
  logic       splice_single;
  logic [9:0] splice_count;
  logic [8:0] splice_link;
  logic [8:0] fetch_slot;
  logic [8:0] fetch_link;
  logic       push_en;
  logic       link_en;
  logic       push_group;
  logic [7:0] push_addr;
  logic [8:0] link_slot;
  logic [8:0] link_value;

  fla_stack_pool_table u_pool_table (
    .clk           (clk),
    .rst_n               (local_rst_n),
    .pop_en        (pop_valid),
    .pop_pool      (pop_pool),
    .pop_slot      (pop_slot),
    .splice_en     (splice_en),
    .splice_pool   (splice_pool),
    .splice_first  (splice_first),
    .splice_second (splice_second),
    .splice_single (splice_single),
    .splice_count  (splice_count),
    .splice_link   (splice_link),
    .fetch_slot    (fetch_slot),
    .fetch_link    (fetch_link),
    .head          (head),
    .onchip        (onchip)
  );

  fla_stack_link_table u_link_table (
    .clk        (clk),
    .rst_n            (local_rst_n),
    .scan_en    (scan_en),
    .write_en   (link_en),
    .write_slot (link_slot),
    .write_link (link_value),
    .read_slot  (fetch_slot),
    .read_link  (fetch_link)
  );

  // FREE SLOTS
  logic [1:0]      ready_valid;
  logic [1:0][7:0] ready_addr;
  logic [1:0][8:0] free_count;
  logic [1:0]      slot_take;
  logic            spill_release;
  logic [8:0]      spill_release_slot;

  for (genvar g = 0; g < 2; g++) begin : g_slots
    fla_stack_slot_map u_slot_map (
      .clk          (clk),
      .rst_n              (local_rst_n),
      .take         (slot_take[g]),
      .pop_release   (pop_valid && !pop_spill && pop_group == 1'(g)),
      .pop_addr      (pop_slot[7:0]),
      .spill_release (spill_release && spill_release_slot[8] == 1'(g)),
      .spill_addr    (spill_release_slot[7:0]),
      .ready_valid  (ready_valid[g]),
      .ready_addr   (ready_addr[g]),
      .free_count   (free_count[g])
    );
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      spill_wanted <= 1'b0;
    end else begin
      spill_wanted <= 10'(free_count[0]) + 10'(free_count[1]) < 10'd64;
    end
  end

  // SLOTS BEYOND THE REFILLS IN FLIGHT
  logic [15:0][15:0] dram_count;
  logic [2:0]        refills_open;
  logic              dram_used;
  logic [9:0]        free_total;
  logic              spare_one;
  logic              spare_two;
  logic              spare_three;
  logic              spare_four;

  always_comb begin
    dram_used = 1'b0;
    for (int p = 0; p < 16; p++) begin
      dram_used = dram_used || dram_count[p] != 16'd0;
    end
  end

  assign free_total = 10'(free_count[0]) + 10'(free_count[1]);
  assign spare_one = free_total >= 10'(refills_open) + 10'd1;
  assign spare_two = free_total >= 10'(refills_open) + 10'd2;
  assign spare_three = free_total >= 10'(refills_open) + 10'd3;
  assign spare_four = free_total >= 10'(refills_open) + 10'd4;

  // PUSH SIDE
  logic         refill_valid;
  logic [3:0]   refill_pool;
  logic [255:0] refill_data;
  logic         refill_take;
  logic         restore_valid;
  logic [3:0]   restore_pool;
  logic [8:0]   restore_slot;
  logic         restore_take;
  logic [255:0] push_data;

  fla_stack_push u_push (
    .clk           (clk),
    .drain         (drain_seen),
    .ret_valid     (ret_in_valid),
    .ret_lane      (ret_in_lane),
    .ret_pool      (ret_in_pool),
    .ret_first     (ret_in_first),
    .ret_last      (ret_in_last),
    .ret_take      (ret_in_take),
    .refill_valid  (refill_valid),
    .refill_pool   (refill_pool),
    .refill_take   (refill_take),
    .restore_valid (restore_valid),
    .restore_pool  (restore_pool),
    .restore_slot  (restore_slot),
    .restore_take  (restore_take),
    .pop_valid     (pop_valid),
    .pop_group     (pop_group),
    .ready_valid   (ready_valid),
    .ready_addr    (ready_addr),
    .free_count    (free_count),
    .dram_used     (dram_used),
    .spare_one     (spare_one),
    .spare_two     (spare_two),
    .spare_three   (spare_three),
    .spare_four    (spare_four),
    .take          (slot_take),
    .write_en      (push_en),
    .write_group   (push_group),
    .write_addr    (push_addr),
    .link_en       (link_en),
    .link_slot     (link_slot),
    .link_value    (link_value),
    .splice_en     (splice_en),
    .splice_pool   (splice_pool),
    .splice_first  (splice_first),
    .splice_second (splice_second),
    .splice_single (splice_single),
    .splice_count  (splice_count),
    .splice_link   (splice_link),
    .avoid_en      (avoid_en),
    .avoid_group   (avoid_group)
  );

  assign push_data = refill_take ? refill_data : ret_in_data;

  // BANK GROUPS
  // A pop reads one group while a push writes the other.
  logic [1:0][255:0] bank_data;

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic       read;
    logic       write;

    assign read = pop_valid && pop_group == 1'(g);
    assign write = push_en && push_group == 1'(g);

    for (genvar b = 0; b < 4; b++) begin : g_bank
      fla_sram_1rw_256x64 u_bank (
        .clk        (clk),
        .enable     (read || write),
        .write_en   (write),
        .addr       (write ? push_addr : pop_slot[7:0]),
        .write_data (push_data[64*b +: 64]),
        .read_data  (bank_data[g][64*b +: 64])
      );
    end
  end

  // BANK READ DATA
  logic         read_valid;
  logic [8:0]   read_slot;
  logic         read_group;
  logic         read_spill;
  logic [1:0]   read_lane;
  logic         read_empty;
  logic [3:0]   read_pool;
  logic [255:0] read_chunk;
  logic         fill_clk;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      read_valid <= 1'b0;
      read_empty <= 1'b0;
    end else begin
      read_valid <= pop_valid;
      read_empty <= pop_empty;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= pop_slot;
    read_spill <= pop_spill;
    read_lane <= pop_lane;
    read_pool <= pop_pool;
  end

  assign read_group = read_slot[8];
  assign read_chunk = bank_data[read_group];

  // FILL OUTPUT
  // An empty answer leaves the data register alone.
  logic read_answer;

  assign read_answer = (read_valid && !read_spill) || read_empty;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      lane_fill_valid <= 1'b0;
      lane_fill_lane <= '0;
      lane_fill_pool <= '0;
      lane_fill_empty <= 1'b0;
    end else begin
      lane_fill_valid <= read_answer;
      if (read_answer) begin
        lane_fill_lane <= read_lane;
        lane_fill_pool <= read_pool;
        lane_fill_empty <= read_empty;
      end
    end
  end

  fla_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (read_valid && !read_spill),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    lane_fill_data <= read_chunk;
  end

  // SPILL AND REFILL
  logic              cfg_write_en;
  logic [7:0]        cfg_write_addr;
  logic [31:0]       cfg_write_data;
  logic [15:0][26:0] region_base;
  logic [15:0][15:0] region_size;
  logic [1:0]        error_status;
  logic [31:0]       lost_count;
  logic [15:0]       spill_busy;
  logic [15:0][1:0]  refill_count;

  fla_stack_dram u_dram (
    .clk              (clk),
    .rst_n                  (local_rst_n),
    .scan_en          (scan_en),
    .drain            (drain_seen),
    .drain_done       (drain_done),
    .onchip           (onchip),
    .waiting          (waiting),
    .spare_one        (spare_one),
    .spare_two        (spare_two),
    .refills_open     (refills_open),
    .cfg_write_en     (cfg_write_en),
    .cfg_write_addr   (cfg_write_addr),
    .cfg_write_data   (cfg_write_data),
    .region_base      (region_base),
    .region_size      (region_size),
    .dram_count       (dram_count),
    .error_status     (error_status),
    .lost_count       (lost_count),
    .spill_allowed    (spill_allowed),
    .spill_ready      (spill_ready),
    .spill_start      (spill_start),
    .spill_start_pool (spill_start_pool),
    .spill_load       (read_valid && read_spill),
    .spill_load_slot  (read_slot),
    .spill_load_data  (read_chunk),
    .spill_release    (spill_release),
    .spill_release_slot (spill_release_slot),
    .spill_busy       (spill_busy),
    .refill_count     (refill_count),
    .restore_valid    (restore_valid),
    .restore_pool     (restore_pool),
    .restore_slot     (restore_slot),
    .restore_take     (restore_take),
    .refill_valid     (refill_valid),
    .refill_pool      (refill_pool),
    .refill_data      (refill_data),
    .refill_take      (refill_take),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast)
  );

  // FULLNESS ORDER
  fla_stack_order u_order (
    .clk          (clk),
    .rst_n              (local_rst_n),
    .onchip       (onchip),
    .dram_count   (dram_count),
    .refill_count (refill_count),
    .spill_busy   (spill_busy),
    .order        (lane_order)
  );

  // REGISTERS
  fla_stack_cfg u_cfg (
    .clk          (clk),
    .rst_n              (local_rst_n),
    .cfg_valid    (cfg_valid),
    .cfg_ready    (cfg_ready),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .region_base  (region_base),
    .region_size  (region_size),
    .onchip       (onchip),
    .dram_count   (dram_count),
    .error_status (error_status),
    .lost_count   (lost_count),
    .write_en     (cfg_write_en),
    .write_addr   (cfg_write_addr),
    .write_data   (cfg_write_data)
  );

endmodule
