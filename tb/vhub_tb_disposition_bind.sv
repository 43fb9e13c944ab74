// Probe attachment for make -C tb disposition
bind vhub_packet_engine vhub_tb_disposition_probe u_disposition_probe (
  .clk             (clk),
  .reset           (reset),
  .link_down       (link_down),
  .hdr_valid       (hdr_valid),
  .hdr_word0       (hdr_word0),
  .hdr_word1       (hdr_word1),
  .disp_valid      (disp_valid),
  .lookup_valid    (lookup_valid),
  .lookup_word0    (lookup.word0),
  .lookup_disp_due (lookup.disp_due),
  .owed_blocks     (owed_blocks),
  .owed_full       (owed_full),
  .lookup_index    (lookup.index),
  .take_header     (take_header),
  .take_eop        (take_eop),
  .eop_valid       (eop_valid)
);

bind vhub_rx_path vhub_tb_peak_probe #(
  .NAME ("payload FIFO"),
  .WIDTH(1)
) u_fifo_probe (
  .clk  (clk),
  .reset(reset),
  .level(8'(fifo_count)),
  .held (1'b0)
);

bind vhub_context_pipe vhub_tb_peak_probe #(
  .NAME ("bus requester locks"),
  .WIDTH(16)
) u_lock_probe (
  .clk  (clk),
  .reset(reset),
  .level(8'd0),
  .held (lock_valid[15:0])
);
