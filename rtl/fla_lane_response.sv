// Allocate response assembly and the response queue in front of the host port.
module fla_lane_response
  import fla_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        data_stage_valid,
  input  logic [1:0]  data_stage_status,
  input  logic [3:0]  data_stage_index,
  input  logic        data_stage_first,
  input  logic        data_stage_last,
  input  logic        read_half,
  input  logic [63:0] read_data,

  output logic        host_resp_valid,
  input  logic        host_resp_ready,
  output logic [39:0] host_resp_data,
  output logic        resp_pop
);

  // The output register is the head entry, so the store holds the other 15
  localparam int STORE = 15;
  localparam logic [3:0] STORE_LAST = 4'(STORE - 1);

  // RESPONSE WORD

  logic [31:0] pointer;
  logic [39:0] response;

  assign pointer = (data_stage_status != STATUS_GRANTED) ? 32'd0 : (read_half ? read_data[63:32] : read_data[31:0]);
  assign response = {data_stage_last, data_stage_first, data_stage_status, data_stage_index, pointer};

  // QUEUE CONTROL

  logic [3:0] store_head_q;
  logic [3:0] store_tail_q;
  logic [3:0] store_count_q;
  logic       store_empty;
  logic       output_free;
  logic       take_store;
  logic       push_store;
  logic       load_output;

  assign resp_pop = host_resp_valid & host_resp_ready;
  assign store_empty = (store_count_q == 4'd0);
  assign output_free = ~host_resp_valid | host_resp_ready;
  assign take_store = output_free & ~store_empty;
  assign push_store = data_stage_valid & ~(output_free & store_empty);
  assign load_output = output_free & (take_store | data_stage_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_head_q <= '0;
      store_tail_q <= '0;
      store_count_q <= '0;
    end else begin
      if (take_store) begin
        store_head_q <= (store_head_q == STORE_LAST) ? 4'd0 : store_head_q + 4'd1;
      end
      if (push_store) begin
        store_tail_q <= (store_tail_q == STORE_LAST) ? 4'd0 : store_tail_q + 4'd1;
      end
      store_count_q <= store_count_q + {3'd0, push_store} - {3'd0, take_store};
    end
  end

  // STORE ENTRIES

  logic [39:0]      store_q [STORE];
  logic [STORE-1:0] entry_clk;

  for (genvar e = 0; e < STORE; e++) begin : g_store
    fla_clock_gate u_gate (
      .clk       (clk),
      .enable    (push_store & (store_tail_q == 4'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [39:0] entry_q;

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= response;
    end

    assign store_q[e] = entry_q;
  end

  // OUTPUT REGISTER

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      host_resp_valid <= 1'b0;
      host_resp_data <= '0;
    end else begin
      if (output_free) begin
        host_resp_valid <= take_store | data_stage_valid;
      end
      if (load_output) begin
        host_resp_data <= take_store ? store_q[store_head_q] : response;
      end
    end
  end

endmodule
