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
  logic [3:0]        row_q;             // lowest row with a free slot, a cycle old
  logic [15:0]       row_bits;
  logic              row_last;          // the row's only free slot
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

  // ROW SEARCH
  // The row is registered to keep the two levels of search in separate
  // cycles. The next row is searched both with and without the current one,
  // and the load picks between them, so a row that the load empties is not
  // chosen again. The load cycle still checks the row's current bits.
  always_comb begin
    for (int r = 0; r < 16; r++) begin
      row_any[r] = free_map[16*r +: 16] != 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_q <= '0;
    end else if (load && row_last) begin
      row_q <= lowest(row_any & ~(16'd1 << row_q));
    end else begin
      row_q <= lowest(row_any);
    end
  end

  // SLOT IN THE ROW
  assign row_bits = free_map[16*row_q +: 16];
  assign found = row_bits != 16'd0;
  assign row_last = found && (row_bits & (row_bits - 16'd1)) == 16'd0;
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
        ready_addr <= {row_q, column};
        if (found) begin
          free_map[{row_q, column}] <= 1'b0;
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
