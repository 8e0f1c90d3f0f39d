// Register ring node on clk: serves one crossed access on the quota table or the stack's registers.
module fla_top_ring_core (
  input  logic        clk,
  input  logic        rst_n,

  // CROSSING
  input  logic        req,
  output logic        ack,
  input  logic        frame_write,
  input  logic [15:0] frame_addr,
  input  logic [31:0] frame_data,
  output logic [1:0]  core_status,
  output logic [31:0] core_rdata,

  // QUOTA TABLE
  output logic        ring_valid,
  output logic        ring_write,
  output logic        ring_in_use,
  output logic [5:0]  ring_tenant,
  output logic [31:0] ring_wdata,
  input  logic        ring_taken,
  input  logic        ring_done,
  input  logic [31:0] ring_rdata,

  // STACK REGISTERS
  output logic        cfg_valid,
  input  logic        cfg_ready,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_rvalid,
  input  logic [31:0] cfg_rdata
);

  typedef enum logic [2:0] {
    WAIT_LOW = 3'd0,
    IDLE = 3'd1,
    DECODE = 3'd2,
    QUOTA_ISSUE = 3'd3,
    QUOTA_WAIT = 3'd4,
    STACK_ISSUE = 3'd5,
    STACK_WAIT = 3'd6,
    ACKNOWLEDGE = 3'd7
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        dropped;
  logic        cfg_rvalid_q;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_data;
  logic        quota_limit;
  logic        quota_in_use;
  logic        stack_known;
  logic        finish;

  // SYNCHRONIZER
  // Never reset, so that after a core reset the request is seen as it is
  fla_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  // ACCESS REGISTERS
  // Copied from the ring side when the request is taken, so a ring reset cannot change an access being served
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      access_write <= frame_write;
      access_addr <= frame_addr;
      access_data <= frame_data;
    end
  end

  // DECODE
  assign quota_limit = (access_addr[15:6] == 10'h000);
  assign quota_in_use = (access_addr[15:6] == 10'h001);

  always_comb begin
    stack_known = 1'b0;
    if (access_addr[15:8] == 8'h01) begin
      if ((access_addr[7:6] == 2'd0) && (32'(access_addr[3:0]) < fla_pkg::POOLS)) begin
        stack_known = 1'b1;
      end
      if ((access_addr[7:0] == 8'h40) || (access_addr[7:0] == 8'h41)) begin
        stack_known = 1'b1;
      end
    end
  end

  assign ring_valid = (state == QUOTA_ISSUE);
  assign ring_write = access_write;
  assign ring_in_use = quota_in_use;
  assign ring_tenant = access_addr[5:0];
  assign ring_wdata = access_data;

  assign cfg_write = access_write;
  assign cfg_addr = access_addr[7:0];
  assign cfg_wdata = access_data;

  assign finish = ((state == DECODE) && !quota_limit && !(quota_in_use && !access_write) && !stack_known)
               || ((state == QUOTA_WAIT) && ring_done)
               || ((state == STACK_WAIT) && cfg_rvalid_q);

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      ack <= 1'b0;
      dropped <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_rvalid_q <= 1'b0;
    end else begin
      cfg_rvalid_q <= cfg_rvalid && (state == STACK_WAIT);
      if ((state != WAIT_LOW) && (state != IDLE) && (state != ACKNOWLEDGE) && !req_sync) begin
        dropped <= 1'b1;
      end

      case (state)
        WAIT_LOW: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          dropped <= 1'b0;
          if (req_sync) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (quota_limit || (quota_in_use && !access_write)) begin
            state <= QUOTA_ISSUE;
          end else if (stack_known) begin
            cfg_valid <= 1'b1;
            state <= STACK_ISSUE;
          end
        end
        QUOTA_ISSUE: begin
          if (ring_taken) begin
            state <= QUOTA_WAIT;
          end
        end
        STACK_ISSUE: begin
          if (cfg_ready) begin
            cfg_valid <= 1'b0;
            state <= STACK_WAIT;
          end
        end
        ACKNOWLEDGE: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
        end
      endcase

      // An access whose request fell while it was served ends without an acknowledge
      if (finish) begin
        if (dropped || !req_sync) begin
          state <= IDLE;
        end else begin
          ack <= 1'b1;
          state <= ACKNOWLEDGE;
        end
      end
    end
  end

  // RESPONSE REGISTERS
  // Status and data have no reset and are stable while ack is high
  always_ff @(posedge clk) begin
    if ((state == DECODE) && finish) begin
      core_status <= (quota_in_use && access_write) ? fla_pkg::RING_DONE[1:0] : fla_pkg::RING_UNKNOWN[1:0];
      core_rdata <= 32'd0;
    end else if ((state == QUOTA_WAIT) && ring_done) begin
      core_status <= fla_pkg::RING_DONE[1:0];
      core_rdata <= ring_rdata;
    end else if ((state == STACK_WAIT) && cfg_rvalid) begin
      core_status <= fla_pkg::RING_DONE[1:0];
      core_rdata <= cfg_rdata;
    end
  end

endmodule
