// Next state of the link port's ready register with the receive hold of the
// patched RTL, over the nets that the 1.0 database already has: the ready
// register's old D input and the inverted outputs of the two FIFO counters
module vhub_eco_rx_hold (
  input  wire       ready_old,
  input  wire [3:0] payload_count_n,
  input  wire [2:0] header_count_n,
  output wire       ready_next
);

  wire [3:0] payload_count = ~payload_count_n;
  wire [2:0] header_count = ~header_count_n;
  wire       hold = (payload_count >= 4'd6) | (header_count == 3'd4);

  assign ready_next = ready_old & ~hold;

endmodule
