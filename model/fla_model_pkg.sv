package fla_model_pkg;

  import fla_pkg::*;

  // TIMING BOUNDS
  // A charge waits only behind other lanes' charges, so it is served within this many cycles of its
  // first request entering the lane.
  localparam int CHARGE_WINDOW = 10;
  // A tenant's credits and refunds are released together, in round robin among tenants, within this many
  // cycles.
  localparam int QUEUE_WINDOW = 320;
  // Pointers of one pool that can be outside the stack's chunk lists at once: head caches, batch
  // buffers, fill and return registers, runs being built and AXI transfers.
  localparam int POOL_SLACK = 512;
  // Cycles for a pool's chunk count to reach every lane's non-empty mask
  localparam int MASK_DELAY = 40;
  localparam int NEVER = 32'h7fff_ffff;

  localparam int LATENCY = 10;
  localparam int RESPONSE_QUEUE = 16;
  localparam logic [31:0] LIMIT_RESET = 32'hffff_ffff;

  // FIELD LAYOUTS
  function automatic logic [47:0] request_word(bit first, int tenant, int width, logic [15:0] excluded);
    logic [47:0] word;
    word = '0;
    word[5:0] = tenant[5:0];
    word[10:6] = width[4:0];
    word[11] = first;
    word[27:12] = excluded;
    return word;
  endfunction

  function automatic logic [39:0] free_word(logic [31:0] pointer, int tenant, bit uncharged);
    logic [39:0] word;
    word = '0;
    word[31:0] = pointer;
    word[37:32] = tenant[5:0];
    word[38] = uncharged;
    return word;
  endfunction

  function automatic int pool_of(logic [31:0] pointer);
    return int'(pointer[31:28]);
  endfunction

  function automatic string hex_response(logic [39:0] word);
    return $sformatf("pointer %08h index %0d status %0d first %0d last %0d", word[31:0], word[35:32],
                     word[37:36], word[38], word[39]);
  endfunction

  function automatic int permitted_pools(logic [15:0] excluded);
    int count;
    count = 0;
    for (int pool = 0; pool < POOLS; pool++) count += int'(!excluded[pool]);
    return count;
  endfunction

  // STRIPES AND EXPECTED RESPONSES
  class fla_stripe;
    int lane;
    int tenant;
    int width;
    logic [15:0] excluded;
    int opened;
    int closed;
    int last_answer;
    int accepted;
    int answered;
    int granted;
    int dry;
    int first_status;
    int sure_pools;         // pools surely non-empty when it opened
    logic [15:0] used;

    function new(int lane_number, logic [47:0] word, int cycle);
      lane = lane_number;
      tenant = int'(word[5:0]);
      width = int'(word[10:6]);
      excluded = word[27:12];
      opened = cycle;
      closed = NEVER;
      last_answer = NEVER;
      accepted = 1;
      answered = 0;
      granted = 0;
      dry = 0;
      first_status = -1;
      sure_pools = 0;
      used = '0;
    endfunction
  endclass

  class fla_expect;
    bit malformed;
    fla_stripe stripe;
    int index;
    int accepted;
    logic [47:0] word;
  endclass

  // QUOTA OPERATIONS
  typedef enum int {OP_CHARGE, OP_MAYBE, OP_DECREMENT, OP_LIMIT} op_kind_e;

  class fla_quota_op;
    op_kind_e kind;
    int tenant;
    longint amount;
    int earliest;
    int latest;
    bit granted;
  endclass

  class fla_model;
    // lane side
    fla_stripe open[LANES];
    fla_expect pending[LANES][$];
    bit exact_latency[LANES];
    int stripes_granted;
    int stripes_quota;
    int stripes_dry;
    int extents_dry;
    int malformed_answers;

    // pointers in the block
    bit free_set[logic [31:0]];
    int free_count[POOLS];
    int above_since[POOLS];
    logic [31:0] partial[LANES][POOLS][$];
    logic [31:0] lost[$];
    int pool_frees[LANES][POOLS];
    int lane_granted[LANES][POOLS];

    // pointers held by software: pointer to tenant, or -1 if uncharged
    int held[logic [31:0]];

    // quota
    logic [31:0] limit[TENANTS];
    logic [31:0] base_limit[TENANTS];
    longint base[TENANTS];
    longint net[TENANTS];
    int credits[TENANTS];
    int free_counter[TENANTS];
    fla_quota_op ops[$];
    bit touched[TENANTS];

    // DRAM and errors
    logic [31:0] region_base[POOLS];
    int region_size[POOLS];
    int dram_count[POOLS];
    int dram_since[POOLS];
    int reads_out[POOLS];
    bit write_out[POOLS];
    int write_answered[POOLS];          // cycle of the last write response
    logic [31:0] write_address[POOLS];
    logic [255:0] image[logic [31:0]];
    bit live[logic [31:0]];
    bit in_dram[logic [31:0]];
    logic [1:0] error_bits;
    int lost_count;
    int spills;
    int refills;
    int spill_errors;
    int refill_errors;

    function new();
      for (int lane = 0; lane < LANES; lane++) begin
        exact_latency[lane] = 0;
      end
      for (int pool = 0; pool < POOLS; pool++) begin
        region_base[pool] = '0;
        region_size[pool] = 0;
      end
      stripes_granted = 0;
      stripes_quota = 0;
      stripes_dry = 0;
      extents_dry = 0;
      malformed_answers = 0;
      spills = 0;
      refills = 0;
      spill_errors = 0;
      refill_errors = 0;
      reset_core();
    endfunction

    // CORE RESET
    // Everything behind the core reset starts over: pools empty, quota walked, regions cleared.
    function void reset_core();
      for (int lane = 0; lane < LANES; lane++) begin
        open[lane] = null;
        pending[lane].delete();
        for (int pool = 0; pool < POOLS; pool++) begin
          partial[lane][pool].delete();
          pool_frees[lane][pool] = 0;
          lane_granted[lane][pool] = 0;
        end
      end
      free_set.delete();
      lost.delete();
      for (int pool = 0; pool < POOLS; pool++) begin
        free_count[pool] = 0;
        above_since[pool] = NEVER;
        region_base[pool] = '0;
        region_size[pool] = 0;
        dram_count[pool] = 0;
        dram_since[pool] = NEVER;
        reads_out[pool] = 0;
        write_out[pool] = 0;
        write_answered[pool] = 0;
        write_address[pool] = '0;
      end
      image.delete();
      live.delete();
      in_dram.delete();
      error_bits = '0;
      lost_count = 0;
      for (int tenant = 0; tenant < TENANTS; tenant++) begin
        limit[tenant] = LIMIT_RESET;
        base_limit[tenant] = LIMIT_RESET;
        base[tenant] = 0;
        net[tenant] = 0;
        credits[tenant] = 0;
        free_counter[tenant] = 0;
        touched[tenant] = 0;
      end
      ops.delete();
    endfunction

    // POOL CONTENTS
    function void count_pool(int pool, int cycle);
      if (free_count[pool] > POOL_SLACK) begin
        if (above_since[pool] == NEVER) begin
          above_since[pool] = cycle;
        end
      end else begin
        above_since[pool] = NEVER;
      end
    endfunction

    function bit sure_pool(int pool, int cycle);
      return (above_since[pool] <= cycle - MASK_DELAY) || (dram_since[pool] <= cycle - MASK_DELAY);
    endfunction

    function int pointers_free();
      return free_set.num();
    endfunction

    // ALLOCATE REQUESTS
    function fla_expect accept(int lane, logic [47:0] word, int cycle);
      fla_expect item;
      int width;
      item = new();
      item.word = word;
      item.accepted = cycle;
      item.malformed = 0;
      item.stripe = null;
      item.index = 0;
      width = int'(word[10:6]);
      if (word[47:28] != '0) begin
        item.malformed = 1;
      end else if (word[11]) begin
        if (open[lane] != null || width < 8 || width > POOLS) begin
          item.malformed = 1;
        end else begin
          open[lane] = new(lane, word, cycle);
          for (int pool = 0; pool < POOLS; pool++) begin
            if (!open[lane].excluded[pool] && sure_pool(pool, cycle)) begin
              open[lane].sure_pools++;
            end
          end
          touched[open[lane].tenant] = 1;
          item.stripe = open[lane];
          item.index = 0;
        end
      end else begin
        if (open[lane] == null) begin
          item.malformed = 1;
        end else begin
          item.stripe = open[lane];
          item.index = open[lane].accepted;
          open[lane].accepted++;
        end
      end
      if (item.stripe != null) begin
        if (item.index == item.stripe.width - 1) begin
          item.stripe.closed = cycle;
          open[lane] = null;
        end
      end
      pending[lane].push_back(item);
      return item;
    endfunction

    function int in_flight(int lane);
      return pending[lane].size();
    endfunction

    // ALLOCATE RESPONSES
    // seen is the cycle in which resp_valid first showed this response, cycle the transfer.
    function string answer(int lane, logic [39:0] word, int seen, int cycle);
      fla_expect item;
      fla_stripe stripe;
      logic [31:0] pointer;
      int status;
      int pool;
      int delay;
      bit last;
      if (pending[lane].size() == 0) begin
        return $sformatf("lane %0d response with no request outstanding (%s)", lane, hex_response(word));
      end
      item = pending[lane].pop_front();
      pointer = word[31:0];
      status = int'(word[37:36]);
      delay = seen - item.accepted - 1;

      // malformed requests
      if (item.malformed) begin
        malformed_answers++;
        if (word != {2'b00, STATUS_MALFORMED, 4'd0, 32'd0}) begin
          return $sformatf("lane %0d malformed request %012h answered with %s, expected status 3 and zero fields",
                           lane, item.word, hex_response(word));
        end
        return "";
      end

      // stripe fields
      stripe = item.stripe;
      last = (item.index == stripe.width - 1);
      if (int'(word[35:32]) != item.index || word[38] != (item.index == 0) || word[39] != last) begin
        return $sformatf("lane %0d extent %0d of %0d answered with %s", lane, item.index, stripe.width,
                         hex_response(word));
      end
      if (status == int'(STATUS_MALFORMED)) begin
        return $sformatf("lane %0d well-formed extent %0d answered malformed", lane, item.index);
      end
      if (stripe.width > permitted_pools(stripe.excluded) && status != int'(STATUS_NO_POOL)) begin
        return $sformatf("lane %0d extent %0d of a stripe of %0d that permits %0d pools has status %0d, not refused up front",
                         lane, item.index, stripe.width, permitted_pools(stripe.excluded), status);
      end
      if (status != int'(STATUS_GRANTED) && pointer != '0) begin
        return $sformatf("lane %0d refused extent carries pointer (%s)", lane, hex_response(word));
      end
      if (item.index == 0) begin
        stripe.first_status = status;
      end else if (stripe.first_status == int'(STATUS_QUOTA) && status != int'(STATUS_QUOTA)) begin
        return $sformatf("lane %0d extent %0d of a quota-refused stripe has status %0d", lane, item.index, status);
      end else if (stripe.first_status != int'(STATUS_QUOTA) && status == int'(STATUS_QUOTA)) begin
        return $sformatf("lane %0d extent %0d has status 1 after extent 0 had status %0d", lane, item.index,
                         stripe.first_status);
      end

      // granted pointers
      if (status == int'(STATUS_GRANTED)) begin
        pool = pool_of(pointer);
        if (pool >= POOLS) begin
          return $sformatf("lane %0d granted malformed pointer %08h", lane, pointer);
        end
        if (stripe.excluded[pool]) begin
          return $sformatf("lane %0d granted pointer %08h of excluded pool %0d (excluded %04h)", lane, pointer,
                           pool, stripe.excluded);
        end
        if (stripe.used[pool]) begin
          return $sformatf("lane %0d granted pointer %08h of pool %0d twice in one stripe", lane, pointer, pool);
        end
        if (!free_set.exists(pointer)) begin
          if (held.exists(pointer)) begin
            return $sformatf("lane %0d granted pointer %08h that is already handed out", lane, pointer);
          end
          return $sformatf("lane %0d granted pointer %08h that was never freed into the block", lane, pointer);
        end
        if (in_dram.exists(pointer)) begin
          return $sformatf("lane %0d granted pointer %08h that sits in a DRAM chunk", lane, pointer);
        end
        if (delay < LATENCY) begin
          return $sformatf("lane %0d granted extent answered %0d cycles after acceptance", lane, delay);
        end
        free_set.delete(pointer);
        free_count[pool]--;
        count_pool(pool, cycle);
        held[pointer] = stripe.tenant;
        lane_granted[lane][pool]++;
        stripe.used[pool] = 1;
        stripe.granted++;
        net[stripe.tenant]++;
      end

      // no eligible pool
      if (status == int'(STATUS_NO_POOL)) begin
        for (int candidate = 0; candidate < POOLS; candidate++) begin
          if (!stripe.excluded[candidate] && !stripe.used[candidate] && sure_pool(candidate, seen)) begin
            if (stripe.granted > 0 || stripe.sure_pools >= stripe.width) begin
              return $sformatf("lane %0d extent %0d answered no eligible pool while pool %0d held %0d pointers and %0d DRAM chunks since cycle %0d (stripe opened %0d, used %04h, excluded %04h)",
                               lane, item.index, candidate, free_count[candidate], dram_count[candidate],
                               dram_since[candidate], stripe.opened, stripe.used, stripe.excluded);
            end
          end
        end
        stripe.dry++;
      end

      if (exact_latency[lane] && status == int'(STATUS_GRANTED) && delay != LATENCY) begin
        return $sformatf("lane %0d extent %0d on a head-cache hit answered after %0d cycles", lane, item.index,
                         delay);
      end

      stripe.answered++;
      if (last) begin
        stripe.last_answer = cycle;
        close_stripe(stripe);
      end
      return "";
    endfunction

    function void close_stripe(fla_stripe stripe);
      fla_quota_op op;
      op = new();
      op.tenant = stripe.tenant;
      op.earliest = stripe.opened + 1;
      op.latest = stripe.opened + CHARGE_WINDOW;
      op.amount = stripe.width;
      if (stripe.first_status == int'(STATUS_QUOTA)) begin
        op.kind = OP_CHARGE;
        op.granted = 0;
        stripes_quota++;
        ops.push_back(op);
      end else if (stripe.granted > 0) begin
        op.kind = OP_CHARGE;
        op.granted = 1;
        stripes_granted++;
        ops.push_back(op);
        if (stripe.dry > 0) begin
          extents_dry += stripe.dry;
          op = new();
          op.kind = OP_DECREMENT;
          op.tenant = stripe.tenant;
          op.amount = stripe.dry;
          op.earliest = stripe.closed + 1;
          op.latest = stripe.last_answer + QUEUE_WINDOW;
          ops.push_back(op);
        end
      end else begin
        // refused up front, or charged and refunded whole: no net effect either way
        op.kind = OP_MAYBE;
        op.granted = 0;
        op.latest = stripe.last_answer + QUEUE_WINDOW;
        stripes_dry++;
        ops.push_back(op);
      end
    endfunction

    // FREES
    function string free(int lane, logic [39:0] word, int cycle);
      logic [31:0] pointer;
      int pool;
      int tenant;
      fla_quota_op op;
      pointer = word[31:0];
      pool = pool_of(pointer);
      tenant = int'(word[37:32]);
      if (word[39] || pool >= POOLS) begin
        return "";
      end
      if (free_set.exists(pointer)) begin
        return $sformatf("bench freed pointer %08h twice", pointer);
      end
      free_set[pointer] = 1;
      free_count[pool]++;
      count_pool(pool, cycle);
      if (held.exists(pointer)) begin
        held.delete(pointer);
      end
      partial[lane][pool].push_back(pointer);
      if (partial[lane][pool].size() == 8) begin
        partial[lane][pool].delete();
      end
      pool_frees[lane][pool]++;
      if (!word[38]) begin
        touched[tenant] = 1;
        free_counter[tenant] = (free_counter[tenant] + 1) % 16;
        if (free_counter[tenant] == 0) begin
          credits[tenant]++;
          op = new();
          op.kind = OP_DECREMENT;
          op.tenant = tenant;
          op.amount = 16;
          op.earliest = cycle + 1;
          op.latest = cycle + QUEUE_WINDOW;
          ops.push_back(op);
        end
      end
      return "";
    endfunction

    // QUOTA REGISTERS
    function void limit_written(int tenant, logic [31:0] value, int start, int finish);
      fla_quota_op op;
      op = new();
      op.kind = OP_LIMIT;
      op.tenant = tenant;
      op.amount = longint'(value);
      op.earliest = start;
      op.latest = finish;
      ops.push_back(op);
      limit[tenant] = value;
      touched[tenant] = 1;
    endfunction

    function longint expected_in_use(int tenant);
      longint value;
      value = base[tenant] + net[tenant] - 16 * longint'(credits[tenant]);
      return (value < 0) ? 0 : value;
    endfunction

    // limits that may be in force at some time in [from, to]
    function void limit_range(int tenant, int from, int to, output longint low, output longint high);
      longint prior;
      int prior_time;
      prior = longint'(base_limit[tenant]);
      prior_time = -1;
      foreach (ops[i]) begin
        if (ops[i].kind == OP_LIMIT && ops[i].tenant == tenant && ops[i].latest < from && ops[i].latest > prior_time) begin
          prior = ops[i].amount;
          prior_time = ops[i].latest;
        end
      end
      low = prior;
      high = prior;
      foreach (ops[i]) begin
        if (ops[i].kind == OP_LIMIT && ops[i].tenant == tenant && ops[i].latest >= from && ops[i].earliest <= to) begin
          if (ops[i].amount < low) low = ops[i].amount;
          if (ops[i].amount > high) high = ops[i].amount;
        end
      end
    endfunction

    // Every charge outcome must fit some serving order within the windows above. Run with no
    // traffic outstanding.
    function string check_quota();
      longint lower;
      longint upper;
      longint low_limit;
      longint high_limit;
      longint ever_limit;
      fla_quota_op charge;
      fla_quota_op other;
      foreach (ops[i]) begin
        charge = ops[i];
        if (charge.kind != OP_CHARGE) continue;
        lower = base[charge.tenant];
        upper = base[charge.tenant];
        foreach (ops[j]) begin
          other = ops[j];
          if (j == i || other.tenant != charge.tenant) continue;
          case (other.kind)
            OP_CHARGE: begin
              if (other.granted && other.latest < charge.earliest) lower += other.amount;
              if (other.granted && other.earliest <= charge.latest) upper += other.amount;
            end
            OP_MAYBE: begin
              if (other.earliest <= charge.latest && other.latest >= charge.earliest) upper += other.amount;
            end
            OP_DECREMENT: begin
              if (other.earliest <= charge.latest) lower -= other.amount;
              if (other.latest < charge.earliest) upper -= other.amount;
            end
            default: ;
          endcase
        end
        if (lower < 0) lower = 0;
        if (upper < 0) upper = 0;
        limit_range(charge.tenant, charge.earliest, charge.latest, low_limit, high_limit);
        if (charge.granted && lower + charge.amount > high_limit) begin
          return $sformatf("tenant %0d charge of %0d near cycle %0d granted with in-use at least %0d and limit %0d",
                           charge.tenant, charge.amount, charge.earliest, lower, high_limit);
        end
        if (!charge.granted && upper + charge.amount <= low_limit) begin
          return $sformatf("tenant %0d charge of %0d near cycle %0d refused with in-use at most %0d and limit %0d",
                           charge.tenant, charge.amount, charge.earliest, upper, low_limit);
        end

        // granted widths never take in-use over the limit
        if (charge.granted) begin
          lower = base[charge.tenant];
          ever_limit = longint'(base_limit[charge.tenant]);
          foreach (ops[j]) begin
            other = ops[j];
            if (other.tenant != charge.tenant) continue;
            if (other.kind == OP_CHARGE && other.granted && other.latest <= charge.latest) lower += other.amount;
            if (other.kind == OP_DECREMENT && other.earliest <= charge.latest) lower -= other.amount;
            if (other.kind == OP_LIMIT && other.earliest <= charge.latest && other.amount > ever_limit) begin
              ever_limit = other.amount;
            end
          end
          if (lower > ever_limit) begin
            return $sformatf("tenant %0d granted charges up to cycle %0d take in-use to at least %0d over limit %0d",
                             charge.tenant, charge.latest, lower, ever_limit);
          end
        end
      end
      return "";
    endfunction

    // After a checked read-back, the exact values become the new base.
    function void settle_quota();
      for (int tenant = 0; tenant < TENANTS; tenant++) begin
        base[tenant] = expected_in_use(tenant);
        net[tenant] = 0;
        credits[tenant] = 0;
        base_limit[tenant] = limit[tenant];
        touched[tenant] = 0;
      end
      ops.delete();
    endfunction

    // DRAM
    function int region_of(logic [31:0] address);
      for (int pool = 0; pool < POOLS; pool++) begin
        if (region_size[pool] > 0 && address >= region_base[pool] &&
            longint'(address) < longint'(region_base[pool]) + 32 * longint'(region_size[pool])) begin
          return pool;
        end
      end
      return -1;
    endfunction

    function void count_dram(int pool, int cycle);
      if (dram_count[pool] > 0) begin
        if (dram_since[pool] == NEVER) begin
          dram_since[pool] = cycle;
        end
      end else begin
        dram_since[pool] = NEVER;
      end
    endfunction

    function int refills_out();
      int total;
      total = 0;
      for (int pool = 0; pool < POOLS; pool++) total += reads_out[pool];
      return total;
    endfunction

    function int spills_out();
      int total;
      total = 0;
      for (int pool = 0; pool < POOLS; pool++) total += int'(write_out[pool]);
      return total;
    endfunction

    function string spill_address(logic [31:0] address, int cycle);
      int pool;
      pool = region_of(address);
      if (pool < 0) begin
        return $sformatf("spill to %08h outside every region", address);
      end
      if (write_out[pool]) begin
        return $sformatf("second spill of pool %0d while one awaits its response", pool);
      end
      if (reads_out[pool] > 0) begin
        return $sformatf("spill of pool %0d while a refill of it is outstanding", pool);
      end
      if (dram_count[pool] >= region_size[pool]) begin
        return $sformatf("spill of pool %0d into its full region", pool);
      end
      if (address != region_base[pool] + 32 * dram_count[pool]) begin
        return $sformatf("spill of pool %0d to %08h, expected index %0d at %08h", pool, address, dram_count[pool],
                         region_base[pool] + 32 * dram_count[pool]);
      end
      write_out[pool] = 1;
      write_address[pool] = address;
      return "";
    endfunction

    function string spill_data(logic [31:0] address, logic [255:0] data);
      int pool;
      logic [31:0] pointer;
      pool = region_of(address);
      for (int k = 0; k < 8; k++) begin
        pointer = data[32 * k +: 32];
        if (pool_of(pointer) != pool) begin
          return $sformatf("spill of pool %0d carries pointer %08h of pool %0d", pool, pointer, pool_of(pointer));
        end
        if (!free_set.exists(pointer)) begin
          return $sformatf("spill of pool %0d carries pointer %08h that is not free", pool, pointer);
        end
        if (in_dram.exists(pointer)) begin
          return $sformatf("spill of pool %0d carries pointer %08h already in DRAM", pool, pointer);
        end
      end
      for (int k = 0; k < 8; k++) begin
        in_dram[data[32 * k +: 32]] = 1;
      end
      image[address] = data;
      live[address] = 0;
      return "";
    endfunction

    function void spill_response(logic [31:0] address, bit okay, int cycle);
      int pool;
      pool = region_of(address);
      write_out[pool] = 0;
      write_answered[pool] = cycle;
      if (okay) begin
        live[address] = 1;
        dram_count[pool]++;
        count_dram(pool, cycle);
        spills++;
      end else begin
        // the chunk goes back on chip
        for (int k = 0; k < 8; k++) begin
          in_dram.delete(image[address][32 * k +: 32]);
        end
        live[address] = 0;
        error_bits[0] = 1;
        spill_errors++;
      end
    endfunction

    function string refill_address(logic [31:0] address, int cycle);
      int pool;
      pool = region_of(address);
      if (pool < 0) begin
        return $sformatf("refill from %08h outside every region", address);
      end
      if (write_out[pool]) begin
        return $sformatf("refill of pool %0d while a spill of it awaits its response", pool);
      end
      if (reads_out[pool] >= 2) begin
        return $sformatf("third refill of pool %0d outstanding", pool);
      end
      if (dram_count[pool] == 0) begin
        return $sformatf("refill of pool %0d with no chunk in DRAM", pool);
      end
      if (address != region_base[pool] + 32 * (dram_count[pool] - 1)) begin
        return $sformatf("refill of pool %0d from %08h, expected index %0d at %08h", pool, address,
                         dram_count[pool] - 1, region_base[pool] + 32 * (dram_count[pool] - 1));
      end
      if (!live.exists(address) || !live[address]) begin
        return $sformatf("refill of pool %0d from %08h, which holds no chunk", pool, address);
      end
      dram_count[pool]--;
      count_dram(pool, cycle);
      reads_out[pool]++;
      return "";
    endfunction

    // Returns the image data; a refill that errors loses its eight pointers.
    function logic [255:0] refill_data(logic [31:0] address, bit okay);
      int pool;
      logic [255:0] data;
      logic [31:0] pointer;
      pool = region_of(address);
      data = image[address];
      reads_out[pool]--;
      live[address] = 0;
      for (int k = 0; k < 8; k++) begin
        pointer = data[32 * k +: 32];
        in_dram.delete(pointer);
        if (!okay) begin
          free_set.delete(pointer);
          free_count[pool]--;
          lost.push_back(pointer);
        end
      end
      if (okay) begin
        refills++;
      end else begin
        count_pool(pool, 0);
        error_bits[1] = 1;
        lost_count += 8;
        refill_errors++;
      end
      return data;
    endfunction

    // POINTER ACCOUNT
    // Pointers in the block that no chunk count explains sit in batch halves, which the bench knows,
    // or in head caches. A head cache takes whole chunks, so it holds a multiple of eight less what
    // its lane handed out, at most 16, and at least 9 while the stack has a chunk of its pool.
    function string account(int pool, int on_chip, int in_dram_chunks);
      int loose;
      int waiting;
      int remainder;
      int least;
      int full;
      waiting = 0;
      least = 0;
      full = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        waiting += partial[lane][pool].size();
        remainder = (8 - lane_granted[lane][pool] % 8) % 8;
        least += remainder;
        full += (remainder == 0) ? 16 : remainder + 8;
      end
      if (in_dram_chunks != dram_count[pool]) begin
        return $sformatf("pool %0d DRAM count reads %0d, expected %0d", pool, in_dram_chunks, dram_count[pool]);
      end
      loose = free_count[pool] - waiting - 8 * (on_chip + in_dram_chunks);
      if (on_chip + in_dram_chunks > 0 && loose != full) begin
        return $sformatf("pool %0d holds %0d free pointers, %0d in batch halves and %0d chunks, so head caches hold %0d, expected %0d",
                         pool, free_count[pool], waiting, on_chip + in_dram_chunks, loose, full);
      end
      if (loose < least || loose > 16 * LANES || (loose - least) % 8 != 0) begin
        return $sformatf("pool %0d holds %0d free pointers, %0d in batch halves and %0d chunks, so head caches hold %0d, not %0d plus whole chunks",
                         pool, free_count[pool], waiting, on_chip + in_dram_chunks, loose, least);
      end
      return "";
    endfunction

  endclass

endpackage
