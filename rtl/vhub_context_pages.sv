// Page work of the context pipeline. A bus read with alloc takes pages_for(length) pages for
// its head descriptor through allocator port B and chains them, and a read with walk follows
// the head packet's chain, both one page a cycle before the bus response goes out. Frees wait
// in a queue and are walked to the free port. Each engine's allocation, or the OUT packet that
// it walked, is recorded until its final write so that bus_down can free the pages that no
// context holds any more.
module vhub_context_pages
  import vhub_pkg::*;
#(
  parameter int DMA_ENGINES = 8,
  parameter int FREE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        bus_step,
  input  logic        bus_down,

  // Bus read with alloc or walk, data held from the cycle after start
  input  logic        start_valid,
  input  logic        start_alloc,
  input  logic [3:0]  start_requester,
  input  logic [7:0]  start_index,
  input  context_t    context_in,
  input  descriptor_t descriptor_in,
  output logic        reads_open,
  output logic        respond,
  output logic [27:0] pages,
  output logic        alloc_ok,

  // Frees and final writes
  input  logic        push_valid,
  input  logic [6:0]  push_page,
  input  logic [2:0]  push_count,
  input  logic        final_valid,
  input  logic [3:0]  final_requester,
  output logic [3:0]  queue_count,

  // Context writes
  input  logic        write_valid,
  input  logic [7:0]  write_index,
  input  context_t    write_context,

  // Page allocator
  output logic        alloc_b_take,
  input  logic        alloc_b_valid,
  input  logic [6:0]  alloc_b_page,
  output logic        link_b_valid,
  output logic [6:0]  link_b_from,
  output logic [6:0]  link_b_to,
  output logic        free_valid,
  output logic [6:0]  free_page,
  output logic [6:0]  next_query_ctx,
  input  logic [6:0]  next_page_ctx
);

  localparam int POINTER = $clog2(FREE_DEPTH);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    ALLOC,
    WALK,
    RESPOND
  } state_t;

  state_t      state;
  logic        mode_alloc;
  logic [3:0]  requester;
  logic [7:0]  index;
  logic        engine;
  logic [2:0]  count;
  logic [2:0]  taken;
  logic [6:0]  walk_page;
  logic [6:0]  last_page;
  logic        last_take;

  // Engine records
  logic [DMA_ENGINES-1:0]      record_valid;
  logic [DMA_ENGINES-1:0][6:0] record_page;
  logic [DMA_ENGINES-1:0][2:0] record_count;
  logic [DMA_ENGINES-1:0]      record_out;
  logic [DMA_ENGINES-1:0][7:0] record_index;
  logic [DMA_ENGINES-1:0]      record_left;
  logic [DMA_ENGINES-1:0]      left_now;
  logic [DMA_ENGINES-1:0]      scrub;
  logic                        scrub_wait;
  logic                        walk_record;

  // Checks of the head descriptor and the head packet
  packet_t     head_packet;
  logic        descriptor_good;
  logic [2:0]  alloc_pages;
  logic [2:0]  walk_pages;

  assign head_packet = context_in.packet_head ? context_in.packet1 : context_in.packet0;
  assign descriptor_good = descriptor_in.valid
                         && (descriptor_in.length != 11'd0)
                         && (descriptor_in.length <= context_in.max_packet)
                         && (descriptor_in.length <= 11'(MAX_PACKET))
                         && (descriptor_in.address[3:0] == 4'd0)
                         && (context_in.desc_count != 2'd0);
  assign alloc_pages = pages_for(descriptor_in.length);
  assign walk_pages = (head_packet.length > 11'(MAX_PACKET)) ? 3'd4 : pages_for(head_packet.length);

  // A walk of a queued packet that holds pages is recorded as the engine's OUT chain
  assign walk_record = (state == CHECK) && !mode_alloc && engine && !scrub_wait && !bus_down
                     && (context_in.packet_count != 2'd0) && head_packet.complete
                     && (head_packet.length != 11'd0);

  assign engine = requester < 4'(DMA_ENGINES);
  assign scrub_wait = engine && scrub[requester[$clog2(DMA_ENGINES)-1:0]];
  assign alloc_b_take = (state == ALLOC) && alloc_b_valid && !bus_down;
  assign last_take = (taken + 3'd1) == count;
  assign reads_open = (state == IDLE) || (state == RESPOND);
  assign respond = state == RESPOND;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      link_b_valid <= 1'b0;
    end else begin
      link_b_valid <= alloc_b_take && (taken != 3'd0);
      case (state)
        IDLE: begin
          if (start_valid)
            state <= CHECK;
        end

        CHECK: begin
          if (bus_down)
            state <= IDLE;
          else if (scrub_wait)
            state <= CHECK;
          else if (mode_alloc && descriptor_good)
            state <= ALLOC;
          else if (mode_alloc || (walk_pages == 3'd1))
            state <= RESPOND;
          else
            state <= WALK;
        end

        ALLOC: begin
          if (bus_down)
            state <= IDLE;
          else if (alloc_b_take && last_take)
            state <= RESPOND;
        end

        WALK: begin
          if (bus_down)
            state <= IDLE;
          else if (last_take)
            state <= RESPOND;
        end

        RESPOND: begin
          if (bus_step || bus_down)
            state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) && start_valid) begin
      mode_alloc <= start_alloc;
      requester <= start_requester;
      index <= start_index;
    end

    if (state == CHECK) begin
      pages <= '0;
      if (mode_alloc) begin
        alloc_ok <= descriptor_good;
        count <= alloc_pages;
        taken <= 3'd0;
      end else begin
        alloc_ok <= 1'b0;
        pages[6:0] <= head_packet.first_page;
        count <= walk_pages;
        taken <= 3'd1;
        walk_page <= head_packet.first_page;
      end
    end

    // Page slots are written through constant part-selects. A variable one
    // becomes a shift by a negative amount in the Yosys netlist, and that
    // netlist then simulates wrongly in Verilator.
    if (alloc_b_take) begin
      for (int slot = 0; slot < 4; slot++)
        if (taken[1:0] == 2'(slot))
          pages[7*slot +: 7] <= alloc_b_page;
      last_page <= alloc_b_page;
      taken <= taken + 3'd1;
      link_b_from <= last_page;
      link_b_to <= alloc_b_page;
    end

    if ((state == WALK) && !bus_down) begin
      for (int slot = 0; slot < 4; slot++)
        if (taken[1:0] == 2'(slot))
          pages[7*slot +: 7] <= next_page_ctx;
      walk_page <= next_page_ctx;
      taken <= taken + 3'd1;
    end
  end

  // Free queue
  logic [9:0]                 queue [FREE_DEPTH];
  logic [9:0]                 queue_head;
  logic [POINTER-1:0]         queue_write_pointer;
  logic [POINTER-1:0]         queue_read_pointer;
  logic                       queue_pop;

  // Entries waiting in the queue, for the checks
  logic [FREE_DEPTH-1:0] queue_held;

  always_comb begin
    for (int q = 0; q < FREE_DEPTH; q++)
      queue_held[q] = (POINTER'(q - int'(queue_read_pointer)) < POINTER'(queue_count)) || (queue_count == 4'(FREE_DEPTH));
  end

  // Chain being freed
  logic       chain_active;
  logic [6:0] chain_page;
  logic [6:0] chain_first;
  logic [2:0] chain_left;
  logic       chain_load;
  logic       scrub_any;
  logic [DMA_ENGINES-1:0] scrub_choice;
  logic [6:0] scrub_page;
  logic [2:0] scrub_count;

  // A walk owns the next pointer query, and the free waits for it
  assign next_query_ctx = (state == WALK) ? walk_page : chain_page;
  assign free_valid = chain_active && (state != WALK);
  assign free_page = chain_page;

  assign chain_load = !chain_active || (free_valid && (chain_left == 3'd1));
  assign scrub_any = scrub != '0;
  assign scrub_choice = scrub & ~(scrub - DMA_ENGINES'(1));
  assign queue_pop = chain_load && !scrub_any && (queue_count != 4'd0);
  assign queue_head = queue[queue_read_pointer];

  always_comb begin
    scrub_page = 7'd0;
    scrub_count = 3'd0;
    for (int e = 0; e < DMA_ENGINES; e++) begin
      if (scrub_choice[e]) begin
        scrub_page = scrub_page | record_page[e];
        scrub_count = scrub_count | record_count[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= 4'd0;
      chain_active <= 1'b0;
    end else begin
      if (push_valid)
        queue_write_pointer <= queue_write_pointer + POINTER'(1);
      if (queue_pop)
        queue_read_pointer <= queue_read_pointer + POINTER'(1);
      queue_count <= queue_count + 4'(push_valid) - 4'(queue_pop);
      if (chain_load)
        chain_active <= scrub_any || (queue_count != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid)
      queue[queue_write_pointer] <= {push_page, push_count};

    if (chain_load) begin
      if (scrub_any) begin
        chain_page <= scrub_page;
        chain_first <= scrub_page;
        chain_left <= scrub_count;
      end else begin
        chain_page <= queue_head[9:3];
        chain_first <= queue_head[9:3];
        chain_left <= queue_head[2:0];
      end
    end else if (free_valid) begin
      chain_page <= next_page_ctx;
      chain_left <= chain_left - 3'd1;
    end
  end

  // Context writes, registered before they are compared with the OUT records
  logic       seen_valid;
  logic [7:0] seen_index;
  logic       seen_queued;
  logic [6:0] seen_page;
  packet_t    write_head;

  assign write_head = write_context.packet_head ? write_context.packet1 : write_context.packet0;

  always_ff @(posedge clk) begin
    if (reset)
      seen_valid <= 1'b0;
    else
      seen_valid <= write_valid;
    seen_index <= write_index;
    seen_queued <= (write_context.packet_count != 2'd0) && write_head.complete;
    seen_page <= write_head.first_page;
  end

  // An OUT chain is left to its engine once a write of the context no longer has it at the
  // head. Only an endpoint disable does that while the engine runs, and its transfer will
  // then not run again after a bus reset. Every other OUT record stays in its context and
  // is dropped by bus_down without a free, because the interrupted transfer runs again.
  always_comb begin
    for (int e = 0; e < DMA_ENGINES; e++)
      left_now[e] = record_left[e]
                 || (seen_valid && (seen_index == record_index[e])
                     && !(seen_queued && (seen_page == record_page[e])));
  end

  // Records and their clean-up after a bus reset. A final write arrives here a cycle
  // after the SRAM took it, while its record still reads valid, so the scrub leaves out
  // the record of a final write in that cycle: its packet is queued, or its chain is in
  // the free queue.
  logic [DMA_ENGINES-1:0] final_engine;

  always_comb begin
    for (int e = 0; e < DMA_ENGINES; e++)
      final_engine[e] = final_valid && (final_requester == 4'(e));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= '0;
      scrub <= '0;
    end else begin
      for (int e = 0; e < DMA_ENGINES; e++) begin
        if ((alloc_b_take || walk_record) && (requester == 4'(e)))
          record_valid[e] <= 1'b1;
        else if (final_engine[e])
          record_valid[e] <= 1'b0;
        else if (chain_load && scrub_choice[e])
          record_valid[e] <= 1'b0;
        else if (bus_down && record_out[e] && !left_now[e])
          record_valid[e] <= 1'b0;

        if (chain_load && scrub_choice[e])
          scrub[e] <= 1'b0;
        else if (bus_down)
          scrub[e] <= record_valid[e] && !final_engine[e] && (!record_out[e] || left_now[e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DMA_ENGINES; e++) begin
      if (alloc_b_take && (requester == 4'(e))) begin
        if (taken == 3'd0)
          record_page[e] <= alloc_b_page;
        record_count[e] <= taken + 3'd1;
        record_out[e] <= 1'b0;
      end

      if (walk_record && (requester == 4'(e))) begin
        record_page[e] <= head_packet.first_page;
        record_count[e] <= walk_pages;
        record_out[e] <= 1'b1;
        record_index[e] <= index;
      end

      if ((alloc_b_take || walk_record) && (requester == 4'(e)))
        record_left[e] <= 1'b0;
      else if (record_valid[e])
        record_left[e] <= left_now[e];
    end
  end

  // Checks
  logic bus_down_held;

  always_ff @(posedge clk)
    bus_down_held <= bus_down;

  always_ff @(posedge clk) begin
    if (!reset) begin
      if (push_valid) begin
        assert (queue_count != 4'(FREE_DEPTH))
          else $error("context pages: free queue overflow");
        assert (!(chain_active && (chain_page == push_page)))
          else $error("context pages: page %0d freed while its chain is being freed", push_page);
        for (int q = 0; q < FREE_DEPTH; q++) begin
          if (queue_held[q])
            assert (queue[q][9:3] != push_page)
              else $error("context pages: page %0d queued for freeing twice", push_page);
        end
        for (int e = 0; e < DMA_ENGINES; e++) begin
          if (record_valid[e] && !final_engine[e])
            assert (record_page[e] != push_page)
              else $error("context pages: page %0d freed while engine %0d holds it", push_page, e);
        end
      end
      if (free_valid) begin
        for (int e = 0; e < DMA_ENGINES; e++) begin
          if (record_valid[e])
            assert (record_page[e] != free_page)
              else $error("context pages: page %0d freed while engine %0d holds it", free_page, e);
        end
        if (chain_left != 3'd1)
          assert ((next_page_ctx != chain_page) && (next_page_ctx != chain_first))
            else $error("context pages: chain from page %0d loops", chain_first);
      end
      if ((state == CHECK) && engine && !scrub_wait && !bus_down)
        assert (!record_valid[requester[$clog2(DMA_ENGINES)-1:0]])
          else $error("context pages: engine %0d takes pages twice", requester);
      if (bus_down_held && !bus_down)
        assert ((record_valid == '0) && (scrub == '0))
          else $error("context pages: bus reset ended before the engine records were freed");
    end
  end

endmodule
