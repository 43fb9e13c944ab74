// Round-robin pick among N requests, one-hot, starting after the last taken
module vhub_axi_round_robin #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] after_last;
  logic [N-1:0] masked;
  logic [N-1:0] candidates;

  // Requests after the last grant come first, then wrap around
  assign masked = request & after_last;
  assign candidates = (|masked) ? masked : request;
  assign grant = candidates & (~candidates + 1'b1);

  always_ff @(posedge clk) begin
    if (reset)
      after_last <= '0;
    else if (advance && (|grant))
      after_last <= ~((grant - 1'b1) | grant);
  end

endmodule
