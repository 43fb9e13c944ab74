// Context pipeline: the only port to the context SRAM and the two descriptor slot SRAMs,
// shared by port P and 16 bus requester slots. A read locks its index until the same
// requester writes it back, a read of a locked index waits in its request register while
// others go on, and write-backs go first at the single SRAM port. Bus requests are seen at
// the end of bus phase 0, picked in phase 1 and issued in the next phase 0, one per bus cycle.
module vhub_context_pipe
  import vhub_pkg::*;
#(
  parameter int DMA_ENGINES = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 bus_step,
  input  logic                 bus_down,

  // Port P
  input  logic                 p_req_valid,
  output logic                 p_req_ready,
  input  logic                 p_req_write,
  input  logic [7:0]           p_req_index,
  input  logic [127:0]         p_req_context,
  input  logic                 p_req_free,
  input  logic [6:0]           p_req_free_page,
  input  logic [2:0]           p_req_free_count,
  input  logic                 p_req_loan_return,
  output logic                 p_resp_valid,
  output logic [127:0]         p_resp_context,

  // Bus requesters
  input  logic [15:0]          bus_req_valid,
  output logic [15:0]          bus_req_ready,
  input  logic [15:0]          bus_req_write,
  input  logic [15:0][7:0]     bus_req_index,
  input  logic [15:0][127:0]   bus_req_context,
  input  logic [15:0]          bus_req_desc_read,
  input  logic [15:0]          bus_req_desc_write,
  input  logic [15:0]          bus_req_desc_slot,
  input  logic [15:0][127:0]   bus_req_descriptor,
  input  logic [15:0]          bus_req_alloc,
  input  logic [15:0]          bus_req_walk,
  input  logic [15:0]          bus_req_free,
  input  logic [15:0][6:0]     bus_req_free_page,
  input  logic [15:0][2:0]     bus_req_free_count,
  input  logic [15:0]          bus_req_final,
  input  logic [15:0]          bus_req_loan_return,
  output logic                 bus_resp_valid,
  output logic [3:0]           bus_resp_requester,
  output logic [127:0]         bus_resp_context,
  output logic [127:0]         bus_resp_descriptor,
  output logic [27:0]          bus_resp_pages,
  output logic                 bus_resp_alloc_ok,

  // Arbiter
  output logic                 ready_we,
  output logic [7:0]           ready_index,
  output logic                 ready_value,
  output logic                 ready_loan,
  output logic                 busy_clear_valid,
  output logic [7:0]           busy_clear_index,
  output logic                 clearing,
  output logic                 loan_return_valid,

  // ERDY requests to the packet engine
  output logic                 erdy_valid,
  output logic [7:0]           erdy_index,
  output logic [4:0]           erdy_nump,
  input  logic                 erdy_ready,

  // Page allocator
  output logic                 alloc_b_take,
  input  logic                 alloc_b_valid,
  input  logic [6:0]           alloc_b_page,
  output logic                 link_b_valid,
  output logic [6:0]           link_b_from,
  output logic [6:0]           link_b_to,
  output logic                 free_valid,
  output logic [6:0]           free_page,
  output logic [6:0]           next_query_ctx,
  input  logic [6:0]           next_page_ctx
);

  localparam int SLOTS = 16;
  localparam int LOCKS = SLOTS + 1;
  localparam int P_LOCK = SLOTS;
  localparam int FREE_DEPTH = 8;
  localparam int ERDY_DEPTH = 4;

  // Ready bit and loan flag of a written context
  function automatic logic [1:0] ready_of(input context_t value);
    packet_t head;
    logic    usable;
    head = value.packet_head ? value.packet1 : value.packet0;
    usable = value.configured && !value.halted && (value.desc_count != 2'd0);
    if (value.dir_in) begin
      if (!value.allot_used)
        ready_of = {usable && (value.packet_count < 2'd2), 1'b0};
      else if (!value.loan_used)
        ready_of = {usable && (value.packet_count < 2'd2), 1'b1};
      else
        ready_of = 2'b00;
    end else begin
      ready_of = {usable && (value.packet_count != 2'd0) && head.complete, 1'b0};
    end
  endfunction

  // ERDY owed and sendable
  function automatic logic erdy_owed_of(input context_t value);
    packet_t head;
    head = value.packet_head ? value.packet1 : value.packet0;
    if (value.dir_in)
      erdy_owed_of = value.erdy_pending && (value.packet_count != 2'd0) && head.complete;
    else
      erdy_owed_of = value.erdy_pending && (value.packet_count < 2'd2);
  endfunction

  function automatic logic [4:0] erdy_nump_of(input context_t value);
    if (value.dir_in)
      erdy_nump_of = {3'd0, value.packet_count};
    else
      erdy_nump_of = 5'd2 - {3'd0, value.packet_count};
  endfunction

  // Clear sweep after reset
  logic       init_active;
  logic [7:0] init_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_address <= 8'd0;
    end else if (init_active) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'd255)
        init_active <= 1'b0;
    end
  end

  // The link and bus domains stay in reset until the sweep is over
  assign clearing = init_active;

  // Lock table, one entry for each bus slot and one for port P
  logic [LOCKS-1:0]      lock_valid;
  logic [LOCKS-1:0][7:0] lock_index;
  logic                  lock_set_valid;
  logic [7:0]            lock_set_index;

  // Port P request register
  logic       p_valid_q;
  logic       p_write_q;
  logic [7:0] p_index_q;
  context_t   p_context_q;
  logic       p_free_q;
  logic [6:0] p_free_page_q;
  logic [2:0] p_free_count_q;
  logic       p_loan_return_q;
  logic       p_blocked;

  assign p_req_ready = !p_valid_q && !init_active;

  always_ff @(posedge clk) begin
    if (p_req_valid && p_req_ready) begin
      p_write_q <= p_req_write;
      p_index_q <= p_req_index;
      p_context_q <= context_t'(p_req_context);
      p_free_q <= p_req_free;
      p_free_page_q <= p_req_free_page;
      p_free_count_q <= p_req_free_count;
      p_loan_return_q <= p_req_loan_return;
    end
  end

  always_comb begin
    p_blocked = 1'b0;
    for (int j = 0; j < SLOTS; j++) begin
      if (lock_valid[j] && (lock_index[j] == p_index_q))
        p_blocked = 1'b1;
    end
  end

  // Bus requests seen in phase 0
  logic [SLOTS-1:0]      seen_read;
  logic [SLOTS-1:0]      seen_write;
  logic [SLOTS-1:0]      seen_blocked;
  logic [SLOTS-1:0][7:0] seen_index;
  logic [SLOTS-1:0]      live_blocked;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      live_blocked[k] = 1'b0;
      for (int j = 0; j < LOCKS; j++) begin
        if (lock_valid[j] && (lock_index[j] == bus_req_index[k]))
          live_blocked[k] = 1'b1;
      end
    end
  end

  // Pick for the next phase 0: the lowest write, else a read in round robin
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] eligible_above;
  logic [SLOTS-1:0] write_choice;
  logic [SLOTS-1:0] read_choice;
  logic [SLOTS-1:0] pick;
  logic             pick_valid;
  logic             pick_write;
  logic [3:0]       pick_number;
  logic [SLOTS-1:0] last_read_mask;
  logic             reads_open;
  logic             read_room;
  logic             side_reads_open;
  logic             issued_side;

  function automatic logic [SLOTS-1:0] lowest_of(input logic [SLOTS-1:0] bits);
    lowest_of = bits & ~(bits - SLOTS'(1));
  endfunction

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      eligible[k] = seen_read[k]
                  && !seen_blocked[k]
                  && !(lock_set_valid && (lock_set_index == seen_index[k]))
                  && !(p_valid_q && !p_write_q && (p_index_q == seen_index[k]));
    end
  end

  assign eligible_above = eligible & ~last_read_mask;
  assign write_choice = lowest_of(seen_write);
  assign read_choice = (eligible_above != '0) ? lowest_of(eligible_above) : lowest_of(eligible);
  assign reads_open = side_reads_open && !issued_side;

  // Issue at the SRAM port
  logic     bus_issue;
  logic     p_issue;
  logic     write_now;
  logic     read_now;
  logic     bus_write_now;
  logic     p_write_pending;

  assign p_write_pending = p_valid_q && p_write_q;
  assign bus_issue = bus_step
                   && pick_valid
                   && !bus_down
                   && !init_active
                   && (pick_write || (!p_write_pending && read_room));
  assign p_issue = p_valid_q
                && !init_active
                && !bus_issue
                && (p_write_q || (!p_blocked && read_room));
  assign bus_write_now = bus_issue && pick_write;
  assign write_now = bus_write_now || (p_issue && p_write_q);
  assign read_now = (bus_issue && !pick_write) || (p_issue && !p_write_q);

  // Fields of the picked bus request
  logic [7:0]   picked_index;
  logic [127:0] picked_context;
  logic [127:0] picked_descriptor;
  logic         picked_desc_read;
  logic         picked_desc_write;
  logic         picked_desc_slot;
  logic         picked_alloc;
  logic         picked_walk;
  logic         picked_free;
  logic [6:0]   picked_free_page;
  logic [2:0]   picked_free_count;
  logic         picked_final;
  logic         picked_loan_return;

  always_comb begin
    picked_index = '0;
    picked_context = '0;
    picked_descriptor = '0;
    picked_desc_read = 1'b0;
    picked_desc_write = 1'b0;
    picked_desc_slot = 1'b0;
    picked_alloc = 1'b0;
    picked_walk = 1'b0;
    picked_free = 1'b0;
    picked_free_page = '0;
    picked_free_count = '0;
    picked_final = 1'b0;
    picked_loan_return = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      if (pick[k]) begin
        picked_index = picked_index | bus_req_index[k];
        picked_context = picked_context | bus_req_context[k];
        picked_descriptor = picked_descriptor | bus_req_descriptor[k];
        picked_desc_read = picked_desc_read | bus_req_desc_read[k];
        picked_desc_write = picked_desc_write | bus_req_desc_write[k];
        picked_desc_slot = picked_desc_slot | bus_req_desc_slot[k];
        picked_alloc = picked_alloc | bus_req_alloc[k];
        picked_walk = picked_walk | bus_req_walk[k];
        picked_free = picked_free | bus_req_free[k];
        picked_free_page = picked_free_page | bus_req_free_page[k];
        picked_free_count = picked_free_count | bus_req_free_count[k];
        picked_final = picked_final | bus_req_final[k];
        picked_loan_return = picked_loan_return | bus_req_loan_return[k];
      end
    end
  end

  // SRAM port
  logic         issued_valid;
  logic         issued_bus;
  logic [7:0]   issued_index;
  logic [3:0]   issued_requester;
  logic         issued_desc;
  logic         issued_alloc;
  logic         issued_walk;
  logic         ctx_enable;
  logic         ctx_write;
  logic [7:0]   ctx_address;
  context_t     written;
  context_t     ctx_write_data;
  logic [127:0] ctx_read_data;
  logic [1:0]   desc_enable;
  logic [1:0]   desc_write;
  logic         desc_read_now;
  logic [7:0]   desc_address;
  logic [127:0] desc_write_data;
  logic [1:0][127:0] desc_read_data;
  logic         write_free;
  logic [6:0]   write_free_page;
  logic [2:0]   write_free_count;
  logic         write_loan_return;
  logic [1:0]   written_ready;
  logic         erdy_owed;
  logic         erdy_fire;
  logic         erdy_defer;
  logic [12:0]  erdy_entries [ERDY_DEPTH];
  logic [12:0]  erdy_head;
  logic [2:0]   erdy_count;
  logic [1:0]   erdy_write_pointer;
  logic [1:0]   erdy_read_pointer;

  assign ctx_address = init_active ? init_address : (bus_issue ? picked_index : p_index_q);
  assign written = bus_issue ? context_t'(picked_context) : p_context_q;
  assign ctx_enable = init_active || bus_issue || p_issue;
  assign ctx_write = init_active || write_now;

  // An owed ERDY clears the flag in the value written. When the queue is full, the index
  // and its credit wait in the deferred set instead, because the context may never be
  // written again and its endpoint would then wait for ever.
  assign erdy_owed = write_now && erdy_owed_of(written);
  assign erdy_fire = erdy_owed && (erdy_count != 3'(ERDY_DEPTH));
  assign erdy_defer = erdy_owed && (erdy_count == 3'(ERDY_DEPTH));

  always_comb begin
    ctx_write_data = written;
    ctx_write_data.erdy_pending = written.erdy_pending && !erdy_owed;
    if (init_active)
      ctx_write_data = '0;
  end

  // Descriptor slots are read in the cycle after the context, from the registered index,
  // so their output lands in phase 0 and goes straight to the bus response
  assign desc_read_now = issued_valid && issued_bus && issued_desc;
  assign desc_address = (init_active || bus_write_now) ? ctx_address : issued_index;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      desc_write[s] = init_active || (bus_write_now && picked_desc_write && (picked_desc_slot == 1'(s)));
      desc_enable[s] = desc_write[s] || desc_read_now;
    end
  end

  assign desc_write_data = init_active ? '0 : picked_descriptor;

  vhub_sram_256x128 u_context_ram (
    .clk(clk),
    .enable(ctx_enable),
    .write(ctx_write),
    .address(ctx_address),
    .write_data(ctx_write_data),
    .read_data(ctx_read_data)
  );

  for (genvar s = 0; s < 2; s++) begin : g_slot
    vhub_sram_256x128 u_descriptor_ram (
      .clk(clk),
      .enable(desc_enable[s]),
      .write(desc_write[s]),
      .address(desc_address),
      .write_data(desc_write_data),
      .read_data(desc_read_data[s])
    );
  end

  assign write_free = bus_issue ? picked_free : p_free_q;
  assign write_free_page = bus_issue ? picked_free_page : p_free_page_q;
  assign write_free_count = bus_issue ? picked_free_count : p_free_count_q;
  assign write_loan_return = bus_issue ? picked_loan_return : p_loan_return_q;
  assign written_ready = ready_of(written);

  // Request register, lock table and pick
  always_ff @(posedge clk) begin
    if (reset) begin
      p_valid_q <= 1'b0;
      lock_valid <= '0;
      lock_set_valid <= 1'b0;
      seen_read <= '0;
      seen_write <= '0;
      pick_valid <= 1'b0;
      pick_write <= 1'b0;
      pick <= '0;
      last_read_mask <= '0;
      bus_req_ready <= '0;
    end else begin
      if (p_req_valid && p_req_ready)
        p_valid_q <= 1'b1;
      else if (p_issue)
        p_valid_q <= 1'b0;

      if (p_issue)
        lock_valid[P_LOCK] <= !p_write_q;
      for (int k = 0; k < SLOTS; k++) begin
        if (bus_down)
          lock_valid[k] <= 1'b0;
        else if (bus_issue && pick[k])
          lock_valid[k] <= !pick_write;
      end
      lock_set_valid <= read_now;

      if (bus_step) begin
        for (int k = 0; k < SLOTS; k++) begin
          bus_req_ready[k] <= bus_issue && pick[k];
          seen_read[k] <= bus_req_valid[k] && !bus_req_write[k] && !(bus_issue && pick[k]) && !init_active;
          seen_write[k] <= bus_req_valid[k] && bus_req_write[k] && !(bus_issue && pick[k]) && !init_active;
        end
      end else begin
        pick_valid <= (seen_write != '0) || ((eligible != '0) && reads_open);
        pick_write <= seen_write != '0;
        pick <= (seen_write != '0) ? write_choice : read_choice;
      end

      if (bus_issue && !pick_write)
        last_read_mask <= pick | (pick - SLOTS'(1));

      if (bus_down) begin
        seen_read <= '0;
        seen_write <= '0;
        pick_valid <= 1'b0;
      end
    end
  end

  // Round robin: the mask covers the last picked slot and every slot below it
  always_comb begin
    pick_number = 4'd0;
    for (int k = 0; k < SLOTS; k++) begin
      if (pick[k])
        pick_number = pick_number | 4'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (p_issue && !p_write_q)
      lock_index[P_LOCK] <= p_index_q;
    for (int k = 0; k < SLOTS; k++) begin
      if (bus_issue && pick[k] && !pick_write)
        lock_index[k] <= bus_req_index[k];
    end
    lock_set_index <= ctx_address;

    if (bus_step) begin
      for (int k = 0; k < SLOTS; k++) begin
        seen_index[k] <= bus_req_index[k];
        seen_blocked[k] <= live_blocked[k];
      end
    end
  end

  // Room in the free queue for the frees of every lock, counted two reads ahead
  logic [3:0] free_queue_count;
  logic [4:0] locks_held;
  logic       push_valid;
  logic [6:0] push_page;
  logic [2:0] push_count;
  logic       final_valid;
  logic [3:0] final_requester;

  always_comb begin
    locks_held = 5'd0;
    for (int j = 0; j < LOCKS; j++)
      locks_held = locks_held + 5'(lock_valid[j]);
  end

  always_ff @(posedge clk) begin
    if (reset)
      read_room <= 1'b0;
    else
      read_room <= ({1'b0, free_queue_count} + 5'(push_valid) + locks_held + 5'd2) <= 5'(FREE_DEPTH);
  end

  // Read pipeline: SRAM output registered, then the bus response in phase 0
  logic         loaded_valid;
  logic [3:0]   loaded_requester;
  logic         loaded_desc;
  logic         loaded_alloc;
  logic         loaded_walk;
  context_t     ctx_q;
  logic         side_start;
  logic         side_respond;
  logic [27:0]  side_pages;
  logic         side_alloc_ok;

  assign issued_side = issued_valid && issued_bus && (issued_alloc || issued_walk);
  assign side_start = loaded_valid && (loaded_alloc || loaded_walk) && !bus_down;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_valid <= 1'b0;
      loaded_valid <= 1'b0;
      p_resp_valid <= 1'b0;
      bus_resp_valid <= 1'b0;
    end else begin
      issued_valid <= read_now;
      p_resp_valid <= issued_valid && !issued_bus;
      loaded_valid <= issued_valid && issued_bus && !bus_down;
      if (bus_step)
        bus_resp_valid <= !bus_down && ((loaded_valid && !loaded_alloc && !loaded_walk) || side_respond);
    end
  end

  always_ff @(posedge clk) begin
    issued_bus <= bus_issue;
    issued_index <= ctx_address;
    issued_requester <= pick_number;
    issued_desc <= picked_desc_read;
    issued_alloc <= picked_alloc;
    issued_walk <= picked_walk;
    loaded_requester <= issued_requester;
    loaded_desc <= issued_desc;
    loaded_alloc <= issued_alloc;
    loaded_walk <= issued_walk;

    if (issued_valid)
      ctx_q <= context_t'(ctx_read_data);
    if (loaded_valid) begin
      bus_resp_requester <= loaded_requester;
      bus_resp_context <= ctx_q;
      if (!loaded_desc)
        bus_resp_descriptor <= '0;
      else if (ctx_q.desc_head)
        bus_resp_descriptor <= desc_read_data[1];
      else
        bus_resp_descriptor <= desc_read_data[0];
    end

    if (bus_step) begin
      bus_resp_pages <= side_respond ? side_pages : 28'd0;
      bus_resp_alloc_ok <= side_respond && side_alloc_ok;
    end
  end

  assign p_resp_context = ctx_q;

  // Arbiter updates from each write
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_we <= 1'b0;
      busy_clear_valid <= 1'b0;
      loan_return_valid <= 1'b0;
    end else begin
      ready_we <= write_now;
      busy_clear_valid <= bus_write_now && picked_final;
      loan_return_valid <= write_now && write_loan_return;
    end
    ready_index <= ctx_address;
    ready_value <= written_ready[1];
    ready_loan <= written_ready[0];
    busy_clear_index <= ctx_address;
  end

  // Deferred ERDYs, each with its credit (1 or 2)
  logic [CONTEXTS-1:0] deferred;
  logic [CONTEXTS-1:0] deferred_two;
  logic [15:0]         deferred_groups;
  logic [3:0]          deferred_group;
  logic [15:0]         deferred_members;
  logic [3:0]          deferred_member;
  logic                retry_valid;
  logic [7:0]          retry_index;
  logic                retry_nump_two;
  logic                retry_fire;
  logic                retry_fire_q;
  logic                queue_push;
  logic [12:0]         queue_entry;

  always_comb begin
    for (int group = 0; group < 16; group++)
      deferred_groups[group] = |deferred[16*group +: 16];
    deferred_group = 4'd0;
    for (int group = 15; group >= 0; group--)
      if (deferred_groups[group])
        deferred_group = 4'(group);
    deferred_members = deferred[16*deferred_group +: 16];
    deferred_member = 4'd0;
    for (int member = 15; member >= 0; member--)
      if (deferred_members[member])
        deferred_member = 4'(member);
  end

  // A retry takes the queue only when no write fires, and never in the cycle after a push,
  // whose candidate was chosen before the pushed bit was cleared
  assign retry_fire = retry_valid && !retry_fire_q && !erdy_owed && (erdy_count != 3'(ERDY_DEPTH));
  assign queue_push = erdy_fire || retry_fire;
  assign queue_entry = erdy_fire ? {ctx_address, erdy_nump_of(written)} :
                                   {retry_index, retry_nump_two ? 5'd2 : 5'd1};

  always_ff @(posedge clk) begin
    if (reset) begin
      deferred <= '0;
      retry_valid <= 1'b0;
      retry_fire_q <= 1'b0;
    end else begin
      if (erdy_defer) begin
        deferred[ctx_address] <= 1'b1;
        deferred_two[ctx_address] <= erdy_nump_of(written) == 5'd2;
      end
      if (erdy_fire)
        deferred[ctx_address] <= 1'b0;
      if (retry_fire)
        deferred[retry_index] <= 1'b0;
      retry_valid <= deferred_groups != 16'd0;
      retry_fire_q <= queue_push;
    end
    retry_index <= {deferred_group, deferred_member};
    retry_nump_two <= deferred_two[{deferred_group, deferred_member}];
  end

  // ERDY request queue
  always_ff @(posedge clk) begin
    if (reset) begin
      erdy_count <= 3'd0;
      erdy_write_pointer <= 2'd0;
      erdy_read_pointer <= 2'd0;
    end else begin
      if (queue_push)
        erdy_write_pointer <= erdy_write_pointer + 2'd1;
      if (erdy_valid && erdy_ready)
        erdy_read_pointer <= erdy_read_pointer + 2'd1;
      erdy_count <= erdy_count + 3'(queue_push) - 3'(erdy_valid && erdy_ready);
    end
    if (queue_push)
      erdy_entries[erdy_write_pointer] <= queue_entry;
  end

  assign erdy_valid = erdy_count != 3'd0;
  assign erdy_head = erdy_entries[erdy_read_pointer];
  assign erdy_index = erdy_head[12:5];
  assign erdy_nump = erdy_head[4:0];

  // Frees and final writes go to the page unit a cycle after their write
  always_ff @(posedge clk) begin
    if (reset) begin
      push_valid <= 1'b0;
      final_valid <= 1'b0;
    end else begin
      push_valid <= write_now && write_free && (write_free_count != 3'd0);
      final_valid <= bus_write_now && picked_final;
    end
    push_page <= write_free_page;
    push_count <= write_free_count;
    final_requester <= pick_number;
  end

  // Index of the read that starts an allocation or a walk
  logic [7:0] loaded_index;

  always_ff @(posedge clk)
    loaded_index <= issued_index;

  // Page allocation, walks, frees and engine records
  vhub_context_pages #(
    .DMA_ENGINES(DMA_ENGINES),
    .FREE_DEPTH(FREE_DEPTH)
  ) u_pages (
    .clk(clk),
    .reset(reset),
    .bus_step(bus_step),
    .bus_down(bus_down),
    .start_valid(side_start),
    .start_alloc(loaded_alloc),
    .start_requester(loaded_requester),
    .start_index(loaded_index),
    .context_in(context_t'(bus_resp_context)),
    .descriptor_in(descriptor_t'(bus_resp_descriptor)),
    .reads_open(side_reads_open),
    .respond(side_respond),
    .pages(side_pages),
    .alloc_ok(side_alloc_ok),
    .push_valid(push_valid),
    .push_page(push_page),
    .push_count(push_count),
    .final_valid(final_valid),
    .final_requester(final_requester),
    .queue_count(free_queue_count),
    .write_valid(write_now),
    .write_index(ctx_address),
    .write_context(written),
    .alloc_b_take(alloc_b_take),
    .alloc_b_valid(alloc_b_valid),
    .alloc_b_page(alloc_b_page),
    .link_b_valid(link_b_valid),
    .link_b_from(link_b_from),
    .link_b_to(link_b_to),
    .free_valid(free_valid),
    .free_page(free_page),
    .next_query_ctx(next_query_ctx),
    .next_page_ctx(next_page_ctx)
  );

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      if (p_issue && !p_write_q)
        assert (!lock_valid[P_LOCK])
          else $error("context pipe: port P holds two locks");
      if (p_issue && p_write_q)
        assert (lock_valid[P_LOCK] && (lock_index[P_LOCK] == p_index_q))
          else $error("context pipe: port P writes index %0d without its lock", p_index_q);
      if (bus_issue && !pick_write)
        assert (!lock_valid[{1'b0, pick_number}])
          else $error("context pipe: requester %0d holds two locks", pick_number);
      if (bus_write_now)
        assert (lock_valid[{1'b0, pick_number}] && (lock_index[{1'b0, pick_number}] == picked_index))
          else $error("context pipe: requester %0d writes index %0d without its lock", pick_number, picked_index);
      if (read_now) begin
        for (int j = 0; j < LOCKS; j++)
          assert (!(lock_valid[j] && (lock_index[j] == ctx_address)))
            else $error("context pipe: read of index %0d, which is locked", ctx_address);
      end
      if (bus_issue)
        assert (((pick & (pick - 16'd1)) == 16'd0) && bus_req_valid[pick_number])
          else $error("context pipe: issued bus pick without a request");
      if (desc_read_now)
        assert (!init_active && !bus_write_now)
          else $error("context pipe: descriptor read meets a descriptor write");
      if (loaded_valid)
        assert (bus_step)
          else $error("context pipe: bus read data outside phase 0");
    end
  end

endmodule
