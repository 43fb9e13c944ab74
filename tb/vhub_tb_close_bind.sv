// Port close probe attachment
bind vhub vhub_tb_close_probe u_close_probe (
  .clk_core  (core_clk),
  .rst_core_n(rst_core_n),
  .clk_bus   (clk_bus),
  .clk_link  (clk_link),
  .bus_close (bus_close),
  .link_close(link_close),
  .bus_open  (bus_awvalid | bus_wvalid | bus_bready | bus_arvalid | bus_rready | bus_msg_in_ready | bus_msg_out_valid),
  .link_open (link_ready | (u_link_port.out_valid & ~link_quiesce))
);
