module fla_tb;

  import fla_pkg::*;
  import fla_model_pkg::*;
  import fla_tb_pkg::*;

  localparam int CYCLE_LIMIT = 200000;
  localparam int STALL_LIMIT = 2000;      // four times the slowest refill the AXI model gives

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real  period_ns = 1.111;
  real  ring_phase_ns = 0.0;
  int   seed = 1;
  string test = "random";

  // DUT PORTS
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;
  logic [15:0]  ring_in;
  logic [15:0]  ring_out;
  logic         alloc_valid [LANES];
  logic         alloc_ready [LANES];
  logic [47:0]  alloc_data [LANES];
  logic         resp_valid [LANES];
  logic         resp_ready [LANES];
  logic [39:0]  resp_data [LANES];
  logic         free_valid [LANES];
  logic         free_ready [LANES];
  logic [39:0]  free_data [LANES];
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  fla_top dut (
    .clk               (clk),
    .ring_clk          (ring_clk),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .host0_alloc_valid (alloc_valid[0]),
    .host0_alloc_ready (alloc_ready[0]),
    .host0_alloc_data  (alloc_data[0]),
    .host0_resp_valid  (resp_valid[0]),
    .host0_resp_ready  (resp_ready[0]),
    .host0_resp_data   (resp_data[0]),
    .host0_free_valid  (free_valid[0]),
    .host0_free_ready  (free_ready[0]),
    .host0_free_data   (free_data[0]),
    .host1_alloc_valid (alloc_valid[1]),
    .host1_alloc_ready (alloc_ready[1]),
    .host1_alloc_data  (alloc_data[1]),
    .host1_resp_valid  (resp_valid[1]),
    .host1_resp_ready  (resp_ready[1]),
    .host1_resp_data   (resp_data[1]),
    .host1_free_valid  (free_valid[1]),
    .host1_free_ready  (free_ready[1]),
    .host1_free_data   (free_data[1]),
    .host2_alloc_valid (alloc_valid[2]),
    .host2_alloc_ready (alloc_ready[2]),
    .host2_alloc_data  (alloc_data[2]),
    .host2_resp_valid  (resp_valid[2]),
    .host2_resp_ready  (resp_ready[2]),
    .host2_resp_data   (resp_data[2]),
    .host2_free_valid  (free_valid[2]),
    .host2_free_ready  (free_ready[2]),
    .host2_free_data   (free_data[2]),
    .host3_alloc_valid (alloc_valid[3]),
    .host3_alloc_ready (alloc_ready[3]),
    .host3_alloc_data  (alloc_data[3]),
    .host3_resp_valid  (resp_valid[3]),
    .host3_resp_ready  (resp_ready[3]),
    .host3_resp_data   (resp_data[3]),
    .host3_free_valid  (free_valid[3]),
    .host3_free_ready  (free_ready[3]),
    .host3_free_data   (free_data[3]),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast)
  );

  // HOST LANES, AXI AND RING
  for (genvar lane = 0; lane < LANES; lane++) begin : g_host
    fla_tb_host #(.LANE(lane)) u_host (
      .clk         (clk),
      .alloc_valid (alloc_valid[lane]),
      .alloc_ready (alloc_ready[lane]),
      .alloc_data  (alloc_data[lane]),
      .resp_valid  (resp_valid[lane]),
      .resp_ready  (resp_ready[lane]),
      .resp_data   (resp_data[lane]),
      .free_valid  (free_valid[lane]),
      .free_ready  (free_ready[lane]),
      .free_data   (free_data[lane])
    );
  end

  fla_tb_axi u_axi (
    .clk     (clk),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  fla_tb_ring u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    board = new(test, longint'(seed));
    ring_phase_ns = 4.0 * real'(board.random.range(0, 999)) / 1000.0;
    scan_en = 1'b0;
    scan_in = board.random.next();
  end

  always begin
    #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(ring_phase_ns);
    forever #2.0 ring_clk = ~ring_clk;
  end

  always @(negedge clk) begin
    if (board != null) board.cycle++;
  end

  always @(negedge ring_clk) begin
    if (board != null) board.ring_cycle++;
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (board != null && board.cycle > CYCLE_LIMIT) board.fail("watchdog: run too long");
  end

  // TEST STEPS
  // The steps are methods of a class so that each is built as its own routine. Tasks of the module
  // would all be inlined into the initial block, a single routine that takes the C++ compiler close to
  // half an hour.
  class fla_tb_tests;

    int chunks_seen[POOLS];           // on-chip counts at the last account

    // BASIC STEPS
    task cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_until(int cycle);
      while (board.cycle < cycle) @(posedge clk);
    endtask

    // Moves a reset pin at a random point inside a clock period.
    task settle_phase();
      #(period_ns * real'(board.random.range(50, 950)) / 1000.0);
    endtask

    task ring_access(bit write, logic [15:0] address, logic [31:0] data, output int status,
                     output logic [31:0] read_data, output int start, output int finish);
      fla_ring_access access;
      access = new();
      access.write = write;
      access.node = int'(RING_NODE);
      access.response_frame = 1'b0;
      access.address = address;
      access.data = data;
      access.done = 1'b0;
      board.ring_queue.push_back(access);
      while (!access.done) @(posedge clk);
      status = access.status;
      read_data = access.read_data;
      start = access.start;
      finish = access.finish;
    endtask

    task ring_write(logic [15:0] address, logic [31:0] data);
      int status;
      logic [31:0] ignored;
      int start;
      int finish;
      ring_access(1'b1, address, data, status, ignored, start, finish);
      if (status != 0) board.fail($sformatf("ring write of %04h returned status %0d", address, status));
    endtask

    task ring_read(logic [15:0] address, output logic [31:0] data);
      int status;
      int start;
      int finish;
      ring_access(1'b0, address, '0, status, data, start, finish);
      if (status != 0) board.fail($sformatf("ring read of %04h returned status %0d", address, status));
    endtask

    task ring_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
      logic [31:0] data;
      ring_read(address, data);
      if ((data & mask) != (expected & mask)) begin
        board.fail($sformatf("%s reads %0d (%08h), expected %0d (%08h)", what, data & mask, data & mask,
                             expected & mask, expected & mask));
      end
    endtask

    task write_limit(int tenant, logic [31:0] value);
      int status;
      logic [31:0] ignored;
      int start;
      int finish;
      ring_access(1'b1, 16'(tenant), value, status, ignored, start, finish);
      if (status != 0) board.fail($sformatf("ring write of tenant %0d limit returned status %0d", tenant, status));
      board.model.limit_written(tenant, value, start, finish);
    endtask

    task set_region(int pool, logic [31:0] base, int size);
      ring_write(16'h0100 + 16'(pool), base);
      ring_write(16'h0110 + 16'(pool), size);
      board.model.region_base[pool] = {base[31:5], 5'd0};
      board.model.region_size[pool] = size;
      ring_expect(16'h0100 + 16'(pool), {base[31:5], 5'd0}, '1, $sformatf("pool %0d region base", pool));
      ring_expect(16'h0110 + 16'(pool), size, 32'h0000_ffff, $sformatf("pool %0d region size", pool));
    endtask

    task set_regions(int size);
      for (int pool = 0; pool < POOLS; pool++) begin
        set_region(pool, 32'h4000_0000 + 32'h0010_0000 * pool, size);
      end
    endtask

    // RESETS
    task wait_ports_open();
      while (board.core_reset) @(posedge clk);
    endtask

    task start();
      board.reset_fell = 0;
      cycles(6);
      board.checking = 1'b1;
      cycles(board.random.range(16, 24));
      settle_phase();
      ring_rst_n = 1'b1;
      board.ring_reset = 1'b0;
      cycles(board.random.range(0, 3));
      settle_phase();
      rst_n = 1'b1;
      board.core_reset_rose();
      wait_ports_open();
      board.power_on = 1'b0;
    endtask

    // The next test of a run starts from a core reset with the AXI slave as at power-on.
    task next_test();
      wait_idle(20000);
      core_reset(60);
      ports_reopened();
      board.read_latency_min = 2;
      board.read_latency_max = 40;
      board.write_latency_min = 20;
      board.write_latency_max = 120;
      board.spill_error_percent = 0;
      board.refill_error_percent = 0;
      board.spill_error_pool.delete();
      board.refill_error_pool.delete();
      board.hold_reads = 1'b0;
      board.hold_writes = 1'b0;
      board.largest_pool = -1;
      board.aw_ready_percent = 80;
      board.w_ready_percent = 80;
      board.ar_ready_percent = 80;
    endtask

    // Core reset alone: the pin falls and rises at random points of a period.
    task core_reset(int length);
      int first_edge;
      @(posedge clk);
      first_edge = board.cycle + 1;
      settle_phase();
      rst_n = 1'b0;
      board.core_reset_fell(first_edge);
      while (board.cycle < first_edge + RESET_GRACE - 1) @(posedge clk);
      #(period_ns * 0.75);
      board.core_reset_taken();
      cycles(length - RESET_GRACE);
      settle_phase();
      rst_n = 1'b1;
      board.core_reset_rose();
    endtask

    task ports_reopened();
      wait_ports_open();
      if (board.axi_old_outstanding != 0) begin
        board.fail($sformatf("%0d AXI transfers from before the core reset never completed", board.axi_old_outstanding));
      end
    endtask

    // POOLS AND TRAFFIC
    task wait_idle(int limit, int stall = STALL_LIMIT, string what = "host traffic");
      int deadline;
      deadline = board.cycle + limit;
      board.progress = board.cycle;
      while (!board.hosts_idle()) begin
        if (board.cycle > deadline || board.cycle > board.progress + stall) begin
          string lanes;
          lanes = "";
          for (int lane = 0; lane < LANES; lane++) begin
            lanes = {lanes, $sformatf(" lane %0d: %0d requests, %0d frees, %0d in flight;", lane,
                                      board.alloc_queue[lane].size(), board.free_queue[lane].size(),
                                      board.model.in_flight(lane))};
          end
          for (int pool = 0; pool < POOLS; pool++) begin
            $display("NOTE pool %0d: %0d pointers free, %0d chunks in DRAM, %0d refills out", pool,
                     board.model.free_count[pool], board.model.dram_count[pool], board.model.reads_out[pool]);
          end
          for (int lane = 0; lane < LANES; lane++) begin
            if (board.model.pending[lane].size() > 0) begin
              if (board.model.pending[lane][0].stripe != null) begin
                $display("NOTE lane %0d waits on extent %0d accepted in cycle %0d, stripe used %04h excluded %04h", lane,
                         board.model.pending[lane][0].index, board.model.pending[lane][0].accepted,
                         board.model.pending[lane][0].stripe.used, board.model.pending[lane][0].stripe.excluded);
              end
            end
          end
          board.fail($sformatf("%s stalled for %0d cycles (%s)", what, board.cycle - board.progress, lanes));
        end
        @(posedge clk);
      end
    endtask

    task wait_axi_quiet(int limit);
      int quiet;
      int deadline;
      quiet = 0;
      deadline = board.cycle + limit;
      while (quiet < 64) begin
        quiet = (board.axi_outstanding == 0 && !axi_awvalid && !axi_arvalid) ? quiet + 1 : 0;
        if (board.cycle > deadline) board.fail("AXI traffic never settled");
        @(posedge clk);
      end
    endtask

    // Fresh pointers, freed uncharged, pools interleaved and spread over the lanes.
    task fill(int counts[POOLS], int not_before);
      int left[POOLS];
      int lane;
      bit more;
      left = counts;
      lane = 0;
      more = 1'b1;
      while (more) begin
        more = 1'b0;
        for (int pool = 0; pool < POOLS; pool++) begin
          if (left[pool] > 0) begin
            board.push_free(lane, board.fresh_pointer(pool), board.random.range(0, 63), 1'b1, not_before);
            left[pool]--;
            lane = (lane + 1) % LANES;
            more = 1'b1;
          end
        end
      end
    endtask

    task fill_even(int per_pool);
      int counts[POOLS];
      for (int pool = 0; pool < POOLS; pool++) counts[pool] = per_pool;
      fill(counts, 0);
    endtask

    // Quota in-use and limits read back exactly once traffic has stopped.
    task settle();
      string reason;
      wait_idle(20000);
      cycles(200);
      wait_axi_quiet(20000);
      for (int tenant = 0; tenant < TENANTS; tenant++) begin
        if (board.model.touched[tenant]) begin
          ring_expect(16'h0040 + 16'(tenant), 32'(board.model.expected_in_use(tenant)), '1,
                      $sformatf("tenant %0d in-use", tenant));
          ring_expect(16'(tenant), board.model.limit[tenant], '1, $sformatf("tenant %0d limit", tenant));
        end
      end
      reason = board.model.check_quota();
      if (reason != "") board.fail(reason);
      board.model.settle_quota();
    endtask

    // Each tenant's count of charged frees is brought to a wrap with fresh pointers, so that a free
    // lost on the way shows as a missing credit.
    task flush_credits();
      int lane;
      lane = 0;
      for (int tenant = 0; tenant < TENANTS; tenant++) begin
        if (board.model.free_counter[tenant] != 0) begin
          for (int k = board.model.free_counter[tenant]; k < 16; k++) begin
            board.push_free(lane, board.fresh_pointer(k % POOLS), tenant, 1'b0, 0);
            lane = (lane + 1) % LANES;
          end
        end
      end
      settle();
    endtask

    // Every pointer in the block is in a chunk count, a head cache or a batch half. Nine fresh chunks
    // of every pool, each through one lane, first leave the stack holding at least one of each pool even
    // after four empty head caches take two each, which
    // makes the head-cache count exact.
    task account(bit top_up = 1'b1);
      logic [31:0] on_chip;
      logic [31:0] in_dram;
      string reason;
      wait_idle(20000);
      if (top_up) begin
        for (int pool = 0; pool < POOLS; pool++) begin
          for (int k = 0; k < 72; k++) board.push_free(pool % LANES, board.fresh_pointer(pool), 0, 1'b1, 0);
        end
        wait_idle(5000);
      end
      cycles(100);
      wait_axi_quiet(20000);
      flush_credits();
      for (int pool = 0; pool < POOLS; pool++) begin
        ring_read(16'h0120 + 16'(pool), on_chip);
        ring_read(16'h0130 + 16'(pool), in_dram);
        chunks_seen[pool] = int'(on_chip);
        reason = board.model.account(pool, int'(on_chip), int'(in_dram));
        if (reason != "") board.fail(reason);
      end
      ring_expect(16'h0140, 32'(board.model.error_bits), '1, "error status");
      ring_expect(16'h0141, 32'(board.model.lost_count), '1, "lost pointer count");
    endtask

    // Allocates width-8 stripes on every lane stop none is granted.
    task drain(int tenant);
      int previous;
      int rounds;
      rounds = 0;
      do begin
        previous = board.model.pointers_free();
        for (int lane = 0; lane < LANES; lane++) begin
          for (int k = 0; k < 8; k++) board.push_stripe(lane, tenant, 8, '0, 0);
        end
        wait_idle(20000);
        cycles(64);
        rounds++;
        if (rounds > 200) board.fail("drain does not end");
      end while (board.model.pointers_free() != previous);
      while (board.granted_order.size() > 0) begin
        void'(board.granted_order.pop_front());
        void'(board.granted_tenant.pop_front());
      end
    endtask

    task free_granted(int count, bit uncharged);
      logic [31:0] pointer;
      int tenant;
      for (int k = 0; k < count && board.granted_order.size() > 0; k++) begin
        pointer = board.granted_order.pop_front();
        tenant = board.granted_tenant.pop_front();
        board.push_free(k % LANES, pointer, tenant, uncharged, 0);
      end
    endtask

    function int statuses_of(int lane, int from, int count, int status);
      int hits;
      hits = 0;
      for (int k = from; k < from + count; k++) begin
        if (board.status_log[lane][k] == status) hits++;
      end
      return hits;
    endfunction

    task finish_run();
      $display("FIGURE cycles %0d", board.cycle);
      $display("NOTE stripes granted %0d quota-refused %0d without pointer %0d, dry extents %0d, malformed %0d",
               board.model.stripes_granted, board.model.stripes_quota, board.model.stripes_dry,
               board.model.extents_dry, board.model.malformed_answers);
      $display("NOTE spills %0d refills %0d spill errors %0d refill errors %0d", board.model.spills,
               board.model.refills, board.model.spill_errors, board.model.refill_errors);
      $display("BENCH PASS");
      $finish;
    endtask

    // WORKLOAD
    // Four lanes start width-16 stripes together every 16 cycles while frees of earlier allocations
    // queue credits and the ring rewrites the same tenants' limits.
    task test_workload();
      int window;
      int stripes;
      int begin_cycle;
      fill_even(160);
      wait_idle(5000);
      cycles(300);
      for (int tenant = 0; tenant < 4; tenant++) write_limit(tenant, 32'h00ff_0000);
      window = 2048;
      stripes = (64 + window + 64) / 16;
      begin_cycle = board.cycle + 32;
      for (int k = 0; k < stripes; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          board.push_stripe(lane, (lane + k) % 4, 16, '0, begin_cycle + 16 * k);
        end
      end
      board.window_start = begin_cycle + 64;
      board.window_end = begin_cycle + 64 + window;
      fork
        begin
          wait_until(begin_cycle + 24);
          while (board.cycle < begin_cycle + 16 * stripes + 16) begin
            for (int lane = 0; lane < LANES; lane++) begin
              if (board.free_queue[lane].size() < 2) void'(board.free_oldest(lane, 0));
            end
            @(posedge clk);
          end
        end
        begin
          int k;
          k = 0;
          while (board.cycle < board.window_end) begin
            write_limit(k % 4, 32'h00ff_0000 + k);
            k++;
          end
        end
      join
      wait_idle(5000);
      $display("FIGURE alloc_per_kcycle %0d", board.window_granted * 1000 / window);
      $display("FIGURE free_per_kcycle %0d", board.window_frees * 1000 / window);
      $display("FIGURE first_alloc_latency_max %0d", board.first_latency_max);
      $display("FIGURE window_start_ns %0d", int'(real'(board.window_start) * period_ns));
      $display("FIGURE window_end_ns %0d", int'(real'(board.window_end) * period_ns));
      $display("NOTE %0d stripes started in the window, %0d granted extents waited", board.first_latencies,
               board.waits);
      free_granted(board.granted_order.size(), 1'b0);
      settle();
      refill_window();
      free_granted(board.granted_order.size(), 1'b0);
      settle();
      account();
    endtask

    // Pools 0 to 7 are loaded far beyond the chip, so most of their chunks are spilled. Stripes then
    // draw on them alone while fresh frees go to pools 8 to 15, and pools 0 to 7 must be refilled from
    // DRAM through the window.
    task refill_window();
      int counts[POOLS];
      int window;
      int reads;
      int spills;
      // quick write responses while loading, to keep the run short
      set_regions(512);
      board.write_latency_min = 2;
      board.write_latency_max = 8;
      for (int pool = 0; pool < POOLS; pool++) counts[pool] = (pool < 8) ? 1024 : 256;
      fill(counts, 0);
      wait_idle(20000);
      wait_axi_quiet(20000);
      board.write_latency_min = 20;
      board.write_latency_max = 120;

      window = 1500;
      board.window_start = board.cycle + 600;
      board.window_end = board.window_start + window;
      board.window_granted = 0;
      board.window_frees = 0;
      reads = 0;
      spills = 0;
      while (board.cycle < board.window_end) begin
        if (board.cycle == board.window_start) begin
          reads = board.refill_addresses;
          spills = board.spill_addresses;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (board.alloc_queue[lane].size() < 16) board.push_stripe(lane, 4 + lane, 8, 16'hff00, 0);
          if (board.free_queue[lane].size() < 4) begin
            board.push_free(lane, board.fresh_pointer(8 + board.random.range(0, 7)), 0, 1'b1, 0);
          end
        end
        @(posedge clk);
      end
      reads = board.refill_addresses - reads;
      spills = board.spill_addresses - spills;
      wait_idle(20000);
      if (reads == 0) board.fail("no refill in the window, so the rate with refills was not measured");
      $display("FIGURE refill_alloc_per_kcycle %0d", board.window_granted * 1000 / window);
      $display("FIGURE refill_free_per_kcycle %0d", board.window_frees * 1000 / window);
      $display("FIGURE refill_reads_in_window %0d", reads);
      $display("NOTE %0d spills in the refill window of %0d cycles", spills, window);
    endtask

    // QUOTA
    task run_together(int lanes[$], int tenant, int width, output int granted, output int refused);
      int mark[LANES];
      int when;
      granted = 0;
      refused = 0;
      when = board.cycle + 8;
      foreach (lanes[i]) begin
        mark[lanes[i]] = board.status_log[lanes[i]].size();
        board.push_stripe(lanes[i], tenant, width, '0, when);
      end
      wait_idle(2000);
      foreach (lanes[i]) begin
        if (board.status_log[lanes[i]][mark[lanes[i]]] == int'(STATUS_GRANTED)) granted++;
        if (board.status_log[lanes[i]][mark[lanes[i]]] == int'(STATUS_QUOTA)) refused++;
      end
    endtask

    task expect_in_use(int tenant, longint value, string what);
      wait_idle(5000);
      if (board.model.expected_in_use(tenant) != value) begin
        board.fail($sformatf("%s: tenant %0d in-use expected %0d by the model, scenario wants %0d", what, tenant,
                             board.model.expected_in_use(tenant), value));
      end
      settle();
    endtask

    task test_quota();
      int granted;
      int refused;
      int lanes[$];
      int tenant_pointers[$];
      logic [31:0] pointer;
      longint in_use;
      fill_even(112);
      wait_idle(5000);
      cycles(300);

      // two lanes at the limit in one cycle
      write_limit(5, 8);
      lanes = '{0, 1};
      run_together(lanes, 5, 8, granted, refused);
      if (granted != 1 || refused != 1) board.fail($sformatf("two charges at the limit: %0d granted, %0d refused", granted, refused));
      expect_in_use(5, 8, "two charges at the limit");
      lanes = '{0, 1, 2, 3};
      run_together(lanes, 5, 8, granted, refused);
      if (granted != 0) board.fail($sformatf("tenant at its limit: %0d of four charges granted", granted));
      write_limit(5, 24);
      run_together(lanes, 5, 8, granted, refused);
      if (granted != 2 || refused != 2) board.fail($sformatf("four charges with room for two: %0d granted, %0d refused", granted, refused));
      expect_in_use(5, 24, "four charges with room for two");

      // sixteen frees over four lanes give one credit, the last four in one cycle
      write_limit(9, 16);
      board.granted_order.delete();
      board.granted_tenant.delete();
      lanes = '{0};
      run_together(lanes, 9, 16, granted, refused);
      lanes = '{1};
      run_together(lanes, 9, 8, granted, refused);
      if (refused != 1) board.fail("tenant 9 charge over its limit was not refused");
      expect_in_use(9, 16, "tenant 9 full");
      for (int k = 0; k < 12; k++) begin
        board.push_free(k % LANES, board.granted_order[k], 9, 1'b0, 0);
      end
      expect_in_use(9, 16, "twelve frees are not yet a credit");
      begin
        int when;
        when = board.cycle + 8;
        for (int k = 12; k < 16; k++) board.push_free(k % LANES, board.granted_order[k], 9, 1'b0, when);
      end
      expect_in_use(9, 0, "sixteen frees over four lanes");
      board.granted_order.delete();
      board.granted_tenant.delete();
      lanes = '{2};
      run_together(lanes, 9, 16, granted, refused);
      if (granted != 1) board.fail("tenant 9 not granted after its credit");

      // uncharged frees earn nothing, and a credit never takes in-use below zero
      write_limit(10, 64);
      board.granted_order.delete();
      board.granted_tenant.delete();
      lanes = '{3};
      run_together(lanes, 10, 16, granted, refused);
      free_granted(16, 1'b1);
      expect_in_use(10, 16, "uncharged frees");
      for (int k = 0; k < 16; k++) board.push_free(k % LANES, board.fresh_pointer(k), 11, 1'b0, 0);
      expect_in_use(11, 0, "credit held at zero");

      // a charge and a credit of one tenant in adjacent cycles, both orders
      write_limit(6, 24);
      for (int offset = -4; offset <= 4; offset += 2) begin
        int when;
        board.granted_order.delete();
        board.granted_tenant.delete();
        in_use = board.model.expected_in_use(6);
        if (in_use == 0) begin
          lanes = '{offset & 3};
          run_together(lanes, 6, 16, granted, refused);
        end
        tenant_pointers.delete();
        foreach (board.model.held[p]) begin
          if (board.model.held[p] == 6) tenant_pointers.push_back(p);
        end
        if (tenant_pointers.size() < 16) board.fail("tenant 6 holds fewer than 16 pointers");
        for (int k = 0; k < 15; k++) board.push_free(k % LANES, tenant_pointers[k], 6, 1'b0, 0);
        settle();
        when = board.cycle + 16;
        board.push_free(0, tenant_pointers[15], 6, 1'b0, when);
        board.push_stripe(1 + (offset + 4) / 2 % 3, 6, 16, '0, when + offset);
        settle();
      end

      // a ring limit write racing a charge
      write_limit(7, 8);
      for (int step = 0; step < 8; step++) begin
        int when;
        in_use = board.model.expected_in_use(7);
        write_limit(7, 32'(in_use + 8));
        when = board.cycle + 24 + 4 * step;
        fork
          board.push_stripe(step % LANES, 7, 8, '0, when);
          begin
            wait_until(when - 40 + 2 * step);
            write_limit(7, 32'(in_use + 7));
          end
        join
        settle();
      end

      drain(12);
      account();
    endtask

    // CREDIT BACKLOG
    // Pointers granted to one tenant since the grant queues were last cleared, in grant order
    function void granted_to(int tenant, output logic [31:0] pointers[$]);
      pointers.delete();
      foreach (board.granted_order[k]) begin
        if (board.granted_tenant[k] == tenant) pointers.push_back(board.granted_order[k]);
      end
    endfunction

    // Tenants 0 to 47 take 16 extents each and free 15 of them charged, so that each count stands at
    // 15. The sixteenth pointer of each tenant is left in last.
    task counts_at_fifteen(logic [15:0] excluded, output logic [31:0] last[$]);
      logic [31:0] pointers[$];
      board.granted_order.delete();
      board.granted_tenant.delete();
      for (int tenant = 0; tenant < 48; tenant++) begin
        for (int k = 0; k < 2; k++) board.push_stripe(tenant % LANES, tenant, 8, excluded, 0);
      end
      wait_idle(5000);
      last.delete();
      for (int tenant = 0; tenant < 48; tenant++) begin
        granted_to(tenant, pointers);
        if (pointers.size() != 16) board.fail($sformatf("tenant %0d was granted %0d extents, not 16", tenant, pointers.size()));
        for (int k = 0; k < 15; k++) board.push_free(k % LANES, pointers[k], tenant, 1'b0, 0);
        last.push_back(pointers[15]);
      end
      settle();
    endtask

    // Charged frees from cycle when, four a cycle, with the wraps of tenants 0 to 47 ahead of the
    // given pointers of one tenant. The backlog depends on that rate, so a slower run fails.
    task wraps_at_full_rate(logic [31:0] last[$], int tenant, logic [31:0] pointers[$], int when);
      int cycles_needed;
      int deadline;
      foreach (last[k]) board.push_free(k % LANES, last[k], k, 1'b0, when);
      foreach (pointers[k]) board.push_free(k % LANES, pointers[k], tenant, 1'b0, when);
      cycles_needed = (last.size() + pointers.size() + LANES - 1) / LANES;
      deadline = when + 2000;
      while (frees_waiting()) begin
        if (board.cycle > deadline) board.fail("charged frees not taken within 2,000 cycles");
        @(posedge clk);
      end
      $display("NOTE %0d charged frees taken in %0d cycles", last.size() + pointers.size(), board.cycle - when);
      if (board.cycle - when > cycles_needed + 1) begin
        board.fail($sformatf("%0d charged frees took %0d cycles, not %0d at four a cycle, so the credit backlog was not built",
                             last.size() + pointers.size(), board.cycle - when, cycles_needed));
      end
    endtask

    function bit frees_waiting();
      for (int lane = 0; lane < LANES; lane++) if (board.free_queue[lane].size() > 0) return 1'b1;
      return 1'b0;
    endfunction

    // Tenant 63 wraps 20 times in 80 cycles right behind single wraps of 48 other tenants, so its
    // credits wait while the others are served one every other cycle.
    task test_credit_backlog();
      logic [31:0] last[$];
      logic [31:0] pointers[$];
      fill_even(160);
      wait_idle(5000);
      cycles(300);
      counts_at_fifteen('0, last);
      board.granted_order.delete();
      board.granted_tenant.delete();
      for (int k = 0; k < 21; k++) board.push_stripe(k % LANES, 63, 16, '0, 0);
      wait_idle(5000);
      granted_to(63, pointers);
      if (pointers.size() != 336) board.fail($sformatf("tenant 63 was granted %0d extents, not 336", pointers.size()));
      settle();

      pointers = pointers[0:319];
      wraps_at_full_rate(last, 63, pointers, board.cycle + 20);
      wait_idle(2000);
      cycles(300);
      ring_expect(16'h0040 + 16'd63, 16, '1, "tenant 63 in-use after 336 charged and 320 freed behind 48 other tenants' wraps");
      expect_in_use(63, 16, "tenant 63 credited behind a backlog");
      refund_storm();
      every_lane_credits();
    endtask

    // EVERY TENANT ON EVERY LANE
    // Each tenant is charged 64 extents and frees them, 16 on each lane, so that a free of any tenant
    // that one lane's count misses leaves that tenant 16 short of its fourth credit.
    task every_lane_credits();
      logic [31:0] pointers[$];
      core_reset(60);
      ports_reopened();
      fill_even(64);
      wait_idle(5000);
      cycles(300);
      for (int tenant = 0; tenant < TENANTS; tenant++) begin
        board.granted_order.delete();
        board.granted_tenant.delete();
        for (int k = 0; k < 8; k++) board.push_stripe(k % LANES, tenant, 8, '0, 0);
        wait_idle(5000);
        granted_to(tenant, pointers);
        if (pointers.size() != 64) board.fail($sformatf("tenant %0d was granted %0d extents, not 64", tenant, pointers.size()));
        foreach (pointers[k]) board.push_free(k % LANES, pointers[k], tenant, 1'b0, 0);
      end
      settle();
      account();
    endtask

    // REFUND STORM
    // After a core reset each lane's stripes draw on pools 0 to 6, which stay plentiful, and on one
    // pool of its own (12 + lane) that reaches the stack a chunk at a time from that lane's frees, a
    // little slower than the stripes use it. The other lanes hold 16 pointers of that pool and never
    // pop it. A stripe counted while the stripe ahead has still to take the lane's last pointer of its
    // own pool finds none at pick and ends in a refund. Meanwhile tenants 0 to 47 wrap once and tenant
    // 62 frees at four a cycle.
    localparam logic [15:0] SHARED_POOLS = 16'h00ff;     // pools of the backlog tenants and tenant 62

    function logic [15:0] storm_excluded(int lane);
      return ~(16'h007f | (16'h0001 << (12 + lane)));
    endfunction

    task refund_storm();
      int counts[POOLS];
      logic [31:0] last[$];
      logic [31:0] held[$];
      logic [31:0] stream[$];
      int when;
      int mark[LANES];
      int refunded[LANES];
      longint in_use;
      core_reset(60);
      ports_reopened();
      for (int pool = 12; pool < POOLS; pool++) free_chunks(pool, 8);
      wait_idle(5000);
      cycles(200);
      for (int pool = 0; pool < POOLS; pool++) counts[pool] = SHARED_POOLS[pool] ? 368 : 0;
      fill(counts, 0);
      wait_idle(5000);
      cycles(200);
      counts_at_fifteen(~SHARED_POOLS, last);
      board.granted_order.delete();
      board.granted_tenant.delete();
      for (int k = 0; k < 264; k++) board.push_stripe(k % LANES, 62, 8, ~SHARED_POOLS, 0);
      wait_idle(5000);
      granted_to(62, held);
      if (held.size() != 2112) board.fail($sformatf("tenant 62 was granted %0d extents, not 2112", held.size()));
      for (int pool = 0; pool < POOLS; pool++) counts[pool] = (pool < 7) ? 192 : 0;
      fill(counts, 0);

      // each lane uses up its own pool
      for (int lane = 0; lane < LANES; lane++) begin
        for (int k = 0; k < 17; k++) board.push_stripe(lane, 56 + lane, 8, storm_excluded(lane), 0);
      end
      wait_idle(5000);
      cycles(200);
      settle();

      // Free k goes to lane k % 4, and every twelfth free of a lane is a fresh pointer of its own pool.
      for (int k = 0; k < 2048; k++) begin
        if ((k / LANES) % 12 == 11) begin
          stream.push_back(board.fresh_pointer(12 + k % LANES));
        end else begin
          stream.push_back(held.pop_front());
        end
      end
      in_use = 2112 - 16 * (2048 / 16);

      // storm while the wraps arrive
      when = board.cycle + 40;
      for (int lane = 0; lane < LANES; lane++) mark[lane] = board.status_log[lane].size();
      fork
        wraps_at_full_rate(last, 62, stream, when);
        while (board.cycle < when + 8 || frees_waiting()) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (board.alloc_queue[lane].size() < 16) board.push_stripe(lane, 56 + lane, 8, storm_excluded(lane), when - 24);
          end
          @(posedge clk);
        end
      join
      wait_idle(5000);

      // count the stripes with both granted extents and extents with no eligible pool
      for (int lane = 0; lane < LANES; lane++) begin
        refunded[lane] = 0;
        for (int k = mark[lane]; k + 8 <= board.status_log[lane].size(); k += 8) begin
          if (statuses_of(lane, k, 8, int'(STATUS_GRANTED)) > 0 && statuses_of(lane, k, 8, int'(STATUS_NO_POOL)) > 0) begin
            refunded[lane]++;
          end
        end
      end
      $display("NOTE refunds on lanes 0 to 3 while tenant 62 freed: %0d %0d %0d %0d", refunded[0], refunded[1],
               refunded[2], refunded[3]);
      for (int lane = 0; lane < LANES; lane++) begin
        if (refunded[lane] < 2) begin
          board.fail($sformatf("lane %0d sent %0d refunds while tenant 62 freed, so the storm was not reached", lane,
                               refunded[lane]));
        end
      end
      cycles(300);
      ring_expect(16'h0040 + 16'd62, 32'(in_use), '1, "tenant 62 in-use after 2,112 charged and 2,048 freed through a refund storm");
      expect_in_use(62, in_use, "tenant 62 credited through a refund storm");
      account();
    endtask

    // DRAM
    task test_dram();
      int counts[POOLS];
      int deadline;
      int total;
      set_regions(512);
      set_region(15, 32'h4000_0000 + 32'h0010_0000 * 15, 4);

      // one big pool first, so that it is the one spilled
      for (int pool = 0; pool < POOLS; pool++) counts[pool] = 0;
      counts[2] = 968;
      fill(counts, 0);
      wait_idle(5000);
      counts[2] = 0;
      counts[15] = 600;
      fill(counts, 0);
      wait_idle(5000);
      for (int pool = 0; pool < POOLS; pool++) counts[pool] = (pool == 2 || pool == 15) ? 0 : 296;
      fill(counts, 0);
      account(1'b0);
      if (board.model.spills == 0) board.fail("no pool spilled with the stack above its spill level");
      total = 0;
      for (int pool = 0; pool < POOLS; pool++) total += chunks_seen[pool];
      if (total > SLOTS - 64) board.fail($sformatf("%0d chunks on chip after spilling settled", total));

      // pool 3 is drained until it refills slowly, then freed in bulk so that it has the most chunks
      // on chip while its refill is outstanding; writes complete at once
      board.read_latency_min = 300;
      board.read_latency_max = 500;
      board.write_latency_min = 2;
      board.write_latency_max = 8;
      for (int k = 0; k < 100; k++) begin
        for (int lane = 0; lane < LANES; lane++) board.push_stripe(lane, 30, 8, 16'hfe04, 0);
      end
      deadline = board.cycle + 4000;
      while (board.model.reads_out[3] == 0) begin
        if (board.cycle > deadline) board.fail("pool 3 was never refilled");
        @(posedge clk);
      end
      for (int pool = 0; pool < POOLS; pool++) counts[pool] = 0;
      counts[3] = 720;
      fill(counts, 0);
      wait_idle(20000);

      // drain with slow refills, so that extents wait at pick
      board.read_latency_min = 60;
      board.read_latency_max = 250;
      board.write_latency_min = 20;
      board.write_latency_max = 150;
      drain(31);
      $display("NOTE %0d granted extents waited at pick", board.waits);
      settle();
      account();
      pool_waiters();
    endtask

    // After a core reset pools 4 to 10 fill the chip and pool 3, the only pool with a region, is
    // spilled nearly whole. Stripes of pools 3 to 10 on every lane then wait on its slow refills. A
    // lane that gets a chunk pops again at once and joins the pool's queue last, so every lane in turn
    // is the fourth waiting. A fill sent to the wrong lane leaves that lane's pop pending and its
    // stripes stalled.
    task pool_waiters();
      int counts[POOLS];
      core_reset(60);
      ports_reopened();
      board.read_latency_min = 2;
      board.read_latency_max = 40;
      board.write_latency_min = 2;
      board.write_latency_max = 8;
      set_region(3, 32'h4000_0000 + 32'h0010_0000 * 3, 512);
      for (int pool = 0; pool < POOLS; pool++) counts[pool] = (pool >= 4 && pool <= 10) ? 560 : 0;
      counts[3] = 640;
      fill(counts, 0);
      wait_idle(20000);
      wait_axi_quiet(20000);
      if (board.model.dram_count[3] < 40) begin
        board.fail($sformatf("only %0d chunks of pool 3 were spilled", board.model.dram_count[3]));
      end

      board.read_latency_min = 200;
      board.read_latency_max = 300;
      for (int lane = 0; lane < LANES; lane++) begin
        board.longest_wait[lane] = 0;
        for (int k = 0; k < 64; k++) board.push_stripe(lane, 30, 8, 16'hf807, 0);
      end
      wait_idle(20000);
      for (int lane = 0; lane < LANES; lane++) begin
        if (board.longest_wait[lane] < 150) begin
          board.fail($sformatf("lane %0d never waited for a refill of pool 3, so the case was not reached", lane));
        end
      end

      board.read_latency_min = 2;
      board.read_latency_max = 40;
      for (int pool = 0; pool < POOLS; pool++) begin
        if (pool != 3) set_region(pool, 32'h4000_0000 + 32'h0010_0000 * pool, 512);
      end
      account();
    endtask

    // AXI ERRORS
    task test_axi_errors();
      int counts[POOLS];
      int spills;
      set_regions(512);

      // pool 4 is the first spilled, and its first spill fails
      for (int pool = 0; pool < POOLS; pool++) counts[pool] = 0;
      counts[4] = 420;
      board.spill_error_pool.push_back(4);
      fill(counts, 0);
      wait_idle(5000);
      for (int pool = 0; pool < POOLS; pool++) counts[pool] = (pool == 4) ? 0 : 330;
      fill(counts, 0);
      account();
      if (board.model.spill_errors == 0) board.fail("the spill error was never injected");
      if (board.model.spills == 0) board.fail("no spill after the failed one");

      // clear the spill error bit
      ring_write(16'h0140, 32'h1);
      board.model.error_bits[0] = 1'b0;
      ring_expect(16'h0140, 32'(board.model.error_bits), '1, "error status after clearing bit 0");

      // refill errors, then random errors on both channels while draining
      board.refill_error_pool.push_back(4);
      board.refill_error_pool.push_back(4);
      board.spill_error_percent = 5;
      board.refill_error_percent = 5;
      drain(20);
      board.spill_error_percent = 0;
      board.refill_error_percent = 0;
      if (board.model.refill_errors == 0) board.fail("no refill error was injected");
      account();
      ring_write(16'h0141, 32'h0);
      board.model.lost_count = 0;
      ring_write(16'h0140, 32'h3);
      board.model.error_bits = '0;
      ring_expect(16'h0141, 0, '1, "lost pointer count after clearing");
      ring_expect(16'h0140, 0, '1, "error status after clearing");
      settle();

      // Pool 4 holds far the most chunks on chip, pool 8 fewer and pool 5 a few, so another pool may be
      // spilled only while a spill of pool 4 awaits its response.
      for (int pool = 0; pool < POOLS; pool++) counts[pool] = 0;
      counts[4] = 3000;
      counts[5] = 480;
      counts[8] = 960;
      spills = board.spill_addresses;
      board.largest_pool = 4;
      fill(counts, 0);
      wait_idle(20000);
      wait_axi_quiet(20000);
      board.largest_pool = -1;
      if (board.spill_addresses == spills) board.fail("no spill with pools 4, 5 and 8 above the spill level");
      account();

      // After a core reset only pools 4 and 8 hold chunks, pool 8 far more. While both await their
      // write responses nothing can be spilled, and once both are answered pool 8 must go first.
      core_reset(60);
      ports_reopened();
      set_region(4, 32'h4000_0000 + 32'h0010_0000 * 4, 512);
      set_region(8, 32'h4000_0000 + 32'h0010_0000 * 8, 512);
      for (int pool = 0; pool < POOLS; pool++) counts[pool] = 0;
      counts[8] = 3200;
      counts[4] = 800;
      spills = board.pool_spills[4];
      board.largest_pool = 8;
      fill(counts, 0);
      wait_idle(20000);
      wait_axi_quiet(20000);
      board.largest_pool = -1;
      if (board.pool_spills[4] == spills) board.fail("pool 4 was not spilled beside pool 8");
      $display("NOTE %0d spills of pool 4 beside pool 8", board.pool_spills[4] - spills);
      account();
      spill_pair();
    endtask

    // Whole chunks of fresh pointers, each chunk through one lane in turn
    task free_chunks(int pool, int chunks);
      for (int k = 0; k < chunks; k++) begin
        for (int j = 0; j < 8; j++) board.push_free(k % LANES, board.fresh_pointer(pool), 0, 1'b1, 0);
      end
    endtask

    // After a core reset only pools 10 and 11 have regions, with 20 and 8 chunks on chip, and pools 0
    // to 9 then take the stack just past its spill level. The counts are chosen so that pool 11's
    // count with bit 4 set would beat pool 10's, and pool 10 must still be spilled first.
    task spill_pair();
      int chunks[POOLS];
      logic [31:0] on_chip[2];
      int spills[2];
      int mark[LANES];
      core_reset(60);
      ports_reopened();
      set_region(10, 32'h4000_0000 + 32'h0010_0000 * 10, 512);
      set_region(11, 32'h4000_0000 + 32'h0010_0000 * 11, 512);
      free_chunks(10, 28);
      free_chunks(11, 16);
      wait_idle(5000);
      cycles(100);
      ring_read(16'h012a, on_chip[0]);
      ring_read(16'h012b, on_chip[1]);
      if (on_chip[0] != 20 || on_chip[1] != 8) begin
        board.fail($sformatf("pools 10 and 11 hold %0d and %0d chunks on chip, not 20 and 8, so the case was not reached",
                             on_chip[0], on_chip[1]));
      end

      // Another 426 chunks on chip leave 58 slots free, so about six chunks must be spilled
      for (int pool = 0; pool < 10; pool++) chunks[pool] = (pool < 4) ? 50 : 51;
      spills[0] = board.pool_spills[10];
      spills[1] = board.pool_spills[11];
      board.largest_pool = 10;
      for (int pool = 0; pool < 10; pool++) free_chunks(pool, chunks[pool]);
      wait_idle(20000);
      wait_axi_quiet(20000);
      board.largest_pool = -1;
      if (board.pool_spills[10] == spills[0]) board.fail("pool 10 was not spilled with the stack past its spill level");
      $display("NOTE %0d spills of pool 10 and %0d of pool 11 past the spill level", board.pool_spills[10] - spills[0],
               board.pool_spills[11] - spills[1]);

      // Pools 12 to 15 have had no free since the reset, so a stripe that needs one of them has only
      // seven pools to count and is refused up front.
      for (int lane = 0; lane < LANES; lane++) mark[lane] = board.status_log[lane].size();
      for (int round = 0; round < 2; round++) begin
        for (int pool = 12; pool < POOLS; pool++) begin
          for (int lane = 0; lane < LANES; lane++) board.push_stripe(lane, lane, 8, ~(16'h00fe | 16'(1 << pool)), 0);
        end
      end
      wait_idle(5000);
      for (int lane = 0; lane < LANES; lane++) begin
        if (statuses_of(lane, mark[lane], 64, int'(STATUS_NO_POOL)) != 64) begin
          board.fail($sformatf("lane %0d did not refuse up front a stripe that needs a pool with no free since the core reset",
                               lane));
        end
      end

      // Only pools 10 and 11 can spill, so the stack takes no top-up here.
      account(1'b0);
    endtask

    // CORE RESET
    task traffic(int stripes, int tenant_low, int tenant_high, logic [15:0] excluded);
      int permitted;
      permitted = POOLS - $countones(excluded);
      for (int k = 0; k < stripes; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          board.push_stripe(lane, board.random.range(tenant_low, tenant_high), board.random.range(8, permitted),
                            excluded, 0);
        end
      end
    endtask

    task feed_frees(int stop);
      while (board.cycle < stop && !board.core_reset) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (board.free_queue[lane].size() < 2 && board.random.percent(70)) void'(board.free_oldest(lane, 0));
        end
        @(posedge clk);
      end
    endtask

    task refree_held();
      int lane;
      logic [31:0] pointers[$];
      lane = 0;
      foreach (board.model.held[p]) pointers.push_back(p);
      foreach (pointers[i]) begin
        board.push_free(lane, pointers[i], 0, 1'b1, 0);
        lane = (lane + 1) % LANES;
      end
      board.granted_order.delete();
      board.granted_tenant.delete();
    endtask

    function bit spilling();
      for (int pool = 0; pool < POOLS; pool++) if (board.model.write_out[pool]) return 1'b1;
      return 1'b0;
    endfunction

    function bit refilling();
      for (int pool = 0; pool < POOLS; pool++) if (board.model.reads_out[pool] > 0) return 1'b1;
      return 1'b0;
    endfunction

    task core_reset_case(bit power_on);
      int status;
      logic [31:0] data;
      int start;
      int finish;
      int reset_at;
      int deadline;
      int counts[POOLS];
      logic [31:0] pointer;
      int tenant;
      fla_ring_access access;

      // traffic with spills and refills in flight
      board.read_latency_min = 50;
      board.read_latency_max = 150;
      board.write_latency_min = 100;
      board.write_latency_max = 300;
      access = new();
      access.write = 1'b1;
      access.node = int'(RING_NODE);
      access.response_frame = 1'b0;
      access.address = 16'd40;
      access.data = 32'h0000_1000;
      fork
        feed_frees(board.cycle + 400);
      join_none
      // pools 9 and 10 are drawn down while pools 14 and 15 keep the stack near full
      deadline = board.cycle + 6000;
      while (power_on ? !(spilling() || refilling()) : !(spilling() && refilling())) begin
        if (board.cycle > deadline) board.fail("no spill and refill in flight to reset against");
        for (int lane = 0; lane < LANES; lane++) begin
          if (board.alloc_queue[lane].size() < 16) board.push_stripe(lane, 40 + lane, 8, 16'hc03f, 0);
        end
        if (board.cycle % 8 == 0) begin
          for (int k = 0; k < 8; k++) board.push_free(board.cycle / 8 % LANES, board.fresh_pointer(14 + k % 2), 0, 1'b1, 0);
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (board.granted_order.size() > 0 && board.free_queue[lane].size() < 4) begin
            pointer = board.granted_order.pop_front();
            tenant = board.granted_tenant.pop_front();
            if (pool_of(pointer) != 9 && pool_of(pointer) != 10) board.push_free(lane, pointer, tenant, 1'b0, 0);
          end
        end
        @(posedge clk);
      end
      // The reset falls while the access crosses to the core, so that the ring side may see the core
      // leave while it waits for the acknowledge.
      access.start = -1;
      board.ring_queue.push_back(access);
      while (access.start < 0) @(posedge clk);
      cycles(board.random.range(8, 16));
      if (power_on) begin
        settle_phase();
        ring_rst_n = 1'b0;
        board.ring_reset = 1'b1;
        cycles(2);
        board.power_on = 1'b1;
        board.axi_flush = 1'b1;
      end
      reset_at = board.cycle;
      core_reset(60);

      // the access caught by the reset still completes, done or not ready
      if (!power_on) begin
        while (!access.done) @(posedge clk);
        if (access.lost || (access.status != 0 && access.status != 1)) begin
          board.fail($sformatf("ring access caught by the core reset ended with status %0d", access.status));
        end
        ring_access(1'b0, 16'd40, '0, status, data, start, finish);
        if (status != 1) board.fail($sformatf("ring read during core reset returned status %0d, expected not ready", status));
      end else begin
        settle_phase();
        ring_rst_n = 1'b1;
        board.ring_reset = 1'b0;
      end

      // an access in the first cycle after the reset ends, on every lane and on the ring
      for (int lane = 0; lane < LANES; lane++) board.push_stripe(lane, lane, 8, '0, 0);
      do begin
        ring_access(1'b0, 16'd40, '0, status, data, start, finish);
        if (status == 0 && data != LIMIT_RESET) board.fail($sformatf("limit after the quota walk reads %08h", data));
        if (status != 0 && status != 1) board.fail($sformatf("ring read after core reset returned status %0d", status));
        if (status == 1 && !board.core_reset && finish > board.host_open_cycle[0] + 200) begin
          board.fail("ring still answers not ready long after the host ports opened");
        end
      end while (status != 0);
      ports_reopened();
      board.power_on = 1'b0;
      ring_expect(16'h0110, 0, '1, "region size after core reset");
      ring_expect(16'h0040 + 16'd40, 0, '1, "in-use after core reset");
      wait_idle(2000);
      board.close_open_stripes();
      wait_idle(2000);
    endtask

    // Pools 9 and 10 are filled first, so that they are the ones spilled.
    task core_reset_fill();
      int counts[POOLS];
      set_regions(256);
      for (int pool = 0; pool < POOLS; pool++) counts[pool] = (pool == 9 || pool == 10) ? 400 : 0;
      fill(counts, 0);
      wait_idle(5000);
      for (int pool = 0; pool < POOLS; pool++) counts[pool] = (pool == 9 || pool == 10) ? 0 : 300;
      fill(counts, 0);
      wait_idle(5000);
    endtask

    task test_core_reset();
      core_reset_fill();
      core_reset_case(1'b0);

      // software frees what it held, as uncharged, and the stack spills again
      set_regions(256);
      refree_held();
      core_reset_case(1'b1);

      // normal traffic after both resets
      board.read_latency_min = 2;
      board.read_latency_max = 40;
      board.write_latency_min = 20;
      board.write_latency_max = 120;
      set_regions(256);
      refree_held();
      fill_even(32);
      traffic(12, 40, 43, '0);
      feed_frees(board.cycle + 300);
      settle();
      account();

      // a core reset held beyond the end of its drain
      core_reset(400);
      ports_reopened();
      account();
    endtask

    // STRAY DRAM ANSWERS
    // The AXI slave holds spill responses and refill data over a core reset, so its drain times out.
    // They arrive once the host ports are ready again and every region reads 0, and they must be taken
    // and dropped, with OKAY (stray_read_okay) or with error responses (stray_read_error).
    task test_stray_read(bit error_response);
      set_regions(400);
      board.write_latency_min = 2;
      board.write_latency_max = 8;
      fill_even(336);
      wait_idle(20000);
      wait_axi_quiet(20000);
      board.write_latency_min = 20;
      board.write_latency_max = 120;
      stray_round(error_response);
    endtask

    task stray_round(bit error_response);
      int deadline;
      int lane;
      logic [31:0] free_before[$];
      logic [31:0] errors;
      logic [31:0] lost;
      string kind;
      kind = error_response ? "error" : "OKAY";

      // a spill past the spill level, then refills as stripes draw the pools down
      board.hold_reads = 1'b1;
      board.hold_writes = 1'b1;
      board.refill_error_percent = error_response ? 100 : 0;
      board.spill_error_percent = error_response ? 100 : 0;
      free_chunks(0, 8);
      deadline = board.cycle + 4000;
      while (board.model.spills_out() == 0) begin
        if (board.cycle > deadline) board.fail("no spill with the stack past its spill level");
        @(posedge clk);
      end
      deadline = board.cycle + 6000;
      while (board.model.refills_out() < 2) begin
        if (board.cycle > deadline) board.fail("two refills were never outstanding");
        for (lane = 0; lane < LANES; lane++) begin
          if (board.alloc_queue[lane].size() < 16) board.push_stripe(lane, 44 + lane, 10, '0, 0);
        end
        @(posedge clk);
      end
      $display("NOTE %s round: %0d spills and %0d refills held over the core reset", kind, board.model.spills_out(),
               board.model.refills_out());

      // core reset with nothing answered
      foreach (board.model.free_set[pointer]) free_before.push_back(pointer);
      core_reset(60);
      wait_ports_open();
      if (board.cycle < board.reset_fell + DRAIN_LIMIT) board.fail("host ports ready before the drain could time out");
      if (board.axi_old_outstanding < 3) begin
        board.fail($sformatf("only %0d AXI transfers held over the core reset", board.axi_old_outstanding));
      end
      wait_idle(2000);
      board.close_open_stripes();
      wait_idle(2000);
      for (int pool = 0; pool < POOLS; pool++) begin
        ring_expect(16'h0110 + 16'(pool), 0, '1, $sformatf("pool %0d region size after core reset", pool));
      end

      // held answers, with nothing outstanding
      board.hold_reads = 1'b0;
      board.hold_writes = 1'b0;
      board.refill_error_percent = 0;
      board.spill_error_percent = 0;
      deadline = board.cycle + 1000;
      while (board.axi_old_outstanding != 0) begin
        if (board.cycle > deadline) begin
          board.fail($sformatf("%0d AXI answers held over the core reset were not taken", board.axi_old_outstanding));
        end
        @(posedge clk);
      end
      cycles(100);
      ring_read(16'h0140, errors);
      ring_read(16'h0141, lost);
      if (errors != 0 || lost != 0) begin
        board.fail($sformatf("error status %0d and lost pointer count %0d after %s answers with nothing outstanding, expected 0 and 0",
                             errors, lost, kind));
      end
      for (int pool = 0; pool < POOLS; pool++) begin
        ring_expect(16'h0120 + 16'(pool), 0, '1, $sformatf("pool %0d chunks on chip before any free", pool));
        ring_expect(16'h0130 + 16'(pool), 0, '1, $sformatf("pool %0d DRAM count before any free", pool));
      end

      // Two fresh chunks a pool are handed out again, so that a chunk taken from a stale read shows as a
      // pointer that was never freed.
      fill_even(16);
      drain(45);

      // Software frees again every extent that was free before the reset, those in DRAM too. A chunk
      // taken from a stale read would now hold its pointers twice.
      set_regions(400);
      lane = 0;
      foreach (free_before[i]) begin
        if (!board.model.held.exists(free_before[i])) begin
          board.push_free(lane, free_before[i], 0, 1'b1, 0);
          lane = (lane + 1) % LANES;
        end
      end
      refree_held();
      wait_idle(20000);
      account();
    endtask

    // IDLE DRAM
    // Pools 1 to 15 hold the stack past its spill level and cannot spill, so pool 0 is the only source.
    // Once the hosts stop, DRAM traffic must stop too.
    task test_idle_dram();
      logic [31:0] on_chip;
      int total;
      int spills;
      int reads;
      int writes;
      int settling;
      int window;
      set_region(0, 32'h4000_0000, 5000);
      for (int pool = 1; pool < POOLS; pool++) free_chunks(pool, 38);
      wait_idle(5000);
      cycles(200);
      total = 0;
      for (int pool = 1; pool < POOLS; pool++) begin
        ring_read(16'h0120 + 16'(pool), on_chip);
        total += int'(on_chip);
      end
      if (total <= SLOTS - 64) begin
        board.fail($sformatf("pools 1 to 15 hold %0d chunks on chip, so the stack is not past its spill level", total));
      end

      spills = board.pool_spills[0];
      free_chunks(0, 20);
      wait_idle(5000);
      if (board.pool_spills[0] == spills) board.fail("pool 0 was not spilled with the stack past its spill level");

      // Pool 0 has 20 chunks in all. While spills and refills cannot feed each other, at most 20 spills
      // and 4 refills follow the last free, and they run one after another because a pool has one spill
      // awaiting its write response at a time. 32 cycles cover each transfer's pop, bank read and port
      // registers.
      settling = 20 * (board.write_latency_max + 32) + 4 * (board.read_latency_max + 32);
      window = 4000;
      reads = board.refill_addresses;
      writes = board.spill_addresses;
      cycles(settling);
      $display("NOTE %0d spills and %0d refills in %0d cycles after the hosts stopped",
               board.spill_addresses - writes, board.refill_addresses - reads, settling);
      reads = board.refill_addresses;
      writes = board.spill_addresses;
      cycles(window);
      if (board.spill_addresses != writes || board.refill_addresses != reads) begin
        board.fail($sformatf("%0d spills and %0d refills in a window of %0d cycles from %0d cycles after the hosts stopped",
                             board.spill_addresses - writes, board.refill_addresses - reads, window, settling));
      end
      account(1'b0);
    endtask

    // RING RESET
    task test_ring_reset();
      logic [31:0] known;
      logic [31:0] data;
      int status;
      int start;
      int finish;
      fla_ring_access access;
      fla_ring_access after;
      fla_ring_access lost;
      bit background;
      fill_even(96);
      wait_idle(5000);
      write_limit(50, 32'h5000);
      known = 32'h5000;
      background = 1'b0;
      fork
        begin
          traffic(40, 0, 3, '0);
          feed_frees(board.cycle + 1500);
          background = 1'b1;
        end
      join_none
      for (int step = 0; step < 8; step++) begin
        access = new();
        access.write = 1'b1;
        access.node = int'(RING_NODE);
        access.response_frame = 1'b0;
        access.address = 16'd50;
        access.data = 32'h6000 + step;
        access.done = 1'b0;
        access.start = -1;
        board.ring_queue.push_back(access);
        while (access.start < 0) @(posedge clk);
        cycles(board.random.range(0, 16 + 10 * step));
        settle_phase();
        ring_rst_n = 1'b0;
        board.ring_reset = 1'b1;
        cycles(board.random.range(8, 40));
        if (!access.done) board.fail("ring access outlived the ring reset");

        // On odd steps a read sent before the node listens is lost. Then a read goes out so that its
        // first flit reaches the node on the first edge at which it listens.
        if (step % 2 == 1) begin
          lost = new();
          lost.write = 1'b0;
          lost.node = int'(RING_NODE);
          lost.early = 1'b1;
          lost.address = 16'd50;
          lost.data = '0;
          lost.done = 1'b0;
          board.ring_queue.push_back(lost);
        end
        after = new();
        after.write = 1'b0;
        after.node = int'(RING_NODE);
        after.response_frame = 1'b0;
        after.address = 16'd50;
        after.data = '0;
        after.done = 1'b0;
        board.ring_queue.push_back(after);
        settle_phase();
        ring_rst_n = 1'b1;
        board.ring_reset = 1'b0;
        while (!after.done) @(posedge clk);
        if (step % 2 == 1 && !lost.lost) board.fail("ring read sent before the node listens was answered");
        if (after.lost || after.status != 0) begin
          board.fail($sformatf("ring read in the first cycle after ring reset ended with status %0d", after.status));
        end
        if (after.read_data != known && after.read_data != access.data) begin
          board.fail($sformatf("limit after an interrupted write reads %08h, neither %08h nor %08h", after.read_data,
                               known, access.data));
        end
        known = after.read_data;
        board.model.limit[50] = known;
        board.model.base_limit[50] = known;
        write_limit(50, 32'h7000 + step);
        known = 32'h7000 + step;
        ring_expect(16'd50, known, '1, "tenant 50 limit after ring reset");
      end
      while (!background) @(posedge clk);
      settle();
      account();
    endtask

    // MERGE
    task test_merge();
      int counts[POOLS];
      for (int pool = 0; pool < POOLS; pool++) counts[pool] = (pool < 8) ? 104 : 0;
      fill(counts, 0);
      wait_idle(5000);
      cycles(200);
      for (int k = 0; k < 300; k++) begin
        for (int lane = 0; lane < LANES; lane++) board.push_stripe(lane, 60 + lane, 8, 16'hff00, 0);
      end
      fork
        begin
          cycles(30);
          while (!board.hosts_idle() || board.granted_order.size() > 0) begin
            for (int lane = 0; lane < LANES; lane++) begin
              if (board.free_queue[lane].size() < 2 && board.granted_order.size() > 24) void'(board.free_oldest(lane, 0));
            end
            if (board.alloc_queue[0].size() == 0) begin
              for (int lane = 0; lane < LANES; lane++) void'(board.free_oldest(lane, 0));
            end
            @(posedge clk);
          end
        end
      join
      settle();
      account();
      stack_full();
    endtask

    // The stack is filled to its last slot with no region to spill to, one chunk at a time so that
    // every run is one chunk long. Lane 0 then frees on into one pool until its free port backs up,
    // and stripes on lane 3 pop chunks of pools 0 to 7 to free slots again. This is done for two pools, each starting
    // from either half of its batch buffer, and every pointer must be accounted for afterwards.
    task stack_full();
      int used;
      logic [31:0] on_chip;
      int pools[4];
      pools = '{2, 2, 11, 11};
      for (int lane = 0; lane < 2; lane++) begin
        for (int k = board.model.partial[lane][6].size(); k % 8 != 0; k++) begin
          board.push_free(lane, board.fresh_pointer(6), 0, 1'b1, 0);
        end
      end
      foreach (pools[i]) begin
        for (int k = board.model.partial[0][pools[i]].size(); k % 8 != 0; k++) begin
          board.push_free(0, board.fresh_pointer(pools[i]), 0, 1'b1, 0);
        end
      end
      foreach (pools[i]) begin
        for (int k = 0; k < 8 * (i % 2); k++) board.push_free(0, board.fresh_pointer(pools[i]), 0, 1'b1, 0);
        wait_idle(2000);
        cycles(100);
        used = 0;
        for (int pool = 0; pool < POOLS; pool++) begin
          ring_read(16'h0120 + 16'(pool), on_chip);
          used += int'(on_chip);
        end
        for (int k = 8 * used; k < 8 * SLOTS; k++) board.push_free(1, board.fresh_pointer(6), 0, 1'b1, 0);
        wait_idle(20000);
        cycles(100);
        used = 0;
        for (int pool = 0; pool < POOLS; pool++) begin
          ring_read(16'h0120 + 16'(pool), on_chip);
          used += int'(on_chip);
        end
        if (used != SLOTS) board.fail($sformatf("stack holds %0d chunks with chunks for all %0d slots returned", used, SLOTS));

        for (int k = 0; k < 80; k++) board.push_free(0, board.fresh_pointer(pools[i]), 0, 1'b1, 0);
        cycles(300);
        if (board.free_queue[0].size() == 0) board.fail("lane 0 took every free with the stack full");
        for (int k = 0; k < 16; k++) board.push_stripe(3, 62, 8, 16'hff00, 0);
        wait_idle(5000);
        for (int k = 0; k < 16; k++) board.push_free(0, board.fresh_pointer(pools[i]), 0, 1'b1, 0);
        wait_idle(5000);
      end
      settle();
      account(1'b0);
    endtask

    // FULL CHIP
    // Only pools 0 and 1 have DRAM regions. Pools 8 to 15 fill the chip until their frees back up, and
    // pools 0 and 1 are then only in DRAM, behind reads of 500 to 700 cycles. The first stripes leave
    // each lane's two pops pending on pools 0 and 1, and the stripes over pools 8 to 15 that follow
    // must still be answered. Whether lane chunks take the last free slots ahead of a refill depends
    // on the AXI slave's timing, so the bench list names seeds at which they do.
    task test_full_chip();
      logic [31:0] on_chip;
      int backed_up;
      board.read_latency_min = 2;
      board.read_latency_max = 8;
      board.write_latency_min = 2;
      board.write_latency_max = 8;
      set_region(0, 32'h4000_0000, 5000);
      set_region(1, 32'h4010_0000, 5000);

      // every head cache takes 16 pointers of every pool
      for (int pool = 0; pool < POOLS; pool++) free_chunks(pool, 8);
      wait_idle(5000);
      cycles(200);
      for (int pool = 0; pool < POOLS; pool++) begin
        ring_read(16'h0120 + 16'(pool), on_chip);
        if (on_chip != 0) begin
          board.fail($sformatf("pool %0d keeps %0d chunks on chip after 8 were freed, so the head caches were not filled",
                               pool, on_chip));
        end
      end

      // 440 chunks on chip, then pools 0 and 1 spilled as they arrive
      for (int pool = 8; pool < POOLS; pool++) free_chunks(pool, 55);
      wait_idle(5000);
      free_chunks(0, 30);
      free_chunks(1, 30);
      wait_idle(5000);
      wait_axi_quiet(5000);
      if (board.model.dram_count[0] == 0 || board.model.dram_count[1] == 0) begin
        board.fail("pools 0 and 1 were not spilled, so the case was not reached");
      end

      // the chip fills and these frees back up
      for (int pool = 8; pool < POOLS; pool++) free_chunks(pool, 20);
      cycles(1000);
      backed_up = 0;
      for (int lane = 0; lane < LANES; lane++) backed_up += board.free_queue[lane].size();
      if (backed_up == 0) board.fail("the chip took every free of pools 8 to 15, so it never filled");
      $display("NOTE %0d frees backed up, %0d and %0d chunks of pools 0 and 1 in DRAM", backed_up,
               board.model.dram_count[0], board.model.dram_count[1]);

      // Reads of up to 700 cycles can queue four deep, so only a far longer quiet spell is a hang.
      board.read_latency_min = 500;
      board.read_latency_max = 700;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int k = 0; k < 16; k++) board.push_stripe(lane, lane, 8, 16'hfe80, 0);
        for (int k = 0; k < 40; k++) board.push_stripe(lane, lane, 8, 16'h00ff, 0);
      end
      wait_idle(40000, 4000, "full chip with room in the DRAM regions of pools 0 and 1: host traffic");

      board.read_latency_min = 2;
      board.read_latency_max = 8;
      settle();
      account(1'b0);
    endtask

    // HEAD CACHE
    task test_headcache();
      int mark;
      int waits;
      int when;
      int granted;
      int refused;
      int lanes[$];
      fill_even(64);
      wait_idle(5000);
      cycles(300);
      account(1'b0);

      // the stack is empty, so only the lane's own head cache admits these stripes
      board.model.exact_latency[0] = 1'b1;
      for (int k = 0; k < 15; k++) board.push_stripe(0, 20, 16, '0, 0);
      wait_idle(2000);
      if (statuses_of(0, 0, 240, int'(STATUS_GRANTED)) != 240) board.fail("stripes served from the head cache were refused");

      // a pool runs dry mid-stripe: the second stripe finds only pools 12 to 15
      mark = board.status_log[0].size();
      board.push_stripe(0, 20, 12, 16'hf000, 0);
      board.push_stripe(0, 20, 8, '0, 0);
      wait_idle(2000);
      if (statuses_of(0, mark + 12, 4, int'(STATUS_GRANTED)) != 4 || statuses_of(0, mark + 16, 4, int'(STATUS_NO_POOL)) != 4) begin
        board.fail("second stripe after the head cache ran dry: expected four granted extents, then four with no eligible pool");
      end
      expect_in_use(20, 15 * 16 + 12 + 4, "refund of the dry extents");

      // nothing left on chip or in this lane: refused up front and not charged
      mark = board.status_log[0].size();
      board.push_stripe(0, 20, 8, '0, 0);
      wait_idle(2000);
      if (statuses_of(0, mark, 8, int'(STATUS_NO_POOL)) != 8) board.fail("stripe with no pool left was not refused up front");
      expect_in_use(20, 15 * 16 + 12 + 4, "stripe refused up front");

      // One chunk of every pool reaches lane 0 through the stack, and the same steps end in a second
      // refund from lane 0 with no other lane's refund since its first.
      for (int pool = 0; pool < POOLS; pool++) begin
        for (int k = 0; k < 8; k++) board.push_free(1 + pool % 3, board.fresh_pointer(pool), 0, 1'b1, 0);
      end
      wait_idle(2000);
      cycles(300);
      for (int k = 0; k < 7; k++) board.push_stripe(0, 20, 16, '0, 0);
      wait_idle(2000);
      mark = board.status_log[0].size();
      board.push_stripe(0, 20, 12, 16'hf000, 0);
      board.push_stripe(0, 20, 8, '0, 0);
      wait_idle(2000);
      if (statuses_of(0, mark + 12, 4, int'(STATUS_GRANTED)) != 4 || statuses_of(0, mark + 16, 4, int'(STATUS_NO_POOL)) != 4) begin
        board.fail("second stripe after lane 0 ran dry again: expected four granted extents, then four with no eligible pool");
      end
      expect_in_use(20, 22 * 16 + 2 * (12 + 4), "second refund from lane 0");

      // Five chunks of every pool reach the stack through lanes 1 to 3 while lane 0, whose head caches
      // are empty, opens full-width stripes one after another. Lane 0 takes at most three chunks a pool
      // here, so a pool stays marked non-empty once it is marked. Each stripe is then either refused up
      // front, before every pool is marked, or granted whole, its extents waiting at pick for fills
      // still on their way.
      for (int k = 0; k < 40; k++) begin
        for (int pool = 0; pool < POOLS; pool++) board.push_free(1 + pool % 3, board.fresh_pointer(pool), 0, 1'b1, 0);
      end
      board.model.exact_latency[0] = 1'b0;
      waits = board.waits;
      granted = 0;
      refused = 0;
      while (granted < 8) begin
        mark = board.status_log[0].size();
        board.push_stripe(0, 25, 16, '0, 0);
        when = board.cycle + 2000;
        while (board.status_log[0].size() < mark + 16) begin
          if (board.cycle > when) board.fail("stripe on lane 0 not answered while its pools were filling");
          @(posedge clk);
        end
        if (statuses_of(0, mark, 16, int'(STATUS_GRANTED)) == 16) begin
          granted++;
        end else if (granted == 0 && statuses_of(0, mark, 16, int'(STATUS_NO_POOL)) == 16) begin
          refused++;
          if (refused > 100) board.fail("stripes on lane 0 still refused up front after every pool reached the stack");
        end else begin
          board.fail("stripe on lane 0 neither refused up front nor granted whole while every pool was marked non-empty");
        end
      end
      wait_idle(4000);
      if (board.waits == waits) board.fail("no extent waited at pick for a fill, so the case was not reached");
      $display("NOTE %0d stripes refused up front, then %0d extents waited at pick for a fill", refused,
               board.waits - waits);

      // refill lane 0, then all four lanes start together with credits and ring writes pending
      free_granted(256, 1'b0);
      wait_idle(4000);
      cycles(300);
      for (int lane = 0; lane < LANES; lane++) board.model.exact_latency[lane] = 1'b1;
      when = board.cycle + 40;
      for (int k = 0; k < 8; k++) begin
        for (int lane = 0; lane < LANES; lane++) board.push_stripe(lane, 21 + lane, 16, '0, when + 16 * k);
      end
      fork
        begin
          wait_until(when - 20);
          free_granted(64, 1'b0);
        end
        begin
          wait_until(when - 30);
          for (int tenant = 21; tenant < 25; tenant++) write_limit(tenant, 32'h0001_0000);
        end
      join
      wait_idle(4000);
      for (int lane = 0; lane < LANES; lane++) board.model.exact_latency[lane] = 1'b0;
      settle();
      account();
      dry_pool_pops();
    endtask

    // After a core reset one chunk of pool 14 reaches the stack and all four lanes pop it, so the pool
    // runs dry with pops of it still waiting. Pool 3 then has one of its five chunks on chip spilled
    // with a write response 1,200 cycles away, since a pool is spilled only above four, and once
    // the lanes have popped the other four each lane's next pop of pool 3 waits on it. The lane's other pop
    // slot must keep pools 4 to 11 coming, and it is lost if a pop on the dry pool is never answered.
    // The empty answers to pool 14 do not show at the ports. check-cases runs this test on a stack that
    // never answers pool 14 empty, which must fail here, so the step is known to be reached.
    task dry_pool_pops();
      int spills;
      int deadline;
      core_reset(60);
      ports_reopened();
      set_region(3, 32'h4000_0000 + 32'h0010_0000 * 3, 512);
      board.write_latency_min = 1200;
      board.write_latency_max = 1200;
      free_chunks(3, 13);
      wait_idle(5000);
      cycles(100);
      free_chunks(14, 1);
      wait_idle(5000);
      cycles(100);

      // 461 chunks on chip, so the stack is past its spill level and pool 3 is the only source
      spills = board.pool_spills[3];
      for (int pool = 4; pool < 12; pool++) free_chunks(pool, 65);
      deadline = board.cycle + 4000;
      while (board.pool_spills[3] == spills) begin
        if (board.cycle > deadline) board.fail("pool 3 was not spilled with the stack past its spill level");
        @(posedge clk);
      end
      wait_idle(5000);

      // Twenty stripes over pools 3 to 10 take one chunk of pool 3 from the chip on each lane and leave
      // four pointers of it, the fewest once the others are filled again, so its next pop goes out and
      // waits on the spill. Sixty-four more over pools 4 to 11 then keep the lane's other pop busy and
      // far outlast two chunks a pool.
      for (int lane = 0; lane < LANES; lane++) begin
        board.longest_wait[lane] = 0;
        for (int k = 0; k < 20; k++) board.push_stripe(lane, lane, 8, ~16'h07f8, 0);
        for (int k = 0; k < 64; k++) board.push_stripe(lane, lane, 8, ~16'h0ff0, 0);
      end
      wait_idle(5000);

      // A lane with a free pop slot waits for a few fills at most, and one without waits for the spill.
      for (int lane = 0; lane < LANES; lane++) begin
        if (board.longest_wait[lane] > 400) begin
          board.fail($sformatf("lane %0d waited %0d cycles for pools with chunks on chip while its other pop waited on pool 3",
                               lane, board.longest_wait[lane]));
        end
      end
      if (!board.model.write_out[3]) board.fail("pool 3's spill was answered before the stripes ended, so the case was not reached");
      $display("NOTE longest waits %0d %0d %0d %0d cycles with one pop slot held by pool 3", board.longest_wait[0],
               board.longest_wait[1], board.longest_wait[2], board.longest_wait[3]);

      board.write_latency_min = 20;
      board.write_latency_max = 120;
      wait_axi_quiet(5000);
      set_regions(512);
      account();
    endtask

    // MALFORMED REQUESTS AND FREES
    task test_malformed();
      int status;
      logic [31:0] data;
      int start;
      int finish;
      fla_ring_access access;
      logic [31:0] pointer;
      int mark;
      fill_even(64);
      wait_idle(5000);
      cycles(200);

      // Every head cache holds pointers of every pool and only pool 13 has chunks in the stack. Once
      // the sort has settled, a stripe's first extent takes pool 13, the fullest.
      for (int k = 0; k < 240; k++) board.push_free(0, board.fresh_pointer(13), 0, 1'b1, 0);
      wait_idle(2000);
      cycles(200);
      mark = board.status_log[2].size();
      board.push_stripe(2, 1, 8, '0, 0);
      wait_idle(2000);
      pointer = board.granted_order[board.granted_order.size() - 8];
      if (board.status_log[2][mark] != int'(STATUS_GRANTED) || pool_of(pointer) != 13) begin
        board.fail($sformatf("first extent of a stripe took %08h, not a pointer of pool 13, the only pool with chunks in the stack",
                             pointer));
      end

      // lane 0: every malformed case, one inside an open stripe
      board.push_request(0, request_word(1, 1, 8, '0) | 48'h0000_1000_0000, 0);
      board.push_request(0, request_word(1, 1, 7, '0), 0);
      board.push_request(0, request_word(1, 1, 17, '0), 0);
      board.push_request(0, request_word(1, 1, 0, '0), 0);
      board.push_request(0, request_word(1, 1, 31, '0), 0);
      board.push_request(0, request_word(0, 1, 8, '0), 0);
      board.push_request(0, request_word(1, 1, 8, 16'h0003), 0);
      board.push_request(0, request_word(0, 0, 0, '0), 0);
      board.push_request(0, request_word(1, 1, 8, '0), 0);
      board.push_request(0, request_word(0, 0, 0, '0) | 48'h8000_0000_0000, 0);
      for (int k = 2; k < 8; k++) board.push_request(0, request_word(0, k, k, 16'(k)), 0);
      board.push_request(0, request_word(0, 1, 8, '0), 0);

      // lane 1: thin resp_ready; lane 2: none for a while
      board.resp_ready_percent[1] = 30;
      board.resp_ready_percent[2] = 0;
      for (int k = 0; k < 12; k++) begin
        board.push_stripe(1, 2, board.random.range(8, 16), 16'(board.random.next()) & 16'h0101, 0);
        board.push_request(1, request_word(board.random.percent(50), 2, board.random.range(0, 31), '0) |
                              (48'(board.random.percent(50)) << board.random.range(28, 47)), 0);
        board.push_request(1, request_word(0, 0, 0, '0), 0);
      end
      for (int k = 0; k < 3; k++) board.push_stripe(2, 3, 16, '0, 0);
      cycles(300);
      if (board.model.in_flight(2) != RESPONSE_QUEUE) begin
        board.fail($sformatf("lane 2 took %0d requests with resp_ready low, expected %0d", board.model.in_flight(2),
                             RESPONSE_QUEUE));
      end
      board.resp_ready_percent[2] = 100;
      wait_idle(5000);
      board.resp_ready_percent[1] = 100;
      board.close_open_stripes();
      wait_idle(2000);

      // lane 3: a full-width stripe that excludes any one pool is refused up front
      mark = board.status_log[3].size();
      for (int pool = 0; pool < POOLS; pool++) board.push_stripe(3, 33, POOLS, 16'(1 << pool), 0);
      wait_idle(2000);
      if (statuses_of(3, mark, POOLS * POOLS, int'(STATUS_NO_POOL)) != POOLS * POOLS) begin
        board.fail("full-width stripe with one pool excluded was not refused up front");
      end

      // lane 3: malformed frees are dropped and earn no credit
      board.granted_order.delete();
      board.granted_tenant.delete();
      board.push_stripe(3, 33, 16, '0, 0);
      wait_idle(2000);
      for (int k = 0; k < 16; k++) begin
        pointer = board.fresh_pointer(k % POOLS);
        board.push_free(3, pointer, 33, 1'b0, 0);
        board.free_queue[3][$].word[39] = 1'b1;
      end
      for (int k = 0; k < 16; k++) begin
        board.push_free(k % LANES, board.fresh_pointer(k % POOLS), 33, 1'b1, 0);
        board.free_queue[k % LANES][$].word[39] = 1'b1;
      end
      settle();

      // unknown ring addresses
      begin
        logic [15:0] unknown[6];
        unknown = '{16'h0080, 16'h00ff, 16'h0142, 16'h0150, 16'h0200, 16'hffff};
        foreach (unknown[i]) begin
          ring_access(1'b0, unknown[i], '0, status, data, start, finish);
          if (status != 2) board.fail($sformatf("read of unknown address %04h returned status %0d", unknown[i], status));
          ring_access(1'b1, unknown[i], 32'h1234_5678, status, data, start, finish);
          if (status != 2) board.fail($sformatf("write of unknown address %04h returned status %0d", unknown[i], status));
        end
      end
      set_region(3, 32'h1234_567f, 0);
      set_region(3, 32'h0, 0);

      // writes to read-only registers are answered and change nothing
      begin
        logic [15:0] fixed[3];
        fixed = '{16'h0040 + 16'd33, 16'h0122, 16'h0132};
        foreach (fixed[i]) begin
          ring_access(1'b1, fixed[i], 32'h0000_0077, status, data, start, finish);
          if (status != 0) board.fail($sformatf("write of read-only %04h returned status %0d", fixed[i], status));
        end
      end

      // frames for other nodes and response frames pass through
      begin
        int nodes[3];
        nodes = '{0, 2, 31};
        foreach (nodes[i]) begin
          access = new();
          access.write = i[0];
          access.node = nodes[i];
          access.response_frame = 1'b0;
          access.address = 16'h55aa + 16'(i);
          access.data = 32'hdead_beef;
          access.done = 1'b0;
          board.ring_queue.push_back(access);
          while (!access.done) @(posedge clk);
        end
        access = new();
        access.write = 1'b0;
        access.node = int'(RING_NODE);
        access.response_frame = 1'b1;
        access.address = 16'h0001;
        access.data = 32'h0bad_f00d;
        access.done = 1'b0;
        board.ring_queue.push_back(access);
        while (!access.done) @(posedge clk);
      end
      ring_expect(16'h0040 + 16'd33, 16, '1, "in-use after malformed frees");
      settle();
      account();
    endtask

    // RANDOM
    task test_random();
      int counts[POOLS];
      int stop;
      int kind;
      logic [15:0] excluded;
      for (int pool = 0; pool < POOLS; pool++) begin
        if (board.random.percent(60)) set_region(pool, 32'h2000_0000 + 32'h0004_0000 * pool, board.random.range(1, 64));
        counts[pool] = board.random.range(40, 320);
      end
      for (int lane = 0; lane < LANES; lane++) board.resp_ready_percent[lane] = board.random.range(60, 100);
      board.read_latency_max = board.random.range(4, 120);
      board.write_latency_min = board.random.range(1, 40);
      board.write_latency_max = board.write_latency_min + board.random.range(0, 200);
      board.aw_ready_percent = board.random.range(30, 100);
      board.w_ready_percent = board.random.range(30, 100);
      board.ar_ready_percent = board.random.range(30, 100);
      for (int tenant = 0; tenant < 8; tenant++) write_limit(tenant, board.random.range(16, 120));
      fill(counts, 0);
      stop = board.cycle + 5000;
      fork
        begin
          while (board.cycle < stop) begin
            for (int lane = 0; lane < LANES; lane++) begin
              if (board.alloc_queue[lane].size() < 20) begin
                kind = board.random.range(0, 99);
                excluded = '0;
                if (kind < 30) excluded = 16'(1 << board.random.range(0, 15));
                if (kind < 3) begin
                  board.push_request(lane, request_word(board.random.percent(50), 0, board.random.range(0, 31), '0) |
                                           (48'(1) << board.random.range(28, 47)), 0);
                end else begin
                  board.push_stripe(lane, board.random.range(0, 15), board.random.range(8, 16), excluded, 0);
                end
              end
              if (board.free_queue[lane].size() < 4 && board.random.percent(80)) begin
                if (board.random.percent(10)) begin
                  board.push_free(lane, board.fresh_pointer(board.random.range(0, 15)), 0, 1'b1, 0);
                end else begin
                  void'(board.free_oldest(lane, 0));
                end
              end
            end
            @(posedge clk);
          end
        end
        begin
          while (board.cycle < stop) begin
            int tenant;
            tenant = board.random.range(0, 7);
            if (board.random.percent(70)) begin
              write_limit(tenant, board.random.range(16, 120));
            end else begin
              ring_expect(16'(tenant), board.model.limit[tenant], '1, $sformatf("tenant %0d limit", tenant));
            end
            cycles(board.random.range(0, 100));
          end
        end
      join
      for (int lane = 0; lane < LANES; lane++) board.resp_ready_percent[lane] = 100;
      board.close_open_stripes();
      settle();
      free_granted(board.granted_order.size(), 1'b0);
      settle();
      for (int tenant = 0; tenant < 8; tenant++) write_limit(tenant, LIMIT_RESET);
      drain(16);
      account();
    endtask

  endclass

  fla_tb_tests tests;

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait (board != null);
    tests = new();
    tests.start();

    // A run may name several tests, separated by commas, each after a core reset.
    begin
      string names[$];
      int from;
      from = 0;
      for (int i = 0; i <= test.len(); i++) begin
        if (i == test.len() || test[i] == ",") begin
          names.push_back(test.substr(from, i - 1));
          from = i + 1;
        end
      end
      foreach (names[i]) begin
        if (i > 0) tests.next_test();
        case (names[i])
          "workload": tests.test_workload();
          "quota": tests.test_quota();
          "credit_backlog": tests.test_credit_backlog();
          "dram": tests.test_dram();
          "axi_errors": tests.test_axi_errors();
          "core_reset": tests.test_core_reset();
          "stray_read_okay": tests.test_stray_read(1'b0);
          "stray_read_error": tests.test_stray_read(1'b1);
          "idle_dram": tests.test_idle_dram();
          "ring_reset": tests.test_ring_reset();
          "merge": tests.test_merge();
          "full_chip": tests.test_full_chip();
          "headcache": tests.test_headcache();
          "malformed": tests.test_malformed();
          "random": tests.test_random();
          default: board.fail($sformatf("unknown test %s", names[i]));
        endcase
      end
    end
    tests.finish_run();
  end

endmodule
