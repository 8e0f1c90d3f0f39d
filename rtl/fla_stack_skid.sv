// Input register with a skid entry behind a registered ready.
module fla_stack_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stop,        // hold ready low
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             main_free;
  logic             skid_valid_next;

  assign accept = in_valid && in_ready;
  assign main_free = !out_valid || out_take;
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid || accept);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      in_ready <= !stop && !skid_valid_next;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (main_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    // The skid loads whenever it could accept, valid or not, so the port's
    // valid does not fan out to every data flop. Without a valid the entry
    // stays empty and the data is never used.
    if (!main_free && in_ready) begin
      skid_data <= in_data;
    end
  end

endmodule
