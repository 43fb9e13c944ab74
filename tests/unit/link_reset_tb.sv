// Four-state reset check (Icarus) of the link-side units: after reset, with
// every data input unknown and the handshakes idle, no control output is X
module link_reset_tb;
  import vhub_pkg::*;

  logic         clk = 1'b0;
  logic         clk_link = 1'b0;
  logic         reset = 1'b1;
  logic         link_quiesce = 1'b1;
  logic         link_reset = 1'b1;
  logic         link_down = 1'b1;
  logic [1:0]   link_phase = 2'd0;
  logic         bus_step = 1'b0;
  int           errors = 0;
  int           cycles = 0;

  // Link port
  logic         link_rx_ready;
  logic         rx_ready;
  logic [63:0]  link_tx_data;
  logic [7:0]   link_tx_keep;
  logic         link_tx_sop;
  logic         link_tx_eop;
  logic         link_tx_error;
  logic         link_tx_valid;
  logic         rx_word_valid;
  logic [63:0]  rx_word_data;
  logic [7:0]   rx_word_keep;
  logic         rx_word_sop;
  logic         rx_word_eop;
  logic         rx_word_error;
  logic         tx_word_valid;
  logic [63:0]  tx_word_data;
  logic [7:0]   tx_word_keep;
  logic         tx_word_sop;
  logic         tx_word_eop;
  logic         tx_word_ready;

  // RX path
  logic         hdr_valid;
  logic [63:0]  hdr_word0;
  logic [63:0]  hdr_word1;
  logic         rx_hold;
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
  logic         alloc_a_take;
  logic         link_a_valid;
  logic [6:0]   link_a_from;
  logic [6:0]   link_a_to;

  // TX path
  logic         resp_ready;
  logic         hub_resp_ready;
  logic         pool_sending;
  logic         pool_rd_valid;
  logic [10:0]  pool_rd_addr;
  logic [6:0]   next_query_tx;

  // Hub and demultiplexer
  logic         hub_resp_valid;
  logic [63:0]  hub_resp_word0;
  logic [63:0]  hub_resp_word1;
  logic [1:0]   hub_resp_source;
  logic [6:0]   hub_resp_first_page;
  logic [10:0]  hub_resp_length;
  logic [127:0] hub_short_data;
  logic         hub_set_address_valid;
  logic [6:0]   hub_set_address;
  logic         hub_port_reset_valid;
  logic [2:0]   hub_port_reset_device;
  logic         hub_event_valid;
  logic [63:0]  hub_event_data;
  logic         lookup_device_hit;
  logic         lookup_hub_hit;
  logic [7:0]   lookup_index;
  logic [19:0]  reverse_route;
  logic [6:0]   reverse_address;

  vhub_link_port u_link_port (
    .clk(clk_link),
    .reset(link_reset),
    .quiesce_next(link_quiesce),
    .quiesce(link_quiesce),
    .close(1'b0),
    .rx_hold(rx_hold),
    .link_rx_data(64'bx),
    .link_rx_keep(8'bx),
    .link_rx_sop(1'bx),
    .link_rx_eop(1'bx),
    .link_rx_error(1'bx),
    .link_rx_valid(1'b0),
    .link_rx_ready(link_rx_ready),
    .rx_ready(rx_ready),
    .link_tx_data(link_tx_data),
    .link_tx_keep(link_tx_keep),
    .link_tx_sop(link_tx_sop),
    .link_tx_eop(link_tx_eop),
    .link_tx_error(link_tx_error),
    .link_tx_valid(link_tx_valid),
    .link_tx_ready(1'b1),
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

  vhub_rx_path u_rx_path (
    .clk(clk),
    .reset(reset),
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
    .header_full(1'b0),
    .rx_hold(rx_hold),
    .disp_valid(1'b0),
    .disp_kind(2'bx),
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
    .pool_wr_ready(1'b0),
    .alloc_a_take(alloc_a_take),
    .alloc_a_valid(1'b1),
    .alloc_a_page(7'bx),
    .link_a_valid(link_a_valid),
    .link_a_from(link_a_from),
    .link_a_to(link_a_to)
  );

  vhub_tx_path u_tx_path (
    .clk(clk),
    .reset(reset),
    .link_down(link_down),
    .link_phase(link_phase),
    .resp_valid(1'b0),
    .resp_ready(resp_ready),
    .resp_word0(64'bx),
    .resp_word1(64'bx),
    .resp_source(2'bx),
    .resp_first_page(7'bx),
    .resp_length(11'bx),
    .hub_resp_valid(hub_resp_valid),
    .hub_resp_ready(hub_resp_ready),
    .hub_resp_word0(hub_resp_word0),
    .hub_resp_word1(hub_resp_word1),
    .hub_resp_source(hub_resp_source),
    .hub_resp_first_page(hub_resp_first_page),
    .hub_resp_length(hub_resp_length),
    .hub_short_data(hub_short_data),
    .pool_sending(pool_sending),
    .pool_rd_valid(pool_rd_valid),
    .pool_rd_addr(pool_rd_addr),
    .pool_rd_ready(1'b1),
    .pool_rd_data(128'bx),
    .pool_rd_data_valid(1'b0),
    .next_query_tx(next_query_tx),
    .next_page_tx(7'bx),
    .tx_word_valid(tx_word_valid),
    .tx_word_data(tx_word_data),
    .tx_word_keep(tx_word_keep),
    .tx_word_sop(tx_word_sop),
    .tx_word_eop(tx_word_eop),
    .tx_word_ready(tx_word_ready)
  );

  vhub_hub u_hub (
    .clk(clk),
    .reset(reset),
    .bus_step(bus_step),
    .hub_pkt_valid(1'b0),
    .hub_pkt_word0(64'bx),
    .hub_pkt_word1(64'bx),
    .hub_setup_valid(hub_setup_valid),
    .hub_setup_data(hub_setup_data),
    .cfg_valid(1'b0),
    .cfg_type(8'bx),
    .cfg_data0(64'bx),
    .cfg_data1(64'bx),
    .cfg_data2(64'bx),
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
    .hub_event_ready(1'b1)
  );

  vhub_addr_demux u_addr_demux (
    .clk(clk),
    .reset(reset),
    .bus_step(bus_step),
    .lookup_route(20'd1),
    .lookup_address(7'd0),
    .lookup_endpoint(4'd0),
    .lookup_dir_in(1'b0),
    .lookup_device_hit(lookup_device_hit),
    .lookup_hub_hit(lookup_hub_hit),
    .lookup_index(lookup_index),
    .reverse_device(3'd0),
    .reverse_route(reverse_route),
    .reverse_address(reverse_address),
    .cfg_valid(1'b0),
    .cfg_type(8'bx),
    .cfg_data0(64'bx),
    .hub_set_address_valid(hub_set_address_valid),
    .hub_set_address(hub_set_address),
    .hub_port_reset_valid(hub_port_reset_valid),
    .hub_port_reset_device(hub_port_reset_device)
  );

  // Clocks with shared edges, phase and bus step as the clock unit gives
  // them; integer delays, because the RTL carries no timescale
  initial begin
    forever begin
      #1;
      clk = 1'b1;
      if (link_phase == 2'd3)
        clk_link = 1'b1;
      else if (link_phase == 2'd1)
        clk_link = 1'b0;
      #1;
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    link_phase <= link_phase + 2'd1;
    bus_step <= ~bus_step;
  end

  // Icarus' $isunknown flags known values, so the check uses the XOR reduction
  function automatic bit unknown(input logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  // Judged from the fourth cycle of reset on, once reset has acted
  always @(negedge clk) begin
    cycles++;
    if (cycles > 4) begin
      if (unknown({link_rx_ready, rx_ready, link_tx_valid, link_tx_sop, link_tx_eop, link_tx_error, rx_word_valid,
                      tx_word_ready})) begin
        errors++;
        $display("ERROR: link port control output unknown");
      end
      if (unknown({hdr_valid, eop_valid, eop_aborted, hub_setup_valid, pool_wr_valid, alloc_a_take,
                      link_a_valid, rx_hold})) begin
        errors++;
        $display("ERROR: RX path control output unknown");
      end
      if (unknown({resp_ready, hub_resp_ready, pool_sending, pool_rd_valid, tx_word_valid, tx_word_sop,
                      tx_word_eop})) begin
        errors++;
        $display("ERROR: TX path control output unknown");
      end
      if (unknown({hub_resp_valid, hub_set_address_valid, hub_port_reset_valid, hub_event_valid})) begin
        errors++;
        $display("ERROR: hub control output unknown");
      end
      if (unknown({lookup_device_hit, lookup_hub_hit, lookup_index, reverse_route, reverse_address})) begin
        errors++;
        $display("ERROR: demultiplexer output unknown");
      end
    end
  end

  initial begin
    // Resets as the clock unit sequences them: link quiesce and reset, the
    // core's copy, then release with quiesce one edge behind
    repeat (16) @(posedge clk);
    @(negedge clk) reset = 1'b0;
    @(posedge clk_link);
    @(negedge clk) link_reset = 1'b0;
    @(posedge clk_link);
    @(negedge clk) link_quiesce = 1'b0;
    while (link_phase != 2'd1)
      @(negedge clk);
    link_down = 1'b0;
    repeat (64) @(posedge clk);
    if (errors == 0 && cycles > 80)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
