// Message port: configuration messages in, events out.
// Words from msg_in pass a port register and a four-entry FIFO into the parser, which
// gathers up to three words of a message. Device and hub settings leave on the
// configuration bus, EP_CONFIG, HALT and DOORBELL are read-modify-writes of the context,
// and the OUT share and IN allotment are counted here. Completions, hub events and our
// own CONFIG_DONE and ERROR are merged in round robin into a two-entry FIFO ahead of the
// msg_out port register.
module vhub_msg_port
  import vhub_pkg::*;
#(
  parameter int DMA_ENGINES = 8
) (
  input  logic                         clk,
  input  logic                         block_reset,
  input  logic                         reset,
  input  logic                         quiesce,

  // Mailbox port
  input  logic [63:0]                  msg_in_data,
  input  logic                         msg_in_last,
  input  logic                         msg_in_valid,
  output logic                         msg_in_ready,
  output logic [63:0]                  msg_out_data,
  output logic                         msg_out_last,
  output logic                         msg_out_valid,
  input  logic                         msg_out_ready,

  // Configuration bus to the core
  output logic                         cfg_valid,
  output logic [7:0]                   cfg_type,
  output logic [63:0]                  cfg_data0,
  output logic [63:0]                  cfg_data1,
  output logic [63:0]                  cfg_data2,

  // Context pipeline requester
  output logic                         ctx_req_valid,
  input  logic                         ctx_req_ready,
  output logic                         ctx_req_write,
  output logic [7:0]                   ctx_req_index,
  output logic [127:0]                 ctx_req_context,
  output logic                         ctx_req_desc_read,
  output logic                         ctx_req_desc_write,
  output logic                         ctx_req_desc_slot,
  output logic [127:0]                 ctx_req_descriptor,
  output logic                         ctx_req_alloc,
  output logic                         ctx_req_walk,
  output logic                         ctx_req_free,
  output logic [6:0]                   ctx_req_free_page,
  output logic [2:0]                   ctx_req_free_count,
  output logic                         ctx_req_final,
  output logic                         ctx_req_loan_return,
  input  logic                         bus_resp_valid,
  input  logic [3:0]                   bus_resp_requester,
  input  logic [127:0]                 bus_resp_context,
  input  logic [127:0]                 bus_resp_descriptor,
  input  logic [27:0]                  bus_resp_pages,
  input  logic                         bus_resp_alloc_ok,
  input  logic                         drain_sending,
  output logic                         release_valid,
  output logic [7:0]                   release_index,
  output logic [6:0]                   release_page,
  output logic [2:0]                   release_count,
  output logic                         release_loan,
  output logic [2:0]                   release_allot,
  input  logic [2:0]                   allot_return,

  // Doorbells to the descriptor fetcher
  output logic                         doorbell_valid,
  output logic [7:0]                   doorbell_index,
  input  logic                         doorbell_ready,

  // Running transfers, and the endpoint disables that end them
  input  logic [DMA_ENGINES-1:0]       transfer_running,
  input  logic [DMA_ENGINES-1:0][7:0]  transfer_index,
  output logic [DMA_ENGINES-1:0]       transfer_dropped,
  output logic                         disable_valid,
  output logic [7:0]                   disable_index,

  // Event sources
  input  logic [DMA_ENGINES-1:0]       completion_valid,
  input  logic [DMA_ENGINES-1:0][63:0] completion_data,
  output logic [DMA_ENGINES-1:0]       completion_ready,
  input  logic                         hub_event_valid,
  input  logic [63:0]                  hub_event_data,
  output logic                         hub_event_ready
);

  localparam logic [3:0] REQUESTER = 4'd15;
  localparam int SOURCES = DMA_ENGINES + 2;

  typedef enum logic [2:0] {
    COLLECT,
    READ,
    RESPONSE,
    APPLY,
    WRITE,
    DOORBELL,
    EVENT
  } state_t;

  // Input port register and FIFO
  logic         in_ready_q;
  logic         in_valid_q;
  logic [63:0]  in_data_q;
  logic         in_last_q;
  logic [63:0]  in_fifo_data [4];
  logic         in_fifo_last [4];
  logic [1:0]   in_fifo_write_pointer;
  logic [1:0]   in_fifo_read_pointer;
  logic [2:0]   in_fifo_count;
  logic [2:0]   in_fifo_count_next;
  logic         in_valid_next;
  logic         in_pop;
  logic [63:0]  head_data;
  logic         head_last;
  logic         head_cut;
  logic         in_fifo_cut [4];
  logic [1:0]   in_fifo_newest;
  logic         in_open;
  logic         in_cut;
  logic         cut_in_parser;
  logic         cut_in_fifo;

  assign msg_in_ready = in_ready_q && !quiesce;
  assign in_valid_next = msg_in_valid && msg_in_ready;
  assign in_fifo_count_next = in_fifo_count + 3'(in_valid_q) - 3'(in_pop);

  // A message cut by a bus reset is dropped. Every word taken is in the FIFO or the parser by
  // the first reset edge, because msg_in_ready closed an edge earlier. The newest word is then
  // marked as the end of a cut message, or, once the parser has taken it, the parser forgets
  // the words it gathered.
  assign in_cut = reset && in_open;
  assign in_fifo_newest = in_fifo_write_pointer - 2'd1;
  assign cut_in_parser = in_cut && ((in_fifo_count == 3'd0) || ((in_fifo_count == 3'd1) && in_pop));
  assign cut_in_fifo = in_cut && !cut_in_parser;

  // Input side, kept through a bus reset so that whole messages are still applied
  always_ff @(posedge clk) begin
    if (block_reset) begin
      in_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
      in_fifo_write_pointer <= 2'd0;
      in_fifo_read_pointer <= 2'd0;
      in_fifo_count <= 3'd0;
      in_open <= 1'b0;
    end else begin
      in_valid_q <= in_valid_next;
      // Count a word as arriving whenever ready was high, so the pin does not
      // reach this register through the adder
      in_ready_q <= (in_fifo_count_next + 3'(in_ready_q)) < 3'd4;
      if (in_valid_q)
        in_fifo_write_pointer <= in_fifo_write_pointer + 2'd1;
      if (in_pop)
        in_fifo_read_pointer <= in_fifo_read_pointer + 2'd1;
      in_fifo_count <= in_fifo_count_next;
      if (in_valid_q)
        in_open <= !in_last_q;
      else if (in_cut)
        in_open <= 1'b0;
    end
    in_data_q <= msg_in_data;
    in_last_q <= msg_in_last;
  end

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      in_fifo_data[in_fifo_write_pointer] <= in_data_q;
      in_fifo_last[in_fifo_write_pointer] <= in_last_q;
      in_fifo_cut[in_fifo_write_pointer] <= 1'b0;
    end
    if (cut_in_fifo) begin
      in_fifo_last[in_fifo_newest] <= 1'b1;
      in_fifo_cut[in_fifo_newest] <= 1'b1;
    end
  end

  assign head_data = in_fifo_data[in_fifo_read_pointer];
  assign head_last = in_fifo_last[in_fifo_read_pointer];
  assign head_cut = in_fifo_cut[in_fifo_read_pointer];

  // Parser
  state_t      state;
  logic [1:0]  word_count;
  logic [63:0] word0;
  logic [63:0] word1;
  logic [63:0] word2;
  logic [7:0]  message_type;
  logic [7:0]  last_type;
  context_t    context_q;
  logic        accepted;
  logic        again;
  logic [6:0]  out_used;
  logic [5:0]  in_used;
  logic        own_valid;
  logic [63:0] own_data;
  logic        own_ready;
  logic        doorbell_request;
  logic [DMA_ENGINES-1:0] dropped_running;
  logic        own_load;

  assign in_pop = (state == COLLECT) && (in_fifo_count != 3'd0);
  assign message_type = word0[7:0];
  assign last_type = (word_count == 2'd0) ? head_data[7:0] : word0[7:0];

  assign cfg_type = word0[7:0];
  assign cfg_data0 = word0;
  assign cfg_data1 = word1;
  assign cfg_data2 = word2;

  // Fields of EP_CONFIG, HALT and DOORBELL
  logic [7:0]  field_index;
  logic        field_dir_in;
  logic        field_flag;
  logic [1:0]  field_type;
  logic [10:0] field_max;
  logic [27:0] field_base;
  logic [7:0]  field_producer;
  logic [7:0]  new_pages;
  logic [7:0]  old_pages;
  logic        max_ok;
  logic        share_room;
  packet_t     head_packet;
  packet_t     other_packet;
  packet_t     last_packet;
  packet_t     drop_packet;
  logic [DMA_ENGINES-1:0] held_by;
  logic        head_held;
  logic        head_droppable;
  logic        other_droppable;
  logic        drop;
  logic        arriving;
  logic        drain_again;
  logic        hand_over;
  logic        handed_over;
  logic        handed_free;
  logic        handed_loan;
  logic        allot_freed;
  logic        allot_freed_q;
  logic        allot_freed_staged;
  logic        allot_held;
  logic        allot_held_staged;
  logic [2:0]  allot_held_pages;
  logic        apply;
  logic        disabling;
  context_t    initial_context;
  context_t    drained;
  context_t    updated;
  logic        update_accepted;
  logic        update_again;
  logic        update_free;
  logic        update_loan_return;
  logic [6:0]  out_used_next;
  logic [5:0]  in_used_next;
  logic [6:0]  out_used_staged;
  logic [5:0]  in_change_staged;

  assign field_index = word0[15:8];
  assign field_dir_in = word0[8];
  assign field_flag = word0[16];
  assign field_type = word0[18:17];
  assign field_max = word0[29:19];
  assign field_base = word1[27:0];
  assign field_producer = word0[23:16];

  // OUT endpoints reserve two packets, IN endpoints one
  assign max_ok = (field_max != 11'd0) && (field_max <= 11'(MAX_PACKET));
  assign new_pages = field_dir_in ? {5'd0, pages_for(field_max)} : {4'd0, pages_for(field_max), 1'b0};
  assign old_pages = field_dir_in ? {5'd0, pages_for(context_q.max_packet)} : {4'd0, pages_for(context_q.max_packet), 1'b0};
  assign share_room = field_dir_in ? ({2'd0, in_used} + new_pages <= 8'(IN_ALLOT_SHARE_PAGES))
                                   : ({1'b0, out_used} + new_pages <= 8'(OUT_SHARE_PAGES));
  assign head_packet = context_q.packet_head ? context_q.packet1 : context_q.packet0;
  assign other_packet = context_q.packet_head ? context_q.packet0 : context_q.packet1;
  assign last_packet = (context_q.packet_head ^ context_q.packet_count[1]) ? context_q.packet1 : context_q.packet0;

  // Queue as a disable or halt finds it: the packet in the last slot may still be arriving,
  // and the head of an OUT queue may be moving to DRAM, in which case its engine frees it
  assign arriving = (context_q.packet_count != 2'd0) && !last_packet.complete;
  assign head_held = (held_by != '0) && !context_q.dir_in;
  assign head_droppable = (context_q.packet_count != 2'd0) && head_packet.complete && !head_held;
  assign other_droppable = (context_q.packet_count == 2'd2) && other_packet.complete;
  assign drop = head_droppable || other_droppable;
  assign drop_packet = head_droppable ? head_packet : other_packet;
  assign drain_again = head_droppable && (context_q.packet_count == 2'd2);

  // An IN packet dropped while a data packet of the context is queued or being sent
  // leaves the context at once, but its pages and loan go to the packet engine, which
  // frees them after that data packet, because the TX path reads the payload from the
  // pool. The context's lock keeps the packet engine from queueing a new one.
  assign hand_over = (message_type == MSG_EP_CONFIG) && !field_flag && context_q.configured
                  && context_q.dir_in && drop && drain_sending;
  assign apply = state == APPLY;

  // The last pass of an IN disable keeps the allotment count taken while the allotment packet
  // still holds pages in the packet engine's release table, handed over by this disable or
  // left there by an ACK. The release entry of the last pass carries the count, and the
  // packet engine gives it back once that packet's pages are freed.
  assign allot_freed = drop && !drop_packet.flag && !hand_over;
  assign allot_held = context_q.dir_in && context_q.allot_used && !allot_freed_q && !allot_freed;

  always_comb begin
    initial_context = '0;
    initial_context.configured = 1'b1;
    initial_context.ep_type = field_type;
    initial_context.dir_in = field_dir_in;
    initial_context.max_packet = field_max;
    initial_context.ring_base = field_base;
    initial_context.arrival_stall = context_q.arrival_stall;
  end

  // Disabling frees one complete packet per pass and empties the queue on the last pass.
  // A packet still arriving keeps its pages, which its own end of packet frees.
  always_comb begin
    drained = context_q;
    if (head_droppable) begin
      if (context_q.packet_head)
        drained.packet1 = '0;
      else
        drained.packet0 = '0;
      drained.packet_head = ~context_q.packet_head;
      drained.packet_count = context_q.packet_count - 2'd1;
    end
    if (!drain_again) begin
      drained.packet0 = '0;
      drained.packet1 = '0;
      drained.packet_count = 2'd0;
      drained.arrival_stall = context_q.arrival_stall || arriving;
      drained.configured = 1'b0;
      drained.allot_used = 1'b0;
      drained.loan_used = 1'b0;
      drained.desc_count = 2'd0;
    end
  end

  always_comb begin
    updated = context_q;
    update_accepted = 1'b1;
    update_again = 1'b0;
    update_free = 1'b0;
    update_loan_return = 1'b0;
    out_used_next = out_used;
    in_used_next = in_used;
    case (message_type)
      MSG_EP_CONFIG: begin
        if (field_flag) begin
          update_accepted = !context_q.configured && max_ok && share_room;
          if (update_accepted) begin
            updated = initial_context;
            if (field_dir_in)
              in_used_next = in_used + new_pages[5:0];
            else
              out_used_next = out_used + new_pages[6:0];
          end
        end else if (context_q.configured) begin
          updated = drained;
          update_free = drop && (drop_packet.length != 11'd0);
          update_loan_return = drop && context_q.dir_in && drop_packet.flag;
          update_again = drain_again;
          if (!drain_again) begin
            if (context_q.dir_in)
              in_used_next = in_used - (allot_held ? 6'd0 : old_pages[5:0]);
            else
              out_used_next = out_used - old_pages[6:0];
          end
        end
      end
      MSG_HALT: begin
        update_accepted = context_q.configured;
        if (context_q.configured) begin
          updated.halted = field_flag;
          if (field_flag)
            updated.arrival_stall = context_q.arrival_stall || arriving;
          if (!field_flag)
            updated.seq = 5'd0;
        end
      end
      default: begin
        update_accepted = context_q.configured;
        if (context_q.configured)
          updated.ring_prod = field_producer;
      end
    endcase
  end

  // Parser and own events, kept through a bus reset
  always_ff @(posedge clk) begin
    if (block_reset) begin
      state <= COLLECT;
      word_count <= 2'd0;
      cfg_valid <= 1'b0;
      ctx_req_valid <= 1'b0;
      doorbell_request <= 1'b0;
      own_valid <= 1'b0;
      accepted <= 1'b0;
      again <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      if (own_valid && own_ready)
        own_valid <= 1'b0;

      case (state)
        COLLECT: begin
          if (in_pop) begin
            if (head_last)
              word_count <= 2'd0;
            else if (word_count != 2'd3)
              word_count <= word_count + 2'd1;
            if (head_last && !head_cut) begin
              case (last_type)
                MSG_SET_DEVICE_ADDRESS, MSG_PORT_CONNECT, MSG_HUB_DESCRIPTOR: begin
                  cfg_valid <= 1'b1;
                end
                MSG_EP_CONFIG, MSG_DOORBELL, MSG_HALT: begin
                  state <= READ;
                end
                default: begin
                  state <= EVENT;
                end
              endcase
            end
          end
        end

        READ: begin
          ctx_req_valid <= 1'b1;
          if (ctx_req_valid && ctx_req_ready) begin
            ctx_req_valid <= 1'b0;
            state <= RESPONSE;
          end
        end

        RESPONSE: begin
          if (bus_resp_valid && (bus_resp_requester == REQUESTER))
            state <= APPLY;
        end

        APPLY: begin
          accepted <= update_accepted;
          again <= update_again;
          ctx_req_valid <= 1'b1;
          state <= WRITE;
        end

        WRITE: begin
          if (ctx_req_ready) begin
            ctx_req_valid <= 1'b0;
            if (again) begin
              state <= READ;
            end else if (message_type == MSG_DOORBELL) begin
              doorbell_request <= accepted;
              if (accepted)
                state <= DOORBELL;
              else
                state <= COLLECT;
            end else begin
              state <= EVENT;
            end
          end
        end

        DOORBELL: begin
          if (doorbell_ready) begin
            doorbell_request <= 1'b0;
            state <= COLLECT;
          end
        end

        EVENT: begin
          if (own_load) begin
            own_valid <= 1'b1;
            state <= COLLECT;
          end
        end

        default: begin
          state <= COLLECT;
        end
      endcase

      // A bus reset drops our context lock, so a read-modify-write whose write-back was not
      // accepted starts again from its read after the reset
      if (reset) begin
        ctx_req_valid <= 1'b0;
        if ((state == READ) || (state == RESPONSE) || (state == APPLY)
            || ((state == WRITE) && !ctx_req_ready))
          state <= READ;
      end

      if (cut_in_parser)
        word_count <= 2'd0;
    end
  end

  // The fetcher is reset with the bus domain, so a doorbell waits for it
  assign doorbell_valid = doorbell_request && !reset;

  // The share counts describe the contexts and the release table, so they change with the
  // accepted write-back and with the packet engine's allotment returns, also during a bus
  // reset, and only the block reset clears them. A write-back accepted on the first edge of a
  // bus reset is in the context, so its count is taken on that edge too.
  always_ff @(posedge clk) begin
    if (block_reset) begin
      out_used <= 7'd0;
      in_used <= 6'd0;
      allot_freed_q <= 1'b0;
    end else begin
      in_used <= in_used - {3'd0, allot_return};
      if ((state == WRITE) && ctx_req_ready) begin
        out_used <= out_used_staged;
        in_used <= in_used + in_change_staged - {3'd0, allot_return};
        allot_freed_q <= again && (allot_freed_q || allot_freed_staged);
      end
    end
  end

  // A handed-over packet, or a kept allotment count, goes to the packet engine with the
  // accepted write-back, also on the first edge of a bus reset, since the write that dropped
  // it is then in the context and is not made again
  always_ff @(posedge clk) begin
    if (block_reset)
      release_valid <= 1'b0;
    else
      release_valid <= (state == WRITE) && ctx_req_ready && (handed_over || allot_held_staged);
    if ((state == WRITE) && ctx_req_ready) begin
      release_index <= field_index;
      release_page <= ctx_req_free_page;
      release_count <= (handed_over && handed_free) ? ctx_req_free_count : 3'd0;
      release_loan <= handed_over && handed_loan;
      release_allot <= allot_held_staged ? allot_held_pages : 3'd0;
    end
  end

  // Message words, requests and own events
  always_ff @(posedge clk) begin
    if (in_pop) begin
      case (word_count)
        2'd0: begin
          word0 <= head_data;
          word1 <= '0;
          word2 <= '0;
        end
        2'd1: word1 <= head_data;
        2'd2: word2 <= head_data;
        default: ;
      endcase
    end

    if (state == READ) begin
      ctx_req_write <= 1'b0;
      ctx_req_index <= field_index;
      ctx_req_free <= 1'b0;
      ctx_req_loan_return <= 1'b0;
      handed_over <= 1'b0;
      allot_held_staged <= 1'b0;
    end

    if ((state == RESPONSE) && bus_resp_valid && (bus_resp_requester == REQUESTER))
      context_q <= context_t'(bus_resp_context);

    if (apply) begin
      ctx_req_write <= 1'b1;
      context_q <= updated;
      out_used_staged <= out_used_next;
      in_change_staged <= in_used_next - in_used;
      ctx_req_free <= update_free && !hand_over;
      ctx_req_free_page <= drop_packet.first_page;
      ctx_req_free_count <= pages_for(drop_packet.length);
      ctx_req_loan_return <= update_loan_return && !hand_over;
      handed_over <= hand_over;
      handed_free <= update_free;
      handed_loan <= update_loan_return;
      allot_freed_staged <= allot_freed;
      allot_held_staged <= disabling && allot_held;
      allot_held_pages <= old_pages[2:0];
    end

    if (state == WRITE)
      doorbell_index <= field_index;

    if (own_load) begin
      own_data <= '0;
      if ((message_type == MSG_EP_CONFIG) || (message_type == MSG_HALT)) begin
        own_data[7:0] <= EVENT_CONFIG_DONE;
        own_data[15:8] <= field_index;
        own_data[16] <= accepted;
        own_data[31:24] <= message_type;
      end else begin
        own_data[7:0] <= EVENT_ERROR;
        own_data[15:8] <= message_type;
      end
    end
  end

  assign ctx_req_context = context_q;
  assign ctx_req_desc_read = 1'b0;
  assign ctx_req_desc_write = 1'b0;
  assign ctx_req_desc_slot = 1'b0;
  assign ctx_req_descriptor = '0;
  assign ctx_req_alloc = 1'b0;
  assign ctx_req_walk = 1'b0;
  assign ctx_req_final = 1'b0;

  // Transfers running on the context, seen while its lock is held, so none starts or
  // ends meanwhile. The last write of a disable tells their engines and the fetcher.
  assign disabling = apply && (message_type == MSG_EP_CONFIG) && !field_flag
                  && context_q.configured && !drain_again;

  // The CONFIG_DONE of a disable, and every message behind it, waits until the transfers
  // that it dropped have made their final write. A bus reset ends them, so the wait too.
  assign own_load = (state == EVENT) && (!own_valid || own_ready) && (dropped_running == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      transfer_dropped <= '0;
      disable_valid <= 1'b0;
      dropped_running <= '0;
    end else begin
      transfer_dropped <= disabling ? held_by : '0;
      disable_valid <= disabling;
      dropped_running <= transfer_dropped | (dropped_running & transfer_running);
    end
    if ((state == RESPONSE) && bus_resp_valid && (bus_resp_requester == REQUESTER)) begin
      for (int e = 0; e < DMA_ENGINES; e++)
        held_by[e] <= transfer_running[e] && (transfer_index[e] == field_index);
    end
    disable_index <= field_index;
  end

  // Hub event slot, taken across the crossing from a registered ready
  logic        hub_slot_valid;
  logic [63:0] hub_slot_data;
  logic        hub_take;
  logic        hub_slot_ready;

  assign hub_take = hub_event_valid && hub_event_ready;

  always_ff @(posedge clk) begin
    if (block_reset) begin
      hub_slot_valid <= 1'b0;
      hub_event_ready <= 1'b0;
    end else begin
      if (hub_take)
        hub_slot_valid <= 1'b1;
      else if (hub_slot_ready)
        hub_slot_valid <= 1'b0;
      hub_event_ready <= !hub_take && (!hub_slot_valid || hub_slot_ready);
    end
    if (hub_take)
      hub_slot_data <= hub_event_data;
  end

  // Event merge
  logic [SOURCES-1:0] event_request;
  logic [SOURCES-1:0] event_grant;
  logic               event_take;
  logic [63:0]        event_word;
  logic [63:0]        out_fifo_data [2];
  logic               out_fifo_write_pointer;
  logic               out_fifo_read_pointer;
  logic [1:0]         out_fifo_count;
  logic               out_pop;
  logic               out_valid_q;
  logic               out_fire;

  assign event_request = {own_valid, hub_slot_valid, completion_valid};
  assign event_take = (out_fifo_count != 2'd2) && (|event_request);

  vhub_axi_round_robin #(
    .N(SOURCES)
  ) u_event_pick (
    .clk(clk),
    .reset(block_reset),
    .request(event_request),
    .advance(event_take),
    .grant(event_grant)
  );

  always_comb begin
    event_word = own_data;
    if (event_grant[DMA_ENGINES])
      event_word = hub_slot_data;
    for (int e = 0; e < DMA_ENGINES; e++) begin
      if (event_grant[e])
        event_word = completion_data[e];
    end
  end

  assign completion_ready = event_take ? event_grant[DMA_ENGINES-1:0] : '0;
  assign hub_slot_ready = event_take && event_grant[DMA_ENGINES];
  assign own_ready = event_take && event_grant[DMA_ENGINES+1];

  always_ff @(posedge clk) begin
    if (event_take)
      out_fifo_data[out_fifo_write_pointer] <= event_word;
  end

  assign out_pop = (out_fifo_count != 2'd0) && (!out_valid_q || out_fire);

  // Events owed at a bus reset go out after it, because only the block reset clears the
  // sources, the FIFO and the port register. Quiesce holds msg_out_valid low meanwhile.
  always_ff @(posedge clk) begin
    if (block_reset) begin
      out_fifo_write_pointer <= 1'b0;
      out_fifo_read_pointer <= 1'b0;
      out_fifo_count <= 2'd0;
      out_valid_q <= 1'b0;
    end else begin
      if (event_take)
        out_fifo_write_pointer <= ~out_fifo_write_pointer;
      if (out_pop)
        out_fifo_read_pointer <= ~out_fifo_read_pointer;
      out_fifo_count <= out_fifo_count + 2'(event_take) - 2'(out_pop);
      if (out_pop)
        out_valid_q <= 1'b1;
      else if (out_fire)
        out_valid_q <= 1'b0;
    end
    if (out_pop)
      msg_out_data <= out_fifo_data[out_fifo_read_pointer];
  end

  assign msg_out_valid = out_valid_q && !quiesce;
  assign msg_out_last = 1'b1;
  assign out_fire = msg_out_valid && msg_out_ready;

endmodule
