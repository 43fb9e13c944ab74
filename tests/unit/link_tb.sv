// Unit testbench of the link port: receive and transmit streams under random
// link_tx_ready stalls, line rate, receive hold, close, and quiesce and reset
// in mid traffic
module link_tb;

  logic        clk = 1'b0;
  logic        request = 1'b1;
  logic        quiesce;
  logic        quiesce_next;
  logic        reset;
  logic        close = 1'b0;
  logic        rx_hold = 1'b0;
  logic        rx_ready;

  logic [63:0] link_rx_data;
  logic [7:0]  link_rx_keep;
  logic        link_rx_sop;
  logic        link_rx_eop;
  logic        link_rx_error;
  logic        link_rx_valid;
  logic        link_rx_ready;
  logic [63:0] link_tx_data;
  logic [7:0]  link_tx_keep;
  logic        link_tx_sop;
  logic        link_tx_eop;
  logic        link_tx_error;
  logic        link_tx_valid;
  logic        link_tx_ready;
  logic        rx_word_valid;
  logic [63:0] rx_word_data;
  logic [7:0]  rx_word_keep;
  logic        rx_word_sop;
  logic        rx_word_eop;
  logic        rx_word_error;
  logic        tx_word_valid;
  logic [63:0] tx_word_data;
  logic [7:0]  tx_word_keep;
  logic        tx_word_sop;
  logic        tx_word_eop;
  logic        tx_word_ready;

  vhub_link_port dut (.*);

  always #2 clk = ~clk;

  // Reset synchronizer behaviour: quiesce leads reset by one edge
  assign quiesce_next = request | reset;

  always_ff @(posedge clk) begin
    quiesce <= quiesce_next;
    reset <= quiesce & request;
  end

  int errors = 0;
  int cycle = 0;
  int rx_stall_pct = 30;
  int tx_stall_pct = 0;
  int tx_idle_pct = 0;
  bit hold_style = 0;
  bit live = 0;
  int hold_pct = 0;
  int holds_seen = 0;
  int held_moves = 0;
  int close_cycles = 0;
  logic ready_expect = 1'bx;

  // Expected words
  logic [75:0] rx_expect [$];
  logic [73:0] tx_expect [$];
  int rx_moved = 0;
  int tx_moved = 0;
  int tx_sent = 0;
  int rx_seen = 0;
  int rx_dropped_by_reset = 0;
  int tx_dropped_by_reset = 0;
  int tx_gaps = 0;
  bit count_gaps = 0;
  logic [74:0] last_tx;
  logic        last_stalled = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Neighbor on the receive side and the core on the transmit side, both
  // modeled in the link domain: outputs change just after the edge
  bit rx_move;
  bit tx_move;

  // Everything is sampled at the falling edge, where the values that the
  // next rising edge will use are stable
  always @(negedge clk) begin
    cycle++;
    rx_move = link_rx_valid & link_rx_ready;
    tx_move = tx_word_valid & tx_word_ready;

    // The RX path's view: the word that moved at the last edge, once
    if (rx_word_valid === 1'b1) begin
      if (rx_expect.size() == 0) begin
        fail("rx_word_valid with nothing expected");
      end else begin
        if ({rx_word_data, rx_word_keep, rx_word_sop, rx_word_eop, rx_word_error, 1'b0} !== rx_expect[0])
          fail("rx word differs from the word that moved");
        void'(rx_expect.pop_front());
        rx_seen++;
      end
    end else if (rx_word_valid !== 1'b0) begin
      fail("rx_word_valid unknown");
    end
    if (rx_expect.size() > 0)
      fail("received word not passed on within one cycle");
    if (rx_move) begin
      rx_expect.push_back({link_rx_data, link_rx_keep, link_rx_sop, link_rx_eop, link_rx_error, 1'b0});
      rx_moved++;
    end

    // Transmit pins, then the word that the core hands over at this edge
    if (link_tx_valid & link_tx_ready) begin
      if (tx_expect.size() == 0) begin
        fail("link_tx word with nothing expected");
      end else begin
        if ({link_tx_data, link_tx_keep, link_tx_sop, link_tx_eop} !== tx_expect[0])
          fail($sformatf("link_tx word %h, expected %h", {link_tx_data, link_tx_keep}, tx_expect[0][73:2]));
        void'(tx_expect.pop_front());
      end
      tx_sent++;
    end
    if (tx_move) begin
      tx_expect.push_back({tx_word_data, tx_word_keep, tx_word_sop, tx_word_eop});
      tx_moved++;
    end
    if (count_gaps & ~link_tx_valid)
      tx_gaps++;
    if (link_tx_error !== 1'b0)
      fail("link_tx_error is not 0");

    // Closed handshakes while quiesced
    if (quiesce === 1'b1 && (link_rx_ready !== 1'b0 || link_tx_valid !== 1'b0))
      fail("pin handshake open while quiesced");

    // Ready register from the previous edge's quiesce_next and rx_hold, through the close gate
    if (ready_expect !== 1'bx) begin
      if (rx_ready !== ready_expect)
        fail($sformatf("rx_ready %b, expected %b from the last edge's quiesce_next and rx_hold",
                       rx_ready, ready_expect));
      if (link_rx_ready !== (ready_expect & ~close))
        fail("link_rx_ready is not rx_ready gated by close");
    end
    ready_expect = ~quiesce_next & ~rx_hold;
    if (rx_hold & rx_move)
      held_moves++;

    // Close forces both pin handshakes to 0
    if (close === 1'b1) begin
      close_cycles++;
      if (link_rx_ready !== 1'b0 || link_tx_valid !== 1'b0)
        fail("pin handshake open while closed");
    end

    // Transmit valid and data stable while stalled; a close drops the valid
    // but leaves the output register as it is
    if (last_stalled & ~quiesce & ~close & (({link_tx_valid, link_tx_data, link_tx_keep, link_tx_sop, link_tx_eop}) !== last_tx))
      fail("link_tx changed while stalled");
    last_stalled = link_tx_valid & ~link_tx_ready;
    last_tx = {link_tx_valid, link_tx_data, link_tx_keep, link_tx_sop, link_tx_eop};
  end

  // Neighbor on the receive side and the core on the transmit side, both
  // modeled in the link domain: outputs change just after the edge
  always @(posedge clk) begin
    #0.1;

    // Receive neighbor: holds a word until it moves
    if (link_rx_valid !== 1'b1 || rx_move) begin
      link_rx_valid = live & ($urandom_range(99) >= rx_stall_pct);
      link_rx_data = {$urandom, $urandom};
      link_rx_keep = 8'($urandom);
      link_rx_sop = 1'($urandom);
      link_rx_eop = 1'($urandom);
      link_rx_error = 1'($urandom);
    end

    // Core side: presents a word only when ready is 1, like the TX path, or
    // holds it until it moves
    if (hold_style) begin
      if (tx_word_valid !== 1'b1 || tx_move) begin
        tx_word_valid = live & ($urandom_range(99) >= tx_idle_pct);
        tx_word_data = {$urandom, $urandom};
        tx_word_keep = 8'($urandom);
        tx_word_sop = 1'($urandom);
        tx_word_eop = 1'($urandom);
      end
    end else begin
      tx_word_valid = live & tx_word_ready & ($urandom_range(99) >= tx_idle_pct);
      tx_word_data = {$urandom, $urandom};
      tx_word_keep = 8'($urandom);
      tx_word_sop = 1'($urandom);
      tx_word_eop = 1'($urandom);
    end

    link_tx_ready = ($urandom_range(99) >= tx_stall_pct);

    // Receive hold from the core counters, changed just after the edge
    rx_hold = ($urandom_range(99) < hold_pct);
    if (rx_hold)
      holds_seen++;
  end

  task automatic run_reset();
    int pending;
    // Quiesce one edge ahead of reset, from the synchronizer model
    @(posedge clk);
    #0.5 request = 1'b1;
    @(posedge clk);
    #0.5;
    if (quiesce !== 1'b1)
      fail("quiesce did not rise");
    if (reset !== 1'b0)
      fail("reset rose with quiesce");
    if (link_rx_ready !== 1'b0)
      fail("link_rx_ready still 1 with quiesce");
    if (link_tx_valid !== 1'b0)
      fail("link_tx_valid still 1 with quiesce");
    @(posedge clk);
    #0.5;
    if (tx_word_ready !== 1'b0)
      fail("tx_word_ready still 1 one edge after quiesce");
    repeat (4) begin
      @(posedge clk);
      #0.5;
      if (link_rx_ready | link_tx_valid | tx_word_ready | rx_word_valid)
        fail("handshake open during reset");
    end
    // Words taken by the port but not sent are dropped with the reset
    tx_dropped_by_reset += tx_expect.size();
    tx_expect.delete();
    rx_dropped_by_reset += rx_expect.size();
    rx_expect.delete();
    request = 1'b0;
    // Quiesce trails reset by one edge; the first edge after it must work
    while (quiesce !== 1'b0)
      @(posedge clk);
    @(posedge clk);
    #0.5;
    if (link_rx_ready !== 1'b1)
      fail("link_rx_ready not open after quiesce ended");
    if (tx_word_ready !== 1'b1)
      fail("tx_word_ready not open after quiesce ended");
  endtask

  initial begin
    link_rx_valid = 1'b0;
    link_tx_ready = 1'b1;
    tx_word_valid = 1'b0;
    repeat (4) @(posedge clk);
    #0.5 request = 1'b0;
    repeat (4) @(posedge clk);
    live = 1;

    // Four-state check of the outputs after reset
    if ($isunknown({link_rx_ready, rx_ready, link_tx_valid, link_tx_sop, link_tx_eop, link_tx_error,
                    rx_word_valid, tx_word_ready}))
      fail("control output unknown after reset");

    // Random stalls on both sides, core presenting only on ready
    rx_stall_pct = 30;
    tx_stall_pct = 40;
    tx_idle_pct = 20;
    repeat (3000) @(posedge clk);

    // Same with a core that holds its word until it moves
    hold_style = 1;
    repeat (3000) @(posedge clk);
    hold_style = 0;

    // Line rate: no stalls, one word every cycle both ways
    rx_stall_pct = 0;
    tx_stall_pct = 0;
    tx_idle_pct = 0;
    repeat (20) @(posedge clk);
    begin
      int sent_before;
      int rx_before;
      sent_before = tx_sent;
      rx_before = rx_seen;
      count_gaps = 1;
      repeat (1000) @(posedge clk);
      count_gaps = 0;
      if (tx_sent - sent_before != 1000)
        fail($sformatf("line rate: %0d words sent in 1000 cycles", tx_sent - sent_before));
      if (rx_seen - rx_before != 1000)
        fail($sformatf("line rate: %0d words received in 1000 cycles", rx_seen - rx_before));
      if (tx_gaps != 0)
        fail("line rate: link_tx_valid dropped");
    end

    // Long stall then release: the skid holds two words beyond the output
    tx_stall_pct = 100;
    repeat (10) @(posedge clk);
    if (tx_expect.size() != 3)
      fail($sformatf("skid: %0d words held under a long stall, expected 3", tx_expect.size()));
    tx_stall_pct = 0;
    repeat (10) @(posedge clk);

    // Receive hold in mid traffic: the ready register falls at the next edge,
    // and the word that moves on that edge still comes in
    rx_stall_pct = 20;
    tx_stall_pct = 30;
    tx_idle_pct = 10;
    hold_pct = 40;
    repeat (2000) @(posedge clk);
    hold_pct = 0;
    repeat (10) @(posedge clk);
    if (holds_seen < 500 || held_moves < 100)
      fail($sformatf("receive hold: %0d cycles held, %0d words moved behind a hold", holds_seen, held_moves));

    // Close in mid traffic: both pins closed, no word lost on either side
    for (int i = 0; i < 20; i++) begin
      repeat ($urandom_range(40, 5)) @(posedge clk);
      #0.3 close = 1'b1;
      repeat ($urandom_range(6, 1)) @(posedge clk);
      #0.3 close = 1'b0;
    end
    repeat (20) @(posedge clk);
    if (close_cycles < 20)
      fail($sformatf("close: %0d cycles closed", close_cycles));

    // Reset in mid traffic, then again under stalls
    rx_stall_pct = 20;
    tx_stall_pct = 30;
    tx_idle_pct = 10;
    run_reset();
    repeat (500) @(posedge clk);
    tx_stall_pct = 100;
    repeat (6) @(posedge clk);
    run_reset();
    tx_stall_pct = 30;
    repeat (500) @(posedge clk);

    // Drain
    rx_stall_pct = 100;
    tx_idle_pct = 100;
    tx_stall_pct = 0;
    repeat (20) @(posedge clk);
    if (tx_expect.size() != 0)
      fail($sformatf("%0d transmit words never sent", tx_expect.size()));

    $display("rx words moved %0d seen %0d, tx words taken %0d sent %0d, dropped by reset rx %0d tx %0d",
             rx_moved, rx_seen, tx_moved, tx_sent, rx_dropped_by_reset, tx_dropped_by_reset);
    $display("cycles held %0d with %0d words moved, cycles closed %0d", holds_seen, held_moves, close_cycles);
    if (errors == 0 && rx_seen > 5000 && tx_sent > 5000)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("watchdog expired");
    $display("FAIL");
    $finish;
  end

endmodule
