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

  logic                    pending;
  logic [8:0]              pending_slot;
  logic [8:0]              pending_link;
  logic [SLOTS-1:0][8:0]   links;
  logic [SLOTS-1:0]        read_row;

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
    assign read_row[i] = read_slot == 9'(i);
  end

  // READ
  always_comb begin
    read_link = '0;
    for (int i = 0; i < SLOTS; i++) begin
      read_link = read_link | (links[i] & {9{read_row[i]}});
    end
  end

endmodule
