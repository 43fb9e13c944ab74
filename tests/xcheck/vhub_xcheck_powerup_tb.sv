// Four-state check of the port handshakes through a core reset that starts from a
// power-up state already reading as a core reset 32 edges old
`timescale 1ns/1ps
module vhub_xcheck_powerup_tb;

  logic         clk_core = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_bus_n = 1'b0;
  logic         rst_link_n = 1'b0;
  logic         clk_bus_out;
  logic         clk_link_out;
  logic [7:0]   scan_out;
  logic         link_rx_ready;
  logic [63:0]  link_tx_data;
  logic [7:0]   link_tx_keep;
  logic         link_tx_sop;
  logic         link_tx_eop;
  logic         link_tx_error;
  logic         link_tx_valid;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_awvalid;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_arvalid;
  logic         axi_rready;
  logic         msg_in_ready;
  logic [63:0]  msg_out_data;
  logic         msg_out_last;
  logic         msg_out_valid;
  int           cycle = -1;
  int           errors = 0;
  int           state = 1;
  int           release_cycle = -1;
  int           link_open_cycle = -1;
  int           bus_open_cycle = -1;
  int           link_reported = 0;
  int           bus_reported = 0;

  // The handshakes stay closed through the context clear after the release
  localparam int CLEAR_CYCLES = 256;

  // Data inputs stay unknown, handshake inputs idle
  vhub dut (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .clk_bus_out(clk_bus_out),
    .clk_link_out(clk_link_out),
    .rst_core_n(rst_core_n),
    .rst_bus_n(rst_bus_n),
    .rst_link_n(rst_link_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'bx),
    .scan_out(scan_out),
    .link_rx_data(64'bx),
    .link_rx_keep(8'bx),
    .link_rx_sop(1'bx),
    .link_rx_eop(1'bx),
    .link_rx_error(1'bx),
    .link_rx_valid(1'b0),
    .link_rx_ready(link_rx_ready),
    .link_tx_data(link_tx_data),
    .link_tx_keep(link_tx_keep),
    .link_tx_sop(link_tx_sop),
    .link_tx_eop(link_tx_eop),
    .link_tx_error(link_tx_error),
    .link_tx_valid(link_tx_valid),
    .link_tx_ready(1'b1),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'b1),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(1'b1),
    .axi_bid(4'bx),
    .axi_bresp(2'bx),
    .axi_bvalid(1'b0),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b1),
    .axi_rid(4'bx),
    .axi_rdata(128'bx),
    .axi_rresp(2'bx),
    .axi_rlast(1'bx),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .msg_in_data(64'bx),
    .msg_in_last(1'bx),
    .msg_in_valid(1'b0),
    .msg_in_ready(msg_in_ready),
    .msg_out_data(msg_out_data),
    .msg_out_last(msg_out_last),
    .msg_out_valid(msg_out_valid),
    .msg_out_ready(1'b1)
  );

  // The close timing that the constraints assume (Icarus has no bind)
  vhub_tb_close_probe u_close_probe (
    .clk_core  (dut.core_clk),
    .rst_core_n(rst_core_n),
    .clk_bus   (dut.clk_bus),
    .clk_link  (dut.clk_link),
    .bus_close (dut.bus_close),
    .link_close(dut.link_close),
    .bus_open  (dut.bus_awvalid | dut.bus_wvalid | dut.bus_bready | dut.bus_arvalid | dut.bus_rready |
                dut.bus_msg_in_ready | dut.bus_msg_out_valid),
    .link_open (dut.link_ready | (dut.u_link_port.out_valid & ~dut.link_quiesce))
  );

  always #0.5 clk_core = ~clk_core;
  always #5.0 scan_clk = ~scan_clk;

  // Edge 0 is the first core edge, which samples the resets low
  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Power-up state. Registers not named here start unknown, except that state 1 gives
  // the bus synchronizer's quiesce and reset the value 1, so that only the link side
  // reads as open, and state 2 opens the bus side as well.
  task automatic deposit_state();
    dut.u_clocks.u_core_sync.u_stage1.QN = 1'b1;
    dut.u_clocks.u_core_sync.u_stage2.QN = 1'b0;
    dut.u_clocks.u_core_sync.quiesce = 1'b1;
    dut.u_clocks.u_core_sync.reset = 1'b1;
    dut.u_clocks.reset_samples = '1;
    dut.u_clocks.bus_divider = 1'b1;
    dut.u_clocks.link_divider = 1'b0;
    dut.u_link_port.rx_ready = 1'b1;
    dut.u_link_port.out_valid = 1'b1;
    dut.u_clocks.u_link_sync.quiesce = 1'b0;
    if (state == 1) begin
      dut.u_clocks.u_bus_sync.quiesce = 1'b1;
      dut.u_clocks.u_bus_sync.reset = 1'b1;
    end else begin
      dut.u_clocks.divider_hold = 1'b1;
      dut.u_clocks.hold_edges = 2'b11;
      dut.u_clocks.u_bus_sync.quiesce = 1'b0;
      dut.u_axi_manager.aw_valid_q = 1'b1;
    end
  endtask

  // The bus divider's step from unknown to 1 is a rising clk_bus edge in the simulator,
  // which a power-up state does not have, so the state is written again after it.
  initial begin
    if ($value$plusargs("state=%d", state))
      ;
    deposit_state();
    #0.001;
    deposit_state();
  end

  // Icarus pads the shorter string of a conditional expression
  function automatic string when();
    if (release_cycle < 0)
      return " of the reset";
    return " after the release";
  endfunction

  // Every handshake closed from 8 core cycles after edge 0 until its port opens
  always @(negedge clk_core)
    if (cycle >= 8) begin
      if (link_open_cycle < 0 && release_cycle >= 0 && cycle >= release_cycle + CLEAR_CYCLES && link_rx_ready === 1'b1)
        link_open_cycle = cycle;
      if (bus_open_cycle < 0 && release_cycle >= 0 && cycle >= release_cycle + CLEAR_CYCLES && msg_in_ready === 1'b1)
        bus_open_cycle = cycle;
      if (link_open_cycle < 0 && (link_rx_ready !== 1'b0 || link_tx_valid !== 1'b0)) begin
        errors++;
        if (link_reported++ < 4)
          $display("core cycle %0d%s: link handshake not closed (link_rx_ready %b, link_tx_valid %b), expected 0 from cycle 8 until the port opens",
                   cycle, when(), link_rx_ready, link_tx_valid);
      end
      if (bus_open_cycle < 0 && {axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready, msg_in_ready,
                                 msg_out_valid} !== 7'b0) begin
        errors++;
        if (bus_reported++ < 4)
          $display("core cycle %0d%s: bus handshake not closed (awvalid %b wvalid %b arvalid %b bready %b rready %b msg_in_ready %b msg_out_valid %b), expected 0 from cycle 8 until the port opens",
                   cycle, when(), axi_awvalid, axi_wvalid, axi_arvalid,
                   axi_bready, axi_rready, msg_in_ready, msg_out_valid);
      end
    end

  initial begin
    // All three resets low from the first core edge for 64 core cycles
    @(posedge clk_core);
    repeat (63) @(posedge clk_core);
    #0.25;
    rst_core_n = 1'b1;
    rst_bus_n = 1'b1;
    rst_link_n = 1'b1;
    @(posedge clk_core);
    @(negedge clk_core);
    release_cycle = cycle;

    // The ports open at most 270 core cycles after the release
    repeat (270) @(posedge clk_core);
    @(negedge clk_core);
    if (link_open_cycle < 0 || bus_open_cycle < 0) begin
      errors++;
      $display("ports not open 270 core cycles after the release: link_rx_ready %b msg_in_ready %b",
               link_rx_ready, msg_in_ready);
    end
    $display("power-up state %0d: %0d link and %0d bus samples not closed, ports open %0d and %0d core cycles after the release",
             state, link_reported, bus_reported, link_open_cycle - release_cycle, bus_open_cycle - release_cycle);
    errors += u_close_probe.too_soon;
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
