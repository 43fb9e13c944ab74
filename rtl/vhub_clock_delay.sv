// Delay cell on a clock path, matched to a divider's clock-to-output
module vhub_clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  HB4xp67_ASAP7_75t_R u_delay (
    .A(clk_in),
    .Y(clk_out)
  );

endmodule
