// Lock hold probe attachment for make -C tb disposition
bind vhub_context_pipe vhub_tb_hold_probe u_hold_probe (
  .clk        (clk),
  .reset      (reset),
  .bus_down   (bus_down),
  .bus_issue  (bus_issue),
  .pick_write (pick_write),
  .pick_number(pick_number),
  .p_valid_q  (p_valid_q),
  .p_write_q  (p_write_q),
  .p_issue    (p_issue),
  .p_blocked  (p_blocked),
  .read_room  (read_room),
  .ctx_address(ctx_address)
);

bind vhub_rx_path vhub_tb_loss_probe u_loss_probe (
  .clk      (clk),
  .reset    (reset),
  .push     (push),
  .push_room(push_room)
);

bind vhub_pool_allocator vhub_tb_pages_probe u_pages_probe (
  .free_pages(free_pages)
);
