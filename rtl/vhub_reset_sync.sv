// Reset synchronizer with a quiesce control one edge ahead of reset
module vhub_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic reset_request,
  output logic quiesce_next,
  output logic quiesce,
  output logic reset
);

  logic stage1_n;
  logic stage2_n;
  logic request;

  // Two plain flops: the only registers of the block left out of scan
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK(clk),
    .D(reset_in_n),
    .QN(stage1_n)
  );

  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .CLK(clk),
    .D(stage1_n),
    .QN(stage2_n)
  );

  assign request = ~stage2_n | reset_request;

  // Quiesce leads reset by one edge on assertion and trails it by one on release
  assign quiesce_next = request | reset;

  always_ff @(posedge clk) begin
    quiesce <= quiesce_next;
    reset <= quiesce & request;
  end

endmodule
