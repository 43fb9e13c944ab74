// DMA engine: moves one packet between the pool and a DRAM buffer for each grant.
// We read the context with its head descriptor (and the IN page allocation or the OUT
// page walk), write it back unchanged at once, check the descriptor and hand one or two
// bursts to the AXI manager. When every burst has its response the context is read again
// and the completion is written with the final flag, then the COMPLETION event and a
// refill request for the descriptor fetcher end the transfer. If the endpoint was disabled
// meanwhile, the final write leaves the context as read and only returns pages and loan.
module vhub_dma_engine
  import vhub_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic         clk,
  input  logic         block_reset,
  input  logic         reset,

  // Grant from the arbiter
  input  logic         grant_valid,
  input  logic [3:0]   grant_engine,
  input  logic [7:0]   grant_index,
  input  logic         grant_loan,
  output logic         engine_idle,

  // Running transfer, and its endpoint disabled by the message port
  output logic         transfer_running,
  output logic [7:0]   transfer_index,
  input  logic         transfer_dropped,

  // Context pipeline requester
  output logic         ctx_req_valid,
  input  logic         ctx_req_ready,
  output logic         ctx_req_write,
  output logic [7:0]   ctx_req_index,
  output logic [127:0] ctx_req_context,
  output logic         ctx_req_desc_read,
  output logic         ctx_req_desc_write,
  output logic         ctx_req_desc_slot,
  output logic [127:0] ctx_req_descriptor,
  output logic         ctx_req_alloc,
  output logic         ctx_req_walk,
  output logic         ctx_req_free,
  output logic [6:0]   ctx_req_free_page,
  output logic [2:0]   ctx_req_free_count,
  output logic         ctx_req_final,
  output logic         ctx_req_loan_return,
  input  logic         bus_resp_valid,
  input  logic [3:0]   bus_resp_requester,
  input  logic [127:0] bus_resp_context,
  input  logic [127:0] bus_resp_descriptor,
  input  logic [27:0]  bus_resp_pages,
  input  logic         bus_resp_alloc_ok,

  // Bursts to the AXI manager
  output logic         burst_valid,
  input  logic         burst_ready,
  output logic         burst_write,
  output logic [39:0]  burst_address,
  output logic [6:0]   burst_beats,
  output logic [5:0]   burst_first_beat,
  output logic [3:0]   burst_last_bytes,
  output logic [27:0]  burst_pages,
  input  logic         rd_done_valid,
  input  logic [3:0]   rd_done_id,
  input  logic [1:0]   rd_done_resp,
  input  logic         wr_done_valid,
  input  logic [3:0]   wr_done_id,
  input  logic [1:0]   wr_done_resp,

  // Completion event and descriptor refill
  output logic         completion_valid,
  input  logic         completion_ready,
  output logic [63:0]  completion_data,
  output logic         refill_valid,
  input  logic         refill_ready,
  output logic [7:0]   refill_index
);

  localparam logic [3:0] REQUESTER = 4'(ENGINE);

  typedef enum logic [3:0] {
    IDLE,
    READ,
    RESPONSE,
    CHECK,
    APPLY,
    WRITE,
    BURST,
    WAIT,
    NOTIFY
  } state_t;

  typedef enum logic [1:0] {
    RUN,
    ABORT,
    BAD
  } outcome_t;

  state_t      state;
  outcome_t    outcome;
  logic [7:0]  index;
  logic        loan;
  logic        done_phase;
  context_t    context_q;
  logic [39:0] buffer_address;
  logic [10:0] buffer_length;
  logic        descriptor_valid;
  logic [27:0] pages;
  logic        alloc_ok;
  logic [10:0] bytes;
  logic [2:0]  status;
  logic        setup;
  logic [7:0]  ring_index;
  logic        second_pending;
  logic [39:0] second_address;
  logic [6:0]  second_beats;
  logic [5:0]  second_first_beat;
  logic [3:0]  second_last_bytes;
  logic [1:0]  outstanding;
  logic        dropped;
  logic        packet_queued;
  logic [6:0]  packet_page;
  logic [2:0]  packet_pages;
  logic        packet_empty;

  logic        dir_in;
  packet_t     head_packet;
  logic        head_slot;
  logic        endpoint_ok;
  logic        descriptor_good;
  logic        truncated;
  logic [10:0] run_bytes;
  logic [11:0] total_beats_wide;
  logic [6:0]  total_beats;
  logic [8:0]  beats_to_boundary;
  logic [6:0]  first_beats;
  logic [6:0]  remaining_beats;
  logic        my_done;
  logic [1:0]  done_resp;
  logic [1:0]  outstanding_next;
  logic        final_write;
  context_t    completed;
  packet_t     queued_packet;
  logic        tail_slot;

  // Pages of a packet, held to four for a length that a bad descriptor may carry
  function automatic logic [2:0] pages_of(input logic [10:0] length);
    if (length > 11'd768)
      pages_of = 3'd4;
    else if (length > 11'd512)
      pages_of = 3'd3;
    else if (length > 11'd256)
      pages_of = 3'd2;
    else
      pages_of = 3'd1;
  endfunction

  assign dir_in = index[0];
  assign head_slot = context_q.packet_head;
  assign head_packet = head_slot ? context_q.packet1 : context_q.packet0;
  assign tail_slot = context_q.packet_head ^ context_q.packet_count[0];

  // Descriptor and endpoint checks
  assign descriptor_good = descriptor_valid
                         && (buffer_length != 11'd0)
                         && (buffer_length <= context_q.max_packet)
                         && (buffer_address[3:0] == 4'd0);

  assign endpoint_ok = context_q.configured
                     && !context_q.halted
                     && (context_q.desc_count != 2'd0)
                     && (dir_in ? (context_q.packet_count < 2'd2)
                                : ((context_q.packet_count != 2'd0) && head_packet.complete));

  assign truncated = !dir_in && (head_packet.length > buffer_length);
  assign run_bytes = (dir_in || truncated) ? buffer_length : head_packet.length;

  // Burst split at the 4 KB boundary
  assign total_beats_wide = ({1'b0, run_bytes} + 12'd15) >> 4;
  assign total_beats = total_beats_wide[6:0];
  assign beats_to_boundary = 9'd256 - {1'b0, buffer_address[11:4]};
  assign first_beats = ({2'b0, total_beats} <= beats_to_boundary) ? total_beats : beats_to_boundary[6:0];
  assign remaining_beats = total_beats - first_beats;

  // Burst responses for this engine
  assign my_done = burst_write ? (wr_done_valid && (wr_done_id == REQUESTER))
                               : (rd_done_valid && (rd_done_id == REQUESTER));
  assign done_resp = burst_write ? wr_done_resp : rd_done_resp;
  assign outstanding_next = outstanding
                          + 2'((state == BURST) && burst_ready)
                          - 2'(my_done);

  // Completion applied to the context
  assign queued_packet.complete = 1'b1;
  assign queued_packet.flag = loan;
  assign queued_packet.first_page = pages[6:0];
  assign queued_packet.length = bytes;

  always_comb begin
    completed = context_q;
    completed.desc_count = context_q.desc_count - 2'd1;
    completed.desc_head = ~context_q.desc_head;
    completed.done_index = context_q.done_index + 8'd1;
    if (dir_in) begin
      if ((outcome == RUN) && (status == STATUS_DONE)) begin
        if (tail_slot)
          completed.packet1 = queued_packet;
        else
          completed.packet0 = queued_packet;
        completed.packet_count = context_q.packet_count + 2'd1;
        if (loan)
          completed.loan_used = 1'b1;
        else
          completed.allot_used = 1'b1;
      end
    end else if (outcome == RUN) begin
      if (head_slot)
        completed.packet1.complete = 1'b0;
      else
        completed.packet0.complete = 1'b0;
      completed.packet_count = context_q.packet_count - 2'd1;
      completed.packet_head = ~context_q.packet_head;
    end
  end

  assign final_write = done_phase || (outcome != RUN);
  assign packet_queued = (outcome == RUN) && (status == STATUS_DONE) && !dropped;

  // Running from the write-back of the start until the final write, when the message port
  // may report the endpoint disabled
  always_ff @(posedge clk) begin
    if (reset) begin
      transfer_running <= 1'b0;
      dropped <= 1'b0;
    end else begin
      if ((state == WRITE) && ctx_req_ready)
        transfer_running <= !final_write;
      if ((state == IDLE) && grant_valid && (grant_engine == REQUESTER))
        dropped <= 1'b0;
      else if (transfer_dropped)
        dropped <= 1'b1;
    end
  end

  // Sequence. A bus reset leaves the engine in NOTIFY, not idle, so that a completion
  // kept through the reset is taken before the next grant can overwrite it.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= NOTIFY;
      engine_idle <= 1'b0;
      ctx_req_valid <= 1'b0;
      burst_valid <= 1'b0;
      refill_valid <= 1'b0;
      outstanding <= 2'd0;
      burst_write <= 1'b0;
      done_phase <= 1'b0;
      outcome <= RUN;
      status <= STATUS_DONE;
    end else begin
      outstanding <= outstanding_next;

      if (my_done && (state != IDLE)) begin
        if (done_resp == 2'b11)
          status <= STATUS_DECERR;
        else if ((done_resp == 2'b10) && (status != STATUS_DECERR))
          status <= STATUS_SLVERR;
      end

      case (state)
        IDLE: begin
          if (grant_valid && (grant_engine == REQUESTER)) begin
            engine_idle <= 1'b0;
            done_phase <= 1'b0;
            outcome <= RUN;
            ctx_req_valid <= 1'b1;
            state <= READ;
          end
        end

        READ: begin
          if (ctx_req_ready) begin
            ctx_req_valid <= 1'b0;
            state <= RESPONSE;
          end
        end

        RESPONSE: begin
          if (bus_resp_valid && (bus_resp_requester == REQUESTER)) begin
            if (done_phase)
              state <= APPLY;
            else
              state <= CHECK;
          end
        end

        CHECK: begin
          if (!endpoint_ok || (dir_in && descriptor_good && !alloc_ok))
            outcome <= ABORT;
          else if (!descriptor_good)
            outcome <= BAD;
          else
            outcome <= RUN;
          status <= truncated ? STATUS_TRUNCATED : STATUS_DONE;
          burst_write <= !dir_in;
          state <= APPLY;
        end

        APPLY: begin
          ctx_req_valid <= 1'b1;
          state <= WRITE;
        end

        WRITE: begin
          if (ctx_req_ready) begin
            ctx_req_valid <= 1'b0;
            if ((outcome == ABORT) || dropped) begin
              engine_idle <= 1'b1;
              state <= IDLE;
            end else if (final_write) begin
              refill_valid <= 1'b1;
              state <= NOTIFY;
            end else if (bytes == 11'd0) begin
              done_phase <= 1'b1;
              ctx_req_valid <= 1'b1;
              state <= READ;
            end else begin
              burst_valid <= 1'b1;
              state <= BURST;
            end
          end
        end

        BURST: begin
          if (burst_ready && !second_pending) begin
            burst_valid <= 1'b0;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (outstanding_next == 2'd0) begin
            done_phase <= 1'b1;
            ctx_req_valid <= 1'b1;
            state <= READ;
          end
        end

        NOTIFY: begin
          if (refill_ready)
            refill_valid <= 1'b0;
          if ((!completion_valid || completion_ready) && (!refill_valid || refill_ready)) begin
            engine_idle <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Grant, response capture and burst set-up
  always_ff @(posedge clk) begin
    if ((state == IDLE) && grant_valid && (grant_engine == REQUESTER)) begin
      index <= grant_index;
      loan <= grant_loan;
    end

    // A transfer whose endpoint was disabled writes back what it reads
    if ((state == APPLY) && final_write && (outcome != ABORT) && !dropped)
      context_q <= completed;

    if ((state == RESPONSE) && bus_resp_valid && (bus_resp_requester == REQUESTER)) begin
      context_q <= context_t'(bus_resp_context);
      if (!done_phase) begin
        buffer_address <= bus_resp_descriptor[39:0];
        buffer_length <= bus_resp_descriptor[50:40];
        descriptor_valid <= bus_resp_descriptor[64];
        pages <= bus_resp_pages;
        alloc_ok <= bus_resp_alloc_ok;
      end
    end

    if (state == CHECK) begin
      bytes <= run_bytes;
      packet_page <= head_packet.first_page;
      packet_pages <= pages_of(head_packet.length);
      packet_empty <= (head_packet.length == 11'd0);
      setup <= !dir_in && head_packet.flag;
      burst_address <= buffer_address;
      burst_beats <= first_beats;
      burst_first_beat <= 6'd0;
      burst_last_bytes <= (remaining_beats == 7'd0) ? run_bytes[3:0] : 4'd0;
      burst_pages <= pages;
      second_pending <= (remaining_beats != 7'd0);
      second_address <= {buffer_address[39:12] + 28'd1, 12'd0};
      second_beats <= remaining_beats;
      second_first_beat <= first_beats[5:0];
      second_last_bytes <= run_bytes[3:0];
    end

    if ((state == BURST) && burst_ready && second_pending) begin
      second_pending <= 1'b0;
      burst_address <= second_address;
      burst_beats <= second_beats;
      burst_first_beat <= second_first_beat;
      burst_last_bytes <= second_last_bytes;
    end
  end

  // Context requests
  always_ff @(posedge clk) begin
    if ((state == IDLE) || (state == WAIT) || ((state == WRITE) && ctx_req_ready)) begin
      ctx_req_write <= 1'b0;
      ctx_req_final <= 1'b0;
      ctx_req_free <= 1'b0;
      ctx_req_loan_return <= 1'b0;
      ctx_req_desc_read <= (state == IDLE);
      ctx_req_alloc <= (state == IDLE) && grant_index[0];
      ctx_req_walk <= (state == IDLE) && !grant_index[0];
      if ((state == IDLE) && grant_valid && (grant_engine == REQUESTER))
        ctx_req_index <= grant_index;
    end

    if (state == APPLY) begin
      ctx_req_write <= 1'b1;
      ctx_req_desc_read <= 1'b0;
      ctx_req_alloc <= 1'b0;
      ctx_req_walk <= 1'b0;
      ctx_req_final <= final_write;
      ring_index <= context_q.done_index;

      // Returned pages: a failed, aborted or dropped IN transfer gives back what it was
      // given, a moved OUT packet gives back the chain found at the start
      if (dir_in) begin
        ctx_req_free <= final_write && alloc_ok && !packet_queued;
        ctx_req_free_page <= pages[6:0];
        ctx_req_free_count <= pages_of(buffer_length);
        ctx_req_loan_return <= final_write && loan && !packet_queued;
      end else begin
        // A zero-length packet holds no page
        ctx_req_free <= final_write && (outcome == RUN) && !packet_empty;
        ctx_req_free_page <= packet_page;
        ctx_req_free_count <= packet_pages;
        ctx_req_loan_return <= 1'b0;
      end
    end
  end

  // The captured context becomes the write data once the completion is applied
  assign ctx_req_context = context_q;
  assign transfer_index = index;
  assign ctx_req_desc_write = 1'b0;
  assign ctx_req_desc_slot = 1'b0;
  assign ctx_req_descriptor = '0;

  // Completion event. The final write-back has consumed the descriptor, so the event is
  // cleared by the block reset alone. A write-back accepted on the first edge of a bus reset
  // still raises it.
  always_ff @(posedge clk) begin
    if (block_reset)
      completion_valid <= 1'b0;
    else if ((state == WRITE) && ctx_req_ready && final_write && (outcome != ABORT) && !dropped)
      completion_valid <= 1'b1;
    else if (completion_ready)
      completion_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if ((state == WRITE) && ctx_req_ready && final_write) begin
      completion_data <= '0;
      completion_data[7:0] <= EVENT_COMPLETION;
      completion_data[15:8] <= index;
      completion_data[23:16] <= ring_index;
      completion_data[34:24] <= (outcome == BAD) ? 11'd0 : bytes;
      completion_data[38:36] <= (outcome == BAD) ? STATUS_BAD_DESCRIPTOR : status;
      completion_data[39] <= (outcome == RUN) && setup;
      refill_index <= index;
    end
  end

  // A grant only ever goes to an idle engine
  always_ff @(posedge clk) begin
    if (!reset && grant_valid && (grant_engine == REQUESTER))
      assert (engine_idle)
        else $error("grant to busy engine %0d", ENGINE);
  end

endmodule
