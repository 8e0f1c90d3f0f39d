// Spill and refill engine with the pools' DRAM stacks behind the AXI master.
module fla_stack_dram (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              drain,
  output logic              drain_done,

  // pool state on chip
  input  logic [15:0][9:0]  onchip,
  input  logic [15:0]       waiting,
  input  logic              spare_one,
  input  logic              spare_two,
  output logic [2:0]        refills_open,

  // registers
  input  logic              cfg_write_en,
  input  logic [7:0]        cfg_write_addr,
  input  logic [31:0]       cfg_write_data,
  output logic [15:0][26:0] region_base,
  output logic [15:0][15:0] region_size,
  output logic [15:0][15:0] dram_count,
  output logic [1:0]        error_status,
  output logic [31:0]       lost_count,

  // spill pops
  output logic [15:0]       spill_allowed,
  output logic              spill_ready,
  input  logic              spill_start,
  input  logic [3:0]        spill_start_pool,
  input  logic              spill_load,
  input  logic [8:0]        spill_load_slot,
  input  logic [255:0]      spill_load_data,
  output logic              spill_release,
  output logic [8:0]        spill_release_slot,
  output logic [15:0]       spill_busy,
  output logic [15:0][1:0]  refill_count,

  // chunks for the push side
  output logic              restore_valid,
  output logic [3:0]        restore_pool,
  output logic [8:0]        restore_slot,
  input  logic              restore_take,
  output logic              refill_valid,
  output logic [3:0]        refill_pool,
  output logic [255:0]      refill_data,
  input  logic              refill_take,

  // AXI master
  output logic              axi_awvalid,
  input  logic              axi_awready,
  output logic [31:0]       axi_awaddr,
  output logic [7:0]        axi_awlen,
  output logic [2:0]        axi_awsize,
  output logic [1:0]        axi_awburst,
  output logic              axi_wvalid,
  input  logic              axi_wready,
  output logic [255:0]      axi_wdata,
  output logic [31:0]       axi_wstrb,
  output logic              axi_wlast,
  input  logic              axi_bvalid,
  output logic              axi_bready,
  input  logic [1:0]        axi_bresp,
  output logic              axi_arvalid,
  input  logic              axi_arready,
  output logic [31:0]       axi_araddr,
  output logic [7:0]        axi_arlen,
  output logic [2:0]        axi_arsize,
  output logic [1:0]        axi_arburst,
  input  logic              axi_rvalid,
  output logic              axi_rready,
  input  logic [255:0]      axi_rdata,
  input  logic [1:0]        axi_rresp,
  input  logic              axi_rlast
);

  import fla_pkg::POOLS;

  typedef enum logic [1:0] {
    SPILL_FREE,
    SPILL_LOADING,                      // popped, data due from the banks
    SPILL_SENT,                         // awaiting its write response
    SPILL_RESTORE                       // write failed, slot goes back on its pool
  } spill_state_t;

  localparam logic [7:0] ADDR_ERROR = 8'h40;
  localparam logic [7:0] ADDR_LOST = 8'h41;
  localparam int         READS_MAX = 4;

  // Every transfer is one 32-byte INCR beat
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_wstrb = '1;
  assign axi_wlast = 1'b1;
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;

  // Reads are one beat, and only SLVERR and DECERR have bit 1 set
  logic [2:0] unused_inputs;
  assign unused_inputs = {axi_rlast, axi_bresp[0], axi_rresp[0]};

  spill_state_t [3:0]  spill_state;
  logic [3:0][3:0]     spill_pool;
  logic [3:0][8:0]     spill_slot;
  logic [1:0]          spill_alloc;
  logic [1:0]          spill_fill;
  logic [1:0]          spill_resp;
  logic                spill_loading;
  logic                aw_issue;
  logic [3:0]          aw_pool;
  logic [26:0]         aw_index;
  logic                b_event;
  logic                b_error;
  logic                b_sent;
  logic                b_ok;
  logic [3:0]          b_pool;
  logic [1:0]          restore_entry;
  logic [2:0]          writes_open;

  logic [15:0]         needed;
  logic [15:0]         urgent;
  logic [15:0]         refill_grant;
  logic [3:0]          grant_pool;
  logic                candidate_valid;
  logic [3:0]          candidate_pool;
  logic                ar_issue;
  logic [2:0]          reads_open;
  logic [3:0][3:0]     read_pools;    // pools of the reads in flight, oldest first
  logic                r_capture;
  logic                r_take;        // a beat of a read in flight
  logic                r_event;
  logic                r_error;
  logic                refill_held;   // entry holds data not yet pushed or dropped
  logic                refill_free;
  logic                read_error;
  logic [10:0]         drain_cycles;
  logic                wdata_clk;
  logic                refill_clk;

  // SPILL ENTRIES
  // A spilled chunk keeps its bank slot until the write response, so an
  // entry holds only the slot. The address and data go out in the cycle the
  // bank data arrives, which is why a spill starts only with both channels
  // idle.
  assign spill_ready = spill_state[spill_alloc] == SPILL_FREE
                    && !spill_loading && !axi_awvalid && !axi_wvalid;
  assign aw_issue = spill_load && !drain;
  assign aw_pool = spill_pool[spill_fill];
  assign aw_index = region_base[aw_pool] + 27'(dram_count[aw_pool]);

  assign b_pool = spill_pool[spill_resp];
  assign b_sent = spill_state[spill_resp] == SPILL_SENT;
  assign b_ok = b_event && !b_error && b_sent;
  assign spill_release = b_ok;
  assign spill_release_slot = spill_slot[spill_resp];

  always_comb begin
    restore_valid = 1'b0;
    restore_entry = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (spill_state[k] == SPILL_RESTORE) begin
        restore_valid = 1'b1;
        restore_entry = 2'(k);
      end
    end
  end
  assign restore_pool = spill_pool[restore_entry];
  assign restore_slot = spill_slot[restore_entry];

  for (genvar k = 0; k < 4; k++) begin : g_spill
    spill_state_t state;
    logic [3:0]   pool;
    logic [8:0]   slot;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= SPILL_FREE;
      end else if (spill_start && spill_alloc == 2'(k)) begin
        state <= SPILL_LOADING;
      end else if (spill_load && spill_fill == 2'(k) && aw_issue) begin
        state <= SPILL_SENT;
      end else if (spill_load && spill_fill == 2'(k)) begin
        state <= SPILL_FREE;
      end else if (b_event && spill_resp == 2'(k) && state == SPILL_SENT && b_error) begin
        state <= SPILL_RESTORE;
      end else if (b_event && spill_resp == 2'(k) && state == SPILL_SENT) begin
        state <= SPILL_FREE;
      end else if (restore_take && restore_entry == 2'(k)) begin
        state <= SPILL_FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (spill_start && spill_alloc == 2'(k)) begin
        pool <= spill_start_pool;
      end
      if (spill_load && spill_fill == 2'(k)) begin
        slot <= spill_load_slot;
      end
    end

    assign spill_state[k] = state;
    assign spill_pool[k] = pool;
    assign spill_slot[k] = slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_alloc <= '0;
      spill_fill <= '0;
      spill_resp <= '0;
      spill_loading <= 1'b0;
    end else begin
      spill_alloc <= spill_alloc + 2'(spill_start);
      spill_fill <= spill_fill + 2'(spill_load);
      spill_resp <= spill_resp + 2'(b_event && b_sent);
      if (spill_start) begin
        spill_loading <= 1'b1;
      end else if (spill_load) begin
        spill_loading <= 1'b0;
      end
    end
  end

  // WRITE CHANNELS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_awaddr <= '0;
    end else begin
      axi_awvalid <= aw_issue || (axi_awvalid && !axi_awready);
      axi_wvalid <= aw_issue || (axi_wvalid && !axi_wready);
      if (aw_issue) begin
        axi_awaddr <= {aw_index, 5'd0};
      end
    end
  end

  fla_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (aw_issue),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    axi_wdata <= spill_load_data;
  end

  // WRITE RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      b_event <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      b_event <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_error <= axi_bresp[1];
  end

  // REFILL CHOICE
  // A candidate is registered one cycle before its read is issued, and a
  // spill of that pool is held off meanwhile. A pool is refilled below four
  // chunks on chip and spilled only above four, so that a spill never calls
  // for a refill of its pool and a refill never makes its pool spillable.
  for (genvar p = 0; p < 16; p++) begin : g_need
    if (p < POOLS) begin : g_used
      assign needed[p] = dram_count[p] != 16'd0
                      && !spill_busy[p]
                      && refill_count[p] != 2'd2
                      && 11'(onchip[p]) + 11'(refill_count[p]) < 11'd4;
      assign urgent[p] = needed[p] && waiting[p] && onchip[p] == 10'd0;
      assign spill_allowed[p] = !spill_busy[p]
                             && onchip[p] > 10'd4
                             && refill_count[p] == 2'd0
                             && !(candidate_valid && candidate_pool == 4'(p))
                             && dram_count[p] < region_size[p];
    end else begin : g_unused
      assign needed[p] = 1'b0;
      assign urgent[p] = 1'b0;
      assign spill_allowed[p] = 1'b0;
    end
  end

  fla_stack_round_robin #(
    .WIDTH (16)
  ) u_refill_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request ((urgent != 16'd0) ? urgent : needed),
    .advance (1'b1),
    .grant   (refill_grant)
  );

  always_comb begin
    grant_pool = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (refill_grant[i]) begin
        grant_pool = grant_pool | 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_pool <= '0;
    end else begin
      candidate_valid <= refill_grant != 16'd0;
      candidate_pool <= grant_pool;
    end
  end

  // A read is issued only with a free slot for its chunk beyond those of the
  // refills in flight. One more is kept for reads of pools that a lane waits
  // on with none on chip, since only those can free slots on a full chip.
  assign ar_issue = candidate_valid && needed[candidate_pool] && !axi_arvalid && !drain
                 && reads_open != 3'(READS_MAX)
                 && (spare_two || (spare_one && urgent[candidate_pool]));

  // READ CHANNELS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      axi_araddr <= '0;
    end else begin
      axi_arvalid <= ar_issue || (axi_arvalid && !axi_arready);
      if (ar_issue) begin
        axi_araddr <= {region_base[candidate_pool] + 27'(dram_count[candidate_pool]) - 27'd1, 5'd0};
      end
    end
  end

  // Read data is taken one beat at a time into the refill entry, and ready
  // stays low while the entry is held. A beat with no read in flight, left
  // over from before a core reset, is accepted and dropped.
  assign r_capture = axi_rvalid && axi_rready;
  assign r_take = r_capture && reads_open != 3'd0;
  assign read_error = r_event && r_error;
  assign refill_free = read_error || refill_take || (drain && refill_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      r_event <= 1'b0;
      refill_held <= 1'b0;
      refill_valid <= 1'b0;
    end else begin
      axi_rready <= !((refill_held && !refill_free) || r_capture);
      r_event <= r_take;
      if (r_take) begin
        refill_held <= 1'b1;
      end else if (refill_free) begin
        refill_held <= 1'b0;
      end
      if (r_event && !r_error && !drain) begin
        refill_valid <= 1'b1;
      end else if (refill_take || drain) begin
        refill_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    r_error <= axi_rresp[1];
    if (r_take) begin
      refill_pool <= read_pools[0];
    end
  end

  // The entry loads in every cycle that axi_rready is high, data or not, so
  // that axi_rvalid reaches no clock gate. Ready falls after a beat is taken,
  // which holds that beat until the entry is freed.
  fla_clock_gate u_refill_gate (
    .clk       (clk),
    .enable    (axi_rready),
    .scan_en   (scan_en),
    .gated_clk (refill_clk)
  );

  always_ff @(posedge refill_clk) begin
    refill_data <= axi_rdata;
  end

  assign refills_open = reads_open + 3'(refill_held);

  // Pools of the reads in flight, in issue order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_open <= '0;
    end else begin
      reads_open <= reads_open + 3'(ar_issue) - 3'(r_take);
    end
  end

  always_ff @(posedge clk) begin
    if (r_take) begin
      read_pools <= {4'd0, read_pools[3:1]};
    end
    if (ar_issue) begin
      read_pools[2'(reads_open - 3'(r_take))] <= candidate_pool;
    end
  end

  // POOL DRAM STATE
  for (genvar p = 0; p < 16; p++) begin : g_pool
    if (p < POOLS) begin : g_used
      logic [26:0] base;
      logic [15:0] size;
      logic [15:0] count;
      logic        busy;
      logic [1:0]  reads;
      logic        refill_hit;
      logic        write_ok_hit;
      logic        read_done_hit;
      logic        restore_hit;

      assign refill_hit = ar_issue && candidate_pool == 4'(p);
      assign write_ok_hit = b_ok && b_pool == 4'(p);
      assign read_done_hit = (read_error || refill_take) && refill_pool == 4'(p);
      assign restore_hit = restore_take && restore_pool == 4'(p);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          base <= '0;
          size <= '0;
          count <= '0;
          busy <= 1'b0;
          reads <= '0;
        end else begin
          if (cfg_write_en && cfg_write_addr == 8'(p)) begin
            base <= cfg_write_data[31:5];
          end
          if (cfg_write_en && cfg_write_addr == 8'(16 + p)) begin
            size <= cfg_write_data[15:0];
          end
          count <= count + 16'(write_ok_hit) - 16'(refill_hit);
          if (spill_start && spill_start_pool == 4'(p)) begin
            busy <= 1'b1;
          end else if (write_ok_hit || restore_hit) begin
            busy <= 1'b0;
          end
          reads <= reads + 2'(refill_hit) - 2'(read_done_hit);
        end
      end

      assign region_base[p] = base;
      assign region_size[p] = size;
      assign dram_count[p] = count;
      assign spill_busy[p] = busy;
      assign refill_count[p] = reads;
    end else begin : g_unused
      assign region_base[p] = '0;
      assign region_size[p] = '0;
      assign dram_count[p] = '0;
      assign spill_busy[p] = 1'b0;
      assign refill_count[p] = '0;
    end
  end

  // ERRORS
  // An error event in the cycle of a clearing write is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_status <= '0;
      lost_count <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (cfg_write_en && cfg_write_addr == ADDR_ERROR && cfg_write_data[i]) begin
          error_status[i] <= 1'b0;
        end
      end
      if (b_event && b_error && b_sent) begin
        error_status[0] <= 1'b1;
      end
      if (read_error) begin
        error_status[1] <= 1'b1;
      end
      lost_count <= ((cfg_write_en && cfg_write_addr == ADDR_LOST) ? 32'd0 : lost_count)
                  + (read_error ? 32'd8 : 32'd0);
    end
  end

  // DRAIN
  // Writes are open from address issue to response.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_open <= '0;
      drain_cycles <= '0;
      drain_done <= 1'b0;
    end else begin
      writes_open <= writes_open + 3'(aw_issue) - 3'(b_event && writes_open != 3'd0);
      if (drain && drain_cycles != 11'd1024) begin
        drain_cycles <= drain_cycles + 11'd1;
      end
      drain_done <= drain && ((writes_open == 3'd0 && reads_open == 3'd0
                               && !axi_awvalid && !axi_wvalid && !axi_arvalid
                               && !b_event && !r_event)
                              || drain_cycles == 11'd1024);
    end
  end

endmodule
