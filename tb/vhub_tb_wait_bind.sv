// Wait probe attachment for make -C tb disposition
bind vhub_axi_manager vhub_tb_wait_probe #(
  .ENGINES(DMA_ENGINES)
) u_wait_probe (
  .clk        (clk),
  .reset      (reset),
  .burst_valid(burst_valid),
  .burst_ready(burst_ready),
  .burst_write(burst_write)
);
