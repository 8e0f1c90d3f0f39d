// Short four-state run of fla_top that flags any unknown control output once reset has acted.
`timescale 1ps / 1ps

module four_state_tb;

  localparam int LANES = 4;
  localparam int FREES = 128;              // eight pointers in each of the 16 pools
  localparam int ALLOCS = 32;              // four stripes of eight extents
  localparam int ALLOC_DELAY = 250;        // cycles from a round's start to its first request
  localparam int CHECK_FROM = 8;           // clk cycles of power-on reset before outputs are judged
  localparam int RING_CHECK_FROM = 4;      // ring_clk cycles likewise
  localparam int POWER_ON_CYCLES = 24;
  localparam int ROUND_2 = 700;
  localparam int CORE_RESET_AT = 760;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int ROUND_3 = 1200;
  localparam int LAST_CYCLE = 1800;
  localparam int REPORT_LIMIT = 20;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always begin
    #556 clk = 1'b1;
    #555 clk = 1'b0;
  end

  always begin
    #2000 ring_clk = 1'b1;
    #2000 ring_clk = 1'b0;
  end

  // PORTS
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;
  logic [15:0]  ring_in = '0;
  logic [15:0]  ring_out;

  logic [LANES-1:0]       alloc_valid = '0;
  logic [LANES-1:0]       alloc_ready;
  logic [LANES-1:0][47:0] alloc_data = '0;
  logic [LANES-1:0]       resp_valid;
  logic [LANES-1:0]       resp_ready = '0;
  logic [LANES-1:0][39:0] resp_data;
  logic [LANES-1:0]       free_valid = '0;
  logic [LANES-1:0]       free_ready;
  logic [LANES-1:0][39:0] free_data = '0;

  logic         axi_awvalid;
  logic         axi_awready = 1'b1;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready = 1'b1;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [1:0]   axi_bresp = 2'd0;
  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = 2'd0;
  logic         axi_rlast = 1'b1;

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

  // CORE SEQUENCE
  // Power-on with both resets low, then three rounds of frees and stripes. A core reset alone falls in the
  // middle of the second round.
  int cycle = 0;
  int round_start = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (cycle == POWER_ON_CYCLES) begin
      rst_n <= 1'b1;
      ring_rst_n <= 1'b1;
    end
    if (cycle == CORE_RESET_AT) begin
      rst_n <= 1'b0;
    end
    if (cycle == CORE_RESET_AT + CORE_RESET_CYCLES) begin
      rst_n <= 1'b1;
    end
    if (cycle == POWER_ON_CYCLES + 6 || cycle == ROUND_2 || cycle == ROUND_3) begin
      round_start <= cycle;
    end
  end

  // HOST LANES
  // Each lane frees eight uncharged pointers into every pool, then opens four stripes of width 8 for its own
  // tenant. Valid is held until the transfer, and every fourth response cycle is stalled.
  int free_count [LANES];
  int alloc_count [LANES];
  int frees_taken [LANES];
  int allocs_taken [LANES];
  int responses [LANES];
  int granted [LANES];

  function automatic logic [39:0] free_word(int lane, int round, int index);
    logic [3:0] pool;
    pool = 4'(index / 8);
    return {1'b0, 1'b1, 6'(lane), pool, 28'(round * 4096 + lane * 1024 + index)};
  endfunction

  function automatic logic [47:0] alloc_word(int lane, int index);
    logic first;
    first = (index % 8) == 0;
    return {20'd0, 16'd0, first, first ? 5'd8 : 5'd0, first ? 6'(lane) : 6'd0};
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    initial begin
      free_count[lane] = 0;
      alloc_count[lane] = 0;
      frees_taken[lane] = 0;
      allocs_taken[lane] = 0;
      responses[lane] = 0;
      granted[lane] = 0;
    end

    always @(posedge clk) begin
      if (free_valid[lane] && free_ready[lane] === 1'b1) begin
        free_count[lane] <= free_count[lane] + 1;
        frees_taken[lane] <= frees_taken[lane] + 1;
      end
      if (alloc_valid[lane] && alloc_ready[lane] === 1'b1) begin
        alloc_count[lane] <= alloc_count[lane] + 1;
        allocs_taken[lane] <= allocs_taken[lane] + 1;
      end
      if (resp_valid[lane] === 1'b1 && resp_ready[lane]) begin
        responses[lane] <= responses[lane] + 1;
        granted[lane] <= granted[lane] + (resp_data[lane][37:36] == 2'd0 ? 1 : 0);
      end
      if (cycle == round_start) begin
        free_count[lane] <= 0;
        alloc_count[lane] <= 0;
      end
    end

    always @(negedge clk) begin
      if (round_start < 0) begin
        free_valid[lane] <= 1'b0;
        alloc_valid[lane] <= 1'b0;
      end else begin
        free_valid[lane] <= free_count[lane] < FREES;
        free_data[lane] <= free_word(lane, round_start, free_count[lane]);
        alloc_valid[lane] <= cycle >= round_start + ALLOC_DELAY && alloc_count[lane] < ALLOCS;
        alloc_data[lane] <= alloc_word(lane, alloc_count[lane]);
      end
      resp_ready[lane] <= (cycle + lane) % 4 != 0;
    end
  end

  // AXI SLAVE
  // Ready on every channel, one OKAY response for each write and read address
  int writes_due = 0;
  int reads_due = 0;

  always @(posedge clk) begin
    writes_due <= writes_due + (axi_wvalid === 1'b1 ? 1 : 0) - (axi_bvalid && axi_bready === 1'b1 ? 1 : 0);
    reads_due <= reads_due + (axi_arvalid === 1'b1 ? 1 : 0) - (axi_rvalid && axi_rready === 1'b1 ? 1 : 0);
  end

  always @(negedge clk) begin
    axi_bvalid <= writes_due > 0;
    axi_rvalid <= reads_due > 0;
    axi_rdata <= {8{32'h0000_0100 + 32'(cycle)}};
  end

  // REGISTER RING
  // A limit write, reads of quota and stack registers, and a ring reset alone in the middle of an access
  int ring_cycle = 0;
  logic [15:0] frame [4];

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  task automatic load_frame(input logic write, input logic [15:0] address, input logic [31:0] data);
    frame[0] = {1'b1, 1'b0, write, 5'd1, 8'h00};
    frame[1] = address;
    frame[2] = data[31:16];
    frame[3] = data[15:0];
  endtask

  int flit = 4;

  always @(negedge ring_clk) begin
    case (ring_cycle)
      100: load_frame(1'b1, 16'h0003, 32'd100);
      150: load_frame(1'b0, 16'h0043, 32'd0);
      200: load_frame(1'b0, 16'h0120, 32'd0);
      260: load_frame(1'b0, 16'h0000, 32'd0);
      300: load_frame(1'b0, 16'h0141, 32'd0);
      330: load_frame(1'b0, 16'h0003, 32'd0);
      default: ;
    endcase
    if (ring_cycle == 100 || ring_cycle == 150 || ring_cycle == 200 || ring_cycle == 260 || ring_cycle == 300 ||
        ring_cycle == 330) begin
      ring_in <= frame[0];
      flit <= 1;
    end else if (flit < 4) begin
      ring_in <= frame[flit];
      flit <= flit + 1;
    end else begin
      ring_in <= 16'd0;
    end
    if (ring_cycle == 303) begin
      ring_rst_n <= 1'b0;
    end
    if (ring_cycle == 308) begin
      ring_rst_n <= 1'b1;
    end
  end

  // CONTROL OUTPUTS
  // Judged at the falling edge of their own clock, so every register has settled. A reduction XOR is unknown
  // when any bit is X or Z.
  int unknown = 0;
  int judged = 0;

  task automatic judge(input string name, input logic value);
    if (value === 1'bx || value === 1'bz) begin
      if (unknown < REPORT_LIMIT) begin
        $display("UNKNOWN %s at %0t ps (clk cycle %0d, ring cycle %0d)", name, $time, cycle, ring_cycle);
      end
      unknown = unknown + 1;
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= CHECK_FROM) begin
      judged = judged + 1;
      for (int lane = 0; lane < LANES; lane++) begin
        judge($sformatf("host%0d_alloc_ready", lane), alloc_ready[lane]);
        judge($sformatf("host%0d_resp_valid", lane), resp_valid[lane]);
        judge($sformatf("host%0d_free_ready", lane), free_ready[lane]);
      end
      judge("axi_awvalid", axi_awvalid);
      judge("axi_wvalid", axi_wvalid);
      judge("axi_wlast", axi_wlast);
      judge("axi_bready", axi_bready);
      judge("axi_arvalid", axi_arvalid);
      judge("axi_rready", axi_rready);
      judge("axi_awlen", ^axi_awlen);
      judge("axi_awsize", ^axi_awsize);
      judge("axi_awburst", ^axi_awburst);
      judge("axi_wstrb", ^axi_wstrb);
      judge("axi_arlen", ^axi_arlen);
      judge("axi_arsize", ^axi_arsize);
      judge("axi_arburst", ^axi_arburst);
    end
  end

  int ring_responses = 0;
  int flits_left = 0;

  always @(negedge ring_clk) begin
    if (ring_cycle >= RING_CHECK_FROM) begin
      judge("ring_out", ^ring_out);
      if (flits_left > 0) begin
        flits_left = flits_left - 1;
      end else if (ring_out[15] === 1'b1) begin
        ring_responses = ring_responses + (ring_out[14] === 1'b1 ? 1 : 0);
        flits_left = 3;
      end
    end
  end

  // END OF RUN
  // A run that never reached traffic proves nothing, so a lane without traffic fails it as well.
  int idle_lanes = 0;

  always @(negedge clk) begin
    if (cycle == LAST_CYCLE) begin
      $display("checked %0d clk cycles from cycle %0d and ring_out from ring cycle %0d", judged, CHECK_FROM,
               RING_CHECK_FROM);
      for (int lane = 0; lane < LANES; lane++) begin
        $display("lane %0d: %0d frees and %0d requests taken, %0d responses, %0d granted", lane,
                 frees_taken[lane], allocs_taken[lane], responses[lane], granted[lane]);
        if (frees_taken[lane] == 0 || allocs_taken[lane] == 0 || responses[lane] == 0) begin
          idle_lanes = idle_lanes + 1;
        end
      end
      $display("ring: %0d response frames", ring_responses);
      $display("unknown control outputs: %0d", unknown);
      if (unknown == 0 && idle_lanes == 0) begin
        $display("FOUR-STATE PASS");
      end else begin
        $display("FOUR-STATE FAIL");
      end
      $finish;
    end
  end

endmodule
