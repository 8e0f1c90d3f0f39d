module fla_tb_axi (
  input  logic         clk,
  input  logic         awvalid,
  output logic         awready,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import fla_pkg::*;
  import fla_model_pkg::*;
  import fla_tb_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  typedef struct {
    logic [31:0] address;
    int          due;
    logic [1:0]  response;
    int          epoch;
    bit          held;                  // read while hold_reads was set
    logic [255:0] data;                 // image at the read address, for a held read
  } transfer_t;

  transfer_t   write_addresses[$];
  logic [255:0] write_data[$];
  transfer_t   write_answers[$];
  transfer_t   read_answers[$];
  int          last_write_due;
  int          last_read_due;

  // master outputs held from the last cycle, for the stability rules
  logic        aw_waiting;
  logic [31:0] aw_held;
  logic        w_waiting;
  logic [255:0] w_held;
  logic        ar_waiting;
  logic [31:0] ar_held;
  logic        aw_before;
  logic        ar_before;
  int          aw_raised;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = OKAY;
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = OKAY;
    rlast = 1'b1;
    last_write_due = 0;
    last_read_due = 0;
    aw_waiting = 1'b0;
    aw_held = '0;
    w_waiting = 1'b0;
    w_held = '0;
    ar_waiting = 1'b0;
    ar_held = '0;
    aw_before = 1'b0;
    ar_before = 1'b0;
    aw_raised = 0;
  end

  function automatic bit pool_listed(ref int pools[$], input int pool);
    foreach (pools[i]) begin
      if (pools[i] == pool) begin
        pools.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic logic [1:0] error_code();
    return board.random.percent(50) ? SLVERR : DECERR;
  endfunction

  // No address may be raised from RESET_GRACE cycles after rst_n falls until the ports reopen. One
  // raised before that still completes normally.
  function automatic bit quiet_required();
    return board.core_reset && board.cycle >= board.reset_fell + RESET_GRACE;
  endfunction

  always @(posedge clk) begin
    transfer_t item;
    int pool;
    logic [1:0] code;
    bit current;
    if (board != null && board.axi_flush) begin
      write_addresses.delete();
      write_data.delete();
      write_answers.delete();
      read_answers.delete();
      board.axi_outstanding = 0;
      board.axi_old_outstanding = 0;
      board.axi_flush = 1'b0;
      aw_waiting = 1'b0;
      w_waiting = 1'b0;
      ar_waiting = 1'b0;
    end else if (board != null && board.checking) begin

      // STABILITY
      if (aw_waiting && (!awvalid || awaddr != aw_held)) board.fail("AXI write address withdrawn or changed before awready");
      if (w_waiting && (!wvalid || wdata != w_held)) board.fail("AXI write data withdrawn or changed before wready");
      if (ar_waiting && (!arvalid || araddr != ar_held)) board.fail("AXI read address withdrawn or changed before arready");
      if (quiet_required() && ((awvalid && !aw_before) || (arvalid && !ar_before))) begin
        board.fail($sformatf("AXI address raised %0d cycles after rst_n fell", board.cycle - board.reset_fell));
      end
      if (board.power_on && board.core_reset && board.cycle >= board.reset_fell + 8 && (awvalid || wvalid || arvalid)) begin
        board.fail("AXI valid high during power-on reset");
      end
      aw_waiting = awvalid && !awready;
      aw_held = awaddr;
      w_waiting = wvalid && !wready;
      w_held = wdata;
      ar_waiting = arvalid && !arready;
      ar_held = araddr;
      if (awvalid && !aw_before) aw_raised = board.cycle;
      aw_before = awvalid;
      ar_before = arvalid;

      // WRITE ADDRESS
      if (awvalid && awready) begin
        if (awlen != 8'd0 || awsize != 3'd5 || awburst != 2'b01 || awaddr[4:0] != 5'd0) begin
          board.fail($sformatf("AXI write address %08h len %0d size %0d burst %0d", awaddr, awlen, awsize, awburst));
        end
        item.address = awaddr;
        item.epoch = board.epoch;
        item.due = 0;
        item.response = OKAY;
        item.held = 1'b0;
        item.data = '0;
        pool = board.model.region_of(awaddr);
        // The source is chosen from pool counts a few cycles old, so the address of another pool may
        // still rise up to 8 cycles after the largest pool's write response, but only if that other pool
        // had its own response first. Counting from awvalid keeps awready's random delay out.
        if (board.largest_pool >= 0 && pool != board.largest_pool && !board.model.write_out[board.largest_pool] &&
            (aw_raised > board.model.write_answered[board.largest_pool] + 8 ||
             board.model.write_answered[pool] >= board.model.write_answered[board.largest_pool])) begin
          board.fail($sformatf("spill of pool %0d (last answered in cycle %0d) while pool %0d, with far more chunks on chip, had no spill outstanding since cycle %0d",
                               pool, board.model.write_answered[pool], board.largest_pool,
                               board.model.write_answered[board.largest_pool]));
        end
        board.check(board.model.spill_address(awaddr, board.cycle));
        if (board.model.spills_out() > 4) board.fail("more than four spills await their responses");
        board.spill_addresses++;
        if (pool >= 0) board.pool_spills[pool]++;
        board.axi_outstanding++;
        write_addresses.push_back(item);
      end

      // WRITE DATA
      if (wvalid && wready) begin
        if (wstrb != '1 || !wlast) board.fail($sformatf("AXI write strobes %08h last %0d", wstrb, wlast));
        write_data.push_back(wdata);
      end

      // Writes take effect at once, ahead of any read already waiting for its data.
      while (write_addresses.size() > 0 && write_data.size() > 0) begin
        item = write_addresses.pop_front();
        current = (item.epoch == board.epoch);
        if (current) begin
          board.check(board.model.spill_data(item.address, write_data[0]));
          pool = board.model.region_of(item.address);
          code = OKAY;
          if (pool_listed(board.spill_error_pool, pool) || board.random.percent(board.spill_error_percent)) begin
            code = error_code();
          end
        end else begin
          code = OKAY;
        end
        void'(write_data.pop_front());
        item.response = code;
        item.due = board.cycle + board.random.range(board.write_latency_min, board.write_latency_max);
        if (item.due <= last_write_due) item.due = last_write_due + 1;
        last_write_due = item.due;
        write_answers.push_back(item);
      end

      // WRITE RESPONSE
      if (bvalid && bready) begin
        item = write_answers.pop_front();
        if (item.epoch == board.epoch) begin
          board.model.spill_response(item.address, item.response == OKAY, board.cycle);
          board.axi_outstanding--;
        end else begin
          board.axi_old_outstanding--;
        end
      end

      // READ ADDRESS
      if (arvalid && arready) begin
        if (arlen != 8'd0 || arsize != 3'd5 || arburst != 2'b01 || araddr[4:0] != 5'd0) begin
          board.fail($sformatf("AXI read address %08h len %0d size %0d burst %0d", araddr, arlen, arsize, arburst));
        end
        board.check(board.model.refill_address(araddr, board.cycle));
        if (board.model.refills_out() > 4) board.fail("more than four AXI reads outstanding");
        board.refill_addresses++;
        board.axi_outstanding++;
        item.address = araddr;
        item.epoch = board.epoch;
        item.held = board.hold_reads;
        item.data = board.model.image.exists(araddr) ? board.model.image[araddr] : '0;
        item.due = board.cycle + board.random.range(board.read_latency_min, board.read_latency_max);
        if (item.due <= last_read_due) item.due = last_read_due + 1;
        last_read_due = item.due;
        pool = board.model.region_of(araddr);
        item.response = OKAY;
        if (pool_listed(board.refill_error_pool, pool) || board.random.percent(board.refill_error_percent)) begin
          item.response = error_code();
        end
        read_answers.push_back(item);
      end

      // READ DATA
      if (rvalid && rready) begin
        item = read_answers.pop_front();
        if (item.epoch == board.epoch) begin
          void'(board.model.refill_data(item.address, item.response == OKAY));
          board.axi_outstanding--;
        end else begin
          board.axi_old_outstanding--;
        end
      end
    end

    // NEXT VALUES
    if (board != null) begin
      awready <= board.random.percent(board.aw_ready_percent);
      wready <= board.random.percent(board.w_ready_percent);
      arready <= board.random.percent(board.ar_ready_percent);
      if (bvalid && !bready && write_answers.size() > 0) begin
        bvalid <= 1'b1;
      end else if (!board.hold_writes && write_answers.size() > 0 && write_answers[0].due <= board.cycle + 1) begin
        bvalid <= 1'b1;
        bresp <= write_answers[0].response;
      end else begin
        bvalid <= 1'b0;
        bresp <= 2'(board.random.next());
      end
      // Read data is taken from the image when first shown, after every write accepted so far. A held
      // read keeps the data of its address, since a core reset clears the image.
      if (rvalid && !rready && read_answers.size() > 0) begin
        rvalid <= 1'b1;
      end else if (!board.hold_reads && read_answers.size() > 0 && read_answers[0].due <= board.cycle + 1) begin
        rvalid <= 1'b1;
        rresp <= read_answers[0].response;
        if (read_answers[0].response == OKAY && read_answers[0].held) begin
          rdata <= read_answers[0].data;
        end else if (read_answers[0].response == OKAY && board.model.image.exists(read_answers[0].address)) begin
          rdata <= board.model.image[read_answers[0].address];
        end else begin
          rdata <= {8{board.random.next()}};
        end
      end else begin
        rvalid <= 1'b0;
        rdata <= {8{board.random.next()}};
        rresp <= 2'(board.random.next());
      end
    end
  end

endmodule
