// Receive hold at the link pins, bound in by make -C tb disposition only
module vhub_tb_ready_probe (
  input logic clk,
  input logic reset,
  input logic quiesce,
  input logic link_rx_valid,
  input logic link_rx_ready
);

  bit started = 0;
  int held = 0;
  int offered = 0;
  int run = 0;
  int longest = 0;

  // Counting starts at the first reset, because the registers hold their power-up value
  // before it. quiesce closes the handshakes one edge ahead of reset, so it counts as reset.
  always @(posedge clk) begin
    if (reset)
      started = 1;
    if (started && !reset && !quiesce && !link_rx_ready) begin
      held++;
      if (link_rx_valid)
        offered++;
      run++;
      if (run > longest)
        longest = run;
    end else
      run = 0;
  end

  final
    $display("link_rx_ready held low: %0d link cycles outside resets, %0d with a word offered, longest %0d",
             held, offered, longest);

endmodule
