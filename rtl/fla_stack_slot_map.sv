// Free chunk slots of one bank group, with one free slot held ready.
module fla_stack_slot_map (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       take,              // the ready slot is used this cycle
  input  logic       pop_release,       // slot read by a lane pop
  input  logic [7:0] pop_addr,
  input  logic       spill_release,     // slot of a spill written to DRAM
  input  logic [7:0] spill_addr,
  output logic       ready_valid,
  output logic [7:0] ready_addr,
  output logic [8:0] free_count         // includes the ready slot
);

  logic [255:0]      free_map;
  logic [15:0]       row_any;
  logic [3:0]        row;
  logic [15:0]       row_bits;
  logic [3:0]        column;
  logic              found;
  logic              load;

  function automatic logic [3:0] lowest(input logic [15:0] bits);
    lowest = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest = 4'(i);
      end
    end
  endfunction

  // LOWEST FREE SLOT
  // Two levels of 16 keep the search short.
  always_comb begin
    for (int r = 0; r < 16; r++) begin
      row_any[r] = free_map[16*r +: 16] != 16'd0;
    end
  end

  assign found = row_any != 16'd0;
  assign row = lowest(row_any);
  assign row_bits = free_map[16*row +: 16];
  assign column = lowest(row_bits);
  assign load = take || !ready_valid;

  // MAP AND READY SLOT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      ready_valid <= 1'b0;
      ready_addr <= '0;
      free_count <= 9'd256;
    end else begin
      if (load) begin
        ready_valid <= found;
        ready_addr <= {row, column};
        if (found) begin
          free_map[{row, column}] <= 1'b0;
        end
      end
      if (pop_release) begin
        free_map[pop_addr] <= 1'b1;
      end
      if (spill_release) begin
        free_map[spill_addr] <= 1'b1;
      end
      free_count <= free_count + 9'(pop_release) + 9'(spill_release) - 9'(take);
    end
  end

endmodule
