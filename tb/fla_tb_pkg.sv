package fla_tb_pkg;

  import fla_pkg::*;
  import fla_model_pkg::*;

  // Counted from the first rising edge after rst_n falls (edge 0): the top registers the synchronized
  // reset at edge 0, the lane samples it at edge 1, so ready is low from edge 2 and the response
  // register clears at edge 2.
  localparam int READY_GRACE = 2;
  localparam int RESET_GRACE = 3;
  localparam int RING_GRACE = 3;         // ring cycles from ring_rst_n falling to idle flits
  localparam int RING_TIMEOUT = 400;     // ring cycles an access may take
  localparam int RING_LISTEN = 3;        // the node hears flits from this ring_clk edge after reset
  localparam int DRAIN_LIMIT = 1024;
  localparam int WALK = 64;

  class fla_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ seed;
      if (state == '0) state = 64'd1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit percent(int chance);
      return range(0, 99) < chance;
    endfunction
  endclass

  class fla_item;
    logic [47:0] word;
    int not_before;
  endclass

  class fla_ring_access;
    bit write;
    int node;
    bit response_frame;
    bit early;                          // sent before the node listens after a ring reset, so lost
    logic [15:0] address;
    logic [31:0] data;
    bit done;
    bit lost;
    int status;
    logic [31:0] read_data;
    int start;
    int finish;
  endclass

  class fla_board;
    fla_model model;
    fla_random random;
    string test;
    bit failed;
    int cycle;
    int ring_cycle;

    // reset state, in clk cycles
    bit checking;
    bit core_reset;
    int reset_fell;
    int reset_rose;
    bit ring_reset;
    bit power_on;
    int epoch;

    // host lanes
    fla_item alloc_queue[LANES][$];
    fla_item free_queue[LANES][$];
    int resp_ready_percent[LANES];
    int accepted[LANES];
    int answered[LANES];
    int frees[LANES];
    bit host_open[LANES];
    int host_open_cycle[LANES];
    bit alloc_shown[LANES];
    bit free_shown[LANES];
    logic [31:0] granted_order[$];
    int granted_tenant[$];
    int status_log[LANES][$];
    int waits;                          // granted extents answered later than on a hit
    int longest_wait[LANES];
    int progress;                       // cycle of the last host transfer
    bit axi_flush;                      // power-on reset: the AXI slave drops what it holds

    // workload figures
    int window_start;
    int window_end;
    int window_granted;
    int window_frees;
    int first_latency_max;
    int first_latencies;

    // AXI slave settings
    int aw_ready_percent;
    int w_ready_percent;
    int ar_ready_percent;
    int read_latency_min;
    int read_latency_max;
    int write_latency_min;
    int write_latency_max;
    int spill_error_percent;
    int refill_error_percent;
    int spill_error_pool[$];
    int refill_error_pool[$];
    int axi_outstanding;
    int axi_old_outstanding;
    int spill_addresses;
    int refill_addresses;
    int pool_spills[POOLS];
    int largest_pool;                   // pool that must be spilled whenever it is free to, or -1
    bit hold_reads;                     // no read data is shown while set
    bit hold_writes;                    // no write response is shown while set

    // ring master
    fla_ring_access ring_queue[$];
    bit ring_busy;

    // pointer serials
    int serial[POOLS];

    function new(string name, longint seed);
      model = new();
      random = new(seed);
      test = name;
      failed = 0;
      cycle = 0;
      ring_cycle = 0;
      checking = 0;
      core_reset = 1;
      reset_fell = 0;
      reset_rose = NEVER;
      ring_reset = 1;
      power_on = 1;
      epoch = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        resp_ready_percent[lane] = 100;
        accepted[lane] = 0;
        answered[lane] = 0;
        frees[lane] = 0;
        host_open[lane] = 0;
        host_open_cycle[lane] = NEVER;
        alloc_shown[lane] = 0;
        free_shown[lane] = 0;
        longest_wait[lane] = 0;
      end
      window_start = NEVER;
      window_end = NEVER;
      window_granted = 0;
      window_frees = 0;
      first_latency_max = 0;
      first_latencies = 0;
      aw_ready_percent = 80;
      w_ready_percent = 80;
      ar_ready_percent = 80;
      read_latency_min = 2;
      read_latency_max = 40;
      write_latency_min = 20;
      write_latency_max = 120;
      spill_error_percent = 0;
      refill_error_percent = 0;
      axi_outstanding = 0;
      axi_old_outstanding = 0;
      spill_addresses = 0;
      refill_addresses = 0;
      largest_pool = -1;
      hold_reads = 0;
      hold_writes = 0;
      ring_busy = 0;
      waits = 0;
      progress = 0;
      axi_flush = 0;
      for (int pool = 0; pool < POOLS; pool++) begin
        serial[pool] = 1;
        pool_spills[pool] = 0;
      end
    endfunction

    function void fail(string reason);
      if (!failed) begin
        $display("BENCH FAIL %s (test %s, cycle %0d, time %0t)", reason, test, cycle, $time);
      end
      failed = 1;
      $finish;
    endfunction

    function void check(string reason);
      if (reason != "") fail(reason);
    endfunction

    // An odd multiplier spreads the serial numbers over all 28 bits and keeps them distinct, so that
    // pointers sharing a memory word differ in high bits too.
    function logic [31:0] fresh_pointer(int pool);
      logic [31:0] pointer;
      logic [31:0] spread;
      spread = serial[pool] * 32'h09e3_779b;
      pointer = {pool[3:0], spread[27:0]};
      serial[pool]++;
      return pointer;
    endfunction

    // Host ports are closed from READY_GRACE cycles after rst_n falls until the walk ends, and no
    // response is shown from RESET_GRACE cycles on.
    function bit hosts_closed(int lane);
      return core_reset && cycle >= reset_fell + READY_GRACE && !host_open[lane];
    endfunction

    function bit responses_closed(int lane);
      return core_reset && cycle >= reset_fell + RESET_GRACE && !host_open[lane];
    endfunction

    function void host_opened(int lane);
      host_open[lane] = 1;
      host_open_cycle[lane] = cycle;
      core_reset = 0;
      for (int other = 0; other < LANES; other++) begin
        if (!host_open[other]) core_reset = 1;
      end
    endfunction

    function bit hosts_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        if (alloc_queue[lane].size() != 0 || free_queue[lane].size() != 0 || model.in_flight(lane) != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // STIMULUS
    function void push_request(int lane, logic [47:0] word, int not_before);
      fla_item item;
      item = new();
      item.word = word;
      item.not_before = not_before;
      alloc_queue[lane].push_back(item);
    endfunction

    // Fields that only the first request reads carry noise on the others.
    function void push_stripe(int lane, int tenant, int width, logic [15:0] excluded, int not_before);
      logic [47:0] word;
      push_request(lane, request_word(1, tenant, width, excluded), not_before);
      for (int k = 1; k < width; k++) begin
        word = request_word(0, random.range(0, 63), random.range(0, 31), 16'(random.next()));
        push_request(lane, word, 0);
      end
    endfunction

    function void push_free(int lane, logic [31:0] pointer, int tenant, bit uncharged, int not_before);
      fla_item item;
      item = new();
      item.word = {8'h00, free_word(pointer, tenant, uncharged)};
      item.not_before = not_before;
      free_queue[lane].push_back(item);
    endfunction

    // Frees the oldest granted pointer, charged to its tenant.
    function bit free_oldest(int lane, int not_before);
      logic [31:0] pointer;
      int tenant;
      if (granted_order.size() == 0) return 0;
      pointer = granted_order.pop_front();
      tenant = granted_tenant.pop_front();
      push_free(lane, pointer, tenant, 0, not_before);
      return 1;
    endfunction

    // HOST EVENTS
    function void alloc_taken(int lane, logic [47:0] word);
      fla_expect item;
      if (hosts_closed(lane)) fail($sformatf("lane %0d took a request while the core is in reset", lane));
      item = model.accept(lane, word, cycle);
      progress = cycle;
      accepted[lane]++;
      if (model.in_flight(lane) > RESPONSE_QUEUE) begin
        fail($sformatf("lane %0d holds %0d requests without a delivered response", lane, model.in_flight(lane)));
      end
    endfunction

    function void response_taken(int lane, logic [39:0] word, int seen);
      string reason;
      fla_expect head;
      int delay;
      int status;
      head = (model.pending[lane].size() > 0) ? model.pending[lane][0] : null;
      if (head != null) begin
        delay = seen - head.accepted - 1;
        if (!head.malformed && head.index == 0 && window_start != NEVER && cycle >= window_start &&
            cycle < window_end) begin
          first_latencies++;
          if (delay > first_latency_max) first_latency_max = delay;
        end
        if (word[37:36] == STATUS_GRANTED && delay > LATENCY) waits++;
        if (word[37:36] == STATUS_GRANTED && delay > longest_wait[lane]) longest_wait[lane] = delay;
      end
      progress = cycle;
      reason = model.answer(lane, word, seen, cycle);
      if (reason != "") fail(reason);
      answered[lane]++;
      status = int'(word[37:36]);
      status_log[lane].push_back(status);
      if (status == int'(STATUS_GRANTED)) begin
        granted_order.push_back(word[31:0]);
        granted_tenant.push_back(model.held[word[31:0]]);
        if (window_start != NEVER && cycle >= window_start && cycle < window_end) window_granted++;
      end
    endfunction

    function void free_taken(int lane, logic [39:0] word);
      if (hosts_closed(lane)) fail($sformatf("lane %0d took a free while the core is in reset", lane));
      check(model.free(lane, word, cycle));
      progress = cycle;
      frees[lane]++;
      if (window_start != NEVER && cycle >= window_start && cycle < window_end) window_frees++;
    endfunction

    // CORE RESET
    // first_edge is the first rising clock edge after the pin fell.
    function void core_reset_fell(int first_edge);
      core_reset = 1;
      reset_fell = first_edge;
      reset_rose = NEVER;
      for (int lane = 0; lane < LANES; lane++) begin
        host_open[lane] = 0;
        host_open_cycle[lane] = NEVER;
      end
    endfunction

    // Called RESET_GRACE cycles after rst_n falls: whatever was in flight is gone. A request or free
    // already shown stays shown, since valid is never withdrawn.
    function void core_reset_taken();
      fla_item head;
      model.reset_core();
      epoch++;
      axi_old_outstanding += axi_outstanding;
      axi_outstanding = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        head = (alloc_shown[lane] && alloc_queue[lane].size() > 0) ? alloc_queue[lane][0] : null;
        alloc_queue[lane].delete();
        if (head != null) alloc_queue[lane].push_back(head);
        head = (free_shown[lane] && free_queue[lane].size() > 0) ? free_queue[lane][0] : null;
        free_queue[lane].delete();
        if (head != null) free_queue[lane].push_back(head);
      end
    endfunction

    // Software closes a stripe that a core reset left open on the lane side.
    function void close_open_stripes();
      for (int lane = 0; lane < LANES; lane++) begin
        if (model.open[lane] != null) begin
          for (int k = model.open[lane].accepted; k < model.open[lane].width; k++) begin
            push_request(lane, request_word(0, 0, 0, '0), 0);
          end
        end
      end
    endfunction

    function void core_reset_rose();
      reset_rose = cycle;
    endfunction

    // Latest cycle by which the host ports must be ready after the reset pin rises
    function int ready_deadline();
      int drained;
      drained = reset_fell + DRAIN_LIMIT + 16;
      return ((reset_rose > drained) ? reset_rose : drained) + WALK + 32;
    endfunction

  endclass

  fla_board board;

endpackage
