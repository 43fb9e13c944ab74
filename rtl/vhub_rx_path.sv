// Receive path: takes every word from the link port at link_phase 0, sends
// each header to the packet engine at once and queues payload words in an
// 8-word FIFO until the packet engine's disposition for the packet arrives.
// Pool payload is packed in pairs into 128-bit pool words and written through
// requestor 0, taking a page from allocation port A at every page start and
// chaining it after the previous one. Each data packet with payload ends with
// one report to the packet engine, also when a link reset cuts it.
module vhub_rx_path
  import vhub_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         link_down,
  input  logic [1:0]   link_phase,

  // From the link port
  input  logic         rx_word_valid,
  input  logic [63:0]  rx_word_data,
  input  logic [7:0]   rx_word_keep,
  input  logic         rx_word_sop,
  input  logic         rx_word_eop,
  input  logic         rx_word_error,

  // Headers to the packet engine
  output logic         hdr_valid,
  output logic [63:0]  hdr_word0,
  output logic [63:0]  hdr_word1,
  input  logic         header_full,

  // Receive hold to the link port
  output logic         rx_hold,

  // Disposition from the packet engine
  input  logic         disp_valid,
  input  logic [1:0]   disp_kind,

  // End of packet report
  output logic         eop_valid,
  output logic [6:0]   eop_first_page,
  output logic [2:0]   eop_page_count,
  output logic [10:0]  eop_length,
  output logic         eop_error,
  output logic         eop_aborted,

  // SETUP payload to the hub
  output logic         hub_setup_valid,
  output logic [63:0]  hub_setup_data,

  // Pool writes, requestor 0
  output logic         pool_wr_valid,
  output logic [10:0]  pool_wr_addr,
  output logic [127:0] pool_wr_data,
  input  logic         pool_wr_ready,

  // Allocation port A
  output logic         alloc_a_take,
  input  logic         alloc_a_valid,
  input  logic [6:0]   alloc_a_page,
  output logic         link_a_valid,
  output logic [6:0]   link_a_from,
  output logic [6:0]   link_a_to
);

  localparam logic [1:0] KIND_POOL = 2'd1;
  localparam logic [1:0] KIND_HUB = 2'd2;

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_HEADER1,
    FRAME_PAYLOAD,
    FRAME_DISCARD
  } frame_t;

  // Payload FIFO entry with its byte count; a terminator carries no data and
  // ends a packet that brought no valid last word
  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  bytes;
    logic        terminator;
    logic        last;
    logic        error;
  } entry_t;

  frame_t      frame;
  logic        capture;
  logic        header_data;
  logic        header_length;
  logic        header_needs_payload;
  logic        header_excess;
  logic        header_due;
  logic        hdr_due;
  logic [8:0]  header_words;
  logic [8:0]  words_left;
  logic        packet_lost;

  entry_t      fifo [8];
  logic [2:0]  fifo_write;
  logic [7:0]  fifo_read_select;
  logic [7:0]  terminators;
  logic [3:0]  fifo_count;
  logic        push;
  entry_t      push_entry;
  logic        push_room;

  logic [1:0]  disp_queue [4];
  logic [1:0]  disp_write;
  logic [1:0]  disp_read;
  logic [2:0]  disp_count;
  logic        disp_pop;
  logic [2:0]  announced;
  logic [2:0]  abort_left;
  logic        abort_mode;
  logic        abort_report;

  entry_t      head;
  logic [1:0]  head_kind;
  logic        head_terminator;
  logic        pop;
  logic        page_start;
  logic [3:0]  keep_bytes;
  logic [6:0]  page_now;
  logic [8:0]  word_index;
  logic [6:0]  current_page;
  logic [6:0]  first_page;
  logic [2:0]  page_count;
  logic [10:0] byte_count;
  logic [3:0]  popped_bytes;
  logic [10:0] byte_total;
  logic        eop_wait;
  logic        eop_wait_error;
  logic        write_now;

  // Word capture at link phase 0
  assign capture = rx_word_valid & (link_phase == 2'd0) & ~link_down;

  assign header_data = (hdr_word0[4:0] == TYPE_DPH);
  assign header_length = (rx_word_data[10:0] != 11'd0);
  assign header_needs_payload = header_data & header_length;
  assign header_excess = header_data & ~header_length & ~rx_word_eop;
  assign header_due = header_needs_payload | header_excess;
  assign header_words = {1'b0, rx_word_data[10:3]} + {8'd0, (rx_word_data[2:0] != 3'd0)};

  // Framing, header split and FIFO push
  always_comb begin
    push = 1'b0;
    push_entry.data = rx_word_data;
    push_entry.bytes = 4'd8;
    push_entry.terminator = 1'b0;
    push_entry.last = 1'b0;
    push_entry.error = 1'b0;
    if (capture) begin
      if (rx_word_sop) begin
        if (frame == FRAME_PAYLOAD) begin
          push = 1'b1;
          push_entry.bytes = 4'd0;
          push_entry.terminator = 1'b1;
          push_entry.last = 1'b1;
          push_entry.error = 1'b1;
        end
      end else if (frame == FRAME_HEADER1) begin
        if (header_needs_payload & rx_word_eop) begin
          push = 1'b1;
          push_entry.bytes = 4'd0;
          push_entry.terminator = 1'b1;
          push_entry.last = 1'b1;
          push_entry.error = 1'b1;
        end
      end else if (frame == FRAME_PAYLOAD) begin
        // Words left at 0 means a header of length 0 with payload, so its
        // first word ends the packet with an error
        push = 1'b1;
        push_entry.last = rx_word_eop | (words_left[8:1] == 8'd0);
        push_entry.error = (rx_word_eop & rx_word_error) | packet_lost
                         | (rx_word_eop ^ (words_left == 9'd1)) | (words_left == 9'd0);
        if (push_entry.last)
          push_entry.bytes = keep_bytes;
      end
    end
  end

  // One slot is kept for a packet's last entry, so a packet that loses
  // words to a full FIFO still ends, with its error flag set
  assign push_room = push_entry.last ? (fifo_count != 4'd8) : (fifo_count < 4'd7);

  // Receive hold. link_rx_ready falls one link edge after the hold is seen, so
  // one more word can arrive after it: six entries leave room for that word and
  // the packet's last entry, and a full header FIFO takes no header before the
  // next edge, because a header needs two words.
  assign rx_hold = (fifo_count >= 4'd6) | header_full;

  always_ff @(posedge clk) begin
    if (reset | link_down) begin
      frame <= FRAME_IDLE;
      hdr_valid <= 1'b0;
      packet_lost <= 1'b0;
    end else begin
      hdr_valid <= 1'b0;
      if (capture) begin
        if (rx_word_sop) begin
          if (rx_word_eop)
            frame <= FRAME_IDLE;
          else
            frame <= FRAME_HEADER1;
          packet_lost <= 1'b0;
        end else begin
          case (frame)
            FRAME_HEADER1: begin
              hdr_valid <= 1'b1;
              if (rx_word_eop)
                frame <= FRAME_IDLE;
              else if (header_due)
                frame <= FRAME_PAYLOAD;
              else
                frame <= FRAME_DISCARD;
            end
            FRAME_PAYLOAD: begin
              if (!push_room)
                packet_lost <= 1'b1;
              if (push_entry.last & rx_word_eop)
                frame <= FRAME_IDLE;
              else if (push_entry.last)
                frame <= FRAME_DISCARD;
            end
            FRAME_DISCARD: begin
              if (rx_word_eop)
                frame <= FRAME_IDLE;
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture & rx_word_sop)
      hdr_word0 <= rx_word_data;
    // Reserved bit 11 of header word 1 is replaced by the excess flag, which
    // gives a header of length 0 with payload its disposition and report
    if (capture & ~rx_word_sop & (frame == FRAME_HEADER1)) begin
      hdr_word1 <= {rx_word_data[63:12], header_excess, rx_word_data[10:0]};
      hdr_due <= header_due;
      words_left <= header_words;
    end else if (capture & ~rx_word_sop & (frame == FRAME_PAYLOAD)) begin
      words_left <= words_left - 9'd1;
    end
  end

  // Payload FIFO. The read pointer is one-hot, so no pointer bit fans out to
  // the whole FIFO.
  always_comb begin
    head = '0;
    for (int i = 0; i < 8; i++)
      head = head | (fifo[i] & {$bits(entry_t){fifo_read_select[i]}});
  end

  assign head_terminator = |(terminators & fifo_read_select);

  always_ff @(posedge clk) begin
    if (push & push_room) begin
      fifo[fifo_write] <= push_entry;
      terminators[fifo_write] <= push_entry.terminator;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | link_down) begin
      fifo_write <= 3'd0;
      fifo_read_select <= 8'd1;
      fifo_count <= 4'd0;
    end else begin
      if (push & push_room)
        fifo_write <= fifo_write + 3'd1;
      if (pop)
        fifo_read_select <= {fifo_read_select[6:0], fifo_read_select[7]};
      fifo_count <= fifo_count + {3'd0, push & push_room} - {3'd0, pop};
    end
  end

  // Dispositions, in packet order
  assign head_kind = disp_queue[disp_read];

  always_ff @(posedge clk) begin
    if (disp_valid)
      disp_queue[disp_write] <= disp_kind;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      disp_write <= 2'd0;
      disp_read <= 2'd0;
      disp_count <= 3'd0;
      announced <= 3'd0;
      abort_left <= 3'd0;
    end else begin
      if (disp_valid)
        disp_write <= disp_write + 2'd1;
      if (disp_pop)
        disp_read <= disp_read + 2'd1;
      disp_count <= disp_count + {2'd0, disp_valid} - {2'd0, disp_pop};
      announced <= announced + {2'd0, hdr_valid & hdr_due} - {2'd0, disp_pop};
      if (link_down)
        abort_left <= announced - {2'd0, disp_pop};
      else if (abort_report)
        abort_left <= abort_left - 3'd1;
    end
  end

  // Packets announced before a link reset are all reported as aborted, each
  // when its disposition has arrived
  assign abort_mode = link_down | (abort_left != 3'd0);
  assign abort_report = (link_down ? (announced != 3'd0) : (abort_left != 3'd0)) & (disp_count != 3'd0);

  // Drain. The pop decision does not look at the FIFO head, to keep it off
  // the read multiplexer, so a terminator at a page start waits for a free
  // page too.
  assign page_start = (head_kind == KIND_POOL) & (word_index[4:0] == 5'd0);
  assign pop = ~abort_mode & (fifo_count != 4'd0) & (disp_count != 3'd0) & ~pool_wr_valid & ~eop_wait
             & (~page_start | alloc_a_valid);
  assign alloc_a_take = pop & page_start & ~head_terminator;
  assign page_now = alloc_a_take ? alloc_a_page : current_page;
  assign write_now = pop & (head_kind == KIND_POOL)
                   & (head_terminator ? word_index[0] : (word_index[0] | head.last));
  assign disp_pop = abort_report | (eop_wait & ~abort_mode & (~pool_wr_valid | pool_wr_ready));

  // The SETUP word is the low half of the packing register, which holds it
  // through the hub_setup_valid cycle because the packet's report comes next
  assign hub_setup_data = pool_wr_data[63:0];

  // Bytes are added one cycle after the pop, off the FIFO read multiplexer
  assign byte_total = byte_count + {7'd0, popped_bytes};

  always_comb begin
    keep_bytes = 4'd0;
    for (int i = 0; i < 8; i++)
      keep_bytes = keep_bytes + {3'd0, rx_word_keep[i]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pool_wr_valid <= 1'b0;
      link_a_valid <= 1'b0;
      hub_setup_valid <= 1'b0;
      eop_valid <= 1'b0;
      eop_wait <= 1'b0;
      eop_wait_error <= 1'b0;
      eop_aborted <= 1'b0;
      word_index <= 9'd0;
      page_count <= 3'd0;
      byte_count <= 11'd0;
      popped_bytes <= 4'd0;
    end else begin
      byte_count <= byte_total;
      popped_bytes <= 4'd0;
      link_a_valid <= 1'b0;
      hub_setup_valid <= 1'b0;
      eop_valid <= 1'b0;
      if (abort_mode) begin
        pool_wr_valid <= 1'b0;
        eop_wait <= 1'b0;
        word_index <= 9'd0;
        if (abort_report) begin
          eop_valid <= 1'b1;
          eop_aborted <= 1'b1;
          page_count <= 3'd0;
          byte_count <= 11'd0;
        end
      end else begin
        if (pool_wr_valid & pool_wr_ready)
          pool_wr_valid <= 1'b0;
        if (write_now)
          pool_wr_valid <= 1'b1;
        if (pop) begin
          popped_bytes <= head.bytes;
          word_index <= word_index + 9'd1;
          if (alloc_a_take) begin
            page_count <= page_count + 3'd1;
            link_a_valid <= (word_index != 9'd0);
          end
          if ((head_kind == KIND_HUB) & (word_index == 9'd0) & head.last & ~head.error
              & (head.bytes == 4'd8))
            hub_setup_valid <= 1'b1;
          if (head.last) begin
            eop_wait <= 1'b1;
            eop_wait_error <= head.error;
          end
        end
        if (disp_pop) begin
          eop_valid <= 1'b1;
          eop_aborted <= 1'b0;
          eop_wait <= 1'b0;
          word_index <= 9'd0;
          page_count <= 3'd0;
          byte_count <= 11'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_a_take) begin
      current_page <= alloc_a_page;
      link_a_from <= current_page;
      link_a_to <= alloc_a_page;
      if (word_index == 9'd0)
        first_page <= alloc_a_page;
    end
    // A terminator loads its unused data too, which keeps the wide enables
    // independent of the FIFO head
    if (pop) begin
      if (word_index[0])
        pool_wr_data[127:64] <= head.data;
      else
        pool_wr_data[63:0] <= head.data;
    end
    if (write_now)
      pool_wr_addr <= {page_now, word_index[4:1]};
    if (disp_pop) begin
      eop_first_page <= (page_count != 3'd0) ? first_page : 7'd0;
      eop_page_count <= page_count;
      eop_length <= byte_total;
      eop_error <= abort_report ? 1'b0 : eop_wait_error;
    end
  end

  // Contract with the packet engine
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(disp_valid & (disp_count == 3'd4)))
        else $error("rx path: disposition queue overflow");
      assert (!(push & ~push_room))
        else $error("rx path: payload FIFO overflow");
    end
  end

endmodule
