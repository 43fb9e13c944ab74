// Shared types and constants of vhub
package vhub_pkg;

  // Sizes
  localparam int CONTEXTS = 256;
  localparam int DEVICES = 8;
  localparam int PAGES = 128;
  localparam int PAGE_BYTES = 256;
  localparam int POOL_BANKS = 8;
  localparam int MAX_PACKET = 1024;

  // Pool shares in pages
  localparam int OUT_SHARE_PAGES = 64;
  localparam int IN_ALLOT_SHARE_PAGES = 48;
  localparam int IN_LOANS = 4;
  localparam int LOAN_PAGES = 4;

  // Link header fields, word 0
  localparam logic [4:0] TYPE_TP = 5'h04;
  localparam logic [4:0] TYPE_DPH = 5'h08;

  localparam logic [3:0] TP_ACK = 4'd1;
  localparam logic [3:0] TP_NRDY = 4'd2;
  localparam logic [3:0] TP_ERDY = 4'd3;
  localparam logic [3:0] TP_STATUS = 4'd4;
  localparam logic [3:0] TP_STALL = 4'd5;
  localparam logic [3:0] TP_PING = 4'd7;
  localparam logic [3:0] TP_PING_RESPONSE = 4'd8;

  typedef struct packed {
    logic [10:0] reserved;
    logic        setup;
    logic        retry;
    logic [4:0]  nump;
    logic [4:0]  seq;
    logic        dir_in;
    logic [3:0]  endpoint;
    logic [3:0]  subtype;
    logic [6:0]  address;
    logic [19:0] route;
    logic [4:0]  kind;
  } header_t;

  // Endpoint types
  localparam logic [1:0] EP_CONTROL = 2'd0;
  localparam logic [1:0] EP_BULK = 2'd2;
  localparam logic [1:0] EP_INTERRUPT = 2'd3;

  // Queued packet of an endpoint. For OUT packets the flag marks a SETUP
  // packet, for IN packets a packet held on a loan from the shared region.
  typedef struct packed {
    logic        complete;
    logic        flag;
    logic [6:0]  first_page;
    logic [10:0] length;
  } packet_t;

  // Endpoint context, one 128-bit word per context. arrival_stall is set when the endpoint
  // is disabled or halted while an OUT packet arrives, and that packet's end clears it.
  typedef struct packed {
    logic [4:0]  spare;
    logic        arrival_stall;
    logic [7:0]  done_index;
    logic [7:0]  ring_prod;
    logic [7:0]  ring_cons;
    logic [27:0] ring_base;
    logic        desc_head;
    logic [1:0]  desc_count;
    packet_t     packet1;
    packet_t     packet0;
    logic        packet_head;
    logic [1:0]  packet_count;
    logic        allot_used;
    logic        loan_used;
    logic        erdy_pending;
    logic [4:0]  seq;
    logic [10:0] max_packet;
    logic        halted;
    logic [1:0]  ep_type;
    logic        dir_in;
    logic        configured;
  } context_t;

  // Descriptor as fetched from the ring
  typedef struct packed {
    logic [31:0] tag;
    logic [30:0] reserved_high;
    logic        valid;
    logic [12:0] reserved_low;
    logic [10:0] length;
    logic [39:0] address;
  } descriptor_t;

  // Completion status
  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_SLVERR = 3'd1;
  localparam logic [2:0] STATUS_DECERR = 3'd2;
  localparam logic [2:0] STATUS_BAD_DESCRIPTOR = 3'd3;
  localparam logic [2:0] STATUS_TRUNCATED = 3'd4;

  // Management message and event types
  localparam logic [7:0] MSG_SET_DEVICE_ADDRESS = 8'h01;
  localparam logic [7:0] MSG_PORT_CONNECT = 8'h02;
  localparam logic [7:0] MSG_EP_CONFIG = 8'h03;
  localparam logic [7:0] MSG_DOORBELL = 8'h04;
  localparam logic [7:0] MSG_HALT = 8'h05;
  localparam logic [7:0] MSG_HUB_DESCRIPTOR = 8'h06;

  localparam logic [7:0] EVENT_COMPLETION = 8'h81;
  localparam logic [7:0] EVENT_PORT = 8'h82;
  localparam logic [7:0] EVENT_CONFIG_DONE = 8'h83;
  localparam logic [7:0] EVENT_ERROR = 8'h84;

  // AXI4 ID of the descriptor fetcher
  localparam logic [3:0] FETCH_ID = 4'd15;

  // Pages needed by a packet of a given size
  function automatic logic [2:0] pages_for(input logic [10:0] bytes);
    pages_for = (bytes == 11'd0) ? 3'd1 : 3'((bytes + 11'd255) >> 8);
  endfunction

endpackage
