// Unit testbench of hub emulation and the address demultiplexer: hub class
// requests with their data and status stages, SET_ADDRESS, port reset events,
// the status change endpoint and device lookups
module hub_tb;
  import vhub_pkg::*;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         bus_step = 1'b0;

  logic         hub_pkt_valid = 1'b0;
  logic [63:0]  hub_pkt_word0;
  logic [63:0]  hub_pkt_word1;
  logic         hub_setup_valid = 1'b0;
  logic [63:0]  hub_setup_data;
  logic         cfg_valid = 1'b0;
  logic [7:0]   cfg_type;
  logic [63:0]  cfg_data0;
  logic [63:0]  cfg_data1;
  logic [63:0]  cfg_data2;
  logic         hub_resp_valid;
  logic         hub_resp_ready = 1'b0;
  logic [63:0]  hub_resp_word0;
  logic [63:0]  hub_resp_word1;
  logic [1:0]   hub_resp_source;
  logic [6:0]   hub_resp_first_page;
  logic [10:0]  hub_resp_length;
  logic [127:0] hub_short_data;
  logic         hub_set_address_valid;
  logic [6:0]   hub_set_address;
  logic         hub_port_reset_valid;
  logic [2:0]   hub_port_reset_device;
  logic         hub_event_valid;
  logic [63:0]  hub_event_data;
  logic         hub_event_ready = 1'b0;

  logic [19:0]  lookup_route = '0;
  logic [6:0]   lookup_address = '0;
  logic [3:0]   lookup_endpoint = '0;
  logic         lookup_dir_in = 1'b0;
  logic         lookup_device_hit;
  logic         lookup_hub_hit;
  logic [7:0]   lookup_index;
  logic [2:0]   reverse_device = '0;
  logic [19:0]  reverse_route;
  logic [6:0]   reverse_address;

  vhub_hub dut (.*);
  vhub_addr_demux demux (.*);

  always #0.5 clk = ~clk;

  // bus_step is 1 in the first core cycle after a rising clk_bus edge
  always_ff @(posedge clk)
    bus_step <= ~bus_step;

  int errors = 0;
  int cycle = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  // TX path model: takes answers when it likes
  typedef struct {
    header_t     word0;
    logic [63:0] word1;
    logic [1:0]  source;
    logic [10:0] length;
    logic [127:0] data;
  } answer_t;

  answer_t answers [$];
  int      ready_pct = 60;
  int      events [$];
  int      event_ready_pct = 50;
  logic    last_event_valid = 1'b0;
  logic [63:0] last_event_data;

  always @(posedge clk) begin
    #0.1;
    hub_resp_ready = ($urandom_range(99) < ready_pct);
    // The message port's ready is a bus register
    if (bus_step)
      hub_event_ready = ($urandom_range(99) < event_ready_pct);
  end

  always @(negedge clk) begin
    cycle++;
    if (hub_resp_valid & hub_resp_ready) begin
      answer_t a;
      a.word0 = hub_resp_word0;
      a.word1 = hub_resp_word1;
      a.source = hub_resp_source;
      a.length = hub_resp_length;
      a.data = hub_short_data;
      answers.push_back(a);
    end
    // Events move at the bus edge that ends this bus cycle
    if (!bus_step && hub_event_valid && hub_event_ready)
      events.push_back(int'(hub_event_data[10:8]));
    if (!bus_step && hub_event_valid && !hub_event_ready)
      fail("event shown while the message port is not ready");
    // The event register changes only at the end of the bus_step cycle
    if (bus_step && ({hub_event_valid, hub_event_data} !== {last_event_valid, last_event_data}) && !reset)
      fail("event register changed outside the bus_step cycle");
    if (!bus_step) begin
      last_event_valid = hub_event_valid;
      last_event_data = hub_event_data;
    end
    if (!reset && $isunknown({hub_resp_valid, hub_set_address_valid, hub_port_reset_valid, hub_event_valid,
                             lookup_device_hit, lookup_hub_hit}))
      fail("control output unknown");
  end

  // Host side
  logic [6:0] host_address = 7'd0;

  function automatic logic [63:0] tp(input logic [3:0] subtype, input logic [3:0] endpoint,
                                     input logic dir_in, input logic [4:0] seq, input logic [4:0] nump,
                                     input logic retry);
    header_t h;
    h = '0;
    h.kind = TYPE_TP;
    h.address = host_address;
    h.subtype = subtype;
    h.endpoint = endpoint;
    h.dir_in = dir_in;
    h.seq = seq;
    h.nump = nump;
    h.retry = retry;
    return h;
  endfunction

  task automatic send_packet(input logic [63:0] word0, input logic [63:0] word1);
    @(posedge clk);
    #0.1;
    hub_pkt_valid = 1'b1;
    hub_pkt_word0 = word0;
    hub_pkt_word1 = word1;
    @(posedge clk);
    #0.1;
    hub_pkt_valid = 1'b0;
    hub_pkt_word0 = 'x;
    repeat (7) @(posedge clk);
  endtask

  task automatic wait_answer(output answer_t a);
    int waited;
    waited = 0;
    while (answers.size() == 0 && waited < 60) begin
      @(posedge clk);
      waited++;
    end
    if (answers.size() == 0) begin
      fail("no answer");
      a = '{default: '0};
    end else begin
      a = answers.pop_front();
    end
  endtask

  task automatic expect_tp(input logic [3:0] subtype, input logic [3:0] endpoint, input logic dir_in,
                           input logic [4:0] seq, input logic [4:0] nump, input string what);
    answer_t a;
    wait_answer(a);
    check(a.word0.kind == TYPE_TP && a.word0.subtype == subtype && a.word0.endpoint == endpoint
          && a.word0.dir_in == dir_in && a.word0.seq == seq && a.word0.nump == nump
          && a.word0.route == 20'd0 && a.word0.address == host_address && a.source == 2'd0,
          $sformatf("%s: answer %h, expected TP subtype %0d ep %0d seq %0d nump %0d addr %0d",
                    what, a.word0, subtype, endpoint, seq, nump, host_address));
  endtask

  task automatic expect_data(input logic [3:0] endpoint, input logic [4:0] seq, input int length,
                             input logic [127:0] data, input string what);
    answer_t a;
    logic [127:0] mask;
    wait_answer(a);
    mask = (length == 0) ? '0 : ({128{1'b1}} >> (128 - 8 * length));
    check(a.word0.kind == TYPE_DPH && a.word0.endpoint == endpoint && a.word0.dir_in == 1'b1
          && a.word0.seq == seq && a.word0.address == host_address && a.word1[10:0] == 11'(length)
          && a.length == 11'(length) && a.source == ((length == 0) ? 2'd0 : 2'd2)
          && ((a.data & mask) == (data & mask)),
          $sformatf("%s: data answer %h %h len %0d data %h, expected len %0d data %h",
                    what, a.word0, a.word1, a.length, a.data & mask, length, data & mask));
  endtask

  task automatic expect_nothing(input string what);
    repeat (20) @(posedge clk);
    check(answers.size() == 0, $sformatf("%s: unexpected answer", what));
    answers.delete();
  endtask

  // SETUP packet: the header through the packet engine, the 8 bytes through
  // the RX path a few cycles later
  task automatic setup(input logic [7:0] request_type, input logic [7:0] request, input logic [15:0] value,
                       input logic [15:0] index, input logic [15:0] length, input bit supported,
                       input string what);
    header_t h;
    h = '0;
    h.kind = TYPE_DPH;
    h.address = host_address;
    h.setup = 1'b1;
    fork
      send_packet(h, 64'd8);
      begin
        repeat ($urandom_range(6, 2)) @(posedge clk);
        #0.1;
        hub_setup_valid = 1'b1;
        hub_setup_data = {length, index, value, request, request_type};
        @(posedge clk);
        #0.1;
        hub_setup_valid = 1'b0;
      end
    join
    if (supported)
      expect_tp(TP_ACK, 4'd0, 1'b0, 5'd1, 5'd1, what);
    else
      expect_tp(TP_STALL, 4'd0, 1'b0, 5'd0, 5'd0, what);
  endtask

  // Full control transfer with an IN data stage
  task automatic control_in(input logic [7:0] request_type, input logic [7:0] request, input logic [15:0] value,
                            input logic [15:0] index, input logic [15:0] length, input int size,
                            input logic [127:0] data, input string what);
    int expected_length;
    setup(request_type, request, value, index, length, 1, what);
    expected_length = (length < size) ? length : size;
    send_packet(tp(TP_ACK, 4'd0, 1'b1, 5'd0, 5'd1, 1'b0), '0);
    if (expected_length != 0) begin
      expect_data(4'd0, 5'd0, expected_length, data, what);
      send_packet(tp(TP_ACK, 4'd0, 1'b1, 5'd1, 5'd0, 1'b0), '0);
      expect_nothing({what, " ack of data"});
    end else begin
      expect_tp(TP_NRDY, 4'd0, 1'b1, 5'd0, 5'd0, what);
    end
    send_packet(tp(TP_STATUS, 4'd0, 1'b0, 5'd3, 5'd0, 1'b0), '0);
    expect_tp(TP_ACK, 4'd0, 1'b0, 5'd3, 5'd0, {what, " status"});
  endtask

  task automatic control_none(input logic [7:0] request_type, input logic [7:0] request, input logic [15:0] value,
                              input logic [15:0] index, input string what);
    setup(request_type, request, value, index, 16'd0, 1, what);
    send_packet(tp(TP_STATUS, 4'd0, 1'b0, 5'd1, 5'd0, 1'b0), '0);
    expect_tp(TP_ACK, 4'd0, 1'b0, 5'd1, 5'd0, {what, " status"});
  endtask

  task automatic configure(input logic [7:0] kind, input logic [63:0] data0, input logic [63:0] data1,
                           input logic [63:0] data2);
    // One write, launched at a bus edge and held for the bus cycle
    @(posedge clk);
    #0.1;
    while (bus_step !== 1'b1) begin
      @(posedge clk);
      #0.1;
    end
    cfg_valid = 1'b1;
    cfg_type = kind;
    cfg_data0 = data0;
    cfg_data1 = data1;
    cfg_data2 = data2;
    repeat (2) @(posedge clk);
    #0.1;
    cfg_valid = 1'b0;
    cfg_type = 'x;
    repeat (2) @(posedge clk);
  endtask

  function automatic logic [31:0] port_status(input bit connected, input bit enabled, input bit powered,
                                               input bit connect_change, input bit reset_change);
    return {11'd0, reset_change, 3'd0, connect_change, 6'd0, powered, 7'd0, enabled, connected};
  endfunction

  task automatic lookup(input logic [19:0] route, input logic [6:0] address, input logic [3:0] endpoint,
                        input logic dir_in, input bit device_hit, input bit hub_hit, input logic [7:0] index,
                        input string what);
    lookup_route = route;
    lookup_address = address;
    lookup_endpoint = endpoint;
    lookup_dir_in = dir_in;
    #0.1;
    check(lookup_device_hit === device_hit && lookup_hub_hit === hub_hit
          && (!device_hit || lookup_index === index),
          $sformatf("%s: lookup %h/%0d gives device %b hub %b index %0d", what, route, address,
                    lookup_device_hit, lookup_hub_hit, lookup_index));
  endtask

  logic [95:0] descriptor;

  initial begin
    repeat (8) @(posedge clk);
    #0.1 reset = 1'b0;
    repeat (4) @(posedge clk);

    // Lookups after reset: the hub at address 0, no device connected
    lookup(20'd0, 7'd0, 4'd0, 1'b0, 0, 1, 8'd0, "hub after reset");
    lookup(20'd1, 7'd0, 4'd0, 1'b0, 0, 0, 8'd0, "device 0 not connected");

    // Firmware loads the hub descriptor
    descriptor = {$urandom, $urandom, $urandom};
    configure(MSG_HUB_DESCRIPTOR, 64'h06, descriptor[63:0], {32'd0, descriptor[95:64]});
    control_in(8'ha0, 8'h06, 16'h2a00, 16'd0, 16'd12, 12, {32'd0, descriptor}, "GET_DESCRIPTOR");
    control_in(8'ha0, 8'h06, 16'h2a00, 16'd0, 16'd9, 12, {32'd0, descriptor}, "GET_DESCRIPTOR short");
    setup(8'ha0, 8'h06, 16'h2900, 16'd0, 16'd12, 0, "GET_DESCRIPTOR other type");
    control_in(8'ha0, 8'h00, 16'd0, 16'd0, 16'd4, 4, 128'd0, "GET_STATUS hub");

    // Port 3 (device 2): connect, power, reset
    control_in(8'ha3, 8'h00, 16'd0, 16'd3, 16'd4, 4, port_status(0, 0, 0, 0, 0), "GET_STATUS idle port");
    configure(MSG_PORT_CONNECT, 64'h0001_0202, '0, '0);
    configure(MSG_SET_DEVICE_ADDRESS, 64'h0005_0201, '0, '0);
    lookup(20'd3, 7'd5, 4'd2, 1'b1, 1, 0, 8'd69, "device 2 endpoint 2 IN");
    lookup(20'd3, 7'd4, 4'd2, 1'b1, 0, 0, 8'd0, "device 2 wrong address");
    lookup(20'h13, 7'd5, 4'd2, 1'b1, 0, 0, 8'd0, "device 2 behind a second tier");
    lookup(20'd9, 7'd0, 4'd0, 1'b0, 0, 0, 8'd0, "port 9");
    reverse_device = 3'd2;
    #0.1;
    check(reverse_route == 20'd3 && reverse_address == 7'd5, "reverse lookup of device 2");
    control_in(8'ha3, 8'h00, 16'd0, 16'd3, 16'd4, 4, port_status(1, 0, 0, 1, 0), "GET_STATUS connected");
    control_none(8'h23, 8'h03, 16'd8, 16'd3, "SET_FEATURE PORT_POWER");
    control_none(8'h23, 8'h01, 16'd16, 16'd3, "CLEAR_FEATURE C_PORT_CONNECTION");
    control_in(8'ha3, 8'h00, 16'd0, 16'd3, 16'd4, 4, port_status(1, 0, 1, 0, 0), "GET_STATUS powered");
    control_none(8'h23, 8'h03, 16'd4, 16'd3, "SET_FEATURE PORT_RESET");
    lookup(20'd3, 7'd5, 4'd0, 1'b0, 0, 0, 8'd0, "device 2 after reset, old address");
    lookup(20'd3, 7'd0, 4'd0, 1'b0, 1, 0, 8'd64, "device 2 after reset, address 0");
    repeat (20) @(posedge clk);
    check(events.size() == 1 && events[0] == 2, $sformatf("one port event for device 2, %0d seen", events.size()));
    events.delete();
    control_in(8'ha3, 8'h00, 16'd0, 16'd3, 16'd4, 4, port_status(1, 1, 1, 0, 1), "GET_STATUS after reset");
    control_none(8'h23, 8'h01, 16'd20, 16'd3, "CLEAR_FEATURE C_PORT_RESET");
    control_none(8'h23, 8'h01, 16'd8, 16'd3, "CLEAR_FEATURE PORT_POWER");
    control_in(8'ha3, 8'h00, 16'd0, 16'd3, 16'd2, 4, port_status(1, 1, 0, 0, 0), "GET_STATUS wLength 2");

    // Unsupported requests are stalled at the SETUP
    setup(8'h23, 8'h03, 16'd8, 16'd9, 16'd0, 0, "SET_FEATURE on port 9");
    setup(8'h23, 8'h03, 16'd2, 16'd1, 16'd0, 0, "SET_FEATURE unknown feature");
    setup(8'h80, 8'h06, 16'h0100, 16'd0, 16'd18, 0, "device GET_DESCRIPTOR");
    control_none(8'h00, 8'h09, 16'd1, 16'd0, "SET_CONFIGURATION");

    // Resets on several ports, with the message port often not ready
    event_ready_pct = 20;
    for (int p = 1; p <= 8; p++) begin
      configure(MSG_PORT_CONNECT, 64'h0001_0002 | (64'(p - 1) << 8), '0, '0);
      control_none(8'h23, 8'h03, 16'd4, 16'(p), "SET_FEATURE PORT_RESET each port");
    end
    for (int wait_cycles = 0; wait_cycles < 400 && events.size() < 8; wait_cycles++)
      @(posedge clk);
    repeat (20) @(posedge clk);
    check(events.size() == 8, $sformatf("8 port events, %0d seen", events.size()));
    for (int p = 0; p < 8; p++)
      check(events.size() > p && events[p] == p, "port events in port order");
    events.delete();
    event_ready_pct = 50;

    // Status change endpoint: every port has change bits now
    send_packet(tp(TP_ACK, 4'd1, 1'b1, 5'd0, 5'd1, 1'b0), '0);
    expect_data(4'd1, 5'd0, 2, 128'h01fe, "status change bitmap");
    send_packet(tp(TP_ACK, 4'd1, 1'b1, 5'd0, 5'd1, 1'b1), '0);
    expect_data(4'd1, 5'd0, 2, 128'h01fe, "status change bitmap retry");
    send_packet(tp(TP_ACK, 4'd1, 1'b1, 5'd1, 5'd0, 1'b0), '0);
    expect_nothing("status change bitmap acknowledged");
    send_packet(tp(TP_ACK, 4'd1, 1'b1, 5'd9, 5'd1, 1'b0), '0);
    expect_nothing("ACK out of the sequence window");
    for (int p = 1; p <= 8; p++) begin
      control_none(8'h23, 8'h01, 16'd16, 16'(p), "CLEAR_FEATURE C_PORT_CONNECTION each port");
      if (p != 6)
        control_none(8'h23, 8'h01, 16'd20, 16'(p), "CLEAR_FEATURE C_PORT_RESET each port");
    end
    send_packet(tp(TP_ACK, 4'd1, 1'b1, 5'd1, 5'd1, 1'b0), '0);
    expect_data(4'd1, 5'd1, 2, 128'h0040, "status change bitmap port 6");
    send_packet(tp(TP_ACK, 4'd1, 1'b1, 5'd2, 5'd0, 1'b0), '0);
    expect_nothing("second bitmap acknowledged");
    control_none(8'h23, 8'h01, 16'd20, 16'd6, "CLEAR_FEATURE C_PORT_RESET port 6");
    send_packet(tp(TP_ACK, 4'd1, 1'b1, 5'd2, 5'd1, 1'b0), '0);
    expect_tp(TP_NRDY, 4'd1, 1'b1, 5'd0, 5'd0, "status change with no change");
    configure(MSG_PORT_CONNECT, 64'h0000_0400, '0, '0);
    expect_tp(TP_ERDY, 4'd1, 1'b1, 5'd0, 5'd1, "ERDY after a change");
    send_packet(tp(TP_ACK, 4'd1, 1'b1, 5'd2, 5'd1, 1'b0), '0);
    expect_data(4'd1, 5'd2, 2, 128'h0020, "status change bitmap after ERDY");

    // Other packets
    send_packet(tp(TP_PING, 4'd0, 1'b0, 5'd0, 5'd0, 1'b0), '0);
    expect_tp(TP_PING_RESPONSE, 4'd0, 1'b0, 5'd0, 5'd0, "PING");
    send_packet(tp(TP_ACK, 4'd2, 1'b1, 5'd0, 5'd1, 1'b0), '0);
    expect_tp(TP_STALL, 4'd2, 1'b1, 5'd0, 5'd0, "ACK on endpoint 2");

    // SET_ADDRESS takes effect after its status stage
    setup(8'h00, 8'h05, 16'd7, 16'd0, 16'd0, 1, "SET_ADDRESS");
    lookup(20'd0, 7'd0, 4'd0, 1'b0, 0, 1, 8'd0, "hub address before the status stage");
    send_packet(tp(TP_STATUS, 4'd0, 1'b0, 5'd1, 5'd0, 1'b0), '0);
    expect_tp(TP_ACK, 4'd0, 1'b0, 5'd1, 5'd0, "SET_ADDRESS status");
    lookup(20'd0, 7'd7, 4'd0, 1'b0, 0, 1, 8'd0, "hub at its new address");
    lookup(20'd0, 7'd0, 4'd0, 1'b0, 0, 0, 8'd0, "hub no longer at address 0");
    host_address = 7'd7;
    control_in(8'ha0, 8'h00, 16'd0, 16'd0, 16'd4, 4, 128'd0, "GET_STATUS hub at address 7");

    // A data stage that the host asks for again
    setup(8'ha0, 8'h06, 16'h2a00, 16'd0, 16'd12, 1, "GET_DESCRIPTOR with a retry");
    send_packet(tp(TP_ACK, 4'd0, 1'b1, 5'd0, 5'd1, 1'b0), '0);
    expect_data(4'd0, 5'd0, 12, {32'd0, descriptor}, "descriptor");
    send_packet(tp(TP_ACK, 4'd0, 1'b1, 5'd0, 5'd1, 1'b1), '0);
    expect_data(4'd0, 5'd0, 12, {32'd0, descriptor}, "descriptor again");
    send_packet(tp(TP_ACK, 4'd0, 1'b1, 5'd1, 5'd0, 1'b0), '0);
    expect_nothing("descriptor acknowledged");
    send_packet(tp(TP_STATUS, 4'd0, 1'b0, 5'd1, 5'd0, 1'b0), '0);
    expect_tp(TP_ACK, 4'd0, 1'b0, 5'd1, 5'd0, "descriptor status");

    repeat (20) @(posedge clk);
    check(answers.size() == 0, "answers left over");
    $display("%0d checks", checks);
    if (errors == 0 && checks > 100)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("watchdog expired");
    $display("FAIL");
    $finish;
  end

endmodule
