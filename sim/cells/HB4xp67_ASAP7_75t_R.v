// Simulation model of the kit's delay buffer, without delay
module HB4xp67_ASAP7_75t_R (Y, A);
  output Y;
  input A;
  assign Y = A;
endmodule
