// Register ring node on ring_clk: frame decode, pass-through and response.
module fla_top_ring_side (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic [15:0] ring_in,
  output logic [15:0] ring_out,

  // CROSSING
  output logic        req,
  input  logic        ack,
  input  logic        core_ready,
  output logic        frame_write,
  output logic [15:0] frame_addr,
  output logic [31:0] frame_data,
  input  logic [1:0]  core_status,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    REQUEST = 2'd1,
    WAIT = 2'd2,
    RESPOND = 2'd3
  } state_t;

  state_t     state;
  logic       ack_sync;
  logic       ready_sync;
  logic       in_frame;
  logic       frame_ours;
  logic [1:0] frame_pos;
  logic       sending;
  logic [1:0] send_pos;
  logic [1:0] status;
  logic       start_ours;
  logic       capture;
  logic       frame_end;
  logic       send_start;
  logic [31:0] reply_data;
  logic [15:0] response_flit;

  // SYNCHRONIZERS
  // The acknowledge synchronizer is never reset, so that right after a ring reset it still shows an acknowledge that the core holds.
  fla_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  fla_sync u_ready_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  // FRAME DECODE
  assign start_ours = !in_frame && ring_in[15] && !ring_in[14] && (ring_in[12:8] == fla_pkg::RING_NODE);
  assign capture = (state == IDLE) && (start_ours || (in_frame && frame_ours));
  assign frame_end = capture && in_frame && (frame_pos == 2'd3);
  assign send_start = (state == RESPOND) && !sending && !in_frame && !ring_in[15];

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      frame_ours <= 1'b0;
      frame_pos <= 2'd0;
    end else if (sending || send_start) begin
      in_frame <= 1'b0;
    end else if (!in_frame) begin
      if (ring_in[15]) begin
        in_frame <= 1'b1;
        frame_ours <= start_ours;
        frame_pos <= 2'd1;
      end
    end else begin
      frame_pos <= frame_pos + 2'd1;
      if (frame_pos == 2'd3) begin
        in_frame <= 1'b0;
      end
    end
  end

  // Frame registers hold the access across the crossing and have no reset
  always_ff @(posedge ring_clk) begin
    if (capture) begin
      case (in_frame ? frame_pos : 2'd0)
        2'd0: frame_write <= ring_in[13];
        2'd1: frame_addr <= ring_in;
        2'd2: frame_data[31:16] <= ring_in;
        default: frame_data[15:0] <= ring_in;
      endcase
    end else if ((state == WAIT) && ack_sync && !frame_write) begin
      frame_data <= core_rdata;
    end
  end

  // ACCESS
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      status <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_end) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (!ready_sync) begin
            status <= fla_pkg::RING_NOT_READY[1:0];
            state <= RESPOND;
          end else if (!ack_sync) begin
            req <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (ack_sync) begin
            status <= core_status;
            req <= 1'b0;
            state <= RESPOND;
          end else if (!ready_sync) begin
            status <= fla_pkg::RING_NOT_READY[1:0];
            req <= 1'b0;
            state <= RESPOND;
          end
        end
        default: begin
          if (sending && (send_pos == 2'd3)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // RESPONSE
  // A read that was not done returns zero data
  assign reply_data = (frame_write || (status == fla_pkg::RING_DONE[1:0])) ? frame_data : 32'd0;

  always_comb begin
    case (sending ? send_pos : 2'd0)
      2'd0: response_flit = {1'b1, 1'b1, frame_write, fla_pkg::RING_NODE, 6'd0, status};
      2'd1: response_flit = frame_addr;
      2'd2: response_flit = reply_data[31:16];
      default: response_flit = reply_data[15:0];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_pos <= 2'd0;
      ring_out <= 16'd0;
    end else begin
      if (send_start) begin
        sending <= 1'b1;
        send_pos <= 2'd1;
      end else if (sending) begin
        send_pos <= send_pos + 2'd1;
        if (send_pos == 2'd3) begin
          sending <= 1'b0;
        end
      end

      if (send_start || sending) begin
        ring_out <= response_flit;
      end else if (start_ours || (in_frame && frame_ours)) begin
        ring_out <= 16'd0;
      end else begin
        ring_out <= ring_in;
      end
    end
  end

endmodule
