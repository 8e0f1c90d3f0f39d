// Read-out of full batch halves into the return register, sent as runs of one pool.
module fla_lane_return
  import fla_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic [POOLS-1:0]       low_full,
  input  logic [POOLS-1:0]       high_full,
  input  logic [POOLS-1:0]       current_half,
  output logic                   release_valid,
  output logic [3:0]             release_pool,
  output logic                   release_half,

  output logic                   sram_read_en,
  output logic [6:0]             sram_read_addr,
  input  logic [63:0]            sram_read_data,

  output logic                   ret_valid,
  input  logic                   ret_ready,
  output logic [3:0]             ret_pool,
  output logic                   ret_first,
  output logic                   ret_last,
  output logic [255:0]           ret_data
);

  // ROUND ROBIN OVER POOLS WITH A FULL HALF

  logic [POOLS-1:0] request;
  logic [POOLS-1:0] request_ahead;
  logic [3:0]       rr_q;
  logic [3:0]       chosen;
  logic             chosen_two;
  logic             chosen_current;

  always_comb begin
    for (int p = 0; p < POOLS; p++) begin
      request[p] = low_full[p] | high_full[p];
      request_ahead[p] = request[p] & (4'(p) >= rr_q);
    end
  end

  always_comb begin
    chosen = '0;
    for (int p = POOLS-1; p >= 0; p--) begin
      if (request[p]) begin
        chosen = 4'(p);
      end
    end
    for (int p = POOLS-1; p >= 0; p--) begin
      if (request_ahead[p]) begin
        chosen = 4'(p);
      end
    end
  end

  always_comb begin
    chosen_two = 1'b0;
    chosen_current = 1'b0;
    for (int p = 0; p < POOLS; p++) begin
      if (chosen == 4'(p)) begin
        chosen_two = low_full[p] & high_full[p];
        chosen_current = current_half[p];
      end
    end
  end

  // READ-OUT SEQUENCE
  // Four reads of one half, then four captures one cycle behind. A new half
  // starts only when the return register will be empty at its first capture.

  logic       reading_q;
  logic [3:0] read_pool_q;
  logic       read_half_q;
  logic [1:0] read_word_q;
  logic       capture_valid_q;
  logic [1:0] capture_word_q;
  logic       second_q;          // the run's second half is still to be read
  logic       second_half_q;
  logic       start;
  logic       last_read;
  logic       last_capture;

  assign start = ~reading_q & ~capture_valid_q & (~ret_valid | ret_ready) & (second_q | (|request));
  assign last_read = reading_q & (read_word_q == 2'd3);
  assign last_capture = capture_valid_q & (capture_word_q == 2'd3);

  assign sram_read_en = reading_q;
  assign sram_read_addr = {read_pool_q, read_half_q, read_word_q};

  assign release_valid = last_read;
  assign release_pool = read_pool_q;
  assign release_half = read_half_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading_q <= 1'b0;
      read_pool_q <= '0;
      read_half_q <= 1'b0;
      read_word_q <= '0;
      capture_valid_q <= 1'b0;
      capture_word_q <= '0;
      second_q <= 1'b0;
      second_half_q <= 1'b0;
      rr_q <= '0;
      ret_pool <= '0;
      ret_first <= 1'b0;
      ret_last <= 1'b0;
    end else begin
      capture_valid_q <= reading_q;
      capture_word_q <= read_word_q;
      if (reading_q) begin
        read_word_q <= read_word_q + 2'd1;
      end
      if (last_read) begin
        reading_q <= 1'b0;
      end

      if (start) begin
        reading_q <= 1'b1;
        read_word_q <= '0;
        if (second_q) begin
          read_half_q <= second_half_q;
          second_q <= 1'b0;
          ret_first <= 1'b0;
          ret_last <= 1'b1;
        end else begin
          read_pool_q <= chosen;
          read_half_q <= chosen_two ? chosen_current : ~chosen_current;
          second_q <= chosen_two;
          second_half_q <= ~chosen_current;
          rr_q <= (chosen == 4'(POOLS - 1)) ? 4'd0 : chosen + 4'd1;
          ret_pool <= chosen;
          ret_first <= 1'b1;
          ret_last <= ~chosen_two;
        end
      end
    end
  end

  // RETURN REGISTER

  logic [3:0]  word_clk;
  logic [63:0] word_q [4];

  for (genvar k = 0; k < 4; k++) begin : g_word
    fla_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture_valid_q & (capture_word_q == 2'(k))),
      .scan_en   (scan_en),
      .gated_clk (word_clk[k])
    );

    logic [63:0] data_q;

    always_ff @(posedge word_clk[k]) begin
      data_q <= sram_read_data;
    end

    assign word_q[k] = data_q;
  end

  assign ret_data = {word_q[3], word_q[2], word_q[1], word_q[0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ret_valid <= 1'b0;
    end else if (last_capture) begin
      ret_valid <= 1'b1;
    end else if (ret_ready) begin
      ret_valid <= 1'b0;
    end
  end

endmodule
