// Reference model of vhub for the top-level testbench
package vhub_ref_pkg;
  import vhub_pkg::*;

  // Memory model timing, in clk_bus cycles
  localparam int READ_LATENCY = 24;
  localparam int WRITE_RESPONSE_LATENCY = 8;

  // Address map of the memory model. Bits 39:36 select the region and bits 35:28 the
  // context that owns a buffer, so every AXI address can be traced back to its context.
  localparam logic [3:0] REGION_RING = 4'h0;
  localparam logic [3:0] REGION_BUFFER = 4'h1;
  localparam logic [3:0] REGION_SLVERR = 4'h8;
  localparam logic [3:0] REGION_DECERR = 4'h9;
  localparam logic [39:0] BUFFER_STRIDE = 40'h410;

  // Bounds
  // Engine count of the design as built (the integration notes give IDs 0 to 3)
  int dma_engines = 4;
  // S_W of the specification's Arbiter bound, for four engines
  localparam longint ARBITER_BOUND = 88052;
  localparam longint FETCH_ALLOWANCE = 4096;
  localparam longint TRANSFER_ALLOWANCE = 512;
  localparam longint RESPONSE_BOUND = 2000;
  localparam longint ERDY_BOUND = 400;
  localparam longint EVENT_BOUND = 400;

  // Keys: 0 to 255 are device contexts, 256 to 287 the hub's endpoints 0 to 15, two each
  localparam int KEYS = 288;
  localparam int HUB_KEY = 256;

  // Request kinds
  localparam int REQ_OUT = 0;
  localparam int REQ_IN_ACK = 1;
  localparam int REQ_PING = 2;
  localparam int REQ_STATUS = 3;
  localparam int REQ_SETUP = 4;
  localparam int REQ_OTHER = 5;

  // Hub request codes
  localparam int HUB_GET_PORT_STATUS = 1;
  localparam int HUB_GET_HUB_STATUS = 2;
  localparam int HUB_GET_DESCRIPTOR = 3;

  int errors = 0;
  longint link_now = 0;
  longint bus_now = 0;
  longint core_now = 0;
  bit verbose = 0;

  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, reason);
  endfunction

  function automatic void note(string text);
    if (verbose)
      $display("%0.1f ns: %s", $realtime, text);
  endfunction

  // DRAM contents
  // Words never written read as a pattern of their address, so IN buffers need no preload.
  logic [127:0] dram [bit [35:0]];
  int dram_writes [bit [35:0]];

  function automatic logic [127:0] dram_default(bit [35:0] word);
    logic [31:0] low;
    low = word[31:0];
    return {low ^ 32'hA5C3_0F96, ~low, low * 32'h9E37_79B1, {4'h5, word[35:32], low[23:0]}};
  endfunction

  function automatic logic [127:0] dram_read(bit [35:0] word);
    if (dram.exists(word))
      return dram[word];
    return dram_default(word);
  endfunction

  function automatic logic [7:0] dram_byte(logic [39:0] address);
    logic [127:0] word;
    word = dram_read(address[39:4]);
    return word[8 * address[3:0] +: 8];
  endfunction

  function automatic void dram_forget(logic [39:0] address, int bytes);
    for (int offset = 0; offset < bytes + 16; offset += 16) begin
      bit [35:0] word;
      word = 36'(address[39:4] + 36'(offset / 16));
      if (dram.exists(word))
        dram.delete(word);
      if (dram_writes.exists(word))
        dram_writes.delete(word);
    end
  endfunction

  // Engine bursts seen at the AXI port, in handshake order, until their transfer completes.
  // The memory model drops them in a bus reset, because the transfers run again.
  typedef struct {
    int context_index;
    bit write;
    int id;
    logic [39:0] address;
    int beats;
  } burst_record;

  burst_record engine_bursts[$];
  int transfers_checked = 0;

  function automatic void log_burst(bit write, logic [3:0] id, logic [39:0] address, logic [7:0] length);
    burst_record b;
    b.context_index = int'(address[35:28]);
    b.write = write;
    b.id = int'(id);
    b.address = address;
    b.beats = int'(length) + 1;
    engine_bursts.push_back(b);
  endfunction

  function automatic string burst_text(burst_record b);
    return $sformatf("%s ID %0d at %h of %0d beats", b.write ? "AW" : "AR", b.id, b.address, b.beats);
  endfunction

  // A transfer of N bytes at buffer address A moves ceil(N / 16) beats from A in one burst,
  // or in two when it crosses a 4 KB boundary, the first ending at the boundary. Both come
  // from one engine. The oldest bursts of the context are the transfer's own, because a
  // context has one transfer at a time. A transfer that ended before a bus reset and
  // completes after it has no bursts left, because the reset drops them.
  function automatic void check_bursts(int index, bit write, logic [39:0] address, int bytes, int ring_index,
                                       bit reset_seen);
    int beats;
    int first;
    logic [39:0] expect_address[$];
    int expect_beats[$];
    burst_record seen[$];
    string got;
    string wanted;
    bit wrong;
    beats = (bytes + 15) / 16;
    first = (4096 - int'(address[11:0])) / 16;
    if (beats > 0) begin
      expect_address.push_back(address);
      expect_beats.push_back((beats < first) ? beats : first);
    end
    if (beats > first) begin
      expect_address.push_back({address[39:12] + 28'd1, 12'h0});
      expect_beats.push_back(beats - first);
    end
    for (int i = 0; i < engine_bursts.size() && seen.size() < expect_address.size(); ) begin
      if (engine_bursts[i].context_index == index) begin
        seen.push_back(engine_bursts[i]);
        engine_bursts.delete(i);
      end else begin
        i++;
      end
    end
    if (reset_seen && seen.size() == 0)
      return;
    if (beats > 0)
      transfers_checked++;
    wrong = (seen.size() != expect_address.size());
    foreach (seen[i])
      if (!wrong && (seen[i].write != write || seen[i].address != expect_address[i] || seen[i].beats != expect_beats[i] ||
                     seen[i].id != seen[0].id))
        wrong = 1;
    if (wrong) begin
      got = "";
      foreach (seen[i])
        got = {got, (i > 0) ? ", " : "", burst_text(seen[i])};
      wanted = "";
      foreach (expect_address[i])
        wanted = {wanted, (i > 0) ? ", " : "", $sformatf("%s at %h of %0d beats", write ? "AW" : "AR", expect_address[i],
                                                        expect_beats[i])};
      fail($sformatf("context %0d index %0d: %0d bytes at %h moved by bursts [%s], expected [%s]", index, ring_index,
                     bytes, address, got, (wanted == "") ? "none" : wanted));
    end
  endfunction

  // Header words
  function automatic logic [63:0] header(logic [4:0] kind, logic [19:0] route, logic [6:0] address,
                                         logic [3:0] subtype, logic [3:0] endpoint, logic dir_in,
                                         logic [4:0] seq, logic [4:0] nump, logic retry, logic setup);
    header_t h;
    h = '0;
    h.kind = kind;
    h.route = route;
    h.address = address;
    h.subtype = subtype;
    h.endpoint = endpoint;
    h.dir_in = dir_in;
    h.seq = seq;
    h.nump = nump;
    h.retry = retry;
    h.setup = setup;
    return h;
  endfunction

  function automatic string subtype_name(logic [3:0] subtype);
    case (subtype)
      TP_ACK: return "ACK";
      TP_NRDY: return "NRDY";
      TP_ERDY: return "ERDY";
      TP_STATUS: return "STATUS";
      TP_STALL: return "STALL";
      TP_PING: return "PING";
      TP_PING_RESPONSE: return "PING_RESPONSE";
      default: return $sformatf("subtype %0d", subtype);
    endcase
  endfunction

  // Buffers and rings
  function automatic logic [39:0] buffer_address(int context_index, int serial, logic [3:0] region);
    logic [39:0] base;
    base = {region, 8'(context_index), 28'h0};
    return base + 40'(serial % 1024) * BUFFER_STRIDE;
  endfunction

  function automatic logic [27:0] ring_base_of(int context_index);
    return 28'h1000 + 28'(context_index);
  endfunction

  function automatic logic [7:0] payload_byte(int key, int serial, int index);
    logic [31:0] mix;
    mix = 32'(key) * 32'h0100_0193 + 32'(serial) * 32'h0001_0003 + 32'(index) * 32'h0000_0107;
    return mix[7:0] ^ mix[15:8] ^ mix[23:16];
  endfunction

  class packet;
    logic [7:0] data[$];
    bit setup;
    int serial;
    bit seen;
    longint delivered_core;
  endclass

  class descriptor;
    logic [39:0] address;
    int length;
    bit valid;
    int ring_index;
    int serial;
    logic [2:0] status;
    longint posted_core;
    bit timed;
    bit reset_seen;
  endclass

  class request;
    int key;
    int kind;
    logic [63:0] word0;
    logic [63:0] word1;
    logic [7:0] payload[$];
    bit error;
    bit within_credit;
    bit erdy_credit;
    bit setup;
    int serial;
    int host_index;
    int id;

    // filled by the link model
    bit header_seen;
    int header_high;
    int header_low;
    bit queued;
    bit started;
    bit delivered;
    bit dropped;
    longint delivered_edge;
    longint delivered_core;

    // expectation, filled on delivery
    bit needs_response;
    bit optional;
    bit allow_ack;
    bit allow_nrdy;
    bit allow_stall;
    bit allow_dp;
    bit allow_ping_response;
    int ack_seq;
    bit ack_retry;
    int nump_low;
    int nump_high;
    bit check_nump;
    int dp_seq;
    logic [7:0] dp_data[$];
    packet dp_packet;
    bit resolve_out;
    packet out_packet;

    // filled on the response
    bit answered;
    logic [3:0] answer_subtype;
    bit answer_dp;
    int answer_nump;
    int answer_seq;
    bit answer_retry;
    longint latency;
  endclass

  class message;
    logic [63:0] words[$];
    bit expect_config;
    int expect_index;
    bit expect_accepted;
    bit expect_error;
    bit delivered;
    bit lost;
    longint delivered_bus;
  endclass

  class rx_packet;
    logic [63:0] words[$];
    logic [7:0] keep;
    longint valid_edge;
  endclass

  class endpoint;
    bit configured;
    bit dir_in;
    bit halted;
    int max_packet;
    int ep_type;
    int seq;
    bit erdy_owed;
    bit erdy_maybe;
    bit erdy_stale;
    longint erdy_due;
    int erdy_count;
    int erdy_nump;
    bit reset_window;
    request waiting[$];
    int posted;
    int completed;
    bit rerun_allowed;
    descriptor descriptors[$];
    packet out_queue[$];
    packet in_queue[$];
    longint release_core;
    int in_delivered;
    int out_accepted;
    bit beyond_accepted;

    function int seen_count();
      int count;
      count = 0;
      foreach (in_queue[i])
        if (in_queue[i].seen)
          count++;
      return count;
    endfunction

    // Queues are changed only through these methods: Verilator 5.046 lost elements when
    // a queue member was changed through an indexed array of handles.
    function void add_waiting(request r);
      waiting.push_back(r);
    endfunction

    function request take_waiting();
      request r;
      r = waiting[0];
      waiting.delete(0);
      return r;
    endfunction

    // Responses lost in a link reset are given up once newer requests follow. Only a
    // request delivered shortly before the reset can still be answered after it.
    function void purge_optional(longint before_edge);
      request kept[$];
      foreach (waiting[i])
        if (!waiting[i].optional || waiting[i].delivered_edge >= before_edge)
          kept.push_back(waiting[i]);
      waiting = kept;
    endfunction

    function void clear();
      descriptors.delete();
      out_queue.delete();
      in_queue.delete();
      waiting.delete();
    endfunction

    function int pending_descriptors();
      return descriptors.size();
    endfunction
  endclass

  class ref_model;
    endpoint ep[KEYS];

    // devices and hub
    logic [6:0] device_address[8];
    bit device_connected[8];
    logic [6:0] hub_address;
    logic [6:0] hub_address_next;
    bit hub_address_pending;
    bit port_power[9];
    bit port_enable[9];
    bit change_connection[9];
    bit change_reset[9];
    logic [7:0] hub_descriptor[12];
    logic [7:0] hub_data[$];
    bit hub_data_ready;

    // pool shares in pages
    int out_pages;
    int in_pages;

    // expected events
    logic [63:0] config_expect[$];
    longint config_due[$];
    logic [63:0] port_event_expect[$];
    logic [63:0] error_expect[$];
    int completions_seen;
    longint last_event_bus;

    longint last_link_reset;
    longint link_reset_start;

    // The response bound holds only with link_tx_ready at 1. While a case holds it at 0
    // for longer than the bound, the requests are timed from the release instead.
    bit responses_held = 0;
    longint responses_released = 0;
    int erdy_recent[$];
    longint erdy_repeat_until;

    // measurements
    longint worst_latency;
    int responses;

    // Context held to the arbiter bound without the fetch allowance: its ring reads seen
    // at the AXI port, by ring slot
    int tight_context = -1;
    longint ring_read_core[256];
    longint tight_worst = 0;
    int tight_count = 0;

    function new();
      foreach (ep[k])
        ep[k] = new();
      reset_all();
    endfunction

    function void reset_all();
      foreach (ep[k]) begin
        ep[k].configured = 0;
        ep[k].dir_in = k[0];
        ep[k].halted = 0;
        ep[k].max_packet = 0;
        ep[k].seq = 0;
        ep[k].erdy_owed = 0;
        ep[k].erdy_maybe = 0;
        ep[k].erdy_stale = 0;
        ep[k].beyond_accepted = 0;
        ep[k].clear();
        ep[k].rerun_allowed = 0;
        ep[k].reset_window = 0;
      end
      for (int k = HUB_KEY; k < KEYS; k++)
        ep[k].configured = 1;
      foreach (device_address[d]) begin
        device_address[d] = 0;
        device_connected[d] = 0;
      end
      hub_address = 0;
      hub_address_pending = 0;
      foreach (port_power[p]) begin
        port_power[p] = 0;
        port_enable[p] = 0;
        change_connection[p] = 0;
        change_reset[p] = 0;
      end
      foreach (hub_descriptor[i])
        hub_descriptor[i] = 0;
      hub_data.delete();
      hub_data_ready = 0;
      out_pages = 0;
      in_pages = 0;
      config_expect.delete();
      config_due.delete();
      port_event_expect.delete();
      error_expect.delete();
      erdy_recent.delete();
      erdy_repeat_until = 0;
    endfunction

    // Keys and addressing
    function int key_of(header_t h);
      int device;
      if (h.route == 0)
        return HUB_KEY + 2 * int'(h.endpoint) + int'(h.dir_in);
      device = int'(h.route[3:0]) - 1;
      if (device < 0 || device > 7)
        return -1;
      return 32 * device + 2 * int'(h.endpoint) + int'(h.dir_in);
    endfunction

    function logic [19:0] route_of(int key);
      return (key >= HUB_KEY) ? 20'h0 : 20'(key / 32 + 1);
    endfunction

    function logic [6:0] address_of(int key);
      return (key >= HUB_KEY) ? hub_address : device_address[key / 32];
    endfunction

    function bit addressed(header_t h);
      int device;
      if (h.route == 0)
        return h.address == hub_address;
      device = int'(h.route[3:0]) - 1;
      if (h.route[19:4] != 0 || device < 0 || device > 7)
        return 0;
      return device_connected[device] && h.address == device_address[device];
    endfunction

    // Configuration messages
    function bit predict_ep_config(int index, bit enable, int ep_type, int max_packet);
      endpoint e;
      int pages;
      e = ep[index];
      pages = int'(pages_for(11'(max_packet)));
      if (!enable) begin
        if (e.configured) begin
          if (e.dir_in)
            in_pages -= pages_for(11'(e.max_packet));
          else
            out_pages -= 2 * pages_for(11'(e.max_packet));
        end
        // Queued packets are dropped with the endpoint, which may send an ERDY that it owed
        if (e.erdy_owed)
          e.erdy_maybe = 1;
        e.configured = 0;
        e.out_queue.delete();
        e.in_queue.delete();
        return 1;
      end
      // Refused with nothing changed: already enabled, or a maximum packet out of range
      if (e.configured || max_packet == 0 || max_packet > 1024)
        return 0;
      if (e.dir_in) begin
        if (in_pages + pages > IN_ALLOT_SHARE_PAGES)
          return 0;
        in_pages += pages;
      end else begin
        if (out_pages + 2 * pages > OUT_SHARE_PAGES)
          return 0;
        out_pages += 2 * pages;
      end
      e.configured = 1;
      e.halted = 0;
      e.max_packet = max_packet;
      e.ep_type = ep_type;
      e.seq = 0;
      e.erdy_owed = 0;
      e.out_queue.delete();
      e.in_queue.delete();
      e.descriptors.delete();
      e.beyond_accepted = 0;
      e.posted = 0;
      e.completed = 0;
      return 1;
    endfunction

    function void expect_config_done(logic [7:0] kind, int index, bit accepted);
      logic [63:0] word;
      word = '0;
      word[7:0] = EVENT_CONFIG_DONE;
      word[15:8] = 8'(index);
      word[16] = accepted;
      word[31:24] = kind;
      config_expect.push_back(word);
      config_due.push_back(bus_now + EVENT_BOUND);
    endfunction

    function void message_delivered(message m);
      note($sformatf("message %h, %0d words", m.words[0], m.words.size()));
      case (m.words[0][7:0])
        MSG_SET_DEVICE_ADDRESS: device_address[m.words[0][10:8]] = m.words[0][22:16];
        MSG_PORT_CONNECT: port_connect(int'(m.words[0][10:8]), m.words[0][16]);
        MSG_HALT: begin
          // HALT on a context that is not configured is refused and changes nothing
          if (ep[int'(m.words[0][15:8])].configured)
            halt(int'(m.words[0][15:8]), m.words[0][16]);
        end
        default: ;
      endcase
      if (m.expect_config)
        expect_config_done(m.words[0][7:0], m.expect_index, m.expect_accepted);
      if (m.expect_error)
        error_expect.push_back({48'h0, m.words[0][7:0], EVENT_ERROR});
    endfunction

    function void halt(int index, bit value);
      ep[index].halted = value;
      if (!value)
        ep[index].seq = 0;
    endfunction

    // Descriptors
    function logic [2:0] descriptor_status(int index, descriptor d);
      if (!d.valid || d.length == 0 || d.length > ep[index].max_packet || d.address[3:0] != 0)
        return STATUS_BAD_DESCRIPTOR;
      if (d.address[39:36] == REGION_SLVERR)
        return STATUS_SLVERR;
      if (d.address[39:36] == REGION_DECERR)
        return STATUS_DECERR;
      return STATUS_DONE;
    endfunction

    function void post(int index, descriptor d);
      endpoint e;
      e = ep[index];
      d.serial = e.posted;
      d.ring_index = e.posted % 256;
      d.status = descriptor_status(index, d);
      d.posted_core = core_now;
      d.timed = 1;
      d.reset_seen = 0;
      e.posted++;
      e.descriptors.push_back(d);
      if (e.dir_in && d.status == STATUS_DONE) begin
        packet p;
        p = new();
        p.serial = d.serial;
        p.seen = 0;
        for (int i = 0; i < d.length; i++)
          p.data.push_back(dram_byte(d.address + 40'(i)));
        e.in_queue.push_back(p);
      end
      if (!e.dir_in && d.status == STATUS_DONE)
        dram_forget(d.address, d.length);
    endfunction

    // OUT queue of the request's context when its header moved at link_rx
    function void header_moved(request r);
      endpoint e;
      int pending;
      if (r.key < 0 || r.key >= HUB_KEY)
        return;
      e = ep[r.key];
      pending = e.pending_descriptors();
      r.header_seen = 1;
      r.header_high = e.out_queue.size();
      r.header_low = r.header_high - ((pending < r.header_high) ? pending : r.header_high);
    endfunction

    // Request delivered at link_rx: compute its expected response
    function void deliver(request r);
      header_t h;
      endpoint e;
      h = r.word0;
      note($sformatf("link_rx %h %h, %0d bytes", r.word0, r.word1, r.payload.size()));
      r.needs_response = 0;
      r.allow_ack = 0;
      r.allow_nrdy = 0;
      r.allow_stall = 0;
      r.allow_dp = 0;
      r.allow_ping_response = 0;
      r.check_nump = 0;
      r.resolve_out = 0;
      r.optional = 0;
      if (r.key < 0 || !addressed(h)) begin
        note($sformatf("request to key %0d not addressed, no response", r.key));
        return;
      end
      e = ep[r.key];
      if (r.key >= HUB_KEY) begin
        deliver_hub(r, h);
        return;
      end
      case (r.kind)
        REQ_PING: begin
          if (e.configured) begin
            r.needs_response = 1;
            r.allow_ping_response = 1;
          end
        end
        REQ_STATUS: begin
          r.needs_response = 1;
          if (!e.configured || e.halted)
            r.allow_stall = 1;
          else begin
            r.allow_ack = 1;
            r.ack_seq = h.seq;
            r.ack_retry = 0;
            r.check_nump = 1;
            r.nump_low = 0;
            r.nump_high = 0;
          end
        end
        REQ_OUT, REQ_SETUP: deliver_out(r, h, e);
        REQ_IN_ACK: deliver_in(r, h, e);
        default: ;
      endcase
      if (link_now - last_link_reset > 16)
        e.purge_optional(link_now + 1);
      else
        e.purge_optional(link_reset_start - 24);
      if (r.needs_response)
        e.add_waiting(r);
      note($sformatf("request on key %0d: response %0d, %0d waiting", r.key, r.needs_response,
                     (r.key >= 0) ? ep[r.key].waiting.size() : 0));
    endfunction

    function void deliver_out(request r, header_t h, endpoint e);
      int queued_high;
      int queued_low;
      int length;
      bit payload_error;
      bit credited;
      length = r.payload.size();
      payload_error = r.error || int'(r.word1[10:0]) != length;
      r.needs_response = 1;
      if (!e.configured || e.halted) begin
        r.allow_stall = 1;
        return;
      end
      queued_high = e.out_queue.size();
      queued_low = queued_high - ((e.pending_descriptors() < queued_high) ? e.pending_descriptors() : queued_high);
      if (length > e.max_packet) begin
        r.allow_ack = 1;
        r.ack_seq = e.seq;
        r.ack_retry = 1;
        return;
      end
      r.check_nump = 1;
      if (!r.setup && int'(h.seq) != e.seq) begin
        r.allow_ack = 1;
        r.ack_seq = e.seq;
        r.ack_retry = 0;
        r.nump_low = 2 - queued_high;
        r.nump_high = 2 - queued_low;
        return;
      end
      // A SETUP packet has no credit, and an ERDY's credit may be taken by a packet sent
      // beyond the credit before the ERDY went out
      credited = r.within_credit && !r.setup && !(r.erdy_credit && (e.beyond_accepted || e.erdy_stale));
      if (credited && queued_high >= 2)
        fail($sformatf("context %0d: OUT packet sent within the advertised credit finds %0d packets not drained", r.key, queued_high));
      // The slot is decided at the header, so a slot that drained during the payload
      // may still be refused
      if (!credited) begin
        r.allow_nrdy = (queued_high >= 2) || (r.header_seen && r.header_high >= 2);
        if (queued_low >= 2 && (!r.header_seen || r.header_low >= 2)) begin
          e.erdy_owed = 1;
          return;
        end
        r.resolve_out = 1;
      end
      r.allow_ack = 1;
      if (payload_error) begin
        r.ack_seq = e.seq;
        r.ack_retry = 1;
        r.nump_low = 2 - queued_high;
        r.nump_high = 2 - queued_low;
        return;
      end
      r.out_packet = new();
      r.out_packet.data = r.payload;
      r.out_packet.setup = r.setup;
      r.out_packet.serial = r.serial;
      r.out_packet.delivered_core = r.delivered_core;
      r.ack_seq = r.setup ? 1 : (e.seq + 1) % 32;
      r.ack_retry = 0;
      r.nump_low = 1 - queued_high;
      r.nump_high = 1 - queued_low;
      if (r.nump_low < 0)
        r.nump_low = 0;
      if (!r.resolve_out)
        accept_out(r);
    endfunction

    function void accept_out(request r);
      endpoint e;
      e = ep[r.key];
      e.seq = r.ack_seq;
      e.out_queue.push_back(r.out_packet);
      e.out_accepted++;
      if (!r.within_credit)
        e.beyond_accepted = 1;
    endfunction

    function void deliver_in(request r, header_t h, endpoint e);
      int s;
      int n;
      s = int'(h.seq);
      n = int'(h.nump);
      if (!e.configured || e.halted) begin
        r.needs_response = 1;
        r.allow_stall = 1;
        return;
      end
      if (h.retry && n == 0) begin
        note($sformatf("retry on context %0d with nump 0 dropped", r.key));
        return;
      end
      if (s == (e.seq + 1) % 32 && e.in_queue.size() > 0) begin
        void'(e.in_queue.pop_front());
        e.seq = s;
        e.release_core = r.delivered_core;
      end else if (s != e.seq && s != (e.seq + 1) % 32) begin
        note($sformatf("ACK on context %0d with seq %0d dropped", r.key, s));
        return;
      end
      if (n == 0)
        return;
      r.needs_response = 1;
      if (e.in_queue.size() == 0) begin
        r.allow_nrdy = 1;
        return;
      end
      r.allow_dp = 1;
      r.dp_seq = e.seq;
      r.dp_data = e.in_queue[0].data;
      r.dp_packet = e.in_queue[0];
      r.allow_nrdy = (e.seen_count() == 0);
    endfunction

    // Hub endpoints
    function logic [15:0] change_bitmap();
      logic [15:0] bitmap;
      bitmap = '0;
      for (int p = 1; p <= 8; p++)
        bitmap[p] = change_connection[p] | change_reset[p];
      return bitmap;
    endfunction

    function void deliver_hub(request r, header_t h);
      endpoint e;
      e = ep[r.key];

      // Requests outside the control and status change rules change no hub state
      if (r.kind == REQ_PING) begin
        if (h.endpoint <= 1) begin
          r.needs_response = 1;
          r.allow_ping_response = 1;
          e.add_waiting(r);
        end
        return;
      end
      if (r.kind == REQ_IN_ACK && r.key != HUB_KEY + 1 && r.key != HUB_KEY + 3) begin
        r.needs_response = 1;
        r.allow_stall = 1;
        e.add_waiting(r);
        return;
      end
      if (r.kind == REQ_STATUS && h.endpoint != 0)
        return;

      case (r.key)
        HUB_KEY: begin
          if (r.kind == REQ_SETUP) begin
            r.needs_response = 1;
            hub_setup(r);
          end else if (r.kind == REQ_STATUS) begin
            r.needs_response = 1;
            r.allow_ack = 1;
            r.ack_seq = h.seq;
            r.check_nump = 1;
            r.nump_low = 0;
            r.nump_high = 0;
            if (hub_address_pending) begin
              hub_address = hub_address_next;
              hub_address_pending = 0;
            end
          end
        end
        HUB_KEY + 1: begin
          if (r.kind == REQ_IN_ACK && h.nump > 0) begin
            r.needs_response = 1;
            if (!hub_data_ready) begin
              fail("bench: hub data stage requested without a request");
              return;
            end
            r.allow_dp = 1;
            r.dp_seq = 0;
            r.dp_data = hub_data;
          end
        end
        HUB_KEY + 3: begin
          if (r.kind != REQ_IN_ACK)
            return;
          if (int'(h.seq) == (e.seq + 1) % 32 && e.in_queue.size() > 0) begin
            void'(e.in_queue.pop_front());
            e.seq = int'(h.seq);
          end else if (int'(h.seq) != e.seq && int'(h.seq) != (e.seq + 1) % 32)
            return;
          if (h.nump == 0)
            return;
          r.needs_response = 1;
          if (change_bitmap() == 0) begin
            r.allow_nrdy = 1;
          end else begin
            logic [15:0] bitmap;
            bitmap = change_bitmap();
            r.allow_dp = 1;
            r.dp_seq = e.seq;
            r.dp_data = {bitmap[7:0], bitmap[15:8]};
          end
        end
        default: ;
      endcase
      if (r.needs_response)
        e.add_waiting(r);
    endfunction

    function void hub_setup(request r);
      logic [7:0] request_type;
      logic [7:0] code;
      logic [15:0] value;
      logic [15:0] index;
      logic [15:0] length;
      int port;
      bit supported;
      request_type = r.payload[0];
      code = r.payload[1];
      value = {r.payload[3], r.payload[2]};
      index = {r.payload[5], r.payload[4]};
      length = {r.payload[7], r.payload[6]};
      port = int'(index);
      supported = 1;
      hub_data.delete();
      hub_data_ready = 0;
      if (request_type == 8'hA3 && code == 8'h00 && port >= 1 && port <= 8) begin
        logic [15:0] status;
        logic [15:0] change;
        status = '0;
        status[0] = device_connected[port - 1];
        status[1] = port_enable[port];
        status[9] = port_power[port];
        change = '0;
        change[0] = change_connection[port];
        change[4] = change_reset[port];
        hub_data = {status[7:0], status[15:8], change[7:0], change[15:8]};
        hub_data_ready = 1;
      end else if (request_type == 8'hA0 && code == 8'h00) begin
        hub_data = {8'h0, 8'h0, 8'h0, 8'h0};
        hub_data_ready = 1;
      end else if (request_type == 8'hA0 && code == 8'h06 && value == 16'h2A00) begin
        foreach (hub_descriptor[i])
          hub_data.push_back(hub_descriptor[i]);
        hub_data_ready = 1;
      end else if (request_type == 8'h23 && code == 8'h03 && port >= 1 && port <= 8) begin
        if (value == 8) begin
          port_power[port] = 1;
        end else if (value == 4) begin
          device_address[port - 1] = 0;
          port_enable[port] = 1;
          change_reset[port] = 1;
          port_event_expect.push_back({44'h0, 4'd1, 5'h0, 3'(port - 1), EVENT_PORT});
        end else
          supported = 0;
      end else if (request_type == 8'h23 && code == 8'h01 && port >= 1 && port <= 8) begin
        if (value == 8) begin
          port_power[port] = 0;
        end else if (value == 16)
          change_connection[port] = 0;
        else if (value == 20)
          change_reset[port] = 0;
        else
          supported = 0;
      end else if (request_type == 8'h00 && code == 8'h05) begin
        hub_address_next = value[6:0];
        hub_address_pending = 1;
      end else if (request_type == 8'h00 && code == 8'h09) begin
        supported = 1;
      end else
        supported = 0;
      if (hub_data_ready && hub_data.size() > int'(length))
        hub_data = hub_data[0:int'(length) - 1];
      if (supported) begin
        r.allow_ack = 1;
        r.ack_seq = 1;
        r.check_nump = 1;
        r.nump_low = 1;
        r.nump_high = 1;
      end else
        r.allow_stall = 1;
    endfunction

    function void port_connect(int device, bit connected);
      if (device_connected[device] != connected)
        change_connection[device + 1] = 1;
      device_connected[device] = connected;
      if (!connected)
        port_enable[device + 1] = 0;
    endfunction

    // Response from link_tx
    function void response(rx_packet p);
      header_t h;
      int key;
      request r;
      if (p.words.size() < 2) begin
        fail($sformatf("link_tx packet of %0d words", p.words.size()));
        return;
      end
      h = p.words[0];
      note($sformatf("link_tx %h %h, %0d words", p.words[0], p.words[1], p.words.size()));
      if (h.kind != TYPE_TP && h.kind != TYPE_DPH) begin
        fail($sformatf("link_tx packet of type 0x%02h", h.kind));
        return;
      end
      if (h.reserved != 0 || p.words[1][63:11] != 0)
        fail($sformatf("link_tx header with reserved bits set: %h %h", p.words[0], p.words[1]));
      key = key_of(h);
      if (key < 0) begin
        fail($sformatf("link_tx packet for no endpoint: %h", p.words[0]));
        return;
      end
      if (h.kind == TYPE_TP && h.subtype == TP_ERDY) begin
        erdy(key, h);
        return;
      end
      r = null;
      while (r == null && ep[key].waiting.size() > 0) begin
        request head;
        head = ep[key].take_waiting();
        if (!head.optional)
          r = head;
        else if (evaluate(head, p, 0))
          r = head;
        else
          note($sformatf("response to a request on key %0d lost in a reset", key));
      end
      if (r == null) begin
        fail($sformatf("link_tx %s on key %0d with no request waiting: %h", h.kind == TYPE_DPH ? "data packet" :
                       subtype_name(h.subtype), key, p.words[0]));
        return;
      end
      void'(evaluate(r, p, 1));
      r.answered = 1;
      r.answer_subtype = h.subtype;
      r.answer_dp = (h.kind == TYPE_DPH);
      r.answer_nump = int'(h.nump);
      r.answer_seq = int'(h.seq);
      r.answer_retry = h.retry;
      r.latency = p.valid_edge - r.delivered_edge;
      responses++;
      if (r.latency > worst_latency)
        worst_latency = r.latency;
      resolve(r, h);
    endfunction

    function bit evaluate(request r, rx_packet p, bit report);
      header_t h;
      header_t q;
      string what;
      h = p.words[0];
      q = r.word0;
      what = $sformatf("key %0d, request %h", r.key, r.word0);
      if (h.route != q.route || h.address != q.address || h.endpoint != q.endpoint || h.dir_in != q.dir_in) begin
        if (report)
          fail($sformatf("%s: response %h carries another endpoint", what, p.words[0]));
        return 0;
      end
      if (h.kind == TYPE_DPH) begin
        int length;
        int words;
        if (!r.allow_dp) begin
          if (report)
            fail($sformatf("%s: unexpected data packet %h", what, p.words[0]));
          return 0;
        end
        length = int'(p.words[1][10:0]);
        if (int'(h.seq) != r.dp_seq) begin
          if (report)
            fail($sformatf("%s: data packet seq %0d, expected %0d", what, h.seq, r.dp_seq));
          return 0;
        end
        if (!report)
          return 1;
        if (!h.dir_in || h.setup || h.retry)
          fail($sformatf("%s: data packet header %h has wrong flags", what, p.words[0]));
        if (length != r.dp_data.size()) begin
          fail($sformatf("%s: data packet length %0d, expected %0d", what, length, r.dp_data.size()));
          return 0;
        end
        words = (length + 7) / 8;
        if (p.words.size() != 2 + words) begin
          fail($sformatf("%s: data packet of %0d words for %0d bytes", what, p.words.size(), length));
          return 0;
        end
        for (int i = 0; i < length; i++) begin
          logic [7:0] got;
          got = p.words[2 + i / 8][8 * (i % 8) +: 8];
          if (got !== r.dp_data[i]) begin
            fail($sformatf("%s: data packet byte %0d is %02h, expected %02h", what, i, got, r.dp_data[i]));
            return 0;
          end
        end
        if (words > 0 && p.keep != 8'((16'h1 << (((length - 1) % 8) + 1)) - 1))
          fail($sformatf("%s: last keep %b for length %0d", what, p.keep, length));
        return 1;
      end
      if (p.words.size() != 2) begin
        if (report)
          fail($sformatf("%s: transaction packet of %0d words", what, p.words.size()));
        return 0;
      end
      case (h.subtype)
        TP_ACK: begin
          if (!r.allow_ack) begin
            if (report)
              fail($sformatf("%s: unexpected ACK %h", what, p.words[0]));
            return 0;
          end
          if (h.retry && r.out_packet != null) begin
            if (report)
              fail($sformatf("%s: OUT packet of %0d bytes without error answered with ACK with retry, expected a plain ACK",
                             what, r.payload.size()));
            return 0;
          end
          if (int'(h.seq) != r.ack_seq || h.retry != r.ack_retry) begin
            if (report)
              fail($sformatf("%s: ACK seq %0d retry %0d, expected seq %0d retry %0d", what, h.seq, h.retry,
                             r.ack_seq, r.ack_retry));
            return 0;
          end
          if (r.check_nump && (int'(h.nump) < r.nump_low || int'(h.nump) > r.nump_high)) begin
            if (report)
              fail($sformatf("%s: ACK nump %0d outside %0d to %0d", what, h.nump, r.nump_low, r.nump_high));
            return 0;
          end
        end
        TP_NRDY: begin
          if (!r.allow_nrdy) begin
            if (report)
              fail($sformatf("%s: unexpected NRDY", what));
            return 0;
          end
        end
        TP_STALL: begin
          if (!r.allow_stall) begin
            if (report)
              fail($sformatf("%s: unexpected STALL", what));
            return 0;
          end
        end
        TP_PING_RESPONSE: begin
          if (!r.allow_ping_response) begin
            if (report)
              fail($sformatf("%s: unexpected PING_RESPONSE", what));
            return 0;
          end
        end
        default: begin
          if (report)
            fail($sformatf("%s: unexpected %s", what, subtype_name(h.subtype)));
          return 0;
        end
      endcase
      return 1;
    endfunction

    // Effects that the response decides
    function void resolve(request r, header_t h);
      endpoint e;
      e = ep[r.key];
      if (h.kind == TYPE_TP && h.subtype == TP_NRDY) begin
        e.erdy_owed = 1;
        e.erdy_due = 0;
        if (r.key == HUB_KEY + 3 && change_bitmap() != 0)
          e.erdy_due = link_now + ERDY_BOUND;
        return;
      end
      if (h.kind == TYPE_DPH) begin
        if (r.key == HUB_KEY + 3) begin
          packet p;
          p = new();
          p.data = r.dp_data;
          if (e.in_queue.size() == 0)
            e.in_queue.push_back(p);
        end else if (r.key < HUB_KEY)
          e.in_delivered++;
        return;
      end
      if (r.resolve_out && h.subtype == TP_ACK && !h.retry)
        accept_out(r);
      if (r.key < HUB_KEY && !e.dir_in && h.subtype == TP_ACK && h.nump == 0) begin
        e.erdy_owed = 1;
        e.erdy_due = 0;
      end
    endfunction

    function void erdy(int key, header_t h);
      endpoint e;
      e = ep[key];
      if (!e.erdy_owed && !e.erdy_maybe && !(e.reset_window && link_now <= erdy_repeat_until)) begin
        fail($sformatf("ERDY on key %0d that owes none", key));
        return;
      end
      erdy_recent.push_back(key);
      if (erdy_recent.size() > 8)
        void'(erdy_recent.pop_front());
      e.erdy_stale = !e.erdy_owed;
      if (key < HUB_KEY && (h.nump < 1 || h.nump > 2))
        fail($sformatf("ERDY on key %0d with nump %0d", key, h.nump));
      if (key == HUB_KEY + 3 && change_bitmap() == 0)
        fail("hub ERDY without a change bit");
      e.erdy_owed = 0;
      e.erdy_maybe = 0;
      e.erdy_due = 0;
      e.erdy_count++;
      e.erdy_nump = int'(h.nump);
    endfunction

    // Events from msg_out
    function void event_word(logic [63:0] word);
      note($sformatf("event %h", word));
      last_event_bus = bus_now;
      case (word[7:0])
        EVENT_COMPLETION: completion(word);
        EVENT_CONFIG_DONE: begin
          if (config_expect.size() == 0) begin
            fail($sformatf("CONFIG_DONE %h without a message", word));
            return;
          end
          if (word[16:0] != config_expect[0][16:0] || word[31:24] != config_expect[0][31:24])
            fail($sformatf("CONFIG_DONE %h, expected context %0d accepted %0d type %02h", word, config_expect[0][15:8],
                           config_expect[0][16], config_expect[0][31:24]));
          void'(config_expect.pop_front());
          void'(config_due.pop_front());
        end
        EVENT_PORT: begin
          if (port_event_expect.size() == 0) begin
            fail($sformatf("PORT_EVENT %h not expected", word));
            return;
          end
          if (word[19:0] != port_event_expect[0][19:0] || word[63:20] != 0)
            fail($sformatf("PORT_EVENT %h, expected %h", word, port_event_expect[0]));
          void'(port_event_expect.pop_front());
        end
        EVENT_ERROR: begin
          if (error_expect.size() == 0) begin
            fail($sformatf("ERROR event %h not expected", word));
            return;
          end
          if (word[15:0] != error_expect[0][15:0])
            fail($sformatf("ERROR event %h, expected %h", word, error_expect[0]));
          void'(error_expect.pop_front());
        end
        default: fail($sformatf("event of unknown type %h", word));
      endcase
    endfunction

    function void completion(logic [63:0] word);
      int index;
      int ring_index;
      int length;
      logic [2:0] status;
      bit setup;
      endpoint e;
      descriptor d;
      index = int'(word[15:8]);
      ring_index = int'(word[23:16]);
      length = int'(word[34:24]);
      status = word[38:36];
      setup = word[39];
      e = ep[index];
      completions_seen++;
      if (!e.configured || e.descriptors.size() == 0) begin
        fail($sformatf("COMPLETION %h on context %0d without a posted descriptor", word, index));
        return;
      end
      // A missing COMPLETION fails once: the model then goes on from the descriptor that the
      // event names, whose predecessors were consumed with their OUT packets
      if (ring_index != e.descriptors[0].ring_index) begin
        bit named;
        fail($sformatf("COMPLETION on context %0d for ring index %0d, expected %0d", index, ring_index,
                       e.descriptors[0].ring_index));
        named = 0;
        foreach (e.descriptors[i])
          if (e.descriptors[i].ring_index == ring_index)
            named = 1;
        if (!named) begin
          void'(e.descriptors.pop_front());
          e.completed++;
          return;
        end
        while (e.descriptors[0].ring_index != ring_index) begin
          d = e.descriptors.pop_front();
          e.completed++;
          if (!e.dir_in && d.status != STATUS_BAD_DESCRIPTOR && e.out_queue.size() > 0)
            void'(e.out_queue.pop_front());
        end
      end
      d = e.descriptors.pop_front();
      e.completed++;
      if (e.dir_in) begin
        if (status != d.status)
          fail($sformatf("COMPLETION on IN context %0d index %0d status %0d, expected %0d", index, ring_index, status,
                         d.status));
        // A failed transfer reports its full length, a bad descriptor 0
        if (status == d.status && length != ((d.status == STATUS_BAD_DESCRIPTOR) ? 0 : d.length))
          fail($sformatf("COMPLETION on IN context %0d index %0d status %0d length %0d, expected %0d", index, ring_index,
                         status, length, (d.status == STATUS_BAD_DESCRIPTOR) ? 0 : d.length));
        if (setup)
          fail($sformatf("COMPLETION on IN context %0d with the setup bit", index));
        check_bursts(index, 0, d.address, (d.status == STATUS_BAD_DESCRIPTOR) ? 0 : d.length, d.ring_index,
                     d.reset_seen);
        foreach (e.in_queue[i])
          if (e.in_queue[i].serial == d.serial)
            e.in_queue[i].seen = 1;
        if (status != STATUS_DONE)
          e.release_core = core_now;
        if (d.timed)
          check_bound(index, d, (e.release_core > d.posted_core) ? e.release_core : d.posted_core);
        if (e.erdy_owed && status == STATUS_DONE)
          e.erdy_due = link_now + ERDY_BOUND;
      end else begin
        out_done(index, d, status, length, setup);
        if (e.erdy_owed && d.status != STATUS_BAD_DESCRIPTOR)
          e.erdy_due = link_now + ERDY_BOUND;
      end
    endfunction

    function void out_done(int index, descriptor d, logic [2:0] status, int length, bit setup);
      endpoint e;
      packet p;
      logic [2:0] expected;
      int moved;
      e = ep[index];
      // A bad descriptor moves nothing and leaves the packet queued for the next one
      if (d.status == STATUS_BAD_DESCRIPTOR) begin
        check_bursts(index, 1, d.address, 0, d.ring_index, d.reset_seen);
        if (status != STATUS_BAD_DESCRIPTOR || length != 0)
          fail($sformatf("COMPLETION on OUT context %0d index %0d status %0d length %0d, expected %0d length 0", index,
                         d.ring_index, status, length, STATUS_BAD_DESCRIPTOR));
        return;
      end
      // A packet sent beyond the credit is known to be accepted once it drains
      if (e.out_queue.size() == 0)
        for (int i = 0; i < ep[index].waiting.size(); i++) begin
          request candidate;
          candidate = ep[index].waiting[i];
          if (candidate != null && candidate.resolve_out && candidate.out_packet != null) begin
            accept_out(candidate);
            candidate.resolve_out = 0;
            candidate.allow_nrdy = 0;
            break;
          end
        end
      if (e.out_queue.size() == 0) begin
        fail($sformatf("COMPLETION on OUT context %0d index %0d without a queued packet", index, d.ring_index));
        return;
      end
      p = e.out_queue.pop_front();
      if (e.out_queue.size() == 0)
        e.beyond_accepted = 0;
      expected = d.status;
      moved = (p.data.size() > d.length) ? d.length : p.data.size();
      if (expected == STATUS_DONE && p.data.size() > d.length)
        expected = STATUS_TRUNCATED;
      if (status != expected)
        fail($sformatf("COMPLETION on OUT context %0d index %0d status %0d, expected %0d", index, d.ring_index,
                       status, expected));
      if (length != moved)
        fail($sformatf("COMPLETION on OUT context %0d index %0d length %0d, expected %0d", index, d.ring_index,
                       length, moved));
      if (setup != p.setup)
        fail($sformatf("COMPLETION on OUT context %0d index %0d setup bit %0d, expected %0d", index, d.ring_index,
                       setup, p.setup));
      if (d.timed)
        check_bound(index, d, (p.delivered_core > d.posted_core) ? p.delivered_core : d.posted_core);
      check_bursts(index, 1, d.address, moved, d.ring_index, d.reset_seen);
      if (d.timed && index == tight_context)
        check_tight(index, d, p.delivered_core);
      if (expected == STATUS_DONE || expected == STATUS_TRUNCATED)
        check_buffer(index, d, p, moved, e.rerun_allowed);
    endfunction

    // DRAM contents of a finished OUT transfer
    function void check_buffer(int index, descriptor d, packet p, int moved, bit rewrite_allowed);
      int end_byte;
      end_byte = ((moved + 15) / 16) * 16 + 16;
      for (int i = 0; i < end_byte; i++) begin
        logic [39:0] address;
        logic [7:0] got;
        logic [7:0] expected;
        address = d.address + 40'(i);
        got = dram_byte(address);
        expected = (i < moved) ? p.data[i] : dram_default(address[39:4])[8 * address[3:0] +: 8];
        if (got !== expected) begin
          fail($sformatf("OUT context %0d index %0d: DRAM byte %0d at %h is %02h, expected %02h", index,
                         d.ring_index, i, address, got, expected));
          return;
        end
      end
      for (int i = 0; i < moved; i += 16) begin
        bit [35:0] word;
        word = 36'((d.address + 40'(i)) >> 4);
        if (dram_writes.exists(word) && dram_writes[word] > 1 && !rewrite_allowed) begin
          fail($sformatf("OUT context %0d index %0d: DRAM word %h written %0d times", index, d.ring_index, word,
                         dram_writes[word]));
          return;
        end
      end
    endfunction

    function void check_bound(int index, descriptor d, longint start_core);
      longint limit;
      limit = ARBITER_BOUND + FETCH_ALLOWANCE + TRANSFER_ALLOWANCE;
      if (core_now - start_core > limit)
        fail($sformatf("context %0d ring index %0d completed %0d core cycles after it could start, bound %0d", index,
                       d.ring_index, core_now - start_core, limit));
    endfunction

    // Once its descriptor has been read and its packet delivered, the transfer waits only
    // for the arbiter and its own transfer time
    function void check_tight(int index, descriptor d, longint delivered_core);
      longint read_core;
      longint start_core;
      read_core = ring_read_core[d.ring_index % 256];
      if (read_core < d.posted_core) begin
        fail($sformatf("context %0d ring index %0d completed without a ring read seen at the AXI port", index,
                       d.ring_index));
        return;
      end
      start_core = (delivered_core > read_core) ? delivered_core : read_core;
      tight_count++;
      if (core_now - start_core > tight_worst)
        tight_worst = core_now - start_core;
      if (core_now - start_core > ARBITER_BOUND + TRANSFER_ALLOWANCE)
        fail($sformatf("context %0d ring index %0d completed %0d core cycles after its packet and descriptor were in, bound %0d",
                       index, d.ring_index, core_now - start_core, ARBITER_BOUND + TRANSFER_ALLOWANCE));
    endfunction

    // Resets seen at the pins
    function void link_reset(bit start);
      last_link_reset = link_now;
      if (start)
        link_reset_start = link_now;
      for (int k = 0; k < KEYS; k++)
        for (int i = 0; i < ep[k].waiting.size(); i++) begin
          request r;
          r = ep[k].waiting[i];
          if (r != null)
            r.optional = 1;
          ep[k].erdy_maybe = 1;
        end
      // The last eight ERDYs queued before the reset are sent again after it, and so
      // may any that was owed or answered a response lost in the reset
      if (start) begin
        erdy_repeat_until = link_now + 1000000;
        foreach (ep[k])
          ep[k].reset_window = ep[k].erdy_owed || ep[k].erdy_maybe;
        foreach (erdy_recent[i])
          ep[erdy_recent[i]].reset_window = 1;
      end else
        erdy_repeat_until = link_now + ERDY_BOUND;
      foreach (ep[k])
        if (ep[k].erdy_owed) begin
          ep[k].erdy_maybe = 1;
          ep[k].erdy_owed = 0;
          ep[k].erdy_due = 0;
        end
    endfunction

    // Contexts, share counts and owed events survive a bus reset. An interrupted OUT
    // transfer runs again and may write its buffer a second time.
    function void bus_reset();
      for (int k = 0; k < KEYS; k++) begin
        endpoint e;
        e = ep[k];
        e.rerun_allowed = 1;
        for (int i = 0; i < e.descriptors.size(); i++) begin
          descriptor d;
          d = e.descriptors[i];
          if (d != null) begin
            d.timed = 0;
            d.reset_seen = 1;
          end
        end
      end
      config_expect.delete();
      config_due.delete();
    endfunction

    // Open items at the end of a run
    function void final_checks(bit allow_pending);
      for (int k = 0; k < KEYS; k++)
        for (int i = 0; i < ep[k].waiting.size(); i++) begin
          request r;
          r = ep[k].waiting[i];
          if (r != null && !r.optional && !allow_pending)
            fail($sformatf("request %h on key %0d never answered", r.word0, k));
        end
      if (config_expect.size() != 0)
        fail($sformatf("%0d CONFIG_DONE events missing", config_expect.size()));
      if (port_event_expect.size() != 0)
        fail($sformatf("%0d PORT_EVENT events missing", port_event_expect.size()));
      if (error_expect.size() != 0)
        fail($sformatf("%0d ERROR events missing", error_expect.size()));
      if (engine_bursts.size() != 0 && !allow_pending)
        fail($sformatf("%0d engine bursts without a completion, the first on context %0d: %s", engine_bursts.size(),
                       engine_bursts[0].context_index, burst_text(engine_bursts[0])));
    endfunction

    // Watchdogs, called every link cycle
    function void watch();
      for (int k = 0; k < KEYS; k++)
        if (ep[k].waiting.size() > 0) begin
          request r;
          r = ep[k].waiting[0];
          if (!r.optional && !responses_held && link_now - r.delivered_edge > RESPONSE_BOUND &&
              link_now - responses_released > RESPONSE_BOUND) begin
            fail($sformatf("no response within %0d link cycles to %h on key %0d", RESPONSE_BOUND, r.word0, k));
            r.optional = 1;
          end
        end
      foreach (ep[k])
        if (ep[k].erdy_owed && ep[k].erdy_due != 0 && link_now > ep[k].erdy_due) begin
          fail($sformatf("no ERDY within %0d link cycles on key %0d", ERDY_BOUND, k));
          ep[k].erdy_due = 0;
        end
      if (config_due.size() > 0 && bus_now > config_due[0]) begin
        fail($sformatf("no CONFIG_DONE within %0d bus cycles for context %0d", EVENT_BOUND, config_expect[0][15:8]));
        config_due[0] = bus_now + 1000000;
      end
    endfunction
  endclass

  ref_model model;

endpackage
