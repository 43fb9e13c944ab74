// Grant probe attachment for make -C tb disposition, watching the arbiter run's streamed context
bind vhub_arbiter vhub_tb_grant_probe #(
  .WATCHED(138)
) u_grant_probe (
  .clk         (clk),
  .reset       (reset),
  .bus_step    (bus_step),
  .bus_down    (bus_down),
  .stage_found (|stage_valid),
  .picked_index({picked_group, picked_member}),
  .picked_void (picked_void),
  .picked_loan (picked_loan),
  .full_next   (full_next),
  .engine_free (|engine_free),
  .issue       (issue),
  .hold_index  (hold_index),
  .ready_we    (ready_we),
  .ready_index (ready_index),
  .ready_to_run(ready_to_run)
);
