// Unit bench of the bus domain: DMA engines, descriptor fetcher, AXI manager and message port
`timescale 1ns/1ps
module bus_domain_tb;
  import vhub_pkg::*;

  parameter int ENGINES = 8;
  parameter int READ_LATENCY = 24;
  parameter int CONTEXT_LATENCY = 3;

  localparam int FETCHER = 14;
  localparam int MESSAGES = 15;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic quiesce = 1'b1;
  logic block_reset = 1'b1;
  logic stall_enable = 1'b0;
  logic interleave_enable = 1'b0;
  logic context_stall = 1'b0;
  logic grant_enable = 1'b0;
  string test;
  int errors = 0;
  longint cycle = 0;

  // The clock and the watchdog stop after the verdict, so the run ends on its last line
  logic running = 1'b1;

  initial begin
    while (running)
      #1 clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Bus requesters of the context pipeline, numbered as in the pipeline

  logic [15:0]        req_valid;
  logic [15:0]        req_ready;
  logic [15:0]        req_write;
  logic [15:0][7:0]   req_index;
  logic [15:0][127:0] req_context;
  logic [15:0]        req_desc_read;
  logic [15:0]        req_desc_write;
  logic [15:0]        req_desc_slot;
  logic [15:0][127:0] req_descriptor;
  logic [15:0]        req_alloc;
  logic [15:0]        req_walk;
  logic [15:0]        req_free;
  logic [15:0][6:0]   req_free_page;
  logic [15:0][2:0]   req_free_count;
  logic [15:0]        req_final;
  logic [15:0]        req_loan_return;

  logic         bus_resp_valid;
  logic [3:0]   bus_resp_requester;
  logic [127:0] bus_resp_context;
  logic [127:0] bus_resp_descriptor;
  logic [27:0]  bus_resp_pages;
  logic         bus_resp_alloc_ok;

  // Grants
  logic               grant_valid;
  logic [3:0]         grant_engine;
  logic [7:0]         grant_index;
  logic               grant_loan;
  logic [ENGINES-1:0] engine_idle;

  // Engines to the AXI manager, the fetcher and the message port
  logic [ENGINES-1:0]       burst_valid;
  logic [ENGINES-1:0]       burst_ready;
  logic [ENGINES-1:0]       burst_write;
  logic [ENGINES-1:0][39:0] burst_address;
  logic [ENGINES-1:0][6:0]  burst_beats;
  logic [ENGINES-1:0][5:0]  burst_first_beat;
  logic [ENGINES-1:0][3:0]  burst_last_bytes;
  logic [ENGINES-1:0][27:0] burst_pages;
  logic                     rd_done_valid;
  logic [3:0]               rd_done_id;
  logic [1:0]               rd_done_resp;
  logic                     wr_done_valid;
  logic [3:0]               wr_done_id;
  logic [1:0]               wr_done_resp;
  logic [ENGINES-1:0]       completion_valid;
  logic [ENGINES-1:0]       completion_ready;
  logic [ENGINES-1:0][63:0] completion_data;
  logic [ENGINES-1:0]       refill_valid;
  logic [ENGINES-1:0]       refill_ready;
  logic [ENGINES-1:0][7:0]  refill_index;
  logic [ENGINES-1:0]       transfer_running;
  logic [ENGINES-1:0][7:0]  transfer_index;
  logic [ENGINES-1:0]       transfer_dropped;
  logic                     disable_valid;
  logic [7:0]               disable_index;

  logic         fetch_ar_valid;
  logic         fetch_ar_ready;
  logic [39:0]  fetch_ar_address;
  logic         fetch_r_valid;
  logic [127:0] fetch_r_data;
  logic [1:0]   fetch_r_resp;
  logic         doorbell_valid;
  logic [7:0]   doorbell_index;
  logic         doorbell_ready;

  logic         axi_rd_valid;
  logic [10:0]  axi_rd_addr;
  logic [127:0] axi_rd_data;
  logic         axi_wr_valid;
  logic [10:0]  axi_wr_addr;
  logic [127:0] axi_wr_data;

  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  logic [63:0]  msg_in_data;
  logic         msg_in_last;
  logic         msg_in_valid;
  logic         msg_in_ready;
  logic [63:0]  msg_out_data;
  logic         msg_out_last;
  logic         msg_out_valid;
  logic         msg_out_ready;
  logic         cfg_valid;
  logic [7:0]   cfg_type;
  logic [63:0]  cfg_data0;
  logic [63:0]  cfg_data1;
  logic [63:0]  cfg_data2;
  logic         hub_event_valid;
  logic [63:0]  hub_event_data;
  logic         hub_event_ready;

  // ---------------------------------------------------------------------------
  // Units under test

  for (genvar e = 0; e < ENGINES; e++) begin : engines
    vhub_dma_engine #(
      .ENGINE(e)
    ) u_engine (
      .clk(clk),
      .reset(reset),
      .block_reset(block_reset),
      .grant_valid(grant_valid),
      .grant_engine(grant_engine),
      .grant_index(grant_index),
      .grant_loan(grant_loan),
      .engine_idle(engine_idle[e]),
      .transfer_running(transfer_running[e]),
      .transfer_index(transfer_index[e]),
      .transfer_dropped(transfer_dropped[e]),
      .ctx_req_valid(req_valid[e]),
      .ctx_req_ready(req_ready[e]),
      .ctx_req_write(req_write[e]),
      .ctx_req_index(req_index[e]),
      .ctx_req_context(req_context[e]),
      .ctx_req_desc_read(req_desc_read[e]),
      .ctx_req_desc_write(req_desc_write[e]),
      .ctx_req_desc_slot(req_desc_slot[e]),
      .ctx_req_descriptor(req_descriptor[e]),
      .ctx_req_alloc(req_alloc[e]),
      .ctx_req_walk(req_walk[e]),
      .ctx_req_free(req_free[e]),
      .ctx_req_free_page(req_free_page[e]),
      .ctx_req_free_count(req_free_count[e]),
      .ctx_req_final(req_final[e]),
      .ctx_req_loan_return(req_loan_return[e]),
      .bus_resp_valid(bus_resp_valid),
      .bus_resp_requester(bus_resp_requester),
      .bus_resp_context(bus_resp_context),
      .bus_resp_descriptor(bus_resp_descriptor),
      .bus_resp_pages(bus_resp_pages),
      .bus_resp_alloc_ok(bus_resp_alloc_ok),
      .burst_valid(burst_valid[e]),
      .burst_ready(burst_ready[e]),
      .burst_write(burst_write[e]),
      .burst_address(burst_address[e]),
      .burst_beats(burst_beats[e]),
      .burst_first_beat(burst_first_beat[e]),
      .burst_last_bytes(burst_last_bytes[e]),
      .burst_pages(burst_pages[e]),
      .rd_done_valid(rd_done_valid),
      .rd_done_id(rd_done_id),
      .rd_done_resp(rd_done_resp),
      .wr_done_valid(wr_done_valid),
      .wr_done_id(wr_done_id),
      .wr_done_resp(wr_done_resp),
      .completion_valid(completion_valid[e]),
      .completion_ready(completion_ready[e]),
      .completion_data(completion_data[e]),
      .refill_valid(refill_valid[e]),
      .refill_ready(refill_ready[e]),
      .refill_index(refill_index[e])
    );
  end

  for (genvar k = ENGINES; k < FETCHER; k++) begin : unused_requesters
    assign req_valid[k] = 1'b0;
    assign req_write[k] = 1'b0;
    assign req_index[k] = '0;
    assign req_context[k] = '0;
    assign req_desc_read[k] = 1'b0;
    assign req_desc_write[k] = 1'b0;
    assign req_desc_slot[k] = 1'b0;
    assign req_descriptor[k] = '0;
    assign req_alloc[k] = 1'b0;
    assign req_walk[k] = 1'b0;
    assign req_free[k] = 1'b0;
    assign req_free_page[k] = '0;
    assign req_free_count[k] = '0;
    assign req_final[k] = 1'b0;
    assign req_loan_return[k] = 1'b0;
  end

  vhub_desc_fetch #(
    .DMA_ENGINES(ENGINES)
  ) u_fetch (
    .clk(clk),
    .reset(reset),
    .doorbell_valid(doorbell_valid),
    .doorbell_index(doorbell_index),
    .doorbell_ready(doorbell_ready),
    .refill_valid(refill_valid),
    .refill_index(refill_index),
    .refill_ready(refill_ready),
    .disable_valid(disable_valid),
    .disable_index(disable_index),
    .ctx_req_valid(req_valid[FETCHER]),
    .ctx_req_ready(req_ready[FETCHER]),
    .ctx_req_write(req_write[FETCHER]),
    .ctx_req_index(req_index[FETCHER]),
    .ctx_req_context(req_context[FETCHER]),
    .ctx_req_desc_read(req_desc_read[FETCHER]),
    .ctx_req_desc_write(req_desc_write[FETCHER]),
    .ctx_req_desc_slot(req_desc_slot[FETCHER]),
    .ctx_req_descriptor(req_descriptor[FETCHER]),
    .ctx_req_alloc(req_alloc[FETCHER]),
    .ctx_req_walk(req_walk[FETCHER]),
    .ctx_req_free(req_free[FETCHER]),
    .ctx_req_free_page(req_free_page[FETCHER]),
    .ctx_req_free_count(req_free_count[FETCHER]),
    .ctx_req_final(req_final[FETCHER]),
    .ctx_req_loan_return(req_loan_return[FETCHER]),
    .bus_resp_valid(bus_resp_valid),
    .bus_resp_requester(bus_resp_requester),
    .bus_resp_context(bus_resp_context),
    .bus_resp_descriptor(bus_resp_descriptor),
    .bus_resp_pages(bus_resp_pages),
    .bus_resp_alloc_ok(bus_resp_alloc_ok),
    .fetch_ar_valid(fetch_ar_valid),
    .fetch_ar_ready(fetch_ar_ready),
    .fetch_ar_address(fetch_ar_address),
    .fetch_r_valid(fetch_r_valid),
    .fetch_r_data(fetch_r_data),
    .fetch_r_resp(fetch_r_resp)
  );

  vhub_axi_manager #(
    .DMA_ENGINES(ENGINES)
  ) u_axi (
    .clk(clk),
    .reset(reset),
    .quiesce(quiesce),
    .burst_valid(burst_valid),
    .burst_ready(burst_ready),
    .burst_write(burst_write),
    .burst_address(burst_address),
    .burst_beats(burst_beats),
    .burst_first_beat(burst_first_beat),
    .burst_last_bytes(burst_last_bytes),
    .burst_pages(burst_pages),
    .rd_done_valid(rd_done_valid),
    .rd_done_id(rd_done_id),
    .rd_done_resp(rd_done_resp),
    .wr_done_valid(wr_done_valid),
    .wr_done_id(wr_done_id),
    .wr_done_resp(wr_done_resp),
    .fetch_ar_valid(fetch_ar_valid),
    .fetch_ar_ready(fetch_ar_ready),
    .fetch_ar_address(fetch_ar_address),
    .fetch_r_valid(fetch_r_valid),
    .fetch_r_data(fetch_r_data),
    .fetch_r_resp(fetch_r_resp),
    .axi_rd_valid(axi_rd_valid),
    .axi_rd_addr(axi_rd_addr),
    .axi_rd_data(axi_rd_data),
    .axi_wr_valid(axi_wr_valid),
    .axi_wr_addr(axi_wr_addr),
    .axi_wr_data(axi_wr_data),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  vhub_msg_port #(
    .DMA_ENGINES(ENGINES)
  ) u_msg (
    .clk(clk),
    .reset(reset),
    .block_reset(block_reset),
    .quiesce(quiesce),
    .msg_in_data(msg_in_data),
    .msg_in_last(msg_in_last),
    .msg_in_valid(msg_in_valid),
    .msg_in_ready(msg_in_ready),
    .msg_out_data(msg_out_data),
    .msg_out_last(msg_out_last),
    .msg_out_valid(msg_out_valid),
    .msg_out_ready(msg_out_ready),
    .cfg_valid(cfg_valid),
    .cfg_type(cfg_type),
    .cfg_data0(cfg_data0),
    .cfg_data1(cfg_data1),
    .cfg_data2(cfg_data2),
    .ctx_req_valid(req_valid[MESSAGES]),
    .ctx_req_ready(req_ready[MESSAGES]),
    .ctx_req_write(req_write[MESSAGES]),
    .ctx_req_index(req_index[MESSAGES]),
    .ctx_req_context(req_context[MESSAGES]),
    .ctx_req_desc_read(req_desc_read[MESSAGES]),
    .ctx_req_desc_write(req_desc_write[MESSAGES]),
    .ctx_req_desc_slot(req_desc_slot[MESSAGES]),
    .ctx_req_descriptor(req_descriptor[MESSAGES]),
    .ctx_req_alloc(req_alloc[MESSAGES]),
    .ctx_req_walk(req_walk[MESSAGES]),
    .ctx_req_free(req_free[MESSAGES]),
    .ctx_req_free_page(req_free_page[MESSAGES]),
    .ctx_req_free_count(req_free_count[MESSAGES]),
    .ctx_req_final(req_final[MESSAGES]),
    .ctx_req_loan_return(req_loan_return[MESSAGES]),
    .bus_resp_valid(bus_resp_valid),
    .bus_resp_requester(bus_resp_requester),
    .bus_resp_context(bus_resp_context),
    .bus_resp_descriptor(bus_resp_descriptor),
    .bus_resp_pages(bus_resp_pages),
    .bus_resp_alloc_ok(bus_resp_alloc_ok),
    .drain_sending(drain_sending),
    .release_valid(release_valid),
    .release_index(release_index),
    .release_page(release_page),
    .release_count(release_count),
    .release_loan(release_loan),
    .release_allot(release_allot),
    .allot_return(allot_return),
    .transfer_running(transfer_running),
    .transfer_index(transfer_index),
    .transfer_dropped(transfer_dropped),
    .disable_valid(disable_valid),
    .disable_index(disable_index),
    .doorbell_valid(doorbell_valid),
    .doorbell_index(doorbell_index),
    .doorbell_ready(doorbell_ready),
    .completion_valid(completion_valid),
    .completion_data(completion_data),
    .completion_ready(completion_ready),
    .hub_event_valid(hub_event_valid),
    .hub_event_data(hub_event_data),
    .hub_event_ready(hub_event_ready)
  );

  bus_axi_memory #(
    .READ_LATENCY(READ_LATENCY)
  ) u_memory (
    .clk(clk),
    .reset(reset),
    .stall_enable(stall_enable),
    .interleave_enable(interleave_enable),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  // ---------------------------------------------------------------------------
  // Pool model: requestor 2 data is held for one bus cycle, two edges posted the request

  logic [127:0] pool [2048];
  logic [127:0] pool_read_data;

  always @(posedge clk) begin
    if (axi_wr_valid) begin
      if (page_free[axi_wr_addr[10:4]]) begin
        $display("FAIL R beat written to free page %0d", axi_wr_addr[10:4]);
        errors++;
      end
      pool[axi_wr_addr] <= axi_wr_data;
    end
    if (axi_rd_valid)
      pool_read_data <= pool[axi_rd_addr];
    else
      pool_read_data <= {4{$urandom}};
  end

  assign axi_rd_data = pool_read_data;

  // ---------------------------------------------------------------------------
  // Context pipeline model: 256 contexts, two descriptor slots, page allocator,
  // locks per index with parked reads, one request taken per bus cycle

  context_t     contexts [256];
  logic [127:0] slots [2][256];
  logic         page_free [128];
  logic [6:0]   page_next [128];
  int           lock_owner [256];
  longint       lock_since [256];
  logic         busy [256];
  int           loans_free;
  int           pick_pointer;

  typedef struct {
    int     requester;
    logic [7:0] index;
    logic   desc_read;
    logic   alloc;
    logic   walk;
  } read_t;

  typedef struct {
    longint       due;
    int           requester;
    logic [127:0] context_word;
    logic [127:0] descriptor;
    logic [27:0]  pages;
    logic         alloc_ok;
  } response_t;

  read_t     parked [$];
  response_t responses [$];

  function automatic int free_page_count();
    int count;
    count = 0;
    for (int p = 0; p < 128; p++)
      if (page_free[p])
        count++;
    return count;
  endfunction

  function automatic logic [6:0] take_page();
    for (int p = 0; p < 128; p++) begin
      if (page_free[p]) begin
        page_free[p] = 1'b0;
        return 7'(p);
      end
    end
    $display("FAIL pool model out of pages");
    errors++;
    return 7'd0;
  endfunction

  function automatic logic [27:0] chain_pages(input logic [6:0] first, input int count);
    logic [27:0] pages;
    logic [6:0]  page;
    pages = '0;
    page = first;
    for (int i = 0; i < count && i < 4; i++) begin
      pages[7 * i +: 7] = page;
      page = page_next[page];
    end
    return pages;
  endfunction

  function automatic logic [27:0] allocate_chain(input int count);
    logic [27:0] pages;
    pages = '0;
    for (int i = 0; i < count; i++) begin
      pages[7 * i +: 7] = take_page();
      if (i > 0)
        page_next[pages[7 * (i - 1) +: 7]] = pages[7 * i +: 7];
    end
    return pages;
  endfunction

  function automatic void free_chain(input logic [6:0] first, input int count);
    logic [6:0] page;
    page = first;
    for (int i = 0; i < count; i++) begin
      if (page_free[page]) begin
        $display("FAIL page %0d freed twice", page);
        errors++;
      end
      page_free[page] = 1'b1;
      page = page_next[page];
    end
  endfunction

  function automatic int pages_needed(input logic [10:0] length);
    return (length == 0) ? 1 : ((int'(length) + 255) / 256);
  endfunction

  function automatic logic [7:0] pool_byte(input logic [27:0] pages, input int n);
    logic [127:0] word;
    word = pool[{pages[7 * (n / 256) +: 7], 4'((n % 256) / 16)}];
    return word[8 * (n % 16) +: 8];
  endfunction

  function automatic logic [7:0] dram_byte(input logic [39:0] address);
    logic [127:0] word;
    word = u_memory.peek({address[39:4], 4'd0});
    return word[8 * address[3:0] +: 8];
  endfunction

  // Buffer contents before the engines touch them, for the write checks
  function automatic logic [7:0] dram_original(input logic [39:0] address);
    logic [127:0] word;
    word = u_memory.pattern({address[39:4], 4'd0});
    return word[8 * address[3:0] +: 8];
  endfunction

  function automatic logic in_error_region(input logic [39:0] address);
    return (address >= 40'h00_7000_0000) && (address < 40'h00_7300_0000);
  endfunction

  function automatic response_t build_response(input read_t read);
    response_t response;
    context_t  context_word;
    descriptor_t descriptor;
    packet_t   head;
    context_word = contexts[read.index];
    response.due = cycle + CONTEXT_LATENCY;
    response.requester = read.requester;
    response.context_word = context_word;
    response.descriptor = read.desc_read ? slots[context_word.desc_head][read.index] : '0;
    response.pages = '0;
    response.alloc_ok = 1'b0;
    descriptor = descriptor_t'(response.descriptor);
    if (read.alloc && (descriptor.length != 0) && (descriptor.length <= 11'd1024) && descriptor.valid) begin
      response.pages = allocate_chain(pages_needed(descriptor.length));
      response.alloc_ok = 1'b1;
    end
    if (read.walk) begin
      head = context_word.packet_head ? context_word.packet1 : context_word.packet0;
      response.pages = chain_pages(head.first_page, pages_needed(head.length));
    end
    lock_owner[read.index] = read.requester;
    lock_since[read.index] = cycle;
    return response;
  endfunction

  // Data checks at each final write of an engine
  function automatic void check_final(input int requester, input logic [7:0] index, input context_t prior,
                                      input context_t posted, input logic free, input logic [6:0] free_page);
    descriptor_t descriptor;
    packet_t     head;
    packet_t     queued;
    logic [27:0] pages;
    int          moved;
    descriptor = descriptor_t'(slots[prior.desc_head][index]);
    if (prior.dir_in && (posted.packet_count == prior.packet_count + 2'd1)) begin
      queued = (prior.packet_head ^ prior.packet_count[0]) ? posted.packet1 : posted.packet0;
      pages = chain_pages(queued.first_page, pages_needed(queued.length));
      for (int n = 0; n < int'(queued.length); n++) begin
        if (pool_byte(pages, n) != dram_byte(descriptor.address + 40'(n))) begin
          $display("FAIL IN data of context %0d byte %0d", index, n);
          errors++;
          break;
        end
      end
    end
    if (!prior.dir_in && free && !in_error_region(descriptor.address)) begin
      head = prior.packet_head ? prior.packet1 : prior.packet0;
      pages = chain_pages(head.first_page, pages_needed(head.length));
      moved = (head.length > descriptor.length) ? int'(descriptor.length) : int'(head.length);
      for (int n = 0; n < moved; n++) begin
        if (pool_byte(pages, n) != dram_byte(descriptor.address + 40'(n))) begin
          $display("FAIL OUT data of context %0d byte %0d", index, n);
          errors++;
          break;
        end
      end
      for (int n = moved; n < ((moved + 15) / 16) * 16; n++) begin
        if (dram_byte(descriptor.address + 40'(n)) != dram_original(descriptor.address + 40'(n))) begin
          $display("FAIL OUT strobe of context %0d wrote byte %0d", index, n);
          errors++;
          break;
        end
      end
    end
  endfunction

  // One request taken per cycle, round robin, with optional random stalls
  logic [4:0] pick;
  logic       stall_now;

  always_comb begin
    pick = 5'd16;
    for (int i = 15; i >= 0; i--) begin
      int k;
      k = (pick_pointer + i) % 16;
      if (req_valid[k])
        pick = 5'(k);
    end
    req_ready = '0;
    if ((pick != 5'd16) && !stall_now)
      req_ready[pick[3:0]] = 1'b1;
  end

  always @(posedge clk) begin
    if (reset) begin
      responses.delete();
      parked.delete();
      for (int c = 0; c < 256; c++) begin
        lock_owner[c] = -1;
        busy[c] = 1'b0;
      end
      bus_resp_valid <= 1'b0;
      stall_now <= 1'b0;
      pick_pointer = 0;
    end else begin
      stall_now <= context_stall && ($urandom_range(0, 2) == 0);

      if (pick != 5'd16 && req_ready[pick[3:0]]) begin
        int k;
        k = int'(pick);
        pick_pointer = (k + 1) % 16;
        for (int c = 0; c < 256; c++) begin
          if ((lock_owner[c] == k) && (c != int'(req_index[k])) ) begin
            $display("FAIL requester %0d holds %0d and requests %0d", k, c, req_index[k]);
            errors++;
          end
        end
        if (req_write[k]) begin
          context_t prior;
          context_t posted;
          logic [7:0] index;
          index = req_index[k];
          prior = contexts[index];
          posted = context_t'(req_context[k]);
          if (lock_owner[index] != k) begin
            $display("FAIL write of %0d by requester %0d without its lock", index, k);
            errors++;
          end
          if (req_final[k]) begin
            if (!busy[index]) begin
              $display("FAIL final write of %0d that is not busy", index);
              errors++;
            end
            busy[index] = 1'b0;
            check_final(k, index, prior, posted, req_free[k], req_free_page[k]);
          end
          if (req_desc_write[k])
            slots[req_desc_slot[k]][index] = req_descriptor[k];
          if (req_free[k])
            free_chain(req_free_page[k], int'(req_free_count[k]));
          if (req_loan_return[k])
            loans_free++;
          contexts[index] = posted;
          lock_owner[index] = -1;
          for (int i = 0; i < parked.size(); i++) begin
            if (parked[i].index == index) begin
              responses.push_back(build_response(parked[i]));
              parked.delete(i);
              break;
            end
          end
        end else begin
          read_t read;
          read.requester = k;
          read.index = req_index[k];
          read.desc_read = req_desc_read[k];
          read.alloc = req_alloc[k];
          read.walk = req_walk[k];
          if (lock_owner[read.index] != -1)
            parked.push_back(read);
          else
            responses.push_back(build_response(read));
        end
      end

      if ((responses.size() != 0) && (responses[0].due <= cycle)) begin
        response_t response;
        response = responses.pop_front();
        bus_resp_valid <= 1'b1;
        bus_resp_requester <= 4'(response.requester);
        bus_resp_context <= response.context_word;
        bus_resp_descriptor <= response.descriptor;
        bus_resp_pages <= response.pages;
        bus_resp_alloc_ok <= response.alloc_ok;
      end else begin
        bus_resp_valid <= 1'b0;
        bus_resp_context <= {4{$urandom}};
        bus_resp_descriptor <= {4{$urandom}};
      end

      // No index stays locked across a transfer
      for (int c = 0; c < 256; c++) begin
        if ((lock_owner[c] != -1) && (cycle - lock_since[c] > 40)) begin
          $display("FAIL context %0d locked by %0d for %0d cycles", c, lock_owner[c], cycle - lock_since[c]);
          errors++;
          lock_since[c] = cycle;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Arbiter model: one grant every other cycle to the lowest idle engine

  int arbiter_pointer;

  function automatic logic context_ready(input int c, output logic loan);
    context_t context_word;
    packet_t  head;
    context_word = contexts[c];
    head = context_word.packet_head ? context_word.packet1 : context_word.packet0;
    loan = 1'b0;
    if (!context_word.configured || context_word.halted || (context_word.desc_count == 0) || busy[c])
      return 1'b0;
    if (!context_word.dir_in)
      return (context_word.packet_count != 0) && head.complete;
    if (context_word.packet_count >= 2)
      return 1'b0;
    if (!context_word.allot_used)
      return 1'b1;
    loan = 1'b1;
    return !context_word.loan_used && (loans_free > 0);
  endfunction

  always @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
      arbiter_pointer = 0;
    end else if (grant_valid) begin
      grant_valid <= 1'b0;
    end else if (grant_enable && (engine_idle != '0)) begin
      for (int i = 0; i < 256; i++) begin
        int   c;
        logic loan;
        c = (arbiter_pointer + i) % 256;
        if (context_ready(c, loan)) begin
          int engine;
          engine = 0;
          for (int e = ENGINES - 1; e >= 0; e--)
            if (engine_idle[e])
              engine = e;
          busy[c] = 1'b1;
          if (loan)
            loans_free--;
          arbiter_pointer = (c + 1) % 256;
          grant_valid <= 1'b1;
          grant_engine <= 4'(engine);
          grant_index <= 8'(c);
          grant_loan <= loan;
          break;
        end
      end
    end
  end

  // Host model: acknowledges the oldest IN packet of one context per cycle
  logic host_acks = 1'b0;

  // Packet engine model: a packet handed over by an endpoint disable is freed at once
  logic       drain_sending = 1'b0;
  logic       release_valid;
  logic [7:0] release_index;
  logic [6:0] release_page;
  logic [2:0] release_count;
  logic       release_loan;
  logic [2:0] release_allot;
  int         releases = 0;
  logic [2:0] allot_return = 3'd0;
  logic [2:0] allot_owed [$];
  logic       allot_hold = 1'b0;

  always @(posedge clk) begin
    if (!reset && release_valid) begin
      free_chain(release_page, int'(release_count));
      if (release_loan)
        loans_free++;
      if (release_allot != 3'd0)
        allot_owed.push_back(release_allot);
      releases++;
    end
  end

  // Allotment counts come back one bus cycle after their release, or when the bench lets them
  always @(posedge clk) begin
    allot_return <= 3'd0;
    if (!allot_hold && (allot_owed.size() != 0))
      allot_return <= allot_owed.pop_front();
  end

  always @(posedge clk) begin
    if (!reset && host_acks) begin
      for (int c = 1; c < 256; c += 2) begin
        if (contexts[c].configured && (contexts[c].packet_count != 0) && (lock_owner[c] == -1)) begin
          context_t context_word;
          packet_t  head;
          context_word = contexts[c];
          head = context_word.packet_head ? context_word.packet1 : context_word.packet0;
          free_chain(head.first_page, pages_needed(head.length));
          if (context_word.packet_head)
            context_word.packet1 = '0;
          else
            context_word.packet0 = '0;
          context_word.packet_head = ~context_word.packet_head;
          context_word.packet_count = context_word.packet_count - 2'd1;
          if (head.flag) begin
            context_word.loan_used = 1'b0;
            loans_free++;
          end else begin
            context_word.allot_used = 1'b0;
          end
          contexts[c] = context_word;
          break;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Mailbox: message driver, event collector, hub events and configuration bus

  logic [63:0] events [$];
  typedef struct {
    logic [7:0]  kind;
    logic [63:0] data0;
    logic [63:0] data1;
    logic [63:0] data2;
  } config_t;
  config_t config_seen [$];
  logic out_stall = 1'b0;

  always @(posedge clk) begin
    if (msg_out_valid && msg_out_ready) begin
      if (!msg_out_last) begin
        $display("FAIL event without last");
        errors++;
      end
      events.push_back(msg_out_data);
    end
    msg_out_ready <= !out_stall || ($urandom_range(0, 2) == 0);
    if (cfg_valid) begin
      config_t seen;
      seen.kind = cfg_type;
      seen.data0 = cfg_data0;
      seen.data1 = cfg_data1;
      seen.data2 = cfg_data2;
      config_seen.push_back(seen);
    end
  end

  task automatic send_message(input logic [63:0] words [$]);
    for (int i = 0; i < words.size(); i++) begin
      msg_in_valid <= 1'b1;
      msg_in_data <= words[i];
      msg_in_last <= (i == words.size() - 1);
      @(posedge clk);
      while (!msg_in_ready)
        @(posedge clk);
      msg_in_valid <= 1'b0;
      msg_in_data <= {2{$urandom}};
      if ($urandom_range(0, 1) == 0)
        @(posedge clk);
    end
  endtask

  task automatic wait_event(output logic [63:0] word);
    int waited;
    waited = 0;
    while (events.size() == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        $display("FAIL no event within 2000 cycles");
        errors++;
        word = '0;
        return;
      end
    end
    word = events.pop_front();
  endtask

  task automatic ep_config(input int index, input logic enable, input int max_packet, input logic [27:0] base,
                           input logic expect_accepted);
    logic [63:0] words [$];
    logic [63:0] word;
    words.push_back({34'd0, 11'(max_packet), 2'd2, enable, 8'(index), MSG_EP_CONFIG});
    words.push_back({36'd0, base});
    send_message(words);
    wait_event(word);
    if ((word[7:0] != EVENT_CONFIG_DONE) || (word[15:8] != 8'(index)) || (word[16] != expect_accepted)
        || (word[31:24] != MSG_EP_CONFIG)) begin
      $display("FAIL EP_CONFIG %0d enable %0d answered %h", index, enable, word);
      errors++;
    end
  endtask

  task automatic halt(input int index, input logic set, input logic expect_accepted);
    logic [63:0] words [$];
    logic [63:0] word;
    words.push_back({47'd0, set, 8'(index), MSG_HALT});
    send_message(words);
    wait_event(word);
    if ((word[7:0] != EVENT_CONFIG_DONE) || (word[15:8] != 8'(index)) || (word[16] != expect_accepted)) begin
      $display("FAIL HALT %0d answered %h", index, word);
      errors++;
    end
  endtask

  task automatic doorbell(input int index, input int producer);
    logic [63:0] words [$];
    words.push_back({40'd0, 8'(producer), 8'(index), MSG_DOORBELL});
    send_message(words);
  endtask

  // Descriptors written into a context's ring
  int ring_producer [256];
  logic [27:0] ring_base_of [256];

  typedef struct {
    logic [7:0]  ring_index;
    logic [2:0]  status;
    logic [10:0] length;
    logic        setup;
  } expected_t;

  expected_t expected [256][$];
  int expected_total;

  task automatic post_descriptor(input int index, input logic [39:0] address, input int length, input logic valid,
                                 input logic [2:0] status, input int moved, input logic setup);
    descriptor_t descriptor;
    expected_t   entry;
    descriptor = '0;
    descriptor.address = address;
    descriptor.length = 11'(length);
    descriptor.valid = valid;
    descriptor.tag = 32'(index * 1000 + ring_producer[index]);
    u_memory.poke({ring_base_of[index], 8'(ring_producer[index]), 4'd0}, descriptor);
    entry.ring_index = 8'(ring_producer[index]);
    entry.status = status;
    entry.length = 11'(moved);
    entry.setup = setup;
    expected[index].push_back(entry);
    expected_total++;
    ring_producer[index] = (ring_producer[index] + 1) % 256;
  endtask

  // An OUT packet as the packet engine would leave it in the pool and the context
  task automatic queue_out_packet(input int index, input int length, input logic setup);
    context_t    context_word;
    packet_t     packet;
    logic [27:0] pages;
    logic [127:0] word;
    while (lock_owner[index] != -1)
      @(posedge clk);
    context_word = contexts[index];

    // A zero-length packet holds no page, as the receive path leaves it
    pages = '0;
    if (length != 0) begin
      pages = allocate_chain(pages_needed(11'(length)));
      for (int w = 0; w < pages_needed(11'(length)) * 16; w++) begin
        word = {$urandom, $urandom, $urandom, $urandom};
        pool[{pages[7 * (w / 16) +: 7], 4'(w % 16)}] = word;
      end
    end
    packet.complete = 1'b1;
    packet.flag = setup;
    packet.first_page = pages[6:0];
    packet.length = 11'(length);
    if (context_word.packet_head ^ context_word.packet_count[0])
      context_word.packet1 = packet;
    else
      context_word.packet0 = packet;
    context_word.packet_count = context_word.packet_count + 2'd1;
    contexts[index] = context_word;
  endtask

  // Completion events are checked against the expected list of their context
  task automatic collect_completions(input int count, input int limit);
    logic [63:0] word;
    int          seen;
    int          waited;
    seen = 0;
    waited = 0;
    while (seen < count) begin
      if (events.size() != 0) begin
        word = events.pop_front();
        if (word[7:0] == EVENT_COMPLETION) begin
          int index;
          index = int'(word[15:8]);
          if (expected[index].size() == 0) begin
            $display("FAIL unexpected completion %h", word);
            errors++;
          end else begin
            expected_t entry;
            entry = expected[index].pop_front();
            if ((word[23:16] != entry.ring_index) || (word[38:36] != entry.status)
                || (word[34:24] != entry.length) || (word[39] != entry.setup)) begin
              $display("FAIL completion %h, expected ring %0d status %0d length %0d setup %0d",
                       word, entry.ring_index, entry.status, entry.length, entry.setup);
              errors++;
            end
          end
          seen++;
        end else begin
          $display("FAIL unexpected event %h", word);
          errors++;
        end
      end else begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          $display("FAIL %0d of %0d completions within %0d cycles", seen, count, limit);
          errors++;
          return;
        end
      end
    end
  endtask

  task automatic wait_prefetch(input int index, input int count);
    int waited;
    waited = 0;
    while (contexts[index].desc_count != 2'(count)) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        $display("FAIL context %0d has %0d descriptors, expected %0d", index, contexts[index].desc_count, count);
        errors++;
        return;
      end
    end
  endtask

  task automatic configure_rings(input int first, input int count, input int max_packet);
    for (int c = first; c < first + count; c++) begin
      ring_base_of[c] = 28'h10000 + 28'(c);
      ep_config(c, 1'b1, max_packet, ring_base_of[c], 1'b1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  // IN prefetch from eight contexts at once: R beats into the pool without a gap
  task automatic test_in_stream();
    host_acks = 1'b1;
    for (int i = 0; i < ENGINES; i++) begin
      int c;
      c = 2 * i + 1;
      ring_base_of[c] = 28'h10000 + 28'(c);
      ep_config(c, 1'b1, 1024, ring_base_of[c], 1'b1);
      post_descriptor(c, 40'h01_0000_0000 + 40'(c * 16'h4000), 1024, 1'b1, STATUS_DONE, 1024, 1'b0);
      post_descriptor(c, 40'h01_0000_2000 + 40'(c * 16'h4000), 1024, 1'b1, STATUS_DONE, 1024, 1'b0);
      doorbell(c, ring_producer[c]);
    end
    for (int i = 0; i < ENGINES; i++)
      wait_prefetch(2 * i + 1, 2);
    grant_enable = 1'b1;
    collect_completions(2 * ENGINES, 20000);
    $display("R beats %0d, longest run without a gap %0d beats over %0d IDs", u_memory.r_beats,
             u_memory.r_best_run, u_memory.r_best_ids);
    // Interleaved bursts end together, so their engines turn around together and
    // the run length only counts when the memory serves bursts in order
    if (!interleave_enable && ((u_memory.r_best_run < 512) || (u_memory.r_best_ids < 2))) begin
      $display("FAIL R channel had a gap within 512 beats");
      errors++;
    end
  endtask

  // OUT drain from one context per engine: W beats without a gap across bursts and engines.
  // The OUT share holds eight endpoints of 1024 bytes, so more engines use 512-byte packets.
  task automatic test_out_stream();
    int size;
    size = (ENGINES > 8) ? 512 : 1024;
    for (int i = 0; i < ENGINES; i++) begin
      int c;
      c = 2 * i;
      ring_base_of[c] = 28'h20000 + 28'(c);
      ep_config(c, 1'b1, size, ring_base_of[c], 1'b1);
      post_descriptor(c, 40'h02_0000_0000 + 40'(c * 16'h4000), size, 1'b1, STATUS_DONE, size, 1'b0);
      post_descriptor(c, 40'h02_0000_2000 + 40'(c * 16'h4000), size, 1'b1, STATUS_DONE, size, 1'b0);
      doorbell(c, ring_producer[c]);
    end
    for (int i = 0; i < ENGINES; i++) begin
      wait_prefetch(2 * i, 2);
      queue_out_packet(2 * i, size, 1'b0);
      queue_out_packet(2 * i, size, 1'b0);
    end
    grant_enable = 1'b1;
    collect_completions(2 * ENGINES, 20000);
    $display("W beats %0d, longest run without a gap %0d beats over %0d IDs", u_memory.w_beats,
             u_memory.w_best_run, u_memory.w_best_ids);
    if ((u_memory.w_best_run < 512) || (u_memory.w_best_ids < 2)) begin
      $display("FAIL W channel had a gap within 512 beats");
      errors++;
    end
  endtask

  // Buffers placed across 4 KB boundaries, odd lengths, truncation and SETUP packets
  task automatic test_split();
    int lengths [8] = '{1, 15, 16, 17, 100, 513, 1000, 1024};
    int offsets [8] = '{16'h0ff0, 16'h0fe0, 16'h0f00, 16'h0010, 16'h0fd0, 16'h0e00, 16'h0c20, 16'h0010};
    stall_enable = 1'b1;
    context_stall = 1'b1;
    out_stall = 1'b1;
    host_acks = 1'b1;
    ring_base_of[33] = 28'h30021;
    ep_config(33, 1'b1, 1024, ring_base_of[33], 1'b1);
    ring_base_of[32] = 28'h30020;
    ep_config(32, 1'b1, 1024, ring_base_of[32], 1'b1);
    grant_enable = 1'b1;
    for (int i = 0; i < 8; i++) begin
      post_descriptor(33, 40'h03_0000_0000 + 40'(i * 16'h2000 + offsets[i]), lengths[i], 1'b1, STATUS_DONE, lengths[i], 1'b0);
      doorbell(33, ring_producer[33]);
      collect_completions(1, 5000);
    end
    for (int i = 0; i < 8; i++) begin
      int packet_length;
      int buffer_length;
      packet_length = lengths[7 - i];
      buffer_length = (i == 1) ? 700 : lengths[7 - i];
      post_descriptor(32, 40'h03_1000_0000 + 40'(i * 16'h2000 + offsets[i]), buffer_length, 1'b1,
                      (packet_length > buffer_length) ? STATUS_TRUNCATED : STATUS_DONE,
                      (packet_length > buffer_length) ? buffer_length : packet_length, i == 5);
      queue_out_packet(32, packet_length, i == 5);
      doorbell(32, ring_producer[32]);
      collect_completions(1, 5000);
    end
    // A zero-length OUT packet moves nothing and completes
    post_descriptor(32, 40'h03_2000_0000, 64, 1'b1, STATUS_DONE, 0, 1'b0);
    queue_out_packet(32, 0, 1'b0);
    doorbell(32, ring_producer[32]);
    collect_completions(1, 5000);
    $display("%0d bursts end on a 4 KB boundary", u_memory.boundary_bursts);
    if (u_memory.boundary_bursts < 7) begin
      $display("FAIL too few bursts split at 4 KB");
      errors++;
    end
  endtask

  // SLVERR, DECERR and bad descriptors on both directions
  task automatic test_errors();
    ring_base_of[65] = 28'h40041;
    ep_config(65, 1'b1, 512, ring_base_of[65], 1'b1);
    ring_base_of[64] = 28'h40040;
    ep_config(64, 1'b1, 512, ring_base_of[64], 1'b1);
    grant_enable = 1'b1;

    // IN: good, SLVERR, DECERR, then four bad descriptors, then good again
    post_descriptor(65, 40'h04_0000_0000, 512, 1'b1, STATUS_DONE, 512, 1'b0);
    post_descriptor(65, 40'h00_7000_0f00, 512, 1'b1, STATUS_SLVERR, 512, 1'b0);
    post_descriptor(65, 40'h00_7100_0000, 100, 1'b1, STATUS_DECERR, 100, 1'b0);
    post_descriptor(65, 40'h00_7200_0000, 100, 1'b0, STATUS_BAD_DESCRIPTOR, 0, 1'b0);
    post_descriptor(65, 40'h00_7200_1000, 0, 1'b1, STATUS_BAD_DESCRIPTOR, 0, 1'b0);
    post_descriptor(65, 40'h00_7200_2000, 513, 1'b1, STATUS_BAD_DESCRIPTOR, 0, 1'b0);
    post_descriptor(65, 40'h00_7200_3008, 64, 1'b1, STATUS_BAD_DESCRIPTOR, 0, 1'b0);
    post_descriptor(65, 40'h04_0000_1000, 64, 1'b1, STATUS_DONE, 64, 1'b0);
    doorbell(65, ring_producer[65]);
    collect_completions(8, 8000);

    // OUT: SLVERR, DECERR, bad, good
    post_descriptor(64, 40'h00_7000_0000, 512, 1'b1, STATUS_SLVERR, 512, 1'b0);
    queue_out_packet(64, 512, 1'b0);
    post_descriptor(64, 40'h00_7100_0ff0, 300, 1'b1, STATUS_DECERR, 300, 1'b0);
    queue_out_packet(64, 300, 1'b0);
    doorbell(64, ring_producer[64]);
    collect_completions(2, 5000);
    post_descriptor(64, 40'h00_7200_0004, 200, 1'b1, STATUS_BAD_DESCRIPTOR, 0, 1'b0);
    post_descriptor(64, 40'h04_1000_0000, 200, 1'b1, STATUS_DONE, 200, 1'b0);
    queue_out_packet(64, 200, 1'b0);
    doorbell(64, ring_producer[64]);
    collect_completions(2, 5000);
    if (u_memory.forbidden_touches != 0) begin
      $display("FAIL %0d bursts to the buffers of bad descriptors", u_memory.forbidden_touches);
      errors++;
    end
  endtask

  // Message parsing, configuration bus, pool shares, HALT, ERROR and hub events
  task automatic test_messages();
    logic [63:0] words [$];
    logic [63:0] word;
    out_stall = 1'b1;
    context_stall = 1'b1;

    // Configuration bus
    words = '{64'h0000_0000_0035_0301};
    send_message(words);
    words = '{64'h0000_0000_0001_0502};
    send_message(words);
    words = '{64'h0000_0000_0000_0006, 64'h0807_0605_0403_0201, 64'h0000_0000_0c0b_0a09};
    send_message(words);
    repeat (10) @(posedge clk);
    if ((config_seen.size() != 3) || (config_seen[0].kind != 8'h01) || (config_seen[0].data0 != 64'h0035_0301)
        || (config_seen[1].kind != 8'h02) || (config_seen[2].kind != 8'h06)
        || (config_seen[2].data1 != 64'h0807_0605_0403_0201) || (config_seen[2].data2 != 64'h0c0b_0a09)) begin
      $display("FAIL configuration bus saw %0d messages", config_seen.size());
      errors++;
    end

    // Unknown type
    words = '{64'h0000_0000_0000_1277, 64'h1};
    send_message(words);
    wait_event(word);
    if (word != 64'h7784) begin
      $display("FAIL ERROR event %h", word);
      errors++;
    end

    // OUT share: 64 pages take eight endpoints of 1024 bytes, or more of smaller ones
    for (int d = 0; d < 8; d++)
      ep_config(32 * d + 2, 1'b1, 1024, 28'h500, 1'b1);
    ep_config(4, 1'b1, 1, 28'h500, 1'b0);
    ep_config(2, 1'b0, 0, 28'h0, 1'b1);
    ep_config(4, 1'b1, 200, 28'h500, 1'b1);
    ep_config(6, 1'b1, 300, 28'h500, 1'b1);
    ep_config(8, 1'b1, 513, 28'h500, 1'b0);
    ep_config(8, 1'b1, 256, 28'h500, 1'b1);
    ep_config(10, 1'b1, 1, 28'h500, 1'b0);

    // IN allotment: 48 pages take twelve endpoints of 1024 bytes
    for (int i = 0; i < 12; i++)
      ep_config(2 * i + 129, 1'b1, 1024, 28'h600, 1'b1);
    ep_config(161, 1'b1, 1, 28'h600, 1'b0);

    // Enabled endpoint, bad sizes
    ep_config(129, 1'b1, 64, 28'h600, 1'b0);
    ep_config(131, 1'b0, 0, 28'h0, 1'b1);
    ep_config(131, 1'b1, 0, 28'h600, 1'b0);
    ep_config(131, 1'b1, 1025, 28'h600, 1'b0);
    ep_config(131, 1'b1, 1024, 28'h600, 1'b1);

    // Initial context
    begin
      context_t context_word;
      context_word = contexts[131];
      if (!context_word.configured || !context_word.dir_in || (context_word.max_packet != 11'd1024)
          || (context_word.ring_base != 28'h600) || (context_word.ep_type != EP_BULK) || (context_word.desc_count != 0)
          || (context_word.packet_count != 0) || (context_word.ring_cons != 0) || (context_word.ring_prod != 0)) begin
        $display("FAIL EP_CONFIG left context %h", context_word);
        errors++;
      end
    end

    // Disabling an endpoint with two queued packets frees both and returns the loan
    begin
      int prior;
      int loans_before;
      queue_out_packet(131, 1024, 1'b0);
      queue_out_packet(131, 700, 1'b1);
      contexts[131].allot_used = 1'b1;
      contexts[131].loan_used = 1'b1;
      loans_free--;
      prior = free_page_count();
      loans_before = loans_free;
      ep_config(131, 1'b0, 0, 28'h0, 1'b1);
      if ((free_page_count() != prior + 7) || (loans_free != loans_before + 1) || contexts[131].configured
          || (contexts[131].packet_count != 0)) begin
        $display("FAIL disable freed %0d pages and %0d loans", free_page_count() - prior, loans_free - loans_before);
        errors++;
      end
    end

    // Disabling an IN endpoint while a data packet of it is queued or being sent takes effect
    // at once, and both packets go to the packet engine with the loan instead of being freed
    begin
      int prior;
      int loans_before;
      int handed;
      ep_config(131, 1'b1, 1024, 28'h600, 1'b1);
      queue_out_packet(131, 1024, 1'b0);
      queue_out_packet(131, 700, 1'b1);
      contexts[131].allot_used = 1'b1;
      contexts[131].loan_used = 1'b1;
      loans_free--;
      prior = free_page_count();
      loans_before = loans_free;
      handed = releases;
      drain_sending = 1'b1;
      ep_config(131, 1'b0, 0, 28'h0, 1'b1);
      drain_sending = 1'b0;
      if ((free_page_count() != prior + 7) || (loans_free != loans_before + 1) || (releases != handed + 2)
          || contexts[131].configured || (contexts[131].packet_count != 0)) begin
        $display("FAIL disable with a data packet queued freed %0d pages and %0d loans, %0d handed over",
                 free_page_count() - prior, loans_free - loans_before, releases - handed);
        errors++;
      end
    end

    // The allotment count of a disabled IN endpoint stays taken while its packet waits in the
    // packet engine's release queue, handed over by the disable or left there by an ACK, so
    // an enable 1 that needs it is refused until the count comes back
    begin
      int prior;
      int handed;
      ep_config(131, 1'b1, 1024, 28'h600, 1'b1);
      queue_out_packet(131, 1024, 1'b0);
      contexts[131].allot_used = 1'b1;
      prior = free_page_count();
      handed = releases;
      allot_hold = 1'b1;
      drain_sending = 1'b1;
      ep_config(131, 1'b0, 0, 28'h0, 1'b1);
      drain_sending = 1'b0;
      if ((releases != handed + 1) || (allot_owed.size() != 1) || (allot_owed[0] != 3'd4)
          || (free_page_count() != prior + 4)) begin
        $display("FAIL disable handed over %0d packets, %0d allotment counts", releases - handed, allot_owed.size());
        errors++;
      end
      ep_config(161, 1'b1, 1024, 28'h600, 1'b0);
      allot_hold = 1'b0;
      repeat (4) @(posedge clk);
      ep_config(161, 1'b1, 1024, 28'h600, 1'b1);

      contexts[161].allot_used = 1'b1;
      prior = free_page_count();
      handed = releases;
      allot_hold = 1'b1;
      ep_config(161, 1'b0, 0, 28'h0, 1'b1);
      if ((releases != handed + 1) || (allot_owed.size() != 1) || (free_page_count() != prior)
          || contexts[161].allot_used) begin
        $display("FAIL disable after an ACK sent %0d releases, %0d allotment counts, freed %0d pages",
                 releases - handed, allot_owed.size(), free_page_count() - prior);
        errors++;
      end
      ep_config(131, 1'b1, 1024, 28'h600, 1'b0);
      allot_hold = 1'b0;
      repeat (4) @(posedge clk);
      ep_config(131, 1'b1, 1024, 28'h600, 1'b1);
      ep_config(131, 1'b0, 0, 28'h0, 1'b1);
      if ((releases != handed + 1) || (allot_owed.size() != 0)) begin
        $display("FAIL disable without packets sent %0d releases", releases - handed - 1);
        errors++;
      end
    end

    // HALT sets and clears, clearing resets the sequence number
    contexts[129].seq = 5'd7;
    halt(129, 1'b1, 1'b1);
    if (!contexts[129].halted || (contexts[129].seq != 5'd7)) begin
      $display("FAIL HALT set");
      errors++;
    end
    halt(129, 1'b0, 1'b1);
    if (contexts[129].halted || (contexts[129].seq != 5'd0)) begin
      $display("FAIL HALT clear");
      errors++;
    end
    halt(3, 1'b1, 1'b0);

    // Doorbell on an unconfigured context is ignored, on a configured one it fetches
    doorbell(5, 3);
    repeat (20) @(posedge clk);
    if (contexts[5].ring_prod != 0) begin
      $display("FAIL doorbell changed an unconfigured context");
      errors++;
    end

    // Hub events and completions merge without loss
    ring_base_of[33] = 28'h30021;
    ep_config(33, 1'b1, 1024, ring_base_of[33], 1'b1);
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          hub_event_valid <= 1'b1;
          hub_event_data <= {40'd0, 4'd1, 4'd0, 5'd0, 3'(i), EVENT_PORT};
          @(posedge clk);
          while (!hub_event_ready)
            @(posedge clk);
          hub_event_valid <= 1'b0;
        end
      end
      begin
        grant_enable = 1'b1;
        post_descriptor(33, 40'h05_0000_0000, 64, 1'b1, STATUS_DONE, 64, 1'b0);
        post_descriptor(33, 40'h05_0000_1000, 64, 1'b1, STATUS_DONE, 64, 1'b0);
        doorbell(33, ring_producer[33]);
      end
    join
    begin
      int hub_seen;
      int completions_seen;
      int waited;
      hub_seen = 0;
      completions_seen = 0;
      waited = 0;
      while (((hub_seen < 6) || (completions_seen < 2)) && (waited < 3000)) begin
        if (events.size() != 0) begin
          word = events.pop_front();
          if (word[7:0] == EVENT_PORT) begin
            if (word[10:8] != 3'(hub_seen)) begin
              $display("FAIL hub event %h out of order", word);
              errors++;
            end
            hub_seen++;
          end else if (word[7:0] == EVENT_COMPLETION) begin
            events.push_front(word);
            collect_completions(1, 10);
            completions_seen++;
          end else begin
            $display("FAIL unexpected event %h", word);
            errors++;
          end
        end else begin
          @(posedge clk);
          waited++;
        end
      end
      if ((hub_seen != 6) || (completions_seen != 2)) begin
        $display("FAIL saw %0d hub events and %0d completions", hub_seen, completions_seen);
        errors++;
      end
    end
  endtask

  // An endpoint disable while a transfer of it runs drops that transfer: its final write
  // frees the IN pages, no COMPLETION follows, and CONFIG_DONE comes after the final write
  task automatic test_drop();
    int pages_before;
    ring_base_of[5] = 28'h10005;
    ep_config(5, 1'b1, 1024, ring_base_of[5], 1'b1);
    post_descriptor(5, 40'h06_0002_0000, 1024, 1'b1, STATUS_DONE, 1024, 1'b0);
    doorbell(5, ring_producer[5]);
    wait_prefetch(5, 1);
    pages_before = free_page_count();
    grant_enable = 1'b1;
    while (!(axi_rvalid && axi_rready))
      @(posedge clk);
    grant_enable = 1'b0;
    if (transfer_running == '0) begin
      $display("FAIL no transfer running at the disable");
      errors++;
    end
    void'(expected[5].pop_back());
    expected_total--;
    ep_config(5, 1'b0, 0, 28'h0, 1'b1);
    if (transfer_running != '0) begin
      $display("FAIL CONFIG_DONE of the disable before the dropped transfer's final write");
      errors++;
    end
    repeat (200) @(posedge clk);
    if ((free_page_count() != pages_before) || (engine_idle != '1)) begin
      $display("FAIL dropped transfer left %0d pages taken, engines idle %b",
               pages_before - free_page_count(), engine_idle);
      errors++;
    end
  endtask

  // Quiesce closes every handshake in the cycle it rises, and the domain works posted its reset
  task automatic test_reset();
    ring_base_of[1] = 28'h10001;
    ep_config(1, 1'b1, 1024, ring_base_of[1], 1'b1);
    post_descriptor(1, 40'h06_0000_0000, 1024, 1'b1, STATUS_DONE, 1024, 1'b0);
    doorbell(1, ring_producer[1]);
    wait_prefetch(1, 1);
    grant_enable = 1'b1;
    while (!(axi_rvalid && axi_rready))
      @(posedge clk);
    repeat (5) @(posedge clk);
    quiesce <= 1'b1;
    @(posedge clk);
    #0.1;
    if (axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready || msg_in_ready || msg_out_valid) begin
      $display("FAIL handshake open under quiesce");
      errors++;
    end
    reset <= 1'b1;
    grant_enable = 1'b0;
    repeat (4) @(posedge clk);
    // The core side drops locks and busy bits with bus_down
    for (int c = 0; c < 256; c++) begin
      lock_owner[c] = -1;
      busy[c] = 1'b0;
    end
    reset <= 1'b0;
    @(posedge clk);
    quiesce <= 1'b0;
    @(posedge clk);
    // First cycle posted reset: a message is taken and answered
    ring_base_of[3] = 28'h10003;
    ep_config(3, 1'b1, 512, ring_base_of[3], 1'b1);
    post_descriptor(3, 40'h06_0001_0000, 512, 1'b1, STATUS_DONE, 512, 1'b0);
    doorbell(3, ring_producer[3]);
    grant_enable = 1'b1;
    // The interrupted transfer runs again, its descriptor is still prefetched
    collect_completions(2, 5000);
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    for (int p = 0; p < 128; p++) begin
      page_free[p] = 1'b1;
      page_next[p] = '0;
    end
    for (int c = 0; c < 256; c++) begin
      contexts[c] = '0;
      slots[0][c] = '0;
      slots[1][c] = '0;
      ring_producer[c] = 0;
    end
    for (int w = 0; w < 2048; w++)
      pool[w] = '0;
    loans_free = IN_LOANS;
    expected_total = 0;
    msg_in_valid = 1'b0;
    msg_in_data = '0;
    msg_in_last = 1'b0;
    hub_event_valid = 1'b0;
    hub_event_data = '0;
    if (!$value$plusargs("test=%s", test))
      test = "in_stream";
    if ($test$plusargs("interleave") || (test == "split") || (test == "errors"))
      interleave_enable = 1'b1;

    // Power-up is a core reset, which also resets what a bus reset keeps
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    block_reset <= 1'b0;
    @(posedge clk);
    quiesce <= 1'b0;
    @(posedge clk);

    case (test)
      "in_stream": test_in_stream();
      "out_stream": test_out_stream();
      "split": test_split();
      "errors": test_errors();
      "messages": test_messages();
      "reset": test_reset();
      "drop": test_drop();
      default: begin
        $display("FAIL unknown test %s", test);
        errors++;
      end
    endcase

    repeat (50) @(posedge clk);

    // Everything expected has completed, nothing is locked and no page leaked
    for (int c = 0; c < 256; c++) begin
      if (expected[c].size() != 0) begin
        $display("FAIL context %0d still expects %0d completions", c, expected[c].size());
        errors++;
      end
      if (lock_owner[c] != -1) begin
        $display("FAIL context %0d still locked by %0d", c, lock_owner[c]);
        errors++;
      end
    end
    if (events.size() != 0) begin
      $display("FAIL %0d events left over, first %h", events.size(), events[0]);
      errors++;
    end
    if (test != "reset") begin
      int queued_pages;
      queued_pages = 0;
      for (int c = 0; c < 256; c++) begin
        for (int s = 0; s < int'(contexts[c].packet_count); s++) begin
          packet_t packet;
          packet = ((contexts[c].packet_head ^ s[0]) != 0) ? contexts[c].packet1 : contexts[c].packet0;
          queued_pages += pages_needed(packet.length);
        end
      end
      if (free_page_count() + queued_pages != 128) begin
        $display("FAIL %0d pages free and %0d queued", free_page_count(), queued_pages);
        errors++;
      end
    end

    errors += u_memory.errors;
    $display("test %s engines %0d read latency %0d: %0d errors", test, ENGINES, u_memory.read_latency, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    running = 1'b0;
  end

  // Watchdog
  initial begin
    while (running && ($time < 400000))
      #100;
    if (running) begin
      $display("FAIL watchdog");
      $finish;
    end
  end

endmodule
