// Self-checking top-level testbench of vhub
`timescale 1ns/1ps

module vhub_tb;
  import vhub_pkg::*;
  import vhub_ref_pkg::*;

  // Clocks, resets and test pins
  real period_ns = 1.0;
  logic clk_core = 0;
  logic scan_clk = 0;
  logic rst_core_n = 0;
  logic rst_bus_n = 0;
  logic rst_link_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire clk_bus_out;
  wire clk_link_out;

  // Link
  wire [63:0] link_rx_data;
  wire [7:0] link_rx_keep;
  wire link_rx_sop;
  wire link_rx_eop;
  wire link_rx_error;
  wire link_rx_valid;
  wire link_rx_ready;
  wire [63:0] link_tx_data;
  wire [7:0] link_tx_keep;
  wire link_tx_sop;
  wire link_tx_eop;
  wire link_tx_error;
  wire link_tx_valid;
  wire link_tx_ready;

  // AXI4
  wire [3:0] axi_awid;
  wire [39:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire axi_awvalid;
  wire axi_awready;
  wire [127:0] axi_wdata;
  wire [15:0] axi_wstrb;
  wire axi_wlast;
  wire axi_wvalid;
  wire axi_wready;
  wire [3:0] axi_bid;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  wire axi_bready;
  wire [3:0] axi_arid;
  wire [39:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire axi_arvalid;
  wire axi_arready;
  wire [3:0] axi_rid;
  wire [127:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rlast;
  wire axi_rvalid;
  wire axi_rready;

  // Messages
  wire [63:0] msg_in_data;
  wire msg_in_last;
  wire msg_in_valid;
  wire msg_in_ready;
  wire [63:0] msg_out_data;
  wire msg_out_last;
  wire msg_out_valid;
  wire msg_out_ready;

  wire link_down_pins = !rst_link_n || !rst_core_n;
  wire bus_down_pins = !rst_bus_n || !rst_core_n;

  vhub dut (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .clk_bus_out   (clk_bus_out),
    .clk_link_out  (clk_link_out),
    .rst_core_n    (rst_core_n),
    .rst_bus_n     (rst_bus_n),
    .rst_link_n    (rst_link_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .link_rx_data  (link_rx_data),
    .link_rx_keep  (link_rx_keep),
    .link_rx_sop   (link_rx_sop),
    .link_rx_eop   (link_rx_eop),
    .link_rx_error (link_rx_error),
    .link_rx_valid (link_rx_valid),
    .link_rx_ready (link_rx_ready),
    .link_tx_data  (link_tx_data),
    .link_tx_keep  (link_tx_keep),
    .link_tx_sop   (link_tx_sop),
    .link_tx_eop   (link_tx_eop),
    .link_tx_error (link_tx_error),
    .link_tx_valid (link_tx_valid),
    .link_tx_ready (link_tx_ready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .msg_in_data   (msg_in_data),
    .msg_in_last   (msg_in_last),
    .msg_in_valid  (msg_in_valid),
    .msg_in_ready  (msg_in_ready),
    .msg_out_data  (msg_out_data),
    .msg_out_last  (msg_out_last),
    .msg_out_valid (msg_out_valid),
    .msg_out_ready (msg_out_ready)
  );

  vhub_tb_link host (
    .clk          (clk_link_out),
    .domain_reset (link_down_pins),
    .rx_data      (link_rx_data),
    .rx_keep      (link_rx_keep),
    .rx_sop       (link_rx_sop),
    .rx_eop       (link_rx_eop),
    .rx_error     (link_rx_error),
    .rx_valid     (link_rx_valid),
    .rx_ready     (link_rx_ready),
    .tx_data      (link_tx_data),
    .tx_keep      (link_tx_keep),
    .tx_sop       (link_tx_sop),
    .tx_eop       (link_tx_eop),
    .tx_error     (link_tx_error),
    .tx_valid     (link_tx_valid),
    .tx_ready     (link_tx_ready)
  );

  vhub_tb_axi_mem memory (
    .clk     (clk_bus_out),
    .reset   (bus_down_pins),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  vhub_tb_mailbox mailbox (
    .clk       (clk_bus_out),
    .reset     (bus_down_pins),
    .in_data   (msg_in_data),
    .in_last   (msg_in_last),
    .in_valid  (msg_in_valid),
    .in_ready  (msg_in_ready),
    .out_data  (msg_out_data),
    .out_last  (msg_out_last),
    .out_valid (msg_out_valid),
    .out_ready (msg_out_ready)
  );

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
  end

  always #(period_ns / 2.0) clk_core = ~clk_core;
  always #5.0 scan_clk = ~scan_clk;

  // Cycle counts shared with the reference model
  always @(posedge clk_core)
    core_now = core_now + 1;
  always @(posedge clk_link_out)
    link_now = link_now + 1;
  always @(posedge clk_bus_out)
    bus_now = bus_now + 1;

  // Monitors
  // Nothing is judged before the first reset has acted (monitoring is 0 until then).

  bit monitoring = 0;
  int link_pin_edges = 0;
  int core_pin_link_edges = 0;
  longint link_closed_until = -1;
  int bus_pin_edges = 0;
  int core_pin_bus_edges = 0;
  longint bus_closed_until = -1;
  int core_low_cycles = 0;
  int core_high_cycles = 0;
  logic bus_clock_before = 0;
  real last_bus_rise = 0.0;
  real last_link_rise = 0.0;

  always @(posedge clk_link_out) begin
    link_pin_edges = rst_link_n ? 0 : link_pin_edges + 1;
    core_pin_link_edges = rst_core_n ? 0 : core_pin_link_edges + 1;
    if (link_pin_edges >= 4)
      link_closed_until = link_now + 2;
    if (core_pin_link_edges >= 6)
      link_closed_until = link_now + 3;
  end

  always @(posedge clk_bus_out) begin
    bus_pin_edges = rst_bus_n ? 0 : bus_pin_edges + 1;
    core_pin_bus_edges = rst_core_n ? 0 : core_pin_bus_edges + 1;
    if (bus_pin_edges >= 4)
      bus_closed_until = bus_now + 2;
    if (core_pin_bus_edges >= 8)
      bus_closed_until = bus_now + 3;
  end

  // After rst_core_n rises the ports stay closed through the context clear (256 core
  // cycles) and open at most 270 core cycles after the rise. The edge on which a waiting
  // word can first move is kept for the runs.
  localparam longint CLEAR_CYCLES = 256;
  localparam longint PORT_OPEN_BOUND = 270;
  longint core_rise = -1;
  bit link_open_seen = 1;
  bit bus_open_seen = 1;
  bit open_late_reported = 0;
  longint link_open_edge = -1;
  longint bus_open_edge = -1;

  always @(posedge rst_core_n) begin
    core_rise = core_now;
    link_open_seen = 0;
    bus_open_seen = 0;
    open_late_reported = 0;
  end

  function automatic bit in_context_clear();
    return core_rise >= 0 && rst_core_n && core_now - core_rise < CLEAR_CYCLES;
  endfunction

  always @(negedge clk_link_out)
    if (!link_open_seen && rst_core_n && link_rx_ready === 1) begin
      link_open_seen = 1;
      link_open_edge = link_now + 1;
      note($sformatf("link_rx_ready open %0d core cycles after rst_core_n rose", core_now - core_rise));
    end

  always @(negedge clk_bus_out)
    if (!bus_open_seen && rst_core_n && msg_in_ready === 1) begin
      bus_open_seen = 1;
      bus_open_edge = bus_now + 1;
      note($sformatf("msg_in_ready open %0d core cycles after rst_core_n rose", core_now - core_rise));
    end

  always @(negedge clk_core)
    if (monitoring && !open_late_reported && core_rise >= 0 && rst_core_n && core_now - core_rise > PORT_OPEN_BOUND &&
        (!link_open_seen || !bus_open_seen)) begin
      fail($sformatf("%s still closed %0d core cycles after rst_core_n rose", !link_open_seen ? "link_rx_ready" :
                     "msg_in_ready", PORT_OPEN_BOUND));
      open_late_reported = 1;
    end

  // Handshakes stay closed while the logic behind a port is in reset
  always @(negedge clk_link_out)
    if (monitoring && (link_now + 1 <= link_closed_until || in_context_clear())) begin
      if (link_rx_ready !== 0 || link_tx_valid !== 0)
        fail($sformatf("link handshake open while the link domain is in reset (rx_ready %b, tx_valid %b, %0d edges before the end of the closed window)",
                       link_rx_ready, link_tx_valid, link_closed_until - link_now - 1));
    end

  always @(negedge clk_bus_out)
    if (monitoring && (bus_now + 1 <= bus_closed_until || in_context_clear())) begin
      if (axi_awvalid !== 0 || axi_wvalid !== 0 || axi_arvalid !== 0 || axi_rready !== 0 || axi_bready !== 0 ||
          msg_in_ready !== 0 || msg_out_valid !== 0)
        fail($sformatf("bus handshake open while the bus domain is in reset (awvalid %b wvalid %b arvalid %b rready %b bready %b msg_in_ready %b msg_out_valid %b, %0d edges before the end of the closed window)",
                       axi_awvalid, axi_wvalid, axi_arvalid, axi_rready, axi_bready, msg_in_ready, msg_out_valid,
                       bus_closed_until - bus_now - 1));
    end

  // Divided clocks: in phase, at their periods, and stopped low in a long core reset.
  // The stop can take 40 core cycles from the pin (see the testbench document), so it is
  // judged on the falling edge after that.
  localparam int CLOCK_STOP_CYCLES = 41;

  always @(negedge clk_core) begin
    bus_clock_before = clk_bus_out;
    core_low_cycles = rst_core_n ? 0 : core_low_cycles + 1;
    core_high_cycles = rst_core_n ? core_high_cycles + 1 : 0;
    if (monitoring && core_low_cycles >= CLOCK_STOP_CYCLES && (clk_bus_out !== 0 || clk_link_out !== 0))
      fail($sformatf("divided clocks still running %0d core cycles into the core reset", CLOCK_STOP_CYCLES));
  end

  always @(posedge clk_link_out) begin
    if (monitoring && !(clk_bus_out === 1 && bus_clock_before === 0))
      fail("clk_link_out rose without a rising clk_bus_out");
    if (monitoring && core_high_cycles > 16 && last_link_rise > 0.0 &&
        ($realtime - last_link_rise) > 4.01 * period_ns)
      fail($sformatf("clk_link_out period %0.3f ns", $realtime - last_link_rise));
    last_link_rise = $realtime;
  end

  always @(posedge clk_bus_out) begin
    if (monitoring && core_high_cycles > 16 && last_bus_rise > 0.0 &&
        (($realtime - last_bus_rise) > 2.01 * period_ns || ($realtime - last_bus_rise) < 1.99 * period_ns))
      fail($sformatf("clk_bus_out period %0.3f ns", $realtime - last_bus_rise));
    last_bus_rise = $realtime;
  end

  // Trace of the reset pins and the clock restart
  always @(rst_core_n or rst_bus_n or rst_link_n)
    note($sformatf("reset pins core %b bus %b link %b", rst_core_n, rst_bus_n, rst_link_n));

  always @(posedge clk_link_out)
    if (core_high_cycles > 0 && core_high_cycles < 400 && link_pin_edges == 0 && verbose)
      note($sformatf("clk_link_out edge %0d cycles after the core reset", core_high_cycles));

  // Scoreboard watchdogs, once a link cycle
  always @(negedge clk_link_out)
    if (monitoring && model != null)
      model.watch();

  // Firmware: messages, rings and descriptors

  function automatic message make_message(logic [63:0] word0);
    message m;
    m = new();
    m.words.push_back(word0);
    return m;
  endfunction

  task automatic wait_bus(int cycles);
    repeat (cycles) @(posedge clk_bus_out);
  endtask

  task automatic wait_link(int cycles);
    repeat (cycles) @(posedge clk_link_out);
  endtask

  task automatic wait_mailbox();
    while (!mailbox.idle())
      @(posedge clk_bus_out);
    wait_bus(16);
  endtask

  task automatic wait_config_done();
    longint limit;
    limit = bus_now + 2000;
    while (!mailbox.idle() && bus_now < limit)
      @(posedge clk_bus_out);
    while (model.config_expect.size() > 0 && bus_now < limit)
      @(posedge clk_bus_out);
  endtask

  task automatic connect_device(int device, logic [6:0] address);
    message m;
    m = make_message({41'h0, 1'b1, 5'h0, 3'(device), MSG_PORT_CONNECT});
    mailbox.send(m);
    m = make_message({41'h0, address, 5'h0, 3'(device), MSG_SET_DEVICE_ADDRESS});
    mailbox.send(m);
    wait_mailbox();
  endtask

  task automatic disconnect_device(int device);
    mailbox.send(make_message({47'h0, 1'b0, 5'h0, 3'(device), MSG_PORT_CONNECT}));
    wait_mailbox();
  endtask

  task automatic load_hub_descriptor();
    message m;
    logic [63:0] second;
    logic [63:0] third;
    for (int i = 0; i < 12; i++)
      model.hub_descriptor[i] = (i == 0) ? 8'd12 : (i == 1) ? 8'h2A : 8'(8'h30 + i * 7);
    second = '0;
    third = '0;
    for (int i = 0; i < 8; i++)
      second[8 * i +: 8] = model.hub_descriptor[i];
    for (int i = 0; i < 4; i++)
      third[8 * i +: 8] = model.hub_descriptor[8 + i];
    m = make_message({56'h0, MSG_HUB_DESCRIPTOR});
    m.words.push_back(second);
    m.words.push_back(third);
    mailbox.send(m);
    wait_mailbox();
  endtask

  // Configure an endpoint and wait for CONFIG_DONE; returns the predicted acceptance
  task automatic configure(int index, bit enable, int max_packet, output bit accepted);
    message m;
    logic [1:0] kind;
    kind = ((index % 32) < 2) ? EP_CONTROL : EP_BULK;
    accepted = model.predict_ep_config(index, enable, int'(kind), max_packet);
    m = make_message({34'h0, 11'(max_packet), kind, enable, 8'(index), MSG_EP_CONFIG});
    m.words.push_back({36'h0, ring_base_of(index)});
    m.expect_config = 1;
    m.expect_index = index;
    m.expect_accepted = accepted;
    mailbox.send(m);
    wait_config_done();
  endtask

  task automatic enable_endpoint(int index, int max_packet);
    bit accepted;
    configure(index, 1, max_packet, accepted);
    if (!accepted)
      fail($sformatf("bench: context %0d does not fit its pool share", index));
  endtask

  task automatic halt_endpoint(int index, bit value, bit wait_done);
    message m;
    m = make_message({47'h0, value, 8'(index), MSG_HALT});
    m.expect_config = 1;
    m.expect_index = index;
    m.expect_accepted = 1;
    mailbox.send(m);
    if (wait_done)
      wait_config_done();
  endtask

  function automatic void doorbell(int index);
    message m;
    m = make_message({40'h0, 8'(model.ep[index].posted % 256), 8'(index), MSG_DOORBELL});
    mailbox.send(m);
  endfunction

  // Write one descriptor into the ring of a context
  function automatic descriptor post(int index, int length, logic [3:0] region, bit valid, int skew);
    descriptor d;
    endpoint e;
    logic [127:0] entry;
    logic [39:0] slot;
    e = model.ep[index];
    d = new();
    d.address = buffer_address(index, e.posted, region) + 40'(skew);
    d.length = length;
    d.valid = valid;
    entry = '0;
    entry[39:0] = d.address;
    entry[50:40] = 11'(length);
    entry[64] = valid;
    entry[127:96] = 32'hC0DE_0000 + 32'(e.posted);
    slot = {ring_base_of(index), 12'h0} + 40'(16 * (e.posted % 256));
    dram[slot[39:4]] = entry;
    model.post(index, d);
    return d;
  endfunction

  function automatic void post_many(int index, int count, int length);
    for (int i = 0; i < count; i++)
      void'(post(index, length, REGION_BUFFER, 1, 0));
    doorbell(index);
  endfunction

  // Keep a number of descriptors posted ahead on streaming contexts
  int keep_posted[KEYS];
  int keep_length[KEYS];
  bit firmware_on = 0;

  initial begin
    foreach (keep_posted[k]) begin
      keep_posted[k] = 0;
      keep_length[k] = 0;
    end
  end

  always @(posedge clk_bus_out)
    if (firmware_on && model != null && !bus_down_pins && bus_now % 16 == 0)
      for (int k = 0; k < 256; k++)
        if (keep_posted[k] > 0 && model.ep[k].configured && model.ep[k].pending_descriptors() < keep_posted[k] / 2) begin
          while (model.ep[k].pending_descriptors() < keep_posted[k])
            void'(post(k, keep_length[k], REGION_BUFFER, 1, 0));
          doorbell(k);
        end

  // Doorbells on one context whenever the mailbox is idle
  int doorbell_key = -1;
  int doorbell_count = 0;

  always @(posedge clk_bus_out)
    if (doorbell_key >= 0 && !bus_down_pins && mailbox.idle()) begin
      doorbell(doorbell_key);
      doorbell_count++;
    end

  // Host: single requests
  int request_count = 0;

  function automatic request make_request(int key, int kind);
    request r;
    r = new();
    request_count++;
    r.id = request_count;
    r.key = key;
    r.kind = kind;
    r.word1 = '0;
    return r;
  endfunction

  function automatic logic [63:0] word0_for(int key, logic [4:0] kind, logic [3:0] subtype, int seq, int nump,
                                            bit retry, bit setup);
    logic [3:0] endpoint_number;
    endpoint_number = (key >= HUB_KEY) ? 4'((key - HUB_KEY) / 2) : 4'((key % 32) / 2);
    return header(kind, model.route_of(key), model.address_of(key), subtype, endpoint_number, 1'(key % 2),
                  5'(seq), 5'(nump), retry, setup);
  endfunction

  function automatic request out_request(int key, int seq, int length, int serial, bit error, bit within_credit);
    request r;
    r = make_request(key, REQ_OUT);
    r.word0 = word0_for(key, TYPE_DPH, 4'd0, seq, 0, 0, 0);
    r.word1 = {53'h0, 11'(length)};
    for (int i = 0; i < length; i++)
      r.payload.push_back(payload_byte(key, serial, i));
    r.serial = serial;
    r.error = error;
    r.within_credit = within_credit;
    return r;
  endfunction

  function automatic request ack_request(int key, int seq, int nump, bit retry);
    request r;
    r = make_request(key, REQ_IN_ACK);
    r.word0 = word0_for(key, TYPE_TP, TP_ACK, seq, nump, retry, 0);
    return r;
  endfunction

  function automatic request tp_request(int key, int kind, logic [3:0] subtype, int seq);
    request r;
    r = make_request(key, kind);
    r.word0 = word0_for(key, TYPE_TP, subtype, seq, 0, 0, 0);
    return r;
  endfunction

  function automatic request setup_request(int key, logic [7:0] request_type, logic [7:0] code, logic [15:0] value,
                                           logic [15:0] index, logic [15:0] length);
    request r;
    r = make_request(key, REQ_SETUP);
    r.word0 = word0_for(key, TYPE_DPH, 4'd0, 0, 0, 0, 1);
    r.word1 = 64'd8;
    r.payload = {request_type, code, value[7:0], value[15:8], index[7:0], index[15:8], length[7:0], length[15:8]};
    r.setup = 1;
    r.within_credit = 1;
    return r;
  endfunction

  // Send one request and wait for its response (or for the bound when none is due)
  task automatic transact(request r, int quiet_cycles = 16);
    longint limit;
    host.send(r);
    limit = link_now + RESPONSE_BOUND + 200;
    while (!r.delivered && !r.dropped && link_now < limit)
      @(posedge clk_link_out);
    while (r.needs_response && !r.answered && link_now < limit)
      @(posedge clk_link_out);
    if (!r.delivered)
      fail($sformatf("bench: request %h never left the host", r.word0));
    wait_link(quiet_cycles);
  endtask

  task automatic expect_answer(request r, logic [3:0] subtype, bit data, string what);
    if (!r.answered)
      fail($sformatf("%s: no response", what));
    else if (data != r.answer_dp || (!data && r.answer_subtype != subtype))
      fail($sformatf("%s: answered with %s", what, r.answer_dp ? "a data packet" : subtype_name(r.answer_subtype)));
  endtask

  // Host: streaming engine

  bit stream_on[KEYS];
  int stream_length[KEYS];
  bit stream_random_length = 0;
  request host_open[KEYS][$];
  int host_credit[KEYS];
  bit host_probe[KEYS];
  int host_seq[KEYS];
  int host_serial[KEYS];
  int host_queued[KEYS];
  int host_last_dp[KEYS];
  bit host_wait_erdy[KEYS];
  bit host_erdy_credit[KEYS];
  int host_erdy_seen[KEYS];
  longint host_idle_since[KEYS];
  longint host_wait_since[KEYS];
  int host_window = 6;
  int host_window_override = 0;
  int host_depth = 3;
  bit host_running = 0;
  int host_next = 0;
  int host_first_key = -1;
  int unsigned first_state = 0;

  // A fixed sequence rather than $urandom, so that the order of the packets does not
  // change with the simulator's seed
  function automatic bit first_turn();
    first_state = first_state * 1664525 + 1013904223;
    return first_state[31:30] == 2'd0;
  endfunction
  longint host_packets_in[KEYS];
  longint host_packets_out[KEYS];
  request host_resend[KEYS][$];

  initial
    foreach (stream_on[k]) begin
      stream_on[k] = 0;
      stream_length[k] = 1024;
      host_credit[k] = 2;
      host_probe[k] = 0;
      host_seq[k] = 0;
      host_serial[k] = 0;
      host_queued[k] = 0;
      host_last_dp[k] = -1;
      host_wait_erdy[k] = 0;
      host_erdy_credit[k] = 0;
      host_wait_since[k] = 0;
      host_erdy_seen[k] = 0;
      host_idle_since[k] = 0;
      host_packets_in[k] = 0;
      host_packets_out[k] = 0;
    end

  function automatic int host_open_total();
    int count;
    count = 0;
    foreach (host_open[k])
      count += host_open[k].size();
    return count;
  endfunction

  function automatic void stream_start(int key, int length);
    stream_on[key] = 1;
    stream_length[key] = length;
    host_credit[key] = 2;
    host_probe[key] = 0;
    host_seq[key] = model.ep[key].seq;
    host_wait_erdy[key] = 0;
    host_erdy_seen[key] = model.ep[key].erdy_count;
    host_idle_since[key] = link_now;
    host_open[key].delete();
    host_resend[key].delete();
  endfunction

  // Forget the open requests after a reset of the link; credits are probed again
  function automatic void host_resync();
    foreach (stream_on[k]) begin
      if (!stream_on[k])
        continue;
      if (!model.ep[k].dir_in) begin
        for (int i = 0; i < host_open[k].size(); i++) begin
          request open;
          open = host_open[k][i];
          if (open != null && !open.delivered)
            host_resend[k].push_back(out_request(k, 0, open.payload.size(), open.serial, 0, 0));
        end
        host_seq[k] = model.ep[k].seq;
        host_credit[k] = 0;
        host_probe[k] = 1;
      end
      host_open[k].delete();
      host_wait_erdy[k] = 0;
    end
  endfunction

  function automatic int next_length(int key);
    if (!stream_random_length)
      return stream_length[key];
    case ($urandom_range(3))
      0: return 1 + $urandom_range(stream_length[key] - 1);
      1: return 8 * (1 + $urandom_range(stream_length[key] / 8 - 1));
      default: return stream_length[key];
    endcase
  endfunction

  function automatic bit host_issue(int key);
    request r;
    endpoint e;
    e = model.ep[key];
    if (host_wait_erdy[key]) begin
      if (e.erdy_owed && link_now - host_wait_since[key] < 600)
        return 0;
      host_wait_erdy[key] = 0;
      if (!e.dir_in) begin
        host_credit[key] = 0;
        host_probe[key] = 1;
      end
    end
    if (e.dir_in) begin
      if (host_open[key].size() > 0)
        return 0;
      r = ack_request(key, (host_last_dp[key] == e.seq) ? (e.seq + 1) % 32 : e.seq, 1, 0);
    end else begin
      int serial;
      int length;
      bit credited;
      if (host_open[key].size() >= 2)
        return 0;
      if (e.erdy_count != host_erdy_seen[key]) begin
        host_erdy_seen[key] = e.erdy_count;
        host_credit[key] = e.erdy_nump - host_open[key].size();
        host_erdy_credit[key] = 1;
      end
      if (host_credit[key] > 0 || host_open[key].size() > 0)
        host_idle_since[key] = link_now;
      else if (link_now - host_idle_since[key] > 300)
        host_probe[key] = 1;
      credited = host_credit[key] > 0;
      if (!credited && !(host_probe[key] && host_open[key].size() == 0))
        return 0;
      if (host_resend[key].size() > 0) begin
        serial = host_resend[key][0].serial;
        length = host_resend[key][0].payload.size();
        void'(host_resend[key].pop_front());
      end else begin
        serial = host_serial[key];
        host_serial[key]++;
        length = next_length(key);
      end
      r = out_request(key, host_seq[key], length, serial, 0, credited);
      r.erdy_credit = credited && host_erdy_credit[key];
      if (credited)
        host_credit[key]--;
      host_probe[key] = 0;
      host_seq[key] = (host_seq[key] + 1) % 32;
    end
    host_queued[key]++;
    r.host_index = host_queued[key];
    host_open[key].push_back(r);
    host.send(r);
    return 1;
  endfunction

  function automatic void host_collect(int key);
    request r;
    while (host_open[key].size() > 0) begin
      int index;
      r = host_open[key][0];
      if (!r.answered && !(r.delivered && !r.needs_response))
        break;
      void'(host_open[key].pop_front());
      index = r.host_index;
      if (!r.answered)
        continue;
      if (model.ep[key].dir_in) begin
        if (r.answer_dp) begin
          host_last_dp[key] = r.answer_seq;
          host_packets_in[key]++;
        end else if (r.answer_subtype == TP_NRDY) begin
          host_wait_erdy[key] = 1;
          host_wait_since[key] = link_now;
        end
      end else begin
        if (r.answer_subtype == TP_ACK && !r.answer_retry && r.answer_seq == (int'(r.word0[45:41]) + 1) % 32) begin
          host_packets_out[key]++;
          host_credit[key] = r.answer_nump - (host_queued[key] - index);
          host_erdy_credit[key] = 0;
          note($sformatf("host: key %0d credit %0d from nump %0d", key, host_credit[key], r.answer_nump));
        end else begin
          // Refused: send it again from the sequence number that vhub holds
          host_resend[key].push_back(out_request(key, 0, r.payload.size(), r.serial, 0, 0));
          host_seq[key] = model.ep[key].seq;
          host_credit[key] = 0;
          if (r.answer_subtype == TP_NRDY) begin
            host_wait_erdy[key] = 1;
            host_wait_since[key] = link_now;
          end else
            host_probe[key] = 1;
        end
      end
    end
  endfunction

  always @(negedge clk_link_out)
    if (host_running && !link_down_pins) begin
      for (int k = 0; k < KEYS; k++)
        if (stream_on[k])
          host_collect(k);
      if (host.queued_words() < 3 && host_open_total() < ((host_window_override > 0) ? host_window_override : host_window)) begin
        // A favoured key goes first a quarter of the time, so that its packets sometimes follow
        // each other and sometimes come after a run of other packets
        bit issued;
        issued = 0;
        if (host_first_key >= 0 && stream_on[host_first_key] && first_turn())
          issued = host_issue(host_first_key);
        for (int step = 0; step < KEYS && !issued; step++) begin
          int k;
          k = (host_next + step) % KEYS;
          if (stream_on[k] && host_issue(k)) begin
            host_next = (k + 1) % KEYS;
            issued = 1;
          end
        end
      end
    end

  task automatic stream_stop_and_drain(int limit_cycles);
    longint limit;
    host_running = 0;
    limit = link_now + limit_cycles;
    while ((host.queued_words() > 0 || host_open_total() > 0) && link_now < limit) begin
      @(negedge clk_link_out);
      foreach (stream_on[k])
        if (stream_on[k])
          host_collect(k);
    end
    if (host_open_total() > 0)
      fail($sformatf("%0d host requests still open after the drain", host_open_total()));
    if (host.queued_words() > 0)
      fail($sformatf("%0d words still waiting at link_rx after the drain", host.queued_words()));
    foreach (stream_on[k])
      stream_on[k] = 0;
  endtask

  // Read and acknowledge every packet queued on an IN endpoint, asking for no more
  task automatic drain_in(int key);
    request r;
    for (int i = 0; i < 8; i++) begin
      endpoint e;
      e = model.ep[key];
      if (host_last_dp[key] == e.seq) begin
        r = ack_request(key, (e.seq + 1) % 32, (e.in_queue.size() > 1) ? 1 : 0, 0);
        transact(r, 4);
        if (r.answered && r.answer_dp)
          host_last_dp[key] = r.answer_seq;
        if (!r.needs_response)
          break;
      end else begin
        if (e.in_queue.size() == 0)
          break;
        r = ack_request(key, e.seq, 1, 0);
        transact(r, 4);
        if (r.answered && r.answer_dp)
          host_last_dp[key] = r.answer_seq;
        else
          break;
      end
    end
  endtask

  // Wait until every accepted OUT packet of the given contexts reached DRAM
  task automatic wait_out_drained(int limit_cycles);
    longint limit;
    bit busy;
    limit = bus_now + limit_cycles;
    busy = 1;
    while (busy && bus_now < limit) begin
      @(posedge clk_bus_out);
      busy = 0;
      for (int k = 0; k < 256; k++)
        if (!model.ep[k].dir_in && model.ep[k].out_queue.size() > 0)
          busy = 1;
    end
    for (int k = 0; k < 256; k++)
      if (!model.ep[k].dir_in && model.ep[k].out_queue.size() > 0)
        fail($sformatf("context %0d: %0d accepted packets never reached DRAM", k, model.ep[k].out_queue.size()));
  endtask

  task automatic wait_completions(int count, int limit_cycles);
    longint limit;
    limit = bus_now + limit_cycles;
    while (model.completions_seen < count && bus_now < limit)
      @(posedge clk_bus_out);
    if (model.completions_seen < count)
      fail($sformatf("%0d of %0d completions after %0d bus cycles", model.completions_seen, count, limit_cycles));
  endtask

  // Resets

  task automatic apply_reset(bit core, bit bus, bit link, real low_ns, int phase);
    @(posedge clk_core);
    #(period_ns * (real'(phase) + 0.25));
    if (core)
      rst_core_n = 0;
    if (bus)
      rst_bus_n = 0;
    if (link)
      rst_link_n = 0;
    if (link || core)
      model.link_reset(1);
    if (bus || core)
      model.bus_reset();
    #(low_ns);
    rst_core_n = 1;
    rst_bus_n = 1;
    rst_link_n = 1;
  endtask

  task automatic wait_ports_open();
    @(posedge clk_core);
    while (!(link_open_seen && bus_open_seen) && core_now - core_rise <= PORT_OPEN_BOUND + 16)
      @(posedge clk_core);
  endtask

  task automatic start(bit random_start);
    model = new();
    // The design's own assertions judge a random state only once the first reset is over
    if (random_start) begin
      $assertoff(0, dut);
      power_up_resets();
    end else begin
      rst_core_n = 0;
      rst_bus_n = 0;
      rst_link_n = 0;
      repeat (100)
        @(posedge clk_core);
      rst_core_n = 1;
      rst_bus_n = 1;
      rst_link_n = 1;
    end
    repeat (4) @(posedge clk_bus_out);
    host.checking = 1;
    memory.checking = 1;
    mailbox.checking = 1;
    monitoring = 1;
    if (random_start)
      $asserton(0, dut);
    wait_ports_open();
    wait_link(8);
  endtask

  // Shift mode, before the first reset is released: both forwarded clocks must follow
  // scan_clk. We sample a quarter period after each scan_clk edge to stay clear of the
  // clock muxes' delay in a netlist.
  task automatic check_shift_clocks();
    int high_wrong;
    int low_wrong;
    high_wrong = 0;
    low_wrong = 0;
    test_mode = 1;
    repeat (2)
      @(posedge scan_clk);
    repeat (8) begin
      @(posedge scan_clk);
      #2.5;
      if (clk_bus_out !== 1 || clk_link_out !== 1)
        high_wrong++;
      @(negedge scan_clk);
      #2.5;
      if (clk_bus_out !== 0 || clk_link_out !== 0)
        low_wrong++;
    end
    if (high_wrong > 0 || low_wrong > 0)
      fail($sformatf("shift mode: clk_bus_out and clk_link_out do not follow scan_clk (%0d high and %0d low samples wrong of 8 each)",
                     high_wrong, low_wrong));
    test_mode = 0;
    repeat (4)
      @(posedge clk_core);
  endtask

  function automatic void finish_run();
    model.final_checks(0);
    $display("engine bursts of %0d transfers checked against their descriptors", transfers_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  // Watchdog
  real watchdog_ns = 400000.0;

  initial begin
    if ($value$plusargs("watchdog_ns=%f", watchdog_ns))
      ;
    #(watchdog_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Runs

  string test_name = "workload";
  int seed = 1;

  function automatic int figure(longint count, longint cycles);
    if (cycles <= 0)
      return 0;
    return int'((count * 1000) / cycles);
  endfunction

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // Workload: DMA bursts, then sustained full duplex on several devices
  task automatic run_workload();
    int in_keys[8];
    int out_keys[8];
    int read_figure;
    int write_figure;
    int duplex_figure;
    int base;
    longint rx_start;
    longint tx_start;
    request r;

    start(0);
    load_hub_descriptor();
    for (int d = 0; d < 8; d++) begin
      connect_device(d, 7'(20 + d));
      in_keys[d] = 32 * d + 3;
      out_keys[d] = 32 * d + 4;
    end
    for (int d = 0; d < 8; d++)
      enable_endpoint(in_keys[d], 1024);
    for (int d = 0; d < 8; d++)
      enable_endpoint(out_keys[d], 1024);
    transact(setup_request(HUB_KEY, 8'hA0, 8'h06, 16'h2A00, 16'h0, 16'd12));
    transact(ack_request(HUB_KEY + 1, 0, 1, 0));
    transact(tp_request(HUB_KEY, REQ_STATUS, TP_STATUS, 0));

    // IN prefetch burst: descriptors are fetched while the contexts are halted, then the
    // halts are cleared together so that every engine starts at once.
    for (int d = 0; d < 8; d++)
      halt_endpoint(in_keys[d], 1, 0);
    wait_config_done();
    for (int d = 0; d < 8; d++)
      post_many(in_keys[d], 2, 1024);
    wait_mailbox();
    wait_bus(400);
    base = model.completions_seen;
    memory.read_first = -1;
    memory.read_beats = 0;
    memory.measure = 1;
    for (int d = 0; d < 8; d++)
      halt_endpoint(in_keys[d], 0, 0);
    wait_config_done();
    wait_bus(600);
    if (model.completions_seen == base)
      for (int d = 0; d < 8; d++)
        doorbell(in_keys[d]);
    wait_completions(base + 12, 6000);
    memory.measure = 0;
    read_figure = figure(memory.read_beats, memory.read_last - memory.read_first + 1);
    $display("IN prefetch burst: %0d R beats in %0d bus cycles", memory.read_beats,
             memory.read_last - memory.read_first + 1);
    if (memory.read_beats < 512)
      fail($sformatf("IN prefetch burst of %0d beats, at least 512 needed", memory.read_beats));

    // OUT drain burst: two packets queued on each of eight contexts, then the descriptors
    for (int d = 0; d < 8; d++) begin
      stream_start(out_keys[d], 1024);
      for (int i = 0; i < 2; i++) begin
        r = out_request(out_keys[d], i, 1024, i, 0, 1);
        host.send(r);
        host_open[out_keys[d]].push_back(r);
      end
      host_serial[out_keys[d]] = 2;
      host_seq[out_keys[d]] = 2;
      stream_on[out_keys[d]] = 0;
    end
    begin
      longint limit;
      limit = link_now + 4000;
      while (link_now < limit && host.queued_words() > 0)
        @(posedge clk_link_out);
      wait_link(40);
      for (int d = 0; d < 8; d++) begin
        for (int i = 0; i < host_open[out_keys[d]].size(); i++) begin
          request open;
          open = host_open[out_keys[d]][i];
          if (open != null && !open.answered)
            fail($sformatf("context %0d: OUT packet not answered", out_keys[d]));
        end
        host_open[out_keys[d]].delete();
      end
    end
    base = model.completions_seen;
    memory.write_first = -1;
    memory.write_beat_count = 0;
    memory.measure = 1;
    for (int d = 0; d < 8; d++)
      post_many(out_keys[d], 2, 1024);
    wait_completions(base + 16, 6000);
    memory.measure = 0;
    write_figure = figure(memory.write_beat_count, memory.write_last - memory.write_first + 1);
    $display("OUT drain burst: %0d W beats in %0d bus cycles", memory.write_beat_count,
             memory.write_last - memory.write_first + 1);
    if (memory.write_beat_count < 512)
      fail($sformatf("OUT drain burst of %0d beats, at least 512 needed", memory.write_beat_count));
    $display("FIGURE dma_beats_per_kcycle %0d", min2(read_figure, write_figure));

    // Full duplex: OUT on four devices, IN on four others. The IN endpoints that take
    // no part give back their packets first, so their loans are free.
    for (int d = 0; d < 4; d++)
      drain_in(in_keys[d]);
    for (int d = 0; d < 4; d++) begin
      keep_posted[out_keys[d]] = 8;
      keep_length[out_keys[d]] = 1024;
      keep_posted[in_keys[4 + d]] = 8;
      keep_length[in_keys[4 + d]] = 1024;
      stream_start(out_keys[d], 1024);
      stream_start(in_keys[4 + d], 1024);
    end
    firmware_on = 1;
    host_window = 6;
    host_running = 1;
    wait_link(600);
    rx_start = host.rx_words;
    tx_start = host.tx_words;
    wait_link(4096);
    duplex_figure = min2(figure(host.rx_words - rx_start, 4096), figure(host.tx_words - tx_start, 4096));
    $display("duplex window: %0d words received, %0d sent in 4096 link cycles", host.rx_words - rx_start,
             host.tx_words - tx_start);
    $display("FIGURE duplex_words_per_kcycle %0d", duplex_figure);
    stream_stop_and_drain(3000);
    wait_out_drained(6000);
    firmware_on = 0;
  endtask

  // Latency: each request alone on the link
  task automatic run_latency();
    request r;
    int base;
    check_shift_clocks();
    start(0);
    load_hub_descriptor();
    connect_device(0, 7'd5);
    enable_endpoint(2, 512);
    enable_endpoint(3, 512);
    base = model.completions_seen;
    void'(post(3, 8, REGION_BUFFER, 1, 0));
    void'(post(3, 100, REGION_BUFFER, 1, 0));
    void'(post(3, 512, REGION_BUFFER, 1, 0));
    doorbell(3);
    wait_completions(base + 2, 2000);
    wait_bus(200);

    // IN with a queued packet
    r = ack_request(3, 0, 1, 0);
    transact(r);
    expect_answer(r, 0, 1, "IN request with a packet queued");
    for (int s = 1; s < 3; s++) begin
      wait_completions(base + 1 + s, 2000);
      wait_bus(100);
      r = ack_request(3, s, 1, 0);
      transact(r);
      expect_answer(r, 0, 1, "IN request with a packet queued");
    end
    r = ack_request(3, 3, 1, 0);
    transact(r);
    expect_answer(r, TP_NRDY, 0, "IN request on an empty queue");
    base = model.completions_seen;
    void'(post(3, 64, REGION_BUFFER, 1, 0));
    doorbell(3);
    wait_completions(base + 1, 2000);
    wait_link(100);
    if (model.ep[3].erdy_owed)
      fail("no ERDY after the IN packet was queued");
    r = ack_request(3, 3, 1, 0);
    transact(r);
    expect_answer(r, 0, 1, "IN request after ERDY");
    transact(ack_request(3, 4, 0, 0));

    // PING
    r = tp_request(2, REQ_PING, TP_PING, 0);
    transact(r);
    expect_answer(r, TP_PING_RESPONSE, 0, "PING on OUT endpoint");
    r = tp_request(3, REQ_PING, TP_PING, 0);
    transact(r);
    expect_answer(r, TP_PING_RESPONSE, 0, "PING on IN endpoint");

    // OUT data
    post_many(2, 3, 512);
    wait_mailbox();
    wait_bus(200);
    r = out_request(2, 0, 8, 0, 0, 1);
    transact(r);
    expect_answer(r, TP_ACK, 0, "OUT data of 8 bytes");
    r = out_request(2, 1, 64, 1, 0, 1);
    transact(r, 200);
    expect_answer(r, TP_ACK, 0, "OUT data of 64 bytes");
    r = out_request(2, 2, 512, 2, 0, 1);
    transact(r, 200);
    expect_answer(r, TP_ACK, 0, "OUT data of 512 bytes");

    // Hub request with its data stage
    r = setup_request(HUB_KEY, 8'hA3, 8'h00, 16'h0, 16'd1, 16'd4);
    transact(r);
    expect_answer(r, TP_ACK, 0, "hub SETUP");
    r = ack_request(HUB_KEY + 1, 0, 1, 0);
    transact(r);
    expect_answer(r, 0, 1, "hub data stage");
    transact(ack_request(HUB_KEY + 1, 1, 0, 0));
    r = tp_request(HUB_KEY, REQ_STATUS, TP_STATUS, 0);
    transact(r);
    expect_answer(r, TP_ACK, 0, "hub status stage");

    wait_out_drained(2000);
    $display("%0d responses, worst latency %0d link cycles", model.responses, model.worst_latency);
    $display("FIGURE response_link_cycles %0d", model.worst_latency);
    if (model.worst_latency > 5)
      fail($sformatf("response latency %0d link cycles, the limit is 5", model.worst_latency));
    if (model.responses < 13)
      fail($sformatf("only %0d responses measured", model.responses));
  endtask

  // Errors: AXI responses, bad descriptors, CRC errors, halts, NRDY and ERDY
  task automatic run_errors();
    request r;
    int base;
    bit accepted;
    start(0);
    connect_device(0, 7'd3);
    connect_device(1, 7'd4);
    enable_endpoint(2, 1024);
    enable_endpoint(3, 1024);
    memory.ready_percent = 60;
    host.tx_ready_percent = 70;
    mailbox.ready_percent = 70;

    // IN: SLVERR, DECERR and four bad descriptors, then a good one
    base = model.completions_seen;
    void'(post(3, 256, REGION_SLVERR, 1, 0));
    void'(post(3, 512, REGION_DECERR, 1, 0));
    void'(post(3, 256, REGION_BUFFER, 0, 0));
    void'(post(3, 1025, REGION_BUFFER, 1, 0));
    void'(post(3, 0, REGION_BUFFER, 1, 0));
    void'(post(3, 64, REGION_BUFFER, 1, 8));
    void'(post(3, 300, REGION_BUFFER, 1, 0));
    doorbell(3);
    wait_completions(base + 7, 4000);
    r = ack_request(3, 0, 1, 0);
    transact(r);
    expect_answer(r, 0, 1, "IN after failed transfers");
    r = ack_request(3, 0, 1, 1);
    transact(r);
    expect_answer(r, 0, 1, "IN retry");
    r = ack_request(3, 0, 0, 1);
    transact(r, 40);
    transact(ack_request(3, 1, 0, 0));

    // OUT: payload CRC error, then the retry, then a repeat
    post_many(2, 1, 1024);
    wait_mailbox();
    r = out_request(2, 0, 200, 0, 1, 1);
    transact(r);
    expect_answer(r, TP_ACK, 0, "OUT with a payload CRC error");
    if (r.answered && !r.answer_retry)
      fail("OUT with a payload CRC error acknowledged without retry");
    r = out_request(2, 0, 200, 0, 0, 1);
    transact(r);
    expect_answer(r, TP_ACK, 0, "OUT resent after a CRC error");
    r = out_request(2, 0, 200, 0, 0, 1);
    transact(r);
    expect_answer(r, TP_ACK, 0, "OUT repeat of an acknowledged packet");
    wait_out_drained(2000);

    // OUT whose payload is shorter than its header says, by a word and within a word
    r = out_request(2, 1, 200, 1, 0, 1);
    r.word1[10:0] = 11'd208;
    transact(r);
    expect_answer(r, TP_ACK, 0, "OUT with a payload shorter than its length");
    if (r.answered && !r.answer_retry)
      fail("OUT with a payload shorter than its length acknowledged without retry");
    r = out_request(2, 1, 98, 1, 0, 1);
    r.word1[10:0] = 11'd100;
    transact(r);
    expect_answer(r, TP_ACK, 0, "OUT with a last word shorter than its length");
    if (r.answered && !r.answer_retry)
      fail("OUT with a last word shorter than its length acknowledged without retry");

    // OUT: AXI errors, bad descriptor, buffer shorter than the packet
    base = model.completions_seen;
    void'(post(2, 1024, REGION_SLVERR, 1, 0));
    void'(post(2, 1024, REGION_DECERR, 1, 0));
    void'(post(2, 1024, REGION_BUFFER, 0, 0));
    void'(post(2, 100, REGION_BUFFER, 1, 0));
    void'(post(2, 1024, REGION_BUFFER, 1, 0));
    void'(post(2, 1024, REGION_BUFFER, 1, 0));
    doorbell(2);
    for (int i = 0; i < 5; i++) begin
      r = out_request(2, 1 + i, 200 + 100 * i, 1 + i, 0, 1);
      transact(r, 100);
      expect_answer(r, TP_ACK, 0, "OUT to a failing descriptor");
    end
    wait_completions(base + 6, 4000);
    wait_out_drained(2000);

    // Length above the maximum packet size
    enable_endpoint(4, 64);
    r = out_request(4, 0, 100, 0, 0, 1);
    transact(r);
    expect_answer(r, TP_ACK, 0, "OUT longer than the maximum packet");

    // Halted endpoints
    halt_endpoint(2, 1, 1);
    halt_endpoint(3, 1, 1);
    r = out_request(2, model.ep[2].seq, 64, 90, 0, 1);
    transact(r);
    expect_answer(r, TP_STALL, 0, "OUT on a halted endpoint");
    r = ack_request(3, model.ep[3].seq, 1, 0);
    transact(r);
    expect_answer(r, TP_STALL, 0, "IN on a halted endpoint");
    r = tp_request(2, REQ_PING, TP_PING, 0);
    transact(r);
    expect_answer(r, TP_PING_RESPONSE, 0, "PING on a halted endpoint");
    halt_endpoint(2, 0, 1);
    halt_endpoint(3, 0, 1);
    post_many(2, 1, 1024);
    wait_mailbox();
    r = out_request(2, 0, 64, 91, 0, 1);
    transact(r);
    expect_answer(r, TP_ACK, 0, "OUT after the halt was cleared");
    wait_out_drained(2000);

    // Zero-length OUT packet: completion of length 0 and no AXI write
    begin
      longint beats;
      wait_bus(100);
      beats = memory.total_write_beats;
      base = model.completions_seen;
      post_many(2, 1, 1024);
      wait_mailbox();
      r = out_request(2, 1, 0, 92, 0, 1);
      transact(r);
      expect_answer(r, TP_ACK, 0, "OUT of length 0");
      wait_completions(base + 1, 2000);
      wait_bus(100);
      if (memory.total_write_beats != beats)
        fail($sformatf("OUT of length 0 wrote %0d beats", memory.total_write_beats - beats));
    end

    // OUT: NRDY when both slots are full, ERDY when DMA frees one
    enable_endpoint(6, 1024);
    for (int i = 0; i < 2; i++) begin
      r = out_request(6, i, 512, i, 0, 1);
      transact(r);
      expect_answer(r, TP_ACK, 0, "OUT filling the queue");
    end
    r = out_request(6, 2, 512, 2, 0, 0);
    transact(r);
    expect_answer(r, TP_NRDY, 0, "OUT with the queue full");
    post_many(6, 4, 1024);
    wait_link(300);
    if (model.ep[6].erdy_owed)
      fail("no ERDY on the OUT endpoint after its queue drained");
    r = out_request(6, 2, 512, 2, 0, 0);
    transact(r);
    expect_answer(r, TP_ACK, 0, "OUT after ERDY");
    wait_out_drained(2000);

    // HALT that lands between the header and the end of a data packet
    begin
      longint limit;
      r = out_request(6, model.ep[6].seq, 1024, 3, 0, 1);
      host.send(r);
      limit = link_now + 200;
      while (!r.started && link_now < limit)
        @(posedge clk_link_out);
      halt_endpoint(6, 1, 0);
      limit = link_now + RESPONSE_BOUND;
      while (!r.answered && link_now < limit)
        @(posedge clk_link_out);
      expect_answer(r, TP_STALL, 0, "OUT halted between its header and its end");
      wait_config_done();
      halt_endpoint(6, 0, 1);
    end

    // IN: NRDY on an empty queue, ERDY when DMA queues a packet
    enable_endpoint(7, 1024);
    r = ack_request(7, 0, 1, 0);
    transact(r);
    expect_answer(r, TP_NRDY, 0, "IN with nothing queued");
    post_many(7, 1, 700);
    wait_link(300);
    if (model.ep[7].erdy_owed)
      fail("no ERDY on the IN endpoint after its packet was queued");
    r = ack_request(7, 0, 1, 0);
    transact(r);
    expect_answer(r, 0, 1, "IN after ERDY");

    // Unconfigured endpoints
    r = out_request(8, 0, 64, 0, 0, 1);
    transact(r);
    expect_answer(r, TP_STALL, 0, "OUT on an unconfigured endpoint");
    r = ack_request(9, 0, 1, 0);
    transact(r);
    expect_answer(r, TP_STALL, 0, "IN on an unconfigured endpoint");

    // Packets that must be dropped without a response
    r = tp_request(2, REQ_PING, TP_PING, 0);
    r.word0[31:25] = 7'd99;
    transact(r, 40);
    r = tp_request(66, REQ_PING, TP_PING, 0);
    transact(r, 40);
    r = tp_request(2, REQ_OTHER, TP_PING, 0);
    r.word0[4:0] = 5'h1F;
    transact(r, 40);
    r = tp_request(8, REQ_PING, TP_PING, 0);
    transact(r, 40);

    // Unknown message
    begin
      message m;
      m = make_message({56'h0, 8'h7E});
      m.expect_error = 1;
      mailbox.send(m);
      wait_mailbox();
      wait_bus(200);
    end

    // Pool shares: EP_CONFIG refused when the share is full, accepted after a release
    for (int e = 1; e <= 11; e++)
      configure(32 + 2 * e + 1, 1, 1024, accepted);
    for (int e = 1; e <= 7; e++)
      configure(32 + 2 * e, 1, 1024, accepted);
    configure(32 + 2 * 1, 0, 1024, accepted);
    configure(32 + 2 * 7, 1, 1024, accepted);
    if (!accepted)
      fail("bench: OUT endpoint did not fit after a release");
    configure(32 + 2 * 1 + 1, 0, 1024, accepted);
    configure(32 + 2 * 11 + 1, 1, 1024, accepted);
    unreadable_descriptors();

    memory.ready_percent = 100;
    host.tx_ready_percent = 100;
    mailbox.ready_percent = 100;
    wait_out_drained(2000);
  endtask

  // Late dispositions: 600-byte OUT packets on context 2 among 8-byte packets on five other
  // endpoints, with doorbells on context 2 keeping the message port and the fetcher on its
  // lock. The short packets leave port P a queue of headers and owed reports, so a long
  // packet's disposition can come after its eighth payload word. vhub must then hold the
  // link rather than drop a word, so every good packet gets a plain ACK, and the pool is
  // filled exactly afterwards so that a page lost on the way shows.
  task automatic late_dispositions(int in_keys[$]);
    int others[5] = '{34, 66, 98, 162, 194};
    int out_keys[$];
    int key;
    int serial_start;
    int accepted_start;
    request r;
    bit accepted;

    key = 2;
    foreach (others[i])
      enable_endpoint(others[i], 1024);
    configure(32 * 6 + 8, 1, 64, accepted);
    if (accepted)
      fail("bench: the OUT share was not full");
    foreach (keep_posted[k])
      keep_posted[k] = 0;
    wait_out_drained(4000);

    serial_start = host_serial[key];
    accepted_start = model.ep[key].out_accepted;
    keep_posted[key] = 4;
    keep_length[key] = 1024;
    foreach (others[i]) begin
      keep_posted[others[i]] = 8;
      keep_length[others[i]] = 1024;
    end
    firmware_on = 1;
    stream_start(key, 600);
    foreach (others[i])
      stream_start(others[i], 8);
    host_first_key = key;
    first_state = 8;
    host_running = 1;
    doorbell_key = key;
    doorbell_count = 0;
    wait_link(3000);
    doorbell_key = -1;
    host_first_key = -1;
    stream_stop_and_drain(2000);
    wait_mailbox();
    wait_out_drained(4000);

    // Packets refused and not yet sent again
    while (host_resend[key].size() > 0) begin
      r = out_request(key, model.ep[key].seq, host_resend[key][0].payload.size(), host_resend[key][0].serial, 0, 1);
      void'(host_resend[key].pop_front());
      transact(r, 60);
      expect_answer(r, TP_ACK, 0, "OUT sent again after a refusal");
    end
    wait_out_drained(4000);
    $display("late dispositions: %0d packets of 600 bytes on context %0d, %0d accepted, %0d doorbells",
             host_serial[key] - serial_start, key, model.ep[key].out_accepted - accepted_start, doorbell_count);
    if (model.ep[key].out_accepted - accepted_start != host_serial[key] - serial_start)
      fail($sformatf("context %0d: %0d packets sent, %0d accepted", key, host_serial[key] - serial_start,
                     model.ep[key].out_accepted - accepted_start));

    // Every IN endpoint read out, the OUT descriptors left by the firmware dropped with a
    // disable, then every share of the pool in use at once
    foreach (keep_posted[k])
      keep_posted[k] = 0;
    firmware_on = 0;
    wait_bus(200);
    drain_in_all(in_keys, 20000);
    out_keys = '{2, 130, 210, 34, 66, 98, 162, 194};
    foreach (out_keys[i]) begin
      configure(out_keys[i], 0, 1024, accepted);
      enable_endpoint(out_keys[i], 1024);
    end
    fill_pool(out_keys, in_keys);
  endtask

  // Power-up reset of the random-start run. The resets are low from the first core edge,
  // each is released at its minimum (rst_core_n and rst_bus_n after 64 core cycles,
  // rst_link_n after 32), and the seed picks which of the bus and link resets join the
  // core reset. The checks run on core edges, so a port whose clock never starts is seen
  // as well: clk_bus_out toggles on every edge from 8 to 16, so the bus and link domains
  // get the edges that reset them, both divided clocks are low from edge 39 to the
  // release, and every handshake is closed from edge 39 to the end of the context clear.
  // A power-up state that already reads as a reset in progress may set the hold a few
  // edges before edge 36, which the specification allows.
  bit power_up_watch = 0;
  int power_up_edges = 0;
  logic power_up_bus_clock = 0;
  bit power_up_hold_reported = 0;
  bit power_up_stop_reported = 0;
  bit power_up_open_reported = 0;

  always @(negedge clk_core)
    if (power_up_watch) begin
      int last_edge;
      logic [8:0] open;
      power_up_edges++;
      last_edge = power_up_edges - 1;
      open = {link_rx_ready, link_tx_valid, axi_awvalid, axi_wvalid, axi_arvalid, axi_rready, axi_bready, msg_in_ready,
              msg_out_valid};
      if (!rst_core_n && last_edge >= 8 && last_edge <= 16 && clk_bus_out === power_up_bus_clock &&
          !power_up_hold_reported) begin
        fail($sformatf("power-up reset: clk_bus_out did not toggle on core edge %0d, so the dividers stopped before the bus and link domains were reset",
                       last_edge));
        power_up_hold_reported = 1;
      end
      if (!rst_core_n && last_edge >= 39 && (clk_bus_out !== 0 || clk_link_out !== 0) && !power_up_stop_reported) begin
        fail($sformatf("power-up reset: divided clocks still running on core edge %0d (clk_bus_out %b clk_link_out %b), cleared by edge 39 expected",
                       last_edge, clk_bus_out, clk_link_out));
        power_up_stop_reported = 1;
      end
      if (last_edge >= 39 && open !== '0 && !power_up_open_reported) begin
        fail($sformatf("power-up reset: handshake open %s (link_rx_ready %b link_tx_valid %b awvalid %b wvalid %b arvalid %b rready %b bready %b msg_in_ready %b msg_out_valid %b)",
                       rst_core_n ? $sformatf("%0d core cycles after rst_core_n rose", core_now - core_rise) :
                       $sformatf("on core edge %0d of the reset", last_edge),
                       open[8], open[7], open[6], open[5], open[4], open[3], open[2], open[1], open[0]));
        power_up_open_reported = 1;
      end
      power_up_bus_clock = clk_bus_out;
      if (rst_core_n && core_rise >= 0 && core_now - core_rise >= CLEAR_CYCLES)
        power_up_watch = 0;
    end

  task automatic power_up_resets();
    bit with_bus;
    bit with_link;
    with_bus = (seed % 4 == 1) || (seed % 4 == 3);
    with_link = (seed % 4 == 1) || (seed % 4 == 0);
    $display("power-up reset: rst_core_n%s%s from the first core edge", with_bus ? ", rst_bus_n" : "",
             with_link ? ", rst_link_n" : "");
    rst_core_n = 0;
    rst_bus_n = !with_bus;
    rst_link_n = !with_link;
    power_up_watch = 1;
    repeat (32)
      @(posedge clk_core);
    #(period_ns * 0.25);
    rst_link_n = 1;
    repeat (32)
      @(posedge clk_core);
    #(period_ns * 0.25);
    rst_core_n = 1;
    rst_bus_n = 1;
  endtask

  // Wait for a request to move at link_rx
  task automatic wait_delivered(request r, string what);
    longint limit;
    limit = link_now + 1000;
    while (!r.delivered && link_now < limit)
      @(posedge clk_link_out);
    if (!r.delivered)
      fail($sformatf("bench: %s never left the host", what));
  endtask

  // Two requests for IN packet 0 wait behind a held link_tx_ready. The first DP goes out
  // (or, with link_reset, a link reset drops it and the host asks again after the reset),
  // then the host acknowledges packet 0 while the second DP still waits. New IN packets
  // on this context and on another take the pages that the ACK may free, and the second
  // DP must still carry packet 0's bytes.
  task automatic request_again_before_ack(int key, int other, bit link_reset);
    request first;
    request again;
    request ack;
    int base;
    int seq;
    longint limit;
    longint words;
    if (!model.ep[key].configured)
      enable_endpoint(key, 1024);
    if (!model.ep[other].configured)
      enable_endpoint(other, 1024);
    base = model.completions_seen;
    post_many(key, 1, 1024);
    wait_completions(base + 1, 4000);
    seq = model.ep[key].seq;
    host.tx_ready_percent = 0;
    first = ack_request(key, seq, 1, 0);
    host.send(first);
    wait_delivered(first, "first IN request");
    if (link_reset) begin
      wait_link(40);
      apply_reset(0, 0, 1, 32.0 * period_ns, 0);
      model.link_reset(0);
      // ERDYs sent again after the reset go out before the held part
      host.tx_ready_percent = 100;
      wait_link(24);
      host.tx_ready_percent = 0;
      again = ack_request(key, seq, 1, 0);
      host.send(again);
      wait_delivered(again, "IN request after the link reset");
    end else begin
      again = ack_request(key, seq, 1, 0);
      host.send(again);
      wait_delivered(again, "second IN request");
      wait_link(16);

      // The first DP alone: 130 words
      words = host.tx_words;
      host.tx_ready_percent = 100;
      limit = link_now + 1000;
      while (host.tx_words - words < 130 && link_now < limit)
        @(posedge clk_link_out);
      host.tx_ready_percent = 0;
      if (!first.answered || !first.answer_dp)
        fail("bench: the first IN request got no data packet");
    end
    ack = ack_request(key, (seq + 1) % 32, 0, 0);
    host.send(ack);
    wait_delivered(ack, "ACK of packet 0");
    base = model.completions_seen;
    post_many(key, 1, 1024);
    post_many(other, 1, 1024);
    wait_completions(base + 2, 4000);
    host.tx_ready_percent = 100;
    limit = link_now + RESPONSE_BOUND;
    while (!again.answered && link_now < limit)
      @(posedge clk_link_out);
    expect_answer(again, 0, 1, link_reset ? "IN request after a link reset, acknowledged before its data packet left" :
                  "second IN request, acknowledged before its data packet left");
    if (again.answered && again.answer_dp)
      host_last_dp[key] = again.answer_seq;
    drain_in(key);
    drain_in(other);
  endtask

  // EP_CONFIG enable 0 taken between the header and the end of an OUT packet that has
  // its slot: STALL, and the packet's pages freed once. The design's pool assertion
  // and the pool fill at the end of the run show a page freed twice.
  task automatic disable_during_packet(int key);
    request r;
    message m;
    bit message_first;
    longint limit;
    enable_endpoint(key, 1024);
    r = out_request(key, model.ep[key].seq, 1024, host_serial[key], 0, 1);
    host_serial[key]++;
    host.send(r);
    limit = link_now + 200;
    while (!r.started && link_now < limit)
      @(posedge clk_link_out);
    wait_link(8);

    // The model drops the endpoint now, so the message must move before the last word
    void'(model.predict_ep_config(key, 0, int'(EP_BULK), 1024));
    m = make_message({34'h0, 11'd1024, EP_BULK, 1'b0, 8'(key), MSG_EP_CONFIG});
    m.words.push_back({36'h0, ring_base_of(key)});
    m.expect_config = 1;
    m.expect_index = key;
    m.expect_accepted = 1;
    mailbox.send(m);
    message_first = 0;
    limit = link_now + 400;
    while (!r.delivered && link_now < limit) begin
      @(negedge clk_core);
      if (m.delivered && !r.delivered)
        message_first = 1;
    end
    if (!message_first)
      fail("bench: the EP_CONFIG did not move before the end of the OUT packet");
    limit = link_now + RESPONSE_BOUND;
    while (!r.answered && link_now < limit)
      @(posedge clk_link_out);
    expect_answer(r, TP_STALL, 0, "OUT packet whose endpoint was disabled between its header and its end");
    wait_config_done();
  endtask

  // ERDY due dates of the contexts listed here are held off while a case keeps
  // link_tx_ready at 0
  int erdy_quiet_keys[$];

  always @(posedge clk_link_out)
    if (model != null)
      foreach (erdy_quiet_keys[i])
        model.ep[erdy_quiet_keys[i]].erdy_due = 0;

  // Fill both slots of 1-byte OUT endpoints (the second ACK with nump 0) and get NRDY on
  // IN endpoints, so each owes an ERDY
  task automatic owe_erdys(int out_keys[$], int in_keys[$]);
    request r;
    foreach (out_keys[i]) begin
      int key;
      key = out_keys[i];
      if (!model.ep[key].configured)
        enable_endpoint(key, 1);
      for (int slot = 0; slot < 2; slot++) begin
        r = out_request(key, model.ep[key].seq, 1, host_serial[key], 0, 1);
        host_serial[key]++;
        transact(r, 2);
        expect_answer(r, TP_ACK, 0, "1-byte OUT packet filling the queue");
      end
      if (!model.ep[key].erdy_owed)
        fail($sformatf("bench: OUT context %0d owes no ERDY with both slots full", key));
    end
    foreach (in_keys[i]) begin
      int key;
      key = in_keys[i];
      if (!model.ep[key].configured)
        enable_endpoint(key, 1);
      r = ack_request(key, model.ep[key].seq, 1, 0);
      transact(r, 2);
      expect_answer(r, TP_NRDY, 0, "IN request on an empty queue");
    end
  endtask

  // One descriptor on each endpoint raises its ERDY. The link stops taking words after
  // the first word of the first ERDY, so the TX path holds that ERDY's last word and one
  // more ERDY besides the response queue's. Then rst_link_n is low for 40 core cycles,
  // and every endpoint that owed an ERDY when the reset began must get one after it.
  task automatic erdys_through_link_reset(int out_keys[$], int in_keys[$]);
    int keys[$];
    int counts[$];
    int base;
    int missing;
    longint limit;
    longint words;
    keys = out_keys;
    foreach (in_keys[i])
      keys.push_back(in_keys[i]);
    owe_erdys(out_keys, in_keys);

    erdy_quiet_keys = keys;
    base = model.completions_seen;
    words = host.tx_words;
    foreach (keys[i])
      post_many(keys[i], 1, 1);
    limit = link_now + 2000;
    while (host.tx_words == words && link_now < limit)
      @(posedge clk_link_out);
    host.tx_ready_percent = 0;
    if (host.tx_words != words + 1)
      fail($sformatf("bench: %0d words moved at link_tx before the hold, 1 expected", host.tx_words - words));
    wait_completions(base + keys.size(), 4000);
    wait_link(20);
    foreach (keys[i])
      counts.push_back(model.ep[keys[i]].erdy_count);
    apply_reset(0, 0, 1, 40.0 * period_ns, 0);
    model.link_reset(0);
    erdy_quiet_keys.delete();
    host.tx_ready_percent = 100;

    limit = link_now + ERDY_BOUND;
    missing = keys.size();
    while (missing > 0 && link_now < limit) begin
      @(posedge clk_link_out);
      missing = 0;
      foreach (keys[i])
        if (model.ep[keys[i]].erdy_count == counts[i])
          missing++;
    end
    foreach (keys[i])
      if (model.ep[keys[i]].erdy_count == counts[i])
        fail($sformatf("context %0d: the ERDY owed when the link reset began was not sent within %0d link cycles of the release (%0d of %0d endpoints without one)",
                       keys[i], ERDY_BOUND, missing, keys.size()));

    // The second OUT packets go to DRAM
    foreach (out_keys[i])
      post_many(out_keys[i], 1, 1);
    wait_out_drained(4000);
  endtask

  // Nine OUT endpoints of device 3, the eight ERDYs kept for the replay and one more,
  // then all 16 OUT and 16 IN endpoints of the device
  task automatic erdys_lost_in_link_reset();
    int out_keys[$];
    int in_keys[$];
    int none[$];
    connect_device(3, 7'd15);
    for (int number = 0; number < 9; number++)
      out_keys.push_back(96 + 2 * number);
    erdys_through_link_reset(out_keys, none);
    for (int number = 9; number < 16; number++)
      out_keys.push_back(96 + 2 * number);
    for (int number = 0; number < 16; number++)
      in_keys.push_back(97 + 2 * number);
    erdys_through_link_reset(out_keys, in_keys);
  endtask

  function automatic void drop_answered(ref request open[$]);
    request kept[$];
    foreach (open[i])
      if (!open[i].answered)
        kept.push_back(open[i]);
    open = kept;
  endfunction

  // ERDYs behind responses: 20 OUT endpoints of 1 byte on four devices owe an ERDY, and
  // firmware empties one slot of each while link_tx_ready is held at 0 for 2,000 link
  // cycles. From 200 link cycles before the end of the hold the host sends PINGs to the
  // IN endpoints for 1,500 link cycles, keeping 10 open. ERDYs may take 6 places of the
  // response queue whatever the responses hold, so every ERDY must leave within 400 link
  // cycles of the link opening.
  task automatic erdys_behind_pings(int ping_keys[$]);
    int keys[$];
    int none[$];
    request open[$];
    longint hold_end;
    longint ping_start;
    longint ping_end;
    longint check_at;
    longint limit;
    int next;
    int late;
    bit accepted;
    for (int d = 0; d < 4; d++)
      for (int endpoint_number = 5; endpoint_number < 10; endpoint_number++)
        keys.push_back(32 * d + 2 * endpoint_number);
    owe_erdys(keys, none);

    host.tx_ready_percent = 0;
    erdy_quiet_keys = keys;
    hold_end = link_now + 2000;
    ping_start = hold_end - 200;
    ping_end = ping_start + 1500;
    check_at = hold_end + ERDY_BOUND;
    foreach (keys[i])
      post_many(keys[i], 1, 1);
    next = 0;
    late = 0;
    while (link_now < ping_end) begin
      @(posedge clk_link_out);
      if (link_now == hold_end)
        host.tx_ready_percent = 100;
      drop_answered(open);
      if (link_now >= ping_start && open.size() < 10 && host.queued_words() < 3) begin
        request r;
        r = tp_request(ping_keys[next], REQ_PING, TP_PING, 0);
        next = (next + 1) % ping_keys.size();
        open.push_back(r);
        host.send(r);
      end
      if (link_now == check_at) begin
        foreach (keys[i])
          if (model.ep[keys[i]].erdy_owed)
            late++;
        foreach (keys[i])
          if (model.ep[keys[i]].erdy_owed)
            fail($sformatf("context %0d: ERDY still owed %0d link cycles after link_tx_ready rose, with the host keeping 10 PINGs open (%0d of %0d ERDYs late)",
                           keys[i], ERDY_BOUND, late, keys.size()));
        erdy_quiet_keys.delete();
      end
    end
    limit = link_now + RESPONSE_BOUND;
    while (open.size() > 0 && link_now < limit) begin
      @(posedge clk_link_out);
      drop_answered(open);
    end
    wait_link(400);
    foreach (keys[i])
      if (model.ep[keys[i]].erdy_owed)
        fail($sformatf("context %0d: no ERDY after the PINGs stopped", keys[i]));

    // The second packets go to DRAM and the endpoints return their share
    foreach (keys[i])
      post_many(keys[i], 1, 1);
    wait_out_drained(4000);
    foreach (keys[i])
      configure(keys[i], 0, 1, accepted);
  endtask

  // A data packet of IN packet 0 waits behind link_tx_ready at 0 when firmware disables
  // the endpoint, first before any of its words has moved and then after six. New IN
  // packets on other endpoints take the pages that the disable returns before the link
  // opens again, and the data packet must still carry packet 0's bytes. The endpoint is
  // enabled again after each case.
  task automatic dp_waiting_at_disable(int key, int others[$]);
    int sent[2] = '{0, 6};
    foreach (sent[j]) begin
      request ask;
      message m;
      int base;
      longint limit;
      longint words;
      base = model.completions_seen;
      post_many(key, 1, 1024);
      wait_completions(base + 1, 4000);
      host.tx_ready_percent = 0;
      ask = ack_request(key, model.ep[key].seq, 1, 0);
      host.send(ask);
      wait_delivered(ask, "IN request before the disable");
      wait_link(16);
      if (sent[j] > 0) begin
        words = host.tx_words;
        host.tx_ready_percent = 100;
        limit = link_now + 200;
        while (host.tx_words - words < sent[j] && link_now < limit)
          @(posedge clk_link_out);
        host.tx_ready_percent = 0;
        if (host.tx_words - words != sent[j])
          fail($sformatf("bench: %0d words of the data packet moved before the disable, %0d expected",
                         host.tx_words - words, sent[j]));
      end

      // The link stays closed until the CONFIG_DONE has come and the IN packets posted
      // behind the message are queued
      void'(model.predict_ep_config(key, 0, int'(EP_BULK), 1024));
      m = make_message({34'h0, 11'd1024, EP_BULK, 1'b0, 8'(key), MSG_EP_CONFIG});
      m.words.push_back({36'h0, ring_base_of(key)});
      m.expect_config = 1;
      m.expect_index = key;
      m.expect_accepted = 1;
      mailbox.send(m);
      base = model.completions_seen;
      foreach (others[i])
        post_many(others[i], 1, 1024);
      limit = bus_now + 400;
      while (!m.delivered && bus_now < limit)
        @(posedge clk_bus_out);
      limit = bus_now + EVENT_BOUND;
      while (model.config_expect.size() > 0 && bus_now < limit)
        @(posedge clk_bus_out);
      limit = bus_now + 2000;
      while (model.completions_seen < base + others.size() && bus_now < limit)
        @(posedge clk_bus_out);
      if (!m.delivered || model.config_expect.size() > 0)
        fail($sformatf("context %0d: no CONFIG_DONE for enable 0 while a data packet of the context waited behind link_tx_ready at 0 (%0d words sent), expected it without waiting on the link",
                       key, sent[j]));
      if (model.completions_seen < base + others.size())
        fail($sformatf("context %0d: %0d of %0d IN packets posted behind enable 0 queued while a data packet of the context waited behind link_tx_ready at 0, expected all without waiting on the link",
                       key, model.completions_seen - base, others.size()));
      host.tx_ready_percent = 100;
      limit = link_now + RESPONSE_BOUND;
      while (!ask.answered && link_now < limit)
        @(posedge clk_link_out);
      expect_answer(ask, 0, 1, $sformatf("IN request whose data packet waited at a disable (%0d words sent)",
                                         sent[j]));
      wait_config_done();
      wait_completions(base + others.size(), 4000);
      foreach (others[i])
        drain_in(others[i]);
      enable_endpoint(key, 1024);
      host_last_dp[key] = -1;
    end
  endtask

  // Review cases: double grant, back-to-back OUT, unread IN endpoints
  task automatic run_review();
    int in_group[8];
    int back_to_back[2] = '{2, 130};
    request r;
    int base;
    longint window_start;
    longint packets_in;
    longint packets_out;
    int rate_in;
    int rate_out;

    start(0);
    for (int d = 0; d < 7; d++)
      connect_device(d, 7'(40 + d));
    for (int d = 0; d < 4; d++) begin
      in_group[2 * d] = 32 * d + 3;
      in_group[2 * d + 1] = 32 * d + 5;
    end
    foreach (in_group[i])
      enable_endpoint(in_group[i], 1024);
    enable_endpoint(2, 1024);
    enable_endpoint(131, 1024);
    enable_endpoint(133, 1024);
    enable_endpoint(163, 1024);
    enable_endpoint(165, 1024);
    enable_endpoint(130, 1024);
    enable_endpoint(210, 1024);
    request_again_before_ack(3, 5, 0);
    dp_waiting_at_disable(3, {5, 35, 37, 67});

    // Every engine held on an IN transfer while two OUT packets wait on one context.
    // The memory holds read data 600 extra cycles here to keep the engines busy.
    memory.extra_latency = 600;
    base = model.completions_seen;
    foreach (in_group[i])
      post_many(in_group[i], 1, 1024);
    wait_mailbox();
    wait_bus(100);
    memory.extra_latency = 0;
    post_many(2, 6, 1024);
    wait_mailbox();
    stream_start(2, 1024);
    for (int i = 0; i < 2; i++) begin
      r = out_request(2, i, 1024, i, 0, 1);
      host.send(r);
    end
    host_serial[2] = 2;
    host_seq[2] = 2;
    wait_link(400);
    r = out_request(2, 2, 1024, 2, 0, 0);
    transact(r);
    wait_completions(base + 10, 6000);
    wait_out_drained(4000);
    stream_on[2] = 0;

    // Back-to-back OUT on one endpoint while its DMA completes, on a context below 128
    // and on one above
    foreach (back_to_back[j]) begin
      int key;
      key = back_to_back[j];
      keep_posted[key] = 8;
      keep_length[key] = 1024;
      firmware_on = 1;
      stream_start(key, 1024);
      host_seq[key] = model.ep[key].seq;
      host_credit[key] = 2;
      host_running = 1;
      wait_link(300);
      window_start = host.rx_words;
      packets_out = host_packets_out[key];
      wait_link(1500);
      rate_out = figure(host.rx_words - window_start, 1500);
      $display("OUT endpoint %0d back to back: %0d words per 1000 link cycles, %0d packets", key, rate_out,
               host_packets_out[key] - packets_out);
      if (rate_out < 900)
        fail($sformatf("back-to-back OUT on context %0d reaches %0d words per 1000 link cycles, 900 expected", key,
                       rate_out));
      stream_stop_and_drain(2000);
      wait_out_drained(4000);
      keep_posted[key] = 0;
    end
    // Short packets back to back on the same two contexts, so that the host's packets
    // and the DMA completions meet on one context many times. With one payload word the
    // second header of a pair arrives before the first packet's end is applied.
    foreach (back_to_back[j])
      for (int length = 64; length >= 8; length -= 56) begin
        int key;
        key = back_to_back[j];
        keep_posted[key] = 8;
        keep_length[key] = length;
        stream_start(key, length);
        host_seq[key] = model.ep[key].seq;
        host_credit[key] = 2;
        host_running = 1;
        wait_link(1000);
        stream_stop_and_drain(2000);
        wait_out_drained(4000);
        keep_posted[key] = 0;
      end
    keep_posted[2] = 8;
    keep_length[2] = 1024;

    // OUT transfers take no loan (context 210 here), so the loan case below still finds
    // its loans
    post_many(210, 6, 1024);
    wait_mailbox();
    for (int i = 0; i < 6; i++) begin
      r = out_request(210, model.ep[210].seq, 512, host_serial[210], 0, 1);
      host_serial[210]++;
      transact(r, 60);
      expect_answer(r, TP_ACK, 0, "OUT on context 210");
    end
    wait_out_drained(4000);

    // An IN endpoint that the host never reads, beside an IN and an OUT that are read
    keep_posted[131] = 4;
    keep_length[131] = 1024;
    keep_posted[133] = 6;
    keep_length[133] = 1024;
    stream_start(2, 1024);
    stream_start(133, 1024);
    host_running = 1;
    wait_link(300);
    packets_in = host_packets_in[133];
    packets_out = host_packets_out[2];
    wait_link(2000);
    rate_in = figure((host_packets_in[133] - packets_in) * 130, 2000);
    rate_out = figure((host_packets_out[2] - packets_out) * 130, 2000);
    $display("beside an unread IN endpoint: IN %0d, OUT %0d words per 1000 link cycles", rate_in, rate_out);
    if (rate_in < 800 || rate_out < 800)
      fail($sformatf("an unread IN endpoint slows the others to IN %0d, OUT %0d words per 1000 link cycles", rate_in,
                     rate_out));
    stream_stop_and_drain(2000);

    // Eight IN endpoints each hold an unread packet, three more hold a loan each, and
    // one loan is left. Their further descriptors must not stop the OUT drain or a read
    // IN endpoint.
    keep_posted[163] = 2;
    keep_length[163] = 1024;
    keep_posted[165] = 2;
    keep_length[165] = 1024;
    wait_bus(1000);
    foreach (in_group[i])
      post_many(in_group[i], 3, 1024);
    wait_mailbox();
    stream_start(2, 1024);
    stream_start(133, 1024);
    host_running = 1;
    wait_link(300);
    packets_in = host_packets_in[133];
    packets_out = host_packets_out[2];
    wait_link(2000);
    rate_in = figure((host_packets_in[133] - packets_in) * 130, 2000);
    rate_out = figure((host_packets_out[2] - packets_out) * 130, 2000);
    $display("beside eight endpoints waiting for a loan: IN %0d, OUT %0d words per 1000 link cycles", rate_in, rate_out);
    if (rate_in < 400 || rate_out < 800)
      fail($sformatf("endpoints waiting for a loan slow the others to IN %0d, OUT %0d words per 1000 link cycles",
                     rate_in, rate_out));
    stream_stop_and_drain(2000);
    wait_out_drained(4000);
    firmware_on = 0;
    erdys_behind_pings({3, 5, 35, 37, 67, 69, 99, 101, 131, 133, 163, 165});
    disable_during_packet(8);

    late_dispositions({in_group[0], in_group[1], in_group[2], in_group[3], in_group[4], in_group[5], in_group[6],
                       in_group[7], 131, 133, 163, 165});
  endtask

  // Hub emulation
  task automatic hub_request(logic [7:0] request_type, logic [7:0] code, logic [15:0] value, logic [15:0] index,
                             logic [15:0] length, bit stall, string what);
    request r;
    r = setup_request(HUB_KEY, request_type, code, value, index, length);
    transact(r);
    if (stall) begin
      expect_answer(r, TP_STALL, 0, what);
      return;
    end
    expect_answer(r, TP_ACK, 0, what);
    if (model.hub_data_ready) begin
      r = ack_request(HUB_KEY + 1, 0, 1, 0);
      transact(r);
      expect_answer(r, 0, 1, {what, " data stage"});
      transact(ack_request(HUB_KEY + 1, 1, 0, 0));
    end
    r = tp_request(HUB_KEY, REQ_STATUS, TP_STATUS, 0);
    transact(r);
    expect_answer(r, TP_ACK, 0, {what, " status stage"});
  endtask

  // PING, ACK TP and STATUS on every endpoint number and direction of the hub, other than
  // the ACK TPs of the control and status change endpoints
  task automatic hub_other_requests();
    request r;
    for (int number = 0; number < 16; number++)
      for (int dir_in = 0; dir_in < 2; dir_in++) begin
        int key;
        string where;
        key = HUB_KEY + 2 * number + dir_in;
        where = $sformatf("hub endpoint %0d OUT", number);
        if (dir_in)
          where = $sformatf("hub endpoint %0d IN", number);
        r = tp_request(key, REQ_PING, TP_PING, 0);
        if (number <= 1) begin
          transact(r, 4);
          expect_answer(r, TP_PING_RESPONSE, 0, {"PING on ", where});
        end else begin
          transact(r, 40);
        end
        if (key != HUB_KEY + 1 && key != HUB_KEY + 3) begin
          r = ack_request(key, 0, (number % 2 == 0) ? 1 : 0, 0);
          transact(r, 4);
          expect_answer(r, TP_STALL, 0, {"ACK TP on ", where});
        end
        if (number > 0) begin
          r = tp_request(key, REQ_STATUS, TP_STATUS, number % 32);
          transact(r, 40);
        end
      end
  endtask

  task automatic run_hub();
    request r;
    int base;
    start(0);
    load_hub_descriptor();

    hub_request(8'hA0, 8'h06, 16'h2A00, 16'h0, 16'd12, 0, "GET_DESCRIPTOR");
    hub_request(8'hA0, 8'h06, 16'h2A00, 16'h0, 16'd8, 0, "GET_DESCRIPTOR of 8 bytes");
    hub_request(8'hA0, 8'h00, 16'h0, 16'h0, 16'd4, 0, "GET_STATUS of the hub");
    hub_request(8'hA3, 8'h00, 16'h0, 16'd1, 16'd4, 0, "GET_STATUS of port 1 after reset");
    for (int p = 1; p <= 3; p++)
      hub_request(8'h23, 8'h03, 16'd8, 16'(p), 16'd0, 0, "SET_FEATURE PORT_POWER");
    hub_request(8'hA3, 8'h00, 16'h0, 16'd1, 16'd4, 0, "GET_STATUS of port 1");

    // Status change endpoint: NRDY, then ERDY after PORT_CONNECT
    r = ack_request(HUB_KEY + 3, 0, 1, 0);
    transact(r);
    expect_answer(r, TP_NRDY, 0, "status change endpoint with no change");

    // Requests outside the control and status change rules, between a SETUP and its
    // data stage and while the ERDY is owed: neither the transfer nor the ERDY is lost
    r = setup_request(HUB_KEY, 8'hA0, 8'h06, 16'h2A00, 16'h0, 16'd12);
    transact(r);
    expect_answer(r, TP_ACK, 0, "GET_DESCRIPTOR before other hub requests");
    hub_other_requests();
    r = ack_request(HUB_KEY + 1, 0, 1, 0);
    transact(r);
    expect_answer(r, 0, 1, "GET_DESCRIPTOR data stage after other hub requests");
    transact(ack_request(HUB_KEY + 1, 1, 0, 0));
    r = tp_request(HUB_KEY, REQ_STATUS, TP_STATUS, 0);
    transact(r);
    expect_answer(r, TP_ACK, 0, "GET_DESCRIPTOR status stage after other hub requests");
    if (!model.ep[HUB_KEY + 3].erdy_owed)
      fail("bench: the status change ERDY is no longer owed");
    connect_device(0, 7'd0);
    connect_device(1, 7'd0);
    wait_link(100);
    if (model.ep[HUB_KEY + 3].erdy_owed)
      fail("no ERDY from the status change endpoint after PORT_CONNECT");
    r = ack_request(HUB_KEY + 3, 0, 1, 0);
    transact(r);
    expect_answer(r, 0, 1, "status change bitmap");
    transact(ack_request(HUB_KEY + 3, 1, 0, 0));

    hub_request(8'hA3, 8'h00, 16'h0, 16'd1, 16'd4, 0, "GET_STATUS of a connected port");
    hub_request(8'h23, 8'h01, 16'd16, 16'd1, 16'd0, 0, "CLEAR_FEATURE C_PORT_CONNECTION");
    hub_request(8'hA3, 8'h00, 16'h0, 16'd1, 16'd4, 0, "GET_STATUS after clearing the change");

    // PORT_RESET: the device returns to address 0 and a port event goes to firmware
    connect_device(1, 7'd9);
    enable_endpoint(34, 64);
    r = tp_request(34, REQ_PING, TP_PING, 0);
    transact(r);
    expect_answer(r, TP_PING_RESPONSE, 0, "PING at the assigned address");
    hub_request(8'h23, 8'h03, 16'd4, 16'd2, 16'd0, 0, "SET_FEATURE PORT_RESET");
    wait_bus(200);
    hub_request(8'hA3, 8'h00, 16'h0, 16'd2, 16'd4, 0, "GET_STATUS after PORT_RESET");
    r = tp_request(34, REQ_PING, TP_PING, 0);
    transact(r);
    expect_answer(r, TP_PING_RESPONSE, 0, "PING at address 0 after PORT_RESET");
    r = tp_request(34, REQ_PING, TP_PING, 0);
    r.word0[31:25] = 7'd9;
    transact(r, 40);
    r = tp_request(32, REQ_STATUS, TP_STATUS, 0);
    transact(r);
    expect_answer(r, TP_STALL, 0, "STATUS on an unconfigured endpoint 0");
    hub_request(8'h23, 8'h01, 16'd20, 16'd2, 16'd0, 0, "CLEAR_FEATURE C_PORT_RESET");
    hub_request(8'h23, 8'h01, 16'd8, 16'd3, 16'd0, 0, "CLEAR_FEATURE PORT_POWER");
    hub_request(8'hA3, 8'h00, 16'h0, 16'd3, 16'd4, 0, "GET_STATUS of an unpowered port");
    hub_request(8'hA3, 8'h07, 16'h0, 16'd1, 16'd0, 1, "unsupported request");
    hub_request(8'h00, 8'h09, 16'd1, 16'd0, 16'd0, 0, "SET_CONFIGURATION");

    // SET_ADDRESS takes effect after the status stage
    hub_request(8'h00, 8'h05, 16'h0011, 16'd0, 16'd0, 0, "SET_ADDRESS");
    if (model.hub_address != 7'h11)
      fail("bench: hub address not moved");
    hub_request(8'hA0, 8'h00, 16'h0, 16'h0, 16'd4, 0, "GET_STATUS at the new hub address");
    r = setup_request(HUB_KEY, 8'hA0, 8'h00, 16'h0, 16'h0, 16'd4);
    r.word0[31:25] = 7'd0;
    transact(r, 40);

    // Control transfer on a virtual device: SETUP goes to DRAM with the setup bit
    enable_endpoint(0, 64);
    enable_endpoint(1, 64);
    post_many(0, 2, 64);
    wait_mailbox();
    base = model.completions_seen;
    r = setup_request(0, 8'h80, 8'h06, 16'h0100, 16'h0, 16'd18);
    r.within_credit = 1;
    transact(r);
    expect_answer(r, TP_ACK, 0, "device SETUP");
    wait_completions(base + 1, 2000);
    post_many(1, 1, 18);
    wait_mailbox();
    wait_completions(base + 2, 2000);
    r = ack_request(1, 0, 1, 0);
    transact(r);
    expect_answer(r, 0, 1, "device control data stage");
    transact(ack_request(1, 1, 0, 0));
    r = tp_request(0, REQ_STATUS, TP_STATUS, 3);
    transact(r);
    expect_answer(r, TP_ACK, 0, "device status stage");
    r = setup_request(0, 8'h00, 8'h09, 16'h1, 16'h0, 16'd0);
    r.word0[45:41] = 5'd7;
    transact(r);
    expect_answer(r, TP_ACK, 0, "second device SETUP with another seq");
    wait_out_drained(2000);

    // STATUS on a halted endpoint 0
    halt_endpoint(0, 1, 1);
    r = tp_request(0, REQ_STATUS, TP_STATUS, 0);
    transact(r);
    expect_answer(r, TP_STALL, 0, "STATUS on a halted endpoint 0");
    halt_endpoint(0, 0, 1);

    // SETUP with both slots taken gets NRDY, and the ERDY follows the drain
    for (int i = 0; i < 2; i++) begin
      r = setup_request(0, 8'h00, 8'h09, 16'(i), 16'h0, 16'd0);
      transact(r);
      expect_answer(r, TP_ACK, 0, "device SETUP filling the queue");
    end
    r = setup_request(0, 8'h00, 8'h09, 16'h2, 16'h0, 16'd0);
    transact(r);
    expect_answer(r, TP_NRDY, 0, "device SETUP with no free slot");
    post_many(0, 2, 64);
    wait_mailbox();
    wait_out_drained(2000);
    wait_link(100);
    if (model.ep[0].erdy_owed)
      fail("no ERDY after a SETUP got NRDY");

    // A disconnect clears the connection and enable bits
    disconnect_device(1);
    hub_request(8'hA3, 8'h00, 16'h0, 16'd2, 16'd4, 0, "GET_STATUS of a disconnected port");
  endtask

  // Round robin within one group of 16: seven OUT contexts of the group (members 0 to 12)
  // each hold two packets, and their descriptors are fetched while every engine waits for
  // a slow write response, so all seven are eligible together when the engines come free.
  // Each must then be granted once before any is granted again.
  task automatic group_round_robin(int first);
    int group_keys[$];
    int holders[$];
    int first_round[$];
    bit seen[int];
    bit accepted;
    longint beats;
    longint limit;
    request r;
    for (int m = 0; m < 7; m++)
      group_keys.push_back(first + 2 * m);
    for (int d = 0; d < 4; d++)
      holders.push_back(32 * d + 12);
    foreach (group_keys[i])
      enable_endpoint(group_keys[i], 64);
    foreach (holders[i])
      if (!model.ep[holders[i]].configured)
        enable_endpoint(holders[i], 64);
    foreach (group_keys[i])
      for (int n = 0; n < 2; n++) begin
        r = out_request(group_keys[i], model.ep[group_keys[i]].seq, 64, host_serial[group_keys[i]], 0, 1);
        host_serial[group_keys[i]]++;
        transact(r, 2);
        expect_answer(r, TP_ACK, 0, "OUT packet waiting for its descriptor");
      end
    foreach (holders[i]) begin
      r = out_request(holders[i], model.ep[holders[i]].seq, 64, host_serial[holders[i]], 0, 1);
      host_serial[holders[i]]++;
      transact(r, 2);
      expect_answer(r, TP_ACK, 0, "OUT packet of an engine holder");
    end

    beats = memory.total_write_beats;
    memory.write_extra_latency = 600;
    foreach (holders[i])
      post_many(holders[i], 1, 64);
    limit = bus_now + 400;
    while (memory.total_write_beats < beats + 16 && bus_now < limit)
      @(posedge clk_bus_out);
    memory.write_extra_latency = 0;
    memory.write_order.delete();
    memory.log_writes = 1;
    foreach (group_keys[i])
      post_many(group_keys[i], 2, 64);
    wait_out_drained(4000);
    memory.log_writes = 0;

    foreach (memory.write_order[i])
      if (i < group_keys.size())
        first_round.push_back(memory.write_order[i]);
    foreach (first_round[i])
      seen[first_round[i]] = 1;
    if (memory.write_order.size() != 2 * group_keys.size() || seen.num() != group_keys.size())
      fail($sformatf("round robin in the group of context %0d: the first %0d write bursts went to %0d contexts (%p), all %0d expected",
                     first, first_round.size(), seen.num(), first_round, group_keys.size()));
    foreach (group_keys[i])
      configure(group_keys[i], 0, 64, accepted);
  endtask

  // Ready writes in the grant cycles of a waiting context. Every engine is taken by
  // holders: an IN transfer of 1024 bytes and OUT packets of 8 bytes, with each AXI
  // response at the latency L of the arbiter bound. The watched OUT context then gets two
  // packets of 8 bytes. The first comes right behind the holders' packets and makes it
  // eligible, and the header and end of packet of the second write its ready flag while
  // it waits. B comes one bus cycle inside L, and the gap before the second packet steps
  // over four link cycles, so that in two rounds of four one of its writes lands in the
  // void window of the grant that the first OUT holder's free engine brings.
  localparam int WATCHED_CONTEXT = 138;
  localparam int RESPONSE_LIMIT = 32;

  // The model is tested on its own first, because the latency run starts before it exists
  always @(negedge clk_bus_out)
    if (model != null)
      if (model.tight_context >= 0 && axi_arvalid && axi_arready &&
          axi_araddr[39:12] == ring_base_of(model.tight_context))
        for (int i = 0; i <= int'(axi_arlen); i++)
          model.ring_read_core[(int'(axi_araddr[11:4]) + i) % 256] = core_now;

  task automatic watched_rounds(int rounds, int first_gap);
    int out_holders[$];
    int in_holders[$];
    request sent[$];
    request first;
    request second;
    longint limit;
    bit accepted;
    int seq;

    for (int d = 0; d < 8; d++) begin
      out_holders.push_back(32 * d + 18);
      in_holders.push_back(32 * d + 19);
      enable_endpoint(32 * d + 18, 64);
      enable_endpoint(32 * d + 19, 1024);
    end
    enable_endpoint(WATCHED_CONTEXT, 64);
    foreach (model.ring_read_core[i])
      model.ring_read_core[i] = -1;
    model.tight_context = WATCHED_CONTEXT;
    memory.extra_latency = RESPONSE_LIMIT - READ_LATENCY;

    for (int round = 0; round < rounds; round++) begin
      int outs[$];
      int in_holder;
      in_holder = in_holders[round % 8];
      for (int h = 1; h < dma_engines; h++)
        outs.push_back(out_holders[(round * (dma_engines - 1) + h) % 8]);

      // Descriptors of the OUT side in place before any packet comes
      post_many(WATCHED_CONTEXT, 2, 64);
      foreach (outs[i])
        post_many(outs[i], 1, 64);
      wait_mailbox();
      wait_bus(200);
      memory.write_extra_latency = RESPONSE_LIMIT - WRITE_RESPONSE_LATENCY - 1;

      // The IN holder takes an engine as soon as its descriptor is read
      post_many(in_holder, 1, 1024);
      limit = bus_now + 2000;
      @(negedge clk_bus_out);
      while (!(axi_arvalid && axi_arready && axi_araddr[39:36] == REGION_BUFFER &&
               int'(axi_araddr[35:28]) == in_holder) && bus_now < limit)
        @(negedge clk_bus_out);

      // OUT holders and the first packet back to back, the second after a gap
      sent.delete();
      foreach (outs[i]) begin
        sent.push_back(out_request(outs[i], model.ep[outs[i]].seq, 8, host_serial[outs[i]], 0, 1));
        host_serial[outs[i]]++;
      end
      seq = model.ep[WATCHED_CONTEXT].seq;
      first = out_request(WATCHED_CONTEXT, seq, 8, host_serial[WATCHED_CONTEXT], 0, 1);
      host_serial[WATCHED_CONTEXT]++;
      sent.push_back(first);
      foreach (sent[i])
        host.send(sent[i]);
      limit = link_now + RESPONSE_BOUND;
      while (!first.delivered && link_now < limit)
        @(posedge clk_link_out);
      wait_link(first_gap + round % 4);
      second = out_request(WATCHED_CONTEXT, (seq + 1) % 32, 8, host_serial[WATCHED_CONTEXT], 0, 1);
      host_serial[WATCHED_CONTEXT]++;
      host.send(second);
      sent.push_back(second);
      limit = link_now + RESPONSE_BOUND;
      foreach (sent[i]) begin
        while (!sent[i].answered && link_now < limit)
          @(posedge clk_link_out);
        expect_answer(sent[i], TP_ACK, 0, $sformatf("OUT packet on context %0d in round %0d", sent[i].key, round));
        if (sent[i].answered && sent[i].answer_retry)
          fail($sformatf("OUT packet on context %0d in round %0d refused", sent[i].key, round));
      end

      // Both packets of the watched context in DRAM within the bound
      limit = core_now + ARBITER_BOUND + TRANSFER_ALLOWANCE;
      while (model.ep[WATCHED_CONTEXT].out_queue.size() > 0 && core_now < limit)
        wait_bus(8);
      if (model.ep[WATCHED_CONTEXT].out_queue.size() > 0)
        fail($sformatf("context %0d: %0d packets not in DRAM %0d core cycles after both were acknowledged",
                       WATCHED_CONTEXT, model.ep[WATCHED_CONTEXT].out_queue.size(),
                       ARBITER_BOUND + TRANSFER_ALLOWANCE));
      wait_out_drained(2000);
      drain_in(in_holder);
    end

    memory.extra_latency = 0;
    memory.write_extra_latency = 0;
    $display("arbiter: context %0d, %0d completions, at most %0d core cycles from packet and descriptor in to COMPLETION",
             WATCHED_CONTEXT, model.tight_count, model.tight_worst);
    model.tight_context = -1;
    foreach (out_holders[i]) begin
      configure(out_holders[i], 0, 64, accepted);
      configure(in_holders[i], 0, 1024, accepted);
    end
    configure(WATCHED_CONTEXT, 0, 64, accepted);
  endtask

  // Arbiter bound: many contexts compete for the engines
  task automatic run_arbiter();
    int in_keys[$];
    int out_keys[$];
    longint limit;
    bit waiting;
    start(0);
    for (int d = 0; d < 8; d++)
      connect_device(d, 7'(60 + d));
    group_round_robin(112);
    group_round_robin(240);
    watched_rounds(16, 15);
    for (int d = 0; d < 8; d++) begin
      for (int e = 1; e <= 3; e++) begin
        in_keys.push_back(32 * d + 2 * e + 1);
        enable_endpoint(32 * d + 2 * e + 1, 256);
      end
      out_keys.push_back(32 * d + 2);
      enable_endpoint(32 * d + 2, 512);
    end
    foreach (in_keys[i]) begin
      keep_posted[in_keys[i]] = 6;
      keep_length[in_keys[i]] = 1 + $urandom_range(255);
      stream_start(in_keys[i], 256);
    end
    foreach (out_keys[i]) begin
      keep_posted[out_keys[i]] = 6;
      keep_length[out_keys[i]] = 512;
      stream_start(out_keys[i], 512);
    end
    stream_random_length = 1;
    memory.ready_percent = 80;
    firmware_on = 1;
    host_window = 10;
    host_running = 1;
    wait_link(5000);
    stream_stop_and_drain(4000);
    wait_out_drained(8000);

    // With the host stopped, every IN context must still get its allotted packet
    limit = core_now + ARBITER_BOUND + FETCH_ALLOWANCE + TRANSFER_ALLOWANCE;
    waiting = 1;
    while (waiting && core_now < limit) begin
      wait_bus(64);
      waiting = 0;
      foreach (in_keys[i])
        if (model.ep[in_keys[i]].pending_descriptors() > 0 && model.ep[in_keys[i]].seen_count() == 0)
          waiting = 1;
    end
    foreach (in_keys[i])
      if (model.ep[in_keys[i]].pending_descriptors() > 0 && model.ep[in_keys[i]].seen_count() == 0)
        fail($sformatf("IN context %0d got no packet within the arbiter bound", in_keys[i]));
    firmware_on = 0;
    memory.ready_percent = 100;
  endtask

  // Read and acknowledge every IN packet of the given contexts until their descriptors are done
  task automatic drain_in_all(int keys[$], int limit_cycles);
    longint limit;
    bit left;
    limit = bus_now + limit_cycles;
    left = 1;
    while (left && bus_now < limit) begin
      left = 0;
      foreach (keys[i]) begin
        drain_in(keys[i]);
        if (model.ep[keys[i]].in_queue.size() > 0 || model.ep[keys[i]].pending_descriptors() > 0)
          left = 1;
      end
      if (left)
        wait_bus(200);
    end
    foreach (keys[i])
      if (model.ep[keys[i]].in_queue.size() > 0 || model.ep[keys[i]].pending_descriptors() > 0)
        fail($sformatf("IN context %0d: %0d packets unread and %0d descriptors open after the drain", keys[i],
                       model.ep[keys[i]].in_queue.size(), model.ep[keys[i]].pending_descriptors()));
  endtask

  // Every share of the pool taken at once: two packets of 1024 bytes queued on each of
  // eight OUT endpoints (64 pages), one IN packet of 1024 bytes on each of twelve
  // endpoints (the allotments, 48 pages) and four more on loans, so all 128 pages are
  // in use (+last_loan_length=N shortens the last loan packet). Any page lost before
  // then leaves an IN packet without pages. The OUT endpoint filled
  // first is then drained and the IN side takes pages again while the other OUT packets
  // wait, so a page handed out twice shows in the data of one side or the other.
  task automatic fill_pool(int out_keys[$], int in_keys[$]);
    request r;
    int base;
    int last_loan_length;
    longint limit;
    last_loan_length = 1024;
    if ($value$plusargs("last_loan_length=%d", last_loan_length))
      ;
    foreach (out_keys[i])
      for (int n = 0; n < 2; n++) begin
        r = out_request(out_keys[i], model.ep[out_keys[i]].seq, 1024, host_serial[out_keys[i]], 0, 1);
        host_serial[out_keys[i]]++;
        transact(r, 2);
        expect_answer(r, TP_ACK, 0, "OUT packet filling the pool");
      end
    base = model.completions_seen;
    foreach (in_keys[i])
      post_many(in_keys[i], 1, 1024);
    for (int i = 0; i < 4; i++)
      post_many(in_keys[i], 1, (i == 3) ? last_loan_length : 1024);
    wait_completions(base + 16, 8000);
    wait_bus(400);
    if (model.completions_seen != base + 16)
      fail($sformatf("%0d IN packets queued with every allotment and loan in use, 16 expected",
                     model.completions_seen - base));
    for (int i = 4; i < in_keys.size(); i++)
      post_many(in_keys[i], 1, 1024);

    post_many(out_keys[0], 2, 1024);
    limit = bus_now + 3000;
    while (model.ep[out_keys[0]].out_queue.size() > 0 && bus_now < limit)
      @(posedge clk_bus_out);
    drain_in_all(in_keys, 12000);
    memory.write_extra_latency = 200;
    for (int i = 1; i < out_keys.size(); i++)
      post_many(out_keys[i], 2, 1024);
    wait_out_drained(8000);
    memory.write_extra_latency = 0;
  endtask

  // Pool: events that meet at the message port, the setup bit on every engine, large OUT
  // packets through every engine, then every share of the pool in use at once
  task automatic run_pool();
    int out_keys[$];
    int in_keys[$];
    int base;
    bit accepted;
    request r;

    start(0);
    for (int d = 0; d < 8; d++)
      connect_device(d, 7'(80 + d));
    for (int d = 0; d < 8; d++) begin
      out_keys.push_back(32 * d + 4);
      in_keys.push_back(32 * d + 5);
    end
    for (int d = 0; d < 4; d++)
      in_keys.push_back(32 * d + 7);
    foreach (in_keys[i])
      enable_endpoint(in_keys[i], 1024);

    // Completions of every engine and a CONFIG_DONE wait together for msg_out_ready
    base = model.completions_seen;
    mailbox.ready_percent = 0;
    for (int d = 0; d < 8; d++)
      post_many(in_keys[d], 1, 16);
    wait_bus(500);
    halt_endpoint(in_keys[8], 0, 0);
    wait_bus(100);
    mailbox.ready_percent = 100;
    wait_completions(base + 8, 2000);
    wait_config_done();
    drain_in_all(in_keys, 4000);

    // SETUP and data packets queued in both orders on endpoint 0 of every device before
    // their descriptors. Slow write responses keep every engine in use, so that each
    // engine reports both values of the setup bit.
    for (int d = 0; d < 8; d++)
      enable_endpoint(32 * d, 64);
    memory.write_extra_latency = 200;
    for (int round = 0; round < 2; round++) begin
      base = model.completions_seen;
      for (int d = 0; d < 8; d++)
        for (int n = 0; n < 2; n++) begin
          if ((n == 0) == (round == 0)) begin
            r = setup_request(32 * d, 8'h00, 8'h09, 16'(d), 16'h0, 16'd0);
            transact(r, 2);
            expect_answer(r, TP_ACK, 0, "SETUP queued on endpoint 0");
          end else begin
            r = out_request(32 * d, model.ep[32 * d].seq, 40 + d, host_serial[32 * d], 0, 1);
            host_serial[32 * d]++;
            transact(r, 2);
            expect_answer(r, TP_ACK, 0, "data packet queued on endpoint 0");
          end
        end
      for (int d = 0; d < 8; d++)
        post_many(32 * d, 2, 64);
      wait_completions(base + 16, 4000);
    end
    wait_out_drained(2000);
    memory.write_extra_latency = 0;
    for (int d = 0; d < 8; d++)
      configure(32 * d, 0, 64, accepted);

    // Zero-length OUT packets hold no page, so their completions free none. They run
    // alone first, then while one, two and three engines wait on slow write responses,
    // so that every engine moves one.
    foreach (out_keys[i]) begin
      enable_endpoint(out_keys[i], 1024);
      post_many(out_keys[i], 1, 1024);
    end
    wait_mailbox();
    foreach (out_keys[i]) begin
      r = out_request(out_keys[i], model.ep[out_keys[i]].seq, 0, host_serial[out_keys[i]], 0, 1);
      host_serial[out_keys[i]]++;
      transact(r, 2);
      expect_answer(r, TP_ACK, 0, "OUT of length 0");
    end
    wait_out_drained(2000);
    for (int held = 1; held < dma_engines; held++)
      zero_length_beside(out_keys[0:held - 1], out_keys[3 + held]);

    // Transfers over 768 bytes on every engine
    large_transfers(out_keys, in_keys);

    // Every engine kept waiting at the AXI manager
    engine_waits(out_keys, in_keys);

    // The pool filled twice: the OUT drain at the end of the first moves packets of
    // 1024 bytes through every engine, and the second finds any page that they lost
    fill_pool(out_keys, in_keys);
    fill_pool(out_keys, in_keys);
  endtask

  function automatic int engines_in(logic [15:0] mask);
    int count;
    count = 0;
    for (int e = 0; e < dma_engines; e++)
      count += int'(mask[e]);
    return count;
  endfunction

  // Keep engines busy: one 64-byte OUT packet on each holder, whose write response
  // comes 600 bus cycles late. Returns once every holder's burst has been written.
  task automatic hold_engines(int holders[$]);
    request r;
    longint beats;
    longint limit;
    foreach (holders[i]) begin
      r = out_request(holders[i], model.ep[holders[i]].seq, 64, host_serial[holders[i]], 0, 1);
      host_serial[holders[i]]++;
      transact(r, 2);
      expect_answer(r, TP_ACK, 0, "OUT packet of an engine holder");
    end
    memory.clear_engines();
    beats = memory.total_write_beats;
    memory.write_extra_latency = 600;
    foreach (holders[i])
      post_many(holders[i], 1, 1024);
    limit = bus_now + 400;
    while (memory.total_write_beats < beats + 4 * holders.size() && bus_now < limit)
      @(posedge clk_bus_out);
    memory.write_extra_latency = 0;
    if (engines_in(memory.write_engines[REGION_BUFFER]) != holders.size())
      fail($sformatf("%0d engine holders wrote through engines %b", holders.size(),
                     memory.write_engines[REGION_BUFFER]));
  endtask

  // A zero-length OUT packet while the engines of the holders wait: it must complete
  // on another engine before any holder does
  task automatic zero_length_beside(int holders[$], int key);
    request r;
    longint limit;
    hold_engines(holders);
    post_many(key, 1, 1024);
    wait_mailbox();
    r = out_request(key, model.ep[key].seq, 0, host_serial[key], 0, 1);
    host_serial[key]++;
    transact(r, 2);
    expect_answer(r, TP_ACK, 0, "OUT of length 0 beside held engines");
    limit = bus_now + 400;
    while (model.ep[key].out_queue.size() > 0 && bus_now < limit)
      @(posedge clk_bus_out);
    if (model.ep[key].out_queue.size() > 0)
      fail($sformatf("OUT of length 0 on context %0d not completed while %0d engines were held", key,
                     holders.size()));
    foreach (holders[i])
      if (model.ep[holders[i]].out_queue.size() == 0)
        fail($sformatf("engine holder on context %0d completed before the OUT of length 0", holders[i]));
    wait_out_drained(2000);
  endtask

  // Packets of 769 to 1024 bytes take four pages, and every engine moves some of them.
  // IN transfers that fail with SLVERR or DECERR return their pages at once: their
  // descriptors are fetched while the endpoints are halted, and the halts are cleared
  // together with slow reads, so that the transfers overlap. The OUT packets are queued
  // two to an endpoint and drained with slow write responses. The fill of the pool that
  // follows finds any page that one of them kept.
  task automatic large_transfers(int out_keys[$], int in_keys[$]);
    int lengths[8] = '{769, 1024, 800, 1000, 1024, 900, 960, 1016};
    logic [15:0] failed_reads;
    request r;
    int base;

    for (int i = 0; i < 8; i++)
      halt_endpoint(in_keys[i], 1, 0);
    wait_config_done();
    for (int i = 0; i < 8; i++) begin
      void'(post(in_keys[i], lengths[i], (i % 2 == 0) ? REGION_SLVERR : REGION_DECERR, 1, 0));
      doorbell(in_keys[i]);
    end
    wait_mailbox();
    wait_bus(400);
    base = model.completions_seen;
    memory.clear_engines();
    memory.extra_latency = 200;
    for (int i = 0; i < 8; i++)
      halt_endpoint(in_keys[i], 0, 0);
    wait_config_done();
    wait_completions(base + 8, 6000);
    memory.extra_latency = 0;
    failed_reads = memory.read_engines[REGION_SLVERR] | memory.read_engines[REGION_DECERR];
    if (engines_in(failed_reads) != dma_engines)
      fail($sformatf("failed IN transfers over 768 bytes ran on engines %b, all %0d expected", failed_reads,
                     dma_engines));

    foreach (out_keys[i])
      for (int n = 0; n < 2; n++) begin
        r = out_request(out_keys[i], model.ep[out_keys[i]].seq, lengths[(i + 3 * n) % 8], host_serial[out_keys[i]],
                        0, 1);
        host_serial[out_keys[i]]++;
        transact(r, 2);
        expect_answer(r, TP_ACK, 0, "OUT packet over 768 bytes");
      end
    memory.clear_engines();
    memory.write_extra_latency = 200;
    foreach (out_keys[i])
      post_many(out_keys[i], 2, 1024);
    wait_out_drained(8000);
    memory.write_extra_latency = 0;
    if (engines_in(memory.write_engines[REGION_BUFFER]) != dma_engines)
      fail($sformatf("OUT packets over 768 bytes ran on engines %b, all %0d expected",
                     memory.write_engines[REGION_BUFFER], dma_engines));
  endtask

  // Descriptor whose buffer starts the given number of beats before a 4 KB boundary. It
  // lies in an error region, so the buffers of the same context may overlap.
  function automatic void post_before_boundary(int index, int length, logic [3:0] region, int beats_before);
    logic [39:0] base;
    base = buffer_address(index, model.ep[index].posted, region);
    void'(post(index, length, region, 1, 4096 - 16 * beats_before - int'(base[11:0])));
  endfunction

  // Engine waits at the AXI manager. Three fillers on the other engines fill the manager's
  // queue behind an address that we hold, and a holder keeps the target engine busy until the
  // fillers have their grants. Opening the held address OPEN_DELAY + w bus cycles after the
  // holder's last response makes the target's first burst wait exactly w cycles (OPEN_DELAY
  // was measured with the wait probe, the case being the same for every engine). The next filler
  // address then enters the port register, held for w cycles, and the second burst, offered
  // in the next cycle, waits w cycles as well.
  localparam int GATE = 2000;
  localparam int HOLDER_CYCLES = 200;
  localparam int OPEN_DELAY = 19;

  // Opens the held address a set number of bus cycles after the holder's last response
  task automatic open_after_holder(int channel, int engine, int cycles);
    longint limit;
    limit = bus_now + 2000;
    if (channel == memory.AR)
      while (!(axi_bvalid === 1 && axi_bready === 1 && axi_bid == 4'(engine)) && bus_now < limit)
        @(posedge clk_bus_out);
    else
      while (!(axi_rvalid === 1 && axi_rready === 1 && axi_rlast === 1 && axi_rid == 4'(engine)) && bus_now < limit)
        @(posedge clk_bus_out);
    repeat (cycles)
      @(posedge clk_bus_out);
    memory.open_hold(channel);
  endtask

  task automatic wait_read(int target_engine, int wait_cycles, int fillers[$], int target, int holder);
    int holds[$];
    int position;
    int base;
    request r;

    foreach (fillers[i])
      halt_endpoint(fillers[i], 1, 0);
    halt_endpoint(target, 1, 0);
    wait_config_done();
    foreach (fillers[i]) begin
      post_before_boundary(fillers[i], 32, REGION_SLVERR, 8);
      doorbell(fillers[i]);
    end
    post_before_boundary(target, 48, REGION_DECERR, 1);
    doorbell(target);
    post_before_boundary(holder, 1024, REGION_SLVERR, 8);
    doorbell(holder);
    wait_mailbox();
    wait_bus(100);

    base = model.completions_seen;
    memory.clear_engines();
    holds = {GATE, wait_cycles, 0, 0, 0};
    memory.hold_reads(holds);
    position = 0;
    for (int e = 0; e < dma_engines; e++) begin
      if (e == target_engine) begin
        memory.write_extra_latency = HOLDER_CYCLES;
        r = out_request(holder, model.ep[holder].seq, 16, host_serial[holder], 0, 1);
        host_serial[holder]++;
        transact(r, 2);
        expect_answer(r, TP_ACK, 0, "OUT packet of the engine holder");
      end else begin
        halt_endpoint(fillers[position], 0, 0);
        position++;
      end
      wait_bus(30);
    end
    memory.write_extra_latency = 0;
    halt_endpoint(target, 0, 0);
    open_after_holder(memory.AR, target_engine, OPEN_DELAY + wait_cycles);
    wait_completions(base + 5, 3000);
    memory.release_holds();
    if (memory.read_engines[REGION_DECERR] != 16'(1 << target_engine) ||
        memory.read_engines[REGION_SLVERR] != (16'((1 << dma_engines) - 1) & ~16'(1 << target_engine)))
      fail($sformatf("wait of %0d cycles on engine %0d: the target read ran on engines %b and the fillers on %b",
                     wait_cycles, target_engine, memory.read_engines[REGION_DECERR], memory.read_engines[REGION_SLVERR]));
  endtask

  task automatic wait_write(int target_engine, int wait_cycles, int fillers[$], int target, int holder);
    int holds[$];
    int position;
    int base;
    request r;

    // Filler AW bursts: two of each crossing filler and one of the last
    foreach (fillers[i])
      post_before_boundary(fillers[i], 32, REGION_SLVERR, (i < 2) ? 1 : 8);
    post_before_boundary(target, 48, REGION_DECERR, 1);
    halt_endpoint(holder, 1, 0);
    wait_config_done();
    post_before_boundary(holder, 32, REGION_SLVERR, 8);
    foreach (fillers[i])
      doorbell(fillers[i]);
    doorbell(target);
    doorbell(holder);
    wait_mailbox();
    wait_bus(100);

    base = model.completions_seen;
    memory.clear_engines();
    holds = {GATE, wait_cycles, 0, 0, 0, 0, 0};
    memory.hold_writes(holds);
    position = 0;
    for (int e = 0; e < dma_engines; e++) begin
      if (e == target_engine) begin
        longint limit;
        memory.extra_latency = HOLDER_CYCLES;
        halt_endpoint(holder, 0, 0);
        limit = bus_now + 200;
        while (!memory.read_engines[REGION_SLVERR][target_engine] && bus_now < limit)
          @(posedge clk_bus_out);
        memory.extra_latency = 0;
      end else begin
        r = out_request(fillers[position], model.ep[fillers[position]].seq, 32, host_serial[fillers[position]], 0, 1);
        host_serial[fillers[position]]++;
        transact(r, 2);
        expect_answer(r, TP_ACK, 0, "OUT packet of a filler");
        position++;
      end
    end
    r = out_request(target, model.ep[target].seq, 48, host_serial[target], 0, 1);
    host_serial[target]++;
    transact(r, 2);
    expect_answer(r, TP_ACK, 0, "OUT packet of the waiting engine");
    open_after_holder(memory.AW, target_engine, OPEN_DELAY + wait_cycles);
    wait_completions(base + 5, 3000);
    memory.release_holds();
    if (memory.write_engines[REGION_DECERR] != 16'(1 << target_engine) ||
        memory.write_engines[REGION_SLVERR] != (16'((1 << dma_engines) - 1) & ~16'(1 << target_engine)))
      fail($sformatf("wait of %0d cycles on engine %0d: the target write ran on engines %b and the fillers on %b",
                     wait_cycles, target_engine, memory.write_engines[REGION_DECERR],
                     memory.write_engines[REGION_SLVERR]));
  endtask

  task automatic engine_waits(int out_keys[$], int in_keys[$]);
    for (int e = 0; e < dma_engines; e++)
      for (int w = 1; w <= 3; w++) begin
        wait_read(e, w, in_keys[0:2], in_keys[3], out_keys[0]);
        wait_write(e, w, out_keys[0:2], out_keys[3], in_keys[0]);
      end
  endtask

  // Ring reads answered with an error

  // A descriptor whose ring read gets SLVERR or DECERR counts as bad: status 3, length 0
  function automatic void post_unreadable(int index, int length, logic [1:0] resp);
    descriptor d;
    endpoint e;
    e = model.ep[index];
    d = post(index, length, REGION_BUFFER, 1, 0);
    memory.fail_ring_read(index, d.ring_index, resp);
    d.status = STATUS_BAD_DESCRIPTOR;
    if (e.dir_in)
      void'(e.in_queue.pop_back());
  endfunction

  // Unreadable descriptors among good ones under one DOORBELL: each completes as bad and the
  // ring goes on. On OUT the packet waits for the next descriptor.
  task automatic unreadable_descriptors();
    request r;
    int base;
    int keys[$];
    keys = {3};
    base = model.completions_seen;
    post_unreadable(3, 128, 2'b10);
    void'(post(3, 128, REGION_BUFFER, 1, 0));
    post_unreadable(3, 96, 2'b11);
    void'(post(3, 96, REGION_BUFFER, 1, 0));
    doorbell(3);
    wait_completions(base + 4, 4000);
    drain_in_all(keys, 4000);

    r = out_request(2, model.ep[2].seq, 300, 60, 0, 1);
    transact(r);
    expect_answer(r, TP_ACK, 0, "OUT queued before an unreadable descriptor");
    base = model.completions_seen;
    post_unreadable(2, 1024, 2'b11);
    post_unreadable(2, 1024, 2'b10);
    void'(post(2, 1024, REGION_BUFFER, 1, 0));
    doorbell(2);
    wait_completions(base + 3, 4000);
    wait_out_drained(2000);
  endtask

  // Endpoints disabled while a transfer runs

  task automatic wait_erdy(int key);
    for (int i = 0; i < ERDY_BOUND && model.ep[key].erdy_owed; i++)
      wait_link(1);
  endtask

  // EP_CONFIG sent without waiting for its CONFIG_DONE
  function automatic void send_ep_config(int index, bit enable, int max_packet);
    message m;
    logic [1:0] kind;
    kind = ((index % 32) < 2) ? EP_CONTROL : EP_BULK;
    m = make_message({34'h0, 11'(max_packet), kind, enable, 8'(index), MSG_EP_CONFIG});
    m.words.push_back({36'h0, ring_base_of(index)});
    m.expect_config = 1;
    m.expect_index = index;
    m.expect_accepted = model.predict_ep_config(index, enable, int'(kind), max_packet);
    mailbox.send(m);
  endfunction

  // Returns on the clk_bus edge that takes the first engine burst of a context
  task automatic wait_engine_burst(int index, bit write);
    longint limit;
    bit seen;
    seen = 0;
    limit = bus_now + 4000;
    while (!seen && bus_now < limit) begin
      @(posedge clk_bus_out);
      foreach (engine_bursts[i])
        if (engine_bursts[i].write == write && engine_bursts[i].context_index == index)
          seen = 1;
    end
    if (!seen)
      fail($sformatf("context %0d: no engine %s burst", index, write ? "write" : "read"));
  endtask

  // A transfer that ends without an event leaves its bursts unclaimed
  function automatic void forget_bursts(int index);
    burst_record kept[$];
    foreach (engine_bursts[i])
      if (engine_bursts[i].context_index != index)
        kept.push_back(engine_bursts[i]);
    engine_bursts = kept;
  endfunction

  // Context 67 holds its allotment packet and transfers a second one on a loan. Enable 0
  // lands 6 core cycles after the AR and enable 1 3,000 core cycles later. The loan must be
  // back, so four more endpoints each queue a second packet.
  task automatic disable_during_loan_transfer();
    int later[$];
    int base;
    bit accepted;
    later = {69, 71, 73, 75};
    configure(67, 0, 64, accepted);
    enable_endpoint(67, 1024);
    base = model.completions_seen;
    post_many(67, 1, 1024);
    wait_completions(base + 1, 4000);
    wait_mailbox();
    post_many(67, 1, 1024);
    wait_engine_burst(67, 0);
    // Sent a bus cycle after the AR, its last word moves on the third bus edge after it
    @(posedge clk_bus_out);
    send_ep_config(67, 0, 1024);
    wait_config_done();
    wait_bus(1500);
    forget_bursts(67);
    enable_endpoint(67, 1024);
    base = model.completions_seen;
    foreach (later[i])
      enable_endpoint(later[i], 1024);
    foreach (later[i])
      post_many(later[i], 2, 1024);
    wait_completions(base + 8, 8000);
    drain_in_all(later, 4000);
    foreach (later[i])
      configure(later[i], 0, 1024, accepted);
  endtask

  // Enable 0 and 1 on context 67 while its descriptor 1 waits for read data: no event, and
  // the fresh endpoint has an empty queue and a ring at index 0
  task automatic reconfigure_during_in_transfer();
    request r;
    int base;
    bit accepted;
    base = model.completions_seen;
    post_many(67, 1, 1024);
    wait_completions(base + 1, 4000);
    wait_mailbox();
    memory.extra_latency = 100;
    post_many(67, 1, 1024);
    wait_engine_burst(67, 0);
    memory.extra_latency = 0;
    send_ep_config(67, 0, 1024);
    send_ep_config(67, 1, 1024);
    wait_config_done();
    wait_bus(1000);
    forget_bursts(67);
    r = ack_request(67, 0, 1, 0);
    transact(r);
    expect_answer(r, TP_NRDY, 0, "IN on an endpoint configured again during its transfer");
    base = model.completions_seen;
    post_many(67, 1, 300);
    wait_completions(base + 1, 4000);
    wait_erdy(67);
    r = ack_request(67, 0, 1, 0);
    transact(r);
    expect_answer(r, 0, 1, "IN on an endpoint configured again during its transfer");
    transact(ack_request(67, 1, 0, 0));
    configure(67, 0, 1024, accepted);
  endtask

  // Enable 0 and 1 on context 66 while descriptor 0 writes the first of its two packets:
  // the fresh endpoint takes two packets with ACK seq 1 and 2, and NRDY for a third
  task automatic reconfigure_during_out_transfer();
    request r;
    int base;
    bit accepted;
    enable_endpoint(66, 1024);
    for (int i = 0; i < 2; i++) begin
      r = out_request(66, i, 512, i, 0, 1);
      transact(r);
      expect_answer(r, TP_ACK, 0, "OUT queued before the reconfiguration");
    end
    memory.write_extra_latency = 300;
    post_many(66, 1, 1024);
    wait_engine_burst(66, 1);
    send_ep_config(66, 0, 1024);
    send_ep_config(66, 1, 1024);
    wait_config_done();
    wait_bus(800);
    memory.write_extra_latency = 0;
    forget_bursts(66);
    for (int i = 0; i < 3; i++) begin
      r = out_request(66, i, 256, 10 + i, 0, i < 2);
      transact(r);
      expect_answer(r, (i < 2) ? TP_ACK : TP_NRDY, 0, "OUT on an endpoint configured again during its transfer");
    end
    base = model.completions_seen;
    post_many(66, 2, 1024);
    wait_completions(base + 2, 4000);
    wait_out_drained(2000);
    wait_erdy(66);
    configure(66, 0, 1024, accepted);
  endtask

  // Bus reset cases

  // The recovery after a bus reset: a DOORBELL with the producer index on every configured
  // endpoint
  function automatic void ring_every_doorbell();
    for (int k = 0; k < 256; k++)
      if (model.ep[k].configured)
        doorbell(k);
  endfunction

  // rst_bus_n low for 64 core cycles from now
  task automatic bus_reset_pulse();
    rst_bus_n = 0;
    model.bus_reset();
    #(64.0 * period_ns);
    rst_bus_n = 1;
  endtask

  // Two OUT packets and an IN packet queued through a bus reset keep their place, the
  // endpoints keep their sequence numbers and ring positions, and the share counts stay
  // right, so every later EP_CONFIG is refused exactly when its share has no room
  task automatic contexts_kept_through_bus_reset();
    request r;
    int base;
    int extra[$];
    bit accepted;
    enable_endpoint(4, 256);
    enable_endpoint(5, 256);
    for (int i = 0; i < 2; i++) begin
      r = out_request(4, i, 100 + 56 * i, i, 0, 1);
      transact(r);
      expect_answer(r, TP_ACK, 0, "OUT queued before the bus reset");
    end
    base = model.completions_seen;
    post_many(5, 1, 256);
    wait_completions(base + 1, 4000);
    wait_mailbox();
    @(posedge clk_core);
    #(0.25 * period_ns);
    bus_reset_pulse();
    ring_every_doorbell();
    wait_mailbox();

    base = model.completions_seen;
    post_many(4, 3, 256);
    wait_completions(base + 2, 4000);
    wait_erdy(4);
    r = out_request(4, 2, 200, 2, 0, 1);
    transact(r);
    expect_answer(r, TP_ACK, 0, "OUT after the bus reset");
    wait_out_drained(2000);

    r = ack_request(5, 0, 1, 0);
    transact(r);
    expect_answer(r, 0, 1, "IN packet queued before the bus reset");
    transact(ack_request(5, 1, 0, 0));
    base = model.completions_seen;
    post_many(5, 1, 128);
    wait_completions(base + 1, 4000);
    r = ack_request(5, 1, 1, 0);
    transact(r);
    expect_answer(r, 0, 1, "IN packet posted after the bus reset");
    transact(ack_request(5, 2, 0, 0));

    // Endpoints of 1024 and then of 256 bytes until each share refuses one
    for (int dir_in = 0; dir_in < 2; dir_in++)
      for (int size = 1024; size >= 256; size -= 768) begin
        accepted = 1;
        for (int k = 32 + dir_in; k < 256 && accepted; k += 2)
          if (k % 32 >= 2 && !model.ep[k].configured) begin
            configure(k, 1, size, accepted);
            if (accepted)
              extra.push_back(k);
          end
      end
    extra.push_back(4);
    extra.push_back(5);
    foreach (extra[i])
      configure(extra[i], 0, model.ep[extra[i]].max_packet, accepted);
  endtask

  // A COMPLETION held at msg_out when a bus reset begins: the OUT packet of context 6 is in
  // DRAM and its write response taken, so the event must come once after the reset
  task automatic completion_owed_through_bus_reset();
    request r;
    int base;
    longint beats;
    longint limit;
    bit accepted;
    enable_endpoint(6, 1024);
    r = out_request(6, 0, 500, 0, 0, 1);
    transact(r);
    expect_answer(r, TP_ACK, 0, "OUT whose COMPLETION is held through the bus reset");
    base = model.completions_seen;
    beats = memory.total_write_beats;
    mailbox.ready_percent = 0;
    post_many(6, 1, 1024);
    limit = bus_now + 2000;
    while ((memory.total_write_beats < beats + 32 || memory.engine_write_open()) && bus_now < limit)
      @(posedge clk_bus_out);
    #(200.0 * period_ns + 0.25 * period_ns);
    bus_reset_pulse();
    mailbox.ready_percent = 100;
    ring_every_doorbell();
    wait_completions(base + 1, 2000);

    r = out_request(6, 1, 300, 1, 0, 1);
    transact(r);
    expect_answer(r, TP_ACK, 0, "OUT after the held COMPLETION");
    post_many(6, 1, 1024);
    wait_completions(base + 2, 2000);
    wait_out_drained(2000);
    configure(6, 0, 1024, accepted);
  endtask

  // A bus reset at every core cycle from 100 to 129 after the descriptor read of a 437-byte
  // IN transfer on context 11, with a read latency of 2 bus cycles, so that one of them comes
  // right after its final write-back. The packet must reach the host whole, and the 1024-byte
  // transfers on contexts 11 and 13 after it must not take its pages.
  task automatic bus_reset_after_final_write();
    int base;
    int keys[$];
    longint start_core;
    longint limit;
    bit accepted;
    keys = {11, 13};
    enable_endpoint(11, 1024);
    enable_endpoint(13, 1024);
    for (int offset = 100; offset < 130; offset++) begin
      base = model.completions_seen;
      memory.extra_latency = 2 - READ_LATENCY;
      memory.first_read_core = -1;
      post_many(11, 1, 437);
      limit = core_now + 4000;
      while (memory.first_read_core < 0 && core_now < limit)
        @(negedge clk_core);
      if (memory.first_read_core < 0)
        fail("context 11: no descriptor read for the 437-byte transfer");
      start_core = memory.first_read_core;
      while (core_now < start_core + offset - 1)
        @(negedge clk_core);
      #(0.75 * period_ns);
      bus_reset_pulse();
      memory.extra_latency = 0;
      ring_every_doorbell();
      wait_mailbox();
      wait_completions(base + 1, 2000);
      post_many(13, 1, 1024);
      post_many(11, 1, 1024);
      wait_completions(base + 3, 4000);
      drain_in_all(keys, 4000);
    end
    foreach (keys[i])
      configure(keys[i], 0, 1024, accepted);
  endtask

  // Enable 0 while a 1024-byte transfer moves its data, with the memory slowed so that
  // the W beats (OUT) or R beats (IN) still run when the message is taken. The CONFIG_DONE
  // must follow the transfer's last B response or last R beat, and no COMPLETION comes.
  // The context of every beat and response is found from the addresses seen at the ports,
  // W in AW order and B and R in the order of their ID.
  task automatic disable_during_data(int index);
    logic [39:0] write_order[$];
    logic [39:0] write_addresses[16][$];
    logic [39:0] read_addresses[16][$];
    logic [39:0] address;
    longint accepted_edge;
    longint done_edge;
    longint last_beat;
    longint last_response;
    longint limit;
    bit write;
    bit sent;
    int base;
    request r;

    write = !model.ep[index].dir_in;
    enable_endpoint(index, 1024);
    if (write) begin
      r = out_request(index, 0, 1024, 30, 0, 1);
      transact(r);
      expect_answer(r, TP_ACK, 0, "OUT queued before a disable during its transfer");
      memory.write_extra_latency = 40;
    end else begin
      memory.extra_latency = 40;
    end
    wait_bus(50);

    accepted_edge = -1;
    done_edge = -1;
    last_beat = -1;
    last_response = -1;
    sent = 0;
    base = model.completions_seen;
    post_many(index, 1, 1024);
    limit = bus_now + 3000;
    while (bus_now < limit && (done_edge < 0 || bus_now < done_edge + 300)) begin
      @(posedge clk_bus_out);

      // Data and responses of the context's buffer
      if (axi_wvalid === 1 && axi_wready === 1 && write_order.size() > 0) begin
        address = write_order[0];
        if (address[39:36] == REGION_BUFFER && int'(address[35:28]) == index)
          last_beat = bus_now;
        if (axi_wlast === 1)
          void'(write_order.pop_front());
      end
      if (axi_bvalid === 1 && axi_bready === 1 && write_addresses[axi_bid].size() > 0) begin
        address = write_addresses[axi_bid].pop_front();
        if (address[39:36] == REGION_BUFFER && int'(address[35:28]) == index)
          last_response = bus_now;
      end
      if (axi_rvalid === 1 && axi_rready === 1 && read_addresses[axi_rid].size() > 0) begin
        address = read_addresses[axi_rid][0];
        if (address[39:36] == REGION_BUFFER && int'(address[35:28]) == index)
          last_beat = bus_now;
        if (axi_rlast === 1)
          void'(read_addresses[axi_rid].pop_front());
      end
      if (axi_awvalid === 1 && axi_awready === 1) begin
        write_order.push_back(axi_awaddr);
        write_addresses[axi_awid].push_back(axi_awaddr);
      end
      if (axi_arvalid === 1 && axi_arready === 1)
        read_addresses[axi_arid].push_back(axi_araddr);

      // Messages and events
      if (sent && accepted_edge < 0 && msg_in_valid === 1 && msg_in_ready === 1 && msg_in_last === 1)
        accepted_edge = bus_now;
      if (msg_out_valid === 1 && msg_out_ready === 1 && msg_out_data[7:0] == EVENT_CONFIG_DONE &&
          int'(msg_out_data[15:8]) == index && sent && done_edge < 0)
        done_edge = bus_now;

      // Enable 0 once the transfer's first data beat has moved
      if (!sent && last_beat >= 0) begin
        send_ep_config(index, 0, 1024);
        sent = 1;
      end
    end
    memory.write_extra_latency = 0;
    memory.extra_latency = 0;
    wait_config_done();

    if (accepted_edge < 0 || done_edge < 0)
      fail($sformatf("context %0d: enable 0 taken at bus cycle %0d, CONFIG_DONE at %0d", index, accepted_edge, done_edge));
    else if (last_beat <= accepted_edge)
      fail($sformatf("bench: context %0d: the last %s beat at bus cycle %0d came before the enable 0 was taken at %0d",
                     index, write ? "W" : "R", last_beat, accepted_edge));
    else if (write && done_edge <= last_response)
      fail($sformatf("context %0d: CONFIG_DONE of the enable 0 at bus cycle %0d, before the last write response of its OUT transfer at %0d (enable 0 taken at %0d)",
                     index, done_edge, last_response, accepted_edge));
    else if (!write && done_edge <= last_beat)
      fail($sformatf("context %0d: CONFIG_DONE of the enable 0 at bus cycle %0d, before the last R beat of its IN transfer at %0d (enable 0 taken at %0d)",
                     index, done_edge, last_beat, accepted_edge));
    if (model.completions_seen != base)
      fail($sformatf("context %0d: %0d COMPLETIONs for a transfer dropped by its enable 0", index, model.completions_seen - base));
    forget_bursts(index);
  endtask

  // The endpoints of the traffic are disabled after the bus resets and the pool is filled
  // whole, so every page that an interrupted transfer held must be back
  task automatic refill_after_bus_reset();
    int out_keys[$];
    int in_keys[$];
    int streamed[$];
    bit accepted;
    streamed = {3, 35};
    drain_in_all(streamed, 8000);
    for (int k = 0; k < 256; k++)
      if (model.ep[k].configured)
        configure(k, 0, model.ep[k].max_packet, accepted);
    for (int d = 2; d < 8; d++)
      connect_device(d, 7'(14 + d));
    for (int d = 0; d < 8; d++) begin
      out_keys.push_back(32 * d + 4);
      in_keys.push_back(32 * d + 5);
    end
    for (int d = 0; d < 4; d++)
      in_keys.push_back(32 * d + 7);
    foreach (out_keys[i])
      enable_endpoint(out_keys[i], 1024);
    foreach (in_keys[i])
      enable_endpoint(in_keys[i], 1024);
    fill_pool(out_keys, in_keys);
  endtask

  // Resets in mid-traffic
  task automatic traffic_setup();
    connect_device(0, 7'd12);
    connect_device(1, 7'd13);
    enable_endpoint(2, 1024);
    enable_endpoint(34, 256);
    enable_endpoint(3, 1024);
    enable_endpoint(35, 256);
    keep_posted[2] = 6;
    keep_length[2] = 1024;
    keep_posted[34] = 6;
    keep_length[34] = 256;
    keep_posted[3] = 6;
    keep_length[3] = 1024;
    keep_posted[35] = 6;
    keep_length[35] = 1 + $urandom_range(255);
    stream_random_length = 1;
    stream_start(2, 1024);
    stream_start(34, 256);
    stream_start(3, 1024);
    stream_start(35, 256);
    firmware_on = 1;
    host_window = 6;
    host_running = 1;
  endtask

  // A link reset on a quiet link after headers that owe the RX path no disposition: a
  // PING, a hub PING and a hub ACK TP. The reset must cut nothing, so the OUT packets
  // that follow it must be accepted and reach DRAM. A packet of unknown type with a word
  // beyond its header comes between them and must be dropped whole.
  task automatic reset_after_transaction_packets();
    request r;
    int base;
    connect_device(2, 7'd14);
    enable_endpoint(66, 64);
    r = tp_request(66, REQ_PING, TP_PING, 0);
    transact(r, 4);
    expect_answer(r, TP_PING_RESPONSE, 0, "PING before the quiet link reset");
    r = tp_request(HUB_KEY, REQ_PING, TP_PING, 0);
    transact(r, 4);
    expect_answer(r, TP_PING_RESPONSE, 0, "hub PING before the quiet link reset");
    r = ack_request(HUB_KEY + 4, 0, 1, 0);
    transact(r, 4);
    expect_answer(r, TP_STALL, 0, "hub ACK TP before the quiet link reset");

    apply_reset(0, 0, 1, 32.0 * period_ns, 1);
    model.link_reset(0);
    wait_link(8);

    r = tp_request(66, REQ_OTHER, TP_PING, 0);
    r.word0[4:0] = 5'h1F;
    for (int i = 0; i < 8; i++)
      r.payload.push_back(8'(8'hA0 + i));
    transact(r, 8);

    base = model.completions_seen;
    post_many(66, 2, 64);
    wait_mailbox();
    for (int serial = 0; serial < 2; serial++) begin
      r = out_request(66, serial, 16 + 24 * serial, serial, 0, 1);
      transact(r, 4);
      expect_answer(r, TP_ACK, 0, "OUT packet after the quiet link reset");
      if (r.answered && r.answer_retry)
        fail("OUT packet after the quiet link reset: acknowledged with retry");
    end
    host_serial[66] = 2;
    wait_completions(base + 2, 2000);
    wait_out_drained(2000);
  endtask

  task automatic run_resets(bit core, bit bus, bit link);
    longint release_edge;
    longint bus_release_edge;
    request probe;
    real low_ns;
    low_ns = core ? 64.0 * period_ns : bus ? 64.0 * period_ns : 32.0 * period_ns;
    traffic_setup();
    for (int phase = 0; phase < 4; phase++) begin
      wait_link(150 + $urandom_range(250));
      if (core) begin
        firmware_on = 0;
        host_running = 0;
      end
      // A bus reset alone cuts an engine read and an engine write under way
      if (bus && !core) begin
        longint limit;
        limit = bus_now + 2000;
        while (!(memory.engine_read_open() && memory.engine_write_open()) && bus_now < limit)
          @(posedge clk_bus_out);
      end
      fork
        apply_reset(core, bus, link, low_ns, phase);
      join_none
      wait (!rst_core_n || !rst_bus_n || !rst_link_n);
      // The probe is queued once the port has closed, so it must wait for the release
      if (core)
        #(period_ns * 50.0);
      else if (link)
        wait_link(5);
      if (core) begin
        host.flush();
        foreach (stream_on[k])
          stream_on[k] = 0;
        foreach (host_open[k])
          host_open[k].delete();
        foreach (host_last_dp[k])
          host_last_dp[k] = -1;
        model.reset_all();
      end
      if (core || link) begin
        // A request waits at the port through the reset and moves in the first open cycle
        probe = core ? setup_request(HUB_KEY, 8'hA0, 8'h00, 16'h0, 16'h0, 16'd4) : tp_request(34, REQ_PING, TP_PING, 0);
        host.send(probe);
      end
      wait (rst_core_n && rst_bus_n && rst_link_n);
      // A message waits at the mailbox from the first cycle after the release
      if (bus || core) begin
        mailbox.watch_first = 1;
        bus_release_edge = bus_now;
        if (core)
          mailbox.send(make_message({41'h0, 1'b1, 5'h0, 3'd0, MSG_PORT_CONNECT}));
        else
          for (int k = 0; k < 256; k++)
            if (model.ep[k].configured)
              doorbell(k);
      end
      if (core || link) begin
        host.watch_first = 1;
        release_edge = link_now;
      end
      if (link || core)
        model.link_reset(0);

      // After a core reset the waiting word and message move on the first edge on which
      // their port is open. After a link or bus reset alone they move within 6 edges.
      if (core) begin
        wait_ports_open();
        wait_link(2);
        wait_bus(2);
        if (host.watch_first || host.first_rx_edge != link_open_edge)
          fail($sformatf("first word after the core reset %s", host.watch_first ? "did not move" :
                         $sformatf("moved on link edge %0d, the port opened for edge %0d", host.first_rx_edge,
                                   link_open_edge)));
        if (mailbox.watch_first || mailbox.first_in_edge != bus_open_edge)
          fail($sformatf("first message after the core reset %s", mailbox.watch_first ? "did not move" :
                         $sformatf("moved on bus edge %0d, the port opened for edge %0d", mailbox.first_in_edge,
                                   bus_open_edge)));
        wait_link(8);
      end else
        wait_link(8);
      if (link && !core && (host.watch_first || host.first_rx_edge - release_edge > 6))
        fail($sformatf("first word after the reset %s", host.watch_first ? "did not move" :
                       $sformatf("moved %0d link edges after release", host.first_rx_edge - release_edge)));
      if (core || link)
        host_resync();
      if (bus && !core && (mailbox.watch_first || mailbox.first_in_edge - bus_release_edge > 6))
        fail($sformatf("first message after the reset %s", mailbox.watch_first ? "did not move" :
                       $sformatf("moved %0d bus edges after release", mailbox.first_in_edge - bus_release_edge)));
      if (core) begin
        for (int i = 0; i < 400 && !probe.answered; i++)
          wait_link(1);
        if (!probe.answered)
          fail("hub request waiting through the core reset got no response");
        traffic_setup();
      end
      wait_link(200);
    end
    stream_stop_and_drain(4000);
    wait_out_drained(8000);
    firmware_on = 0;
  endtask

  // HALT on a context that is not configured, which must be refused
  task automatic halt_refused(int index);
    message m;
    m = make_message({47'h0, 1'b1, 8'(index), MSG_HALT});
    m.expect_config = 1;
    m.expect_index = index;
    m.expect_accepted = 0;
    mailbox.send(m);
    wait_config_done();
  endtask

  task automatic expect_retry(request r, string what);
    expect_answer(r, TP_ACK, 0, what);
    if (r.answered && !r.answer_retry)
      fail($sformatf("%s: acknowledged without retry", what));
  endtask

  // Corner cases: framing errors, zero-length packets, messages the firmware gets wrong,
  // endpoints disabled with packets queued, ERDYs held back by the link, a halt between
  // a grant and its transfer, and a disable after a bus reset. The pool is filled whole
  // at the end, so a page or loan that any of them lost shows there.
  task automatic run_corners();
    int deferred_keys[$];
    int out_keys[$];
    int in_keys[$];
    request r;
    message m;
    int base;
    longint beats;
    bit accepted;

    start(0);
    for (int d = 0; d < 4; d++)
      connect_device(d, 7'(100 + d));

    // Data packets whose payload differs from their length: a header alone, two words
    // too many, and four bytes too many in the last word
    enable_endpoint(2, 1024);
    post_many(2, 2, 1024);
    wait_mailbox();
    r = out_request(2, 0, 0, 0, 0, 1);
    r.word1[10:0] = 11'd64;
    transact(r);
    expect_retry(r, "OUT header of length 64 without payload");
    r = out_request(2, 0, 80, 0, 0, 1);
    r.word1[10:0] = 11'd64;
    transact(r);
    expect_retry(r, "OUT with two payload words beyond its length");
    r = out_request(2, 0, 64, 0, 0, 1);
    r.word1[10:0] = 11'd60;
    transact(r);
    expect_retry(r, "OUT with a last word longer than its length");
    // A payload word after a header of length 0 is a payload error by the interface rule
    // on received lengths
    r = out_request(2, 0, 8, 0, 0, 1);
    r.word1[10:0] = 11'd0;
    transact(r);
    expect_retry(r, "OUT of length 0 with a payload word");
    r = out_request(2, 0, 64, 1, 0, 1);
    transact(r);
    expect_answer(r, TP_ACK, 0, "OUT after the framing errors");
    r = out_request(2, 1, 24, 2, 0, 1);
    transact(r);
    expect_answer(r, TP_ACK, 0, "OUT after the framing errors");
    wait_out_drained(2000);

    // Zero-length SETUP: ACK with seq 1, a completion of length 0 with the setup bit
    // and no W beat
    enable_endpoint(0, 64);
    post_many(0, 1, 64);
    wait_mailbox();
    wait_bus(100);
    beats = memory.total_write_beats;
    base = model.completions_seen;
    r = setup_request(0, 8'h00, 8'h09, 16'h1, 16'h0, 16'd0);
    r.payload.delete();
    r.word1 = '0;
    transact(r);
    expect_answer(r, TP_ACK, 0, "SETUP of length 0");
    wait_completions(base + 1, 2000);
    wait_bus(100);
    if (memory.total_write_beats != beats)
      fail($sformatf("SETUP of length 0 wrote %0d beats", memory.total_write_beats - beats));

    // Zero-length OUT packet with both slots taken: NRDY, then ERDY after the drain
    enable_endpoint(4, 1024);
    for (int i = 0; i < 2; i++) begin
      r = out_request(4, i, 256, i, 0, 1);
      transact(r);
      expect_answer(r, TP_ACK, 0, "OUT filling the queue");
    end
    r = out_request(4, 2, 0, 2, 0, 0);
    transact(r);
    expect_answer(r, TP_NRDY, 0, "OUT of length 0 with the queue full");
    post_many(4, 3, 1024);
    wait_link(300);
    if (model.ep[4].erdy_owed)
      fail("no ERDY after an OUT of length 0 got NRDY");
    r = out_request(4, 2, 0, 2, 0, 0);
    transact(r);
    expect_answer(r, TP_ACK, 0, "OUT of length 0 after ERDY");
    wait_out_drained(2000);

    // Status change bitmap acknowledged by an ACK that asks for the next one while the
    // change bits are still set: the bitmap again, with the next seq
    r = ack_request(HUB_KEY + 3, 0, 1, 0);
    transact(r);
    expect_answer(r, 0, 1, "status change bitmap");
    r = ack_request(HUB_KEY + 3, 1, 1, 0);
    transact(r);
    expect_answer(r, 0, 1, "status change bitmap after its acknowledgement");
    transact(ack_request(HUB_KEY + 3, 2, 0, 0));

    // Messages: HALT on an unconfigured context is refused, a DOORBELL on one is ignored
    halt_refused(40);
    wait_bus(100);
    beats = memory.total_read_beats;
    base = model.completions_seen;
    mailbox.send(make_message({40'h0, 8'd3, 8'd67, MSG_DOORBELL}));
    wait_mailbox();
    wait_bus(300);
    if (memory.total_read_beats != beats || model.completions_seen != base)
      fail($sformatf("DOORBELL on an unconfigured context read %0d beats and completed %0d descriptors",
                     memory.total_read_beats - beats, model.completions_seen - base));
    enable_endpoint(67, 64);
    post_many(67, 1, 64);
    wait_completions(base + 1, 2000);
    drain_in(67);

    // EP_CONFIG refused: on an enabled endpoint, which keeps its state, and with a
    // maximum packet of 0 or 1025
    r = out_request(2, model.ep[2].seq, 64, 3, 0, 1);
    transact(r);
    expect_answer(r, TP_ACK, 0, "OUT queued before a second EP_CONFIG");
    configure(2, 1, 512, accepted);
    configure(69, 1, 0, accepted);
    configure(69, 1, 1025, accepted);
    r = out_request(2, model.ep[2].seq, 1024, 4, 0, 1);
    transact(r);
    expect_answer(r, TP_ACK, 0, "OUT after a refused EP_CONFIG");
    post_many(2, 2, 1024);
    wait_out_drained(2000);

    // An unknown message of five words: one ERROR, and none of its later words is taken
    // for a message of its own
    m = make_message({56'h0, 8'h5A});
    m.words.push_back({47'h0, 1'b1, 8'd2, MSG_HALT});
    m.words.push_back({41'h0, 1'b0, 5'h0, 3'd0, MSG_PORT_CONNECT});
    m.words.push_back({47'h0, 1'b1, 8'd4, MSG_HALT});
    m.words.push_back({56'h0, 8'h7F});
    m.expect_error = 1;
    mailbox.send(m);
    halt_endpoint(2, 0, 1);
    wait_bus(200);

    // Events held at msg_out: four CONFIG_DONEs and an ERROR wait, then arrive in order
    mailbox.ready_percent = 0;
    for (int i = 0; i < 2; i++) begin
      halt_endpoint(2, 1, 0);
      halt_endpoint(2, 0, 0);
    end
    m = make_message({56'h0, 8'hE1});
    m.expect_error = 1;
    mailbox.send(m);
    wait_bus(150);
    mailbox.ready_percent = 100;
    wait_config_done();
    wait_bus(100);

    // Endpoints disabled with two packets queued: the OUT packets are dropped, the IN
    // packets freed with their loan, and new packets after re-enabling move as usual
    enable_endpoint(6, 1024);
    for (int i = 0; i < 2; i++) begin
      r = out_request(6, i, 1024, i, 0, 1);
      transact(r);
      expect_answer(r, TP_ACK, 0, "OUT queued before the disable");
    end
    configure(6, 0, 1024, accepted);
    enable_endpoint(6, 1024);
    for (int i = 0; i < 2; i++) begin
      r = out_request(6, i, 1024 - 8 * i, 10 + i, 0, 1);
      transact(r);
      expect_answer(r, TP_ACK, 0, "OUT queued after the disable");
    end
    post_many(6, 2, 1024);
    wait_out_drained(4000);
    enable_endpoint(7, 1024);
    base = model.completions_seen;
    post_many(7, 2, 1024);
    wait_completions(base + 2, 4000);
    configure(7, 0, 1024, accepted);
    enable_endpoint(7, 1024);
    r = ack_request(7, 0, 1, 0);
    transact(r);
    expect_answer(r, TP_NRDY, 0, "IN after the disable dropped its packets");
    post_many(7, 1, 500);
    wait_link(300);
    if (model.ep[7].erdy_owed)
      fail("no ERDY on the IN endpoint enabled again");
    r = ack_request(7, 0, 1, 0);
    transact(r);
    expect_answer(r, 0, 1, "IN after the disable");
    transact(ack_request(7, 1, 0, 0));

    // ERDYs for sixteen IN endpoints while link_tx_ready is held low. The descriptors
    // are fetched while the endpoints are halted, so the transfers run together when
    // the halts are cleared.
    for (int e = 0; e < 16; e++)
      deferred_keys.push_back(32 + 2 * e + 1);
    foreach (deferred_keys[i])
      enable_endpoint(deferred_keys[i], 64);
    foreach (deferred_keys[i]) begin
      r = ack_request(deferred_keys[i], 0, 1, 0);
      transact(r, 2);
      expect_answer(r, TP_NRDY, 0, "IN on an empty queue");
    end
    foreach (deferred_keys[i])
      halt_endpoint(deferred_keys[i], 1, 0);
    wait_config_done();
    foreach (deferred_keys[i])
      post_many(deferred_keys[i], 1, 64);
    wait_mailbox();
    wait_bus(600);
    base = model.completions_seen;
    host.tx_ready_percent = 0;
    foreach (deferred_keys[i])
      halt_endpoint(deferred_keys[i], 0, 0);
    wait_config_done();
    wait_completions(base + 16, 2000);
    wait_link(20);
    host.tx_ready_percent = 100;
    wait_link(200);
    foreach (deferred_keys[i]) begin
      if (model.ep[deferred_keys[i]].erdy_owed)
        fail($sformatf("no ERDY on context %0d after link_tx_ready returned", deferred_keys[i]));
      r = ack_request(deferred_keys[i], 0, 1, 0);
      transact(r, 2);
      expect_answer(r, 0, 1, "IN after a held ERDY");
      transact(ack_request(deferred_keys[i], 1, 0, 0), 2);
    end

    // HALT sent at every bus cycle from 16 to 63 after a DOORBELL, so that it lands
    // between a grant and the start of its transfer. Each packet completes once, after
    // the halt is cleared if not before, and reaches the host whole.
    enable_endpoint(9, 1024);
    for (int delay = 16; delay < 64; delay++) begin
      base = model.completions_seen;
      post_many(9, 1, 256);
      while (!mailbox.idle())
        @(posedge clk_bus_out);
      wait_bus(delay);
      halt_endpoint(9, 1, 0);
      wait_config_done();
      wait_bus(100);
      halt_endpoint(9, 0, 1);
      wait_completions(base + 1, 2000);
      r = ack_request(9, 0, 1, 0);
      transact(r, 2);
      expect_answer(r, 0, 1, "IN after a halt near its grant");
      transact(ack_request(9, 1, 0, 0), 2);
    end
    wait_bus(200);
    if (model.completions_seen != base + 1)
      fail($sformatf("%0d completions for the last packet halted near its grant", model.completions_seen - base));

    disable_during_loan_transfer();
    reconfigure_during_in_transfer();
    reconfigure_during_out_transfer();
    disable_during_data(12);
    disable_during_data(13);

    // The share counts survive a bus reset, so disabling the endpoints configured before it
    // returns their share, and the shares then fill exactly
    wait_mailbox();
    fork
      apply_reset(0, 1, 0, 64.0 * period_ns, 0);
    join_none
    wait (!rst_bus_n);
    wait (rst_bus_n);
    wait_bus(8);
    for (int k = 0; k < 256; k++)
      if (model.ep[k].configured)
        configure(k, 0, model.ep[k].max_packet, accepted);

    // A zero-length packet holds no page, so disabling its endpoint frees only the pages
    // of the packet beside it, whichever of the two is at the head. The fill below finds
    // a page that was freed twice.
    for (int order = 0; order < 2; order++) begin
      enable_endpoint(10, 1024);
      for (int i = 0; i < 2; i++) begin
        r = out_request(10, i, (i == order) ? 0 : 512, 20 + 2 * order + i, 0, 1);
        transact(r);
        expect_answer(r, TP_ACK, 0, "OUT queued beside a zero-length packet before the disable");
      end
      configure(10, 0, 1024, accepted);
    end

    for (int d = 4; d < 8; d++)
      connect_device(d, 7'(100 + d));
    for (int d = 0; d < 8; d++) begin
      out_keys.push_back(32 * d + 4);
      in_keys.push_back(32 * d + 5);
    end
    for (int d = 0; d < 4; d++)
      in_keys.push_back(32 * d + 7);
    foreach (out_keys[i])
      enable_endpoint(out_keys[i], 1024);
    foreach (in_keys[i])
      enable_endpoint(in_keys[i], 1024);
    configure(32 * 7 + 9, 1, 64, accepted);
    if (accepted)
      fail("bench: the IN allotment share was not full");
    configure(32 * 7 + 10, 1, 64, accepted);
    if (accepted)
      fail("bench: the OUT share was not full");
    fill_pool(out_keys, in_keys);
  endtask

  // Receive holds at link_rx, counted in link cycles while a case watches them
  localparam int RECEIVE_HOLD_BOUND = 88;
  bit hold_watch = 0;
  int hold_run = 0;
  int hold_longest = 0;
  longint hold_longest_end = 0;

  always @(negedge clk_link_out)
    if (hold_watch && !link_down_pins) begin
      hold_run = (link_rx_ready === 1) ? 0 : hold_run + 1;
      if (hold_run > hold_longest) begin
        hold_longest = hold_run;
        hold_longest_end = link_now;
      end
    end else
      hold_run = 0;

  // Device 0 at address 5 with IN endpoints 1 to 3 (contexts 3, 5 and 7) holding one
  // 1024-byte packet each and OUT endpoints 4 to 7 of 64 bytes. Packet 0 of context 3 is
  // asked for twice among the requests for contexts 5 and 7, and acknowledged as soon as
  // its first data packet is in, followed by six PINGs. With link_tx_ready at 1 the
  // receive hold must stay within the interface specification's bound.
  task automatic ack_behind_repeated_request();
    int in_keys[3] = '{3, 5, 7};
    int out_keys[4] = '{8, 10, 12, 14};
    request asks[$];
    request pings[$];
    request ack;
    int base;
    int open;
    bit accepted;
    longint limit;

    connect_device(0, 7'd5);
    foreach (in_keys[i])
      enable_endpoint(in_keys[i], 1024);
    foreach (out_keys[i])
      enable_endpoint(out_keys[i], 64);
    base = model.completions_seen;
    foreach (in_keys[i])
      post_many(in_keys[i], 1, 1024);
    wait_completions(base + 3, 4000);
    wait_link(16);

    hold_longest = 0;
    hold_watch = 1;
    foreach (in_keys[i])
      asks.push_back(ack_request(in_keys[i], 0, 1, 0));
    asks.push_back(ack_request(3, 0, 1, 0));
    foreach (asks[i])
      host.send(asks[i]);
    limit = link_now + RESPONSE_BOUND;
    while (!asks[0].answered && link_now < limit)
      @(posedge clk_link_out);
    ack = ack_request(3, 1, 0, 0);
    host.send(ack);
    for (int i = 0; i < 6; i++) begin
      pings.push_back(tp_request(out_keys[i % 4], REQ_PING, TP_PING, 0));
      host.send(pings[i]);
    end

    limit = link_now + RESPONSE_BOUND;
    open = 1;
    while (open > 0 && link_now < limit) begin
      @(posedge clk_link_out);
      open = ack.delivered ? 0 : 1;
      foreach (asks[i])
        if (!asks[i].answered)
          open++;
      foreach (pings[i])
        if (!pings[i].answered)
          open++;
    end
    wait_link(16);
    hold_watch = 0;
    if (hold_longest > RECEIVE_HOLD_BOUND)
      fail($sformatf("link_rx_ready held at 0 for %0d link cycles (ending at link cycle %0d) with link_tx_ready at 1 while packet 0 of context 3 was asked for twice and then acknowledged, expected at most %0d",
                     hold_longest, hold_longest_end, RECEIVE_HOLD_BOUND));
    foreach (asks[i])
      expect_answer(asks[i], 0, 1, $sformatf("IN request %0d of 4 (context %0d)", i + 1, asks[i].key));
    foreach (pings[i])
      expect_answer(pings[i], TP_PING_RESPONSE, 0, $sformatf("PING %0d of 6 behind the ACK (context %0d)", i + 1,
                                                             pings[i].key));

    foreach (in_keys[i])
      configure(in_keys[i], 0, 1024, accepted);
    foreach (out_keys[i])
      configure(out_keys[i], 0, 64, accepted);
  endtask

  // A data packet of context 3 waits behind link_tx_ready at 0 for 6,000 core cycles.
  // Enable 0 for context 3 comes 400 core cycles after its request, then a 64-byte IN
  // descriptor and eight DOORBELLs for context 7. The messages must be taken and the
  // transfer of context 7 must run before the link opens.
  task automatic disable_behind_held_link();
    message config_message;
    message bells[$];
    request ask;
    int base;
    int taken;
    bit accepted;
    longint hold_end;
    longint limit;

    enable_endpoint(3, 1024);
    enable_endpoint(7, 1024);
    base = model.completions_seen;
    post_many(3, 1, 1024);
    wait_completions(base + 1, 4000);
    wait_link(16);

    host.tx_ready_percent = 0;
    hold_end = core_now + 6000;
    ask = ack_request(3, model.ep[3].seq, 1, 0);
    host.send(ask);
    wait_delivered(ask, "IN request on context 3");
    repeat (400)
      @(posedge clk_core);

    void'(model.predict_ep_config(3, 0, int'(EP_BULK), 1024));
    config_message = make_message({34'h0, 11'd1024, EP_BULK, 1'b0, 8'd3, MSG_EP_CONFIG});
    config_message.words.push_back({36'h0, ring_base_of(3)});
    config_message.expect_config = 1;
    config_message.expect_index = 3;
    config_message.expect_accepted = 1;
    mailbox.send(config_message);
    base = model.completions_seen;
    void'(post(7, 64, REGION_BUFFER, 1, 0));
    for (int i = 0; i < 8; i++) begin
      bells.push_back(make_message({40'h0, 8'(model.ep[7].posted % 256), 8'd7, MSG_DOORBELL}));
      mailbox.send(bells[i]);
    end
    while (core_now < hold_end)
      @(posedge clk_core);

    taken = 0;
    foreach (bells[i])
      if (bells[i].delivered)
        taken++;
    if (!config_message.delivered)
      fail("context 3: EP_CONFIG enable 0 not taken at msg_in when link_tx_ready rose 6000 core cycles into its hold, expected it taken without waiting on the link");
    else if (model.config_expect.size() > 0)
      fail("context 3: no CONFIG_DONE for the enable 0 when link_tx_ready rose 6000 core cycles into its hold, expected it without waiting on the link");
    if (taken != bells.size())
      fail($sformatf("context 7: %0d of 8 DOORBELLs taken at msg_in when link_tx_ready rose, expected all 8 without waiting on the link",
                     taken));
    if (model.completions_seen == base)
      fail("context 7: the 64-byte IN transfer had not completed on AXI when link_tx_ready rose, expected it to run while the data packet of context 3 waited");
    host.tx_ready_percent = 100;

    limit = link_now + RESPONSE_BOUND;
    while (!ask.answered && link_now < limit)
      @(posedge clk_link_out);
    expect_answer(ask, 0, 1, "IN request of context 3 whose data packet waited through the enable 0");
    wait_config_done();
    wait_completions(base + 1, 4000);
    configure(7, 0, 1024, accepted);
  endtask

  // Devices 4 to 7 with every share configured: eight OUT endpoints of 1024 bytes
  // (context 150 among them) and twelve IN endpoints of 1024 bytes, the last context 253.
  // An OUT transfer on context 150 has sent its W beats and waits for its write response
  // when enable 0 comes, and a bus reset follows 2,000 core cycles later. After the
  // recovery every share must be usable at once.
  localparam int SHARE_FILL_CYCLES = 30000;

  task automatic pages_after_disable_and_bus_reset();
    int out_keys[8] = '{148, 150, 180, 182, 212, 214, 244, 246};
    int in_keys[$];
    message config_message;
    request r;
    int base;
    int beats;
    int errors_before;
    int in_done;
    longint limit;

    errors_before = errors;
    for (int d = 4; d < 8; d++) begin
      connect_device(d, 7'(20 + d));
      for (int number = 12; number < 15; number++)
        in_keys.push_back(32 * d + 2 * number + 1);
    end
    foreach (out_keys[i])
      enable_endpoint(out_keys[i], 1024);
    foreach (in_keys[i])
      enable_endpoint(in_keys[i], 1024);

    r = out_request(150, model.ep[150].seq, 1024, host_serial[150], 0, 1);
    host_serial[150]++;
    transact(r, 2);
    expect_answer(r, TP_ACK, 0, "OUT packet of context 150 before its disable");

    // The fabric holds the write response
    memory.write_extra_latency = 1000000;
    post_many(150, 1, 1024);
    beats = 0;
    limit = bus_now + 4000;
    while (beats < 64 && bus_now < limit) begin
      @(negedge clk_bus_out);
      if (axi_wvalid === 1 && axi_wready === 1)
        beats++;
    end
    if (beats < 64)
      fail($sformatf("bench: %0d of 64 W beats of context 150 before its disable", beats));
    repeat (100)
      @(posedge clk_core);

    // Its CONFIG_DONE waits for the transfer, which only the bus reset ends. The bench
    // lifts the event bound for it, and expects it again after the reset because the
    // model drops owed CONFIG_DONEs in a bus reset.
    void'(model.predict_ep_config(150, 0, int'(EP_BULK), 1024));
    config_message = make_message({34'h0, 11'd1024, EP_BULK, 1'b0, 8'd150, MSG_EP_CONFIG});
    config_message.words.push_back({36'h0, ring_base_of(150)});
    config_message.expect_config = 1;
    config_message.expect_index = 150;
    config_message.expect_accepted = 1;
    mailbox.send(config_message);
    limit = bus_now + 400;
    while (!config_message.delivered && bus_now < limit)
      @(posedge clk_bus_out);
    if (!config_message.delivered)
      fail("context 150: EP_CONFIG enable 0 not taken at msg_in within 400 bus cycles");
    foreach (model.config_due[i])
      model.config_due[i] = bus_now + 1000000;
    repeat (2000)
      @(posedge clk_core);
    memory.write_extra_latency = 0;
    apply_reset(0, 1, 0, 64.0 * period_ns, 0);
    forget_bursts(150);
    if (config_message.delivered)
      model.expect_config_done(MSG_EP_CONFIG, 150, 1);
    wait_bus(8);
    for (int k = 0; k < 256; k++)
      if (model.ep[k].configured)
        doorbell(k);
    wait_config_done();
    enable_endpoint(150, 1024);

    foreach (out_keys[i])
      for (int n = 0; n < 2; n++) begin
        r = out_request(out_keys[i], model.ep[out_keys[i]].seq, 1024, host_serial[out_keys[i]], 0, 1);
        host_serial[out_keys[i]]++;
        transact(r, 2);
        expect_answer(r, TP_ACK, 0, $sformatf("OUT packet %0d of context %0d after the bus reset", n + 1, out_keys[i]));
      end

    // Twelve allotment packets and four on loans take every IN page
    base = model.completions_seen;
    foreach (in_keys[i])
      post_many(in_keys[i], 2, 1024);
    limit = core_now + SHARE_FILL_CYCLES;
    while (core_now < limit)
      @(posedge clk_core);
    in_done = model.completions_seen - base;
    foreach (in_keys[i])
      if (model.ep[in_keys[i]].completed == 0)
        fail($sformatf("IN context %0d: no allotment packet %0d core cycles after its descriptors were posted, %0d IN packets queued, expected 16 (12 allotments and 4 loans)",
                       in_keys[i], SHARE_FILL_CYCLES, in_done));
    if (in_done != 16)
      fail($sformatf("%0d IN packets queued with every allotment and loan free, expected 16", in_done));

    // Context 150 drains its two packets, each within the descriptor bound
    base = model.ep[150].completed;
    post_many(150, 2, 1024);
    limit = core_now + ARBITER_BOUND + FETCH_ALLOWANCE + TRANSFER_ALLOWANCE;
    while (model.ep[150].completed < base + 2 && core_now < limit)
      @(posedge clk_core);
    if (model.ep[150].completed < base + 2)
      fail($sformatf("context 150: %0d of 2 OUT descriptors completed %0d core cycles after they were posted, expected both within the bound",
                     model.ep[150].completed - base, ARBITER_BOUND + FETCH_ALLOWANCE + TRANSFER_ALLOWANCE));

    // The other packets and descriptors go through, unless the pool was already stuck
    if (errors == errors_before) begin
      drain_in_all(in_keys, 12000);
      for (int i = 0; i < 8; i++)
        if (out_keys[i] != 150)
          post_many(out_keys[i], 2, 1024);
      wait_out_drained(8000);
    end
  endtask

  // Context 3 is acknowledged while its data packet waits behind link_tx_ready at 0, then
  // disabled and enabled again. Its new allotment packet is asked for and acknowledged
  // behind the first, so both releases wait, and ten other IN endpoints hold the rest of the
  // IN allotment share and every loan. The link then sends the first data packet and stops
  // inside the second. Context 3 must take no packet until that second one is sent, and
  // with the first one's count back a twelfth endpoint fills the share exactly.
  localparam int DP_WORDS_1024 = 130;

  task automatic allotment_after_disable_behind_held_link();
    int others[10] = '{153, 155, 157, 185, 187, 189, 217, 219, 221, 249};
    int last = 251;
    int keys[$];
    request first_ask;
    request first_ack;
    request second_ask;
    request second_ack;
    int base;
    longint words;
    longint limit;
    bit accepted;

    // Room in the IN allotment share
    for (int k = 0; k < 256; k++)
      if (model.ep[k].configured && model.ep[k].dir_in)
        configure(k, 0, model.ep[k].max_packet, accepted);

    enable_endpoint(3, 1024);
    foreach (others[i])
      enable_endpoint(others[i], 1024);
    base = model.completions_seen;
    post_many(3, 1, 1024);
    wait_completions(base + 1, 4000);
    wait_link(16);

    // Packet 0 asked for and acknowledged behind the held link, then the endpoint renewed
    host.tx_ready_percent = 0;
    first_ask = ack_request(3, model.ep[3].seq, 1, 0);
    host.send(first_ask);
    wait_delivered(first_ask, "IN request of packet 0 on context 3");
    wait_link(16);
    first_ack = ack_request(3, (model.ep[3].seq + 1) % 32, 0, 0);
    host.send(first_ack);
    wait_delivered(first_ack, "ACK of packet 0 on context 3");
    wait_link(16);
    configure(3, 0, 1024, accepted);
    enable_endpoint(3, 1024);
    host_last_dp[3] = -1;

    // Ten allotments, four loans and the new allotment of context 3
    base = model.completions_seen;
    for (int i = 0; i < 4; i++)
      post_many(others[i], 2, 1024);
    for (int i = 4; i < 10; i++)
      post_many(others[i], 1, 1024);
    post_many(3, 1, 1024);
    wait_completions(base + 15, 8000);

    second_ask = ack_request(3, model.ep[3].seq, 1, 0);
    host.send(second_ask);
    wait_delivered(second_ask, "IN request of the new allotment packet on context 3");
    wait_link(16);
    second_ack = ack_request(3, (model.ep[3].seq + 1) % 32, 0, 0);
    host.send(second_ack);
    wait_delivered(second_ack, "ACK of the new allotment packet on context 3");
    wait_link(16);
    post_many(3, 1, 1024);
    wait_bus(500);

    // The first data packet and the start of the second
    words = host.tx_words;
    host.tx_ready_percent = 100;
    limit = link_now + 1000;
    while (host.tx_words - words < DP_WORDS_1024 + 8 && link_now < limit)
      @(posedge clk_link_out);
    host.tx_ready_percent = 0;
    if (host.tx_words - words < DP_WORDS_1024 + 8 || host.tx_words - words >= 2 * DP_WORDS_1024)
      fail($sformatf("bench: %0d words moved at link_tx, expected the first data packet and part of the second",
                     host.tx_words - words));
    expect_answer(first_ask, 0, 1, "IN request of packet 0 on context 3, acknowledged before its data packet was sent");
    repeat (3000)
      @(posedge clk_core);
    if (model.ep[3].completed != 1)
      fail($sformatf("context 3: %0d IN packets queued since enable 1 while its acknowledged allotment packet still held pages behind link_tx_ready at 0 and every loan was in use, expected 1",
                     model.ep[3].completed));

    // The second data packet ends, and its allotment goes to the waiting descriptor
    host.tx_ready_percent = 100;
    limit = link_now + RESPONSE_BOUND;
    while (!second_ask.answered && link_now < limit)
      @(posedge clk_link_out);
    expect_answer(second_ask, 0, 1, "IN request of the new allotment packet on context 3");
    limit = core_now + ARBITER_BOUND + FETCH_ALLOWANCE + TRANSFER_ALLOWANCE;
    while (model.ep[3].completed < 2 && core_now < limit)
      @(posedge clk_core);
    if (model.ep[3].completed != 2)
      fail($sformatf("context 3: %0d of 2 IN descriptors completed since enable 1 within the bound after its allotment packet was sent, expected 2",
                     model.ep[3].completed));

    // The twelfth endpoint fits once the first packet's count is back
    enable_endpoint(last, 1024);
    post_many(last, 1, 1024);
    limit = core_now + ARBITER_BOUND + FETCH_ALLOWANCE + TRANSFER_ALLOWANCE;
    while (model.ep[last].completed == 0 && core_now < limit)
      @(posedge clk_core);
    keys = {3, last};
    foreach (others[i])
      keys.push_back(others[i]);
    foreach (keys[i])
      if (model.ep[keys[i]].completed == 0)
        fail($sformatf("IN context %0d: no allotment packet with the IN allotment share and every loan in use exactly",
                       keys[i]));
    drain_in_all(keys, 12000);
  endtask

  // EP_CONFIG enable 0, whose CONFIG_DONE must come within the event bound
  task automatic disable_promptly(int index, string what);
    message m;
    longint limit;
    void'(model.predict_ep_config(index, 0, int'(EP_BULK), model.ep[index].max_packet));
    m = make_message({34'h0, 11'(model.ep[index].max_packet), EP_BULK, 1'b0, 8'(index), MSG_EP_CONFIG});
    m.words.push_back({36'h0, ring_base_of(index)});
    m.expect_config = 1;
    m.expect_index = index;
    m.expect_accepted = 1;
    mailbox.send(m);
    limit = bus_now + 400;
    while (!m.delivered && bus_now < limit)
      @(posedge clk_bus_out);
    limit = bus_now + EVENT_BOUND;
    while (model.config_expect.size() > 0 && bus_now < limit)
      @(posedge clk_bus_out);
    if (!m.delivered)
      fail($sformatf("%s: EP_CONFIG enable 0 for context %0d not taken at msg_in within 400 bus cycles, expected it taken without waiting on the link",
                     what, index));
    else if (model.config_expect.size() > 0)
      fail($sformatf("%s: no CONFIG_DONE for enable 0 of context %0d within %0d bus cycles, expected it without waiting on the link",
                     what, index, EVENT_BOUND));
  endtask

  // Every share in use at once: two 1024-byte packets on each of eight OUT endpoints (64
  // pages), then two 1024-byte IN descriptors on each of twelve IN endpoints, of which the
  // twelve allotments and four loans (64 pages) must be queued together. The IN endpoints
  // are then read and the OUT packets written to DRAM, each with its own bytes.
  task automatic every_share_at_once(string what, int in_keys[$], int out_keys[$]);
    request r;
    int delivered[$];
    int errors_before;
    int base;
    int queued;
    longint limit;

    foreach (in_keys[i])
      if (!model.ep[in_keys[i]].configured) begin
        errors_before = errors;
        enable_endpoint(in_keys[i], 1024);
        if (errors != errors_before)
          fail($sformatf("%s: EP_CONFIG enable 1 for IN context %0d not accepted, expected room in the IN allotment share",
                         what, in_keys[i]));
      end
    foreach (out_keys[i])
      if (!model.ep[out_keys[i]].configured) begin
        errors_before = errors;
        enable_endpoint(out_keys[i], 1024);
        if (errors != errors_before)
          fail($sformatf("%s: EP_CONFIG enable 1 for OUT context %0d not accepted, expected room in the OUT share",
                         what, out_keys[i]));
      end

    foreach (out_keys[i])
      for (int n = 0; n < 2; n++) begin
        r = out_request(out_keys[i], model.ep[out_keys[i]].seq, 1024, host_serial[out_keys[i]], 0, 1);
        host_serial[out_keys[i]]++;
        transact(r, 2);
        expect_answer(r, TP_ACK, 0, $sformatf("%s: OUT packet %0d of context %0d", what, n + 1, out_keys[i]));
      end

    // Allotments and loans
    base = model.completions_seen;
    foreach (in_keys[i]) begin
      host_last_dp[in_keys[i]] = -1;
      delivered.push_back(model.ep[in_keys[i]].in_delivered);
      post_many(in_keys[i], 2, 1024);
    end
    limit = bus_now + 8000;
    while (model.completions_seen < base + 16 && bus_now < limit)
      @(posedge clk_bus_out);
    wait_bus(400);
    queued = model.completions_seen - base;
    if (queued != 16)
      fail($sformatf("%s: %0d IN packets queued with the OUT share full and every IN allotment and loan free, expected 16 (12 allotments and 4 loans)",
                     what, queued));
    foreach (in_keys[i])
      if (model.ep[in_keys[i]].completed == 0)
        fail($sformatf("%s: IN context %0d has no packet queued with its allotment free", what, in_keys[i]));

    drain_in_all(in_keys, 20000);
    foreach (in_keys[i])
      if (model.ep[in_keys[i]].in_delivered - delivered[i] != 2)
        fail($sformatf("%s: IN context %0d sent %0d of its 2 packets", what, in_keys[i],
                       model.ep[in_keys[i]].in_delivered - delivered[i]));

    foreach (out_keys[i])
      post_many(out_keys[i], 2, 1024);
    wait_out_drained(8000);
    foreach (out_keys[i])
      if (model.ep[out_keys[i]].completed != 2)
        fail($sformatf("%s: OUT context %0d wrote %0d of its 2 packets to DRAM", what, out_keys[i],
                       model.ep[out_keys[i]].completed));
  endtask

  // Device 0 at address 5 with IN endpoints 1 to 6 (contexts 3 to 13) holding a 1024-byte
  // packet each, device 1 at address 6. With link_tx_ready at 0 for 20,000 core cycles
  // the host asks for the six packets and firmware then disables the six endpoints one
  // after the other. Each CONFIG_DONE must come without waiting on the link, each data
  // packet must carry its own bytes once the link opens, and the six endpoints enabled
  // again, six more IN endpoints and eight OUT endpoints of device 1 must then use every
  // share at once.
  localparam int HELD_DISABLE_CYCLES = 20000;

  task automatic disables_behind_held_link();
    string what = "six disables behind a held link";
    int in_keys[$] = '{3, 5, 7, 9, 11, 13};
    int more_keys[$] = '{15, 17, 19, 21, 23, 25};
    int out_keys[$] = '{34, 36, 38, 40, 42, 44, 46, 48};
    request asks[$];
    int base;
    int open;
    longint hold_end;
    longint limit;

    start(0);
    connect_device(0, 7'd5);
    connect_device(1, 7'd6);
    foreach (in_keys[i])
      enable_endpoint(in_keys[i], 1024);
    base = model.completions_seen;
    foreach (in_keys[i])
      post_many(in_keys[i], 1, 1024);
    limit = bus_now + 4000;
    while (model.completions_seen < base + 6 && bus_now < limit)
      @(posedge clk_bus_out);
    if (model.completions_seen < base + 6)
      fail($sformatf("%s: %0d of 6 IN packets queued before the requests", what, model.completions_seen - base));
    wait_link(16);

    // Six data packets wait behind the link
    host.tx_ready_percent = 0;
    model.responses_held = 1;
    hold_end = core_now + HELD_DISABLE_CYCLES;
    foreach (in_keys[i]) begin
      asks.push_back(ack_request(in_keys[i], 0, 1, 0));
      host.send(asks[i]);
    end
    foreach (asks[i])
      wait_delivered(asks[i], $sformatf("IN request of context %0d", in_keys[i]));
    repeat (400)
      @(posedge clk_core);

    foreach (in_keys[i])
      disable_promptly(in_keys[i], what);
    if (core_now >= hold_end)
      fail($sformatf("bench: %s: the disables ran past the hold of link_tx_ready", what));
    while (core_now < hold_end)
      @(posedge clk_core);

    host.tx_ready_percent = 100;
    model.responses_held = 0;
    model.responses_released = link_now;
    limit = link_now + RESPONSE_BOUND;
    open = asks.size();
    while (open > 0 && link_now < limit) begin
      @(posedge clk_link_out);
      open = 0;
      foreach (asks[i])
        if (!asks[i].answered)
          open++;
    end
    foreach (asks[i])
      expect_answer(asks[i], 0, 1, $sformatf("%s: IN request of context %0d, whose data packet waited through its disable",
                                             what, in_keys[i]));
    wait_link(16);

    foreach (more_keys[i])
      in_keys.push_back(more_keys[i]);
    every_share_at_once(what, in_keys, out_keys);
  endtask

  // Device 0 at address 5 with IN endpoints 1 to 5 (contexts 3 to 11) holding a 1024-byte
  // packet each. With link_tx_ready at 1 every packet is asked for twice (ten requests
  // open), and each is acknowledged as soon as its first data packet is in, while the
  // second still waits. Both data packets must carry the packet's bytes, and the shares
  // must then all be used at once as in the case above.
  task automatic acks_behind_repeated_requests();
    string what = "five ACKs behind repeated requests";
    int in_keys[$] = '{3, 5, 7, 9, 11};
    int more_keys[$] = '{13, 15, 17, 19, 21, 23, 25};
    int out_keys[$] = '{34, 36, 38, 40, 42, 44, 46, 48};
    request asks[$];
    request acks[5];
    int base;
    int open;
    longint limit;

    start(0);
    connect_device(0, 7'd5);
    connect_device(1, 7'd6);
    foreach (in_keys[i])
      enable_endpoint(in_keys[i], 1024);
    base = model.completions_seen;
    foreach (in_keys[i])
      post_many(in_keys[i], 1, 1024);
    limit = bus_now + 4000;
    while (model.completions_seen < base + 5 && bus_now < limit)
      @(posedge clk_bus_out);
    if (model.completions_seen < base + 5)
      fail($sformatf("%s: %0d of 5 IN packets queued before the requests", what, model.completions_seen - base));
    wait_link(16);

    for (int round = 0; round < 2; round++)
      foreach (in_keys[i])
        asks.push_back(ack_request(in_keys[i], 0, 1, 0));
    foreach (asks[i])
      host.send(asks[i]);

    // The ACK of packet 0 follows its first data packet
    limit = link_now + RESPONSE_BOUND;
    open = asks.size();
    while (open > 0 && link_now < limit) begin
      @(posedge clk_link_out);
      open = 0;
      foreach (in_keys[i])
        if (acks[i] == null && asks[i].answered) begin
          if (asks[i + 5].answered)
            fail($sformatf("bench: %s: both data packets of context %0d sent before its ACK", what, in_keys[i]));
          acks[i] = ack_request(in_keys[i], 1, 0, 0);
          host.send(acks[i]);
        end
      foreach (asks[i])
        if (!asks[i].answered)
          open++;
    end
    foreach (asks[i])
      expect_answer(asks[i], 0, 1, $sformatf("%s: IN request %0d of 2 on context %0d", what, i / 5 + 1, asks[i].key));
    foreach (acks[i]) begin
      if (acks[i] == null)
        fail($sformatf("%s: no ACK of packet 0 sent on context %0d", what, in_keys[i]));
      else
        wait_delivered(acks[i], $sformatf("ACK of packet 0 on context %0d", in_keys[i]));
    end
    wait_link(16);

    foreach (more_keys[i])
      in_keys.push_back(more_keys[i]);
    every_share_at_once(what, in_keys, out_keys);
  endtask

  // Contexts 3 and 5 leave the IN allotment share 8 pages short of full. With link_tx_ready
  // at 0, context 7 is acknowledged first, so its released packet holds the lowest entry of
  // the release table. Context 3 is then enabled, acknowledged while its data packet waits
  // and disabled, twice, so each of its two settings leaves a released packet with the
  // allotment count. Once the link opens, contexts 3 and 5 must both fit again, and they do
  // only if each count came back with its own packet.
  task automatic allotments_of_two_settings();
    string what = "two settings' allotments behind a held link";
    request holder_ask;
    request holder_ack;
    request asks[2];
    request acks[2];
    int base;
    int open;
    bit accepted;
    longint limit;

    configure(3, 0, 1024, accepted);
    configure(5, 0, 1024, accepted);
    base = model.completions_seen;
    post_many(7, 1, 1024);
    wait_completions(base + 1, 4000);
    wait_link(16);

    // A release of context 7 ahead of those of context 3
    host.tx_ready_percent = 0;
    model.responses_held = 1;
    holder_ask = ack_request(7, model.ep[7].seq, 1, 0);
    host.send(holder_ask);
    wait_delivered(holder_ask, $sformatf("%s: IN request on context 7", what));
    wait_link(16);
    holder_ack = ack_request(7, (model.ep[7].seq + 1) % 32, 0, 0);
    host.send(holder_ack);
    wait_delivered(holder_ack, $sformatf("%s: ACK on context 7", what));
    wait_link(16);

    // Two settings of context 3
    for (int round = 0; round < 2; round++) begin
      enable_endpoint(3, 1024);
      host_last_dp[3] = -1;
      base = model.completions_seen;
      post_many(3, 1, 1024);
      wait_completions(base + 1, 4000);
      asks[round] = ack_request(3, model.ep[3].seq, 1, 0);
      host.send(asks[round]);
      wait_delivered(asks[round], $sformatf("%s: IN request of setting %0d on context 3", what, round + 1));
      wait_link(16);
      acks[round] = ack_request(3, (model.ep[3].seq + 1) % 32, 0, 0);
      host.send(acks[round]);
      wait_delivered(acks[round], $sformatf("%s: ACK of setting %0d on context 3", what, round + 1));
      wait_link(16);
      disable_promptly(3, what);
    end

    host.tx_ready_percent = 100;
    model.responses_held = 0;
    model.responses_released = link_now;
    limit = link_now + RESPONSE_BOUND;
    open = 3;
    while (open > 0 && link_now < limit) begin
      @(posedge clk_link_out);
      open = int'(!holder_ask.answered) + int'(!asks[0].answered) + int'(!asks[1].answered);
    end
    expect_answer(holder_ask, 0, 1, $sformatf("%s: IN request on context 7", what));
    foreach (asks[i])
      expect_answer(asks[i], 0, 1, $sformatf("%s: IN request of setting %0d on context 3", what, i + 1));
    wait_link(16);

    // The share is full again with both counts back
    enable_endpoint(3, 1024);
    enable_endpoint(5, 1024);
    wait_bus(16);
  endtask

  // Cases of the receive hold, the messages behind a held link, the pool after a disable
  // and a bus reset, the allotment after a disable behind a held link, the releases
  // that wait for data packets after disables and after ACKs, and the allotments of two
  // settings of one endpoint
  task automatic run_repairs();
    start(0);
    ack_behind_repeated_request();
    disable_behind_held_link();
    pages_after_disable_and_bus_reset();
    allotment_after_disable_behind_held_link();
    disables_behind_held_link();
    acks_behind_repeated_requests();
    allotments_of_two_settings();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if ($test$plusargs("verbose"))
      verbose = 1;
    if ($value$plusargs("host_window=%d", host_window_override))
      $display("vhub_tb: at most %0d open requests", host_window_override);
    $display("vhub_tb: test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "errors": run_errors();
      "review": begin
        run_review();
        run_repairs();
      end
      "hub": run_hub();
      "arbiter": run_arbiter();
      "pool": run_pool();
      "reset_link": begin
        start(0);
        reset_after_transaction_packets();
        run_resets(0, 0, 1);
        request_again_before_ack(67, 69, 1);
        erdys_lost_in_link_reset();
      end
      "reset_bus": begin
        start(0);
        run_resets(0, 1, 0);
        contexts_kept_through_bus_reset();
        completion_owed_through_bus_reset();
        bus_reset_after_final_write();
        refill_after_bus_reset();
      end
      "reset_core": begin
        start(0);
        run_resets(1, 0, 0);
      end
      "reset_all": begin
        start(1);
        run_resets(1, 1, 1);
      end
      "corners": run_corners();
      default: begin
        model = new();
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
