module fla_tb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic [15:0] ring_in,
  input  logic [15:0] ring_out
);

  import fla_pkg::*;
  import fla_model_pkg::*;
  import fla_tb_pkg::*;

  fla_ring_access access;
  logic [15:0] frame[4];
  int          sent;                // flits of the current frame already driven
  int          waited;
  logic [15:0] passing[$];          // flits due on ring_out, one ring cycle after they were driven
  int          passing_due[$];
  logic [15:0] answer[4];
  int          collected;
  int          reset_edges;
  int          released;          // ring_clk edges seen since ring_rst_n rose

  initial begin
    ring_in = '0;
    access = null;
    sent = 0;
    waited = 0;
    collected = 0;
    reset_edges = 0;
    released = 0;
  end

  function automatic logic [15:0] idle_flit();
    return {1'b0, 15'(board.random.next())};
  endfunction

  function automatic void finish_access(int status, logic [31:0] data, bit lost);
    access.status = status;
    access.read_data = data;
    access.lost = lost;
    access.finish = board.cycle;
    access.done = 1'b1;
    access = null;
    board.ring_busy = 1'b0;
  endfunction

  // Checks a complete response frame against the access it answers.
  function automatic void judge_answer();
    logic [31:0] data;
    if (answer[0][15:13] != {2'b11, access.write} || answer[0][12:8] != RING_NODE) begin
      board.fail($sformatf("ring response flit 0 %04h to a %s of %04h", answer[0], access.write ? "write" : "read",
                           access.address));
    end
    if (answer[1] != access.address) begin
      board.fail($sformatf("ring response for address %04h names %04h", access.address, answer[1]));
    end
    data = {answer[2], answer[3]};
    if (access.write && data != access.data) begin
      board.fail($sformatf("ring write response to %04h returns %08h, written %08h", access.address, data,
                           access.data));
    end
    if (!access.write && answer[0][7:0] != 8'h00 && data != '0) begin
      board.fail($sformatf("ring read of %04h with status %0d returns %08h", access.address, answer[0][7:0], data));
    end
    finish_access(int'(answer[0][7:0]), data, 1'b0);
  endfunction

  always @(posedge ring_clk) begin
    logic [15:0] next_flit;
    next_flit = '0;
    if (board != null) begin
      next_flit = idle_flit();
      if (!ring_rst_n) begin

        // RING RESET
        reset_edges++;
        if (board.checking && reset_edges > RING_GRACE && ring_out[15]) begin
          board.fail($sformatf("ring_out carries %04h during ring reset", ring_out));
        end
        if (access != null) begin
          finish_access(-1, '0, 1'b1);
        end
        passing.delete();
        passing_due.delete();
        collected = 0;
        sent = 0;
        released = 0;
      end else if (board.checking) begin
        reset_edges = 0;
        if (released < RING_LISTEN) released++;

        // OUTPUT FLITS
        if (passing.size() > 0 && passing_due[0] == board.ring_cycle) begin
          if (ring_out != passing[0]) begin
            board.fail($sformatf("ring flit %04h passed through as %04h", passing[0], ring_out));
          end
          void'(passing.pop_front());
          void'(passing_due.pop_front());
        end else if (collected > 0) begin
          answer[collected] = ring_out;
          collected++;
          if (collected == 4) begin
            collected = 0;
            judge_answer();
          end
        end else if (ring_out[15]) begin
          if (access != null && !access.response_frame && access.node == RING_NODE && sent == 4 &&
              ring_out[14]) begin
            answer[0] = ring_out;
            collected = 1;
          end else begin
            board.fail($sformatf("unexpected flit %04h on ring_out", ring_out));
          end
        end

        // ACCESS IN PROGRESS
        // A frame starts on the edge before the node listens, unless it is meant to be lost.
        if (access == null && board.ring_queue.size() > 0 &&
            (released >= RING_LISTEN - 1 || board.ring_queue[0].early)) begin
          access = board.ring_queue.pop_front();
          access.start = board.cycle;
          board.ring_busy = 1'b1;
          frame[0] = {1'b1, access.response_frame, access.write, 5'(access.node), 8'h00};
          frame[1] = access.address;
          frame[2] = access.data[31:16];
          frame[3] = access.data[15:0];
          sent = 0;
          waited = 0;
        end
        if (access != null) begin
          if (sent < 4) begin
            next_flit = frame[sent];
            if (access.node != RING_NODE || access.response_frame) begin
              passing.push_back(frame[sent]);
              passing_due.push_back(board.ring_cycle + 2);
            end
            sent++;
          end else if (access.node != RING_NODE || access.response_frame) begin
            if (passing.size() == 0) begin
              finish_access(0, '0, 1'b0);
            end
          end else if (access.early) begin
            waited++;
            if (waited > 40) finish_access(-1, '0, 1'b1);
          end else begin
            waited++;
            if (waited > RING_TIMEOUT) begin
              board.fail($sformatf("no ring response to a %s of %04h", access.write ? "write" : "read", access.address));
            end
          end
        end
      end
    end
    ring_in <= next_flit;
  end

endmodule
