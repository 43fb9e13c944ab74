// Hub emulation: status and change bits of the eight downstream ports, the
// control endpoint with its SETUP, data and status stages, and the status
// change endpoint 1 IN. Requests are registered on arrival and served one per
// cycle, and every answer goes into a two-entry response queue that the TX
// path reads. Port events leave toward the message port on a core-to-bus
// handshake loaded only in the bus_step cycle.
module vhub_hub
  import vhub_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         bus_step,

  // Packets for the hub, from the packet engine
  input  logic         hub_pkt_valid,
  input  logic [63:0]  hub_pkt_word0,
  input  logic [63:0]  hub_pkt_word1,

  // SETUP payload, from the RX path
  input  logic         hub_setup_valid,
  input  logic [63:0]  hub_setup_data,

  // Configuration bus, launched from the bus domain
  input  logic         cfg_valid,
  input  logic [7:0]   cfg_type,
  input  logic [63:0]  cfg_data0,
  input  logic [63:0]  cfg_data1,
  input  logic [63:0]  cfg_data2,

  // Response queue to the TX path
  output logic         hub_resp_valid,
  input  logic         hub_resp_ready,
  output logic [63:0]  hub_resp_word0,
  output logic [63:0]  hub_resp_word1,
  output logic [1:0]   hub_resp_source,
  output logic [6:0]   hub_resp_first_page,
  output logic [10:0]  hub_resp_length,
  output logic [127:0] hub_short_data,

  // Address demultiplexer writes
  output logic         hub_set_address_valid,
  output logic [6:0]   hub_set_address,
  output logic         hub_port_reset_valid,
  output logic [2:0]   hub_port_reset_device,

  // Port events, to the message port
  output logic         hub_event_valid,
  output logic [63:0]  hub_event_data,
  input  logic         hub_event_ready
);

  // Requests and features of the hub class
  localparam logic [7:0] REQUEST_GET_STATUS = 8'h00;
  localparam logic [7:0] REQUEST_CLEAR_FEATURE = 8'h01;
  localparam logic [7:0] REQUEST_SET_FEATURE = 8'h03;
  localparam logic [7:0] REQUEST_SET_ADDRESS = 8'h05;
  localparam logic [7:0] REQUEST_GET_DESCRIPTOR = 8'h06;
  localparam logic [7:0] REQUEST_SET_CONFIGURATION = 8'h09;
  localparam logic [15:0] FEATURE_PORT_RESET = 16'd4;
  localparam logic [15:0] FEATURE_PORT_POWER = 16'd8;
  localparam logic [15:0] FEATURE_C_PORT_CONNECTION = 16'd16;
  localparam logic [15:0] FEATURE_C_PORT_RESET = 16'd20;
  localparam logic [15:0] HUB_DESCRIPTOR_VALUE = 16'h2a00;
  localparam logic [3:0] PORT_EVENT_RESET = 4'd1;

  // One queued answer, whose route is always 0
  typedef struct packed {
    logic       data;
    logic [3:0] subtype;
    logic [6:0] address;
    logic [3:0] endpoint;
    logic       dir_in;
    logic [4:0] seq;
    logic [4:0] nump;
    logic [4:0] length;
  } answer_t;

  // Port state
  logic [7:0]   port_connected;
  logic [7:0]   port_enabled;
  logic [7:0]   port_power;
  logic [7:0]   change_connection;
  logic [7:0]   change_reset;
  logic [7:0]   port_change;
  logic [95:0]  descriptor;
  logic [6:0]   hub_address;

  // Control endpoint
  logic [95:0]  control_data;
  logic [4:0]   control_length;
  logic         control_queued;
  logic [4:0]   control_seq;
  logic         address_pending;
  logic [6:0]   address_value;

  // Status change endpoint
  logic [7:0]   status_bitmap;
  logic         status_queued;
  logic [4:0]   status_seq;
  logic         erdy_owed;

  // Request registers
  logic         packet_valid;
  header_t      packet;
  logic         setup_valid;
  logic [63:0]  setup;
  logic         serve_setup;
  logic         serve_packet;

  // SETUP decode
  logic [7:0]   request_type;
  logic [7:0]   request;
  logic [15:0]  value;
  logic [15:0]  index;
  logic [15:0]  setup_length;
  logic         port_valid;
  logic [2:0]   port;
  logic         is_port_status;
  logic         is_hub_status;
  logic         is_set_feature;
  logic         is_clear_feature;
  logic         is_descriptor;
  logic         is_set_address;
  logic         is_set_configuration;
  logic         supported;
  logic [4:0]   data_size;
  logic [4:0]   data_length;
  logic [15:0]  port_status;
  logic [15:0]  port_change_bits;

  // ACK TP on an IN endpoint
  logic         ack_on_control;
  logic         ack_on_status;
  logic         ack_queued;
  logic [4:0]   ack_seq_now;
  logic         ack_in_window;
  logic         ack_hit;
  logic         ack_send;
  logic         ack_left;

  // Answer queue
  answer_t      answers [2];
  logic         answer_write;
  logic         answer_read;
  logic [1:0]   answer_count;
  answer_t      answer;
  logic         answer_push;
  logic         erdy_push;
  answer_t      erdy_answer;
  answer_t      head;

  // Events
  logic [7:0]   event_pending;
  logic [2:0]   event_device;
  logic         cfg_take;
  logic [2:0]   cfg_device;

  assign port_change = change_connection | change_reset;

  // Request registers: a SETUP payload and a header may arrive together, and
  // the header then waits one cycle
  assign serve_setup = setup_valid;
  assign serve_packet = packet_valid & ~setup_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_valid <= 1'b0;
      setup_valid <= 1'b0;
    end else begin
      if (hub_pkt_valid)
        packet_valid <= (hub_pkt_word0[4:0] == TYPE_TP);
      else if (serve_packet)
        packet_valid <= 1'b0;
      setup_valid <= hub_setup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hub_pkt_valid)
      packet <= hub_pkt_word0;
    if (hub_setup_valid)
      setup <= hub_setup_data;
  end

  // SETUP decode
  assign request_type = setup[7:0];
  assign request = setup[15:8];
  assign value = setup[31:16];
  assign index = setup[47:32];
  assign setup_length = setup[63:48];
  assign port_valid = (index[15:4] == 12'd0) & (index[3:0] != 4'd0) & (index[3:0] <= 4'd8);
  assign port = index[2:0] - 3'd1;

  assign is_port_status = (request_type == 8'ha3) & (request == REQUEST_GET_STATUS) & port_valid;
  assign is_hub_status = (request_type == 8'ha0) & (request == REQUEST_GET_STATUS);
  assign is_set_feature = (request_type == 8'h23) & (request == REQUEST_SET_FEATURE) & port_valid
                        & ((value == FEATURE_PORT_POWER) | (value == FEATURE_PORT_RESET));
  assign is_clear_feature = (request_type == 8'h23) & (request == REQUEST_CLEAR_FEATURE) & port_valid
                          & ((value == FEATURE_PORT_POWER) | (value == FEATURE_C_PORT_CONNECTION)
                           | (value == FEATURE_C_PORT_RESET));
  assign is_descriptor = (request_type == 8'ha0) & (request == REQUEST_GET_DESCRIPTOR)
                       & (value == HUB_DESCRIPTOR_VALUE);
  assign is_set_address = (request_type == 8'h00) & (request == REQUEST_SET_ADDRESS);
  assign is_set_configuration = (request_type == 8'h00) & (request == REQUEST_SET_CONFIGURATION);
  assign supported = is_port_status | is_hub_status | is_set_feature | is_clear_feature
                   | is_descriptor | is_set_address | is_set_configuration;

  assign data_size = is_descriptor ? 5'd12 : ((is_port_status | is_hub_status) ? 5'd4 : 5'd0);
  assign data_length = (setup_length < {11'd0, data_size}) ? setup_length[4:0] : data_size;

  assign port_status = {6'd0, port_power[port], 4'd0, 1'b0, 2'd0, port_enabled[port], port_connected[port]};
  assign port_change_bits = {11'd0, change_reset[port], 3'd0, change_connection[port]};

  // ACK TP on the control or status change endpoint, served by the rules of
  // any IN endpoint with a queue of one packet
  assign ack_on_control = (packet.endpoint == 4'd0) & packet.dir_in;
  assign ack_on_status = (packet.endpoint == 4'd1) & packet.dir_in;
  assign ack_queued = ack_on_control ? control_queued : status_queued;
  assign ack_seq_now = ack_on_control ? control_seq : status_seq;
  assign ack_in_window = (packet.seq == ack_seq_now) | (packet.seq == ack_seq_now + 5'd1);
  assign ack_hit = ack_queued & (packet.seq == ack_seq_now + 5'd1);
  assign ack_send = (packet.nump != 5'd0) | (packet.retry & (packet.seq == ack_seq_now));
  assign ack_left = ack_queued & ~ack_hit;

  // Answer to the request being served
  always_comb begin
    answer_push = 1'b0;
    answer = '0;
    answer.address = packet.address;
    answer.endpoint = packet.endpoint;
    answer.dir_in = packet.dir_in;
    if (serve_setup) begin
      answer_push = 1'b1;
      answer.address = hub_address;
      answer.endpoint = 4'd0;
      answer.dir_in = 1'b0;
      if (supported) begin
        answer.subtype = TP_ACK;
        answer.seq = 5'd1;
        answer.nump = 5'd1;
      end else begin
        answer.subtype = TP_STALL;
      end
    end else if (serve_packet) begin
      case (packet.subtype)
        TP_ACK: begin
          if (!(ack_on_control | ack_on_status)) begin
            answer_push = 1'b1;
            answer.subtype = TP_STALL;
          end else if (ack_in_window & ack_send) begin
            answer_push = 1'b1;
            if (ack_left | (ack_on_status & (port_change != 8'd0))) begin
              answer.data = 1'b1;
              answer.seq = ack_hit ? ack_seq_now + 5'd1 : ack_seq_now;
              answer.length = ack_on_control ? control_length : 5'd2;
            end else begin
              answer.subtype = TP_NRDY;
            end
          end
        end
        TP_STATUS: begin
          if (packet.endpoint == 4'd0) begin
            answer_push = 1'b1;
            answer.subtype = TP_ACK;
            answer.seq = packet.seq;
          end
        end
        TP_PING: begin
          if (packet.endpoint <= 4'd1) begin
            answer_push = 1'b1;
            answer.subtype = TP_PING_RESPONSE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // An ERDY owed on the status change endpoint goes out in a free cycle
  always_comb begin
    erdy_answer = '0;
    erdy_answer.subtype = TP_ERDY;
    erdy_answer.address = hub_address;
    erdy_answer.endpoint = 4'd1;
    erdy_answer.dir_in = 1'b1;
    erdy_answer.nump = 5'd1;
  end

  assign erdy_push = erdy_owed & (port_change != 8'd0) & ~answer_push & (answer_count != 2'd2);

  // Endpoint and port state
  always_ff @(posedge clk) begin
    if (reset) begin
      port_connected <= 8'd0;
      port_enabled <= 8'd0;
      port_power <= 8'd0;
      change_connection <= 8'd0;
      change_reset <= 8'd0;
      control_queued <= 1'b0;
      control_seq <= 5'd0;
      control_length <= 5'd0;
      address_pending <= 1'b0;
      status_queued <= 1'b0;
      status_seq <= 5'd0;
      erdy_owed <= 1'b0;
      hub_address <= 7'd0;
      hub_set_address_valid <= 1'b0;
      hub_port_reset_valid <= 1'b0;
      event_pending <= 8'd0;
    end else begin
      hub_set_address_valid <= 1'b0;
      hub_port_reset_valid <= 1'b0;

      if (serve_setup) begin
        control_seq <= 5'd0;
        control_queued <= supported & (data_length != 5'd0);
        control_length <= data_length;
        address_pending <= is_set_address;
        if (is_set_feature & (value == FEATURE_PORT_POWER))
          port_power[port] <= 1'b1;
        if (is_set_feature & (value == FEATURE_PORT_RESET)) begin
          port_enabled[port] <= 1'b1;
          change_reset[port] <= 1'b1;
          hub_port_reset_valid <= 1'b1;
        end
        if (is_clear_feature & (value == FEATURE_PORT_POWER))
          port_power[port] <= 1'b0;
        if (is_clear_feature & (value == FEATURE_C_PORT_CONNECTION))
          change_connection[port] <= 1'b0;
        if (is_clear_feature & (value == FEATURE_C_PORT_RESET))
          change_reset[port] <= 1'b0;
      end

      if (serve_packet & (packet.subtype == TP_ACK) & ack_in_window) begin
        if (ack_on_control) begin
          if (ack_hit) begin
            control_queued <= 1'b0;
            control_seq <= control_seq + 5'd1;
          end
        end
        if (ack_on_status) begin
          if (ack_hit)
            status_seq <= status_seq + 5'd1;
          if (ack_send & ~ack_left & (port_change != 8'd0))
            status_queued <= 1'b1;
          else if (ack_hit)
            status_queued <= 1'b0;
          if (ack_send & ~ack_left & (port_change == 8'd0))
            erdy_owed <= 1'b1;
        end
      end

      if (serve_packet & (packet.subtype == TP_STATUS) & (packet.endpoint == 4'd0)) begin
        control_queued <= 1'b0;
        address_pending <= 1'b0;
        if (address_pending) begin
          hub_address <= address_value;
          hub_set_address_valid <= 1'b1;
        end
      end

      if (erdy_push)
        erdy_owed <= 1'b0;

      if (cfg_take & (cfg_type == MSG_PORT_CONNECT)) begin
        port_connected[cfg_device] <= cfg_data0[16];
        if (port_connected[cfg_device] != cfg_data0[16])
          change_connection[cfg_device] <= 1'b1;
        if (!cfg_data0[16])
          port_enabled[cfg_device] <= 1'b0;
      end

      // A new reset request wins over the event leaving for the same port
      if (bus_step & hub_event_ready & (event_pending != 8'd0))
        event_pending[event_device] <= 1'b0;
      if (serve_setup & is_set_feature & (value == FEATURE_PORT_RESET))
        event_pending[port] <= 1'b1;
    end
  end

  // Data stage contents, captured with the SETUP and the bitmap
  always_ff @(posedge clk) begin
    if (serve_setup) begin
      if (is_descriptor)
        control_data <= descriptor;
      else if (is_port_status)
        control_data <= {64'd0, port_change_bits, port_status};
      else
        control_data <= 96'd0;
      if (is_set_address)
        address_value <= value[6:0];
    end
    if (serve_packet & (packet.subtype == TP_ACK) & ack_in_window & ack_on_status & ack_send & ~ack_left)
      status_bitmap <= port_change;
    if (serve_setup & is_set_feature & (value == FEATURE_PORT_RESET))
      hub_port_reset_device <= port;
  end

  assign hub_set_address = hub_address;

  // Hub descriptor from firmware
  assign cfg_take = cfg_valid & bus_step;
  assign cfg_device = cfg_data0[10:8];

  always_ff @(posedge clk) begin
    if (reset)
      descriptor <= 96'd0;
    else if (cfg_take & (cfg_type == MSG_HUB_DESCRIPTOR))
      descriptor <= {cfg_data2[31:0], cfg_data1};
  end

  // Answer queue
  assign head = answers[answer_read];
  assign hub_resp_valid = (answer_count != 2'd0);
  assign hub_resp_word0 = {11'd0, 1'b0, 1'b0, head.nump, head.seq, head.dir_in, head.endpoint,
                           head.data ? 4'd0 : head.subtype, head.address, 20'd0,
                           head.data ? TYPE_DPH : TYPE_TP};
  assign hub_resp_word1 = {53'd0, 6'd0, head.data ? head.length : 5'd0};
  assign hub_resp_source = (head.data & (head.length != 5'd0)) ? 2'd2 : 2'd0;
  assign hub_resp_first_page = 7'd0;
  assign hub_resp_length = {6'd0, head.data ? head.length : 5'd0};
  assign hub_short_data = (head.endpoint == 4'd1) ? {119'd0, status_bitmap, 1'b0}
                                                  : {32'd0, control_data};

  always_ff @(posedge clk) begin
    if (answer_push)
      answers[answer_write] <= answer;
    else if (erdy_push)
      answers[answer_write] <= erdy_answer;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_write <= 1'b0;
      answer_read <= 1'b0;
      answer_count <= 2'd0;
    end else begin
      if (answer_push | erdy_push)
        answer_write <= ~answer_write;
      if (hub_resp_valid & hub_resp_ready)
        answer_read <= ~answer_read;
      answer_count <= answer_count + {1'b0, answer_push | erdy_push} - {1'b0, hub_resp_valid & hub_resp_ready};
    end
  end

  // Port events, loaded only in the bus_step cycle and only when the message
  // port is ready, so every event shown moves at the next bus edge
  always_comb begin
    event_device = 3'd0;
    for (int d = 7; d >= 0; d--)
      if (event_pending[d])
        event_device = 3'(d);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hub_event_valid <= 1'b0;
    end else if (bus_step) begin
      hub_event_valid <= hub_event_ready & (event_pending != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (bus_step)
      hub_event_data <= {44'd0, PORT_EVENT_RESET, 5'd0, event_device, EVENT_PORT};
  end

  always_ff @(posedge clk) begin
    if (!reset)
      assert (!((answer_push | erdy_push) & (answer_count == 2'd2) & ~(hub_resp_valid & hub_resp_ready)))
        else $error("hub: answer queue overflow");
  end

endmodule
