module fla_tb_host #(
  parameter int LANE = 0
) (
  input  logic        clk,
  output logic        alloc_valid,
  input  logic        alloc_ready,
  output logic [47:0] alloc_data,
  input  logic        resp_valid,
  output logic        resp_ready,
  input  logic [39:0] resp_data,
  output logic        free_valid,
  input  logic        free_ready,
  output logic [39:0] free_data
);

  import fla_pkg::*;
  import fla_model_pkg::*;
  import fla_tb_pkg::*;

  logic        stalled;          // response shown and not taken last cycle
  logic [39:0] stalled_data;
  int          seen;             // cycle the response at the head was first shown

  initial begin
    alloc_valid = 1'b0;
    alloc_data = '0;
    resp_ready = 1'b0;
    free_valid = 1'b0;
    free_data = '0;
    stalled = 1'b0;
    stalled_data = '0;
    seen = NEVER;
  end

  always @(posedge clk) begin
    if (board != null && board.checking) begin

      // RESET AND READY
      if (board.hosts_closed(LANE)) begin
        if (alloc_ready || free_ready) begin
          if (board.reset_rose == NEVER || board.cycle < board.reset_rose + WALK) begin
            board.fail($sformatf("lane %0d port ready %0d cycles after rst_n fell, before the quota walk",
                                 LANE, board.cycle - board.reset_fell));
          end
          board.host_opened(LANE);
        end else if (board.reset_rose != NEVER && board.cycle > board.ready_deadline()) begin
          board.fail($sformatf("lane %0d ports still not ready %0d cycles after rst_n rose", LANE,
                               board.cycle - board.reset_rose));
        end
        if (resp_valid && board.responses_closed(LANE)) begin
          board.fail($sformatf("lane %0d resp_valid %0d cycles after rst_n fell (%s)", LANE,
                               board.cycle - board.reset_fell, hex_response(resp_data)));
        end
        if (board.responses_closed(LANE)) begin
          stalled = 1'b0;
          seen = NEVER;
        end
      end

      // RESPONSES
      if (resp_valid && seen == NEVER) begin
        seen = board.cycle;
      end
      if (stalled && !board.core_reset && (!resp_valid || resp_data != stalled_data)) begin
        board.fail($sformatf("lane %0d response changed before it was taken (%s)", LANE, hex_response(stalled_data)));
      end
      if (resp_valid && resp_ready) begin
        board.response_taken(LANE, resp_data, seen);
        seen = NEVER;
        stalled = 1'b0;
      end else begin
        stalled = resp_valid;
        stalled_data = resp_data;
        if (!resp_valid) seen = NEVER;
      end

      // REQUESTS AND FREES TAKEN
      if (alloc_valid && alloc_ready) begin
        board.alloc_taken(LANE, alloc_data);
        void'(board.alloc_queue[LANE].pop_front());
      end
      if (free_valid && free_ready) begin
        board.free_taken(LANE, free_data);
        void'(board.free_queue[LANE].pop_front());
      end
    end

    // NEXT VALUES
    if (board != null && board.checking && board.alloc_queue[LANE].size() > 0 &&
        board.alloc_queue[LANE][0].not_before <= board.cycle + 1) begin
      alloc_valid <= 1'b1;
      alloc_data <= board.alloc_queue[LANE][0].word;
      board.alloc_shown[LANE] = 1'b1;
    end else begin
      alloc_valid <= 1'b0;
      alloc_data <= (board != null) ? {board.random.next(), board.random.next()} : '0;
      if (board != null) board.alloc_shown[LANE] = 1'b0;
    end
    if (board != null && board.checking && board.free_queue[LANE].size() > 0 &&
        board.free_queue[LANE][0].not_before <= board.cycle + 1) begin
      free_valid <= 1'b1;
      free_data <= board.free_queue[LANE][0].word[39:0];
      board.free_shown[LANE] = 1'b1;
    end else begin
      free_valid <= 1'b0;
      free_data <= (board != null) ? {board.random.next(), board.random.next()} : '0;
      if (board != null) board.free_shown[LANE] = 1'b0;
    end
    if (board != null) begin
      resp_ready <= board.random.percent(board.resp_ready_percent[LANE]);
    end
  end

endmodule
