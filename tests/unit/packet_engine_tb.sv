// Unit testbench of the packet engine, with models of its neighbors
`timescale 1ns/1ps
module packet_engine_tb;
  import vhub_pkg::*;

  // Clock, reset, cycle count
  logic clk = 1'b0;
  logic reset = 1'b1;
  logic link_down = 1'b0;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT ports
  logic         hdr_valid = 1'b0;
  logic [63:0]  hdr_word0 = '0;
  logic [63:0]  hdr_word1 = '0;
  logic         disp_valid;
  logic [1:0]   disp_kind;
  logic         eop_valid = 1'b0;
  logic [6:0]   eop_first_page = '0;
  logic [2:0]   eop_page_count = '0;
  logic [10:0]  eop_length = '0;
  logic         eop_error = 1'b0;
  logic         eop_aborted = 1'b0;
  logic [19:0]  lookup_route;
  logic [6:0]   lookup_address;
  logic [3:0]   lookup_endpoint;
  logic         lookup_dir_in;
  logic         lookup_device_hit;
  logic         lookup_hub_hit;
  logic [7:0]   lookup_index;
  logic [2:0]   reverse_device;
  logic [19:0]  reverse_route;
  logic [6:0]   reverse_address;
  logic         p_req_valid;
  logic         p_req_ready = 1'b1;
  logic         p_req_write;
  logic [7:0]   p_req_index;
  logic [127:0] p_req_context;
  logic         p_req_free;
  logic [6:0]   p_req_free_page;
  logic [2:0]   p_req_free_count;
  logic         p_req_loan_return;
  logic         p_resp_valid = 1'b0;
  logic [127:0] p_resp_context = '0;
  logic         hub_pkt_valid;
  logic [63:0]  hub_pkt_word0;
  logic [63:0]  hub_pkt_word1;
  logic         erdy_valid = 1'b0;
  logic [7:0]   erdy_index = '0;
  logic [4:0]   erdy_nump = '0;
  logic         erdy_ready;
  logic         resp_valid;
  logic         resp_ready = 1'b1;
  logic         pool_sending = 1'b0;
  logic         bus_step = 1'b0;
  logic         release_valid = 1'b0;
  logic [7:0]   release_index = '0;
  logic [6:0]   release_page = '0;
  logic [2:0]   release_count = '0;
  logic         release_loan = 1'b0;
  logic [2:0]   release_allot = '0;
  logic [2:0]   allot_return;
  logic [63:0]  resp_word0;
  logic [63:0]  resp_word1;
  logic [1:0]   resp_source;
  logic [6:0]   resp_first_page;
  logic [10:0]  resp_length;

  vhub_packet_engine dut (
    .clk(clk),
    .reset(reset),
    .link_down(link_down),
    .hdr_valid(hdr_valid),
    .hdr_word0(hdr_word0),
    .hdr_word1(hdr_word1),
    .disp_valid(disp_valid),
    .disp_kind(disp_kind),
    .eop_valid(eop_valid),
    .eop_first_page(eop_first_page),
    .eop_page_count(eop_page_count),
    .eop_length(eop_length),
    .eop_error(eop_error),
    .eop_aborted(eop_aborted),
    .lookup_route(lookup_route),
    .lookup_address(lookup_address),
    .lookup_endpoint(lookup_endpoint),
    .lookup_dir_in(lookup_dir_in),
    .lookup_device_hit(lookup_device_hit),
    .lookup_hub_hit(lookup_hub_hit),
    .lookup_index(lookup_index),
    .reverse_device(reverse_device),
    .reverse_route(reverse_route),
    .reverse_address(reverse_address),
    .p_req_valid(p_req_valid),
    .p_req_ready(p_req_ready),
    .p_req_write(p_req_write),
    .p_req_index(p_req_index),
    .p_req_context(p_req_context),
    .p_req_free(p_req_free),
    .p_req_free_page(p_req_free_page),
    .p_req_free_count(p_req_free_count),
    .p_req_loan_return(p_req_loan_return),
    .p_resp_valid(p_resp_valid),
    .p_resp_context(p_resp_context),
    .hub_pkt_valid(hub_pkt_valid),
    .hub_pkt_word0(hub_pkt_word0),
    .hub_pkt_word1(hub_pkt_word1),
    .erdy_valid(erdy_valid),
    .erdy_index(erdy_index),
    .erdy_nump(erdy_nump),
    .erdy_ready(erdy_ready),
    .resp_valid(resp_valid),
    .resp_ready(resp_ready),
    .pool_sending(pool_sending),
    .bus_step(bus_step),
    .drain_index(8'd0),
    .release_valid(release_valid),
    .release_index(release_index),
    .release_page(release_page),
    .release_count(release_count),
    .release_loan(release_loan),
    .release_allot(release_allot),
    .allot_return(allot_return),
    .resp_word0(resp_word0),
    .resp_word1(resp_word1),
    .resp_source(resp_source),
    .resp_first_page(resp_first_page),
    .resp_length(resp_length)
  );

  // Error count and test bookkeeping
  int errors = 0;
  int test_errors = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  string test_name = "";

  function automatic void fail(string text);
    errors++;
    test_errors++;
    if (errors <= 40)
      $display("ERROR %0d [%s] cycle %0d: %s", errors, test_name, cycle, text);
  endfunction

  // Knobs
  bit strict = 1'b1;          // compare every operation with the reference
  bit p_ready_random = 1'b0;
  bit resp_ready_random = 1'b0;
  int eop_delay = 3;
  int disp_limit = 12;

  // --------------------------------------------------------------------------
  // Address demultiplexer model
  // --------------------------------------------------------------------------
  logic [6:0] device_address [8];
  logic [7:0] device_connected;
  logic [6:0] hub_address;
  logic [2:0] lookup_device;

  assign lookup_device = lookup_route[2:0] - 3'd1;
  assign lookup_device_hit = (lookup_route[19:4] == 16'd0) & (lookup_route[3:0] != 4'd0)
                           & (lookup_route[3:0] <= 4'd8) & device_connected[lookup_device]
                           & (device_address[lookup_device] == lookup_address);
  assign lookup_hub_hit = (lookup_route == 20'd0) & (hub_address == lookup_address);
  assign lookup_index = {lookup_device, lookup_endpoint, lookup_dir_in};
  assign reverse_route = {16'd0, {1'b0, reverse_device} + 4'd1};
  assign reverse_address = device_address[reverse_device];

  // --------------------------------------------------------------------------
  // Header and response encoding
  // --------------------------------------------------------------------------
  function automatic logic [63:0] tp_word(logic [19:0] route, logic [6:0] address,
                                          logic [3:0] endpoint, logic dir_in,
                                          logic [3:0] subtype, logic [4:0] seq,
                                          logic [4:0] nump, logic retry);
    header_t h;
    h = '0;
    h.kind = TYPE_TP;
    h.route = route;
    h.address = address;
    h.subtype = subtype;
    h.endpoint = endpoint;
    h.dir_in = dir_in;
    h.seq = seq;
    h.nump = nump;
    h.retry = retry;
    return h;
  endfunction

  function automatic logic [63:0] device_tp(int device, int endpoint, bit dir_in,
                                            logic [3:0] subtype, int seq, int nump, bit retry);
    return tp_word(20'(device + 1), device_address[device], 4'(endpoint), dir_in, subtype,
                   5'(seq), 5'(nump), retry);
  endfunction

  function automatic logic [63:0] device_dph(int device, int endpoint, bit dir_in, int seq,
                                             bit setup);
    header_t h;
    h = '0;
    h.kind = TYPE_DPH;
    h.route = 20'(device + 1);
    h.address = device_address[device];
    h.endpoint = 4'(endpoint);
    h.dir_in = dir_in;
    h.seq = 5'(seq);
    h.setup = setup;
    return h;
  endfunction

  function automatic logic [63:0] hub_dph(int endpoint, bit setup);
    header_t h;
    h = '0;
    h.kind = TYPE_DPH;
    h.address = hub_address;
    h.endpoint = 4'(endpoint);
    h.setup = setup;
    return h;
  endfunction

  // Response as the TX path sees it
  typedef struct packed {
    logic [63:0] word0;
    logic [63:0] word1;
    logic [1:0]  source;
    logic [6:0]  first_page;
    logic [10:0] length;
  } response_t;

  function automatic response_t tp_response(header_t request, logic [3:0] subtype,
                                            logic [4:0] seq, logic [4:0] nump, logic retry);
    response_t r;
    r = '0;
    r.word0 = tp_word(request.route, request.address, request.endpoint, request.dir_in,
                      subtype, seq, nump, retry);
    return r;
  endfunction

  function automatic response_t dph_response(header_t request, logic [4:0] seq, packet_t packet);
    response_t r;
    header_t h;
    h = '0;
    h.kind = TYPE_DPH;
    h.route = request.route;
    h.address = request.address;
    h.endpoint = request.endpoint;
    h.dir_in = 1'b1;
    h.seq = seq;
    r.word0 = h;
    r.word1 = {53'd0, packet.length};
    r.source = 2'd1;
    r.first_page = packet.first_page;
    r.length = packet.length;
    return r;
  endfunction

  function automatic string show_response(response_t r);
    header_t h;
    h = r.word0;
    return $sformatf("type %0h sub %0d ep %0d in %0d seq %0d nump %0d retry %0d len %0d src %0d page %0d",
                     h.kind, h.subtype, h.endpoint, h.dir_in, h.seq, h.nump, h.retry,
                     r.length, r.source, r.first_page);
  endfunction

  // --------------------------------------------------------------------------
  // Reference model of the protocol rules
  // --------------------------------------------------------------------------
  typedef enum int {C_DROP, C_HUB, C_OUT, C_IN_ACK, C_PING, C_STATUS} class_e;

  typedef enum int {OWE_NONE, OWE_STALL, OWE_REFUSED, OWE_POOL} owe_e;

  // What one header or end of packet must do
  typedef struct {
    class_e      kind;
    bit          context_op;
    logic [7:0]  index;
    bit          disp_due;
    logic [1:0]  disp_kind;
    bit          response_valid;
    response_t   response;
    context_t    written;
    bit          free_valid;
    logic [6:0]  free_page;
    logic [2:0]  free_count;
    bit          loan_return;
    owe_e        owe;
    response_t   owe_response;
    bit          owe_response_valid;
    bit          owe_slot;
    bit          owe_nrdy;
    bit          owe_retry;
    logic [10:0] owe_length;
    bit          owe_setup;
    header_t     header;
  } action_t;

  // Bit 11 of word 1 is the RX path's flag for payload after a length of 0
  function automatic bit needs_disposition(logic [63:0] word0, logic [63:0] word1);
    return (word0[4:0] == TYPE_DPH) && ((word1[10:0] != 11'd0) || word1[11]);
  endfunction

  function automatic action_t classify(logic [63:0] word0, logic [63:0] word1);
    action_t a;
    header_t h;
    logic [2:0] device;
    bit device_hit;
    bit hub_hit;
    h = word0;
    a = '{kind: C_DROP, owe: OWE_NONE, default: '0};
    a.header = h;
    a.kind = C_DROP;
    a.disp_due = needs_disposition(word0, word1);
    a.disp_kind = 2'd0;
    device = h.route[2:0] - 3'd1;
    device_hit = (h.route[19:4] == 16'd0) && (h.route[3:0] != 4'd0) && (h.route[3:0] <= 4'd8)
               && device_connected[device] && (device_address[device] == h.address);
    hub_hit = (h.route == 20'd0) && (hub_address == h.address);
    a.index = {device, h.endpoint, h.dir_in};
    if ((h.kind != TYPE_TP) && (h.kind != TYPE_DPH))
      return a;
    if (hub_hit) begin
      a.kind = C_HUB;
      if ((h.kind == TYPE_DPH) && h.setup && (h.endpoint == 4'd0))
        a.disp_kind = 2'd2;
      return a;
    end
    if (!device_hit)
      return a;
    if ((h.kind == TYPE_DPH) && !h.dir_in)
      a.kind = C_OUT;
    else if ((h.kind == TYPE_TP) && (h.subtype == TP_ACK) && h.dir_in)
      a.kind = C_IN_ACK;
    else if ((h.kind == TYPE_TP) && (h.subtype == TP_PING))
      a.kind = C_PING;
    else if ((h.kind == TYPE_TP) && (h.subtype == TP_STATUS) && (h.endpoint == 4'd0))
      a.kind = C_STATUS;
    a.context_op = (a.kind != C_DROP);
    return a;
  endfunction

  function automatic packet_t slot_of(context_t c, bit slot);
    return slot ? c.packet1 : c.packet0;
  endfunction

  function automatic context_t set_slot(context_t c, bit slot, packet_t p);
    if (slot)
      c.packet1 = p;
    else
      c.packet0 = p;
    return c;
  endfunction

  // Header rules, given the context as read
  function automatic action_t apply_header(action_t a, context_t c, logic [10:0] length);
    header_t h;
    logic [4:0] free_slots;
    packet_t oldest;
    packet_t p;
    bit tail;
    h = a.header;
    a.written = c;
    free_slots = 5'd2 - {3'd0, c.packet_count};
    case (a.kind)
      C_OUT: begin
        bit accept;
        bit refused;
        accept = 1'b0;
        refused = 1'b1;
        if (!c.configured || c.halted) begin
          refused = 1'b0;
          if (a.disp_due)
            a.owe = OWE_STALL;
          else begin
            a.response_valid = 1'b1;
            a.response = tp_response(h, TP_STALL, 5'd0, 5'd0, 1'b0);
          end
        end else if (length > c.max_packet)
          a.owe_retry = 1'b1;
        else if (!(h.setup && h.endpoint == 4'd0) && h.seq != c.seq)
          a.owe_retry = 1'b0;
        else if (free_slots == 5'd0)
          a.owe_nrdy = 1'b1;
        else begin
          accept = 1'b1;
          refused = 1'b0;
        end
        if (refused) begin
          if (a.disp_due)
            a.owe = OWE_REFUSED;
          else begin
            action_t b;
            b = apply_refused(a, c);
            a.written = b.written;
            a.response_valid = 1'b1;
            a.response = b.response;
          end
        end
        if (accept) begin
          tail = c.packet_head ^ c.packet_count[0];
          p.complete = !a.disp_due;
          p.flag = h.setup && (h.endpoint == 4'd0);
          p.first_page = 7'd0;
          p.length = length;
          a.written = set_slot(a.written, tail, p);
          a.written.packet_count = c.packet_count + 2'd1;
          if (!a.disp_due) begin
            a.written.seq = p.flag ? 5'd1 : c.seq + 5'd1;
            if (free_slots == 5'd1)
              a.written.erdy_pending = 1'b1;
            a.response_valid = 1'b1;
            a.response = tp_response(h, TP_ACK, a.written.seq, free_slots - 5'd1, 1'b0);
          end else begin
            a.disp_kind = 2'd1;
            a.owe = OWE_POOL;
            a.owe_slot = tail;
            a.owe_length = length;
            a.owe_setup = p.flag;
          end
        end
      end
      C_IN_ACK: begin
        if (!c.configured || c.halted) begin
          a.response_valid = 1'b1;
          a.response = tp_response(h, TP_STALL, 5'd0, 5'd0, 1'b0);
        end else if ((h.seq == c.seq + 5'd1) || (h.seq == c.seq)) begin
          if ((h.seq == c.seq + 5'd1) && (c.packet_count != 2'd0)) begin
            oldest = slot_of(c, c.packet_head);
            a.free_valid = 1'b1;
            a.free_page = oldest.first_page;
            a.free_count = pages_for(oldest.length);
            a.loan_return = oldest.flag;
            if (oldest.flag)
              a.written.loan_used = 1'b0;
            else
              a.written.allot_used = 1'b0;
            oldest.complete = 1'b0;
            a.written = set_slot(a.written, c.packet_head, oldest);
            a.written.packet_head = ~c.packet_head;
            a.written.packet_count = c.packet_count - 2'd1;
            a.written.seq = c.seq + 5'd1;
          end
          if (h.nump != 5'd0) begin
            a.response_valid = 1'b1;
            if (a.written.packet_count != 2'd0)
              a.response = dph_response(h, a.written.seq,
                                        slot_of(a.written, a.written.packet_head));
            else begin
              a.response = tp_response(h, TP_NRDY, 5'd0, 5'd0, 1'b0);
              a.written.erdy_pending = 1'b1;
            end
          end
        end
      end
      C_PING: begin
        if (c.configured) begin
          a.response_valid = 1'b1;
          a.response = tp_response(h, TP_PING_RESPONSE, 5'd0, 5'd0, 1'b0);
        end
      end
      C_STATUS: begin
        a.response_valid = 1'b1;
        if (!c.configured || c.halted)
          a.response = tp_response(h, TP_STALL, 5'd0, 5'd0, 1'b0);
        else
          a.response = tp_response(h, TP_ACK, h.seq, 5'd0, 1'b0);
      end
      default: begin
      end
    endcase
    return a;
  endfunction

  // End of a refused OUT packet: NRDY or ACK, and an ERDY owed after NRDY or NumP 0
  function automatic action_t apply_refused(action_t owed, context_t c);
    action_t a;
    logic [4:0] free_slots;
    a = '{kind: C_DROP, owe: OWE_NONE, default: '0};
    a.header = owed.header;
    a.index = owed.index;
    a.written = c;
    free_slots = 5'd2 - {3'd0, c.packet_count};
    a.response_valid = 1'b1;
    if (owed.owe_nrdy) begin
      a.written.erdy_pending = 1'b1;
      a.response = tp_response(owed.header, TP_NRDY, 5'd0, 5'd0, 1'b0);
    end else begin
      if (free_slots == 5'd0)
        a.written.erdy_pending = 1'b1;
      a.response = tp_response(owed.header, TP_ACK, c.seq, free_slots, owed.owe_retry);
    end
    return a;
  endfunction

  // End of packet rules for an accepted OUT packet
  function automatic action_t apply_eop(action_t owed, context_t c, logic [6:0] first_page,
                                        logic [2:0] page_count, logic [10:0] length, bit error,
                                        bit aborted);
    action_t a;
    packet_t p;
    logic [4:0] free_slots;
    bit stall;
    a = '{kind: C_DROP, owe: OWE_NONE, default: '0};
    a.header = owed.header;
    a.index = owed.index;
    a.written = c;
    p = slot_of(c, owed.owe_slot);
    stall = !c.configured || c.halted;
    if (aborted || error || stall || (length != owed.owe_length)) begin
      if (page_count != 3'd0) begin
        a.free_valid = 1'b1;
        a.free_page = first_page;
        a.free_count = page_count;
      end
      p.complete = 1'b0;
      a.written = set_slot(a.written, owed.owe_slot, p);
      if (c.packet_count != 2'd0)
        a.written.packet_count = c.packet_count - 2'd1;
      free_slots = 5'd2 - {3'd0, a.written.packet_count};
      if (!aborted) begin
        a.response_valid = 1'b1;
        if (stall)
          a.response = tp_response(owed.header, TP_STALL, 5'd0, 5'd0, 1'b0);
        else
          a.response = tp_response(owed.header, TP_ACK, c.seq, free_slots, 1'b1);
      end
    end else begin
      p.complete = 1'b1;
      p.first_page = first_page;
      p.length = length;
      a.written = set_slot(a.written, owed.owe_slot, p);
      a.written.seq = owed.owe_setup ? 5'd1 : c.seq + 5'd1;
      free_slots = 5'd2 - {3'd0, c.packet_count};
      if (free_slots == 5'd0)
        a.written.erdy_pending = 1'b1;
      a.response_valid = 1'b1;
      a.response = tp_response(owed.header, TP_ACK, a.written.seq, free_slots, 1'b0);
    end
    return a;
  endfunction

  // --------------------------------------------------------------------------
  // Page model: chains handed out by the RX model and the DMA model
  // --------------------------------------------------------------------------
  bit page_used [PAGES];
  int chain_count [PAGES];
  int chain_pages [PAGES][$];

  function automatic int page_alloc_chain(int count);
    int taken[$];
    for (int p = 0; p < PAGES && taken.size() < count; p++)
      if (!page_used[p])
        taken.push_back(p);
    if (taken.size() != count) begin
      fail("page model: pool exhausted");
      return 0;
    end
    foreach (taken[i])
      page_used[taken[i]] = 1'b1;
    chain_pages[taken[0]] = taken;
    chain_count[taken[0]] = count;
    return taken[0];
  endfunction

  function automatic void page_free_chain(int first, int count, string who);
    if (chain_count[first] != count) begin
      fail($sformatf("%s frees page %0d x %0d, which is no chain of that length (%0d)",
                     who, first, count, chain_count[first]));
      return;
    end
    foreach (chain_pages[first][i])
      page_used[chain_pages[first][i]] = 1'b0;
    chain_pages[first].delete();
    chain_count[first] = 0;
  endfunction

  function automatic int pages_in_use();
    int n;
    n = 0;
    for (int p = 0; p < PAGES; p++)
      n += page_used[p];
    return n;
  endfunction

  // --------------------------------------------------------------------------
  // Context port P model, with the lock table and another requester
  // --------------------------------------------------------------------------
  context_t memory [CONTEXTS];

  int   held = -1;            // index the engine holds
  int   parked = -1;          // engine read waiting on another requester's lock
  int   response_due = -1;    // cycle of the pending read response
  logic [127:0] response_data;
  bit   response_delivered = 1'b0;
  context_t read_value;

  // Operations of another requester (DMA engine, message port)
  typedef enum int {OTHER_HOLD, OTHER_OUT_DONE, OTHER_IN_QUEUE, OTHER_WRITE} other_e;
  typedef struct {
    other_e      kind;
    int          index;
    int          hold;
    logic [10:0] length;
    bit          loan;
    context_t    value;
  } other_t;
  other_t other_queue[$];
  bit     other_active = 1'b0;
  other_t other_now;
  int     other_release = 0;

  // Completed engine operations for the checker
  typedef struct {
    int        index;
    context_t  read;
    context_t  written;
    bit        free_valid;
    logic [6:0] free_page;
    logic [2:0] free_count;
    bit        loan_return;
    int        read_cycle;
    int        write_cycle;
  } p_op_t;
  p_op_t p_ops[$];
  int    read_taken_cycle;
  int    loan_returns = 0;
  int    lost_cycles = 0;
  int    drains = 0;          // OUT packets drained by the DMA model   // cycles in which port P parked or refused the engine

  // ERDY requests raised by the pipeline model
  typedef struct {
    logic [7:0] index;
    logic [4:0] nump;
  } erdy_t;
  erdy_t erdy_queue[$];
  response_t expected_erdy[$];

  // Pipeline's ERDY rule on a write by another requester
  function automatic context_t raise_erdy(int index, context_t c);
    logic [4:0] nump;
    if (!c.erdy_pending)
      return c;
    if (c.dir_in) begin
      if (c.packet_count == 2'd0)
        return c;
      nump = {3'd0, c.packet_count};
    end else begin
      if (c.packet_count == 2'd2)
        return c;
      nump = 5'd2 - {3'd0, c.packet_count};
    end
    c.erdy_pending = 1'b0;
    erdy_queue.push_back('{index: 8'(index), nump: nump});
    return c;
  endfunction

  function automatic void other_apply(other_t o);
    context_t c;
    packet_t p;
    bit tail;
    c = memory[o.index];
    case (o.kind)
      OTHER_OUT_DONE: begin
        p = slot_of(c, c.packet_head);
        // a DMA engine is granted only a context with a complete packet
        if (c.packet_count != 2'd0 && p.complete) begin
          if (p.length != 11'd0)
            page_free_chain(p.first_page, pages_for(p.length), "DMA model");
          drains++;
          p.complete = 1'b0;
          c = set_slot(c, c.packet_head, p);
          c.packet_head = ~c.packet_head;
          c.packet_count = c.packet_count - 2'd1;
        end
      end
      OTHER_IN_QUEUE: begin
        if (c.packet_count == 2'd2)
          return;
        tail = c.packet_head ^ c.packet_count[0];
        p.complete = 1'b1;
        p.flag = c.allot_used;
        p.length = o.length;
        p.first_page = 7'(page_alloc_chain(pages_for(o.length)));
        c = set_slot(c, tail, p);
        c.packet_count = c.packet_count + 2'd1;
        if (p.flag)
          c.loan_used = 1'b1;
        else
          c.allot_used = 1'b1;
      end
      OTHER_WRITE: c = o.value;
      default: begin
      end
    endcase
    memory[o.index] = raise_erdy(o.index, c);
  endfunction

  // Request stability: once valid, unchanged until taken
  logic         last_p_valid = 1'b0;
  logic         last_p_ready = 1'b0;
  logic [145:0] last_p_fields;
  logic [145:0] p_fields;

  assign p_fields = {p_req_write, p_req_index, p_req_context, p_req_free, p_req_free_page,
                     p_req_free_count, p_req_loan_return};

  always @(posedge clk) begin
    if (!reset) begin
      if (last_p_valid && !last_p_ready && (!p_req_valid || (p_fields != last_p_fields)))
        fail("port P request changed before it was taken");
    end
    last_p_valid <= p_req_valid;
    last_p_ready <= p_req_ready;
    if (!reset && (parked >= 0 || (p_req_valid && !p_req_ready)))
      lost_cycles++;
    last_p_fields <= p_fields;

    // Engine requests taken in this cycle
    if (!reset && p_req_valid && p_req_ready) begin
      if (!p_req_write) begin
        if (held >= 0 || parked >= 0)
          fail($sformatf("read of %0d while the engine holds %0d", p_req_index, held));
        read_taken_cycle = cycle;
        if (other_active && other_now.index == int'(p_req_index))
          parked = p_req_index;
        else begin
          held = p_req_index;
          response_due = cycle + 3;
          response_data = memory[p_req_index];
          response_delivered = 1'b0;
        end
      end else begin
        p_op_t op;
        if (held != int'(p_req_index) || !response_delivered)
          fail($sformatf("write of %0d without its read (held %0d)", p_req_index, held));
        op.index = p_req_index;
        op.read = read_value;
        op.written = p_req_context;
        op.free_valid = p_req_free;
        op.free_page = p_req_free_page;
        op.free_count = p_req_free_count;
        op.loan_return = p_req_loan_return;
        op.read_cycle = read_taken_cycle;
        op.write_cycle = cycle;
        p_ops.push_back(op);
        memory[p_req_index] = raise_erdy(p_req_index, p_req_context);
        if (p_req_free)
          page_free_chain(p_req_free_page, p_req_free_count, "engine");
        if (p_req_loan_return)
          loan_returns++;
        held = -1;
      end
    end

    // Other requester: take the lock when the engine does not hold the index
    if (!reset) begin
      if (other_active && cycle >= other_release) begin
        other_apply(other_now);
        other_active = 1'b0;
        if (parked >= 0) begin
          held = parked;
          parked = -1;
          response_due = cycle + 3;
          response_data = memory[held];
          response_delivered = 1'b0;
        end
      end
      if (!other_active && other_queue.size() != 0) begin
        if (held != other_queue[0].index && parked != other_queue[0].index
            && !(p_req_valid && !p_req_write && int'(p_req_index) == other_queue[0].index)) begin
          other_now = other_queue.pop_front();
          other_active = 1'b1;
          other_release = cycle + other_now.hold;
        end
      end
    end

    // Read response, three cycles after the request was taken
    p_resp_valid <= 1'b0;
    if (!reset && response_due == cycle + 1) begin
      p_resp_valid <= 1'b1;
      p_resp_context <= response_data;
      read_value = response_data;
      response_delivered = 1'b1;
      response_due = -1;
    end
    if (p_ready_random)
      p_req_ready <= ($urandom_range(0, 2) != 0);
    else
      p_req_ready <= 1'b1;
  end

  // ERDY request driver
  always @(posedge clk) begin
    if (!reset && erdy_valid && erdy_ready) begin
      response_t r;
      r = '0;
      r.word0 = tp_word({16'd0, {1'b0, erdy_index[7:5]} + 4'd1}, device_address[erdy_index[7:5]],
                        erdy_index[4:1], erdy_index[0], TP_ERDY, 5'd0, erdy_nump, 1'b0);
      expected_erdy.push_back(r);
      void'(erdy_queue.pop_front());
    end
    if (!reset && erdy_valid && !erdy_ready && erdy_queue.size() != 0
        && (erdy_index != erdy_queue[0].index || erdy_nump != erdy_queue[0].nump))
      fail("ERDY request changed before it was taken");
    if (erdy_queue.size() != 0 && !(erdy_valid && erdy_ready && erdy_queue.size() == 0)) begin
      erdy_valid <= 1'b1;
      erdy_index <= erdy_queue[0].index;
      erdy_nump <= erdy_queue[0].nump;
    end else
      erdy_valid <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // RX path model: headers, dispositions and end of packet reports
  // --------------------------------------------------------------------------
  typedef struct {
    logic [63:0] word0;
    logic [63:0] word1;
    int          payload_words;
    int          gap;           // idle link cycles before the packet
    bit          error;
    int          abort_bytes;   // -1: not cut; else bytes written before a link reset
  } packet_in_t;

  typedef struct {
    packet_in_t packet;
    int         header_cycle;
    int         last_word_cycle;
    int         lost_at_header;
  } sent_t;

  typedef struct {
    int          due;
    logic [6:0]  first_page;
    logic [2:0]  page_count;
    logic [10:0] length;
    bit          error;
    bit          aborted;
  } eop_t;

  packet_in_t rx_queue[$];
  packet_in_t driven[$];
  sent_t      disp_wait[$];     // headers that need a disposition
  eop_t       eop_queue[$];
  sent_t      header_items[$];  // for the checker
  eop_t       eop_items[$];
  logic [1:0] disp_seen[$];
  int         disp_late = 0;
  int         abort_at = 0;
  int         disp_worst = 0;
  int         rx_busy_until = 0;
  int         header_cycles[$];

  task automatic send(logic [63:0] word0, int length, bit error = 1'b0, int gap = 0,
                      int abort_bytes = -1);
    packet_in_t p;
    p.word0 = word0;
    p.word1 = {53'd0, 11'(length)};
    p.payload_words = (word0[4:0] == TYPE_DPH) ? (length + 7) / 8 : 0;
    p.gap = gap;
    p.error = error;
    p.abort_bytes = abort_bytes;
    rx_queue.push_back(p);
  endtask

  // Header of length 0 followed by payload words, as the RX path flags it
  task automatic send_excess(logic [63:0] word0, int words, int gap = 0);
    packet_in_t p;
    p.word0 = word0;
    p.word1 = {52'd0, 1'b1, 11'd0};
    p.payload_words = words;
    p.gap = gap;
    p.error = 1'b0;
    p.abort_bytes = -1;
    rx_queue.push_back(p);
  endtask

  // Header driver: one link word every 4 core cycles
  initial begin
    forever begin
      @(posedge clk);
      hdr_valid <= 1'b0;
      if (!reset && !link_down && rx_queue.size() != 0 && cycle + 1 >= rx_busy_until
          + 4 * rx_queue[0].gap) begin
        packet_in_t p;
        sent_t s;
        p = rx_queue.pop_front();
        hdr_valid <= 1'b1;
        hdr_word0 <= p.word0;
        hdr_word1 <= p.word1;
        driven.push_back(p);
        rx_busy_until = cycle + 1 + 4 * (p.payload_words + 2);
      end
    end
  end

  // Header monitor
  always @(posedge clk) begin
    if (!reset && hdr_valid && driven.size() != 0) begin
      sent_t s;
      s.packet = driven.pop_front();
      s.header_cycle = cycle;
      s.last_word_cycle = cycle + 4 * s.packet.payload_words;
      s.lost_at_header = lost_cycles;
      header_items.push_back(s);
      header_cycles.push_back(s.header_cycle);
      if (needs_disposition(s.packet.word0, s.packet.word1))
        disp_wait.push_back(s);
    end
  end

  // Dispositions, then the end of packet report
  always @(posedge clk) begin
    if (!reset && disp_valid) begin
      if (disp_wait.size() == 0)
        fail("disposition without a header that needs one");
      else begin
        sent_t s;
        eop_t e;
        int bytes;
        s = disp_wait.pop_front();
        disp_seen.push_back(disp_kind);
        // cycles lost to parked reads and a stalled port P do not count
        if (cycle - s.header_cycle - (lost_cycles - s.lost_at_header) > disp_worst)
          disp_worst = cycle - s.header_cycle - (lost_cycles - s.lost_at_header);
        if (cycle - s.header_cycle - (lost_cycles - s.lost_at_header) > disp_limit) begin
          disp_late++;
          fail($sformatf("disposition %0d cycles after the header (%0d lost to port P)",
                         cycle - s.header_cycle, lost_cycles - s.lost_at_header));
        end
        e.due = ((cycle > s.last_word_cycle) ? cycle : s.last_word_cycle) + eop_delay;
        if (eop_queue.size() != 0 && e.due <= eop_queue[$].due)
          e.due = eop_queue[$].due + 1;
        bytes = s.packet.word1[10:0];
        // The RX path ends payload after a length of 0 at its first word, with an error
        if (s.packet.word1[11])
          bytes = 8;
        e.aborted = (s.packet.abort_bytes >= 0);
        if (e.aborted)
          bytes = s.packet.abort_bytes;
        e.length = (disp_kind == 2'd1 || !e.aborted) ? 11'(bytes) : 11'd0;
        e.first_page = 7'd0;
        e.page_count = 3'd0;
        if (disp_kind == 2'd1 && bytes != 0) begin
          e.page_count = pages_for(11'(bytes));
          e.first_page = 7'(page_alloc_chain(e.page_count));
        end
        e.error = (s.packet.error || s.packet.word1[11]) && !e.aborted;
        if (e.aborted) begin
          e.due = ((cycle > abort_at) ? cycle : abort_at) + eop_delay;
          if (eop_queue.size() != 0 && e.due <= eop_queue[$].due)
            e.due = eop_queue[$].due + 1;
        end
        eop_queue.push_back(e);
      end
    end
  end

  always @(posedge clk) begin
    eop_valid <= 1'b0;
    if (!reset && eop_queue.size() != 0 && eop_queue[0].due <= cycle + 1) begin
      eop_t e;
      e = eop_queue.pop_front();
      eop_valid <= 1'b1;
      eop_first_page <= e.first_page;
      eop_page_count <= e.page_count;
      eop_length <= e.length;
      eop_error <= e.error;
      eop_aborted <= e.aborted;
      eop_items.push_back(e);
    end
  end

  // --------------------------------------------------------------------------
  // TX queue model and hub monitor
  // --------------------------------------------------------------------------
  response_t responses[$];
  response_t all_seen[$];     // every response taken, ERDYs included, in order
  response_t erdy_responses[$];
  int        response_cycles[$];
  int        first_valid_cycle = -1;
  logic      last_resp_valid = 1'b0;
  logic      last_resp_ready = 1'b0;
  response_t last_resp;
  response_t resp_now;
  logic [127:0] hub_seen[$];

  assign resp_now = '{word0: resp_word0, word1: resp_word1, source: resp_source,
                      first_page: resp_first_page, length: resp_length};

  always @(posedge clk) begin
    if (!reset) begin
      if (last_resp_valid && !last_resp_ready && !link_down && (!resp_valid || resp_now != last_resp))
        fail("response changed before it was taken");
      if (resp_valid && !last_resp_valid)
        response_cycles.push_back(cycle);
      if (resp_valid && resp_ready) begin
        header_t h;
        h = resp_word0;
        all_seen.push_back(resp_now);
        if (h.kind == TYPE_TP && h.subtype == TP_ERDY)
          erdy_responses.push_back(resp_now);
        else
          responses.push_back(resp_now);
      end
      if (hub_pkt_valid)
        hub_seen.push_back({hub_pkt_word0, hub_pkt_word1});
    end
    last_resp_valid <= resp_valid;
    last_resp_ready <= resp_ready;
    last_resp <= resp_now;
    if (resp_ready_random)
      resp_ready <= ($urandom_range(0, 1) != 0);
    else
      resp_ready <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checker. Headers are resolved in link order and end of packet reports in
  // their own order; each context operation of the engine is matched to the
  // header or report waiting for that index. Responses are compared in order
  // for each endpoint, the only order the interface gives.
  // --------------------------------------------------------------------------
  response_t expected[$];
  logic [1:0] expected_disp[$];
  logic [127:0] expected_hub[$];
  action_t owed_list[$];
  p_op_t header_op_q[$];
  p_op_t eop_op_q[$];
  int header_waits = -1;
  int eop_waits = -1;
  int checked_ops = 0;
  int pending_update [CONTEXTS];  // owed end of packet updates per context
  int epoch = 0;              // advanced when the models are cleared

  task automatic check_op(p_op_t op, action_t want, string what);
    checked_ops++;
    if (op.index != int'(want.index))
      fail($sformatf("%s: context %0d accessed, %0d expected", what, op.index, want.index));
    if (op.written != want.written)
      fail($sformatf("%s: context %0d written %h, expected %h", what, op.index, op.written,
                     want.written));
    if (op.free_valid != want.free_valid
        || (want.free_valid && (op.free_page != want.free_page || op.free_count != want.free_count)))
      fail($sformatf("%s: free %0d page %0d x %0d, expected %0d page %0d x %0d", what,
                     op.free_valid, op.free_page, op.free_count, want.free_valid, want.free_page,
                     want.free_count));
    if (op.loan_return != want.loan_return)
      fail($sformatf("%s: loan return %0d, expected %0d", what, op.loan_return, want.loan_return));
  endtask

  // Headers
  initial begin
    forever begin
      sent_t s;
      action_t a;
      int mine;
      wait (header_items.size() != 0);
      s = header_items.pop_front();
      mine = epoch;
      if (!strict)
        continue;
      a = classify(s.packet.word0, s.packet.word1);
      if (a.kind == C_HUB)
        expected_hub.push_back({s.packet.word0, s.packet.word1});
      if (a.context_op) begin
        p_op_t op;
        header_waits = a.index;
        wait (header_op_q.size() != 0 || epoch != mine);
        if (epoch != mine)
          continue;
        op = header_op_q.pop_front();
        header_waits = -1;
        // the previous packet of this context must have had its update first
        if (pending_update[a.index] != 0)
          fail($sformatf("header read context %0d before the end of packet update it waits for",
                         a.index));
        a = apply_header(a, op.read, s.packet.word1[10:0]);
        check_op(op, a, "header");
      end
      if (a.response_valid)
        expected.push_back(a.response);
      if (a.disp_due) begin
        expected_disp.push_back(a.disp_kind);
        owed_list.push_back(a);
        if (a.owe != OWE_NONE)
          pending_update[a.index]++;
      end
    end
  end

  // End of packet reports
  initial begin
    forever begin
      eop_t e;
      action_t a;
      action_t b;
      int mine;
      wait (eop_items.size() != 0);
      e = eop_items.pop_front();
      mine = epoch;
      if (!strict)
        continue;
      wait (owed_list.size() != 0 || epoch != mine);
      if (epoch != mine)
        continue;
      a = owed_list.pop_front();
      if (a.owe == OWE_POOL || ((a.owe == OWE_REFUSED || a.owe == OWE_STALL) && !e.aborted)) begin
        p_op_t op;
        eop_waits = a.index;
        wait (eop_op_q.size() != 0 || epoch != mine);
        if (epoch != mine)
          continue;
        op = eop_op_q.pop_front();
        eop_waits = -1;
        if (a.owe == OWE_POOL)
          b = apply_eop(a, op.read, e.first_page, e.page_count, e.length, e.error, e.aborted);
        else if (a.owe == OWE_STALL) begin
          b = a;
          b.written = op.read;
          b.free_valid = 1'b0;
          b.loan_return = 1'b0;
          b.response_valid = 1'b1;
          b.response = tp_response(a.header, TP_STALL, 5'd0, 5'd0, 1'b0);
        end else
          b = apply_refused(a, op.read);
        check_op(op, b, "end of packet");
        if (b.response_valid)
          expected.push_back(b.response);
      end
      if (a.owe != OWE_NONE)
        pending_update[a.index]--;
    end
  end

  // Context operations go to whoever waits for their index; the engine must
  // finish an owed end of packet before a header on the same context
  always @(negedge clk) begin
    if (!strict)
      p_ops.delete();
    while (p_ops.size() != 0 && (header_waits >= 0 || eop_waits >= 0)) begin
      p_op_t op;
      op = p_ops.pop_front();
      if (eop_waits == op.index) begin
        eop_op_q.push_back(op);
        eop_waits = -2;
      end else if (header_waits == op.index) begin
        header_op_q.push_back(op);
        header_waits = -2;
      end else begin
        fail($sformatf("context operation on %0d, none waiting (header %0d, eop %0d)", op.index,
                       header_waits, eop_waits));
      end
    end
  end

  function automatic logic [31:0] endpoint_key(response_t r);
    return {r.word0[40:36], r.word0[31:5]};
  endfunction

  // Compare what came out with what was expected
  always @(negedge clk) begin
    for (int i = 0; i < responses.size(); i++) begin
      for (int j = 0; j < expected.size(); j++) begin
        if (endpoint_key(expected[j]) == endpoint_key(responses[i])) begin
          if (responses[i] != expected[j])
            fail($sformatf("response\n   got  %s\n   want %s", show_response(responses[i]),
                           show_response(expected[j])));
          responses.delete(i);
          expected.delete(j);
          i--;
          break;
        end
      end
    end
    while (expected_disp.size() != 0 && disp_seen.size() != 0) begin
      logic [1:0] got;
      logic [1:0] want;
      got = disp_seen.pop_front();
      want = expected_disp.pop_front();
      if (got != want)
        fail($sformatf("disposition %0d, expected %0d", got, want));
    end
    while (expected_erdy.size() != 0 && erdy_responses.size() != 0) begin
      response_t got;
      response_t want;
      got = erdy_responses.pop_front();
      want = expected_erdy.pop_front();
      if (got != want)
        fail($sformatf("ERDY\n   got  %s\n   want %s", show_response(got), show_response(want)));
    end
    while (expected_hub.size() != 0 && hub_seen.size() != 0) begin
      logic [127:0] got;
      logic [127:0] want;
      got = hub_seen.pop_front();
      want = expected_hub.pop_front();
      if (got != want)
        fail("packet to the hub differs");
    end
  end

  // --------------------------------------------------------------------------
  // Test tasks
  // --------------------------------------------------------------------------
  function automatic context_t out_context(int max_packet);
    context_t c;
    c = '0;
    c.configured = 1'b1;
    c.dir_in = 1'b0;
    c.ep_type = EP_BULK;
    c.max_packet = 11'(max_packet);
    return c;
  endfunction

  function automatic context_t in_context(int max_packet);
    context_t c;
    c = out_context(max_packet);
    c.dir_in = 1'b1;
    return c;
  endfunction

  function automatic int index_of(int device, int endpoint, bit dir_in);
    return 32 * device + 2 * endpoint + int'(dir_in);
  endfunction

  task automatic other(other_e kind, int index, int hold = 4, int length = 0, bit loan = 0);
    other_t o;
    o.kind = kind;
    o.index = index;
    o.hold = hold;
    o.length = 11'(length);
    o.loan = loan;
    o.value = '0;
    other_queue.push_back(o);
  endtask

  task automatic other_write(int index, context_t value);
    other_t o;
    o.kind = OTHER_WRITE;
    o.index = index;
    o.hold = 1;
    o.length = '0;
    o.loan = 1'b0;
    o.value = value;
    other_queue.push_back(o);
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // Wait until every model is quiet
  task automatic settle(int limit = 4000);
    int start;
    int quiet;
    start = cycle;
    quiet = 0;
    while (quiet < 40 && cycle - start < limit) begin
      @(posedge clk);
      if (rx_queue.size() == 0 && disp_wait.size() == 0 && eop_queue.size() == 0
          && other_queue.size() == 0 && !other_active && erdy_queue.size() == 0
          && held < 0 && parked < 0 && !resp_valid && !p_req_valid)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 40)
      fail("no quiet state within the limit");
    @(negedge clk);
  endtask

  // Everything expected has been seen, and nothing more
  task automatic check_drained();
    if (expected.size() != 0)
      fail($sformatf("%0d responses missing, first %s", expected.size(),
                     show_response(expected[0])));
    if (responses.size() != 0)
      fail($sformatf("%0d responses not expected, first %s", responses.size(),
                     show_response(responses[0])));
    if (expected_disp.size() != 0 || disp_seen.size() != 0)
      fail("dispositions differ in number");
    if (expected_erdy.size() != 0 || erdy_responses.size() != 0)
      fail($sformatf("ERDYs differ in number (%0d expected, %0d seen)", expected_erdy.size(),
                     erdy_responses.size()));
    if (expected_hub.size() != 0 || hub_seen.size() != 0)
      fail("packets to the hub differ in number");
    if (p_ops.size() != 0 || header_op_q.size() != 0 || eop_op_q.size() != 0)
      fail("context operations not expected");
    if (header_waits != -1 || eop_waits != -1 || owed_list.size() != 0 || header_items.size() != 0
        || eop_items.size() != 0)
      fail("checker still waits for context operations or end of packet reports");
    if (held >= 0 || parked >= 0)
      fail("a context is still held by the engine");
  endtask

  // Pages held by queued packets must be exactly the pages in use
  task automatic check_pages();
    int owned;
    owned = 0;
    for (int i = 0; i < CONTEXTS; i++) begin
      context_t c;
      c = memory[i];
      for (int k = 0; k < int'(c.packet_count); k++) begin
        packet_t p;
        p = slot_of(c, c.packet_head ^ k[0]);
        if (p.complete && p.length != 11'd0) begin
          owned += pages_for(p.length);
          if (chain_count[p.first_page] != int'(pages_for(p.length)))
            fail($sformatf("context %0d queues page %0d, which is not its chain", i,
                           p.first_page));
        end
      end
    end
    if (owned != pages_in_use())
      fail($sformatf("%0d pages in use, %0d held by queued packets", pages_in_use(), owned));
  endtask

  task automatic clear_models();
    rx_queue.delete();
    driven.delete();
    epoch++;
    disp_wait.delete();
    eop_queue.delete();
    header_items.delete();
    eop_items.delete();
    disp_seen.delete();
    expected.delete();
    expected_disp.delete();
    expected_erdy.delete();
    expected_hub.delete();
    responses.delete();
    erdy_responses.delete();
    all_seen.delete();
    hub_seen.delete();
    p_ops.delete();
    owed_list.delete();
    header_op_q.delete();
    eop_op_q.delete();
    header_waits = -1;
    eop_waits = -1;
    for (int i = 0; i < CONTEXTS; i++)
      pending_update[i] = 0;
    other_queue.delete();
    erdy_queue.delete();
    response_cycles.delete();
    header_cycles.delete();
    other_active = 1'b0;
    held = -1;
    parked = -1;
    response_due = -1;
    loan_returns = 0;
    drains = 0;
    disp_worst = 0;
    disp_late = 0;
    for (int p = 0; p < PAGES; p++) begin
      page_used[p] = 1'b0;
      chain_count[p] = 0;
      chain_pages[p].delete();
    end
    for (int i = 0; i < CONTEXTS; i++)
      memory[i] = '0;
  endtask

  // Reset the DUT and the models, and set up two connected devices
  task automatic start_test(string name);
    test_name = name;
    checked_ops = 0;
    test_errors = 0;
    strict = 1'b1;
    p_ready_random = 1'b0;
    resp_ready_random = 1'b0;
    eop_delay = 3;
    disp_limit = 12;
    reset <= 1'b1;
    link_down <= 1'b0;
    cycles(4);
    clear_models();
    for (int d = 0; d < 8; d++)
      device_address[d] = 7'(d + 10);
    device_connected = 8'b1000_0011;
    hub_address = 7'd5;
    reset <= 1'b0;
    cycles(2);
  endtask

  task automatic end_test();
    settle();
    check_drained();
    check_pages();
    if (test_errors == 0) begin
      tests_passed++;
      $display("test %-24s passed (%0d context operations checked)", test_name, checked_ops);
    end else begin
      tests_failed++;
      $display("test %-24s FAILED (%0d errors)", test_name, test_errors);
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  localparam int OUT1 = 32 * 0 + 2 * 1 + 0;   // device 0, endpoint 1 OUT
  localparam int IN1 = 32 * 0 + 2 * 1 + 1;    // device 0, endpoint 1 IN
  localparam int OUT0 = 32 * 1 + 0;           // device 1, endpoint 0 OUT
  localparam int IN0 = 32 * 1 + 1;            // device 1, endpoint 0 IN

  // OUT data packets: every row of the rules
  task automatic test_out_rules();
    context_t c;
    start_test("out_rules");
    memory[OUT1] = out_context(512);
    memory[index_of(0, 2, 0)] = out_context(64);
    memory[index_of(0, 2, 0)].halted = 1'b1;
    // accepted, then a repeat, then a CRC error, then one too long
    send(device_dph(0, 1, 0, 0, 0), 100);
    send(device_dph(0, 1, 0, 0, 0), 100);
    send(device_dph(0, 1, 0, 1, 0), 300, 1'b1);
    send(device_dph(0, 1, 0, 1, 0), 513);
    // second packet fills the queue, the third gets NRDY
    send(device_dph(0, 1, 0, 1, 0), 512);
    send(device_dph(0, 1, 0, 2, 0), 8);
    // unconfigured and halted endpoints
    send(device_dph(0, 3, 0, 0, 0), 8);
    send(device_dph(0, 2, 0, 0, 0), 64);
    // zero length packets: unconfigured gets STALL at once
    send(device_dph(0, 3, 0, 0, 0), 0);
    settle();
    c = memory[OUT1];
    if (c.seq != 5'd2 || c.packet_count != 2'd2 || !c.erdy_pending)
      fail($sformatf("OUT context after the run: seq %0d count %0d erdy %0d", c.seq,
                     c.packet_count, c.erdy_pending));
    // DMA empties a slot: the owed ERDY goes out with the free slot count
    other(OTHER_OUT_DONE, OUT1);
    settle();
    if (memory[OUT1].erdy_pending)
      fail("ERDY still owed after a slot was freed");
    end_test();
  endtask

  task automatic test_out_zero_length();
    start_test("out_zero_length");
    memory[OUT1] = out_context(512);
    send(device_dph(0, 1, 0, 0, 0), 0);
    send(device_dph(0, 1, 0, 1, 0), 16);
    send(device_dph(0, 1, 0, 2, 0), 0);
    end_test();
  endtask

  // A header of length 0 followed by payload words is a payload error: ACK with
  // retry when the packet would be accepted, otherwise the answer of its row, and
  // nothing queued. The trailing word's page is freed at the end of the packet.
  task automatic test_out_zero_length_payload();
    context_t c;
    start_test("out_zero_length_payload");
    memory[OUT1] = out_context(512);
    memory[OUT0] = out_context(64);
    memory[OUT0].ep_type = EP_CONTROL;
    memory[OUT0].seq = 5'd3;
    memory[index_of(0, 2, 0)] = out_context(64);
    memory[index_of(0, 2, 0)].halted = 1'b1;
    send_excess(device_dph(0, 1, 0, 0, 0), 1);
    send(device_dph(0, 1, 0, 0, 0), 16);
    send_excess(device_dph(0, 1, 0, 5, 0), 3);
    send(device_dph(0, 1, 0, 1, 0), 0);
    send_excess(device_dph(0, 1, 0, 2, 0), 2);
    send_excess(device_dph(1, 0, 0, 0, 1), 1);
    send_excess(device_dph(0, 2, 0, 0, 0), 1);
    send_excess(device_dph(0, 3, 0, 0, 0), 1);
    send_excess(device_dph(0, 1, 1, 0, 0), 2);
    send_excess(device_dph(0, 1, 0, 0, 0) ^ 64'(7'd3 << 25), 1);
    settle();
    // late reports, so that a header waits for the update of the one before
    eop_delay = 24;
    disp_limit = 60;
    send_excess(device_dph(1, 0, 0, 0, 1), 4);
    send(device_dph(1, 0, 0, 0, 1), 8);
    settle();
    c = memory[OUT1];
    if (c.seq != 5'd2 || c.packet_count != 2'd2)
      fail($sformatf("OUT context after the run: seq %0d count %0d", c.seq, c.packet_count));
    c = memory[OUT0];
    if (c.seq != 5'd1 || c.packet_count != 2'd1)
      fail($sformatf("control context after the run: seq %0d count %0d", c.seq, c.packet_count));
    end_test();
  endtask

  // SETUP on endpoint 0 is taken whatever S is and sets S to 1
  task automatic test_setup();
    context_t c;
    start_test("setup");
    memory[OUT0] = out_context(64);
    memory[OUT0].ep_type = EP_CONTROL;
    memory[OUT0].seq = 5'd7;
    memory[IN0] = in_context(64);
    memory[IN0].ep_type = EP_CONTROL;
    send(device_dph(1, 0, 0, 0, 1), 8);
    settle();
    c = memory[OUT0];
    if (c.seq != 5'd1 || !c.packet0.flag || !c.packet0.complete)
      fail("SETUP did not set S to 1 and flag its packet");
    // a second SETUP while the first is queued
    send(device_dph(1, 0, 0, 0, 1), 8);
    // STATUS on endpoint 0
    send(device_tp(1, 0, 0, TP_STATUS, 3, 0, 0), 0);
    send(device_tp(1, 0, 1, TP_STATUS, 4, 0, 0), 0);
    end_test();
  endtask

  // IN ACK TPs: every row of the rules
  task automatic test_in_rules();
    start_test("in_rules");
    memory[IN1] = in_context(512);
    memory[index_of(0, 2, 1)] = in_context(64);
    memory[index_of(0, 2, 1)].halted = 1'b1;
    // empty queue: NRDY and an ERDY when DMA queues a packet
    send(device_tp(0, 1, 1, TP_ACK, 0, 1, 0), 0);
    settle();
    other(OTHER_IN_QUEUE, IN1, 3, 200, 0);
    other(OTHER_IN_QUEUE, IN1, 3, 512, 1);
    settle();
    // first request: DPH of the oldest with seq S
    send(device_tp(0, 1, 1, TP_ACK, 0, 2, 0), 0);
    // retry of the same packet
    send(device_tp(0, 1, 1, TP_ACK, 0, 1, 1), 0);
    // acknowledge it and ask for the next (on a loan)
    send(device_tp(0, 1, 1, TP_ACK, 1, 1, 0), 0);
    // bad sequence number: dropped
    send(device_tp(0, 1, 1, TP_ACK, 9, 1, 0), 0);
    // acknowledge the second without asking for more
    send(device_tp(0, 1, 1, TP_ACK, 2, 0, 0), 0);
    // halted and unconfigured
    send(device_tp(0, 2, 1, TP_ACK, 0, 1, 0), 0);
    send(device_tp(0, 3, 1, TP_ACK, 0, 1, 0), 0);
    settle();
    if (memory[IN1].packet_count != 2'd0 || memory[IN1].seq != 5'd2
        || memory[IN1].loan_used || memory[IN1].allot_used)
      fail("IN context not emptied by its ACKs");
    if (loan_returns != 1)
      fail($sformatf("%0d loan returns, expected 1", loan_returns));
    // ACK with retry of the next one while the queue has one more
    other(OTHER_IN_QUEUE, IN1, 3, 64, 0);
    settle();
    send(device_tp(0, 1, 1, TP_ACK, 3, 1, 1), 0);
    send(device_tp(0, 1, 1, TP_ACK, 2, 1, 1), 0);
    end_test();
  endtask

  // PING, packets for the hub, unknown types and addresses
  task automatic test_misc();
    start_test("misc");
    memory[OUT1] = out_context(512);
    memory[IN1] = in_context(512);
    send(device_tp(0, 1, 0, TP_PING, 0, 0, 0), 0);
    send(device_tp(0, 1, 1, TP_PING, 0, 0, 0), 0);
    send(device_tp(0, 5, 1, TP_PING, 0, 0, 0), 0);
    // to the hub: a TP, a SETUP and an OUT data packet
    send(tp_word(20'd0, 7'd5, 4'd1, 1'b1, TP_ACK, 5'd0, 5'd1, 1'b0), 0);
    send(hub_dph(0, 1), 8);
    send(hub_dph(0, 0), 4);
    send(hub_dph(0, 0), 0);
    // unknown type with a length, unknown address, disconnected device, deeper route
    send(device_tp(0, 1, 0, TP_PING, 0, 0, 0) ^ 64'h3, 16);
    send(tp_word(20'd1, 7'd99, 4'd1, 1'b0, TP_PING, 5'd0, 5'd0, 1'b0), 0);
    send(device_dph(0, 1, 0, 0, 0) ^ 64'(7'd1 << 25), 24);
    send(device_tp(2, 1, 1, TP_ACK, 0, 1, 0), 0);
    send(device_dph(3, 1, 0, 0, 0), 8);
    send(device_tp(0, 1, 1, TP_ACK, 0, 1, 0) | 64'(20'h10 << 5), 0);
    // TPs the device never answers: NRDY from the host, ACK on OUT
    send(device_tp(0, 1, 1, TP_NRDY, 0, 0, 0), 0);
    send(device_tp(0, 1, 0, TP_ACK, 0, 1, 0), 0);
    // STATUS on another endpoint is dropped
    send(device_tp(0, 1, 0, TP_STATUS, 0, 0, 0), 0);
    end_test();
  endtask

  // Packets without a context between OUT packets with payload
  task automatic test_mixed_dispositions();
    start_test("mixed_dispositions");
    memory[OUT1] = out_context(512);
    // late end of packet reports, so the next header starts first
    eop_delay = 20;
    disp_limit = 30;
    send(device_dph(0, 1, 0, 0, 0), 64);
    send(hub_dph(0, 1), 8);
    send(device_dph(0, 1, 0, 1, 0), 64);
    send(device_dph(0, 1, 0, 0, 0) ^ 64'(7'd3 << 25), 16);
    send(device_dph(0, 1, 0, 2, 0), 64);
    send(device_dph(5, 1, 0, 0, 0), 16);
    end_test();
  endtask

  // End of packet reports late (pool writes held up): headers of other
  // contexts go ahead, a header of the same context waits for the update
  task automatic test_late_reports();
    start_test("late_reports");
    memory[OUT1] = out_context(512);
    memory[index_of(0, 2, 0)] = out_context(512);
    memory[IN1] = in_context(512);
    // a header of the same context waits for the late report, and its
    // disposition with it
    eop_delay = 24;
    disp_limit = 60;
    other(OTHER_IN_QUEUE, IN1, 2, 64);
    settle();
    send(device_dph(0, 1, 0, 0, 0), 8);
    send(device_dph(0, 2, 0, 0, 0), 8);
    send(device_tp(0, 1, 1, TP_ACK, 0, 1, 0), 0);
    send(device_dph(0, 1, 0, 1, 0), 8);
    send(device_dph(0, 1, 0, 2, 0), 8);
    send(device_dph(0, 2, 0, 1, 0), 16, 1'b1);
    send(device_dph(0, 2, 0, 1, 0), 8);
    settle();
    if (memory[OUT1].seq != 5'd2 || memory[index_of(0, 2, 0)].seq != 5'd2)
      fail("sequence numbers after late end of packet reports");
    end_test();
  endtask

  // ERDY requests from the pipeline become ERDY TPs
  task automatic test_erdy();
    start_test("erdy");
    erdy_queue.push_back('{index: 8'(index_of(0, 4, 1)), nump: 5'd2});
    erdy_queue.push_back('{index: 8'(index_of(7, 15, 0)), nump: 5'd1});
    erdy_queue.push_back('{index: 8'(index_of(1, 0, 1)), nump: 5'd1});
    settle();
    end_test();
  endtask

  // Back-to-back headers on one context, at line rate
  task automatic test_back_to_back();
    start_test("back_to_back");
    memory[IN1] = in_context(1024);
    memory[OUT1] = out_context(1024);
    for (int k = 0; k < 2; k++)
      other(OTHER_IN_QUEUE, IN1, 2, 100 + k, 0);
    settle();
    // TPs every 8 core cycles, each seeing the previous one's write-back
    send(device_tp(0, 1, 1, TP_ACK, 0, 1, 0), 0);
    send(device_tp(0, 1, 1, TP_ACK, 1, 1, 0), 0);
    send(device_tp(0, 1, 1, TP_ACK, 2, 1, 0), 0);
    send(device_tp(0, 1, 1, TP_ACK, 2, 1, 0), 0);
    send(device_tp(0, 1, 1, TP_PING, 0, 0, 0), 0);
    send(device_tp(0, 1, 1, TP_ACK, 2, 1, 1), 0);
    // OUT packets with one payload word each, back to back
    send(device_dph(0, 1, 0, 0, 0), 8);
    send(device_dph(0, 1, 0, 1, 0), 8);
    send(device_dph(0, 1, 0, 2, 0), 8);
    send(device_dph(0, 1, 0, 1, 0), 1);
    settle();
    if (memory[IN1].seq != 5'd2 || memory[OUT1].seq != 5'd2)
      fail("sequence numbers after back-to-back headers");
    $display("FIGURE back_to_back_disposition_cycles %0d", disp_worst);
    end_test();
  endtask

  // Latency from hdr_valid and from eop_valid to resp_valid with nothing queued
  task automatic test_latency();
    int worst;
    start_test("latency");
    memory[IN1] = in_context(512);
    memory[OUT1] = out_context(512);
    memory[OUT0] = out_context(64);
    other(OTHER_IN_QUEUE, IN1, 2, 64, 0);
    settle();
    worst = 0;
    for (int k = 0; k < 4; k++) begin
      int h;
      int r;
      case (k)
        0: send(device_tp(0, 1, 1, TP_ACK, 0, 1, 0), 0);
        1: send(device_tp(0, 1, 1, TP_PING, 0, 0, 0), 0);
        2: send(device_tp(0, 1, 1, TP_ACK, 0, 1, 1), 0);
        default: send(device_tp(1, 0, 0, TP_STATUS, 7, 0, 0), 0);
      endcase
      settle();
      if (header_cycles.size() == 0 || response_cycles.size() == 0)
        fail("no response to measure");
      else begin
        h = header_cycles.pop_front();
        r = response_cycles.pop_front();
        if (r - h > worst)
          worst = r - h;
      end
      header_cycles.delete();
      response_cycles.delete();
    end
    // data packet: from the end of packet report
    send(device_dph(0, 1, 0, 0, 0), 8);
    begin
      int e;
      int limit;
      limit = cycle + 200;
      while (!eop_valid && cycle < limit)
        @(posedge clk);
      e = cycle;
      while (!resp_valid && cycle < limit)
        @(posedge clk);
      if (!resp_valid || cycle - e > 10)
        fail($sformatf("end of packet to response %0d cycles", cycle - e));
      $display("FIGURE eop_to_response_cycles %0d", cycle - e);
    end
    $display("FIGURE header_to_response_cycles %0d", worst);
    if (worst > 10)
      fail($sformatf("header to response %0d cycles, limit 10", worst));
    end_test();
  endtask

  // TPs back to back on the link (one every 8 core cycles) for a long run: the
  // latency bound must hold for every one, so nothing backs up
  task automatic test_sustained();
    int worst;
    start_test("sustained_tps");
    memory[IN1] = in_context(512);
    memory[OUT1] = out_context(512);
    memory[index_of(1, 2, 1)] = in_context(64);
    other(OTHER_IN_QUEUE, IN1, 2, 64);
    settle();
    header_cycles.delete();
    response_cycles.delete();
    for (int n = 0; n < 200; n++) begin
      case (n % 4)
        0: send(device_tp(0, 1, 0, TP_PING, 0, 0, 0), 0);
        1: send(device_tp(0, 1, 1, TP_ACK, 0, 1, 0), 0);
        2: send(device_tp(1, 2, 1, TP_PING, 0, 0, 0), 0);
        default: send(device_tp(1, 0, 0, TP_STATUS, n % 32, 0, 0), 0);
      endcase
    end
    settle(8000);
    worst = 0;
    if (header_cycles.size() != 200 || response_cycles.size() != 200)
      fail($sformatf("%0d headers and %0d responses, expected 200 each", header_cycles.size(),
                     response_cycles.size()));
    else
      for (int i = 0; i < 200; i++) begin
        if (i > 0 && header_cycles[i] - header_cycles[i - 1] != 8)
          fail("headers not 8 cycles apart");
        if (response_cycles[i] - header_cycles[i] > worst)
          worst = response_cycles[i] - header_cycles[i];
      end
    $display("FIGURE sustained_header_to_response_cycles %0d", worst);
    if (worst > 10)
      fail($sformatf("header to response %0d cycles at line rate", worst));
    end_test();
  endtask

  // Sustained TPs every 8 cycles on several contexts, with the pipeline
  // parking reads behind another requester and the TX path stalling
  task automatic test_stress(bit stalls);
    int seq [4];
    start_test(stalls ? "stress_stalls" : "stress");
    p_ready_random = stalls;
    resp_ready_random = stalls;
    if (stalls)
      disp_limit = 40;
    for (int d = 0; d < 2; d++) begin
      memory[index_of(d == 0 ? 0 : 1, 1, 0)] = out_context(256);
      memory[index_of(d == 0 ? 0 : 1, 1, 1)] = in_context(256);
    end
    seq = '{0, 0, 0, 0};
    for (int n = 0; n < 120; n++) begin
      int device;
      int pick;
      device = $urandom_range(0, 1);
      pick = $urandom_range(0, 9);
      if (pick < 4) begin
        int s;
        s = memory[index_of(device, 1, 1)].seq + $urandom_range(0, 1);
        send(device_tp(device, 1, 1, TP_ACK, s, $urandom_range(0, 2), $urandom_range(0, 3) == 0), 0);
      end else if (pick < 7)
        send(device_dph(device, 1, 0, $urandom_range(0, 3), 0), $urandom_range(0, 40),
             $urandom_range(0, 7) == 0);
      else if (pick < 8)
        send(device_tp(device, 1, $urandom_range(0, 1), TP_PING, 0, 0, 0), 0);
      else if (pick < 9)
        other(OTHER_IN_QUEUE, index_of(device, 1, 1), $urandom_range(1, 20), $urandom_range(1, 256),
              1'b0);
      else
        other(OTHER_HOLD, index_of(device, 1, 0), $urandom_range(1, 30));
      if ($urandom_range(0, 3) == 0)
        other(OTHER_OUT_DONE, index_of(device, 1, 0), 2);
      cycles($urandom_range(0, 12));
      // keep the models' own queues legal
      while (other_queue.size() > 2)
        cycles(1);
    end
    end_test();
  endtask

  // Link reset in mid-traffic: no lock left, pages freed, no response, and
  // every announced header still gets its disposition
  task automatic link_reset(int length);
    link_down <= 1'b1;
    cycles(length);
    if (resp_valid && !resp_ready)
      fail("response offered while the link is down");
    link_down <= 1'b0;
    rx_busy_until = cycle;
  endtask

  task automatic test_link_down();
    start_test("link_down");
    strict = 1'b0;
    memory[OUT1] = out_context(1024);
    memory[IN1] = in_context(1024);
    memory[index_of(0, 2, 0)] = out_context(1024);
    other(OTHER_IN_QUEUE, IN1, 2, 300, 0);
    settle();
    // cut in the payload of an accepted packet
    abort_at = cycle + 32;
    send(device_dph(0, 1, 0, 0, 0), 1024, 1'b0, 0, 600);
    cycles(30);
    link_reset(40);
    settle();
    if (memory[OUT1].packet_count != 2'd0)
      fail("cut OUT packet still holds its slot");
    // cut while headers wait in the engine behind a parked read
    other(OTHER_HOLD, OUT1, 60);
    cycles(2);
    abort_at = cycle + 40;
    send(device_dph(0, 1, 0, 0, 0), 8, 1'b0, 0, 0);
    send(device_dph(0, 2, 0, 0, 0), 8, 1'b0, 0, 0);
    send(device_tp(0, 1, 1, TP_ACK, 0, 1, 0), 0);
    send(device_dph(0, 2, 0, 0, 0), 16, 1'b0, 0, 0);
    cycles(38);
    link_reset(30);
    settle();
    if (memory[OUT1].packet_count != 2'd0 || memory[index_of(0, 2, 0)].packet_count != 2'd0)
      fail("packets cut by the link reset left slots reserved");
    if (memory[IN1].packet_count != 2'd1)
      fail("IN packet lost in the link reset");
    responses.delete();
    erdy_responses.delete();
    disp_seen.delete();
    eop_items.delete();
    header_items.delete();
    p_ops.delete();
    // normal traffic afterwards
    strict = 1'b1;
    send(device_dph(0, 1, 0, 0, 0), 16);
    send(device_tp(0, 1, 1, TP_ACK, 0, 1, 0), 0);
    end_test();
  endtask

  // Core reset in mid-traffic, then a request in the first cycles after it
  task automatic test_core_reset();
    start_test("core_reset");
    memory[IN1] = in_context(1024);
    send(device_tp(0, 1, 1, TP_ACK, 0, 1, 0), 0);
    send(device_tp(0, 1, 1, TP_PING, 0, 0, 0), 0);
    cycles(5);
    reset <= 1'b1;
    cycles(3);
    clear_models();
    memory[IN1] = in_context(1024);
    reset <= 1'b0;
    send(device_tp(0, 1, 1, TP_ACK, 0, 1, 0), 0);
    end_test();
  endtask

  // Response queue full: responses beyond sixteen are dropped, nothing hangs
  task automatic test_queue_full();
    int seen;
    start_test("queue_full");
    strict = 1'b0;
    memory[IN1] = in_context(1024);
    resp_ready <= 1'b0;
    force resp_ready = 1'b0;
    for (int k = 0; k < 18; k++)
      send(device_tp(0, 1, 1, TP_PING, 0, 0, 0), 0);
    cycles(240);
    release resp_ready;
    settle();
    seen = responses.size();
    if (seen != 16)
      fail($sformatf("%0d responses after a full queue, expected 16", seen));
    responses.delete();
    header_items.delete();
    p_ops.delete();
    end_test();
  endtask

  // --------------------------------------------------------------------------
  // Directed scenarios of the protocol model (P1 to P11), at the unit's ports.
  // Responses of one context are written as a string: ACK(seq,nump) or
  // ACK(seq,nump,1) with retry, NRDY, STALL, ERDY(nump) and DP(seq).
  // --------------------------------------------------------------------------
  function automatic string brief(response_t r);
    header_t h;
    h = r.word0;
    if (h.kind == TYPE_DPH)
      return $sformatf("DP(%0d)", h.seq);
    case (h.subtype)
      TP_ACK: return h.retry ? $sformatf("ACK(%0d,%0d,1)", h.seq, h.nump)
                             : $sformatf("ACK(%0d,%0d)", h.seq, h.nump);
      TP_NRDY: return "NRDY";
      TP_ERDY: return $sformatf("ERDY(%0d)", h.nump);
      TP_STALL: return "STALL";
      TP_PING_RESPONSE: return "PING_RESPONSE";
      default: return "?";
    endcase
  endfunction

  function automatic string stream(int index);
    string text;
    text = "";
    foreach (all_seen[i]) begin
      header_t h;
      h = all_seen[i].word0;
      if ({h.route[2:0] - 3'd1, h.endpoint, h.dir_in} == 8'(index) && h.route[19:4] == 16'd0)
        text = (text == "") ? brief(all_seen[i]) : {text, " ", brief(all_seen[i])};
    end
    return text;
  endfunction

  task automatic expect_stream(int index, string want);
    if (stream(index) != want)
      fail($sformatf("context %0d responses \"%s\", expected \"%s\"", index, stream(index), want));
  endtask

  // Drop what the reference checker did not follow (runs with strict off)
  task automatic forget();
    responses.delete();
    erdy_responses.delete();
    expected_erdy.delete();
    disp_seen.delete();
    hub_seen.delete();
    p_ops.delete();
    header_items.delete();
    eop_items.delete();
    owed_list.delete();
    header_op_q.delete();
    eop_op_q.delete();
    header_waits = -1;
    eop_waits = -1;
    for (int i = 0; i < CONTEXTS; i++)
      pending_update[i] = 0;
  endtask

  task automatic hold_tx(bit hold);
    if (hold)
      force resp_ready = 1'b0;
    else
      release resp_ready;
  endtask

  task automatic model_p1();
    start_test("p1_erdy_after_nump0");
    memory[OUT1] = out_context(512);
    send(device_dph(0, 1, 0, 0, 0), 512);
    send(device_dph(0, 1, 0, 1, 0), 512);
    settle();
    other(OTHER_OUT_DONE, OUT1);
    settle();
    expect_stream(OUT1, "ACK(1,1) ACK(2,0) ERDY(1)");
    end_test();
  endtask

  // As P1, then a packet beyond the credit whose payload outlasts a drain
  task automatic model_p2();
    start_test("p2_nrdy_before_erdy");
    memory[OUT1] = out_context(512);
    send(device_dph(0, 1, 0, 0, 0), 512);
    send(device_dph(0, 1, 0, 1, 0), 512);
    settle();
    send(device_dph(0, 1, 0, 2, 0), 512);
    cycles(40);
    other(OTHER_OUT_DONE, OUT1);
    settle();
    // the first ERDY answers ACK(2,0), the second the NRDY
    expect_stream(OUT1, "ACK(1,1) ACK(2,0) ERDY(1) NRDY ERDY(1)");
    end_test();
    // the race itself: a full queue that owes nothing, drained during the payload
    start_test("p2_flag_from_end");
    memory[OUT1] = out_context(512);
    send(device_dph(0, 1, 0, 0, 0), 512);
    send(device_dph(0, 1, 0, 1, 0), 512);
    settle();
    begin
      context_t c;
      c = memory[OUT1];
      c.erdy_pending = 1'b0;
      other_write(OUT1, c);
    end
    settle();
    all_seen.delete();
    send(device_dph(0, 1, 0, 2, 0), 512);
    cycles(40);
    other(OTHER_OUT_DONE, OUT1);
    settle();
    expect_stream(OUT1, "NRDY ERDY(1)");
    end_test();
  endtask

  // ERDY queued behind a stalled link is sent again after a link reset
  task automatic model_p3();
    start_test("p3_erdy_replay");
    memory[OUT1] = out_context(512);
    send(device_dph(0, 1, 0, 0, 0), 512);
    send(device_dph(0, 1, 0, 1, 0), 512);
    settle();
    strict = 1'b0;
    hold_tx(1'b1);
    other(OTHER_OUT_DONE, OUT1);
    cycles(40);
    link_reset(32);
    cycles(4);
    hold_tx(1'b0);
    settle();
    expect_stream(OUT1, "ACK(1,1) ACK(2,0) ERDY(1)");
    forget();
    end_test();
  endtask

  // Stale NumP of an ERDY
  task automatic model_p4();
    start_test("p4_stale_erdy_nump");
    memory[OUT1] = out_context(512);
    send(device_dph(0, 1, 0, 0, 0), 512);
    send(device_dph(0, 1, 0, 1, 0), 512);
    settle();
    hold_tx(1'b1);
    other(OTHER_OUT_DONE, OUT1);
    cycles(40);
    send(device_dph(0, 1, 0, 2, 0), 512);
    cycles(400);
    hold_tx(1'b0);
    send(device_dph(0, 1, 0, 3, 0), 512);
    settle();
    other(OTHER_OUT_DONE, OUT1);
    other(OTHER_OUT_DONE, OUT1);
    settle();
    send(device_dph(0, 1, 0, 3, 0), 512);
    settle();
    expect_stream(OUT1, "ACK(1,1) ACK(2,0) ERDY(1) ACK(3,0) NRDY ERDY(1) ACK(4,1)");
    if (drains != 3)
      fail($sformatf("%0d packets drained, expected 3", drains));
    end_test();
  endtask

  // ACKs lost in a link reset: the repeat gets a cumulative ACK
  task automatic model_p5();
    start_test("p5_cumulative_ack");
    strict = 1'b0;
    memory[OUT1] = out_context(512);
    hold_tx(1'b1);
    send(device_dph(0, 1, 0, 0, 0), 512);
    send(device_dph(0, 1, 0, 1, 0), 512);
    cycles(700);
    link_reset(32);
    cycles(4);
    hold_tx(1'b0);
    send(device_dph(0, 1, 0, 0, 0), 512);
    settle();
    expect_stream(OUT1, "ACK(2,0)");
    if (memory[OUT1].packet_count != 2'd2)
      fail("packets accepted before the link reset were lost");
    forget();
    end_test();
  endtask

  // CRC error, and a packet sent after the refused one
  task automatic model_p6();
    start_test("p6_error_retry");
    memory[OUT1] = out_context(512);
    send(device_dph(0, 1, 0, 0, 0), 512, 1'b1);
    send(device_dph(0, 1, 0, 1, 0), 512);
    send(device_dph(0, 1, 0, 0, 0), 512);
    send(device_dph(0, 1, 0, 1, 0), 512);
    settle();
    expect_stream(OUT1, "ACK(0,2,1) ACK(0,2) ACK(1,1) ACK(2,0)");
    end_test();
  endtask

  // A reserved slot is never drained before its end of packet
  task automatic model_p7();
    start_test("p7_no_drain_while_filling");
    memory[OUT1] = out_context(1024);
    send(device_dph(0, 1, 0, 0, 0), 1024, 1'b1, 0);
    cycles(60);
    if (memory[OUT1].packet_count != 2'd1 || memory[OUT1].packet0.complete)
      fail("slot not reserved, or complete, during the payload");
    other(OTHER_OUT_DONE, OUT1);
    settle();
    send(device_dph(0, 1, 0, 0, 0), 1024);
    settle();
    expect_stream(OUT1, "ACK(0,2,1) ACK(1,1)");
    if (drains != 0)
      fail("a packet was drained while its slot was filling");
    other(OTHER_OUT_DONE, OUT1);
    settle();
    if (drains != 1)
      fail("the good packet was not drained");
    end_test();
  endtask

  // Packet cut by a link reset frees its slot and pages
  task automatic model_p8();
    start_test("p8_cut_packet");
    strict = 1'b0;
    memory[OUT1] = out_context(512);
    abort_at = cycle + 100;
    send(device_dph(0, 1, 0, 0, 0), 512, 1'b0, 0, 256);
    cycles(98);
    link_reset(32);
    settle();
    expect_stream(OUT1, "");
    forget();
    strict = 1'b1;
    send(device_dph(0, 1, 0, 0, 0), 512);
    send(device_dph(0, 1, 0, 1, 0), 512);
    settle();
    other(OTHER_OUT_DONE, OUT1);
    other(OTHER_OUT_DONE, OUT1);
    settle();
    send(device_dph(0, 1, 0, 1, 0), 512);
    settle();
    expect_stream(OUT1, "ACK(1,1) ACK(2,0) ERDY(1) ACK(2,2)");
    end_test();
  endtask

  // IN: first request, retry, acknowledge, empty queue
  task automatic model_p9();
    packet_t a;
    packet_t b;
    start_test("p9_in_sequence");
    memory[IN1] = in_context(512);
    other(OTHER_IN_QUEUE, IN1, 3, 512);
    other(OTHER_IN_QUEUE, IN1, 3, 512);
    settle();
    a = memory[IN1].packet0;
    b = memory[IN1].packet1;
    send(device_tp(0, 1, 1, TP_ACK, 0, 1, 0), 0);
    send(device_tp(0, 1, 1, TP_ACK, 0, 1, 1), 0);
    settle();
    if (chain_count[a.first_page] == 0)
      fail("packet A freed before it was acknowledged");
    send(device_tp(0, 1, 1, TP_ACK, 1, 1, 0), 0);
    send(device_tp(0, 1, 1, TP_ACK, 2, 1, 0), 0);
    settle();
    other(OTHER_IN_QUEUE, IN1, 3, 100);
    settle();
    expect_stream(IN1, "DP(0) DP(0) DP(1) NRDY ERDY(1)");
    if (all_seen.size() >= 3 && (all_seen[0].first_page != a.first_page
        || all_seen[1].first_page != a.first_page || all_seen[2].first_page != b.first_page))
      fail("IN data packets do not carry packets A, A, B");
    end_test();
  endtask

  // IN data packet lost in a link reset is sent once after it
  task automatic model_p10();
    start_test("p10_in_after_reset");
    memory[IN1] = in_context(512);
    other(OTHER_IN_QUEUE, IN1, 3, 512);
    other(OTHER_IN_QUEUE, IN1, 3, 512);
    settle();
    strict = 1'b0;
    hold_tx(1'b1);
    send(device_tp(0, 1, 1, TP_ACK, 0, 1, 0), 0);
    cycles(30);
    link_reset(32);
    cycles(4);
    hold_tx(1'b0);
    send(device_tp(0, 1, 1, TP_ACK, 0, 1, 0), 0);
    settle();
    send(device_tp(0, 1, 1, TP_ACK, 1, 1, 0), 0);
    settle();
    expect_stream(IN1, "DP(0) DP(1)");
    if (all_seen.size() == 2 && all_seen[0].first_page != memory[IN1].packet0.first_page)
      fail("the first IN data packet after the reset is not packet A");
    forget();
    end_test();
  endtask

  // IN ERDY lost in a link reset is sent again
  task automatic model_p11();
    start_test("p11_in_erdy_replay");
    memory[IN1] = in_context(512);
    send(device_tp(0, 1, 1, TP_ACK, 0, 1, 0), 0);
    settle();
    strict = 1'b0;
    hold_tx(1'b1);
    other(OTHER_IN_QUEUE, IN1, 3, 512);
    cycles(40);
    link_reset(32);
    cycles(4);
    hold_tx(1'b0);
    settle();
    send(device_tp(0, 1, 1, TP_ACK, 0, 1, 0), 0);
    settle();
    expect_stream(IN1, "NRDY ERDY(1) DP(0)");
    forget();
    end_test();
  endtask

  // An ACK that frees a packet whose data packet is still queued takes effect at
  // once. The packet keeps its pages and its loan until the data packet has been
  // taken and the TX path has sent its payload.
  task automatic model_p12();
    packet_t first;
    start_test("p12_in_ack_keeps_pages");
    strict = 1'b0;
    memory[IN1] = in_context(1024);
    other(OTHER_IN_QUEUE, IN1, 3, 1024);
    other(OTHER_IN_QUEUE, IN1, 3, 512);
    settle();
    first = slot_of(memory[IN1], memory[IN1].packet_head);
    hold_tx(1'b1);
    send(device_tp(0, 1, 1, TP_ACK, 0, 1, 0), 0);
    cycles(40);
    send(device_tp(0, 1, 1, TP_ACK, 1, 1, 0), 0);
    cycles(40);
    if (memory[IN1].seq != 5'd1 || memory[IN1].packet_count != 2'd1)
      fail("ACK of a packet whose data packet is queued did not take effect");
    send(device_tp(0, 1, 1, TP_ACK, 2, 0, 0), 0);
    cycles(40);
    if (memory[IN1].seq != 5'd2 || memory[IN1].packet_count != 2'd0)
      fail("second ACK did not take effect while the TX path waits");
    if (!memory[IN1].allot_used || !memory[IN1].loan_used)
      fail("allotment or loan of a packet whose data packet is queued given back");
    cycles(200);
    if (pages_in_use() != 6 || loan_returns != 0)
      fail($sformatf("%0d pages in use and %0d loan returns while the data packets are queued",
                     pages_in_use(), loan_returns));
    if (page_used[first.first_page] != 1'b1)
      fail("pages of the first packet freed while its data packet is queued");
    // the payload of the last data packet is still being sent, so only the first
    // packet's pages come back
    pool_sending <= 1'b1;
    hold_tx(1'b0);
    cycles(100);
    if (pages_in_use() != 2 || loan_returns != 0)
      fail($sformatf("%0d pages in use and %0d loan returns while the second payload is being sent",
                     pages_in_use(), loan_returns));
    if (page_used[first.first_page] != 1'b0)
      fail("pages of the first packet kept after its data packet was sent");
    pool_sending <= 1'b0;
    settle();
    if (pages_in_use() != 0 || loan_returns != 1)
      fail($sformatf("%0d pages in use and %0d loan returns after the data packets were sent",
                     pages_in_use(), loan_returns));
    if (memory[IN1].allot_used || memory[IN1].loan_used)
      fail("allotment or loan still in use after the data packets were sent");
    expect_stream(IN1, "DP(0) DP(1)");
    forget();
    end_test();
  endtask

  // A packet that an endpoint disable drops while a data packet of it is queued is
  // handed over and freed after that data packet
  task automatic model_p13();
    packet_t dropped;
    context_t c;
    start_test("p13_disable_hands_over");
    strict = 1'b0;
    memory[IN1] = in_context(1024);
    other(OTHER_IN_QUEUE, IN1, 3, 700);
    settle();
    dropped = slot_of(memory[IN1], memory[IN1].packet_head);
    hold_tx(1'b1);
    send(device_tp(0, 1, 1, TP_ACK, 0, 1, 0), 0);
    cycles(40);
    c = memory[IN1];
    c.packet0 = '0;
    c.packet1 = '0;
    c.packet_count = 2'd0;
    c.configured = 1'b0;
    c.allot_used = 1'b0;
    other_write(IN1, c);
    cycles(20);
    @(negedge clk);
    bus_step = 1'b1;
    release_valid = 1'b1;
    release_index = 8'(IN1);
    release_page = dropped.first_page;
    release_count = pages_for(dropped.length);
    release_loan = 1'b0;
    @(negedge clk);
    bus_step = 1'b0;
    release_valid = 1'b0;
    cycles(200);
    if (pages_in_use() != 3)
      fail($sformatf("%0d pages in use while the data packet of the dropped packet is queued",
                     pages_in_use()));
    hold_tx(1'b0);
    settle();
    if (pages_in_use() != 0)
      fail($sformatf("%0d pages in use after the data packet was sent", pages_in_use()));
    expect_stream(IN1, "DP(0)");
    forget();
    end_test();
  endtask

  // An endpoint disable after an ACK whose packet waits in the release queue keeps the
  // allotment count, which comes back, once, only after that packet's pages are freed.
  // The release leaves the flags of the context, enabled again meanwhile, alone.
  bit stepping = 1'b0;
  int allot_returned = 0;

  always @(posedge clk) begin
    if (stepping)
      bus_step <= ~bus_step;
    if (bus_step)
      allot_returned += int'(allot_return);
  end

  task automatic model_p14();
    context_t c;
    start_test("p14_disable_keeps_allotment");
    strict = 1'b0;
    memory[IN1] = in_context(1024);
    other(OTHER_IN_QUEUE, IN1, 3, 1024);
    settle();
    hold_tx(1'b1);
    send(device_tp(0, 1, 1, TP_ACK, 0, 1, 0), 0);
    cycles(40);
    send(device_tp(0, 1, 1, TP_ACK, 1, 0, 0), 0);
    cycles(40);
    if (!memory[IN1].allot_used || memory[IN1].packet_count != 2'd0)
      fail("ACK of a packet whose data packet is queued did not take effect");
    c = memory[IN1];
    c.configured = 1'b0;
    c.allot_used = 1'b0;
    other_write(IN1, c);
    cycles(20);
    allot_returned = 0;
    stepping = 1'b1;
    @(negedge clk);
    release_valid = 1'b1;
    release_index = 8'(IN1);
    release_page = 7'd0;
    release_count = 3'd0;
    release_loan = 1'b0;
    release_allot = 3'd4;
    cycles(2);
    @(negedge clk);
    release_valid = 1'b0;
    release_allot = 3'd0;
    c = in_context(1024);
    c.allot_used = 1'b1;
    other_write(IN1, c);
    cycles(200);
    if (pages_in_use() != 4 || allot_returned != 0)
      fail($sformatf("%0d pages in use and %0d allotment pages returned while the data packet is queued",
                     pages_in_use(), allot_returned));
    hold_tx(1'b0);
    settle();
    cycles(10);
    stepping = 1'b0;
    @(negedge clk);
    bus_step = 1'b0;
    if (pages_in_use() != 0 || allot_returned != 4)
      fail($sformatf("%0d pages in use and %0d allotment pages returned after the data packet was sent",
                     pages_in_use(), allot_returned));
    if (!memory[IN1].allot_used)
      fail("release of a disabled endpoint's packet cleared the allotment flag of its new setting");
    expect_stream(IN1, "DP(0)");
    forget();
    end_test();
  endtask

  // --------------------------------------------------------------------------
  // Release bookkeeping for P15 to P17. A packet that has a data packet of its own
  // queued or being sent must keep its pages until the TX model below has seen
  // pool_sending fall after that data packet. A packet that a disable hands over
  // without one may be freed at once, because nothing reads its pages.
  // --------------------------------------------------------------------------
  typedef struct {
    int count;
    int page;
  } allot_owed_t;

  bit          watching = 1'b0;
  bit          watched [PAGES];
  int          wait_page [PAGES];
  bit          loan_of [PAGES];
  int          freed [PAGES];
  bit          dp_sent [PAGES];
  int          free_order[$];
  allot_owed_t allot_owed[$];

  task automatic watch_start();
    for (int p = 0; p < PAGES; p++) begin
      watched[p] = 1'b0;
      wait_page[p] = -1;
      loan_of[p] = 1'b0;
      freed[p] = 0;
      dp_sent[p] = 1'b0;
    end
    free_order.delete();
    allot_owed.delete();
    allot_returned = 0;
    watching = 1'b1;
    stepping = 1'b1;
  endtask

  task automatic watch(packet_t p, bit own_data_packet);
    watched[p.first_page] = 1'b1;
    wait_page[p.first_page] = own_data_packet ? int'(p.first_page) : -1;
    loan_of[p.first_page] = p.flag;
  endtask

  task automatic owe_allot(int count, packet_t holder);
    allot_owed.push_back('{count: count, page: int'(holder.first_page)});
  endtask

  task automatic watch_stop();
    cycles(10);
    watching = 1'b0;
    stepping = 1'b0;
    @(negedge clk);
    bus_step = 1'b0;
  endtask

  // Frees and allotment returns, checked as they happen
  always @(posedge clk) begin
    if (watching && !reset && p_req_valid && p_req_ready && p_req_write) begin
      int page;
      page = int'(p_req_free_page);
      if (p_req_free) begin
        if (!watched[page])
          fail($sformatf("engine frees page %0d, which starts no released packet", page));
        else begin
          if (freed[page] != 0)
            fail($sformatf("packet at page %0d freed again", page));
          if (wait_page[page] >= 0 && !dp_sent[wait_page[page]])
            fail($sformatf("packet at page %0d freed while its data packet is queued or being sent",
                           page));
          if (p_req_loan_return != loan_of[page])
            fail($sformatf("packet at page %0d freed with loan return %0d, its loan flag is %0d",
                           page, p_req_loan_return, loan_of[page]));
        end
        freed[page]++;
        free_order.push_back(page);
      end else if (p_req_loan_return)
        fail("loan returned without a free");
    end
    if (watching && !reset && bus_step && allot_return != 3'd0) begin
      int found;
      found = -1;
      foreach (allot_owed[i])
        if (allot_owed[i].count == int'(allot_return) && freed[allot_owed[i].page] != 0
            && found < 0)
          found = i;
      if (found >= 0)
        allot_owed.delete(found);
      else begin
        bit owed;
        owed = 1'b0;
        foreach (allot_owed[i])
          owed |= (allot_owed[i].count == int'(allot_return));
        if (owed)
          fail($sformatf("allotment count %0d returned before the pages of its packet were freed",
                         allot_return));
        else
          fail($sformatf("allotment count %0d returned, none owed", allot_return));
      end
    end
  end

  // TX path: takes one entry at a time, and for a data packet keeps pool_sending at 1
  // while its payload goes out at 8 bytes a link cycle
  task automatic tx_send(int entries);
    repeat (entries) begin
      response_t r;
      @(negedge clk);
      while (!resp_valid)
        @(negedge clk);
      r = resp_now;
      force resp_ready = 1'b1;
      @(negedge clk);
      force resp_ready = 1'b0;
      if (r.source == 2'd1) begin
        pool_sending = 1'b1;
        cycles(4 * ((int'(r.length) + 7) / 8));
        @(negedge clk);
        pool_sending = 1'b0;
        dp_sent[r.first_page] = 1'b1;
      end
    end
  endtask

  // Endpoint disable of an IN context whose data packet is queued: the message port writes
  // the context empty with both flags clear, then hands its packets over
  task automatic disable_in(int index);
    context_t c;
    c = memory[index];
    c.packet0 = '0;
    c.packet1 = '0;
    c.packet_count = 2'd0;
    c.configured = 1'b0;
    c.allot_used = 1'b0;
    c.loan_used = 1'b0;
    other_write(index, c);
    cycles(20);
  endtask

  // One release_valid, seen on a single bus_step
  task automatic hand_over(int index, packet_t p, int allot);
    @(negedge clk);
    release_valid = 1'b1;
    release_index = 8'(index);
    release_page = p.first_page;
    release_count = (p.length != 11'd0) ? pages_for(p.length) : 3'd0;
    release_loan = p.flag;
    release_allot = 3'(allot);
    cycles(2);
    @(negedge clk);
    release_valid = 1'b0;
    release_allot = 3'd0;
    cycles(20);
  endtask

  task automatic check_all_freed(int loans, int allot);
    for (int p = 0; p < PAGES; p++)
      if (watched[p] && freed[p] != 1)
        fail($sformatf("packet at page %0d freed %0d times", p, freed[p]));
    if (pages_in_use() != 0)
      fail($sformatf("%0d pages in use after every data packet was sent", pages_in_use()));
    if (loan_returns != loans)
      fail($sformatf("%0d loan returns, expected %0d", loan_returns, loans));
    if (allot_returned != allot || allot_owed.size() != 0)
      fail($sformatf("%0d allotment pages returned, expected %0d (%0d counts still owed)",
                     allot_returned, allot, allot_owed.size()));
  endtask

  task automatic check_none_freed(int pages, string when);
    if (pages_in_use() != pages || free_order.size() != 0 || loan_returns != 0
        || allot_returned != 0)
      fail($sformatf("%0d pages in use, %0d frees, %0d loan returns and %0d allotment pages returned %s",
                     pages_in_use(), free_order.size(), loan_returns, allot_returned, when));
  endtask

  // Ten data packets queued behind a held TX path, one for each packet of six IN
  // endpoints, and every packet freed while its data packet waits: by ACKs, by
  // disables that hand over a packet with the allotment count, and by a disable
  // that hands over the count alone. Ten packets and a count wait at once.
  task automatic model_p15();
    int sizes [6][2] = '{'{1024, 1024}, '{512, 512}, '{768, 256}, '{1024, 1024},
                         '{700, 0}, '{300, 0}};
    int maxima [6] = '{1024, 512, 768, 1024, 700, 300};
    int index [6];
    packet_t first [6];
    packet_t second [6];
    start_test("p15_many_released");
    strict = 1'b0;
    for (int k = 0; k < 6; k++) begin
      index[k] = index_of(0, k + 1, 1'b1);
      memory[index[k]] = in_context(maxima[k]);
      for (int n = 0; n < 2; n++)
        if (sizes[k][n] != 0)
          other(OTHER_IN_QUEUE, index[k], 3, sizes[k][n]);
    end
    settle();
    watch_start();
    for (int k = 0; k < 6; k++) begin
      first[k] = slot_of(memory[index[k]], memory[index[k]].packet_head);
      second[k] = slot_of(memory[index[k]], ~memory[index[k]].packet_head);
      watch(first[k], 1'b1);
      if (sizes[k][1] != 0)
        watch(second[k], 1'b1);
    end
    owe_allot(3, first[2]);
    owe_allot(4, first[3]);
    owe_allot(3, first[4]);
    hold_tx(1'b1);

    // one data packet for each packet
    for (int k = 0; k < 6; k++)
      send(device_tp(0, k + 1, 1, TP_ACK, 0, 1, 0), 0);
    for (int k = 0; k < 4; k++)
      send(device_tp(0, k + 1, 1, TP_ACK, 1, 1, 0), 0);
    cycles(150);

    // ACKs free the second packets of endpoints 1, 2 and 4 and the packet of endpoint 6
    send(device_tp(0, 1, 1, TP_ACK, 2, 0, 0), 0);
    send(device_tp(0, 2, 1, TP_ACK, 2, 0, 0), 0);
    send(device_tp(0, 4, 1, TP_ACK, 2, 0, 0), 0);
    send(device_tp(0, 6, 1, TP_ACK, 1, 0, 0), 0);
    cycles(100);
    if (memory[index[0]].seq != 5'd2 || memory[index[0]].packet_count != 2'd0
        || memory[index[5]].seq != 5'd1 || memory[index[5]].packet_count != 2'd0)
      fail("ACKs of packets whose data packets are queued did not take effect");
    if (!memory[index[0]].allot_used || !memory[index[0]].loan_used)
      fail("allotment or loan of a packet whose data packet is queued given back");

    // disables hand over a loan packet with the count, the count alone and an allotment packet
    disable_in(index[2]);
    hand_over(index[2], second[2], 3);
    disable_in(index[3]);
    hand_over(index[3], '0, 4);
    disable_in(index[4]);
    hand_over(index[4], first[4], 3);
    cycles(300);
    check_none_freed(29, "while the TX path is held");

    tx_send(10);
    hold_tx(1'b0);
    settle();
    watch_stop();
    check_all_freed(4, 10);
    for (int k = 0; k < 6; k++)
      if (memory[index[k]].allot_used || memory[index[k]].loan_used)
        fail($sformatf("context %0d keeps an allotment or loan flag after its packets were freed",
                       index[k]));
    expect_stream(index[0], "DP(0) DP(1)");
    expect_stream(index[2], "DP(0) DP(1)");
    expect_stream(index[4], "DP(0)");
    forget();
    end_test();
  endtask

  // Waits that end out of order. Endpoint 2's data packet is at the front of the
  // response queue and endpoint 1's behind it, but endpoint 1's packet is freed
  // first. Endpoint 2's disable then hands over its allotment packet, whose data
  // packet is queued, and its loan packet with the allotment count. We check only that
  // every packet is freed once and after its own data packet, and the count after the
  // allotment packet's pages, not which free comes first,
  // because Units and internal interfaces (Packet engine) has a released packet wait
  // for every response that was queued when it came.
  task automatic model_p16();
    int front;
    int back;
    packet_t early;
    packet_t early_loan;
    packet_t late;
    start_test("p16_release_out_of_order");
    strict = 1'b0;
    back = index_of(0, 1, 1'b1);
    front = index_of(0, 2, 1'b1);
    memory[back] = in_context(1024);
    memory[front] = in_context(512);
    other(OTHER_IN_QUEUE, back, 3, 1024);
    other(OTHER_IN_QUEUE, front, 3, 512);
    other(OTHER_IN_QUEUE, front, 3, 400);
    settle();
    watch_start();
    late = slot_of(memory[back], memory[back].packet_head);
    early = slot_of(memory[front], memory[front].packet_head);
    early_loan = slot_of(memory[front], ~memory[front].packet_head);
    watch(late, 1'b1);
    watch(early, 1'b1);
    watch(early_loan, 1'b0);
    owe_allot(2, early);
    hold_tx(1'b1);

    send(device_tp(0, 2, 1, TP_ACK, 0, 1, 0), 0);
    send(device_tp(0, 1, 1, TP_ACK, 0, 1, 0), 0);
    cycles(60);
    send(device_tp(0, 1, 1, TP_ACK, 1, 0, 0), 0);
    cycles(60);
    disable_in(front);
    hand_over(front, early, 0);
    hand_over(front, early_loan, 2);
    cycles(300);
    if (allot_returned != 0)
      fail("allotment count returned while the TX path is held");

    // endpoint 2's data packet only, then endpoint 1's
    tx_send(1);
    cycles(300);
    tx_send(1);
    hold_tx(1'b0);
    settle();
    watch_stop();
    check_all_freed(1, 2);
    expect_stream(back, "DP(0)");
    expect_stream(front, "DP(0)");
    forget();
    end_test();
  endtask

  // The allotment count that a disable hands over alone comes back only after the
  // allotment packet is freed, although the loan packet ahead of it is sent first.
  // On a second endpoint the disable hands over a loan packet that has no data packet
  // with the count, which must still wait for the allotment packet that an ACK freed.
  task automatic model_p17();
    int alone;
    int with_loan;
    packet_t old;
    packet_t loan;
    packet_t allot;
    packet_t acked;
    packet_t dropped;
    start_test("p17_allotment_after_pages");
    strict = 1'b0;
    alone = index_of(0, 1, 1'b1);
    with_loan = index_of(0, 2, 1'b1);
    memory[alone] = in_context(1024);
    memory[with_loan] = in_context(768);

    // the loan packet becomes the head and a later packet takes the allotment
    other(OTHER_IN_QUEUE, alone, 3, 1024);
    other(OTHER_IN_QUEUE, alone, 3, 512);
    settle();
    old = slot_of(memory[alone], memory[alone].packet_head);
    send(device_tp(0, 1, 1, TP_ACK, 0, 1, 0), 0);
    settle();
    send(device_tp(0, 1, 1, TP_ACK, 1, 0, 0), 0);
    settle();
    if (chain_count[old.first_page] != 0 || memory[alone].allot_used)
      fail("allotment packet not freed by an ACK after its data packet was sent");
    other(OTHER_IN_QUEUE, alone, 3, 600);
    other(OTHER_IN_QUEUE, with_loan, 3, 768);
    other(OTHER_IN_QUEUE, with_loan, 3, 256);
    settle();
    all_seen.delete();
    watch_start();
    loan = slot_of(memory[alone], memory[alone].packet_head);
    allot = slot_of(memory[alone], ~memory[alone].packet_head);
    acked = slot_of(memory[with_loan], memory[with_loan].packet_head);
    dropped = slot_of(memory[with_loan], ~memory[with_loan].packet_head);
    if (!loan.flag || allot.flag)
      fail("endpoint 1 does not queue its loan packet ahead of its allotment packet");
    watch(loan, 1'b1);
    watch(allot, 1'b1);
    watch(acked, 1'b1);
    watch(dropped, 1'b0);
    owe_allot(4, allot);
    owe_allot(3, acked);
    hold_tx(1'b1);

    send(device_tp(0, 1, 1, TP_ACK, 1, 1, 0), 0);
    send(device_tp(0, 2, 1, TP_ACK, 0, 1, 0), 0);
    cycles(60);
    send(device_tp(0, 1, 1, TP_ACK, 2, 1, 0), 0);
    cycles(60);
    send(device_tp(0, 2, 1, TP_ACK, 1, 0, 0), 0);
    send(device_tp(0, 1, 1, TP_ACK, 3, 0, 0), 0);
    cycles(100);
    disable_in(with_loan);
    hand_over(with_loan, dropped, 3);
    disable_in(alone);
    hand_over(alone, '0, 4);
    cycles(300);
    if (allot_returned != 0)
      fail("allotment counts returned while the TX path is held");

    // the loan packet's data packet, then endpoint 2's, then the allotment packet's
    tx_send(1);
    cycles(300);
    if (allot_returned != 0)
      fail($sformatf("%0d allotment pages returned after the loan packet's data packet alone",
                     allot_returned));
    tx_send(1);
    cycles(300);
    if (allot_returned > 3)
      fail("allotment count of endpoint 1 returned while its allotment packet's data packet is queued");
    tx_send(1);
    hold_tx(1'b0);
    settle();
    watch_stop();
    check_all_freed(2, 7);
    expect_stream(alone, "DP(1) DP(2)");
    expect_stream(with_loan, "DP(0)");
    forget();
    end_test();
  endtask

  // Port P held while 25 packets are handed over, each with pages of its own and none
  // waiting for a data packet. The first is taken at once and its read waits at port P, so
  // the other 24 fill the release table. Nothing may be freed until port P opens, and then
  // every packet exactly once, with its loan and its allotment count.
  localparam int TABLE_FILL = 25;

  task automatic model_p18();
    packet_t packets [TABLE_FILL];
    int index [TABLE_FILL];
    int allot [TABLE_FILL];
    int pages;
    int loans;
    int counts;
    start_test("p18_release_table_full");
    strict = 1'b0;
    watch_start();
    pages = 0;
    loans = 0;
    counts = 0;
    for (int k = 0; k < TABLE_FILL; k++) begin
      packets[k] = '0;
      packets[k].complete = 1'b1;
      packets[k].flag = (k % 6 == 5);
      packets[k].length = 11'(256 * (k % 4 + 1));
      packets[k].first_page = 7'(page_alloc_chain(k % 4 + 1));
      index[k] = index_of(k / 8, k % 8 + 1, 1'b1);
      allot[k] = (k % 6 == 2) ? k % 4 + 1 : 0;
      watch(packets[k], 1'b0);
      if (allot[k] != 0)
        owe_allot(allot[k], packets[k]);
      pages += k % 4 + 1;
      loans += int'(packets[k].flag);
      counts += allot[k];
    end

    force p_req_ready = 1'b0;
    for (int k = 0; k < TABLE_FILL; k++)
      hand_over(index[k], packets[k], allot[k]);
    cycles(200);
    if (!p_req_valid || p_req_write || int'(p_req_index) != index[0])
      fail("bench: the first handed-over packet is not waiting at port P");
    check_none_freed(pages, "while port P is held");

    release p_req_ready;
    cycles(40 * TABLE_FILL);
    settle();
    watch_stop();
    if (free_order.size() != TABLE_FILL)
      fail($sformatf("%0d frees after port P opened, expected %0d", free_order.size(), TABLE_FILL));
    check_all_freed(loans, counts);
    forget();
    end_test();
  endtask

  // An allotment packet freed by an ACK while its data packet waits gets the count of the
  // endpoint's disable, which closes its entry. The endpoint is then enabled again and the
  // same happens to the allotment packet of the new setting, so the second count must join
  // the second packet and each count come back after its own packet's pages. Packets of
  // other endpoints, handed over ahead of them and each waiting for its own data packet,
  // put the first packet in table slot `fillers` and the second one above it.
  task automatic model_p19(int fillers);
    packet_t filler [$];
    packet_t first;
    packet_t second;
    int index;
    start_test($sformatf("p19_second_setting_count_slot_%0d", fillers));
    strict = 1'b0;
    memory[IN1] = in_context(1024);
    other(OTHER_IN_QUEUE, IN1, 3, 1024);
    for (int k = 0; k < fillers; k++) begin
      index = index_of(0, k + 2, 1'b1);
      memory[index] = in_context(256);
      other(OTHER_IN_QUEUE, index, 3, 256);
    end
    settle();
    watch_start();
    first = slot_of(memory[IN1], memory[IN1].packet_head);
    watch(first, 1'b1);
    owe_allot(4, first);
    for (int k = 0; k < fillers; k++) begin
      index = index_of(0, k + 2, 1'b1);
      filler.push_back(slot_of(memory[index], memory[index].packet_head));
      watch(filler[k], 1'b1);
      owe_allot(1, filler[k]);
    end
    hold_tx(1'b1);

    // Data packets of the fillers and of the first packet
    for (int k = 0; k < fillers; k++)
      send(device_tp(0, k + 2, 1, TP_ACK, 0, 1, 0), 0);
    send(device_tp(0, 1, 1, TP_ACK, 0, 1, 0), 0);
    cycles(60 + 20 * fillers);
    for (int k = 0; k < fillers; k++) begin
      index = index_of(0, k + 2, 1'b1);
      disable_in(index);
      hand_over(index, filler[k], 1);
    end

    // First setting
    send(device_tp(0, 1, 1, TP_ACK, 1, 0, 0), 0);
    cycles(60);
    if (!memory[IN1].allot_used || memory[IN1].packet_count != 2'd0)
      fail("ACK of the first setting's packet did not take effect while its data packet is queued");
    disable_in(IN1);
    hand_over(IN1, '0, 4);

    // Second setting
    other_write(IN1, in_context(512));
    other(OTHER_IN_QUEUE, IN1, 3, 512);
    cycles(40);
    second = slot_of(memory[IN1], memory[IN1].packet_head);
    if (memory[IN1].packet_count != 2'd1 || second.flag)
      fail("bench: the second setting has no allotment packet");
    watch(second, 1'b1);
    owe_allot(2, second);
    send(device_tp(0, 1, 1, TP_ACK, 0, 1, 0), 0);
    cycles(60);
    send(device_tp(0, 1, 1, TP_ACK, 1, 0, 0), 0);
    cycles(60);
    if (!memory[IN1].allot_used || memory[IN1].packet_count != 2'd0)
      fail("ACK of the second setting's packet did not take effect while its data packet is queued");
    disable_in(IN1);
    hand_over(IN1, '0, 2);
    cycles(300);
    check_none_freed(fillers + 6, "while the TX path is held");

    tx_send(fillers + 2);
    hold_tx(1'b0);
    settle();
    watch_stop();
    check_all_freed(0, fillers + 6);
    expect_stream(IN1, "DP(0) DP(0)");
    forget();
    end_test();
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    string which;
    if (!$value$plusargs("test=%s", which))
      which = "all";
    cycles(2);
    if (which == "all" || which == "out_rules") test_out_rules();
    if (which == "all" || which == "out_zero_length") test_out_zero_length();
    if (which == "all" || which == "out_zero_length_payload") test_out_zero_length_payload();
    if (which == "all" || which == "setup") test_setup();
    if (which == "all" || which == "in_rules") test_in_rules();
    if (which == "all" || which == "misc") test_misc();
    if (which == "all" || which == "mixed_dispositions") test_mixed_dispositions();
    if (which == "all" || which == "late_reports") test_late_reports();
    if (which == "all" || which == "erdy") test_erdy();
    if (which == "all" || which == "back_to_back") test_back_to_back();
    if (which == "all" || which == "latency") test_latency();
    if (which == "all" || which == "sustained_tps") test_sustained();
    if (which == "all" || which == "stress") test_stress(1'b0);
    if (which == "all" || which == "stress_stalls") test_stress(1'b1);
    if (which == "all" || which == "link_down") test_link_down();
    if (which == "all" || which == "core_reset") test_core_reset();
    if (which == "all" || which == "queue_full") test_queue_full();
    if (which == "all" || which == "model") begin
      model_p1();
      model_p2();
      model_p3();
      model_p4();
      model_p5();
      model_p6();
      model_p7();
      model_p8();
      model_p9();
      model_p10();
      model_p11();
      model_p12();
      model_p13();
      model_p14();
      model_p15();
      model_p16();
      model_p17();
      model_p18();
      for (int fillers = 0; fillers <= 8; fillers++)
        model_p19(fillers);
    end
    $display("tests: %0d passed, %0d failed", tests_passed, tests_failed);
    if (errors == 0 && tests_failed == 0 && tests_passed != 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("watchdog: simulation did not finish");
    $display("FAIL");
    $finish;
  end

endmodule
