// Packet engine. Each header from the RX path is looked up in the address
// demultiplexer, and a header for a device endpoint takes one read-modify-write
// of its context on port P, where the protocol rules are applied and the
// response is queued for the TX path. An OUT data packet with payload owes a
// second, short update at its end of packet report, which completes or frees
// the reserved slot, advances S, decides whether an ERDY is owed and queues the
// response. Headers start in link order, and a header may start ahead of an
// owed end of packet update only when it is for another context.
module vhub_packet_engine
  import vhub_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         link_down,
  input  logic         bus_step,

  // Headers, dispositions and end of packet reports (RX path)
  input  logic         hdr_valid,
  input  logic [63:0]  hdr_word0,
  input  logic [63:0]  hdr_word1,
  output logic         header_full,
  output logic         disp_valid,
  output logic [1:0]   disp_kind,
  input  logic         eop_valid,
  input  logic [6:0]   eop_first_page,
  input  logic [2:0]   eop_page_count,
  input  logic [10:0]  eop_length,
  input  logic         eop_error,
  input  logic         eop_aborted,

  // Address demultiplexer
  output logic [19:0]  lookup_route,
  output logic [6:0]   lookup_address,
  output logic [3:0]   lookup_endpoint,
  output logic         lookup_dir_in,
  input  logic         lookup_device_hit,
  input  logic         lookup_hub_hit,
  input  logic [7:0]   lookup_index,
  output logic [2:0]   reverse_device,
  input  logic [19:0]  reverse_route,
  input  logic [6:0]   reverse_address,

  // Hub emulation
  output logic         hub_pkt_valid,
  output logic [63:0]  hub_pkt_word0,
  output logic [63:0]  hub_pkt_word1,

  // Context port P
  output logic         p_req_valid,
  input  logic         p_req_ready,
  output logic         p_req_write,
  output logic [7:0]   p_req_index,
  output logic [127:0] p_req_context,
  output logic         p_req_free,
  output logic [6:0]   p_req_free_page,
  output logic [2:0]   p_req_free_count,
  output logic         p_req_loan_return,
  input  logic         p_resp_valid,
  input  logic [127:0] p_resp_context,

  // ERDY requests from the context pipeline
  input  logic         erdy_valid,
  input  logic [7:0]   erdy_index,
  input  logic [4:0]   erdy_nump,
  output logic         erdy_ready,

  // Response queue to the TX path
  input  logic         pool_sending,
  output logic         resp_valid,
  input  logic         resp_ready,
  output logic [63:0]  resp_word0,
  output logic [63:0]  resp_word1,
  output logic [1:0]   resp_source,
  output logic [6:0]   resp_first_page,
  output logic [10:0]  resp_length,

  // Data packets of the context that the message port disables, and the
  // packets that it drops while one of them is queued or being sent
  input  logic [7:0]   drain_index,
  output logic         drain_sending,
  input  logic         release_valid,
  input  logic [7:0]   release_index,
  input  logic [6:0]   release_page,
  input  logic [2:0]   release_count,
  input  logic         release_loan,
  input  logic [2:0]   release_allot,
  output logic [2:0]   allot_return
);

  // Header classes
  localparam logic [2:0] CLASS_DROP = 3'd0;
  localparam logic [2:0] CLASS_HUB = 3'd1;
  localparam logic [2:0] CLASS_OUT = 3'd2;
  localparam logic [2:0] CLASS_IN_ACK = 3'd3;
  localparam logic [2:0] CLASS_PING = 3'd4;
  localparam logic [2:0] CLASS_STATUS = 3'd5;

  // What an owed end of packet report does
  localparam logic [1:0] OWE_NONE = 2'd0;     // nothing (no context, or cut by a link reset)
  localparam logic [1:0] OWE_STALL = 2'd1;    // update: none, queue STALL
  localparam logic [1:0] OWE_REFUSED = 2'd2;  // update: NRDY or ACK, ERDY owed when needed
  localparam logic [1:0] OWE_POOL = 2'd3;     // update: complete or free the reserved slot

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_READ = 2'd1;
  localparam logic [1:0] STATE_WAIT = 2'd2;
  localparam logic [1:0] STATE_WRITE = 2'd3;

  localparam int FIFO_DEPTH = 4;
  localparam int QUEUE_DEPTH = 16;
  localparam int OPEN_REQUESTS = 10;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = QUEUE_BITS + 1;
  localparam int HISTORY = 8;
  localparam int ERDY_ENTRIES = QUEUE_DEPTH - OPEN_REQUESTS;
  localparam int RELEASE_DEPTH = 24;
  localparam int RELEASE_BITS = $clog2(RELEASE_DEPTH);

  // Route, address, endpoint and direction of a request, as its response carries them
  typedef struct packed {
    logic        dir_in;
    logic [3:0]  endpoint;
    logic [6:0]  address;
    logic [19:0] route;
  } target_t;

  // A parsed header with its lookup
  typedef struct packed {
    logic        stale;
    logic [52:0] word0;
    logic [10:0] length;
    logic [2:0]  kind;
    logic        context_op;
    logic        disp_due;
    logic        hub_setup;
    logic        setup;
    logic [7:0]  index;
    logic [4:0]  seq_prev;
  } request_t;

  typedef struct packed {
    logic [52:0] word0;
    logic [10:0] length;
    logic        disp_due;
  } fifo_entry_t;

  // Owed end of packet report
  typedef struct packed {
    logic [1:0]  owe;
    logic        quiet;
    target_t     target;
    logic [7:0]  index;
    logic        slot;
    logic        setup;
    logic [10:0] length;
    logic        nrdy;
    logic        retry;
    logic        eop_seen;
    logic [6:0]  eop_page;
    logic [2:0]  eop_count;
    logic [10:0] eop_length;
    logic        eop_error;
    logic        eop_aborted;
  } owed_t;

  // Pages of a packet that no context holds, freed once its data packets are sent, and
  // the allotment count that an endpoint disable kept for them
  typedef struct packed {
    logic [7:0]  index;
    logic [6:0]  page;
    logic [2:0]  count;
    logic        loan;
    logic [2:0]  allot;
  } release_t;

  typedef struct packed {
    logic [52:0] word0;
    logic [1:0]  source;
    logic [6:0]  first_page;
    logic [10:0] length;
    logic        erdy;
    logic [7:0]  index;
  } entry_t;

  function automatic logic [52:0] tp_word(target_t target, logic [3:0] subtype, logic [4:0] seq,
                                          logic [4:0] nump, logic retry);
    header_t h;
    h = '0;
    h.kind = TYPE_TP;
    h.route = target.route;
    h.address = target.address;
    h.subtype = subtype;
    h.endpoint = target.endpoint;
    h.dir_in = target.dir_in;
    h.seq = seq;
    h.nump = nump;
    h.retry = retry;
    return h[52:0];
  endfunction

  function automatic entry_t tp_entry(target_t target, logic [3:0] subtype, logic [4:0] seq,
                                      logic [4:0] nump, logic retry);
    entry_t e;
    e = '0;
    e.word0 = tp_word(target, subtype, seq, nump, retry);
    return e;
  endfunction

  function automatic entry_t dph_entry(target_t target, logic [4:0] seq, packet_t packet,
                                       logic [7:0] index);
    header_t h;
    entry_t e;
    h = '0;
    h.kind = TYPE_DPH;
    h.route = target.route;
    h.address = target.address;
    h.endpoint = target.endpoint;
    h.dir_in = 1'b1;
    h.seq = seq;
    e.word0 = h[52:0];
    e.source = 2'd1;
    e.first_page = packet.first_page;
    e.length = packet.length;
    e.erdy = 1'b0;
    e.index = index;
    return e;
  endfunction

  function automatic logic [4:0] seq_of(logic [52:0] word0);
    header_t h;
    h = {11'd0, word0};
    return h.seq;
  endfunction

  function automatic target_t target_of(logic [52:0] word0);
    header_t h;
    target_t t;
    h = {11'd0, word0};
    t.dir_in = h.dir_in;
    t.endpoint = h.endpoint;
    t.address = h.address;
    t.route = h.route;
    return t;
  endfunction

  // --------------------------------------------------------------------------
  // Header FIFO
  // --------------------------------------------------------------------------
  fifo_entry_t fifo [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_stale;
  fifo_entry_t fifo_in;
  logic        fifo_due;
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [2:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;
  fifo_entry_t fifo_head;
  header_t     head_header;

  assign fifo_push = hdr_valid & (fifo_count != 3'(FIFO_DEPTH));
  assign header_full = (fifo_count == 3'(FIFO_DEPTH));
  assign fifo_head = fifo[fifo_read];
  assign head_header = {11'd0, fifo_head.word0};

  // A data packet header owes a disposition when it has a length, or when the
  // RX path flags payload after a length of 0 in bit 11 of word 1
  assign fifo_due = (hdr_word0[4:0] == TYPE_DPH) & ((hdr_word1[10:0] != 11'd0) | hdr_word1[11]);
  assign fifo_in = {hdr_word0[52:0], hdr_word1[10:0], fifo_due};

  always_ff @(posedge clk) begin
    if (fifo_push)
      fifo[fifo_write] <= fifo_in;
  end

  // A link reset marks every header already taken, so it is dropped
  always_ff @(posedge clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (reset)
        fifo_stale[i] <= 1'b0;
      else if (fifo_push & (fifo_write == 2'(i)))
        fifo_stale[i] <= link_down;
      else if (link_down)
        fifo_stale[i] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_push)
        fifo_write <= fifo_write + 2'd1;
      if (fifo_pop)
        fifo_read <= fifo_read + 2'd1;
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
    end
  end

  // --------------------------------------------------------------------------
  // Lookup stage
  // --------------------------------------------------------------------------
  logic        lookup_valid;
  request_t    lookup;
  request_t    lookup_next;
  logic        lookup_load;
  logic        take_header;
  logic        type_known;
  logic        device_class;

  assign lookup_route = head_header.route;
  assign lookup_address = head_header.address;
  assign lookup_endpoint = head_header.endpoint;
  assign lookup_dir_in = head_header.dir_in;

  assign type_known = (head_header.kind == TYPE_TP) | (head_header.kind == TYPE_DPH);
  assign device_class = type_known & ~lookup_hub_hit & lookup_device_hit;

  always_comb begin
    lookup_next.stale = fifo_stale[fifo_read] | link_down;
    lookup_next.word0 = fifo_head.word0;
    lookup_next.length = fifo_head.length;
    lookup_next.index = lookup_index;
    lookup_next.seq_prev = head_header.seq - 5'd1;
    lookup_next.setup = head_header.setup & (head_header.endpoint == 4'd0);
    lookup_next.disp_due = fifo_head.disp_due;
    lookup_next.hub_setup = (head_header.kind == TYPE_DPH) & head_header.setup
                          & (head_header.endpoint == 4'd0);
    lookup_next.kind = CLASS_DROP;
    if (type_known & lookup_hub_hit)
      lookup_next.kind = CLASS_HUB;
    else if (device_class & (head_header.kind == TYPE_DPH) & ~head_header.dir_in)
      lookup_next.kind = CLASS_OUT;
    else if (device_class & (head_header.kind == TYPE_TP) & (head_header.subtype == TP_ACK)
             & head_header.dir_in)
      lookup_next.kind = CLASS_IN_ACK;
    else if (device_class & (head_header.kind == TYPE_TP) & (head_header.subtype == TP_PING))
      lookup_next.kind = CLASS_PING;
    else if (device_class & (head_header.kind == TYPE_TP) & (head_header.subtype == TP_STATUS)
             & (head_header.endpoint == 4'd0))
      lookup_next.kind = CLASS_STATUS;
    lookup_next.context_op = (lookup_next.kind != CLASS_DROP) & (lookup_next.kind != CLASS_HUB);
  end

  assign lookup_load = (~lookup_valid | take_header) & (fifo_count != 3'd0);
  assign fifo_pop = lookup_load;

  always_ff @(posedge clk) begin
    if (reset)
      lookup_valid <= 1'b0;
    else if (lookup_load)
      lookup_valid <= 1'b1;
    else if (take_header)
      lookup_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (lookup_load)
      lookup <= lookup_next;
    else if (link_down)
      lookup.stale <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Owed end of packet reports, in disposition order
  // --------------------------------------------------------------------------
  owed_t      owed_first;
  owed_t      owed_second;
  owed_t      owed_first_next;
  owed_t      owed_second_next;
  logic [1:0] owed_valid;
  logic       owed_head;
  logic       owed_full;
  logic       owed_push;
  owed_t      owed_push_entry;
  logic       owed_pop;
  logic       owed_slot;
  owed_t      owed_entry;
  logic       owed_blocks;
  logic       eop_target;
  logic       eop_target_ok;
  owed_t      owed_now;
  owed_t      owed_later;

  assign owed_full = owed_valid[0] & owed_valid[1];
  assign owed_slot = owed_head ^ owed_valid[owed_head];
  assign owed_now = owed_head ? owed_second : owed_first;
  assign owed_later = owed_head ? owed_first : owed_second;

  // A header waits while an earlier packet of its context still owes its update
  assign owed_blocks = (owed_valid[0] & (owed_first.owe != OWE_NONE) & (owed_first.index == lookup.index))
                     | (owed_valid[1] & (owed_second.owe != OWE_NONE) & (owed_second.index == lookup.index));

  // Reports come in disposition order: the oldest entry that has none takes it
  always_comb begin
    eop_target = owed_head;
    eop_target_ok = 1'b0;
    if (owed_valid[owed_head] & ~owed_now.eop_seen) begin
      eop_target = owed_head;
      eop_target_ok = 1'b1;
    end else if (owed_valid[~owed_head] & ~owed_later.eop_seen) begin
      eop_target = ~owed_head;
      eop_target_ok = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      owed_valid <= 2'b00;
      owed_head <= 1'b0;
    end else begin
      if (owed_pop) begin
        owed_valid[owed_head] <= 1'b0;
        owed_head <= ~owed_head;
      end
      if (owed_push)
        owed_valid[owed_slot] <= 1'b1;
    end
  end

  function automatic owed_t owed_update(owed_t current, logic load, owed_t entry, logic report,
                                         logic [6:0] page, logic [2:0] count, logic [10:0] length,
                                         logic error, logic aborted, logic down);
    owed_t e;
    e = current;
    if (report) begin
      e.eop_seen = 1'b1;
      e.eop_page = page;
      e.eop_count = count;
      e.eop_length = length;
      e.eop_error = error;
      e.eop_aborted = aborted;
    end
    if (down)
      e.quiet = 1'b1;
    if (load)
      e = entry;
    return e;
  endfunction

  assign owed_first_next = owed_update(owed_first, owed_push & ~owed_slot, owed_entry,
                                       eop_valid & eop_target_ok & ~eop_target, eop_first_page,
                                       eop_page_count, eop_length, eop_error, eop_aborted, link_down);
  assign owed_second_next = owed_update(owed_second, owed_push & owed_slot, owed_entry,
                                        eop_valid & eop_target_ok & eop_target, eop_first_page,
                                        eop_page_count, eop_length, eop_error, eop_aborted, link_down);

  always_ff @(posedge clk) begin
    owed_first <= owed_first_next;
    owed_second <= owed_second_next;
  end

  // --------------------------------------------------------------------------
  // Sequencer: one context at a time on port P
  // --------------------------------------------------------------------------
  logic [1:0] state;
  logic       op_eop;
  request_t   header;
  logic       start_slot;
  logic       header_ready;
  logic       eop_ready;
  logic       take_eop;
  logic       eop_update;
  logic       eop_arriving;
  logic       eop_cut;
  logic [7:0] request_index;
  context_t   context_value;
  logic       free_valid;
  logic [6:0] free_page;
  logic [2:0] free_count;
  logic       loan_return;
  logic       op_release;
  logic       take_release;
  logic       release_ready;
  release_t   release_head;
  release_t   release_op;
  logic       release_head_disabled;
  logic       release_op_disabled;
  logic       repeat_wait;

  assign start_slot = (state == STATE_IDLE) | ((state == STATE_WRITE) & p_req_ready);
  assign header_ready = lookup_valid & ~(lookup.disp_due & owed_full)
                      & ~(lookup.context_op & ~lookup.stale & owed_blocks);
  // A report may start its update in the cycle it arrives
  assign eop_arriving = eop_valid & eop_target_ok & (eop_target == owed_head);
  assign eop_ready = owed_valid[owed_head] & (owed_now.eop_seen | eop_arriving);
  assign eop_cut = owed_now.eop_seen ? owed_now.eop_aborted : eop_aborted;
  assign take_release = start_slot & release_ready;
  assign take_header = start_slot & ~release_ready & header_ready;
  assign take_eop = start_slot & ~release_ready & ~header_ready & eop_ready;
  assign eop_update = (owed_now.owe == OWE_POOL) | ((owed_now.owe != OWE_NONE) & ~eop_cut);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      op_eop <= 1'b0;
      op_release <= 1'b0;
    end else begin
      case (state)
        STATE_READ: begin
          if (p_req_ready)
            state <= STATE_WAIT;
        end
        STATE_WAIT: begin
          if (p_resp_valid)
            state <= STATE_WRITE;
        end
        default: begin
          if (take_release) begin
            state <= STATE_READ;
            op_eop <= 1'b0;
            op_release <= 1'b1;
          end else if (take_header & lookup.context_op & ~lookup.stale) begin
            state <= STATE_READ;
            op_eop <= 1'b0;
            op_release <= 1'b0;
          end else if (take_eop & eop_update) begin
            state <= STATE_READ;
            op_eop <= 1'b1;
            op_release <= 1'b0;
          end else if (start_slot) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      header <= lookup;
      if (link_down)
        header.stale <= 1'b1;
      request_index <= lookup.index;
    end else begin
      if (take_eop)
        request_index <= owed_now.index;
      if (take_release)
        request_index <= release_head.index;
      if (link_down)
        header.stale <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_release) begin
      release_op <= release_head;
      release_op_disabled <= release_head_disabled;
    end
  end

  assign p_req_valid = (state == STATE_READ) | (state == STATE_WRITE);
  assign p_req_write = (state == STATE_WRITE);
  assign p_req_index = request_index;
  assign p_req_context = context_value;
  assign p_req_free = free_valid & (state == STATE_WRITE);
  assign p_req_free_page = free_page;
  assign p_req_free_count = free_count;
  assign p_req_loan_return = loan_return & (state == STATE_WRITE);

  // --------------------------------------------------------------------------
  // Protocol rules, applied in the cycle the context arrives
  // --------------------------------------------------------------------------
  logic       compute;
  context_t   read;
  context_t   next;
  header_t    request;
  target_t    target;
  logic       push;
  entry_t     push_entry;
  logic       disp_set;
  logic [1:0] disp_set_kind;
  logic       next_free_valid;
  logic [6:0] next_free_page;
  logic [2:0] next_free_count;
  logic       next_loan_return;
  logic [1:0] free_slots;
  logic [4:0] seq_next;
  logic       stall;
  logic       tail;
  packet_t    head_packet;
  packet_t    tail_packet;
  packet_t    other_packet;
  packet_t    slot_packet;
  logic       acknowledge;
  logic [1:0] count_after;
  logic       defer_free;
  logic       ack_release;
  logic       holds_loan;
  logic       holds_allot;

  assign compute = (state == STATE_WAIT) & p_resp_valid;
  assign read = p_resp_context;
  assign request = {11'd0, header.word0};
  assign target = op_eop ? owed_now.target : target_of(header.word0);
  assign free_slots = 2'd2 - read.packet_count;
  assign seq_next = read.seq + 5'd1;
  assign stall = ~read.configured | read.halted;
  assign tail = read.packet_head ^ read.packet_count[0];
  assign head_packet = read.packet_head ? read.packet1 : read.packet0;
  assign other_packet = read.packet_head ? read.packet0 : read.packet1;
  assign slot_packet = owed_now.slot ? read.packet1 : read.packet0;
  assign acknowledge = (header.seq_prev == read.seq) & (read.packet_count != 2'd0);
  assign count_after = read.packet_count - {1'b0, acknowledge};
  assign holds_loan = ((read.packet_count != 2'd0) & head_packet.flag)
                    | ((read.packet_count == 2'd2) & other_packet.flag);
  assign holds_allot = ((read.packet_count != 2'd0) & ~head_packet.flag)
                     | ((read.packet_count == 2'd2) & ~other_packet.flag);

  always_comb begin
    next = read;
    push = 1'b0;
    push_entry = tp_entry(target, TP_STALL, 5'd0, 5'd0, 1'b0);
    disp_set = 1'b0;
    disp_set_kind = 2'd0;
    owed_push_entry = '0;
    owed_push_entry.quiet = link_down;
    owed_push_entry.target = target;
    owed_push_entry.index = header.index;
    owed_push_entry.slot = tail;
    owed_push_entry.setup = header.setup;
    owed_push_entry.length = header.length;
    next_free_valid = 1'b0;
    next_free_page = head_packet.first_page;
    next_free_count = pages_for(head_packet.length);
    next_loan_return = 1'b0;
    tail_packet = '0;
    ack_release = 1'b0;
    if (op_release) begin
      // Pages of a dropped packet. Its allotment or loan flag clears with them, unless the
      // endpoint was disabled since, which cleared the flags, or a packet of the context now
      // holds the flag (the endpoint was disabled and enabled again).
      next_free_valid = (release_op.count != 3'd0);
      next_free_page = release_op.page;
      next_free_count = release_op.count;
      next_loan_return = release_op.loan;
      if (!release_op_disabled) begin
        if (release_op.loan)
          next.loan_used = read.loan_used & holds_loan;
        else
          next.allot_used = read.allot_used & holds_allot;
      end
    end else if (op_eop) begin
      // End of packet update
      if (owed_now.owe == OWE_POOL) begin
        // The endpoint may have been disabled and enabled again, or halted and released,
        // since the header, and the flag then stands for the stall
        next.arrival_stall = 1'b0;
        if (owed_now.eop_aborted | owed_now.eop_error | stall | read.arrival_stall
            | (owed_now.eop_length != owed_now.length)) begin
          next_free_valid = (owed_now.eop_count != 3'd0);
          next_free_page = owed_now.eop_page;
          next_free_count = owed_now.eop_count;
          next.packet_count = read.packet_count - {1'b0, read.packet_count != 2'd0};
          if (owed_now.slot)
            next.packet1.complete = 1'b0;
          else
            next.packet0.complete = 1'b0;
          push = ~owed_now.eop_aborted;
          if (stall | read.arrival_stall)
            push_entry = tp_entry(target, TP_STALL, 5'd0, 5'd0, 1'b0);
          else
            push_entry = tp_entry(target, TP_ACK, read.seq, {3'd0, free_slots} + 5'd1, 1'b1);
        end else begin
          tail_packet = slot_packet;
          tail_packet.complete = 1'b1;
          tail_packet.first_page = owed_now.eop_page;
          tail_packet.length = owed_now.eop_length;
          if (owed_now.slot)
            next.packet1 = tail_packet;
          else
            next.packet0 = tail_packet;
          next.seq = owed_now.setup ? 5'd1 : seq_next;
          next.erdy_pending = read.erdy_pending | (free_slots == 2'd0);
          push = 1'b1;
          push_entry = tp_entry(target, TP_ACK, next.seq, {3'd0, free_slots}, 1'b0);
        end
      end else if (owed_now.owe == OWE_STALL) begin
        push = 1'b1;
      end else begin
        push = 1'b1;
        if (owed_now.nrdy) begin
          next.erdy_pending = 1'b1;
          push_entry = tp_entry(target, TP_NRDY, 5'd0, 5'd0, 1'b0);
        end else begin
          next.erdy_pending = read.erdy_pending | (free_slots == 2'd0);
          push_entry = tp_entry(target, TP_ACK, read.seq, {3'd0, free_slots}, owed_now.retry);
        end
      end
    end else if (header.stale) begin
      // Cut by a link reset: written back unchanged
      disp_set = header.disp_due;
      owed_push_entry.owe = OWE_NONE;
    end else begin
      case (header.kind)
        CLASS_OUT: begin
          disp_set = header.disp_due;
          if (stall) begin
            owed_push_entry.owe = OWE_STALL;
            push = ~header.disp_due;
          end else if (header.length > read.max_packet) begin
            owed_push_entry.owe = OWE_REFUSED;
            owed_push_entry.retry = 1'b1;
          end else if (~header.setup & (request.seq != read.seq)) begin
            owed_push_entry.owe = OWE_REFUSED;
          end else if (read.packet_count == 2'd2) begin
            owed_push_entry.owe = OWE_REFUSED;
            owed_push_entry.nrdy = 1'b1;
          end else begin
            // Reserve the tail slot; a zero-length packet completes here
            owed_push_entry.owe = OWE_POOL;
            disp_set_kind = 2'd1;
            tail_packet.complete = ~header.disp_due;
            tail_packet.flag = header.setup;
            tail_packet.length = header.length;
            if (tail)
              next.packet1 = tail_packet;
            else
              next.packet0 = tail_packet;
            next.packet_count = read.packet_count + 2'd1;
            if (!header.disp_due) begin
              next.seq = header.setup ? 5'd1 : seq_next;
              next.erdy_pending = read.erdy_pending | (free_slots == 2'd1);
              push = 1'b1;
              push_entry = tp_entry(target, TP_ACK, next.seq, {3'd0, free_slots} - 5'd1, 1'b0);
            end
          end
          // A refused zero-length packet has its end here
          if (!header.disp_due && (owed_push_entry.owe == OWE_REFUSED)) begin
            push = 1'b1;
            if (owed_push_entry.nrdy) begin
              next.erdy_pending = 1'b1;
              push_entry = tp_entry(target, TP_NRDY, 5'd0, 5'd0, 1'b0);
            end else begin
              next.erdy_pending = read.erdy_pending | (free_slots == 2'd0);
              push_entry = tp_entry(target, TP_ACK, read.seq, {3'd0, free_slots},
                                    owed_push_entry.retry);
            end
          end
        end
        CLASS_IN_ACK: begin
          if (stall) begin
            push = 1'b1;
          end else if ((request.seq == read.seq) | (header.seq_prev == read.seq)) begin
            if (acknowledge) begin
              next_free_valid = ~defer_free;
              next_loan_return = head_packet.flag & ~defer_free;
              ack_release = defer_free;
              if (head_packet.flag)
                next.loan_used = defer_free;
              else
                next.allot_used = defer_free;
              if (read.packet_head)
                next.packet1.complete = 1'b0;
              else
                next.packet0.complete = 1'b0;
              next.packet_head = ~read.packet_head;
              next.packet_count = count_after;
              next.seq = seq_next;
            end
            if (request.nump != 5'd0) begin
              push = 1'b1;
              if (count_after == 2'd0) begin
                next.erdy_pending = 1'b1;
                push_entry = tp_entry(target, TP_NRDY, 5'd0, 5'd0, 1'b0);
              end else if (acknowledge) begin
                push_entry = dph_entry(target, seq_next, other_packet, header.index);
              end else begin
                push_entry = dph_entry(target, read.seq, head_packet, header.index);
              end
            end
          end
        end
        CLASS_PING: begin
          push = read.configured;
          push_entry = tp_entry(target, TP_PING_RESPONSE, 5'd0, 5'd0, 1'b0);
        end
        default: begin
          push = 1'b1;
          if (!stall)
            push_entry = tp_entry(target, TP_ACK, request.seq, 5'd0, 1'b0);
        end
      endcase
    end
  end

  // An IN ACK takes effect at once, but the packet that it frees keeps its pages
  // and its allotment or loan while a data packet of it may still be queued or
  // being sent, because the TX path reads the payload from the pool. The packet
  // then waits in the release table.
  assign defer_free = repeat_wait;

  // Write-back and free registers
  always_ff @(posedge clk) begin
    if (compute) begin
      context_value <= next;
      free_page <= next_free_page;
      free_count <= next_free_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
      loan_return <= 1'b0;
    end else if (compute) begin
      free_valid <= next_free_valid;
      loan_return <= next_loan_return;
    end
  end

  // Deferred frees of IN ACKs, one cycle after the rules
  logic       ack_release_valid;
  release_t   ack_release_entry;

  always_ff @(posedge clk) begin
    if (reset)
      ack_release_valid <= 1'b0;
    else
      ack_release_valid <= compute & ~op_release & ~op_eop & ~header.stale & ack_release;
  end

  always_ff @(posedge clk) begin
    if (compute) begin
      ack_release_entry.index <= header.index;
      ack_release_entry.page <= head_packet.first_page;
      ack_release_entry.count <= pages_for(head_packet.length);
      ack_release_entry.loan <= head_packet.flag;
      ack_release_entry.allot <= 3'd0;
    end
  end

  // Headers without a context, and reports without an update, are handled in the start slot
  always_comb begin
    owed_push = 1'b0;
    owed_pop = 1'b0;
    if (compute) begin
      owed_push = ~op_eop & ~op_release & disp_set;
      owed_pop = op_eop;
    end
    if (take_header & ~(lookup.context_op & ~lookup.stale))
      owed_push = lookup.disp_due;
    if (take_eop & ~eop_update)
      owed_pop = 1'b1;
  end

  // A header without a context owes a report that has nothing to do
  logic        start_owed;

  assign start_owed = take_header & ~(lookup.context_op & ~lookup.stale);
  assign owed_entry = compute ? owed_push_entry : '0;

  // Disposition and hub outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      disp_valid <= 1'b0;
      disp_kind <= 2'd0;
      hub_pkt_valid <= 1'b0;
    end else begin
      disp_valid <= 1'b0;
      hub_pkt_valid <= 1'b0;
      if (compute & ~op_eop & ~op_release & disp_set) begin
        disp_valid <= 1'b1;
        disp_kind <= disp_set_kind;
      end
      if (start_owed) begin
        disp_valid <= lookup.disp_due;
        disp_kind <= ((lookup.kind == CLASS_HUB) & lookup.hub_setup & ~lookup.stale) ? 2'd2 : 2'd0;
        hub_pkt_valid <= (lookup.kind == CLASS_HUB) & ~lookup.stale;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_owed) begin
      hub_pkt_word0 <= {11'd0, lookup.word0};
      hub_pkt_word1 <= {53'd0, lookup.length};
    end
  end

  // --------------------------------------------------------------------------
  // ERDY requests and their replay after a link reset
  // --------------------------------------------------------------------------
  logic       erdy_held;
  logic [7:0] erdy_held_index;
  logic [4:0] erdy_held_nump;
  logic [HISTORY-1:0] history_valid;
  logic [7:0] history_index [HISTORY];
  logic [4:0] history_nump [HISTORY];
  logic [2:0] history_next;
  logic       replay;
  logic [2:0] replay_slot;
  logic       erdy_push;
  logic       erdy_from_replay;
  logic [7:0] erdy_push_index;
  logic [4:0] erdy_push_nump;
  logic       queue_room;
  logic       erdy_room;
  target_t    erdy_target;
  entry_t     erdy_entry;

  assign erdy_ready = ~erdy_held;
  assign erdy_from_replay = replay & history_valid[replay_slot];
  assign erdy_push_index = erdy_from_replay ? history_index[replay_slot] : erdy_held_index;
  assign erdy_push_nump = erdy_from_replay ? history_nump[replay_slot] : erdy_held_nump;
  assign reverse_device = erdy_push_index[7:5];
  assign erdy_target = {erdy_push_index[0], erdy_push_index[4:1], reverse_address, reverse_route};
  always_comb begin
    erdy_entry = tp_entry(erdy_target, TP_ERDY, 5'd0, erdy_push_nump, 1'b0);
    erdy_entry.erdy = 1'b1;
  end
  // ERDYs use the cycles in which no context response can arrive
  assign erdy_push = ~link_down & (state != STATE_WAIT) & erdy_room
                   & (erdy_from_replay | (~replay & erdy_held));

  always_ff @(posedge clk) begin
    if (reset) begin
      erdy_held <= 1'b0;
    end else if (erdy_valid & ~erdy_held) begin
      erdy_held <= 1'b1;
    end else if (erdy_push & ~erdy_from_replay) begin
      erdy_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (erdy_valid & ~erdy_held) begin
      erdy_held_index <= erdy_index;
      erdy_held_nump <= erdy_nump;
    end
  end

  // ERDYs queued before a link reset are sent again after it. At most eight
  // can be queued and not yet sent: six in the response queue and two whose
  // words wait in the TX path's handoff and the link port's registers. Replay
  // is set for the whole of link_down, so no new ERDY is pushed in the cycle in
  // which it falls, where its history write would replace an entry still owed.
  always_ff @(posedge clk) begin
    if (reset) begin
      replay <= 1'b0;
      replay_slot <= 3'd0;
      history_next <= 3'd0;
      history_valid <= '0;
    end else begin
      if (link_down) begin
        replay <= 1'b1;
        replay_slot <= 3'd0;
      end else if (replay & (~history_valid[replay_slot] | erdy_push)) begin
        replay_slot <= replay_slot + 3'd1;
        if (replay_slot == 3'(HISTORY - 1))
          replay <= 1'b0;
      end
      if (erdy_push & ~erdy_from_replay) begin
        history_valid[history_next] <= 1'b1;
        history_next <= history_next + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (erdy_push & ~erdy_from_replay) begin
      history_index[history_next] <= erdy_held_index;
      history_nump[history_next] <= erdy_held_nump;
    end
  end

  // --------------------------------------------------------------------------
  // Response queue. Every request that the host holds open may still owe one
  // response, so ERDYs take at most ERDY_ENTRIES entries and OPEN_REQUESTS stay
  // free for responses. A protocol response then finds the queue full only when
  // the host keeps more requests open than that, and is dropped.
  // --------------------------------------------------------------------------
  entry_t     queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [COUNT_BITS-1:0] queue_count;
  logic       queue_push;
  logic       queue_pop;
  entry_t     queue_in;
  entry_t     queue_head;
  logic       quiet_now;
  logic [2:0] erdy_queued;
  logic [QUEUE_DEPTH-1:0] queue_live;
  logic [7:0] sent_index;
  logic [4:0] sent_seq;
  logic       repeat_match;

  assign queue_room = (queue_count != COUNT_BITS'(QUEUE_DEPTH));
  assign erdy_room = queue_room & (erdy_queued != 3'(ERDY_ENTRIES));
  assign quiet_now = op_eop ? owed_now.quiet : header.stale;
  assign queue_push = ~link_down & queue_room & ((compute & push & ~quiet_now) | erdy_push);
  assign queue_in = (state == STATE_WAIT) ? push_entry : erdy_entry;
  assign queue_pop = resp_valid & resp_ready;
  assign queue_head = queue[queue_read];

  always_ff @(posedge clk) begin
    if (queue_push)
      queue[queue_write] <= queue_in;
  end

  always_ff @(posedge clk) begin
    if (reset | link_down) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      erdy_queued <= 3'd0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 1'b1;
      if (queue_pop)
        queue_read <= queue_read + 1'b1;
      queue_count <= queue_count + COUNT_BITS'(queue_push) - COUNT_BITS'(queue_pop);
      erdy_queued <= erdy_queued + 3'(erdy_push) - 3'(queue_pop & queue_head.erdy);
    end
  end

  // Data packets queued or being sent, which an ACK must not free
  always_ff @(posedge clk) begin
    if (reset | link_down) begin
      queue_live <= '0;
    end else begin
      if (queue_pop)
        queue_live[queue_read] <= 1'b0;
      if (queue_push)
        queue_live[queue_write] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      sent_index <= queue_head.index;
      sent_seq <= seq_of(queue_head.word0);
    end
  end

  // One compare per entry, through a copy of the entry (Icarus cannot elaborate a
  // member select on an element of the struct array)
  logic [QUEUE_DEPTH-1:0] entry_match;
  logic [QUEUE_DEPTH-1:0] drain_match;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry_match
    entry_t entry;

    assign entry = queue[i];
    assign entry_match[i] = queue_live[i] & (entry.source == 2'd1) & (entry.index == header.index)
                          & (seq_of(entry.word0) == header.seq_prev);
    assign drain_match[i] = queue_live[i] & (entry.source == 2'd1) & (entry.index == drain_index);
  end

  assign repeat_match = (pool_sending & (sent_index == header.index) & (sent_seq == header.seq_prev))
                      | (|entry_match);

  always_ff @(posedge clk) begin
    if (reset)
      repeat_wait <= 1'b0;
    else
      repeat_wait <= repeat_match & (header.kind == CLASS_IN_ACK);
  end

  // --------------------------------------------------------------------------
  // Release table. A packet that no context holds any more waits here until no
  // data packet of it is left in the response queue and the TX path no longer
  // sends its payload, so nothing still reads its pages. An entry counts the data
  // packets of its own first page that were queued when it came, and a link reset,
  // which empties the response queue and the TX path, ends every wait. Any entry
  // whose wait has ended takes the next slot of port P ahead of any header: a
  // read-modify-write of its context that frees the pages and returns the loan.
  // The table holds the most entries that legal input can give (units document,
  // Release of dropped packets).
  // --------------------------------------------------------------------------
  release_t   release_entry [RELEASE_DEPTH];
  logic [RELEASE_DEPTH-1:0] release_held;
  logic [RELEASE_DEPTH-1:0] release_armed;
  logic [RELEASE_DEPTH-1:0] release_open;
  logic [RELEASE_DEPTH-1:0] release_disabled;
  logic [COUNT_BITS-1:0] release_ahead [RELEASE_DEPTH];
  logic [RELEASE_DEPTH-1:0] release_free_one;
  logic [RELEASE_DEPTH-1:0] release_take_one;
  logic [RELEASE_DEPTH-1:0] release_joins;
  logic [RELEASE_DEPTH-1:0] open_match;
  logic [RELEASE_BITS-1:0] release_take;
  logic       message_release;
  release_t   message_entry;
  logic       message_take;
  logic       allot_join;
  logic       release_push;
  release_t   release_in;
  logic       in_open;
  logic [QUEUE_DEPTH-1:0] page_queued;
  logic       head_page_pop;
  logic [COUNT_BITS-1:0] ahead_in;
  logic [6:0] sent_page;
  logic [2:0] allot_done;
  logic [2:0] allot_pending;

  function automatic logic [RELEASE_DEPTH-1:0] lowest_set(logic [RELEASE_DEPTH-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  function automatic logic [RELEASE_BITS-1:0] slot_of_bit(logic [RELEASE_DEPTH-1:0] onehot);
    logic [RELEASE_BITS-1:0] slot;
    slot = '0;
    for (int i = 0; i < RELEASE_DEPTH; i++)
      if (onehot[i])
        slot = slot | RELEASE_BITS'(i);
    return slot;
  endfunction

  // Packets dropped by an endpoint disable, seen once in each bus cycle
  always_ff @(posedge clk) begin
    if (reset)
      message_release <= 1'b0;
    else if (bus_step & release_valid)
      message_release <= 1'b1;
    else if (~ack_release_valid)
      message_release <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (bus_step & release_valid) begin
      message_entry.index <= release_index;
      message_entry.page <= release_page;
      message_entry.count <= release_count;
      message_entry.loan <= release_loan;
      message_entry.allot <= release_allot;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop)
      sent_page <= queue_head.first_page;
  end

  // An allotment count joins the entry of the packet that holds the allotment, which
  // is then the only open entry of the context. A count on its own with no such entry
  // waits for nothing.
  assign message_take = ~ack_release_valid & message_release;
  for (genvar i = 0; i < RELEASE_DEPTH; i++) begin : g_open_match
    release_t slot;

    assign slot = release_entry[i];
    assign open_match[i] = release_held[i] & release_open[i] & ~release_take_one[i]
                         & (slot.index == message_entry.index);
  end
  assign allot_join = message_take & (message_entry.allot != 3'd0) & (open_match != '0);
  assign release_joins = allot_join ? lowest_set(open_match) : '0;

  always_comb begin
    release_in = ack_release_valid ? ack_release_entry : message_entry;
    if (allot_join)
      release_in.allot = 3'd0;
  end
  assign release_push = ack_release_valid
                      | (message_take & ~(allot_join & (message_entry.count == 3'd0) & ~message_entry.loan));

  // An allotment packet that an ACK frees, or that a disable hands over before its
  // last pass, is open for the count that the disable's last pass sends
  assign in_open = ack_release_valid ? ~ack_release_entry.loan
                                     : (~message_entry.loan & (message_entry.allot == 3'd0));

  // Data packets of the new entry's pages still queued
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_page_queued
    entry_t entry;

    assign entry = queue[i];
    assign page_queued[i] = queue_live[i] & (entry.source == 2'd1) & (entry.first_page == release_in.page);
  end
  assign head_page_pop = queue_pop & (queue_head.source == 2'd1) & (queue_head.first_page == release_in.page);

  always_comb begin
    ahead_in = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++)
      ahead_in = ahead_in + COUNT_BITS'(page_queued[i]);
    ahead_in = ahead_in - COUNT_BITS'(head_page_pop);
    if (link_down | (release_in.count == 3'd0))
      ahead_in = '0;
  end

  assign release_free_one = lowest_set(~release_held);
  assign release_take_one = take_release ? lowest_set(release_held & release_armed) : '0;
  assign release_take = slot_of_bit(lowest_set(release_held & release_armed));
  assign release_head = release_entry[release_take];
  assign release_head_disabled = release_disabled[release_take];
  assign release_ready = (release_held & release_armed) != '0;

  // An endpoint disable clears the context's allotment and loan flags, so every packet of
  // that context already in the table is marked and its release leaves the flags alone
  for (genvar i = 0; i < RELEASE_DEPTH; i++) begin : g_release
    release_t slot;
    release_t joined;
    logic     page_pop;
    logic     page_sending;

    assign slot = release_entry[i];

    always_comb begin
      joined = slot;
      joined.allot = message_entry.allot;
    end
    assign page_pop = queue_pop & (queue_head.source == 2'd1) & (queue_head.first_page == slot.page);
    assign page_sending = pool_sending & (sent_page == slot.page) & (slot.count != 3'd0);

    always_ff @(posedge clk) begin
      if (release_push & release_free_one[i])
        release_entry[i] <= release_in;
      else if (release_joins[i])
        release_entry[i] <= joined;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        release_held[i] <= 1'b0;
        release_armed[i] <= 1'b0;
        release_open[i] <= 1'b0;
        release_ahead[i] <= '0;
        release_disabled[i] <= 1'b0;
      end else if (release_push & release_free_one[i]) begin
        release_held[i] <= 1'b1;
        release_armed[i] <= 1'b0;
        release_open[i] <= in_open;
        release_ahead[i] <= ahead_in;
        release_disabled[i] <= ~ack_release_valid;
      end else begin
        if (release_take_one[i])
          release_held[i] <= 1'b0;
        if (release_joins[i])
          release_open[i] <= 1'b0;
        if (message_take & (slot.index == message_entry.index))
          release_disabled[i] <= 1'b1;
        if (link_down)
          release_ahead[i] <= '0;
        else if (page_pop & (release_ahead[i] != '0))
          release_ahead[i] <= release_ahead[i] - 1'b1;
        if ((release_ahead[i] == '0) & ~page_sending)
          release_armed[i] <= 1'b1;
      end
    end
  end

  // Allotment counts back to the message port with the release's write-back, which carries
  // the free. The return is a core register loaded on bus_step, so the bus domain takes it
  // once. Releases are at least three cycles apart, so one waits at most a cycle here.
  assign allot_done = ((state == STATE_WRITE) & p_req_ready & op_release) ? release_op.allot : 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      allot_pending <= 3'd0;
      allot_return <= 3'd0;
    end else if (bus_step) begin
      allot_pending <= 3'd0;
      allot_return <= allot_pending | allot_done;
    end else if (allot_done != 3'd0) begin
      allot_pending <= allot_done;
    end
  end

  // Any data packet of the context under an endpoint disable, to the bus domain. The
  // message port holds the context's lock meanwhile, so no new one is queued and the
  // report only falls.
  always_ff @(posedge clk) begin
    if (reset)
      drain_sending <= 1'b0;
    else if (bus_step)
      drain_sending <= (pool_sending & (sent_index == drain_index)) | (|drain_match);
  end

  assign resp_valid = (queue_count != '0);
  assign resp_word0 = {11'd0, queue_head.word0};
  assign resp_word1 = {53'd0, queue_head.length};
  assign resp_source = queue_head.source;
  assign resp_first_page = queue_head.first_page;
  assign resp_length = queue_head.length;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(hdr_valid & (fifo_count == 3'(FIFO_DEPTH))))
        else $error("packet engine: header FIFO overflow");
      assert (!(eop_valid & ~eop_target_ok))
        else $error("packet engine: end of packet report with none owed");
      assert (!(p_resp_valid & (state != STATE_WAIT)))
        else $error("packet engine: context response not waited for");
      assert (!(owed_push & owed_pop))
        else $error("packet engine: owed report pushed and popped together");
      assert (!(owed_push & owed_full))
        else $error("packet engine: owed report overflow");
      assert (!(release_push & (release_held == '1)))
        else $error("packet engine: release table overflow");
      assert (!(bus_step & release_valid & message_release & ack_release_valid))
        else $error("packet engine: endpoint disable release lost");
      assert (!((allot_pending != 3'd0) & (allot_done != 3'd0)))
        else $error("packet engine: allotment return lost");
    end
  end

endmodule
