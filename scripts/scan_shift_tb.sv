// Shifts a pseudo-random pattern through every scan chain of one level and checks it at each scan_out.
`timescale 1ns / 10ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int EXTRA = 64;               // bits compared beyond the longest chain
  localparam int CYCLES = LONGEST + EXTRA;

  // SHIFT CLOCK
  // Both clocks run at 100 MHz in phase in shift mode, so one clock drives both. It starts high, so the first
  // bit is driven at a falling edge ahead of the first rising one.
  logic clk = 1'b1;

  always #5 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "dut.svh"

  // PATTERN
  // A 32-bit Galois LFSR for each chain, seeded apart, gives a sequence that no shifted copy of itself matches.
  logic [31:0] lfsr [CHAINS];
  logic [CHAINS-1:0] sent [CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'(chain + 1) * 32'h9E37_79B9);
    end
  end

  function automatic logic [31:0] step(input logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'hA300_0001 : state >> 1;
  endfunction

  // SHIFT AND COMPARE
  // Bit j is driven before rising edge j. After edge j the last flop of a chain of length L shows bit j - L + 1,
  // so scan_out is read at the falling edge that follows.
  int edges = 0;
  int compared [CHAINS];
  int true_misses [CHAINS];
  int inverted_misses [CHAINS];
  int unknown [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      true_misses[chain] = 0;
      inverted_misses[chain] = 0;
      unknown[chain] = 0;
    end
  end

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  always @(negedge clk) begin
    if (edges > 0) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = edges - chain_length(chain);
        if (chain_length(chain) > 0 && index >= 0) begin
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain] = unknown[chain] + 1;
          end else begin
            true_misses[chain] = true_misses[chain] + (scan_out[chain] != sent[index][chain] ? 1 : 0);
            inverted_misses[chain] = inverted_misses[chain] + (scan_out[chain] == sent[index][chain] ? 1 : 0);
          end
        end
      end
    end
    if (edges < CYCLES) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = step(lfsr[chain]);
        scan_in[chain] <= lfsr[chain][0];
        sent[edges][chain] = lfsr[chain][0];
      end
    end else begin
      report();
      $finish;
    end
  end

  // VERDICT
  task automatic report();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int polarity;
      int misses;
      string found;
      polarity = chain_polarity(chain);
      if (unknown[chain] > 0) begin
        found = $sformatf("%0d unknown bits", unknown[chain]);
      end else if (true_misses[chain] == 0) begin
        found = "true copy";
      end else if (inverted_misses[chain] == 0) begin
        found = "inverted copy";
      end else begin
        found = $sformatf("no copy (%0d true, %0d inverted misses)", true_misses[chain], inverted_misses[chain]);
      end
      misses = polarity == 1 ? inverted_misses[chain] : true_misses[chain];
      if (polarity == 2 || chain_length(chain) == 0 || compared[chain] == 0 || unknown[chain] > 0 || misses > 0) begin
        failed = failed + 1;
        $display("chain %0d: FAIL, %0d bits compared after %0d flops, expected %s, found %s", chain, compared[chain],
                 chain_length(chain), polarity == 2 ? "nothing (trace failed)" : polarity ? "inverted" : "true",
                 found);
      end else begin
        $display("chain %0d: ok, %0d bits after %0d flops, %s", chain, compared[chain], chain_length(chain), found);
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
  endtask

endmodule
