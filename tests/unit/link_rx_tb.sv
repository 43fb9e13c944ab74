// Unit testbench of the RX path: back-to-back packets at line rate, random
// dispositions, pool writes with page chaining, framing and CRC errors, the
// receive hold under late dispositions, and link resets in mid packet
module link_rx_tb;
  import vhub_pkg::*;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         link_down = 1'b0;
  logic [1:0]   link_phase = 2'd0;
  logic         rx_word_valid = 1'b0;
  logic [63:0]  rx_word_data;
  logic [7:0]   rx_word_keep;
  logic         rx_word_sop;
  logic         rx_word_eop;
  logic         rx_word_error;
  logic         hdr_valid;
  logic [63:0]  hdr_word0;
  logic [63:0]  hdr_word1;
  logic         header_full = 1'b0;
  logic         rx_hold;
  logic         disp_valid = 1'b0;
  logic [1:0]   disp_kind;
  logic         eop_valid;
  logic [6:0]   eop_first_page;
  logic [2:0]   eop_page_count;
  logic [10:0]  eop_length;
  logic         eop_error;
  logic         eop_aborted;
  logic         hub_setup_valid;
  logic [63:0]  hub_setup_data;
  logic         pool_wr_valid;
  logic [10:0]  pool_wr_addr;
  logic [127:0] pool_wr_data;
  logic         pool_wr_ready = 1'b0;
  logic         alloc_a_take;
  logic         alloc_a_valid = 1'b0;
  logic [6:0]   alloc_a_page;
  logic         link_a_valid;
  logic [6:0]   link_a_from;
  logic [6:0]   link_a_to;

  vhub_rx_path dut (.*);

  always #0.5 clk = ~clk;

  // Link phase as the clock unit gives it; link-domain signals change at the
  // core edge that ends phase 3
  always @(posedge clk)
    link_phase <= link_phase + 2'd1;

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Packet under test
  typedef struct {
    logic [63:0] words [$];
    logic [7:0]  last_keep;
    bit          error;
    bit          needs_disposition;
    int          length;
    int          bytes_sent;
    bit          framing_error;
    bit          wire_bit11;
  } packet_t;

  typedef struct {
    int          kind;
    int          length;
    bit          error;
    bit          aborted;
    logic [7:0]  payload [$];
    int          disposition_time;
    bit          excess;
  } expect_t;

  packet_t     packets [$];
  expect_t     expected [$];
  int          next_to_announce = 0;
  packet_t     announced_headers [$];

  // Models of the pool and the allocator
  logic [127:0] pool [2048];
  logic [6:0]   next_pointer [128];
  int           free_pages [$];
  int           taken_pages [$];
  int           pool_ready_pct = 80;
  int           line_gap_pct = 0;
  int           excess_pct = 0;
  bit           sending = 1'b0;
  int           disp_delay_max = 12;
  int           header_full_pct = 0;
  bit           hold_at_edge = 1'b0;
  bit           port_ready = 1'b1;
  int           held_link_cycles = 0;
  int           late_dispositions = 0;

  int packets_sent = 0;
  int headers_seen = 0;
  int reports = 0;
  int reports_aborted = 0;
  int reports_error = 0;
  int pool_packets = 0;
  int hub_setups = 0;
  int excess_reports = 0;
  int hub_expected [$];
  logic [63:0] hub_data_expected [$];

  // Allocator: registered next free page, like allocation port A
  always @(posedge clk) begin
    #0.1;
    alloc_a_valid = (free_pages.size() != 0);
    alloc_a_page = (free_pages.size() != 0) ? 7'(free_pages[0]) : 7'd0;
    pool_wr_ready = ($urandom_range(99) < pool_ready_pct);
  end

  // Packet engine model: one disposition per data packet with payload,
  // 1 to 12 cycles after the header, in order
  int disposition_times [$];
  int disposition_kinds [$];
  int last_disposition = 0;

  function automatic int pick_kind(input int length);
    int r;
    r = $urandom_range(99);
    // Only an 8-byte SETUP payload reaches the hub, so shorter ones go there too
    if (length <= 8 && r < 30)
      return 2;
    if (length <= 1024 && r < 80)
      return 1;
    return 0;
  endfunction

  always @(negedge clk) begin
    cycle++;

    // Headers, in link order
    if (hdr_valid === 1'b1) begin
      packet_t p;
      headers_seen++;
      // The header leaves in the core cycle right after its capture
      if (link_phase != 2'd1)
        fail($sformatf("hdr_valid in link phase %0d", link_phase));
      if (announced_headers.size() == 0) begin
        fail("header with no packet sent");
      end else begin
        p = announced_headers.pop_front();
        if (hdr_word0 !== p.words[0] || hdr_word1 !== p.words[1])
          fail($sformatf("header words %h %h, expected %h %h", hdr_word0, hdr_word1, p.words[0], p.words[1]));
        if (p.needs_disposition) begin
          expect_t e;
          int delay;
          e.payload.delete();
          e.kind = pick_kind(p.length);
          e.length = p.bytes_sent;
          e.error = p.error | p.framing_error;
          e.aborted = 0;
          e.excess = p.words[1][11];
          for (int i = 2; i < p.words.size(); i++)
            for (int b = 0; b < 8; b++)
              e.payload.push_back(p.words[i][8*b +: 8]);
          delay = $urandom_range(disp_delay_max, 1);
          if (delay > 29)
            late_dispositions++;
          e.disposition_time = (cycle + delay > last_disposition + 1) ? cycle + delay : last_disposition + 1;
          last_disposition = e.disposition_time;
          disposition_times.push_back(e.disposition_time);
          disposition_kinds.push_back(e.kind);
          if (e.kind == 2 && p.length == 8 && p.words.size() == 3 && !e.error)
            hub_data_expected.push_back(p.words[2]);
          expected.push_back(e);
        end
      end
    end

    // End of packet reports
    if (eop_valid === 1'b1) begin
      expect_t e;
      reports++;
      if (expected.size() == 0) begin
        fail("eop report with no packet expected");
      end else begin
        e = expected.pop_front();
        if (eop_aborted !== e.aborted)
          fail($sformatf("eop_aborted %b, expected %b", eop_aborted, e.aborted));
        if (!e.aborted) begin
          if (eop_length !== 11'(e.length))
            fail($sformatf("eop_length %0d, expected %0d", eop_length, e.length));
          if (eop_error !== e.error)
            fail($sformatf("eop_error %b, expected %b", eop_error, e.error));
        end
        if (e.excess && !eop_aborted)
          excess_reports++;
        if (eop_aborted)
          reports_aborted++;
        if (eop_error)
          reports_error++;
        if (e.kind != 1 && eop_page_count != 0)
          fail("pages taken for a packet that is not for the pool");
        if (eop_page_count != 3'(taken_pages.size()))
          fail($sformatf("eop_page_count %0d, %0d pages taken", eop_page_count, taken_pages.size()));
        if (eop_page_count != 0 && eop_first_page !== 7'(taken_pages[0]))
          fail($sformatf("eop_first_page %0d is not the first page taken %0d (count %0d, aborted %b kind %0d len %0d)", eop_first_page, taken_pages[0], eop_page_count, eop_aborted, e.kind, e.length));
        if (e.kind == 1 && !e.aborted) begin
          int page;
          int bytes;
          pool_packets++;
          bytes = (e.length > e.payload.size()) ? e.payload.size() : e.length;
          if (eop_page_count != 3'((e.length + 255) / 256))
            fail($sformatf("%0d pages for %0d bytes", eop_page_count, e.length));
          page = eop_first_page;
          for (int i = 0; i < bytes; i++) begin
            if (i > 0 && i % 256 == 0) begin
              if (next_pointer[page] !== 7'(taken_pages[i / 256]))
                fail("page chain differs from the pages taken");
              page = next_pointer[page];
            end
            if (pool[{page[6:0], 4'(i / 16)}][8 * (i % 16) +: 8] !== e.payload[i]) begin
              fail($sformatf("pool byte %0d differs: %h vs %h, length %0d page %0d", i, pool[{page[6:0], 4'(i / 16)}][8 * (i % 16) +: 8], e.payload[i], e.length, page));
              break;
            end
          end
        end
        // The packet engine returns the pages
        while (taken_pages.size() != 0)
          free_pages.push_back(taken_pages.pop_front());
      end
    end

    // Pool and allocator, for the coming edge; after the report, whose pages
    // were all taken in earlier cycles
    if (alloc_a_take === 1'b1) begin
      if (!alloc_a_valid)
        fail("alloc_a_take without alloc_a_valid");
      taken_pages.push_back(alloc_a_page);
      void'(free_pages.pop_front());
    end
    if (link_a_valid === 1'b1)
      next_pointer[link_a_from] = link_a_to;
    if (pool_wr_valid & pool_wr_ready)
      pool[pool_wr_addr] = pool_wr_data;

    if (hub_setup_valid === 1'b1) begin
      hub_setups++;
      if (hub_data_expected.size() == 0)
        fail("hub_setup_valid not expected");
      else if (hub_setup_data !== hub_data_expected.pop_front())
        fail("hub_setup_data differs");
    end

    // Link reset: every announced packet that is not reported is aborted
    if (link_down) begin
      for (int i = 0; i < expected.size(); i++)
        expected[i].aborted = 1;
      hub_data_expected.delete();
    end

    if ($isunknown({hdr_valid, eop_valid, hub_setup_valid, pool_wr_valid, alloc_a_take, link_a_valid, rx_hold}) && !reset)
      fail("control output unknown");

    // Receive hold: 6 or more payload words queued, or the header FIFO full
    if (!reset && rx_hold !== ((dut.fifo_count >= 4'd6) | header_full))
      fail($sformatf("rx_hold %b with %0d payload words queued and header_full %b", rx_hold, dut.fifo_count, header_full));

    // Value that the link port's ready register takes at the coming link edge
    if (link_phase == 2'd3)
      hold_at_edge = rx_hold;
  end

  // Header FIFO of the packet engine, full now and then
  always @(posedge clk) begin
    #0.1;
    if (link_phase == 2'd1)
      header_full = ($urandom_range(99) < header_full_pct);
  end

  // Dispositions, driven after the edge
  always @(posedge clk) begin
    #0.1;
    disp_valid = 1'b0;
    if (disposition_times.size() != 0 && disposition_times[0] <= cycle) begin
      void'(disposition_times.pop_front());
      disp_valid = 1'b1;
      disp_kind = 2'(disposition_kinds.pop_front());
    end
  end

  // Link port model: one word per link cycle, held for the whole link cycle.
  // A word moves only while the port's ready register is 1, which loads
  // ~rx_hold at every link edge, so one word still follows a hold.
  packet_t current;
  int      word_position = -1;
  bit      cut_packet = 0;

  function automatic packet_t make_packet();
    packet_t p;
    int r;
    int words;
    logic [63:0] w0;
    r = $urandom_range(99);
    w0 = {$urandom, $urandom};
    w0[63:53] = '0;
    p.error = 0;
    p.framing_error = 0;
    p.wire_bit11 = 0;
    p.last_keep = 8'hff;
    if (r < 25) begin
      // Transaction packet
      w0[4:0] = TYPE_TP;
      p.length = 0;
    end else if (r < 30) begin
      // Unknown type
      w0[4:0] = 5'h1f;
      p.length = $urandom_range(64);
    end else if (r < 35) begin
      w0[4:0] = TYPE_DPH;
      p.length = 0;
    end else if (r < 50) begin
      w0[4:0] = TYPE_DPH;
      p.length = ($urandom_range(99) < 70) ? 8 : $urandom_range(7, 1);
    end else begin
      w0[4:0] = TYPE_DPH;
      p.length = ($urandom_range(99) < 20) ? $urandom_range(1024, 700) : $urandom_range(80, 1);
    end
    p.words.push_back(w0);
    p.words.push_back({53'd0, 11'(p.length)});
    p.needs_disposition = (w0[4:0] == TYPE_DPH) && (p.length != 0);
    words = (p.length + 7) / 8;
    if (w0[4:0] != TYPE_DPH)
      words = 0;
    p.bytes_sent = p.length;
    // Occasionally a packet with the wrong number of words
    if (p.needs_disposition && $urandom_range(99) < 5) begin
      p.framing_error = 1;
      if (words > 1 && $urandom_range(1)) begin
        words = words - 1;
        p.bytes_sent = words * 8;
      end else begin
        words = words + 1;
        p.bytes_sent = (words - 1) * 8;
      end
    end else if (p.needs_disposition) begin
      p.error = ($urandom_range(99) < 10);
      if (p.length % 8 != 0)
        p.last_keep = 8'hff >> (8 - p.length % 8);
    end
    // Payload after a header of length 0: flagged in bit 11 of header word 1,
    // and ended with an error at its first word, which alone is reported. The
    // host's reserved bit 11 never reaches the packet engine.
    if (excess_pct != 0)
      p.wire_bit11 = 1'($urandom_range(1));
    if (w0[4:0] == TYPE_DPH && excess_pct != 0 && $urandom_range(99) < excess_pct) begin
      p.length = 0;
      p.words[1] = {52'd0, 1'b1, 11'd0};
      words = $urandom_range(3, 1);
      p.needs_disposition = 1;
      p.error = 0;
      p.framing_error = 1;
      p.last_keep = 8'hff;
      p.bytes_sent = 8;
    end
    for (int i = 0; i < words; i++)
      p.words.push_back({$urandom, $urandom});
    // A packet longer than its header reports the words up to its length
    if (p.framing_error && p.bytes_sent < p.length)
      p.last_keep = 8'hff;
    return p;
  endfunction

  always @(posedge clk) begin
    if (link_phase == 2'd3) begin
      #0.1;
      rx_word_valid = 1'b0;
      if (!port_ready && !link_down)
        held_link_cycles++;
      if (port_ready & (sending | (word_position >= 0)) & ~link_down & ($urandom_range(99) >= line_gap_pct)) begin
        if (word_position < 0) begin
          current = make_packet();
          word_position = 0;
          packets_sent++;
        end
        rx_word_valid = 1'b1;
        rx_word_data = current.words[word_position];
        if (word_position == 1)
          rx_word_data[11] = current.wire_bit11;
        rx_word_sop = (word_position == 0);
        rx_word_eop = (word_position == current.words.size() - 1);
        rx_word_keep = rx_word_eop ? current.last_keep : 8'hff;
        rx_word_error = rx_word_eop & current.error;
        if (word_position == 1)
          announced_headers.push_back(current);
        word_position++;
        if (word_position == current.words.size())
          word_position = -1;
      end
      port_ready = ~hold_at_edge;
    end
  end

  task automatic link_reset_pulse(input int length);
    // Taken at the end of link phase 0, like the clock unit's copy
    while (link_phase != 2'd0)
      @(posedge clk);
    @(posedge clk);
    #0.1 link_down = 1'b1;
    // The packet on the wire is cut
    word_position = -1;
    repeat (length) @(posedge clk);
    #0.1 link_down = 1'b0;
  endtask

  initial begin
    for (int i = 0; i < 128; i++)
      free_pages.push_back(i);
    repeat (8) @(posedge clk);
    #0.1 reset = 1'b0;
    @(posedge clk);
    if ($isunknown({hdr_valid, eop_valid, hub_setup_valid, pool_wr_valid, alloc_a_take, link_a_valid}))
      fail("control output unknown after reset");

    // Back-to-back packets at line rate with a busy pool
    sending = 1;
    repeat (40000) @(posedge clk);

    // Gaps on the link and a slower pool
    line_gap_pct = 30;
    pool_ready_pct = 50;
    repeat (8000) @(posedge clk);

    // Late dispositions and a full header FIFO now and then: the hold keeps
    // every word, so packets are reported as sent
    line_gap_pct = 0;
    pool_ready_pct = 80;
    disp_delay_max = 80;
    header_full_pct = 10;
    repeat (8000) @(posedge clk);
    disp_delay_max = 12;
    header_full_pct = 0;
    repeat (1000) @(posedge clk);

    // Link resets in mid traffic
    line_gap_pct = 0;
    pool_ready_pct = 80;
    for (int i = 0; i < 12; i++) begin
      repeat ($urandom_range(400, 20)) @(posedge clk);
      link_reset_pulse(32);
    end
    repeat (4000) @(posedge clk);

    // Headers of length 0 followed by payload, with gaps and link resets
    excess_pct = 40;
    line_gap_pct = 10;
    for (int i = 0; i < 4; i++) begin
      repeat ($urandom_range(3000, 1000)) @(posedge clk);
      link_reset_pulse(32);
    end
    repeat (2000) @(posedge clk);

    // Drain
    sending = 0;
    repeat (1000) @(posedge clk);
    if (expected.size() != 0)
      fail($sformatf("%0d packets never reported", expected.size()));
    if (free_pages.size() != 128)
      fail($sformatf("%0d pages lost", 128 - free_pages.size()));

    $display("packets %0d, headers %0d, reports %0d (%0d aborted, %0d with error), pool packets %0d, setups %0d",
             packets_sent, headers_seen, reports, reports_aborted, reports_error, pool_packets, hub_setups);
    $display("reports of payload after a length of 0: %0d", excess_reports);
    $display("link cycles held %0d, dispositions later than 29 cycles %0d", held_link_cycles, late_dispositions);
    if (errors == 0 && reports_aborted > 5 && pool_packets > 250 && hub_setups > 15 && excess_reports > 20
        && held_link_cycles > 100)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #120000;
    $display("watchdog expired");
    $display("FAIL");
    $finish;
  end

endmodule
