// Free page count of the pool at the end of a run, bound in by make -C tb disposition only
module vhub_tb_pages_probe (
  input logic       clk,
  input logic       reset,
  input logic [7:0] free_pages
);

  int lowest = 128;

  always @(posedge clk)
    if (!reset && int'(free_pages) < lowest)
      lowest = int'(free_pages);

  final
    $display("pool: %0d free pages at the end, %0d at the lowest", free_pages, lowest);

endmodule
