// Payload words that found the RX FIFO full, bound in by make -C tb disposition only
module vhub_tb_loss_probe (
  input logic clk,
  input logic reset,
  input logic push,
  input logic push_room
);

  int words = 0;

  always @(posedge clk)
    if (!reset && push && !push_room)
      words++;

  final
    $display("payload FIFO: %0d words refused", words);

endmodule
