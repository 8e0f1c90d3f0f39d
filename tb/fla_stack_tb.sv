module fla_stack_tb;

  import fla_pkg::*;

  localparam int CYCLE_LIMIT = 20000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real  period_ns = 1.111;
  string test = "pops";
  int   cycle = 0;

  // DUT PORTS
  logic [9:0]   scan_out;
  logic         drain_done;
  logic         pop_valid;
  logic         pop_ready;
  logic [3:0]   pop_pool;
  logic [1:0]   pop_lane;
  logic         fill_valid;
  logic [1:0]   fill_lane;
  logic [3:0]   fill_pool;
  logic         fill_empty;
  logic [255:0] fill_data;
  logic         ret_valid;
  logic         ret_ready;
  logic [1:0]   ret_lane;
  logic [3:0]   ret_pool;
  logic         ret_first;
  logic         ret_last;
  logic [255:0] ret_data;
  logic [79:0]  order;
  logic         cfg_valid;
  logic         cfg_ready;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic         axi_awvalid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bready;
  logic         axi_arvalid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rready;

  // No region is set, so the stack never spills or refills and the slave only has to stay quiet.
  fla_stack dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (10'd0),
    .scan_out        (scan_out),
    .drain           (1'b0),
    .drain_done      (drain_done),
    .lane_pop_valid  (pop_valid),
    .lane_pop_ready  (pop_ready),
    .lane_pop_pool   (pop_pool),
    .lane_pop_lane   (pop_lane),
    .lane_fill_valid (fill_valid),
    .lane_fill_lane  (fill_lane),
    .lane_fill_pool  (fill_pool),
    .lane_fill_empty (fill_empty),
    .lane_fill_data  (fill_data),
    .lane_ret_valid  (ret_valid),
    .lane_ret_ready  (ret_ready),
    .lane_ret_lane   (ret_lane),
    .lane_ret_pool   (ret_pool),
    .lane_ret_first  (ret_first),
    .lane_ret_last   (ret_last),
    .lane_ret_data   (ret_data),
    .lane_order      (order),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (1'b1),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (1'b1),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (1'b0),
    .axi_bready      (axi_bready),
    .axi_bresp       (2'b00),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (1'b1),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_rvalid      (1'b0),
    .axi_rready      (axi_rready),
    .axi_rdata       ('0),
    .axi_rresp       (2'b00),
    .axi_rlast       (1'b1)
  );

  // REFERENCE
  // Each pool is a list of chunks with its head first. A splice puts the run in front, its first chunk at
  // the head, and each pool answers its pops in arrival order.
  typedef struct {
    int lane;
    int pool;
    int not_before;
  } pop_t;

  typedef struct {
    int lane;
    int pool;
    bit first;
    bit last;
    logic [255:0] data;
    int not_before;
  } chunk_t;

  typedef struct {
    int lane;
    int pool;
    bit empty;
    int delay;                         // cycles from the pop in the input register to fill_valid
  } answer_t;

  logic [255:0] chunks[POOLS][$];
  int           waiting[POOLS][$];
  int           entered[POOLS][$];   // cycle each waiting pop sat in the input register
  bit           came_dry[POOLS][$];  // the pop was taken while its pool's mark was low
  bit           went_dry[POOLS][$];  // the pool's mark fell while the pop waited
  int           dry_waited;          // empty answers to pops that waited as the mark fell
  int           dry_arrived;         // empty answers to pops taken after the mark fell
  logic [15:0]  mark_seen;
  logic [255:0] runs[LANES][$];
  int           run_pool[LANES];
  pop_t         pop_queue[$];
  chunk_t       ret_queue[$];
  answer_t      answers[$];          // every fill, in order
  int           serial;
  bit           pop_fires;
  bit           ret_fires;
  bit           cfg_fires;
  bit           cfg_reading;
  logic [31:0]  cfg_result;
  bit           cfg_done;
  bit           pop_held;            // a pop was refused outside reset
  bit           in_reset;
  bit           checking;            // outputs are judged once the first reset has acted
  bit           failed;
  bit           held_known;          // the fill outputs were sampled in the last cycle
  bit           data_known;          // a chunk has come out since the reset
  logic [1:0]   held_lane;
  logic [3:0]   held_pool;
  logic         held_empty;
  logic [255:0] held_data;

  function automatic void fail(string reason);
    if (!failed) $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic logic [255:0] fresh_chunk(int pool);
    logic [255:0] data;
    for (int k = 0; k < 8; k++) begin
      data[32*k +: 32] = {4'(pool), 28'(serial * 32'h09e3_779b)};
      serial++;
    end
    return data;
  endfunction

  function automatic void reset_reference();
    for (int pool = 0; pool < POOLS; pool++) begin
      chunks[pool].delete();
      waiting[pool].delete();
      entered[pool].delete();
      came_dry[pool].delete();
      went_dry[pool].delete();
    end
    for (int lane = 0; lane < LANES; lane++) runs[lane].delete();
    pop_queue.delete();
    ret_queue.delete();
    answers.delete();
  endfunction

  // DRIVERS
  // Inputs change on the falling edge. A transfer seen there happened on the rising edge before it.
  initial begin
    pop_valid = 1'b0;
    pop_pool = '0;
    pop_lane = '0;
    ret_valid = 1'b0;
    ret_lane = '0;
    ret_pool = '0;
    ret_first = 1'b0;
    ret_last = 1'b0;
    ret_data = '0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    serial = 1;
    pop_fires = 1'b0;
    ret_fires = 1'b0;
    cfg_fires = 1'b0;
    cfg_reading = 1'b0;
    cfg_result = '0;
    cfg_done = 1'b0;
    pop_held = 1'b0;
    in_reset = 1'b1;
    checking = 1'b0;
    failed = 1'b0;
    held_known = 1'b0;
    data_known = 1'b0;
    dry_waited = 0;
    dry_arrived = 0;
    mark_seen = '0;
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) fail("watchdog: run too long");
  end

  always @(negedge clk) begin
    chunk_t chunk;

    // POP TRANSFERS
    if (pop_fires) begin
      waiting[pop_queue[0].pool].push_back(pop_queue[0].lane);
      entered[pop_queue[0].pool].push_back(cycle);
      came_dry[pop_queue[0].pool].push_back(!order[64 + pop_queue[0].pool]);
      went_dry[pop_queue[0].pool].push_back(1'b0);
      void'(pop_queue.pop_front());
    end

    // FALLING MARKS
    for (int pool = 0; pool < POOLS; pool++) begin
      if (mark_seen[pool] && !order[64 + pool]) begin
        foreach (went_dry[pool][k]) went_dry[pool][k] = 1'b1;
      end
    end
    mark_seen = in_reset ? '0 : order[79:64];
    if (pop_valid && !pop_ready && !in_reset) pop_held = 1'b1;

    // RETURN TRANSFERS
    // The splice takes effect when the run's last chunk is taken.
    if (ret_fires) begin
      chunk = ret_queue.pop_front();
      if (chunk.first) begin
        runs[chunk.lane].delete();
        run_pool[chunk.lane] = chunk.pool;
      end
      runs[chunk.lane].push_back(chunk.data);
      if (chunk.last) begin
        for (int k = runs[chunk.lane].size() - 1; k >= 0; k--) begin
          chunks[run_pool[chunk.lane]].push_front(runs[chunk.lane][k]);
        end
        runs[chunk.lane].delete();
      end
    end

    // REGISTER ACCESS
    // Read data comes in the cycle after the transfer.
    if (cfg_fires) begin
      cfg_valid = 1'b0;
      cfg_reading = 1'b1;
    end
    if (cfg_reading && cfg_rvalid) begin
      cfg_result = cfg_rdata;
      cfg_reading = 1'b0;
      cfg_done = 1'b1;
    end

    // FILLS
    if (checking && fill_valid) check_fill();

    // HELD FILL OUTPUTS
    // Lane, pool and empty hold while fill_valid is low, and the data holds through empty answers too.
    if (checking && held_known && !fill_valid &&
        (fill_lane != held_lane || fill_pool != held_pool || fill_empty != held_empty)) begin
      fail($sformatf("lane_fill lane, pool or empty moved from %0d, %0d, %0d to %0d, %0d, %0d with valid low",
                     held_lane, held_pool, held_empty, fill_lane, fill_pool, fill_empty));
    end
    if (checking && data_known && (!fill_valid || fill_empty) && fill_data != held_data) begin
      fail("lane_fill_data changed without a chunk");
    end
    held_known = checking && !in_reset;
    data_known = held_known && (data_known || (fill_valid && !fill_empty));
    held_lane = fill_lane;
    held_pool = fill_pool;
    held_empty = fill_empty;
    held_data = fill_data;

    // NEXT INPUTS
    pop_valid = pop_queue.size() > 0 && pop_queue[0].not_before <= cycle;
    if (pop_valid) begin
      pop_lane = 2'(pop_queue[0].lane);
      pop_pool = 4'(pop_queue[0].pool);
    end
    ret_valid = ret_queue.size() > 0 && ret_queue[0].not_before <= cycle;
    if (ret_valid) begin
      ret_lane = 2'(ret_queue[0].lane);
      ret_pool = 4'(ret_queue[0].pool);
      ret_first = ret_queue[0].first;
      ret_last = ret_queue[0].last;
      ret_data = ret_queue[0].data;
    end
    pop_fires = pop_valid && pop_ready;
    ret_fires = ret_valid && ret_ready;
    cfg_fires = cfg_valid && cfg_ready;

    // AXI
    if (checking && (axi_awvalid || axi_wvalid || axi_arvalid)) fail("AXI request with no region set");
  end

  // Each fill answers the oldest pop of its pool, with that pool's head chunk or, once the pool is dry,
  // with no chunk.
  function automatic void check_fill();
    int pool;
    pool = int'(fill_pool);
    if (waiting[pool].size() == 0) begin
      fail($sformatf("fill for lane %0d of pool %0d with no pop of that pool waiting", fill_lane, pool));
      return;
    end
    if (int'(fill_lane) != waiting[pool][0]) begin
      fail($sformatf("fill of pool %0d for lane %0d, but lane %0d popped it first", pool, fill_lane, waiting[pool][0]));
      return;
    end
    answers.push_back('{lane: int'(fill_lane), pool: pool, empty: fill_empty, delay: cycle - entered[pool][0]});
    if (fill_empty && went_dry[pool][0]) dry_waited++;
    if (fill_empty && came_dry[pool][0]) dry_arrived++;
    void'(waiting[pool].pop_front());
    void'(entered[pool].pop_front());
    void'(came_dry[pool].pop_front());
    void'(went_dry[pool].pop_front());
    if (fill_empty) begin
      if (chunks[pool].size() != 0) begin
        fail($sformatf("empty fill of pool %0d for lane %0d while it holds %0d chunks", pool, fill_lane,
                       chunks[pool].size()));
      end
    end else begin
      if (chunks[pool].size() == 0) begin
        fail($sformatf("chunk of pool %0d for lane %0d, which holds none", pool, fill_lane));
        return;
      end
      if (fill_data != chunks[pool][0]) begin
        fail($sformatf("lane %0d got a chunk of pool %0d that is not its head (pointer 0 %08h, expected %08h)",
                       fill_lane, pool, fill_data[31:0], chunks[pool][0][31:0]));
      end
      void'(chunks[pool].pop_front());
    end
  endfunction

  // TEST STEPS
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // The stack registers rst_n once, so its ports open two cycles after the pin rises.
  task automatic reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1'b1;
    cycles(length);
    reset_reference();
    checking = 1'b1;
    rst_n = 1'b1;
    cycles(2);
    in_reset = 1'b0;
  endtask

  task automatic push_pop(int lane, int pool, int not_before = 0);
    pop_queue.push_back('{lane: lane, pool: pool, not_before: not_before});
  endtask

  task automatic push_run(int lane, int pool, int length, int not_before = 0);
    for (int k = 0; k < length; k++) begin
      ret_queue.push_back('{lane: lane, pool: pool, first: k == 0, last: k == length - 1,
                            data: fresh_chunk(pool), not_before: not_before + k});
    end
  endtask

  task automatic wait_quiet(int limit);
    int deadline;
    deadline = cycle + limit;
    while (pop_queue.size() > 0 || ret_queue.size() > 0 || ret_valid || pop_valid || outstanding() > 0) begin
      if (cycle > deadline) begin
        fail($sformatf("%0d pops, %0d returned chunks and %0d waiting pops still open after %0d cycles",
                       pop_queue.size(), ret_queue.size(), outstanding(), limit));
      end
      @(negedge clk);
    end
    cycles(8);
  endtask

  function automatic int outstanding();
    int count;
    count = 0;
    for (int pool = 0; pool < POOLS; pool++) count += waiting[pool].size();
    return count;
  endfunction

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    @(negedge clk);
    cfg_done = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = address;
    cfg_valid = 1'b1;
    while (!cfg_done) @(negedge clk);
    data = cfg_result;
  endtask

  task automatic expect_on_chip(int pool);
    logic [31:0] data;
    read_register(8'h20 + 8'(pool), data);
    if (int'(data) != chunks[pool].size()) begin
      fail($sformatf("pool %0d reads %0d chunks on chip, %0d were returned and not popped", pool, data,
                     chunks[pool].size()));
    end
  endtask

  task automatic expect_answers(answer_t expected[$], int from, string what);
    for (int k = 0; k < expected.size(); k++) begin
      if (answers.size() <= from + k || answers[from + k].lane != expected[k].lane ||
          answers[from + k].pool != expected[k].pool || answers[from + k].empty != expected[k].empty) begin
        fail($sformatf("%s: answer %0d should be lane %0d, pool %0d%s", what, k, expected[k].lane,
                       expected[k].pool, expected[k].empty ? ", empty" : ""));
      end
    end
  endtask

  // A pop shown in the first cycle after the reset, while ready is still low, is taken exactly once.
  task automatic reset_pop();
    @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1'b1;
    cycles(6);
    reset_reference();
    rst_n = 1'b1;
    push_pop(2, 7);
    cycles(2);
    in_reset = 1'b0;
    wait_quiet(100);
    cycles(40);
    if (answers.size() != 1) fail($sformatf("one pop at the end of reset got %0d answers", answers.size()));
  endtask

  // Empty answers go round robin over the dry pools with waiting lanes. Pool 1 is answered first, so
  // pool 3 comes before pool 12 whatever their arrival. The two chunk pops of pool 5 in front take the
  // cycles in which pool 3 is first waiting, so both dry pools are waiting together.
  task automatic dry_order();
    answer_t expected[$];
    int mark;
    push_run(0, 5, 1);
    push_run(0, 5, 1);
    wait_quiet(100);
    push_pop(0, 1);
    wait_quiet(100);
    cycles(20);
    mark = answers.size();
    push_pop(0, 5);
    push_pop(3, 5);
    push_pop(2, 3);
    push_pop(1, 12);
    wait_quiet(100);
    expected = '{'{lane: 0, pool: 5, empty: 0, delay: 0}, '{lane: 3, pool: 5, empty: 0, delay: 0},
                 '{lane: 2, pool: 3, empty: 1, delay: 0}, '{lane: 1, pool: 12, empty: 1, delay: 0}};
    expect_answers(expected, mark, "empty answers after pool 1");
  endtask

  // One chunk of pool 14 and a pop of it from every lane, back to back, so the pool runs dry while three
  // of them wait. Once lane 0 has the chunk and the mark has fallen at the port, lane 0 pops pool 14
  // again. The answers alone would look the same if every empty answer went to a pop taken after the
  // fall, so the step also counts both kinds of empty answer.
  task automatic dry_pool();
    answer_t expected[$];
    int mark;
    int waited;
    int arrived;
    int deadline;
    push_run(1, 14, 1);
    wait_quiet(100);
    deadline = cycle + 40;
    while (!order[78]) begin
      if (cycle > deadline) fail("pool 14 holds a chunk and is not marked non-empty");
      @(negedge clk);
    end

    mark = answers.size();
    waited = dry_waited;
    arrived = dry_arrived;
    for (int lane = 0; lane < LANES; lane++) push_pop(lane, 14);
    deadline = cycle + 100;
    while (answers.size() == mark || order[78]) begin
      if (cycle > deadline) fail("pool 14 still marked non-empty after its one chunk went to lane 0");
      @(negedge clk);
    end
    push_pop(0, 14);
    wait_quiet(100);

    expected = '{'{lane: 0, pool: 14, empty: 0, delay: 0}, '{lane: 1, pool: 14, empty: 1, delay: 0},
                 '{lane: 2, pool: 14, empty: 1, delay: 0}, '{lane: 3, pool: 14, empty: 1, delay: 0},
                 '{lane: 0, pool: 14, empty: 1, delay: 0}};
    expect_answers(expected, mark, "pops of pool 14 as it runs dry");
    $display("NOTE pool 14 ran dry with %0d pops waiting, and %0d more came after its mark fell", dry_waited - waited,
             dry_arrived - arrived);
    if (dry_waited == waited) fail("no pop of pool 14 was waiting when its mark fell, so the dry-pool case was not reached");
    if (dry_arrived == arrived) fail("no pop of pool 14 was taken after its mark fell");
  endtask

  // Ten pops of one pool arrive back to back while it is popped every other cycle, so its queue holds
  // four and the pop behind them waits at the input with another in the skid entry.
  task automatic skid();
    for (int k = 0; k < 12; k++) push_run(k % LANES, 9, 1);
    wait_quiet(200);
    pop_held = 1'b0;
    for (int k = 0; k < 10; k++) push_pop(k % LANES, 9);
    push_pop(2, 4);
    push_pop(3, 9);
    wait_quiet(200);
    if (!pop_held) fail("lane_pop_ready never fell, so the skid entry was not reached");
    expect_on_chip(9);
  endtask

  // A chunk pushed while a pop reads one bank group goes to the other group, and a run's next chunk
  // reserves a slot in the group other than its last one. Pool a gets a run of three chunks, so its
  // chunks alternate groups from the head. Pool b gets a chunk while pool a's head is popped and pool c
  // one while a's second chunk is popped, so the heads of b and c lie in different groups. A run of
  // pool d then starts while a's third chunk is popped, which puts its reserved slot in the group of c's
  // head. Its second chunk waits while c is popped, and b, whose head lies in the other group, must
  // still be popped in the next cycle. Its fill then comes after the four cycles that an unhindered pop
  // takes from the stack's input register to lane_fill_valid. Every pool takes the place of b once.
  task automatic group_avoid();
    int start;
    int mark;
    int a;
    int c;
    int d;
    for (int b = 0; b < POOLS; b++) begin
      a = (b + 1) % POOLS;
      c = (b + 2) % POOLS;
      d = (b + 3) % POOLS;
      push_run(0, a, 3);
      wait_quiet(100);

      start = cycle + 4;
      push_pop(0, a, start);
      push_run(1, b, 1, start + 2);
      wait_quiet(100);
      start = cycle + 4;
      push_pop(0, a, start);
      push_run(1, c, 1, start + 2);
      wait_quiet(100);

      mark = answers.size();
      start = cycle + 4;
      push_pop(0, a, start);
      push_pop(2, c, start + 1);
      push_pop(3, b, start + 2);
      push_run(1, d, 2, start + 2);
      wait_quiet(100);
      if (answers.size() < mark + 3) fail($sformatf("%0d answers to three pops", answers.size() - mark));
      if (answers[mark + 2].pool != b || answers[mark + 2].delay != 4) begin
        fail($sformatf("pool %0d, whose head lies in the group that a waiting run chunk leaves free, was answered %0d cycles after its pop arrived, not 4",
                       b, answers[mark + 2].delay));
      end
      expect_on_chip(d);
      push_pop(0, d);
      push_pop(1, d);
      wait_quiet(100);
    end
  endtask

  // Four runs of 36 chunks, one from each lane, interleaved chunk by chunk. The splice adds each run's
  // length to its pool's count.
  task automatic long_runs();
    for (int k = 0; k < 36; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        ret_queue.push_back('{lane: lane, pool: 10 + lane, first: k == 0, last: k == 35,
                              data: fresh_chunk(10 + lane), not_before: 0});
      end
    end
    wait_quiet(400);
    for (int pool = 10; pool < 10 + LANES; pool++) expect_on_chip(pool);
    for (int k = 0; k < 36; k++) begin
      for (int lane = 0; lane < LANES; lane++) push_pop(lane, 10 + lane);
    end
    wait_quiet(600);
    for (int pool = 10; pool < 10 + LANES; pool++) expect_on_chip(pool);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    reset(8);
    case (test)
      "pops": begin
        reset_pop();
        dry_order();
        dry_pool();
        skid();
      end
      "runs": begin
        group_avoid();
        long_runs();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("BENCH PASS");
    $finish;
  end

  always begin
    #(period_ns / 2.0) clk = ~clk;
  end

endmodule
