// Core reset sequence: drain the stack, reset it, walk the quota table, release the lanes.
module fla_top_reset_control (
  input  logic clk,
  input  logic core_rst_n,          // synchronized rst_n
  input  logic ring_up_n,           // synchronized ring_rst_n, low while the ring is in reset
  input  logic drain_done,
  input  logic walk_done,
  output logic core_run,            // next cycle is a running cycle
  output logic units_rst_n,
  output logic quota_rst_n,
  output logic stack_rst_n,
  output logic drain
);

  typedef enum logic [1:0] {
    RUN = 2'd0,
    DRAIN = 2'd1,
    STACK_RESET = 2'd2,
    WALK = 2'd3
  } state_t;

  state_t     state;
  state_t     next_state;
  logic       drain_done_q;
  logic [1:0] drain_cycles;
  logic       drain_ended;

  // STACK PORT
  always_ff @(posedge clk) begin
    drain_done_q <= drain_done;
  end

  // drain_done is only trusted once drain has made the round trip through both port registers, so a stale level from before the drain cannot end it.
  always_ff @(posedge clk) begin
    if (state != DRAIN) begin
      drain_cycles <= 2'd0;
    end else if (drain_cycles != 2'd3) begin
      drain_cycles <= drain_cycles + 2'd1;
    end
  end

  assign drain_ended = (drain_cycles == 2'd3) && drain_done_q;

  // NEXT STATE
  // With both resets low every state, known or not, goes to STACK_RESET. This is the power-on path without a drain,
  // and it also ends a drain that a ring reset overtakes.
  always_comb begin
    if (!core_rst_n && !ring_up_n) begin
      next_state = STACK_RESET;
    end else if (!core_rst_n) begin
      case (state)
        RUN: next_state = DRAIN;
        DRAIN: next_state = drain_ended ? STACK_RESET : DRAIN;
        default: next_state = STACK_RESET;
      endcase
    end else begin
      case (state)
        RUN: next_state = RUN;
        DRAIN: next_state = drain_ended ? STACK_RESET : DRAIN;
        STACK_RESET: next_state = WALK;
        WALK: next_state = walk_done ? RUN : WALK;
        default: next_state = STACK_RESET;
      endcase
    end
  end

  assign core_run = (next_state == RUN);

  // STATE AND RESETS
  always_ff @(posedge clk) begin
    state <= next_state;
    units_rst_n <= (next_state == RUN);
    quota_rst_n <= (next_state == WALK) || (next_state == RUN);
    stack_rst_n <= (next_state == DRAIN) || (next_state == RUN);
    drain <= (next_state == DRAIN);
  end

endmodule
