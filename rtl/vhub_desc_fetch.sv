// Descriptor fetcher: keeps two descriptors per context prefetched from its DRAM ring.
// Doorbells and engine refills queue context indices. For each one we read the context,
// write it back at once, and issue one single-beat read (ID 15) for every descriptor that
// the slots and the ring allow, at most two in flight. Each returning descriptor is then
// written into the tail slot by its own read-write pair, which checks that the ring has
// not moved meanwhile, so a stale fetch is dropped and fetched again later. A read answered
// with SLVERR or DECERR is written with its valid bit cleared and completes as a bad descriptor.
module vhub_desc_fetch
  import vhub_pkg::*;
#(
  parameter int DMA_ENGINES = 8
) (
  input  logic                        clk,
  input  logic                        reset,

  // Context indices to refill
  input  logic                        doorbell_valid,
  input  logic [7:0]                  doorbell_index,
  output logic                        doorbell_ready,
  input  logic [DMA_ENGINES-1:0]      refill_valid,
  input  logic [DMA_ENGINES-1:0][7:0] refill_index,
  output logic [DMA_ENGINES-1:0]      refill_ready,

  // Endpoint disables from the message port
  input  logic                        disable_valid,
  input  logic [7:0]                  disable_index,

  // Context pipeline requester
  output logic                        ctx_req_valid,
  input  logic                        ctx_req_ready,
  output logic                        ctx_req_write,
  output logic [7:0]                  ctx_req_index,
  output logic [127:0]                ctx_req_context,
  output logic                        ctx_req_desc_read,
  output logic                        ctx_req_desc_write,
  output logic                        ctx_req_desc_slot,
  output logic [127:0]                ctx_req_descriptor,
  output logic                        ctx_req_alloc,
  output logic                        ctx_req_walk,
  output logic                        ctx_req_free,
  output logic [6:0]                  ctx_req_free_page,
  output logic [2:0]                  ctx_req_free_count,
  output logic                        ctx_req_final,
  output logic                        ctx_req_loan_return,
  input  logic                        bus_resp_valid,
  input  logic [3:0]                  bus_resp_requester,
  input  logic [127:0]                bus_resp_context,
  input  logic [127:0]                bus_resp_descriptor,
  input  logic [27:0]                 bus_resp_pages,
  input  logic                        bus_resp_alloc_ok,

  // Descriptor reads through the AXI manager
  output logic                        fetch_ar_valid,
  input  logic                        fetch_ar_ready,
  output logic [39:0]                 fetch_ar_address,
  input  logic                        fetch_r_valid,
  input  logic [127:0]                fetch_r_data,
  input  logic [1:0]                  fetch_r_resp
);

  localparam logic [3:0] REQUESTER = 4'd14;
  localparam int SOURCES = DMA_ENGINES + 1;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    RESPONSE,
    APPLY,
    WRITE,
    ISSUE
  } state_t;

  // Index queue
  logic [SOURCES-1:0] push_request;
  logic [SOURCES-1:0] push_grant;
  logic               push_take;
  logic [7:0]         push_index;
  logic [7:0]         queue [16];
  logic [3:0]         queue_write_pointer;
  logic [3:0]         queue_read_pointer;
  logic [4:0]         queue_count;
  logic               queue_pop;

  assign push_request = {doorbell_valid, refill_valid};
  assign push_take = (queue_count != 5'd16) && (|push_request);

  vhub_axi_round_robin #(
    .N(SOURCES)
  ) u_push_pick (
    .clk(clk),
    .reset(reset),
    .request(push_request),
    .advance(push_take),
    .grant(push_grant)
  );

  always_comb begin
    push_index = doorbell_index;
    for (int e = 0; e < DMA_ENGINES; e++) begin
      if (push_grant[e])
        push_index = refill_index[e];
    end
  end

  assign refill_ready = push_take ? push_grant[DMA_ENGINES-1:0] : '0;
  assign doorbell_ready = push_take && push_grant[DMA_ENGINES];

  always_ff @(posedge clk) begin
    if (push_take)
      queue[queue_write_pointer] <= push_index;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_pointer <= 4'd0;
      queue_read_pointer <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      if (push_take)
        queue_write_pointer <= queue_write_pointer + 4'd1;
      if (queue_pop)
        queue_read_pointer <= queue_read_pointer + 4'd1;
      queue_count <= queue_count + 5'(push_take) - 5'(queue_pop);
    end
  end

  // Context taken from the queue
  logic       front_valid;
  logic [7:0] front_index;

  assign queue_pop = !front_valid && (queue_count != 5'd0);

  // Fetches in flight, in ring order: context index and the ring position fetched
  logic [7:0]   track_index [2];
  logic [7:0]   track_position [2];
  logic         track_write_pointer;
  logic         track_read_pointer;
  logic [1:0]   track_count;
  logic         track_push;
  logic         track_pop;
  logic         front_in_flight;
  logic         track_stale [2];
  logic         issue_stale;
  logic         issue_disabled;

  // Descriptors returned, one for each tracked fetch, oldest in place 0
  descriptor_t  returned;
  logic [127:0] data_descriptor [2];
  logic [1:0]   data_count;
  logic         data_pop;

  assign front_in_flight = ((track_count != 2'd0) && (track_index[track_read_pointer] == front_index))
                        || ((track_count == 2'd2) && (track_index[~track_read_pointer] == front_index));

  // A failed read must still consume its ring entry, or the ring would wait for a
  // doorbell that firmware has no cause to send
  always_comb begin
    returned = descriptor_t'(fetch_r_data);
    returned.valid = returned.valid && !fetch_r_resp[1];
  end

  always_ff @(posedge clk) begin
    if (data_pop)
      data_descriptor[0] <= data_descriptor[1];
    if (fetch_r_valid) begin
      if ((data_count == 2'd0) || ((data_count == 2'd1) && data_pop))
        data_descriptor[0] <= returned;
      else
        data_descriptor[1] <= returned;
    end
  end

  // Sequence
  state_t      state;
  logic        serving_data;
  context_t    context_q;
  logic [1:0]  fetch_count;
  logic [7:0]  fetch_position;
  logic [27:0] ring_base;
  logic [7:0]  ring_waiting;
  logic [1:0]  slots_free;
  logic [1:0]  wanted;
  logic [1:0]  room;
  logic [1:0]  to_fetch;
  logic        descriptor_fits;
  context_t    filled;

  assign ring_waiting = context_q.ring_prod - context_q.ring_cons;
  assign slots_free = (context_q.desc_count >= 2'd2) ? 2'd0 : (2'd2 - context_q.desc_count);
  assign wanted = (ring_waiting < {6'd0, slots_free}) ? ring_waiting[1:0] : slots_free;
  assign room = 2'd2 - track_count;
  assign to_fetch = !context_q.configured ? 2'd0 : ((wanted < room) ? wanted : room);

  assign descriptor_fits = !track_stale[track_read_pointer]
                         && context_q.configured
                         && (context_q.ring_cons == track_position[track_read_pointer])
                         && (context_q.desc_count < 2'd2);

  always_comb begin
    filled = context_q;
    filled.desc_count = context_q.desc_count + 2'd1;
    filled.ring_cons = context_q.ring_cons + 8'd1;
  end

  assign track_push = (state == ISSUE) && fetch_ar_ready;
  assign track_pop = (state == WRITE) && serving_data && ctx_req_ready;
  assign data_pop = track_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      front_valid <= 1'b0;
      ctx_req_valid <= 1'b0;
      fetch_ar_valid <= 1'b0;
      serving_data <= 1'b0;
      track_write_pointer <= 1'b0;
      track_read_pointer <= 1'b0;
      track_count <= 2'd0;
      data_count <= 2'd0;
    end else begin
      if (queue_pop)
        front_valid <= 1'b1;

      if (track_push)
        track_write_pointer <= ~track_write_pointer;
      if (track_pop)
        track_read_pointer <= ~track_read_pointer;
      track_count <= track_count + 2'(track_push) - 2'(track_pop);

      data_count <= data_count + 2'(fetch_r_valid) - 2'(data_pop);

      case (state)
        IDLE: begin
          // Returned descriptors first, so the tracker drains
          if (data_count != 2'd0) begin
            serving_data <= 1'b1;
            ctx_req_valid <= 1'b1;
            state <= READ;
          end else if (front_valid && !front_in_flight && (track_count != 2'd2)) begin
            serving_data <= 1'b0;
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
          if (bus_resp_valid && (bus_resp_requester == REQUESTER))
            state <= APPLY;
        end

        APPLY: begin
          ctx_req_valid <= 1'b1;
          state <= WRITE;
        end

        WRITE: begin
          if (ctx_req_ready) begin
            ctx_req_valid <= 1'b0;
            if (serving_data) begin
              state <= IDLE;
            end else if (fetch_count != 2'd0) begin
              fetch_ar_valid <= 1'b1;
              state <= ISSUE;
            end else begin
              front_valid <= 1'b0;
              state <= IDLE;
            end
          end
        end

        ISSUE: begin
          if (fetch_ar_ready && (fetch_count == 2'd1)) begin
            fetch_ar_valid <= 1'b0;
            front_valid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Queue head, requests and fetch addresses
  always_ff @(posedge clk) begin
    if (queue_pop)
      front_index <= queue[queue_read_pointer];

    if (state == IDLE) begin
      ctx_req_write <= 1'b0;
      ctx_req_desc_write <= 1'b0;
      ctx_req_index <= (data_count != 2'd0) ? track_index[track_read_pointer] : front_index;
    end

    if ((state == RESPONSE) && bus_resp_valid && (bus_resp_requester == REQUESTER))
      context_q <= context_t'(bus_resp_context);

    if (state == APPLY) begin
      ctx_req_write <= 1'b1;
      if (serving_data) begin
        if (descriptor_fits)
          context_q <= filled;
        ctx_req_desc_write <= descriptor_fits;
        ctx_req_desc_slot <= context_q.desc_head ^ context_q.desc_count[0];
      end else begin
        ctx_req_desc_write <= 1'b0;
        fetch_count <= to_fetch;
        fetch_position <= context_q.ring_cons;
        ring_base <= context_q.ring_base;
      end
    end

    if (track_push) begin
      track_index[track_write_pointer] <= ctx_req_index;
      track_position[track_write_pointer] <= fetch_position;
      fetch_count <= fetch_count - 2'd1;
      fetch_position <= fetch_position + 8'd1;
    end
  end

  assign fetch_ar_address = {ring_base, fetch_position, 4'd0};

  // A fetch that was issued for a context before its endpoint was disabled belongs to the
  // old ring, and the new one may start at the same position, so its descriptor is dropped
  assign issue_disabled = disable_valid && (disable_index == ctx_req_index);

  always_ff @(posedge clk) begin
    if ((state == APPLY) && !serving_data)
      issue_stale <= 1'b0;
    else if ((state == ISSUE) && issue_disabled)
      issue_stale <= 1'b1;
    for (int i = 0; i < 2; i++) begin
      if (track_push && (track_write_pointer == 1'(i)))
        track_stale[i] <= issue_stale || issue_disabled;
      else if (disable_valid && (track_index[i] == disable_index))
        track_stale[i] <= 1'b1;
    end
  end

  // The captured context is the write data, and the oldest returned descriptor
  // stays in place 0 until its write is taken
  assign ctx_req_context = context_q;
  assign ctx_req_descriptor = data_descriptor[0];
  assign ctx_req_desc_read = 1'b0;
  assign ctx_req_alloc = 1'b0;
  assign ctx_req_walk = 1'b0;
  assign ctx_req_free = 1'b0;
  assign ctx_req_free_page = 7'd0;
  assign ctx_req_free_count = 3'd0;
  assign ctx_req_final = 1'b0;
  assign ctx_req_loan_return = 1'b0;

  // Every returned descriptor has a tracked fetch
  always_ff @(posedge clk) begin
    if (!reset && fetch_r_valid)
      assert (data_count < track_count)
        else $error("descriptor returned without a fetch");
  end

endmodule
