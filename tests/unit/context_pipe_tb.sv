// Unit testbench of vhub_context_pipe
`timescale 1ps/1ps
module context_pipe_tb;
  import vhub_pkg::*;

  localparam int ENGINES = 8;
  localparam int SLOTS = 16;
  localparam int FETCHER = 14;
  localparam int MESSAGE = 15;
  localparam int P = 16;

  // Clocks: clk_bus rises on every other clk_core edge, and bus_step marks the
  // first core cycle after each rising clk_bus edge
  logic clk = 1'b0;
  logic clk_bus = 1'b0;
  logic bus_rise = 1'b0;
  logic bus_step = 1'b0;
  logic reset = 1'b1;
  logic bus_down = 1'b0;

  initial begin
    forever begin
      #500;
      bus_rise = !clk_bus;
      clk_bus = !clk_bus;
      clk = 1'b1;
      #500;
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    bus_step <= bus_rise;

  // Port P
  logic         p_req_valid = 1'b0;
  logic         p_req_ready;
  logic         p_req_write = 1'b0;
  logic [7:0]   p_req_index = '0;
  logic [127:0] p_req_context = '0;
  logic         p_req_free = 1'b0;
  logic [6:0]   p_req_free_page = '0;
  logic [2:0]   p_req_free_count = '0;
  logic         p_req_loan_return = 1'b0;
  logic         p_resp_valid;
  logic [127:0] p_resp_context;

  // Bus requesters
  logic [15:0]        bus_req_valid = '0;
  logic [15:0]        bus_req_ready;
  logic [15:0]        bus_req_write = '0;
  logic [15:0][7:0]   bus_req_index = '0;
  logic [15:0][127:0] bus_req_context = '0;
  logic [15:0]        bus_req_desc_read = '0;
  logic [15:0]        bus_req_desc_write = '0;
  logic [15:0]        bus_req_desc_slot = '0;
  logic [15:0][127:0] bus_req_descriptor = '0;
  logic [15:0]        bus_req_alloc = '0;
  logic [15:0]        bus_req_walk = '0;
  logic [15:0]        bus_req_free = '0;
  logic [15:0][6:0]   bus_req_free_page = '0;
  logic [15:0][2:0]   bus_req_free_count = '0;
  logic [15:0]        bus_req_final = '0;
  logic [15:0]        bus_req_loan_return = '0;
  logic               bus_resp_valid;
  logic [3:0]         bus_resp_requester;
  logic [127:0]       bus_resp_context;
  logic [127:0]       bus_resp_descriptor;
  logic [27:0]        bus_resp_pages;
  logic               bus_resp_alloc_ok;

  // Arbiter, packet engine and allocator sides
  logic         ready_we;
  logic [7:0]   ready_index;
  logic         ready_value;
  logic         ready_loan;
  logic         busy_clear_valid;
  logic [7:0]   busy_clear_index;
  logic         loan_return_valid;
  logic         erdy_valid;
  logic [7:0]   erdy_index;
  logic [4:0]   erdy_nump;
  logic         erdy_ready = 1'b1;
  logic         alloc_b_take;
  logic         alloc_b_valid = 1'b0;
  logic [6:0]   alloc_b_page = '0;
  logic         link_b_valid;
  logic [6:0]   link_b_from;
  logic [6:0]   link_b_to;
  logic         free_valid;
  logic [6:0]   free_page;
  logic [6:0]   next_query_ctx;
  logic [6:0]   next_page_ctx;

  vhub_context_pipe #(
    .DMA_ENGINES(ENGINES)
  ) dut (
    .clk(clk),
    .reset(reset),
    .bus_step(bus_step),
    .bus_down(bus_down),
    .p_req_valid(p_req_valid),
    .p_req_ready(p_req_ready),
    .p_req_write(p_req_write),
    .p_req_index(p_req_index),
    .p_req_context(p_req_context),
    .p_req_free(p_req_free),
    .p_req_free_page(p_req_free_page),
    .p_req_free_count(p_req_free_count),
    .p_req_loan_return(p_req_loan_return),
    .p_resp_valid(p_resp_valid),
    .p_resp_context(p_resp_context),
    .bus_req_valid(bus_req_valid),
    .bus_req_ready(bus_req_ready),
    .bus_req_write(bus_req_write),
    .bus_req_index(bus_req_index),
    .bus_req_context(bus_req_context),
    .bus_req_desc_read(bus_req_desc_read),
    .bus_req_desc_write(bus_req_desc_write),
    .bus_req_desc_slot(bus_req_desc_slot),
    .bus_req_descriptor(bus_req_descriptor),
    .bus_req_alloc(bus_req_alloc),
    .bus_req_walk(bus_req_walk),
    .bus_req_free(bus_req_free),
    .bus_req_free_page(bus_req_free_page),
    .bus_req_free_count(bus_req_free_count),
    .bus_req_final(bus_req_final),
    .bus_req_loan_return(bus_req_loan_return),
    .bus_resp_valid(bus_resp_valid),
    .bus_resp_requester(bus_resp_requester),
    .bus_resp_context(bus_resp_context),
    .bus_resp_descriptor(bus_resp_descriptor),
    .bus_resp_pages(bus_resp_pages),
    .bus_resp_alloc_ok(bus_resp_alloc_ok),
    .ready_we(ready_we),
    .ready_index(ready_index),
    .ready_value(ready_value),
    .ready_loan(ready_loan),
    .busy_clear_valid(busy_clear_valid),
    .busy_clear_index(busy_clear_index),
    .loan_return_valid(loan_return_valid),
    .erdy_valid(erdy_valid),
    .erdy_index(erdy_index),
    .erdy_nump(erdy_nump),
    .erdy_ready(erdy_ready),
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

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Models act 100 ps after a clock edge and see the values of the cycle that edge starts
  task automatic tick();
    @(posedge clk);
    #100;
  endtask

  task automatic bus_tick();
    @(posedge clk_bus);
    #100;
  endtask

  // Random numbers from one seeded generator, so +seed changes every process
  logic [31:0] random_state = 32'd1;

  function automatic int pick_range(input int low, input int high);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return low + int'({1'b0, random_state[30:8]} % (high - low + 1));
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // -------------------------------------------------------------------------
  // Page allocator model: port B offers the highest free page, next pointers
  // are written by links and read combinationally, frees are checked
  // -------------------------------------------------------------------------
  bit [127:0]  page_free;
  logic [6:0]  next_pointer [128];
  int          page_limit = 128;
  int          pages_taken = 0;
  int          freed_order [$];

  assign next_page_ctx = next_pointer[next_query_ctx];

  initial begin
    page_free = '1;
    for (int i = 0; i < 128; i++)
      next_pointer[i] = 7'd0;
  end

  bit         take_seen;
  bit         link_seen;
  logic [6:0] link_from_seen;
  logic [6:0] link_to_seen;
  bit         free_seen;
  logic [6:0] free_page_seen;

  always @(negedge clk) begin
    take_seen = alloc_b_take;
    link_seen = link_b_valid;
    link_from_seen = link_b_from;
    link_to_seen = link_b_to;
    free_seen = free_valid;
    free_page_seen = free_page;
  end

  always @(posedge clk) begin
    if (reset) begin
      alloc_b_valid <= 1'b0;
    end else begin
      if (take_seen) begin
        if (!alloc_b_valid)
          fail("alloc_b_take without alloc_b_valid");
        pages_taken++;
      end
      if (!alloc_b_valid || take_seen) begin
        int found;
        found = -1;
        for (int i = 127; i >= 0; i--) begin
          if (page_free[i] && (found < 0) && (pages_taken < page_limit))
            found = i;
        end
        if (found >= 0) begin
          alloc_b_page <= 7'(found);
          alloc_b_valid <= 1'b1;
          page_free[found] = 1'b0;
        end else begin
          alloc_b_valid <= 1'b0;
        end
      end
      if (link_seen)
        next_pointer[link_from_seen] <= link_to_seen;
      if (free_seen) begin
        if (page_free[free_page_seen] || (alloc_b_valid && (alloc_b_page == free_page_seen)))
          fail($sformatf("page %0d freed twice", free_page_seen));
        page_free[free_page_seen] = 1'b1;
        pages_taken--;
        freed_order.push_back(int'(free_page_seen));
      end
    end
  end

  // -------------------------------------------------------------------------
  // Operation log of the SRAM port (from the pipeline's own port signals)
  // -------------------------------------------------------------------------
  typedef struct {
    longint cycle;
    bit     write;
    int     requester;
    int     index;
  } operation_t;

  operation_t operations [$];

  always @(negedge clk) begin
    if (!reset && dut.ctx_enable && !dut.init_active) begin
      operation_t entry;
      entry.cycle = cycle;
      entry.write = dut.ctx_write;
      entry.requester = dut.bus_issue ? int'(dut.pick_number) : P;
      entry.index = int'(dut.ctx_address);
      operations.push_back(entry);
    end
  end

  // Arbiter and ERDY outputs
  typedef struct {
    longint cycle;
    int     index;
    bit     value;
    bit     loan;
  } ready_t;

  ready_t ready_log [$];
  int     busy_log [$];
  int     loan_returns = 0;
  int     erdy_log_index [$];
  int     erdy_log_nump [$];

  always @(negedge clk) begin
    if (!reset) begin
      if (ready_we) begin
        ready_t entry;
        entry.cycle = cycle;
        entry.index = int'(ready_index);
        entry.value = ready_value;
        entry.loan = ready_loan;
        ready_log.push_back(entry);
      end
      if (busy_clear_valid)
        busy_log.push_back(int'(busy_clear_index));
      if (loan_return_valid)
        loan_returns++;
      if (erdy_valid && erdy_ready) begin
        erdy_log_index.push_back(int'(erdy_index));
        erdy_log_nump.push_back(int'(erdy_nump));
      end
    end
  end

  // Every bus response goes to a requester that waits for one, once
  bit [15:0] bus_waiting = '0;
  int        bus_responses = 0;

  always @(negedge clk) begin
    if (!bus_step && bus_resp_valid) begin
      bus_responses++;
      if (!bus_waiting[bus_resp_requester])
        fail($sformatf("bus response to requester %0d, which waits for none", bus_resp_requester));
    end
  end

  // -------------------------------------------------------------------------
  // Requester models. Bus tasks start and end just after a clk_bus edge,
  // port P tasks just after a clk_core edge.
  // -------------------------------------------------------------------------
  typedef struct {
    context_t     value;
    logic [127:0] descriptor;
    logic [27:0]  pages;
    bit           alloc_ok;
    longint       issued;
    longint       responded;
  } response_t;

  task automatic bus_clear_fields(input int k);
    bus_req_write[k] <= 1'b0;
    bus_req_desc_read[k] <= 1'b0;
    bus_req_desc_write[k] <= 1'b0;
    bus_req_desc_slot[k] <= 1'b0;
    bus_req_alloc[k] <= 1'b0;
    bus_req_walk[k] <= 1'b0;
    bus_req_free[k] <= 1'b0;
    bus_req_free_page[k] <= '0;
    bus_req_free_count[k] <= '0;
    bus_req_final[k] <= 1'b0;
    bus_req_loan_return[k] <= 1'b0;
  endtask

  task automatic bus_read(input int k, input int index, input bit desc, input bit alloc, input bit walk,
                          output response_t response);
    bus_clear_fields(k);
    bus_req_valid[k] <= 1'b1;
    bus_req_index[k] <= 8'(index);
    bus_req_desc_read[k] <= desc;
    bus_req_alloc[k] <= alloc;
    bus_req_walk[k] <= walk;
    bus_waiting[k] = 1'b1;
    response.issued = cycle;
    bus_tick();
    while (!bus_req_ready[k])
      bus_tick();
    bus_req_valid[k] <= 1'b0;
    bus_tick();
    while (!(bus_resp_valid && (bus_resp_requester == 4'(k))))
      bus_tick();
    bus_waiting[k] = 1'b0;
    response.value = context_t'(bus_resp_context);
    response.descriptor = bus_resp_descriptor;
    response.pages = bus_resp_pages;
    response.alloc_ok = bus_resp_alloc_ok;
    response.responded = cycle;
  endtask

  task automatic bus_write(input int k, input int index, input context_t value, input bit free,
                           input int free_page_number, input int free_count, input bit final_write,
                           input bit loan_return, input bit desc_write, input bit desc_slot,
                           input logic [127:0] descriptor);
    bus_clear_fields(k);
    bus_req_valid[k] <= 1'b1;
    bus_req_write[k] <= 1'b1;
    bus_req_index[k] <= 8'(index);
    bus_req_context[k] <= value;
    bus_req_free[k] <= free;
    bus_req_free_page[k] <= 7'(free_page_number);
    bus_req_free_count[k] <= 3'(free_count);
    bus_req_final[k] <= final_write;
    bus_req_loan_return[k] <= loan_return;
    bus_req_desc_write[k] <= desc_write;
    bus_req_desc_slot[k] <= desc_slot;
    bus_req_descriptor[k] <= descriptor;
    bus_tick();
    while (!bus_req_ready[k])
      bus_tick();
    bus_req_valid[k] <= 1'b0;
    bus_req_write[k] <= 1'b0;
  endtask

  task automatic bus_write_back(input int k, input int index, input context_t value);
    bus_write(k, index, value, 1'b0, 0, 0, 1'b0, 1'b0, 1'b0, 1'b0, '0);
  endtask

  task automatic p_read(input int index, output context_t value, output int latency);
    longint taken;
    p_req_valid <= 1'b1;
    p_req_write <= 1'b0;
    p_req_index <= 8'(index);
    p_req_free <= 1'b0;
    p_req_loan_return <= 1'b0;
    #1;
    while (!p_req_ready)
      tick();
    taken = cycle;
    tick();
    p_req_valid <= 1'b0;
    tick();
    while (!p_resp_valid)
      tick();
    latency = int'(cycle - taken);
    value = context_t'(p_resp_context);
  endtask

  task automatic p_write(input int index, input context_t value, input bit free, input int free_page_number,
                         input int free_count, input bit loan_return);
    p_req_valid <= 1'b1;
    p_req_write <= 1'b1;
    p_req_index <= 8'(index);
    p_req_context <= value;
    p_req_free <= free;
    p_req_free_page <= 7'(free_page_number);
    p_req_free_count <= 3'(free_count);
    p_req_loan_return <= loan_return;
    #1;
    while (!p_req_ready)
      tick();
    tick();
    p_req_valid <= 1'b0;
    p_req_free <= 1'b0;
    p_req_loan_return <= 1'b0;
  endtask

  task automatic p_write_back(input int index, input context_t value);
    p_write(index, value, 1'b0, 0, 0, 1'b0);
  endtask

  // Set a context through port P (read, then write the new value)
  task automatic p_set(input int index, input context_t value);
    context_t old;
    int       latency;
    p_read(index, old, latency);
    p_write_back(index, value);
  endtask

  task automatic p_get(input int index, output context_t value);
    int latency;
    p_read(index, value, latency);
    p_write_back(index, value);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles)
      tick();
  endtask

  task automatic wait_bus(input int cycles);
    repeat (cycles)
      bus_tick();
  endtask

  // Index of the first logged operation at or after a cycle matching a requester and kind
  function automatic int find_operation(input longint from, input int requester, input bit write);
    find_operation = -1;
    foreach (operations[i]) begin
      if ((find_operation < 0) && (operations[i].cycle >= from) && (operations[i].requester == requester)
          && (operations[i].write == write))
        find_operation = i;
    end
  endfunction

  // Reference rules, written from the unit interfaces
  function automatic bit [1:0] expected_ready(input context_t value);
    packet_t head;
    bit      base;
    head = value.packet_head ? value.packet1 : value.packet0;
    base = value.configured && !value.halted && (value.desc_count != 0);
    if (!value.dir_in)
      return {base && (value.packet_count != 0) && head.complete, 1'b0};
    if (!(base && (value.packet_count < 2)))
      return 2'b00;
    if (!value.allot_used)
      return 2'b10;
    if (!value.loan_used)
      return 2'b11;
    return 2'b00;
  endfunction

  function automatic context_t make_context(input bit dir_in, input int packets, input int descriptors);
    context_t value;
    value = '0;
    value.configured = 1'b1;
    value.dir_in = dir_in;
    value.ep_type = EP_BULK;
    value.max_packet = 11'd1024;
    value.desc_count = 2'(descriptors);
    value.packet_count = 2'(packets);
    value.packet0.complete = packets > 0;
    value.packet1.complete = packets > 1;
    return value;
  endfunction

  function automatic logic [127:0] make_descriptor(input int length, input bit valid);
    descriptor_t descriptor;
    descriptor = '0;
    descriptor.address = 40'h12_3456_7800;
    descriptor.length = 11'(length);
    descriptor.valid = valid;
    descriptor.tag = 32'hCAFE0000 | 32'(length);
    return descriptor;
  endfunction

  // -------------------------------------------------------------------------
  // Tests
  // -------------------------------------------------------------------------
  task automatic test_init();
    context_t value;
    int       latency;
    response_t response;
    $display("- init: contexts and descriptors clear after reset, port P latency");
    for (int i = 0; i < 4; i++) begin
      p_read(i * 77, value, latency);
      if (value !== '0)
        fail($sformatf("context %0d not clear after reset", i * 77));
      if (latency != 3)
        fail($sformatf("port P read latency %0d, expected 3", latency));
      p_write_back(i * 77, value);
    end
    bus_tick();
    bus_read(FETCHER, 200, 1'b1, 1'b0, 1'b0, response);
    if ((response.value !== '0) || (response.descriptor !== '0))
      fail("bus read after reset not clear");
    bus_write_back(FETCHER, 200, response.value);
  endtask

  // P12: two write-backs meet while a read is parked and another waits
  task automatic test_p12();
    localparam int C = 20;
    localparam int D = 21;
    localparam int E = 22;
    context_t  p_value;
    context_t  engine_value;
    int        latency;
    response_t engine_response;
    response_t fetch_response;
    response_t message_response;
    longint    start;
    int        p_op;
    int        e_op;
    $display("- P12: write-backs meet, parked read replays with P's value");
    p_set(C, make_context(1'b0, 0, 0));
    p_set(D, make_context(1'b0, 0, 0));
    bus_tick();
    fork
      begin
        p_read(C, p_value, latency);
      end
      begin
        bus_read(0, D, 1'b0, 1'b0, 1'b0, engine_response);
      end
    join
    engine_value = engine_response.value;
    p_value.done_index = 8'h5A;
    engine_value.done_index = 8'hA5;
    fork
      begin
        bus_read(FETCHER, C, 1'b0, 1'b0, 1'b0, fetch_response);
      end
      begin
        wait_bus(3);
        // Both write-backs presented in the same core cycle, with the message port's read
        start = cycle;
        fork
          bus_write_back(0, D, engine_value);
          p_write_back(C, p_value);
          bus_read(MESSAGE, E, 1'b0, 1'b0, 1'b0, message_response);
        join
      end
    join
    bus_write_back(FETCHER, C, fetch_response.value);
    bus_write_back(MESSAGE, E, message_response.value);
    p_op = find_operation(start, P, 1'b1);
    e_op = find_operation(start, 0, 1'b1);
    if ((p_op < 0) || (e_op < 0)) begin
      fail("P12: a write-back was not applied");
    end else begin
      int first;
      int last;
      first = (p_op < e_op) ? p_op : e_op;
      last = (p_op < e_op) ? e_op : p_op;
      if (last != first + 1)
        fail("P12: an operation was issued between the two write-backs");
      if (operations[last].cycle - operations[first].cycle != 1)
        fail($sformatf("P12: write-backs %0d cycles apart", operations[last].cycle - operations[first].cycle));
    end
    if (fetch_response.value.done_index != 8'h5A)
      fail("P12: the parked read did not return P's written value");
    p_get(D, p_value);
    if (p_value.done_index != 8'hA5)
      fail("P12: engine write-back lost");
  endtask

  // P13: two bus reads in one bus cycle get responses in different bus cycles
  task automatic test_p13();
    localparam int C = 30;
    localparam int D = 31;
    context_t  value;
    response_t engine_response;
    response_t fetch_response;
    int        responses_before;
    $display("- P13: two bus reads in one bus cycle");
    value = make_context(1'b0, 0, 0);
    value.ring_prod = 8'd30;
    p_set(C, value);
    value.ring_prod = 8'd31;
    p_set(D, value);
    bus_tick();
    responses_before = bus_responses;
    fork
      bus_read(0, C, 1'b0, 1'b0, 1'b0, engine_response);
      bus_read(FETCHER, D, 1'b0, 1'b0, 1'b0, fetch_response);
    join
    if (engine_response.responded == fetch_response.responded)
      fail("P13: two bus responses in one bus cycle");
    if ((engine_response.value.ring_prod != 8'd30) || (fetch_response.value.ring_prod != 8'd31))
      fail("P13: bus response carries the wrong context");
    if (bus_responses - responses_before != 2)
      fail("P13: expected exactly two bus responses");
    fork
      bus_write_back(0, C, engine_response.value);
      bus_write_back(FETCHER, D, fetch_response.value);
    join
  endtask

  // Latency of an uncontended bus read, in core cycles from the request edge
  longint bus_read_latency;

  // P14: a long hold by P parks engine 0 and leaves the fetcher alone
  task automatic test_p14();
    localparam int C = 40;
    localparam int D = 41;
    context_t  p_value;
    int        latency;
    response_t engine_response;
    response_t fetch_response;
    longint    p_written;
    $display("- P14: parked read does not block another index");
    p_set(C, make_context(1'b0, 0, 0));
    p_set(D, make_context(1'b0, 0, 0));
    bus_tick();
    bus_read(FETCHER, D, 1'b0, 1'b0, 1'b0, fetch_response);
    bus_read_latency = fetch_response.responded - fetch_response.issued;
    bus_write_back(FETCHER, D, fetch_response.value);
    p_read(C, p_value, latency);
    p_value.ring_cons = 8'h77;
    bus_tick();
    fork
      begin
        bus_read(0, C, 1'b0, 1'b0, 1'b0, engine_response);
      end
      begin
        bus_read(FETCHER, D, 1'b0, 1'b0, 1'b0, fetch_response);
      end
      begin
        wait_core(20);
        p_write_back(C, p_value);
        p_written = cycle;
      end
    join
    if (fetch_response.responded - fetch_response.issued != bus_read_latency)
      fail($sformatf("P14: fetcher latency %0d, uncontended %0d", fetch_response.responded - fetch_response.issued,
                     bus_read_latency));
    if (engine_response.responded <= p_written)
      fail("P14: engine response before P's write-back");
    if (engine_response.value.ring_cons != 8'h77)
      fail("P14: engine response does not carry P's value");
    fork
      bus_write_back(0, C, engine_response.value);
      bus_write_back(FETCHER, D, fetch_response.value);
    join
  endtask

  // P15: P's end-of-packet update and engine 0's completion on one OUT context
  task automatic test_p15();
    localparam int C = 50;
    context_t value;
    $display("- P15: read-modify-write from P and an engine in every order");
    p_set(C, make_context(1'b0, 1, 1));
    for (int offset = -8; offset <= 8; offset++) begin
      bus_tick();
      fork
        begin
          context_t  p_value;
          int        latency;
          if (offset > 0)
            wait_core(offset);
          p_read(C, p_value, latency);
          p_value.packet_count = p_value.packet_count + 2'd1;
          p_write_back(C, p_value);
        end
        begin
          response_t engine_response;
          context_t  engine_value;
          if (offset < 0)
            wait_bus(-offset / 2);
          if ((offset < 0) && ((-offset) % 2 == 1))
            tick();
          // Requests always start at a bus edge
          bus_tick();
          bus_read(0, C, 1'b0, 1'b0, 1'b0, engine_response);
          engine_value = engine_response.value;
          engine_value.packet_count = engine_value.packet_count - 2'd1;
          bus_write_back(0, C, engine_value);
        end
      join
      p_get(C, value);
      if (value.packet_count != 2'd1)
        fail($sformatf("P15: offset %0d ends with packet_count %0d", offset, value.packet_count));
    end
  endtask

  // Write-backs go ahead of waiting reads, bus write-backs one per bus cycle
  task automatic test_write_priority();
    response_t responses [4];
    response_t read_responses [2];
    longint    start;
    int        first_read;
    $display("- write-backs ahead of waiting reads");
    for (int k = 0; k < 4; k++)
      p_set(60 + k, make_context(1'b0, 0, 0));
    bus_tick();
    fork
      bus_read(0, 60, 1'b0, 1'b0, 1'b0, responses[0]);
      bus_read(1, 61, 1'b0, 1'b0, 1'b0, responses[1]);
      bus_read(2, 62, 1'b0, 1'b0, 1'b0, responses[2]);
    join
    start = cycle;
    fork
      bus_write_back(0, 60, responses[0].value);
      bus_write_back(1, 61, responses[1].value);
      bus_write_back(2, 62, responses[2].value);
      bus_read(3, 63, 1'b0, 1'b0, 1'b0, read_responses[0]);
      bus_read(FETCHER, 64, 1'b0, 1'b0, 1'b0, read_responses[1]);
    join
    first_read = find_operation(start, 3, 1'b0);
    for (int k = 0; k < 3; k++) begin
      int op;
      op = find_operation(start, k, 1'b1);
      if (op < 0)
        fail($sformatf("write-back of requester %0d missing", k));
      else if ((first_read >= 0) && (op > first_read))
        fail($sformatf("write-back of requester %0d went after a read", k));
      else if (op != find_operation(start, 0, 1'b1) + k)
        fail("bus write-backs not in requester order");
      else if (operations[op].cycle - operations[find_operation(start, 0, 1'b1)].cycle != 2 * k)
        fail("bus write-backs not in consecutive bus cycles");
    end
    fork
      bus_write_back(3, 63, read_responses[0].value);
      bus_write_back(FETCHER, 64, read_responses[1].value);
    join
  endtask

  // Ready and loan for the arbiter, ERDY requests and the full ERDY queue
  task automatic check_ready(input int index, input context_t value, input string name);
    int count;
    count = ready_log.size();
    p_set(index, value);
    wait_core(3);
    if (ready_log.size() != count + 1) begin
      fail($sformatf("ready: %0d ready writes for %s", ready_log.size() - count, name));
    end else begin
      ready_t entry;
      entry = ready_log[count];
      if ((entry.index != index) || ({entry.value, entry.loan} != expected_ready(value)))
        fail($sformatf("ready: %s gives ready %0d loan %0d at %0d", name, entry.value, entry.loan, entry.index));
    end
  endtask

  task automatic test_ready_erdy();
    context_t value;
    context_t back;
    int       base;
    $display("- ready, loan and ERDY outputs");
    value = make_context(1'b0, 1, 1);
    check_ready(70, value, "OUT with a complete packet");
    value.packet0.complete = 1'b0;
    check_ready(70, value, "OUT with a filling packet");
    value = make_context(1'b0, 1, 0);
    check_ready(70, value, "OUT without descriptors");
    value = make_context(1'b0, 2, 1);
    value.packet_head = 1'b1;
    value.packet0.complete = 1'b0;
    check_ready(70, value, "OUT with head in slot 1");
    value = make_context(1'b1, 0, 1);
    check_ready(71, value, "IN with its allotment free");
    value.allot_used = 1'b1;
    value.packet_count = 2'd1;
    check_ready(71, value, "IN on a loan");
    value.loan_used = 1'b1;
    check_ready(71, value, "IN with allotment and loan used");
    value = make_context(1'b1, 2, 1);
    check_ready(71, value, "IN with two packets");
    value = make_context(1'b1, 0, 1);
    value.halted = 1'b1;
    check_ready(71, value, "halted IN");
    value = make_context(1'b1, 0, 1);
    value.configured = 1'b0;
    check_ready(71, value, "unconfigured IN");

    // ERDY for OUT with a free slot, IN with a queued packet
    base = erdy_log_index.size();
    value = make_context(1'b0, 1, 0);
    value.erdy_pending = 1'b1;
    p_set(72, value);
    value = make_context(1'b1, 2, 0);
    value.erdy_pending = 1'b1;
    p_set(73, value);
    value = make_context(1'b0, 2, 0);
    value.erdy_pending = 1'b1;
    p_set(74, value);
    value = make_context(1'b1, 0, 0);
    value.erdy_pending = 1'b1;
    p_set(75, value);
    wait_core(8);
    if (erdy_log_index.size() != base + 2)
      fail($sformatf("ERDY: %0d requests, expected 2", erdy_log_index.size() - base));
    else if ((erdy_log_index[base] != 72) || (erdy_log_nump[base] != 1) || (erdy_log_index[base + 1] != 73)
             || (erdy_log_nump[base + 1] != 2))
      fail("ERDY: wrong index or NumP");
    p_get(72, back);
    if (back.erdy_pending)
      fail("ERDY: flag not cleared in the written value");
    p_get(74, back);
    if (!back.erdy_pending)
      fail("ERDY: flag cleared without a free slot");
    p_get(75, back);
    if (!back.erdy_pending)
      fail("ERDY: IN flag cleared without a queued packet");

    // Full queue: the fifth ERDY is deferred, its flag cleared in the context, and it
    // follows once the queue has room, with no further write of the context
    erdy_ready <= 1'b0;
    base = erdy_log_index.size();
    for (int i = 0; i < 5; i++) begin
      value = make_context(1'b0, 0, 0);
      value.erdy_pending = 1'b1;
      p_set(80 + i, value);
    end
    wait_core(4);
    p_get(84, back);
    if (back.erdy_pending)
      fail("ERDY: deferred flag left set in the context");
    erdy_ready <= 1'b1;
    wait_core(16);
    if (erdy_log_index.size() != base + 5)
      fail($sformatf("ERDY: %0d requests from a full queue, expected 5", erdy_log_index.size() - base));
    for (int i = 0; (i < 5) && (base + i < erdy_log_index.size()); i++) begin
      if ((erdy_log_index[base + i] != 80 + i) || (erdy_log_nump[base + i] != 2))
        fail("ERDY: queue order or NumP wrong");
    end
    p_set(84, back);
    wait_core(6);
    if (erdy_log_index.size() != base + 5)
      fail("ERDY: a deferred ERDY was sent twice");
  endtask

  // Allocation, walk, free, final and loan return
  task automatic test_pages();
    context_t  value;
    response_t response;
    int        taken_before;
    int        freed_before;
    int        busy_before;
    int        loans_before;
    int        chain [4];
    $display("- page allocation, walk and free");
    value = make_context(1'b1, 0, 1);
    value.max_packet = 11'd1024;
    p_set(91, value);

    // Descriptor into slot 0 through the fetcher's write
    bus_tick();
    bus_read(FETCHER, 91, 1'b0, 1'b0, 1'b0, response);
    bus_write(FETCHER, 91, response.value, 1'b0, 0, 0, 1'b0, 1'b0, 1'b1, 1'b0, make_descriptor(600, 1'b1));

    // Alloc of 3 pages, chained
    taken_before = pages_taken;
    bus_read(1, 91, 1'b1, 1'b1, 1'b0, response);
    if (!response.alloc_ok)
      fail("alloc: alloc_ok is 0 for a good descriptor");
    if (response.descriptor != make_descriptor(600, 1'b1))
      fail("alloc: wrong head descriptor");
    if (pages_taken - taken_before != 3)
      fail($sformatf("alloc: %0d pages taken, expected 3", pages_taken - taken_before));
    for (int i = 0; i < 3; i++) begin
      chain[i] = int'(response.pages[7 * i +: 7]);
      if (page_free[chain[i]])
        fail("alloc: returned page is free");
    end
    if (response.pages[27:21] != 7'd0)
      fail("alloc: unused page field not zero");
    wait_core(2);
    if ((next_pointer[chain[0]] != 7'(chain[1])) || (next_pointer[chain[1]] != 7'(chain[2])))
      fail("alloc: pages not chained");
    bus_write_back(1, 91, response.value);

    // Final write of a failed transfer frees its chain, clears busy and returns a loan
    freed_before = freed_order.size();
    busy_before = busy_log.size();
    loans_before = loan_returns;
    bus_read(1, 91, 1'b0, 1'b0, 1'b0, response);
    bus_write(1, 91, response.value, 1'b1, chain[0], 3, 1'b1, 1'b1, 1'b0, 1'b0, '0);
    wait_core(12);
    if (freed_order.size() - freed_before != 3)
      fail($sformatf("free: %0d pages freed, expected 3", freed_order.size() - freed_before));
    else
      for (int i = 0; i < 3; i++)
        if (freed_order[freed_before + i] != chain[i])
          fail("free: chain freed out of order");
    if ((busy_log.size() != busy_before + 1) || (busy_log[busy_before] != 91))
      fail("final: busy bit not cleared");
    if (loan_returns != loans_before + 1)
      fail("loan return not raised once");

    // Invalid descriptor: nothing allocated
    bus_read(FETCHER, 91, 1'b0, 1'b0, 1'b0, response);
    bus_write(FETCHER, 91, response.value, 1'b0, 0, 0, 1'b0, 1'b0, 1'b1, 1'b0, make_descriptor(600, 1'b0));
    taken_before = pages_taken;
    bus_read(1, 91, 1'b1, 1'b1, 1'b0, response);
    if (response.alloc_ok || (response.pages != '0) || (pages_taken != taken_before))
      fail("alloc: invalid descriptor allocated pages");
    bus_write_back(1, 91, response.value);

    // Walk of a 4-page OUT packet in slot 1
    value = make_context(1'b0, 2, 1);
    value.packet_head = 1'b1;
    value.packet1.first_page = 7'd10;
    value.packet1.length = 11'd1000;
    next_pointer[10] = 7'd33;
    next_pointer[33] = 7'd5;
    next_pointer[5] = 7'd77;
    p_set(92, value);
    bus_tick();
    bus_read(2, 92, 1'b0, 1'b0, 1'b1, response);
    if (response.pages != {7'd77, 7'd5, 7'd33, 7'd10})
      fail($sformatf("walk: pages %h", response.pages));
    bus_write_back(2, 92, response.value);

    // Port P frees a chain of two while the engine's free is queued behind it
    begin
      int a;
      int b;
      int c;
      a = 120;
      b = 121;
      c = 122;
      page_free[a] = 1'b0;
      page_free[b] = 1'b0;
      page_free[c] = 1'b0;
      pages_taken += 3;
      next_pointer[a] = 7'(b);
      freed_before = freed_order.size();
      p_get(93, value);
      p_read(93, value, taken_before);
      p_write(93, value, 1'b1, a, 2, 1'b0);
      bus_tick();
      bus_read(3, 94, 1'b0, 1'b0, 1'b0, response);
      bus_write(3, 94, response.value, 1'b1, c, 1, 1'b0, 1'b0, 1'b0, 1'b0, '0);
      wait_core(10);
      if ((freed_order.size() - freed_before != 3) || (freed_order[freed_before] != a)
          || (freed_order[freed_before + 1] != b) || (freed_order[freed_before + 2] != c))
        fail("free: P chain and engine page not freed in order");
    end
  endtask

  // bus_down: locks, pending requests and engine records
  task automatic test_bus_down();
    context_t  value;
    response_t response;
    response_t lost;
    int        latency;
    int        freed_before;
    int        chain [2];
    int        responses_before;
    $display("- bus_down: locks dropped, records freed, no responses");
    value = make_context(1'b1, 0, 1);
    p_set(101, value);
    bus_tick();
    bus_read(FETCHER, 101, 1'b0, 1'b0, 1'b0, response);
    bus_write(FETCHER, 101, response.value, 1'b0, 0, 0, 1'b0, 1'b0, 1'b1, 1'b0, make_descriptor(300, 1'b1));

    // Engine 4 holds two allocated pages, engine 5 holds the lock of 102,
    // and the fetcher's read of 102 is parked
    bus_read(4, 101, 1'b1, 1'b1, 1'b0, response);
    chain[0] = int'(response.pages[6:0]);
    chain[1] = int'(response.pages[13:7]);
    bus_write_back(4, 101, response.value);
    bus_read(5, 102, 1'b0, 1'b0, 1'b0, response);
    bus_waiting[FETCHER] = 1'b1;
    bus_clear_fields(FETCHER);
    bus_req_valid[FETCHER] <= 1'b1;
    bus_req_index[FETCHER] <= 8'd102;
    wait_bus(4);
    responses_before = bus_responses;
    freed_before = freed_order.size();

    // The bus domain goes into reset: requesters drop their requests
    tick();
    bus_down <= 1'b1;
    bus_tick();
    bus_req_valid <= '0;
    bus_waiting = '0;
    wait_core(60);
    if (bus_responses != responses_before)
      fail("bus_down: a bus response was sent");
    if ((freed_order.size() - freed_before != 2) || (freed_order[freed_before] != chain[0])
        || (freed_order[freed_before + 1] != chain[1]))
      fail("bus_down: engine pages not freed");
    if (dut.lock_valid[15:0] != '0)
      fail("bus_down: a bus lock is still held");

    // Port P reaches the index that engine 5 had locked
    p_read(102, value, latency);
    if (latency != 3)
      fail("bus_down: port P parked on a dropped lock");
    p_write_back(102, value);
    tick();
    bus_down <= 1'b0;
    wait_core(4);

    // After the reset, bus requests work again
    bus_tick();
    bus_read(5, 102, 1'b0, 1'b0, 1'b0, response);
    bus_write_back(5, 102, response.value);
    if (freed_order.size() - freed_before != 2)
      fail("bus_down: pages freed more than once");
  endtask

  // bus_down in the first cycle that would send a response: none goes out
  task automatic test_bus_down_response();
    int responses_before;
    $display("- bus_down as a read response is due");
    bus_tick();
    bus_waiting[7] = 1'b1;
    bus_clear_fields(7);
    bus_req_valid[7] <= 1'b1;
    bus_req_index[7] <= 8'd103;
    while (!(dut.bus_issue && (dut.pick_number == 4'd7)))
      tick();
    responses_before = bus_responses;
    tick();
    tick();
    bus_down = 1'b1;
    bus_waiting = '0;
    bus_tick();
    bus_req_valid <= '0;
    wait_core(40);
    bus_down = 1'b0;
    wait_core(4);
    if (bus_responses != responses_before)
      fail("bus_down: a read response went out");
  endtask

  // bus_down in the middle of an allocation frees the pages already taken
  task automatic test_bus_down_alloc();
    context_t  value;
    response_t response;
    int        freed_before;
    int        taken_before;
    $display("- bus_down while an allocation waits for pages");
    value = make_context(1'b1, 0, 1);
    p_set(110, value);
    @(posedge clk_bus);
    #100;
    bus_read(FETCHER, 110, 1'b0, 1'b0, 1'b0, response);
    bus_write(FETCHER, 110, response.value, 1'b0, 0, 0, 1'b0, 1'b0, 1'b1, 1'b0, make_descriptor(1024, 1'b1));
    wait_core(4);

    // One page left for port B: the 4-page allocation takes it and waits
    taken_before = pages_taken;
    page_limit = pages_taken + 1;
    bus_waiting[6] = 1'b1;
    bus_clear_fields(6);
    bus_req_valid[6] <= 1'b1;
    bus_req_index[6] <= 8'd110;
    bus_req_desc_read[6] <= 1'b1;
    bus_req_alloc[6] <= 1'b1;
    wait_bus(12);
    if (pages_taken - taken_before != 1)
      fail($sformatf("alloc: %0d pages taken with one offered", pages_taken - taken_before));
    freed_before = freed_order.size();
    tick();
    bus_down = 1'b1;
    bus_tick();
    bus_req_valid <= '0;
    bus_waiting = '0;
    wait_core(40);
    bus_down = 1'b0;
    page_limit = 128;
    wait_core(8);
    if ((freed_order.size() - freed_before != 1) || (pages_taken != taken_before))
      fail("bus_down: partial allocation not freed");
    bus_tick();
    bus_read(6, 110, 1'b0, 1'b0, 1'b0, response);
    bus_write_back(6, 110, response.value);
  endtask

  // OUT packets held by engines through bus_down. A chain that a disable took out of its
  // context is freed once by the clean-up, and one still queued in its context is left to
  // the transfer that runs again, as is a chain whose final write meets bus_down.
  function automatic context_t out_context(input int first_page, input int length);
    context_t value;
    value = make_context(1'b0, 1, 1);
    value.packet0.first_page = 7'(first_page);
    value.packet0.length = 11'(length);
    return value;
  endfunction

  task automatic hold_chain(input int first_page, input int pages);
    for (int i = 0; i < pages; i++) begin
      if (!page_free[first_page + i])
        fail($sformatf("out chain: page %0d is not free", first_page + i));
      page_free[first_page + i] = 1'b0;
      next_pointer[first_page + i] = 7'(first_page + i + 1);
    end
    pages_taken += pages;
  endtask

  function automatic int freed_count(input int from, input int first_page, input int pages);
    freed_count = 0;
    for (int i = from; i < freed_order.size(); i++)
      if ((freed_order[i] >= first_page) && (freed_order[i] < first_page + pages))
        freed_count++;
  endfunction

  task automatic test_bus_down_out();
    context_t  value;
    context_t  disabled;
    response_t response;
    int        freed_before;
    int        taken_before;
    $display("- bus_down with OUT packets held by engines");
    taken_before = pages_taken;
    freed_before = freed_order.size();
    hold_chain(40, 3);
    hold_chain(50, 2);
    hold_chain(60, 4);
    hold_chain(70, 2);
    hold_chain(80, 4);
    p_set(120, out_context(40, 700));
    p_set(121, out_context(50, 400));
    p_set(122, out_context(60, 1024));
    p_set(123, out_context(70, 300));
    p_set(124, out_context(80, 1000));
    bus_tick();

    // Engines 1 to 5 walk their packets and write the contexts back unchanged
    for (int k = 1; k <= 5; k++) begin
      bus_read(k, 119 + k, 1'b1, 1'b0, 1'b1, response);
      bus_write_back(k, 119 + k, response.value);
    end

    // Disable of 120: its packet leaves the context and stays with engine 1
    bus_read(MESSAGE, 120, 1'b0, 1'b0, 1'b0, response);
    disabled = '0;
    disabled.ring_base = response.value.ring_base;
    bus_write_back(MESSAGE, 120, disabled);

    // Disable of 122 read but not yet written when bus_down comes (from another slot,
    // because a requester holds one lock at a time)
    bus_read(9, 122, 1'b0, 1'b0, 1'b0, response);

    // Disable of 124 written in the cycle before bus_down rises
    bus_read(MESSAGE, 124, 1'b0, 1'b0, 1'b0, response);
    bus_clear_fields(MESSAGE);
    bus_req_valid[MESSAGE] <= 1'b1;
    bus_req_write[MESSAGE] <= 1'b1;
    bus_req_index[MESSAGE] <= 8'd124;
    bus_req_context[MESSAGE] <= disabled;
    while (!(dut.bus_issue && (dut.pick_number == 4'(MESSAGE))))
      tick();
    tick();
    bus_down = 1'b1;
    bus_req_valid <= '0;
    bus_waiting = '0;
    wait_core(60);
    if (freed_count(freed_before, 40, 3) != 3)
      fail("bus_down: chain of the disabled context 120 not freed");
    if (freed_count(freed_before, 80, 4) != 4)
      fail("bus_down: chain of context 124, disabled as bus_down rose, not freed");
    if ((freed_count(freed_before, 50, 2) != 0) || (freed_count(freed_before, 60, 4) != 0)
        || (freed_count(freed_before, 70, 2) != 0))
      fail("bus_down: chain of a packet still in its context freed");
    if (dut.u_pages.record_valid != '0)
      fail("bus_down: an engine record is left");
    bus_down = 1'b0;
    wait_core(4);

    // The disable of 122 starts again and frees its packet, which no engine holds now
    bus_tick();
    bus_read(MESSAGE, 122, 1'b0, 1'b0, 1'b0, response);
    bus_write(MESSAGE, 122, disabled, 1'b1, 60, 4, 1'b0, 1'b0, 1'b0, 1'b0, '0);

    // The transfer of 121 runs again and frees its chain at its final write
    bus_read(2, 121, 1'b1, 1'b0, 1'b1, response);
    if (response.pages[13:0] != {7'd51, 7'd50})
      fail($sformatf("walk after bus_down: pages %h", response.pages));
    bus_write_back(2, 121, response.value);
    bus_read(2, 121, 1'b0, 1'b0, 1'b0, response);
    value = response.value;
    value.packet0.complete = 1'b0;
    value.packet_count = 2'd0;
    bus_write(2, 121, value, 1'b1, 50, 2, 1'b1, 1'b0, 1'b0, 1'b0, '0);
    wait_core(20);
    if ((freed_count(freed_before, 50, 2) != 2) || (freed_count(freed_before, 60, 4) != 4))
      fail("after bus_down: chains of 121 and 122 not freed once");

    // The transfer of 123 runs again, and its final write lands as the next bus_down rises
    bus_read(4, 123, 1'b1, 1'b0, 1'b1, response);
    bus_write_back(4, 123, response.value);
    bus_read(4, 123, 1'b0, 1'b0, 1'b0, response);
    value = response.value;
    value.packet0.complete = 1'b0;
    value.packet_count = 2'd0;
    bus_clear_fields(4);
    bus_req_valid[4] <= 1'b1;
    bus_req_write[4] <= 1'b1;
    bus_req_index[4] <= 8'd123;
    bus_req_context[4] <= value;
    bus_req_free[4] <= 1'b1;
    bus_req_free_page[4] <= 7'd70;
    bus_req_free_count[4] <= 3'd2;
    bus_req_final[4] <= 1'b1;
    while (!(dut.bus_issue && (dut.pick_number == 4'd4)))
      tick();
    tick();
    bus_down = 1'b1;
    bus_req_valid <= '0;
    wait_core(60);
    bus_down = 1'b0;
    wait_core(4);
    if (freed_count(freed_before, 70, 2) != 2)
      fail("bus_down: chain of the final write on 123 not freed once");
    if (pages_taken != taken_before)
      fail($sformatf("bus_down: %0d OUT pages not returned", pages_taken - taken_before));
    for (int index = 120; index <= 124; index++)
      p_set(index, '0);
  endtask

  // Engines run whole IN transfers (alloc, write-back, final with free) at once
  task automatic transfer(input int k, input int rounds);
    response_t response;
    context_t  value;
    int        count;
    int        first;
    for (int r = 0; r < rounds; r++) begin
      bus_read(k, 150 + k, 1'b1, 1'b1, 1'b0, response);
      count = (response.alloc_ok) ? ((1000 + 255) / 256) : 0;
      first = int'(response.pages[6:0]);
      if (!response.alloc_ok)
        fail($sformatf("transfer: engine %0d got no pages", k));
      bus_write_back(k, 150 + k, response.value);
      wait_bus(pick_range(0, 6));
      bus_read(k, 150 + k, 1'b0, 1'b0, 1'b0, response);
      value = response.value;
      bus_write(k, 150 + k, value, 1'b1, first, count, 1'b1, 1'b0, 1'b0, 1'b0, '0);
    end
  endtask

  task automatic test_transfers();
    context_t  value;
    response_t response;
    int        taken_before;
    int        busy_before;
    $display("- concurrent IN transfers with allocation and free");
    value = make_context(1'b1, 0, 1);
    for (int k = 0; k < ENGINES; k++)
      p_set(150 + k, value);
    bus_tick();
    for (int k = 0; k < ENGINES; k++) begin
      bus_read(FETCHER, 150 + k, 1'b0, 1'b0, 1'b0, response);
      bus_write(FETCHER, 150 + k, response.value, 1'b0, 0, 0, 1'b0, 1'b0, 1'b1, 1'b0, make_descriptor(1000, 1'b1));
    end
    wait_core(20);
    taken_before = pages_taken;
    busy_before = busy_log.size();
    fork
      transfer(0, 12);
      transfer(1, 12);
      transfer(2, 12);
      transfer(3, 12);
      transfer(4, 12);
      transfer(5, 12);
      transfer(6, 12);
      transfer(7, 12);
      random_p(60);
    join
    wait_core(200);
    if (pages_taken != taken_before)
      fail($sformatf("transfers: %0d pages not returned", pages_taken - taken_before));
    if (busy_log.size() - busy_before != 8 * 12)
      fail("transfers: busy clears missing");
  endtask

  // A write-back without the lock must trip the pipeline's own check
  task automatic test_lockless();
    $display("- write-back without a lock (the run must stop on an assertion)");
    bus_tick();
    bus_write_back(3, 12, '0);
    wait_core(10);
  endtask

  // Random read-modify-write from every requester on a few indices
  int  shadow [8];
  bit  stop_random = 1'b0;

  task automatic random_bus(input int k, input int rounds);
    response_t response;
    context_t  value;
    int        index;
    for (int r = 0; r < rounds; r++) begin
      index = pick_range(0, 7);
      bus_read(k, 200 + index, 1'b0, 1'b0, 1'b0, response);
      value = response.value;
      value.done_index = value.done_index + 8'd1;
      if (pick_range(0, 1) == 1)
        wait_bus(pick_range(0, 3));
      bus_write_back(k, 200 + index, value);
      shadow[index]++;
      if (pick_range(0, 2) == 0)
        wait_bus(pick_range(0, 5));
    end
  endtask

  task automatic random_p(input int rounds);
    context_t value;
    int       index;
    int       latency;
    for (int r = 0; r < rounds; r++) begin
      index = pick_range(0, 7);
      p_read(200 + index, value, latency);
      value.done_index = value.done_index + 8'd1;
      wait_core(pick_range(0, 6));
      p_write_back(200 + index, value);
      shadow[index]++;
      wait_core(pick_range(0, 4));
    end
  endtask

  task automatic test_random();
    context_t value;
    $display("- random read-modify-write from all requesters");
    for (int i = 0; i < 8; i++) begin
      shadow[i] = 0;
      p_set(200 + i, '0);
    end
    bus_tick();
    fork
      random_p(150);
      random_bus(0, 60);
      random_bus(1, 60);
      random_bus(2, 60);
      random_bus(5, 60);
      random_bus(7, 60);
      random_bus(FETCHER, 60);
      random_bus(MESSAGE, 60);
    join
    for (int i = 0; i < 8; i++) begin
      p_get(200 + i, value);
      if (int'(value.done_index) != (shadow[i] % 256))
        fail($sformatf("random: index %0d counts %0d, expected %0d", 200 + i, value.done_index, shadow[i] % 256));
    end
  endtask

  // Port P's write never waits more than one cycle in its register
  int p_write_wait = 0;

  always @(negedge clk) begin
    if (!reset && dut.p_valid_q && dut.p_write_q) begin
      p_write_wait++;
      if (p_write_wait > 2)
        fail("port P write-back waited more than one cycle");
    end else begin
      p_write_wait = 0;
    end
  end

  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test))
      test = "all";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) * 32'd2654435761 + 32'd1;
    repeat (4)
      tick();
    reset = 1'b0;
    wait_core(2);
    if (p_req_ready)
      fail("port P ready during the clear sweep");
    wait_core(260);
    test_init();
    if ((test == "all") || (test == "p12"))
      test_p12();
    if ((test == "all") || (test == "p13"))
      test_p13();
    if ((test == "all") || (test == "p14"))
      test_p14();
    if ((test == "all") || (test == "p15"))
      test_p15();
    if ((test == "all") || (test == "priority"))
      test_write_priority();
    if ((test == "all") || (test == "ready"))
      test_ready_erdy();
    if ((test == "all") || (test == "pages"))
      test_pages();
    if ((test == "all") || (test == "bus_down"))
      test_bus_down();
    if ((test == "all") || (test == "bus_down"))
      test_bus_down_alloc();
    if ((test == "all") || (test == "bus_down"))
      test_bus_down_response();
    if ((test == "all") || (test == "bus_down"))
      test_bus_down_out();
    if ((test == "all") || (test == "random"))
      test_random();
    if ((test == "all") || (test == "transfers"))
      test_transfers();
    if (test == "lockless")
      test_lockless();
    wait_core(20);
    if (bus_waiting != '0)
      fail("requesters still waiting at the end");
    $display("%0d cycles, %0d operations, %0d bus responses, %0d ready writes, %0d ERDY requests", cycle, operations.size(),
             bus_responses, ready_log.size(), erdy_log_index.size());
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #200_000_000;
    $display("ERROR: time-out");
    $display("FAIL");
    $finish;
  end

endmodule
