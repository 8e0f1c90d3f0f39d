// Shared sizes and field layouts of the free-list allocator.
package fla_pkg;

  // POOLS is set from the first synthesis, within 12 to 16
  localparam int POOLS = 16;

  localparam int LANES = 4;
  localparam int TENANTS = 64;
  localparam int SLOTS = 512;
  localparam int CHUNK_BITS = 256;

  localparam int LANE_SCAN_CHAINS = 4;
  localparam int STACK_SCAN_CHAINS = 10;
  localparam int TOP_CORE_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + STACK_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + 1;

  localparam logic [4:0] RING_NODE = 5'd1;

  // Response status codes
  localparam logic [1:0] STATUS_GRANTED = 2'd0;
  localparam logic [1:0] STATUS_QUOTA = 2'd1;
  localparam logic [1:0] STATUS_NO_POOL = 2'd2;
  localparam logic [1:0] STATUS_MALFORMED = 2'd3;

  // Ring status codes
  localparam logic [7:0] RING_DONE = 8'h00;
  localparam logic [7:0] RING_NOT_READY = 8'h01;
  localparam logic [7:0] RING_UNKNOWN = 8'h02;

endpackage
