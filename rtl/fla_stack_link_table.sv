// Link of every chunk slot to the slot below it.
module fla_stack_link_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       write_en,
  input  logic [8:0] write_slot,
  input  logic [8:0] write_link,
  input  logic [8:0] read_slot,
  output logic [8:0] read_link
);

  localparam int SLOTS = fla_pkg::SLOTS;
  localparam int COLUMNS = 16;              // entries a row
  localparam int ROWS = SLOTS / COLUMNS;

  logic                    pending;
  logic [8:0]              pending_slot;
  logic [8:0]              pending_link;
  logic [SLOTS-1:0][8:0]   links;
  logic [COLUMNS-1:0]      read_column;
  logic [ROWS-1:0]         read_row;
  logic [ROWS-1:0][8:0]    row_links;

  // WRITE REGISTER
  // A write lands one cycle late so that each entry's clock gate is enabled
  // from a register. No slot is read within two cycles of its write: a run's
  // links are read only after a pop, which follows the run's splice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= write_en;
    end
  end

  always_ff @(posedge clk) begin
    pending_slot <= write_slot;
    pending_link <= write_link;
  end

  // ENTRIES
  // Entries are read only after a push has written them, so they need no reset.
  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    logic       gated_clk;
    logic [8:0] link;

    fla_clock_gate u_gate (
      .clk       (clk),
      .enable    (pending && pending_slot == 9'(i)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      link <= pending_link;
    end

    assign links[i] = link;
  end

  // READ
  // Each row of 16 entries is read into a kept net, so that synthesis cannot
  // pair entries of different rows. A single tree over all 512 paired them
  // differently for each bit, and placement then spread an entry's registers
  // far beyond what its clock gate drives. The placement puts each row in a
  // tile of its own.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    assign read_column[c] = read_slot[3:0] == 4'(c);
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    (* keep *) logic [8:0] row_link;

    always_comb begin
      row_link = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        row_link = row_link | (links[r * COLUMNS + c] & {9{read_column[c]}});
      end
    end

    assign row_links[r] = row_link;
    assign read_row[r] = read_slot[8:4] == 5'(r);
  end

  always_comb begin
    read_link = '0;
    for (int r = 0; r < ROWS; r++) begin
      read_link = read_link | (row_links[r] & {9{read_row[r]}});
    end
  end

endmodule
