// Four-state reset check: no control output of vhub is unknown once the resets have acted
`timescale 1ns/1ps
module vhub_xcheck_tb;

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
  logic [31:0]  cycle = 0;
  int           errors = 0;
  bit           skip_resets;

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

  always #0.5 clk_core = ~clk_core;
  always #5.0 scan_clk = ~scan_clk;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Control outputs: clocks, handshakes, framing and scan
  function automatic logic [18:0] controls();
    controls = {clk_bus_out, clk_link_out, link_rx_ready, link_tx_valid, link_tx_sop, link_tx_eop,
                link_tx_error, axi_awvalid, axi_wvalid, axi_wlast, axi_bready, axi_arvalid,
                axi_rready, msg_in_ready, msg_out_valid, msg_out_last, |scan_out, 1'b0, 1'b0};
  endfunction

  initial begin
    // +skip_resets leaves every reset pin high, the bad input that the check must catch
    skip_resets = $test$plusargs("skip_resets");

    // Minimum lengths: 64 core cycles, 32 bus cycles, 8 link cycles
    rst_core_n = skip_resets;
    rst_bus_n = skip_resets;
    rst_link_n = skip_resets;
    repeat (80) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_bus_n = 1'b1;
    rst_link_n = 1'b1;

    // The ports open at most 270 core cycles after the release
    repeat (300) @(posedge clk_core);
    repeat (400) begin
      @(negedge clk_core);
      // An XOR reduction is unknown exactly when a bit is; this Icarus misreports $isunknown
      if ((^controls()) === 1'bx) begin
        errors++;
        if (errors < 10)
          $display("unknown control output at core cycle %0d: %b", cycle, controls());
      end
    end
    if (link_rx_ready !== 1'b1 || msg_in_ready !== 1'b1) begin
      errors++;
      $display("ports not open after reset: link_rx_ready %b msg_in_ready %b", link_rx_ready, msg_in_ready);
    end
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
