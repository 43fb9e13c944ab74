// Payload pool: eight banks of two 256x64 macros, the crossbar to four
// requestors and the page allocator. Each cycle belongs to one bus requestor
// (the AXI read in bus phase 0, the staged AXI write in phase 1), which always
// gets its bank, then the RX write takes any other bank and the TX read one
// left by both. Requests are registered at the banks, and each SRAM output goes
// through a flat 8:1 AND-OR, selected by a registered one-hot, into the read
// register of its reader.
module vhub_pool (
  input  logic         clk,
  input  logic         reset,
  input  logic         bus_step,
  input  logic         pool_wr_valid,
  input  logic [10:0]  pool_wr_addr,
  input  logic [127:0] pool_wr_data,
  output logic         pool_wr_ready,
  input  logic         pool_rd_valid,
  input  logic [10:0]  pool_rd_addr,
  output logic         pool_rd_ready,
  output logic [127:0] pool_rd_data,
  output logic         pool_rd_data_valid,
  input  logic         axi_rd_valid,
  input  logic [10:0]  axi_rd_addr,
  output logic [127:0] axi_rd_data,
  input  logic         axi_wr_valid,
  input  logic [10:0]  axi_wr_addr,
  input  logic [127:0] axi_wr_data,
  input  logic         alloc_a_take,
  output logic [6:0]   alloc_a_page,
  output logic         alloc_a_valid,
  input  logic         link_a_valid,
  input  logic [6:0]   link_a_from,
  input  logic [6:0]   link_a_to,
  input  logic         alloc_b_take,
  output logic [6:0]   alloc_b_page,
  output logic         alloc_b_valid,
  input  logic         link_b_valid,
  input  logic [6:0]   link_b_from,
  input  logic [6:0]   link_b_to,
  input  logic         free_valid,
  input  logic [6:0]   free_page,
  input  logic [6:0]   next_query_tx,
  output logic [6:0]   next_page_tx,
  input  logic [6:0]   next_query_ctx,
  output logic [6:0]   next_page_ctx,
  output logic [7:0]   free_pages
);

  localparam int BANKS = vhub_pkg::POOL_BANKS;

  // Staged AXI write
  logic         staged_valid;
  logic [10:0]  staged_addr;
  logic [127:0] staged_data;

  // Owner of the cycle
  logic         owner_valid;
  logic         owner_write;
  logic [10:0]  owner_addr;

  // Bank requests
  logic [BANKS-1:0] take_owner;
  logic [BANKS-1:0] take_write;
  logic [BANKS-1:0] take_read;
  logic [BANKS-1:0] wr_accept;
  logic [BANKS-1:0] rd_accept;

  // Bank request registers
  logic [BANKS-1:0]        bank_enable;
  logic [BANKS-1:0]        bank_write;
  logic [BANKS-1:0][7:0]   bank_row;
  logic [BANKS-1:0]        bank_from_bus;
  logic [127:0]            rx_data;
  logic [BANKS-1:0][127:0] bank_data;
  logic [BANKS-1:0][127:0] bank_out;

  // Read returns, one-hot bank selects per reader
  logic [BANKS-1:0] tx_select_request;
  logic [BANKS-1:0] tx_select_out;
  logic             tx_valid_request;
  logic             tx_valid_out;
  logic [BANKS-1:0] axi_select_request;
  logic [BANKS-1:0] axi_select_out;
  logic             axi_valid_request;
  logic             axi_valid_out;
  logic [127:0]     tx_mux;
  logic [127:0]     axi_mux;

  // Stage the AXI write at the end of phase 0 for its turn in phase 1
  always_ff @(posedge clk) begin
    if (reset)
      staged_valid <= 1'b0;
    else
      staged_valid <= bus_step && axi_wr_valid;
  end

  always_ff @(posedge clk) begin
    if (bus_step && axi_wr_valid) begin
      staged_addr <= axi_wr_addr;
      staged_data <= axi_wr_data;
    end
  end

  // Owner: the AXI read in phase 0, the staged write in phase 1
  assign owner_valid = bus_step ? axi_rd_valid : staged_valid;
  assign owner_write = !bus_step;
  assign owner_addr = bus_step ? axi_rd_addr : staged_addr;

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      take_owner[b] = owner_valid && owner_addr[2:0] == 3'(b);
  end

  // RX write takes a bank that the owner leaves, TX read one left by both
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wr_accept[b] = pool_wr_addr[2:0] == 3'(b) && !take_owner[b];
      rd_accept[b] = pool_rd_addr[2:0] == 3'(b) && !take_owner[b] && !(pool_wr_valid && wr_accept[b]);
    end
  end

  assign pool_wr_ready = |wr_accept;
  assign pool_rd_ready = |rd_accept;
  assign take_write = wr_accept & {BANKS{pool_wr_valid}};
  assign take_read = rd_accept & {BANKS{pool_rd_valid}};

  // Bank request registers
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      bank_enable <= take_owner | take_write | take_read;
      bank_write <= (take_owner & {BANKS{owner_write}}) | take_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (take_owner[b])
        bank_row[b] <= owner_addr[10:3];
      else if (take_write[b])
        bank_row[b] <= pool_wr_addr[10:3];
      else
        bank_row[b] <= pool_rd_addr[10:3];
      bank_from_bus[b] <= take_owner[b];
    end
  end

  // Write data, one register per writer. Each changes at the edge where a
  // bank takes its previous value, which is a same-edge hold check at the SRAM.
  always_ff @(posedge clk) begin
    if (pool_wr_valid && pool_wr_ready)
      rx_data <= pool_wr_data;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      bank_data[b] = bank_from_bus[b] ? staged_data : rx_data;
  end

  // Banks
  vhub_sram_256x64 u_bank0_low (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_row[0]),
    .write_data(bank_data[0][63:0]),
    .read_data(bank_out[0][63:0])
  );

  vhub_sram_256x64 u_bank0_high (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_row[0]),
    .write_data(bank_data[0][127:64]),
    .read_data(bank_out[0][127:64])
  );

  vhub_sram_256x64 u_bank1_low (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_row[1]),
    .write_data(bank_data[1][63:0]),
    .read_data(bank_out[1][63:0])
  );

  vhub_sram_256x64 u_bank1_high (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_row[1]),
    .write_data(bank_data[1][127:64]),
    .read_data(bank_out[1][127:64])
  );

  vhub_sram_256x64 u_bank2_low (
    .clk(clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_row[2]),
    .write_data(bank_data[2][63:0]),
    .read_data(bank_out[2][63:0])
  );

  vhub_sram_256x64 u_bank2_high (
    .clk(clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_row[2]),
    .write_data(bank_data[2][127:64]),
    .read_data(bank_out[2][127:64])
  );

  vhub_sram_256x64 u_bank3_low (
    .clk(clk),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_row[3]),
    .write_data(bank_data[3][63:0]),
    .read_data(bank_out[3][63:0])
  );

  vhub_sram_256x64 u_bank3_high (
    .clk(clk),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_row[3]),
    .write_data(bank_data[3][127:64]),
    .read_data(bank_out[3][127:64])
  );

  vhub_sram_256x64 u_bank4_low (
    .clk(clk),
    .enable(bank_enable[4]),
    .write(bank_write[4]),
    .address(bank_row[4]),
    .write_data(bank_data[4][63:0]),
    .read_data(bank_out[4][63:0])
  );

  vhub_sram_256x64 u_bank4_high (
    .clk(clk),
    .enable(bank_enable[4]),
    .write(bank_write[4]),
    .address(bank_row[4]),
    .write_data(bank_data[4][127:64]),
    .read_data(bank_out[4][127:64])
  );

  vhub_sram_256x64 u_bank5_low (
    .clk(clk),
    .enable(bank_enable[5]),
    .write(bank_write[5]),
    .address(bank_row[5]),
    .write_data(bank_data[5][63:0]),
    .read_data(bank_out[5][63:0])
  );

  vhub_sram_256x64 u_bank5_high (
    .clk(clk),
    .enable(bank_enable[5]),
    .write(bank_write[5]),
    .address(bank_row[5]),
    .write_data(bank_data[5][127:64]),
    .read_data(bank_out[5][127:64])
  );

  vhub_sram_256x64 u_bank6_low (
    .clk(clk),
    .enable(bank_enable[6]),
    .write(bank_write[6]),
    .address(bank_row[6]),
    .write_data(bank_data[6][63:0]),
    .read_data(bank_out[6][63:0])
  );

  vhub_sram_256x64 u_bank6_high (
    .clk(clk),
    .enable(bank_enable[6]),
    .write(bank_write[6]),
    .address(bank_row[6]),
    .write_data(bank_data[6][127:64]),
    .read_data(bank_out[6][127:64])
  );

  vhub_sram_256x64 u_bank7_low (
    .clk(clk),
    .enable(bank_enable[7]),
    .write(bank_write[7]),
    .address(bank_row[7]),
    .write_data(bank_data[7][63:0]),
    .read_data(bank_out[7][63:0])
  );

  vhub_sram_256x64 u_bank7_high (
    .clk(clk),
    .enable(bank_enable[7]),
    .write(bank_write[7]),
    .address(bank_row[7]),
    .write_data(bank_data[7][127:64]),
    .read_data(bank_out[7][127:64])
  );

  // Bank selects follow each read to its SRAM output cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_select_request <= '0;
      tx_select_out <= '0;
      tx_valid_request <= 1'b0;
      tx_valid_out <= 1'b0;
      pool_rd_data_valid <= 1'b0;
      axi_select_request <= '0;
      axi_select_out <= '0;
      axi_valid_request <= 1'b0;
      axi_valid_out <= 1'b0;
    end else begin
      tx_select_request <= take_read;
      tx_select_out <= tx_select_request;
      tx_valid_request <= |take_read;
      tx_valid_out <= tx_valid_request;
      pool_rd_data_valid <= tx_valid_out;
      axi_select_request <= take_owner & {BANKS{bus_step}};
      axi_select_out <= axi_select_request;
      axi_valid_request <= bus_step && owner_valid;
      axi_valid_out <= axi_valid_request;
    end
  end

  // Flat 8:1 AND-OR bank multiplexers
  always_comb begin
    tx_mux = '0;
    axi_mux = '0;
    for (int b = 0; b < BANKS; b++) begin
      tx_mux = tx_mux | (bank_out[b] & {128{tx_select_out[b]}});
      axi_mux = axi_mux | (bank_out[b] & {128{axi_select_out[b]}});
    end
  end

  // Read registers. The AXI read data lands at the end of phase 0 and holds
  // for the bus cycle.
  always_ff @(posedge clk) begin
    pool_rd_data <= tx_mux;
    if (axi_valid_out)
      axi_rd_data <= axi_mux;
  end

  // Page allocator
  vhub_pool_allocator u_allocator (
    .clk(clk),
    .reset(reset),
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

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (32'(take_owner[b]) + 32'(take_write[b]) + 32'(take_read[b]) <= 1) else $error("pool: two requests for bank %0d", b);
        assert (!(take_owner[b] && owner_write && take_write[b])) else $error("pool: two writes of bank %0d", b);
      end
      if (axi_valid_out)
        assert (bus_step) else $error("pool: AXI read data outside phase 0");
      if (pool_wr_valid && pool_rd_valid && pool_wr_ready && pool_rd_ready)
        assert (pool_wr_addr[10:4] != pool_rd_addr[10:4]) else $error("pool: page %0d read and written in one cycle", pool_wr_addr[10:4]);
    end
  end

endmodule
