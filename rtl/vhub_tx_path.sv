// Transmit path: sends response entries from the packet engine's and the
// hub's queues as link words, one word in each link cycle. The entry at the
// head of a queue is locked as the next packet as soon as it shows, so the
// pool reader can fetch its payload while the packet before it is still being
// sent, and the emitter moves from the last word of one packet to the first
// word of the next without a gap. An entry is taken when its header has been
// sent (pool and header-only) or after its payload (short payload, whose data
// the hub holds until then).
module vhub_tx_path (
  input  logic         clk,
  input  logic         reset,
  input  logic         link_down,
  input  logic [1:0]   link_phase,

  // Response queue of the packet engine
  input  logic         resp_valid,
  output logic         resp_ready,
  input  logic [63:0]  resp_word0,
  input  logic [63:0]  resp_word1,
  input  logic [1:0]   resp_source,
  input  logic [6:0]   resp_first_page,
  input  logic [10:0]  resp_length,
  output logic         pool_sending,

  // Response queue of the hub
  input  logic         hub_resp_valid,
  output logic         hub_resp_ready,
  input  logic [63:0]  hub_resp_word0,
  input  logic [63:0]  hub_resp_word1,
  input  logic [1:0]   hub_resp_source,
  input  logic [6:0]   hub_resp_first_page,
  input  logic [10:0]  hub_resp_length,
  input  logic [127:0] hub_short_data,

  // Pool reads, requestor 1
  output logic         pool_rd_valid,
  output logic [10:0]  pool_rd_addr,
  input  logic         pool_rd_ready,
  input  logic [127:0] pool_rd_data,
  input  logic         pool_rd_data_valid,
  output logic [6:0]   next_query_tx,
  input  logic [6:0]   next_page_tx,

  // Handoff to the link port
  output logic         tx_word_valid,
  output logic [63:0]  tx_word_data,
  output logic [7:0]   tx_word_keep,
  output logic         tx_word_sop,
  output logic         tx_word_eop,
  input  logic         tx_word_ready
);

  localparam logic [1:0] SOURCE_POOL = 2'd1;
  localparam logic [1:0] SOURCE_SHORT = 2'd2;

  typedef enum logic [1:0] {
    EMIT_WORD0,
    EMIT_WORD1,
    EMIT_PAYLOAD
  } emit_t;

  // Head selection
  logic         lock_valid;
  logic         lock_hub;
  logic         prefer_hub;
  logic         choose_hub;
  logic         head_valid;
  logic         head_hub;
  logic [63:0]  head_word0;
  logic [63:0]  head_word1;
  logic [1:0]   head_source;
  logic [6:0]   head_first_page;
  logic [10:0]  head_length;
  logic         head_read;
  logic         take;

  // Pool reader
  logic         reader_active;
  logic         reader_start;
  logic         issue;
  logic [6:0]   reader_page;
  logic [3:0]   reader_word;
  logic [7:0]   reader_left;
  logic [6:0]   issue_page;
  logic [3:0]   issue_word;
  logic [7:0]   issue_left;
  logic [1:0]   credit;

  // Payload FIFO
  logic [127:0] payload [2];
  logic         payload_write;
  logic         payload_read;
  logic [1:0]   payload_count;
  logic [127:0] payload_head;
  logic         payload_pop;

  // Emitter
  emit_t        emit;
  logic         slot;
  logic         send;
  logic [63:0]  send_data;
  logic [7:0]   send_keep;
  logic         send_sop;
  logic         send_eop;
  logic         current_hub;
  logic [1:0]   current_source;
  logic [8:0]   current_left;
  logic [7:0]   current_keep;
  logic         current_half;
  logic [8:0]   head_words;
  logic [7:0]   head_keep;
  logic         last_word;

  // Next packet: the locked entry, or before it locks, the queue that would win
  assign choose_hub = hub_resp_valid & (prefer_hub | ~resp_valid);
  assign head_valid = lock_valid | resp_valid | hub_resp_valid;
  assign head_hub = lock_valid ? lock_hub : choose_hub;
  assign head_word0 = head_hub ? hub_resp_word0 : resp_word0;
  assign head_word1 = head_hub ? hub_resp_word1 : resp_word1;
  assign head_source = head_hub ? hub_resp_source : resp_source;
  assign head_first_page = head_hub ? hub_resp_first_page : resp_first_page;
  assign head_length = head_hub ? hub_resp_length : resp_length;

  assign head_words = {1'b0, head_length[10:3]} + {8'd0, (head_length[2:0] != 3'd0)};
  assign head_keep = (head_length[2:0] == 3'd0) ? 8'hff : ~(8'hff << head_length[2:0]);

  // Queues empty themselves into the TX path while the link is down
  assign resp_ready = link_down | (take & ~current_hub);
  assign hub_resp_ready = link_down | (take & current_hub);

  always_ff @(posedge clk) begin
    if (reset | link_down) begin
      lock_valid <= 1'b0;
      lock_hub <= 1'b0;
      head_read <= 1'b0;
    end else begin
      if (take) begin
        lock_valid <= 1'b0;
        head_read <= 1'b0;
      end else begin
        if (!lock_valid & (resp_valid | hub_resp_valid)) begin
          lock_valid <= 1'b1;
          lock_hub <= choose_hub;
        end
        if (reader_start)
          head_read <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      prefer_hub <= 1'b0;
    else if (take)
      prefer_hub <= ~current_hub;
  end

  // Pool reader, one packet ahead of the emitter at most
  assign reader_start = ~reader_active & head_valid & ~head_read & (head_source == SOURCE_POOL)
                      & (head_length != 11'd0);
  assign issue_page = reader_active ? reader_page : head_first_page;
  assign issue_word = reader_active ? reader_word : 4'd0;
  assign issue_left = reader_active ? reader_left
                                    : ({1'b0, head_length[10:4]} + {7'd0, (head_length[3:0] != 4'd0)});
  assign issue = (reader_active | reader_start) & ~pool_rd_valid & (credit != 2'd0);
  assign next_query_tx = reader_page;

  always_ff @(posedge clk) begin
    if (reset | link_down) begin
      reader_active <= 1'b0;
      pool_rd_valid <= 1'b0;
      credit <= 2'd2;
    end else begin
      if (pool_rd_valid & pool_rd_ready)
        pool_rd_valid <= 1'b0;
      if (issue) begin
        pool_rd_valid <= 1'b1;
        reader_active <= (issue_left != 8'd1);
      end else if (reader_start) begin
        reader_active <= 1'b1;
      end
      credit <= credit - {1'b0, issue} + {1'b0, payload_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pool_rd_addr <= {issue_page, issue_word};
      reader_word <= issue_word + 4'd1;
      reader_left <= issue_left - 8'd1;
      reader_page <= (issue_word == 4'd15) ? next_page_tx : issue_page;
    end else if (reader_start) begin
      reader_word <= issue_word;
      reader_left <= issue_left;
      reader_page <= issue_page;
    end
  end

  // Payload FIFO, two pool words
  assign payload_head = payload[payload_read];

  always_ff @(posedge clk) begin
    if (pool_rd_data_valid)
      payload[payload_write] <= pool_rd_data;
  end

  always_ff @(posedge clk) begin
    if (reset | link_down) begin
      payload_write <= 1'b0;
      payload_read <= 1'b0;
      payload_count <= 2'd0;
    end else begin
      if (pool_rd_data_valid)
        payload_write <= ~payload_write;
      if (payload_pop)
        payload_read <= ~payload_read;
      payload_count <= payload_count + {1'b0, pool_rd_data_valid} - {1'b0, payload_pop};
    end
  end

  // The taken pool entry's payload is read until its last word is sent
  assign pool_sending = (emit == EMIT_PAYLOAD) & (current_source == SOURCE_POOL);

  // Emitter, one word per link cycle into the handoff register
  assign slot = (link_phase == 2'd2) & tx_word_ready & ~link_down;
  assign last_word = (current_left == 9'd1);

  always_comb begin
    send = 1'b0;
    send_data = head_word0;
    send_keep = 8'hff;
    send_sop = 1'b0;
    send_eop = 1'b0;
    take = 1'b0;
    payload_pop = 1'b0;
    case (emit)
      EMIT_WORD0: begin
        send = slot & head_valid;
        send_sop = 1'b1;
      end
      EMIT_WORD1: begin
        send = slot & ((current_source != SOURCE_POOL) | (current_left == 9'd0) | head_read);
        send_data = head_word1;
        send_eop = (current_left == 9'd0);
        take = send & ((current_source != SOURCE_SHORT) | (current_left == 9'd0));
      end
      default: begin
        if (current_source == SOURCE_POOL) begin
          send = slot & (payload_count != 2'd0);
          send_data = current_half ? payload_head[127:64] : payload_head[63:0];
          payload_pop = send & (current_half | last_word);
        end else begin
          send = slot;
          send_data = current_half ? hub_short_data[127:64] : hub_short_data[63:0];
          take = send & last_word;
        end
        send_eop = last_word;
        if (last_word)
          send_keep = current_keep;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset | link_down) begin
      emit <= EMIT_WORD0;
      current_hub <= 1'b0;
      current_source <= 2'd0;
      current_left <= 9'd0;
      current_half <= 1'b0;
    end else if (send) begin
      case (emit)
        EMIT_WORD0: begin
          emit <= EMIT_WORD1;
          current_hub <= head_hub;
          current_source <= head_source;
          current_left <= (head_source == 2'd0) ? 9'd0 : head_words;
          current_half <= 1'b0;
        end
        EMIT_WORD1: begin
          if (current_left == 9'd0)
            emit <= EMIT_WORD0;
          else
            emit <= EMIT_PAYLOAD;
        end
        default: begin
          current_left <= current_left - 9'd1;
          current_half <= ~current_half;
          if (last_word)
            emit <= EMIT_WORD0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (send & (emit == EMIT_WORD0))
      current_keep <= head_keep;
  end

  // Handoff register, loaded only at the end of link phase 2, also when the
  // link goes down
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_word_valid <= 1'b0;
      tx_word_sop <= 1'b0;
      tx_word_eop <= 1'b0;
    end else if (link_phase == 2'd2) begin
      tx_word_valid <= send;
      tx_word_sop <= send & send_sop;
      tx_word_eop <= send & send_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      tx_word_data <= send_data;
      tx_word_keep <= send_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset & !link_down) begin
      assert (!(((emit == EMIT_WORD1) | ((emit == EMIT_PAYLOAD) & (current_source == SOURCE_SHORT)))
                & ~lock_valid))
        else $error("tx path: entry lost while being sent");
      assert (!(pool_rd_data_valid & (payload_count == 2'd2)))
        else $error("tx path: payload FIFO overflow");
    end
  end

endmodule
