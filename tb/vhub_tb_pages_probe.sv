// Free page count of the pool at the end of a run, bound in by make -C tb disposition only
module vhub_tb_pages_probe (
  input logic [7:0] free_pages
);

  final
    $display("pool: %0d free pages at the end", free_pages);

endmodule
