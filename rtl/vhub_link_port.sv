// Link port: port registers at the link pins, quiesce gating of the
// handshakes and a two-entry skid buffer on transmit. Received words go to
// the RX path straight from the input registers (the RX path always takes
// them). On transmit the output register drives link_tx_* and holds while
// link_tx_ready is 0, and tx_word_ready is registered, so it promises room at
// the coming edge for one word whatever link_tx_ready does then.
module vhub_link_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        quiesce_next,
  input  logic        quiesce,
  input  logic        close,
  input  logic        rx_hold,

  // Link receive pins
  input  logic [63:0] link_rx_data,
  input  logic [7:0]  link_rx_keep,
  input  logic        link_rx_sop,
  input  logic        link_rx_eop,
  input  logic        link_rx_error,
  input  logic        link_rx_valid,
  output logic        link_rx_ready,
  output logic        rx_ready,

  // Link transmit pins
  output logic [63:0] link_tx_data,
  output logic [7:0]  link_tx_keep,
  output logic        link_tx_sop,
  output logic        link_tx_eop,
  output logic        link_tx_error,
  output logic        link_tx_valid,
  input  logic        link_tx_ready,

  // To the RX path
  output logic        rx_word_valid,
  output logic [63:0] rx_word_data,
  output logic [7:0]  rx_word_keep,
  output logic        rx_word_sop,
  output logic        rx_word_eop,
  output logic        rx_word_error,

  // From the TX path
  input  logic        tx_word_valid,
  input  logic [63:0] tx_word_data,
  input  logic [7:0]  tx_word_keep,
  input  logic        tx_word_sop,
  input  logic        tx_word_eop,
  output logic        tx_word_ready
);

  localparam int WORD_BITS = 74;

  logic [WORD_BITS-1:0] skid [2];
  logic [1:0]           skid_count;
  logic [1:0]           skid_count_next;
  logic [WORD_BITS-1:0] incoming;
  logic [WORD_BITS-1:0] outgoing;
  logic                 out_valid;
  logic                 next_sop;
  logic                 next_eop;
  logic                 accept;
  logic                 drain;
  logic                 out_free;
  logic                 out_load;
  logic                 skid_pop;
  logic                 skid_push;

  // Pin handshakes close one edge ahead of reset. The ready register loads from
  // the synchronizer's quiesce input, so it falls on the same edge as quiesce.
  // rx_hold comes from core counters. It rises only at the end of link phase 0
  // or 1 (a push), so the next edge sees it, and may fall in any core cycle. It
  // is timed at one core period like every crossing, and a fall seen late only
  // keeps the port closed for one more link cycle.
  // The core's close gates both pins while a reset stops the clock before the port has
  // seen it (see the clock unit).
  always_ff @(posedge clk) begin
    rx_ready <= ~quiesce_next & ~rx_hold;
  end

  assign link_rx_ready = rx_ready & ~close;
  assign link_tx_valid = out_valid & ~quiesce & ~close;

  // Receive port registers
  always_ff @(posedge clk) begin
    if (reset)
      rx_word_valid <= 1'b0;
    else
      rx_word_valid <= link_rx_valid & link_rx_ready;
  end

  always_ff @(posedge clk) begin
    rx_word_data <= link_rx_data;
    rx_word_keep <= link_rx_keep;
    rx_word_sop <= link_rx_sop;
    rx_word_eop <= link_rx_eop;
    rx_word_error <= link_rx_error;
  end

  // Transmit handshakes
  assign incoming = {tx_word_data, tx_word_keep, tx_word_sop, tx_word_eop};
  assign accept = tx_word_valid & tx_word_ready;
  assign drain = link_tx_valid & link_tx_ready;
  assign out_free = ~out_valid | drain;
  assign skid_pop = out_free & (skid_count != 2'd0);
  assign out_load = out_free & ((skid_count != 2'd0) | accept);
  assign skid_push = accept & ~(out_free & (skid_count == 2'd0));
  assign outgoing = (skid_count != 2'd0) ? skid[0] : incoming;
  assign next_sop = outgoing[1];
  assign next_eop = outgoing[0];

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push & ~skid_pop)
      skid_count_next = skid_count + 2'd1;
    else if (skid_pop & ~skid_push)
      skid_count_next = skid_count - 2'd1;
  end

  // Output register and skid buffer, oldest word in skid[0]
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      link_tx_sop <= 1'b0;
      link_tx_eop <= 1'b0;
      skid_count <= 2'd0;
      tx_word_ready <= 1'b0;
    end else begin
      out_valid <= out_load | (out_valid & ~drain);
      if (out_load) begin
        link_tx_sop <= next_sop;
        link_tx_eop <= next_eop;
      end
      skid_count <= skid_count_next;
      tx_word_ready <= ~quiesce & (skid_count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (out_load)
      {link_tx_data, link_tx_keep} <= outgoing[WORD_BITS-1:2];
    if (skid_pop) begin
      if (skid_count == 2'd2)
        skid[0] <= skid[1];
      else
        skid[0] <= incoming;
      skid[1] <= incoming;
    end else if (skid_push) begin
      if (skid_count == 2'd0)
        skid[0] <= incoming;
      else
        skid[1] <= incoming;
    end
  end

  assign link_tx_error = 1'b0;

  // Skid overflow
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(skid_push & ~skid_pop & (skid_count == 2'd2)))
        else $error("link port: skid buffer overflow");
    end
  end

endmodule
