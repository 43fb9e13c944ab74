// Receive hold probe attachment for make -C tb disposition
bind vhub_link_port vhub_tb_ready_probe u_ready_probe (
  .clk          (clk),
  .reset        (reset),
  .quiesce      (quiesce),
  .link_rx_valid(link_rx_valid),
  .link_rx_ready(link_rx_ready)
);
