// Unit testbench of vhub_pool
`timescale 1ns/1ps
module pool_tb;

  localparam int WORDS = 2048;
  localparam int PAGES = 128;
  localparam int PHASE_CYCLES = 600;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         bus_step = 1'b0;
  logic         pool_wr_valid = 1'b0;
  logic [10:0]  pool_wr_addr = '0;
  logic [127:0] pool_wr_data = '0;
  logic         pool_wr_ready;
  logic         pool_rd_valid = 1'b0;
  logic [10:0]  pool_rd_addr = '0;
  logic         pool_rd_ready;
  logic [127:0] pool_rd_data;
  logic         pool_rd_data_valid;
  logic         axi_rd_valid = 1'b0;
  logic [10:0]  axi_rd_addr = '0;
  logic [127:0] axi_rd_data;
  logic         axi_wr_valid = 1'b0;
  logic [10:0]  axi_wr_addr = '0;
  logic [127:0] axi_wr_data = '0;
  logic         alloc_a_take = 1'b0;
  logic [6:0]   alloc_a_page;
  logic         alloc_a_valid;
  logic         link_a_valid = 1'b0;
  logic [6:0]   link_a_from = '0;
  logic [6:0]   link_a_to = '0;
  logic         alloc_b_take = 1'b0;
  logic [6:0]   alloc_b_page;
  logic         alloc_b_valid;
  logic         link_b_valid = 1'b0;
  logic [6:0]   link_b_from = '0;
  logic [6:0]   link_b_to = '0;
  logic         free_valid = 1'b0;
  logic [6:0]   free_page = '0;
  logic [6:0]   next_query_tx = '0;
  logic [6:0]   next_page_tx;
  logic [6:0]   next_query_ctx = '0;
  logic [6:0]   next_page_ctx;
  logic [7:0]   free_pages;

  vhub_pool dut (
    .clk(clk),
    .reset(reset),
    .bus_step(bus_step),
    .pool_wr_valid(pool_wr_valid),
    .pool_wr_addr(pool_wr_addr),
    .pool_wr_data(pool_wr_data),
    .pool_wr_ready(pool_wr_ready),
    .pool_rd_valid(pool_rd_valid),
    .pool_rd_addr(pool_rd_addr),
    .pool_rd_ready(pool_rd_ready),
    .pool_rd_data(pool_rd_data),
    .pool_rd_data_valid(pool_rd_data_valid),
    .axi_rd_valid(axi_rd_valid),
    .axi_rd_addr(axi_rd_addr),
    .axi_rd_data(axi_rd_data),
    .axi_wr_valid(axi_wr_valid),
    .axi_wr_addr(axi_wr_addr),
    .axi_wr_data(axi_wr_data),
    .alloc_a_take(alloc_a_take),
    .alloc_a_page(alloc_a_page),
    .alloc_a_valid(alloc_a_valid),
    .link_a_valid(link_a_valid),
    .link_a_from(link_a_from),
    .link_a_to(link_a_to),
    .alloc_b_take(alloc_b_take),
    .alloc_b_page(alloc_b_page),
    .alloc_b_valid(alloc_b_valid),
    .link_b_valid(link_b_valid),
    .link_b_from(link_b_from),
    .link_b_to(link_b_to),
    .free_valid(free_valid),
    .free_page(free_page),
    .next_query_tx(next_query_tx),
    .next_page_tx(next_page_tx),
    .next_query_ctx(next_query_ctx),
    .next_page_ctx(next_page_ctx),
    .free_pages(free_pages)
  );

  always #0.5 clk = ~clk;

  // Bus phase as the clock unit gives it: 1 in the first core cycle of a bus cycle
  always @(posedge clk)
    bus_step <= reset ? 1'b0 : ~bus_step;

  int errors;
  int cycle;
  bit traffic;
  int phase;
  int percent_wr = 70;
  int percent_rd = 70;
  int percent_axi_rd = 80;
  int percent_axi_wr = 80;
  int count_wr;
  int count_rd;
  int count_axi_rd;
  int count_axi_wr;
  int refused_wr;
  int refused_rd;
  int checked_tx;
  int checked_axi;

  task automatic fail(input string text);
    errors++;
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // Reference memory; a word is checked only once it has been written
  logic [127:0] memory [WORDS];
  bit           written [WORDS];

  // Each requestor owns a quarter of the pages in each phase, so no page is
  // read and written by two owners at once
  function automatic logic [10:0] pick_address(input int role);
    int group;
    group = (role + phase) % 4;
    return 11'({7'(group * 32 + $urandom_range(31)), 4'($urandom_range(15))});
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [2:0] bank(input logic [10:0] address);
    return address[2:0];
  endfunction

  // Expected reads
  typedef struct {
    int           due;
    logic [10:0]  address;
    logic [127:0] data;
    bit           known;
  } read_t;
  read_t tx_reads [$];
  read_t axi_reads [$];

  // Core requestors: checks at the clock edge, new requests at the falling edge
  always @(posedge clk) begin
    bit owner_valid;
    logic [2:0] owner_bank;
    bit expect_wr_ready;
    bit expect_rd_ready;
    cycle++;
    if (!reset) begin
      // Crossbar rules: the bus owner of the cycle first, then RX, then TX
      owner_valid = bus_step ? axi_rd_valid : axi_wr_valid;
      owner_bank = bus_step ? bank(axi_rd_addr) : bank(axi_wr_addr);
      expect_wr_ready = !(owner_valid && owner_bank == bank(pool_wr_addr));
      expect_rd_ready = !(owner_valid && owner_bank == bank(pool_rd_addr)) && !(pool_wr_valid && expect_wr_ready && bank(pool_wr_addr) == bank(pool_rd_addr));
      if (pool_wr_valid && pool_wr_ready != expect_wr_ready)
        fail($sformatf("RX write ready %0d, expected %0d", pool_wr_ready, expect_wr_ready));
      if (pool_rd_valid && pool_rd_ready != expect_rd_ready)
        fail($sformatf("TX read ready %0d, expected %0d", pool_rd_ready, expect_rd_ready));

      // RX write
      if (pool_wr_valid && pool_wr_ready) begin
        memory[pool_wr_addr] = pool_wr_data;
        written[pool_wr_addr] = 1'b1;
        count_wr++;
      end else if (pool_wr_valid) begin
        refused_wr++;
      end

      // TX read, returned 3 cycles after the handshake
      if (pool_rd_valid && pool_rd_ready) begin
        tx_reads.push_back('{cycle + 3, pool_rd_addr, memory[pool_rd_addr], written[pool_rd_addr]});
        count_rd++;
      end else if (pool_rd_valid) begin
        refused_rd++;
      end
      if (tx_reads.size() > 0 && tx_reads[0].due == cycle) begin
        read_t r;
        r = tx_reads.pop_front();
        if (!pool_rd_data_valid)
          fail($sformatf("TX read of %h not marked valid", r.address));
        else if (r.known && pool_rd_data !== r.data)
          fail($sformatf("TX read of %h gave %h, expected %h", r.address, pool_rd_data, r.data));
        checked_tx += r.known;
      end else if (pool_rd_data_valid) begin
        fail("TX read data valid without a read");
      end
    end
  end

  always @(negedge clk) begin
    if (reset) begin
      pool_wr_valid <= 1'b0;
      pool_rd_valid <= 1'b0;
    end else if (!traffic) begin
      if (pool_wr_ready_seen)
        pool_wr_valid <= 1'b0;
      if (pool_rd_ready_seen)
        pool_rd_valid <= 1'b0;
    end else begin
      // A request stays unchanged until it moves
      if (!pool_wr_valid || pool_wr_ready_seen) begin
        pool_wr_valid <= $urandom_range(99) < percent_wr;
        pool_wr_addr <= pick_address(0);
        pool_wr_data <= random_word();
      end
      if (!pool_rd_valid || pool_rd_ready_seen) begin
        pool_rd_valid <= $urandom_range(99) < percent_rd;
        pool_rd_addr <= pick_address(1);
      end
    end
  end

  // Handshakes as seen at the last rising edge
  bit pool_wr_ready_seen;
  bit pool_rd_ready_seen;
  always @(posedge clk) begin
    pool_wr_ready_seen <= pool_wr_valid && pool_wr_ready;
    pool_rd_ready_seen <= pool_rd_valid && pool_rd_ready;
  end

  // Bus requestors: launched at a rising bus edge, held for the bus cycle.
  // Read data is taken at the second bus edge after the request.
  int bus_edges;
  always @(posedge clk) begin
    if (!reset && !bus_step) begin
      bus_edges++;
      if (axi_reads.size() > 0 && axi_reads[0].due == bus_edges) begin
        read_t r;
        r = axi_reads.pop_front();
        if (r.known && axi_rd_data !== r.data)
          fail($sformatf("AXI read of %h gave %h, expected %h", r.address, axi_rd_data, r.data));
        checked_axi += r.known;
      end
      axi_rd_valid <= 1'b0;
      axi_wr_valid <= 1'b0;
      if (traffic && $urandom_range(99) < percent_axi_rd) begin
        logic [10:0] address;
        address = pick_address(2);
        axi_rd_valid <= 1'b1;
        axi_rd_addr <= address;
        axi_reads.push_back('{bus_edges + 2, address, memory[address], written[address]});
        count_axi_rd++;
      end
      if (traffic && $urandom_range(99) < percent_axi_wr) begin
        logic [10:0] address;
        logic [127:0] data;
        address = pick_address(3);
        data = random_word();
        axi_wr_valid <= 1'b1;
        axi_wr_addr <= address;
        axi_wr_data <= data;
        memory[address] = data;
        written[address] = 1'b1;
        count_axi_wr++;
      end
    end
  end

  // Page allocator reference
  bit   page_free [PAGES];
  int   model_next [PAGES];
  int   allocated [$];
  bit   alloc_traffic;
  bit   alloc_directed;
  int   takes;
  int   frees;

  function automatic int count_free();
    int n = 0;
    foreach (page_free[p])
      n += page_free[p];
    return n;
  endfunction

  always @(posedge clk) begin
    if (reset) begin
      foreach (page_free[p]) begin
        page_free[p] = 1'b1;
        model_next[p] = -1;
      end
      allocated.delete();
    end else begin
      if (free_pages != 8'(count_free()))
        fail($sformatf("free_pages %0d, expected %0d", free_pages, count_free()));
      if (alloc_a_valid && !page_free[alloc_a_page])
        fail($sformatf("port A offers page %0d, which is allocated", alloc_a_page));
      if (alloc_b_valid && !page_free[alloc_b_page])
        fail($sformatf("port B offers page %0d, which is allocated", alloc_b_page));
      if (alloc_a_valid && alloc_b_valid && alloc_a_page == alloc_b_page)
        fail($sformatf("both ports offer page %0d", alloc_a_page));
      if (model_next[next_query_tx] >= 0 && next_page_tx != 7'(model_next[next_query_tx]))
        fail($sformatf("next of page %0d is %0d, expected %0d", next_query_tx, next_page_tx, model_next[next_query_tx]));
      if (model_next[next_query_ctx] >= 0 && next_page_ctx != 7'(model_next[next_query_ctx]))
        fail($sformatf("next of page %0d is %0d, expected %0d", next_query_ctx, next_page_ctx, model_next[next_query_ctx]));

      if (alloc_a_take) begin
        page_free[alloc_a_page] = 1'b0;
        allocated.push_back(alloc_a_page);
        takes++;
      end
      if (alloc_b_take) begin
        page_free[alloc_b_page] = 1'b0;
        allocated.push_back(alloc_b_page);
        takes++;
      end
      if (free_valid) begin
        page_free[free_page] = 1'b1;
        model_next[free_page] = -1;
        frees++;
      end
      if (link_a_valid)
        model_next[link_a_from] = link_a_to;
      if (link_b_valid)
        model_next[link_b_from] = link_b_to;
    end
  end

  always @(negedge clk) begin
    int fill;
    if (!alloc_directed) begin
      alloc_a_take <= 1'b0;
      alloc_b_take <= 1'b0;
      free_valid <= 1'b0;
      link_a_valid <= 1'b0;
      link_b_valid <= 1'b0;
    end
    if (!reset && alloc_traffic) begin
      fill = allocated.size();
      alloc_a_take <= alloc_a_valid && $urandom_range(99) < 40;
      alloc_b_take <= alloc_b_valid && $urandom_range(99) < 40;
      if (fill > 0 && $urandom_range(99) < (fill > 110 ? 95 : 35)) begin
        int slot;
        slot = $urandom_range(fill - 1);
        free_valid <= 1'b1;
        free_page <= 7'(allocated[slot]);
        allocated.delete(slot);
      end
      if (allocated.size() > 2) begin
        int from_a;
        int from_b;
        from_a = allocated[$urandom_range(allocated.size() - 1)];
        from_b = allocated[$urandom_range(allocated.size() - 1)];
        if ($urandom_range(99) < 50) begin
          link_a_valid <= 1'b1;
          link_a_from <= 7'(from_a);
          link_a_to <= 7'(allocated[$urandom_range(allocated.size() - 1)]);
        end
        if ($urandom_range(99) < 50 && from_b != from_a) begin
          link_b_valid <= 1'b1;
          link_b_from <= 7'(from_b);
          link_b_to <= 7'(allocated[$urandom_range(allocated.size() - 1)]);
        end
        next_query_tx <= 7'(allocated[$urandom_range(allocated.size() - 1)]);
        next_query_ctx <= 7'(allocated[$urandom_range(allocated.size() - 1)]);
      end
    end
  end

  task automatic step(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Directed: state after reset, then the last free page reaches port B through port A,
  // and the next one stays with port A
  task automatic test_allocator_edges();
    int last;
    alloc_directed = 1'b1;
    step(3);
    if (free_pages != 8'd128 || !alloc_a_valid || !alloc_b_valid || alloc_a_page != 7'd0 || alloc_b_page != 7'd127)
      fail($sformatf("after reset: %0d free, A %0d/%0d, B %0d/%0d", free_pages, alloc_a_valid, alloc_a_page, alloc_b_valid, alloc_b_page));
    while (alloc_a_valid || alloc_b_valid) begin
      @(negedge clk);
      alloc_a_take <= alloc_a_valid;
      alloc_b_take <= alloc_b_valid;
      @(negedge clk);
      alloc_a_take <= 1'b0;
      alloc_b_take <= 1'b0;
    end
    step(2);
    if (free_pages != 8'd0 || allocated.size() != PAGES)
      fail($sformatf("pool not empty: %0d free, %0d taken", free_pages, allocated.size()));
    last = allocated[40];
    allocated.delete(40);
    @(negedge clk);
    free_valid <= 1'b1;
    free_page <= 7'(last);
    @(negedge clk);
    free_valid <= 1'b0;
    step(3);
    if (alloc_a_valid || !alloc_b_valid || alloc_b_page != 7'(last))
      fail($sformatf("last page %0d: A %0d, B %0d/%0d", last, alloc_a_valid, alloc_b_valid, alloc_b_page));
    last = allocated[10];
    allocated.delete(10);
    @(negedge clk);
    free_valid <= 1'b1;
    free_page <= 7'(last);
    @(negedge clk);
    free_valid <= 1'b0;
    step(3);
    if (!alloc_a_valid || alloc_a_page != 7'(last))
      fail($sformatf("second page %0d: A %0d/%0d", last, alloc_a_valid, alloc_a_page));
    alloc_directed = 1'b0;
    $display("allocator: reset state and last page checked");
  endtask

  initial begin
    reset <= 1'b1;
    step(5);
    reset <= 1'b0;
    test_allocator_edges();
    alloc_traffic = 1'b1;
    for (phase = 0; phase < 24; phase++) begin
      percent_wr = (phase % 3 == 2) ? 100 : 70;
      percent_rd = (phase % 3 == 2) ? 100 : 70;
      percent_axi_rd = (phase % 4 == 3) ? 100 : 80;
      percent_axi_wr = (phase % 4 == 3) ? 100 : 80;
      traffic = 1'b1;
      step(PHASE_CYCLES);
      traffic = 1'b0;
      step(12);
    end
    alloc_traffic = 1'b0;
    step(10);
    if (tx_reads.size() != 0 || axi_reads.size() != 0)
      fail($sformatf("%0d TX and %0d AXI reads never returned", tx_reads.size(), axi_reads.size()));
    $display("traffic: %0d RX writes (%0d refused), %0d TX reads (%0d refused), %0d AXI reads, %0d AXI writes",
             count_wr, refused_wr, count_rd, refused_rd, count_axi_rd, count_axi_wr);
    $display("data checked on %0d TX reads and %0d AXI reads", checked_tx, checked_axi);
    $display("allocator: %0d takes, %0d frees", takes, frees);
    if (checked_tx < 1000 || checked_axi < 1000 || count_wr < 1000 || count_axi_wr < 1000 || refused_wr == 0 || refused_rd == 0)
      fail("too little traffic or no contention");
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
