// USB 3.2 virtual hub and multi-device DMA controller
module vhub
  import vhub_pkg::*;
#(
  parameter int DMA_ENGINES = 4
) (
  // Clocks
  input  logic         clk_core,
  input  logic         scan_clk,
  output logic         clk_bus_out,
  output logic         clk_link_out,

  // Resets and test
  input  logic         rst_core_n,
  input  logic         rst_bus_n,
  input  logic         rst_link_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Link receive
  input  logic [63:0]  link_rx_data,
  input  logic [7:0]   link_rx_keep,
  input  logic         link_rx_sop,
  input  logic         link_rx_eop,
  input  logic         link_rx_error,
  input  logic         link_rx_valid,
  output logic         link_rx_ready,

  // Link transmit
  output logic [63:0]  link_tx_data,
  output logic [7:0]   link_tx_keep,
  output logic         link_tx_sop,
  output logic         link_tx_eop,
  output logic         link_tx_error,
  output logic         link_tx_valid,
  input  logic         link_tx_ready,

  // AXI4 manager
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // Management messages
  input  logic [63:0]  msg_in_data,
  input  logic         msg_in_last,
  input  logic         msg_in_valid,
  output logic         msg_in_ready,
  output logic [63:0]  msg_out_data,
  output logic         msg_out_last,
  output logic         msg_out_valid,
  input  logic         msg_out_ready
);

  localparam int REQUESTERS = 16;
  localparam int FETCH_REQUESTER = 14;
  localparam int MESSAGE_REQUESTER = 15;

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // Clocks and resets
  logic       clk_bus;
  logic       clk_link;
  logic       core_clk;
  logic       core_quiesce;
  logic       core_reset;
  logic       bus_quiesce;
  logic       bus_reset;
  logic       link_quiesce_next;
  logic       link_quiesce;
  logic       link_reset;
  logic       bus_step;
  logic [1:0] link_phase;
  logic       bus_down;
  logic       link_down;
  logic       context_clearing;
  logic       link_ready;
  logic       bus_close;
  logic       link_close;

  vhub_clocks u_clocks (
    .clk_core_pin(clk_core),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .rst_core_n(rst_core_n),
    .rst_bus_n(rst_bus_n),
    .rst_link_n(rst_link_n),
    .hold_domains(context_clearing),
    .link_ready(link_ready),
    .clk_core(core_clk),
    .clk_bus(clk_bus),
    .clk_link(clk_link),
    .clk_bus_out(clk_bus_out),
    .clk_link_out(clk_link_out),
    .core_quiesce(core_quiesce),
    .core_reset(core_reset),
    .bus_quiesce(bus_quiesce),
    .bus_reset(bus_reset),
    .link_quiesce_next(link_quiesce_next),
    .link_quiesce(link_quiesce),
    .link_reset(link_reset),
    .bus_step(bus_step),
    .link_phase(link_phase),
    .bus_down(bus_down),
    .link_down(link_down),
    .bus_close(bus_close),
    .link_close(link_close)
  );

  // Block reset for the bus registers that a bus reset alone must keep. The context clear
  // after a core reset is included because the divided clocks run through it, while a core
  // reset stops them.
  logic block_reset;

  assign block_reset = core_reset | context_clearing;

  // Link port to RX and TX paths
  logic        rx_word_valid;
  logic [63:0] rx_word_data;
  logic [7:0]  rx_word_keep;
  logic        rx_word_sop;
  logic        rx_word_eop;
  logic        rx_word_error;
  logic        rx_hold;
  logic        tx_word_valid;
  logic [63:0] tx_word_data;
  logic [7:0]  tx_word_keep;
  logic        tx_word_sop;
  logic        tx_word_eop;
  logic        tx_word_ready;

  vhub_link_port u_link_port (
    .clk(clk_link),
    .reset(link_reset),
    .quiesce_next(link_quiesce_next),
    .quiesce(link_quiesce),
    .close(link_close),
    .rx_hold(rx_hold),
    .link_rx_data(link_rx_data),
    .link_rx_keep(link_rx_keep),
    .link_rx_sop(link_rx_sop),
    .link_rx_eop(link_rx_eop),
    .link_rx_error(link_rx_error),
    .link_rx_valid(link_rx_valid),
    .link_rx_ready(link_rx_ready),
    .rx_ready(link_ready),
    .link_tx_data(link_tx_data),
    .link_tx_keep(link_tx_keep),
    .link_tx_sop(link_tx_sop),
    .link_tx_eop(link_tx_eop),
    .link_tx_error(link_tx_error),
    .link_tx_valid(link_tx_valid),
    .link_tx_ready(link_tx_ready),
    .rx_word_valid(rx_word_valid),
    .rx_word_data(rx_word_data),
    .rx_word_keep(rx_word_keep),
    .rx_word_sop(rx_word_sop),
    .rx_word_eop(rx_word_eop),
    .rx_word_error(rx_word_error),
    .tx_word_valid(tx_word_valid),
    .tx_word_data(tx_word_data),
    .tx_word_keep(tx_word_keep),
    .tx_word_sop(tx_word_sop),
    .tx_word_eop(tx_word_eop),
    .tx_word_ready(tx_word_ready)
  );

  // Receive path
  logic         hdr_valid;
  logic [63:0]  hdr_word0;
  logic [63:0]  hdr_word1;
  logic         header_full;
  logic         disp_valid;
  logic [1:0]   disp_kind;
  logic         eop_valid;
  logic [6:0]   eop_first_page;
  logic [2:0]   eop_page_count;
  logic [10:0]  eop_length;
  logic         eop_error;
  logic         eop_aborted;
  logic         hub_setup_valid;
  logic [63:0]  hub_setup_data;
  logic         pool_wr_valid;
  logic [10:0]  pool_wr_addr;
  logic [127:0] pool_wr_data;
  logic         pool_wr_ready;
  logic         alloc_a_take;
  logic         alloc_a_valid;
  logic [6:0]   alloc_a_page;
  logic         link_a_valid;
  logic [6:0]   link_a_from;
  logic [6:0]   link_a_to;

  vhub_rx_path u_rx_path (
    .clk(core_clk),
    .reset(core_reset),
    .link_down(link_down),
    .link_phase(link_phase),
    .rx_word_valid(rx_word_valid),
    .rx_word_data(rx_word_data),
    .rx_word_keep(rx_word_keep),
    .rx_word_sop(rx_word_sop),
    .rx_word_eop(rx_word_eop),
    .rx_word_error(rx_word_error),
    .hdr_valid(hdr_valid),
    .hdr_word0(hdr_word0),
    .hdr_word1(hdr_word1),
    .header_full(header_full),
    .rx_hold(rx_hold),
    .disp_valid(disp_valid),
    .disp_kind(disp_kind),
    .eop_valid(eop_valid),
    .eop_first_page(eop_first_page),
    .eop_page_count(eop_page_count),
    .eop_length(eop_length),
    .eop_error(eop_error),
    .eop_aborted(eop_aborted),
    .hub_setup_valid(hub_setup_valid),
    .hub_setup_data(hub_setup_data),
    .pool_wr_valid(pool_wr_valid),
    .pool_wr_addr(pool_wr_addr),
    .pool_wr_data(pool_wr_data),
    .pool_wr_ready(pool_wr_ready),
    .alloc_a_take(alloc_a_take),
    .alloc_a_valid(alloc_a_valid),
    .alloc_a_page(alloc_a_page),
    .link_a_valid(link_a_valid),
    .link_a_from(link_a_from),
    .link_a_to(link_a_to)
  );

  // Packet engine, demultiplexer and hub
  logic         resp_valid;
  logic         resp_ready;
  logic [63:0]  resp_word0;
  logic [63:0]  resp_word1;
  logic [1:0]   resp_source;
  logic [6:0]   resp_first_page;
  logic [10:0]  resp_length;
  logic [19:0]  lookup_route;
  logic [6:0]   lookup_address;
  logic [3:0]   lookup_endpoint;
  logic         lookup_dir_in;
  logic         lookup_device_hit;
  logic         lookup_hub_hit;
  logic [7:0]   lookup_index;
  logic [2:0]   reverse_device;
  logic [19:0]  reverse_route;
  logic [6:0]   reverse_address;
  logic         hub_pkt_valid;
  logic [63:0]  hub_pkt_word0;
  logic [63:0]  hub_pkt_word1;
  logic         p_req_valid;
  logic         p_req_ready;
  logic         p_req_write;
  logic [7:0]   p_req_index;
  logic [127:0] p_req_context;
  logic         p_req_free;
  logic [6:0]   p_req_free_page;
  logic [2:0]   p_req_free_count;
  logic         p_req_loan_return;
  logic         p_resp_valid;
  logic [127:0] p_resp_context;
  logic         erdy_valid;
  logic [7:0]   erdy_index;
  logic [4:0]   erdy_nump;
  logic         erdy_ready;
  logic         pool_sending;
  logic [7:0]   drain_index;
  logic         drain_sending;
  logic         release_valid;
  logic [7:0]   release_index;
  logic [6:0]   release_page;
  logic [2:0]   release_count;
  logic         release_loan;
  logic [2:0]   release_allot;
  logic [2:0]   allot_return;

  vhub_packet_engine u_packet_engine (
    .clk(core_clk),
    .reset(core_reset),
    .link_down(link_down),
    .bus_step(bus_step),
    .hdr_valid(hdr_valid),
    .hdr_word0(hdr_word0),
    .hdr_word1(hdr_word1),
    .header_full(header_full),
    .disp_valid(disp_valid),
    .disp_kind(disp_kind),
    .eop_valid(eop_valid),
    .eop_first_page(eop_first_page),
    .eop_page_count(eop_page_count),
    .eop_length(eop_length),
    .eop_error(eop_error),
    .eop_aborted(eop_aborted),
    .lookup_route(lookup_route),
    .lookup_address(lookup_address),
    .lookup_endpoint(lookup_endpoint),
    .lookup_dir_in(lookup_dir_in),
    .lookup_device_hit(lookup_device_hit),
    .lookup_hub_hit(lookup_hub_hit),
    .lookup_index(lookup_index),
    .reverse_device(reverse_device),
    .reverse_route(reverse_route),
    .reverse_address(reverse_address),
    .hub_pkt_valid(hub_pkt_valid),
    .hub_pkt_word0(hub_pkt_word0),
    .hub_pkt_word1(hub_pkt_word1),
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
    .erdy_valid(erdy_valid),
    .erdy_index(erdy_index),
    .erdy_nump(erdy_nump),
    .erdy_ready(erdy_ready),
    .pool_sending(pool_sending),
    .resp_valid(resp_valid),
    .resp_ready(resp_ready),
    .resp_word0(resp_word0),
    .resp_word1(resp_word1),
    .resp_source(resp_source),
    .resp_first_page(resp_first_page),
    .resp_length(resp_length),
    .drain_index(drain_index),
    .drain_sending(drain_sending),
    .release_valid(release_valid),
    .release_index(release_index),
    .release_page(release_page),
    .release_count(release_count),
    .release_loan(release_loan),
    .release_allot(release_allot),
    .allot_return(allot_return)
  );

  logic         cfg_valid;
  logic [7:0]   cfg_type;
  logic [63:0]  cfg_data0;
  logic [63:0]  cfg_data1;
  logic [63:0]  cfg_data2;
  logic         hub_set_address_valid;
  logic [6:0]   hub_set_address;
  logic         hub_port_reset_valid;
  logic [2:0]   hub_port_reset_device;

  vhub_addr_demux u_addr_demux (
    .clk(core_clk),
    .reset(core_reset),
    .bus_step(bus_step),
    .lookup_route(lookup_route),
    .lookup_address(lookup_address),
    .lookup_endpoint(lookup_endpoint),
    .lookup_dir_in(lookup_dir_in),
    .lookup_device_hit(lookup_device_hit),
    .lookup_hub_hit(lookup_hub_hit),
    .lookup_index(lookup_index),
    .reverse_device(reverse_device),
    .reverse_route(reverse_route),
    .reverse_address(reverse_address),
    .cfg_valid(cfg_valid),
    .cfg_type(cfg_type),
    .cfg_data0(cfg_data0),
    .hub_set_address_valid(hub_set_address_valid),
    .hub_set_address(hub_set_address),
    .hub_port_reset_valid(hub_port_reset_valid),
    .hub_port_reset_device(hub_port_reset_device)
  );

  logic         hub_resp_valid;
  logic         hub_resp_ready;
  logic [63:0]  hub_resp_word0;
  logic [63:0]  hub_resp_word1;
  logic [1:0]   hub_resp_source;
  logic [6:0]   hub_resp_first_page;
  logic [10:0]  hub_resp_length;
  logic [127:0] hub_short_data;
  logic         hub_event_valid;
  logic [63:0]  hub_event_data;
  logic         hub_event_ready;

  vhub_hub u_hub (
    .clk(core_clk),
    .reset(core_reset),
    .bus_step(bus_step),
    .hub_pkt_valid(hub_pkt_valid),
    .hub_pkt_word0(hub_pkt_word0),
    .hub_pkt_word1(hub_pkt_word1),
    .hub_setup_valid(hub_setup_valid),
    .hub_setup_data(hub_setup_data),
    .cfg_valid(cfg_valid),
    .cfg_type(cfg_type),
    .cfg_data0(cfg_data0),
    .cfg_data1(cfg_data1),
    .cfg_data2(cfg_data2),
    .hub_resp_valid(hub_resp_valid),
    .hub_resp_ready(hub_resp_ready),
    .hub_resp_word0(hub_resp_word0),
    .hub_resp_word1(hub_resp_word1),
    .hub_resp_source(hub_resp_source),
    .hub_resp_first_page(hub_resp_first_page),
    .hub_resp_length(hub_resp_length),
    .hub_short_data(hub_short_data),
    .hub_set_address_valid(hub_set_address_valid),
    .hub_set_address(hub_set_address),
    .hub_port_reset_valid(hub_port_reset_valid),
    .hub_port_reset_device(hub_port_reset_device),
    .hub_event_valid(hub_event_valid),
    .hub_event_data(hub_event_data),
    .hub_event_ready(hub_event_ready)
  );

  // Transmit path
  logic         pool_rd_valid;
  logic [10:0]  pool_rd_addr;
  logic         pool_rd_ready;
  logic [127:0] pool_rd_data;
  logic         pool_rd_data_valid;
  logic [6:0]   next_query_tx;
  logic [6:0]   next_page_tx;

  vhub_tx_path u_tx_path (
    .clk(core_clk),
    .reset(core_reset),
    .link_down(link_down),
    .link_phase(link_phase),
    .resp_valid(resp_valid),
    .resp_ready(resp_ready),
    .resp_word0(resp_word0),
    .resp_word1(resp_word1),
    .resp_source(resp_source),
    .resp_first_page(resp_first_page),
    .resp_length(resp_length),
    .pool_sending(pool_sending),
    .hub_resp_valid(hub_resp_valid),
    .hub_resp_ready(hub_resp_ready),
    .hub_resp_word0(hub_resp_word0),
    .hub_resp_word1(hub_resp_word1),
    .hub_resp_source(hub_resp_source),
    .hub_resp_first_page(hub_resp_first_page),
    .hub_resp_length(hub_resp_length),
    .hub_short_data(hub_short_data),
    .pool_rd_valid(pool_rd_valid),
    .pool_rd_addr(pool_rd_addr),
    .pool_rd_ready(pool_rd_ready),
    .pool_rd_data(pool_rd_data),
    .pool_rd_data_valid(pool_rd_data_valid),
    .next_query_tx(next_query_tx),
    .next_page_tx(next_page_tx),
    .tx_word_valid(tx_word_valid),
    .tx_word_data(tx_word_data),
    .tx_word_keep(tx_word_keep),
    .tx_word_sop(tx_word_sop),
    .tx_word_eop(tx_word_eop),
    .tx_word_ready(tx_word_ready)
  );

  // Context pipeline and its bus requesters
  logic [REQUESTERS-1:0]        bus_req_valid;
  logic [REQUESTERS-1:0]        bus_req_ready;
  logic [REQUESTERS-1:0]        bus_req_write;
  logic [REQUESTERS-1:0][7:0]   bus_req_index;
  logic [REQUESTERS-1:0][127:0] bus_req_context;
  logic [REQUESTERS-1:0]        bus_req_desc_read;
  logic [REQUESTERS-1:0]        bus_req_desc_write;
  logic [REQUESTERS-1:0]        bus_req_desc_slot;
  logic [REQUESTERS-1:0][127:0] bus_req_descriptor;
  logic [REQUESTERS-1:0]        bus_req_alloc;
  logic [REQUESTERS-1:0]        bus_req_walk;
  logic [REQUESTERS-1:0]        bus_req_free;
  logic [REQUESTERS-1:0][6:0]   bus_req_free_page;
  logic [REQUESTERS-1:0][2:0]   bus_req_free_count;
  logic [REQUESTERS-1:0]        bus_req_final;
  logic [REQUESTERS-1:0]        bus_req_loan_return;
  logic                         bus_resp_valid;
  logic [3:0]                   bus_resp_requester;
  logic [127:0]                 bus_resp_context;
  logic [127:0]                 bus_resp_descriptor;
  logic [27:0]                  bus_resp_pages;
  logic                         bus_resp_alloc_ok;
  logic                         ready_we;
  logic [7:0]                   ready_index;
  logic                         ready_value;
  logic                         ready_loan;
  logic                         busy_clear_valid;
  logic [7:0]                   busy_clear_index;
  logic                         loan_return_valid;
  logic                         alloc_b_take;
  logic                         alloc_b_valid;
  logic [6:0]                   alloc_b_page;
  logic                         link_b_valid;
  logic [6:0]                   link_b_from;
  logic [6:0]                   link_b_to;
  logic                         free_valid;
  logic [6:0]                   free_page;
  logic [6:0]                   next_query_ctx;
  logic [6:0]                   next_page_ctx;

  assign drain_index = bus_req_index[MESSAGE_REQUESTER];

  vhub_context_pipe #(
    .DMA_ENGINES(DMA_ENGINES)
  ) u_context_pipe (
    .clk(core_clk),
    .reset(core_reset),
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
    .clearing(context_clearing),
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

  // Arbiter
  logic [DMA_ENGINES-1:0] engine_idle;
  logic                   grant_valid;
  logic [3:0]             grant_engine;
  logic [7:0]             grant_index;
  logic                   grant_loan;

  vhub_arbiter #(
    .DMA_ENGINES(DMA_ENGINES)
  ) u_arbiter (
    .clk(core_clk),
    .reset(core_reset),
    .bus_step(bus_step),
    .bus_down(bus_down),
    .ready_we(ready_we),
    .ready_index(ready_index),
    .ready_value(ready_value),
    .ready_loan(ready_loan),
    .busy_clear_valid(busy_clear_valid),
    .busy_clear_index(busy_clear_index),
    .loan_return_valid(loan_return_valid),
    .engine_idle(engine_idle),
    .grant_valid(grant_valid),
    .grant_engine(grant_engine),
    .grant_index(grant_index),
    .grant_loan(grant_loan)
  );

  // Pool
  logic         axi_rd_valid;
  logic [10:0]  axi_rd_addr;
  logic [127:0] axi_rd_data;
  logic         axi_wr_valid;
  logic [10:0]  axi_wr_addr;
  logic [127:0] axi_wr_data;
  logic [7:0]   free_pages;

  vhub_pool u_pool (
    .clk(core_clk),
    .reset(core_reset),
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

  // DMA engines
  logic [DMA_ENGINES-1:0]        burst_valid;
  logic [DMA_ENGINES-1:0]        burst_ready;
  logic [DMA_ENGINES-1:0]        burst_write;
  logic [DMA_ENGINES-1:0][39:0]  burst_address;
  logic [DMA_ENGINES-1:0][6:0]   burst_beats;
  logic [DMA_ENGINES-1:0][5:0]   burst_first_beat;
  logic [DMA_ENGINES-1:0][3:0]   burst_last_bytes;
  logic [DMA_ENGINES-1:0][27:0]  burst_pages;
  logic                          rd_done_valid;
  logic [3:0]                    rd_done_id;
  logic [1:0]                    rd_done_resp;
  logic                          wr_done_valid;
  logic [3:0]                    wr_done_id;
  logic [1:0]                    wr_done_resp;
  logic [DMA_ENGINES-1:0]        completion_valid;
  logic [DMA_ENGINES-1:0]        completion_ready;
  logic [DMA_ENGINES-1:0][63:0]  completion_data;
  logic [DMA_ENGINES-1:0]        refill_valid;
  logic [DMA_ENGINES-1:0]        refill_ready;
  logic [DMA_ENGINES-1:0][7:0]   refill_index;
  logic [DMA_ENGINES-1:0]        transfer_running;
  logic [DMA_ENGINES-1:0][7:0]   transfer_index;
  logic [DMA_ENGINES-1:0]        transfer_dropped;
  logic                          disable_valid;
  logic [7:0]                    disable_index;

  for (genvar engine = 0; engine < DMA_ENGINES; engine++) begin : g_engine
    vhub_dma_engine #(
      .ENGINE(engine)
    ) u_engine (
      .clk(clk_bus),
      .block_reset(block_reset),
      .reset(bus_reset),
      .grant_valid(grant_valid),
      .grant_engine(grant_engine),
      .grant_index(grant_index),
      .grant_loan(grant_loan),
      .engine_idle(engine_idle[engine]),
      .transfer_running(transfer_running[engine]),
      .transfer_index(transfer_index[engine]),
      .transfer_dropped(transfer_dropped[engine]),
      .ctx_req_valid(bus_req_valid[engine]),
      .ctx_req_ready(bus_req_ready[engine]),
      .ctx_req_write(bus_req_write[engine]),
      .ctx_req_index(bus_req_index[engine]),
      .ctx_req_context(bus_req_context[engine]),
      .ctx_req_desc_read(bus_req_desc_read[engine]),
      .ctx_req_desc_write(bus_req_desc_write[engine]),
      .ctx_req_desc_slot(bus_req_desc_slot[engine]),
      .ctx_req_descriptor(bus_req_descriptor[engine]),
      .ctx_req_alloc(bus_req_alloc[engine]),
      .ctx_req_walk(bus_req_walk[engine]),
      .ctx_req_free(bus_req_free[engine]),
      .ctx_req_free_page(bus_req_free_page[engine]),
      .ctx_req_free_count(bus_req_free_count[engine]),
      .ctx_req_final(bus_req_final[engine]),
      .ctx_req_loan_return(bus_req_loan_return[engine]),
      .bus_resp_valid(bus_resp_valid),
      .bus_resp_requester(bus_resp_requester),
      .bus_resp_context(bus_resp_context),
      .bus_resp_descriptor(bus_resp_descriptor),
      .bus_resp_pages(bus_resp_pages),
      .bus_resp_alloc_ok(bus_resp_alloc_ok),
      .burst_valid(burst_valid[engine]),
      .burst_ready(burst_ready[engine]),
      .burst_write(burst_write[engine]),
      .burst_address(burst_address[engine]),
      .burst_beats(burst_beats[engine]),
      .burst_first_beat(burst_first_beat[engine]),
      .burst_last_bytes(burst_last_bytes[engine]),
      .burst_pages(burst_pages[engine]),
      .rd_done_valid(rd_done_valid),
      .rd_done_id(rd_done_id),
      .rd_done_resp(rd_done_resp),
      .wr_done_valid(wr_done_valid),
      .wr_done_id(wr_done_id),
      .wr_done_resp(wr_done_resp),
      .completion_valid(completion_valid[engine]),
      .completion_ready(completion_ready[engine]),
      .completion_data(completion_data[engine]),
      .refill_valid(refill_valid[engine]),
      .refill_ready(refill_ready[engine]),
      .refill_index(refill_index[engine])
    );
  end

  // Requester slots left without an engine
  for (genvar slot = DMA_ENGINES; slot < FETCH_REQUESTER; slot++) begin : g_unused
    assign bus_req_valid[slot] = 1'b0;
    assign bus_req_write[slot] = 1'b0;
    assign bus_req_index[slot] = 8'd0;
    assign bus_req_context[slot] = '0;
    assign bus_req_desc_read[slot] = 1'b0;
    assign bus_req_desc_write[slot] = 1'b0;
    assign bus_req_desc_slot[slot] = 1'b0;
    assign bus_req_descriptor[slot] = '0;
    assign bus_req_alloc[slot] = 1'b0;
    assign bus_req_walk[slot] = 1'b0;
    assign bus_req_free[slot] = 1'b0;
    assign bus_req_free_page[slot] = 7'd0;
    assign bus_req_free_count[slot] = 3'd0;
    assign bus_req_final[slot] = 1'b0;
    assign bus_req_loan_return[slot] = 1'b0;
  end

  // Descriptor fetcher
  logic         doorbell_valid;
  logic [7:0]   doorbell_index;
  logic         doorbell_ready;
  logic         fetch_ar_valid;
  logic         fetch_ar_ready;
  logic [39:0]  fetch_ar_address;
  logic         fetch_r_valid;
  logic [127:0] fetch_r_data;
  logic [1:0]   fetch_r_resp;

  vhub_desc_fetch #(
    .DMA_ENGINES(DMA_ENGINES)
  ) u_desc_fetch (
    .clk(clk_bus),
    .reset(bus_reset),
    .doorbell_valid(doorbell_valid),
    .doorbell_index(doorbell_index),
    .doorbell_ready(doorbell_ready),
    .refill_valid(refill_valid),
    .refill_index(refill_index),
    .refill_ready(refill_ready),
    .disable_valid(disable_valid),
    .disable_index(disable_index),
    .ctx_req_valid(bus_req_valid[FETCH_REQUESTER]),
    .ctx_req_ready(bus_req_ready[FETCH_REQUESTER]),
    .ctx_req_write(bus_req_write[FETCH_REQUESTER]),
    .ctx_req_index(bus_req_index[FETCH_REQUESTER]),
    .ctx_req_context(bus_req_context[FETCH_REQUESTER]),
    .ctx_req_desc_read(bus_req_desc_read[FETCH_REQUESTER]),
    .ctx_req_desc_write(bus_req_desc_write[FETCH_REQUESTER]),
    .ctx_req_desc_slot(bus_req_desc_slot[FETCH_REQUESTER]),
    .ctx_req_descriptor(bus_req_descriptor[FETCH_REQUESTER]),
    .ctx_req_alloc(bus_req_alloc[FETCH_REQUESTER]),
    .ctx_req_walk(bus_req_walk[FETCH_REQUESTER]),
    .ctx_req_free(bus_req_free[FETCH_REQUESTER]),
    .ctx_req_free_page(bus_req_free_page[FETCH_REQUESTER]),
    .ctx_req_free_count(bus_req_free_count[FETCH_REQUESTER]),
    .ctx_req_final(bus_req_final[FETCH_REQUESTER]),
    .ctx_req_loan_return(bus_req_loan_return[FETCH_REQUESTER]),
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

  // Bus handshakes, closed by the core while a reset stops clk_bus before the bus domain
  // has seen it (see the clock unit)
  logic bus_awvalid;
  logic bus_wvalid;
  logic bus_bready;
  logic bus_arvalid;
  logic bus_rready;
  logic bus_msg_in_ready;
  logic bus_msg_out_valid;

  assign axi_awvalid = bus_awvalid & ~bus_close;
  assign axi_wvalid = bus_wvalid & ~bus_close;
  assign axi_bready = bus_bready & ~bus_close;
  assign axi_arvalid = bus_arvalid & ~bus_close;
  assign axi_rready = bus_rready & ~bus_close;
  assign msg_in_ready = bus_msg_in_ready & ~bus_close;
  assign msg_out_valid = bus_msg_out_valid & ~bus_close;

  // AXI4 manager
  vhub_axi_manager #(
    .DMA_ENGINES(DMA_ENGINES)
  ) u_axi_manager (
    .clk(clk_bus),
    .reset(bus_reset),
    .quiesce(bus_quiesce),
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
    .axi_awvalid(bus_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(bus_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(bus_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arvalid(bus_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(bus_rready)
  );

  // Message port
  vhub_msg_port #(
    .DMA_ENGINES(DMA_ENGINES)
  ) u_msg_port (
    .clk(clk_bus),
    .block_reset(block_reset),
    .reset(bus_reset),
    .quiesce(bus_quiesce),
    .msg_in_data(msg_in_data),
    .msg_in_last(msg_in_last),
    .msg_in_valid(msg_in_valid),
    .msg_in_ready(bus_msg_in_ready),
    .msg_out_data(msg_out_data),
    .msg_out_last(msg_out_last),
    .msg_out_valid(bus_msg_out_valid),
    .msg_out_ready(msg_out_ready),
    .cfg_valid(cfg_valid),
    .cfg_type(cfg_type),
    .cfg_data0(cfg_data0),
    .cfg_data1(cfg_data1),
    .cfg_data2(cfg_data2),
    .ctx_req_valid(bus_req_valid[MESSAGE_REQUESTER]),
    .ctx_req_ready(bus_req_ready[MESSAGE_REQUESTER]),
    .ctx_req_write(bus_req_write[MESSAGE_REQUESTER]),
    .ctx_req_index(bus_req_index[MESSAGE_REQUESTER]),
    .ctx_req_context(bus_req_context[MESSAGE_REQUESTER]),
    .ctx_req_desc_read(bus_req_desc_read[MESSAGE_REQUESTER]),
    .ctx_req_desc_write(bus_req_desc_write[MESSAGE_REQUESTER]),
    .ctx_req_desc_slot(bus_req_desc_slot[MESSAGE_REQUESTER]),
    .ctx_req_descriptor(bus_req_descriptor[MESSAGE_REQUESTER]),
    .ctx_req_alloc(bus_req_alloc[MESSAGE_REQUESTER]),
    .ctx_req_walk(bus_req_walk[MESSAGE_REQUESTER]),
    .ctx_req_free(bus_req_free[MESSAGE_REQUESTER]),
    .ctx_req_free_page(bus_req_free_page[MESSAGE_REQUESTER]),
    .ctx_req_free_count(bus_req_free_count[MESSAGE_REQUESTER]),
    .ctx_req_final(bus_req_final[MESSAGE_REQUESTER]),
    .ctx_req_loan_return(bus_req_loan_return[MESSAGE_REQUESTER]),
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
    .doorbell_valid(doorbell_valid),
    .doorbell_index(doorbell_index),
    .doorbell_ready(doorbell_ready),
    .transfer_running(transfer_running),
    .transfer_index(transfer_index),
    .transfer_dropped(transfer_dropped),
    .disable_valid(disable_valid),
    .disable_index(disable_index),
    .completion_valid(completion_valid),
    .completion_data(completion_data),
    .completion_ready(completion_ready),
    .hub_event_valid(hub_event_valid),
    .hub_event_data(hub_event_data),
    .hub_event_ready(hub_event_ready)
  );

endmodule
