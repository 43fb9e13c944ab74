// Unit testbench of the TX path behind the link port: entries from both
// queues, pool payloads read with the pool's latency, back-to-back packets
// without idle link cycles, keep and eop rules, pool_sending, handoff latency
// and link resets in mid packet
module link_tx_tb;
  import vhub_pkg::*;

  logic         clk = 1'b0;
  logic         clk_link = 1'b0;
  logic         reset = 1'b1;
  logic         link_request = 1'b1;
  logic         link_quiesce;
  logic         link_reset;
  logic         link_down = 1'b1;
  logic [1:0]   link_phase = 2'd0;

  logic         resp_valid = 1'b0;
  logic         resp_ready;
  logic [63:0]  resp_word0;
  logic [63:0]  resp_word1;
  logic [1:0]   resp_source;
  logic [6:0]   resp_first_page;
  logic [10:0]  resp_length;
  logic         hub_resp_valid = 1'b0;
  logic         hub_resp_ready;
  logic [63:0]  hub_resp_word0;
  logic [63:0]  hub_resp_word1;
  logic [1:0]   hub_resp_source;
  logic [6:0]   hub_resp_first_page;
  logic [10:0]  hub_resp_length;
  logic [127:0] hub_short_data;
  logic         pool_sending;
  logic         pool_rd_valid;
  logic [10:0]  pool_rd_addr;
  logic         pool_rd_ready = 1'b0;
  logic [127:0] pool_rd_data;
  logic         pool_rd_data_valid = 1'b0;
  logic [6:0]   next_query_tx;
  logic [6:0]   next_page_tx;
  logic         tx_word_valid;
  logic [63:0]  tx_word_data;
  logic [7:0]   tx_word_keep;
  logic         tx_word_sop;
  logic         tx_word_eop;
  logic         tx_word_ready;

  logic [63:0]  link_rx_data = '0;
  logic [7:0]   link_rx_keep = '0;
  logic         link_rx_sop = 1'b0;
  logic         link_rx_eop = 1'b0;
  logic         link_rx_error = 1'b0;
  logic         link_rx_valid = 1'b0;
  logic         link_rx_ready;
  logic         rx_ready;
  logic [63:0]  link_tx_data;
  logic [7:0]   link_tx_keep;
  logic         link_tx_sop;
  logic         link_tx_eop;
  logic         link_tx_error;
  logic         link_tx_valid;
  logic         link_tx_ready = 1'b1;
  logic         rx_word_valid;
  logic [63:0]  rx_word_data;
  logic [7:0]   rx_word_keep;
  logic         rx_word_sop;
  logic         rx_word_eop;
  logic         rx_word_error;

  vhub_tx_path dut (.*);

  vhub_link_port port (
    .clk(clk_link),
    .reset(link_reset),
    .quiesce_next(link_request | link_reset),
    .quiesce(link_quiesce),
    .close(1'b0),
    .rx_hold(1'b0),
    .*
  );

  // Both clocks from one process, so their shared edges fall in one step
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      if (link_phase == 2'd3)
        clk_link = 1'b1;
      else if (link_phase == 2'd1)
        clk_link = 1'b0;
      #0.5;
      clk = 1'b0;
    end
  end

  always_ff @(posedge clk)
    link_phase <= link_phase + 2'd1;

  // Link reset synchronizer model and the core's copy of it
  always_ff @(posedge clk_link) begin
    link_quiesce <= link_request | link_reset;
    link_reset <= link_quiesce & link_request;
  end

  always_ff @(posedge clk) begin
    if (link_phase == 2'd0)
      link_down <= link_reset;
  end

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Pool model: fixed contents, page chains, data 3 cycles after acceptance
  logic [127:0] pool [2048];
  logic [6:0]   next_pointer [128];
  int           free_pages [$];
  int           pool_ready_pct = 75;
  int           pool_hold = 0;
  int           pool_hold_max = 4;
  logic [10:0]  read_pipe [3];
  logic [2:0]   read_pipe_valid = '0;

  assign next_page_tx = next_pointer[next_query_tx];

  // Entries
  typedef struct {
    int          id;
    bit          hub;
    logic [63:0] word0;
    logic [63:0] word1;
    logic [1:0]  source;
    logic [6:0]  first_page;
    logic [10:0] length;
    logic [127:0] short_data;
    logic [73:0] words [$];
    int          pages [$];
  } entry_t;

  entry_t pe_queue [$];
  entry_t hub_queue [$];
  entry_t pe_expect [$];
  entry_t hub_expect [$];
  entry_t sending [$];
  int     next_id = 1;
  int     hub_early_id = 0;
  int     words_sent = 0;
  int     packets_done = 0;
  int     pool_packets = 0;
  int     short_packets = 0;
  int     hub_packets = 0;
  int     idle_link_cycles = 0;
  bit     count_idle = 0;
  int     window_cycles = 0;
  int     max_handoff = 0;
  bit     measure_latency = 0;
  int     latency_start = -1;
  bit     pool_owed = 0;
  int     pool_sending_cycles = 0;

  function automatic entry_t make_entry(input bit hub);
    entry_t e;
    int r;
    int words;
    logic [127:0] word;
    e.id = next_id;
    next_id++;
    e.hub = hub;
    e.word0 = {$urandom, $urandom};
    e.word0[63:53] = 11'(e.id);
    e.word0[52] = hub;
    r = $urandom_range(99);
    e.words.delete();
    e.pages.delete();
    if (hub) begin
      e.source = (r < 70) ? 2'd2 : 2'd0;
      e.length = (e.source == 2'd2) ? 11'($urandom_range(16)) : 11'd0;
      e.short_data = {$urandom, $urandom, $urandom, $urandom};
    end else begin
      e.source = (r < 30) ? 2'd0 : 2'd1;
      if (e.source == 2'd1)
        e.length = ($urandom_range(99) < 30) ? 11'($urandom_range(1024, 200)) : 11'($urandom_range(40));
      else
        e.length = 11'd0;
      e.short_data = '0;
    end
    e.first_page = 7'd0;
    e.word1 = {$urandom, $urandom};
    e.word1[10:0] = e.length;
    words = (e.length + 7) / 8;
    if (e.source == 2'd0)
      words = 0;
    e.words.push_back({e.word0, 8'hff, 1'b1, 1'b0});
    e.words.push_back({e.word1, 8'hff, 1'b0, (words == 0)});
    if (e.source == 2'd1 && e.length != 0) begin
      int pages;
      pages = (e.length + 255) / 256;
      for (int p = 0; p < pages; p++)
        e.pages.push_back(free_pages.pop_front());
      for (int p = 0; p + 1 < pages; p++)
        next_pointer[e.pages[p]] = 7'(e.pages[p + 1]);
      e.first_page = 7'(e.pages[0]);
    end
    for (int i = 0; i < words; i++) begin
      logic [7:0] keep;
      logic [63:0] data;
      if (e.source == 2'd1) begin
        word = pool[{7'(e.pages[i / 32]), 4'((i % 32) / 2)}];
      end else begin
        word = e.short_data;
      end
      data = (i % 2 == 1) ? word[127:64] : word[63:0];
      keep = 8'hff;
      if (i == words - 1 && e.length % 8 != 0)
        keep = 8'hff >> (8 - e.length % 8);
      e.words.push_back({data, keep, 1'b0, (i == words - 1)});
    end
    return e;
  endfunction

  // Queue heads, changed just after the edge
  always @(posedge clk) begin
    #0.1;
    resp_valid = (pe_queue.size() != 0);
    if (resp_valid) begin
      resp_word0 = pe_queue[0].word0;
      resp_word1 = pe_queue[0].word1;
      resp_source = pe_queue[0].source;
      resp_first_page = pe_queue[0].first_page;
      resp_length = pe_queue[0].length;
    end else begin
      {resp_word0, resp_word1, resp_source, resp_first_page, resp_length} = 'x;
    end
    hub_resp_valid = (hub_queue.size() != 0);
    if (hub_resp_valid) begin
      hub_resp_word0 = hub_queue[0].word0;
      hub_resp_word1 = hub_queue[0].word1;
      hub_resp_source = hub_queue[0].source;
      hub_resp_first_page = hub_queue[0].first_page;
      hub_resp_length = hub_queue[0].length;
      hub_short_data = hub_queue[0].short_data;
    end else begin
      {hub_resp_word0, hub_resp_word1, hub_resp_source, hub_resp_first_page, hub_resp_length} = 'x;
      hub_short_data = 'x;
    end
    if (measure_latency && resp_valid && latency_start == -1)
      latency_start = cycle;

    // Pool requestor 1: refused for up to pool_hold_max cycles in a row
    if (pool_hold > 0) begin
      pool_hold--;
      pool_rd_ready = 1'b0;
      if (pool_hold == 0)
        pool_hold = -1;
    end else if (pool_hold == 0 && $urandom_range(99) >= pool_ready_pct) begin
      pool_hold = $urandom_range(pool_hold_max - 1);
      pool_rd_ready = 1'b0;
      if (pool_hold == 0)
        pool_hold = -1;
    end else begin
      pool_hold = 0;
      pool_rd_ready = 1'b1;
    end
    pool_rd_data_valid = read_pipe_valid[2];
    pool_rd_data = read_pipe_valid[2] ? pool[read_pipe[2]] : 'x;
  end

  // Monitors, at the falling edge
  always @(negedge clk) begin
    cycle++;

    // pool_sending: 1 from the cycle after a pool entry with payload is taken
    // until its last word enters the handoff register, which shows at the
    // next edge
    if (pool_owed && link_phase == 2'd3 && tx_word_valid && tx_word_eop)
      pool_owed = 0;
    if (link_down) begin
      pool_owed = 0;
    end else if (!reset) begin
      if (pool_sending !== pool_owed)
        fail($sformatf("pool_sending %b, expected %b", pool_sending, pool_owed));
      if (pool_sending === 1'b1)
        pool_sending_cycles++;
    end

    // Queues
    if (resp_valid & resp_ready) begin
      if (!link_down)
        pe_expect.push_back(pe_queue[0]);
      if (!link_down && pe_queue[0].source == 2'd1 && pe_queue[0].length != 0)
        pool_owed = 1;
      else
        foreach (pe_queue[0].pages[p]) free_pages.push_back(pe_queue[0].pages[p]);
      void'(pe_queue.pop_front());
    end
    if (hub_resp_valid & hub_resp_ready) begin
      if (!link_down && hub_queue[0].id != hub_early_id)
        hub_expect.push_back(hub_queue[0]);
      void'(hub_queue.pop_front());
    end

    // Pool read pipeline: accepted now, data valid three cycles later
    read_pipe[2] = read_pipe[1];
    read_pipe[1] = read_pipe[0];
    read_pipe[0] = pool_rd_addr;
    read_pipe_valid = {read_pipe_valid[1:0], pool_rd_valid & pool_rd_ready};

    // Handoff latency for a lone entry
    if (measure_latency && latency_start >= 0 && tx_word_valid && tx_word_sop && link_phase == 2'd3) begin
      int handoff;
      handoff = cycle - latency_start - 1;
      if (handoff > max_handoff)
        max_handoff = handoff;
      latency_start = -2;
    end

    // Link pins
    if (clk_link == 1'b0 && link_phase == 2'd3) begin
      if (count_idle) begin
        window_cycles++;
        if (!(link_tx_valid & link_tx_ready)) begin
          idle_link_cycles++;
          if (idle_link_cycles < 4)
            $display("idle link cycle at %0d", cycle);
        end
      end
      if (link_tx_valid & link_tx_ready & ~link_reset)
        check_word({link_tx_data, link_tx_keep, link_tx_sop, link_tx_eop});
      if (link_tx_error !== 1'b0)
        fail("link_tx_error is not 0");
    end

    if (!reset && $isunknown({resp_ready, hub_resp_ready, pool_rd_valid, tx_word_valid, pool_sending}))
      fail("control output unknown");
  end

  task automatic check_word(input logic [73:0] word);
    entry_t e;
    words_sent++;
    if (word[1]) begin
      // Start of packet: find the entry by its id, oldest of its queue
      logic [10:0] id;
      id = word[73:63];
      if (sending.size() != 0)
        fail("sop inside a packet");
      sending.delete();
      if (word[62]) begin
        // A short payload entry is taken only after its last word
        if (hub_expect.size() != 0 && hub_expect[0].id == id) begin
          sending.push_back(hub_expect.pop_front());
        end else if (hub_expect.size() == 0 && hub_queue.size() != 0 && hub_queue[0].id == id) begin
          sending.push_back(hub_queue[0]);
          hub_early_id = id;
        end else begin
          fail($sformatf("hub packet %0d out of order", id));
          return;
        end
      end else begin
        if (pe_expect.size() == 0 || pe_expect[0].id != id) begin
          fail($sformatf("packet %0d out of order", id));
          return;
        end
        sending.push_back(pe_expect.pop_front());
      end
    end
    if (sending.size() == 0) begin
      fail("word outside a packet");
      return;
    end
    if (word !== sending[0].words[0])
      fail($sformatf("packet %0d word differs: %h, expected %h", sending[0].id, word, sending[0].words[0]));
    void'(sending[0].words.pop_front());
    if (sending[0].words.size() == 0) begin
      packets_done++;
      if (sending[0].hub)
        hub_packets++;
      if (sending[0].source == 2'd1 && sending[0].length != 0)
        pool_packets++;
      if (sending[0].source == 2'd2 && sending[0].length != 0)
        short_packets++;
      foreach (sending[0].pages[p]) free_pages.push_back(sending[0].pages[p]);
      sending.delete();
    end
  endtask

  // Keep the queues fed
  int pe_depth = 0;
  int hub_pct = 0;
  always @(posedge clk) begin
    if (pe_queue.size() < pe_depth && free_pages.size() >= 4)
      pe_queue.push_back(make_entry(1'b0));
    if (hub_queue.size() < 1 && $urandom_range(999) < hub_pct)
      hub_queue.push_back(make_entry(1'b1));
  end

  task automatic link_reset_pulse();
    @(posedge clk_link);
    #0.1 link_request = 1'b1;
    repeat (8) @(posedge clk_link);
    // Everything accepted before the reset is dropped with it
    foreach (pe_expect[i]) foreach (pe_expect[i].pages[p]) free_pages.push_back(pe_expect[i].pages[p]);
    foreach (sending[i]) foreach (sending[i].pages[p]) free_pages.push_back(sending[i].pages[p]);
    pe_expect.delete();
    hub_expect.delete();
    sending.delete();
    #0.1 link_request = 1'b0;
    while (link_down !== 1'b0)
      @(posedge clk);
  endtask

  initial begin
    void'($value$plusargs("pool_hold_max=%d", pool_hold_max));
    for (int a = 0; a < 2048; a++)
      pool[a] = {$urandom, $urandom, $urandom, $urandom};
    for (int p = 0; p < 128; p++)
      free_pages.push_back(p);
    repeat (8) @(posedge clk);
    #0.1 reset = 1'b0;
    link_request = 1'b0;
    while (link_down !== 1'b0)
      @(posedge clk);
    repeat (8) @(posedge clk);

    // Sustained traffic from both queues with a busy pool: every link cycle
    // of the window carries a word
    pe_depth = 3;
    hub_pct = 20;
    repeat (400) @(posedge clk);
    count_idle = 1;
    repeat (4 * 4200) @(posedge clk);
    count_idle = 0;
    if (idle_link_cycles != 0)
      fail($sformatf("%0d idle link cycles in a window of %0d", idle_link_cycles, window_cycles));
    $display("FIGURE tx_words_per_kcycle %0d", 1000 * (window_cycles - idle_link_cycles) / window_cycles);

    // Stalls on link_tx_ready
    fork
      begin
        repeat (4 * 3000) begin
          @(posedge clk_link);
          #0.2 link_tx_ready = ($urandom_range(99) < 60);
        end
        #0.2 link_tx_ready = 1'b1;
      end
    join

    // Link resets in mid packet
    for (int i = 0; i < 6; i++) begin
      repeat ($urandom_range(600, 40)) @(posedge clk);
      link_reset_pulse();
    end
    repeat (2000) @(posedge clk);

    // Handoff latency of a lone entry, at every link phase
    pe_depth = 0;
    hub_pct = 0;
    repeat (3000) @(posedge clk);
    for (int i = 0; i < 16; i++) begin
      repeat (600 + i) @(posedge clk);
      measure_latency = 1;
      latency_start = -1;
      pe_queue.push_back(make_entry(1'b0));
      repeat (40) @(posedge clk);
      measure_latency = 0;
      if (latency_start != -2)
        fail("lone entry not handed over");
    end
    $display("longest handoff %0d core cycles from resp_valid", max_handoff);
    if (max_handoff > 4)
      fail("handoff later than 4 core cycles after resp_valid");

    repeat (2000) @(posedge clk);
    if (pe_expect.size() != 0 || hub_expect.size() != 0 || pe_queue.size() != 0)
      fail("entries left unsent");
    if (free_pages.size() != 128)
      fail($sformatf("%0d pages not returned", 128 - free_pages.size()));

    $display("words %0d, packets %0d (pool %0d, short %0d, hub %0d), cycles with pool_sending %0d",
             words_sent, packets_done, pool_packets, short_packets, hub_packets, pool_sending_cycles);
    if (errors == 0 && pool_packets > 200 && short_packets > 20 && pool_sending_cycles > 10000)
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
