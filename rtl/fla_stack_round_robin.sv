// Round-robin choice among requests, starting after the last grant.
module fla_stack_round_robin #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,     // the grant is used
  output logic [WIDTH-1:0] grant        // one-hot, zero when no request
);

  logic [WIDTH-1:0] above;              // requests after the last grant go first
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] chosen;

  assign masked = request & above;
  assign chosen = (masked != '0) ? masked : request;
  assign grant = chosen & (~chosen + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '1;
    end else if (advance && grant != '0) begin
      above <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
