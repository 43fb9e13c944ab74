// Scan shift through all eight chains of the vhub netlist
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;

  logic       scan_clk = 1'b0;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;

  vhub dut (
    .clk_core(1'b0),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rst_core_n(1'b1),
    .rst_bus_n(1'b1),
    .rst_link_n(1'b1),
    .link_rx_data(64'd0),
    .link_rx_keep(8'd0),
    .link_rx_sop(1'b0),
    .link_rx_eop(1'b0),
    .link_rx_error(1'b0),
    .link_rx_valid(1'b0),
    .link_tx_ready(1'b0),
    .axi_awready(1'b0),
    .axi_wready(1'b0),
    .axi_bvalid(1'b0),
    .axi_bid(4'd0),
    .axi_bresp(2'd0),
    .axi_arready(1'b0),
    .axi_rvalid(1'b0),
    .axi_rid(4'd0),
    .axi_rdata(128'd0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0),
    .msg_in_data(64'd0),
    .msg_in_last(1'b0),
    .msg_in_valid(1'b0),
    .msg_out_ready(1'b0)
  );

  // Chain lengths from the stitch report, polarity and probes from the netlist
  `include "scan_chains.svh"

  localparam int WINDOW = 512;
  localparam int TOTAL = LONGEST + WINDOW;

  localparam int PROBE_SLOTS = PROBES > 0 ? PROBES : 1;

  bit stream [CHAINS][TOTAL];
  bit seen [CHAINS][TOTAL];
  bit probed [PROBE_SLOTS][TOTAL];
  bit enabled [PROBE_SLOTS][TOTAL];
  int gate_closed [GATES > 0 ? GATES : 1];

  // Diagnosis of a failing chain: the delay and polarity that fit, if any
  function automatic string fit(int chain);
    string names [2] = '{"non-inverting", "inverting"};
    for (int delay = 1; delay < TOTAL - 64; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit good = 1'b1;
        for (int t = delay; t < TOTAL && good; t++)
          good = seen[chain][t] == (stream[chain][t - delay] ^ polarity[0]);
        if (good)
          return $sformatf("shifts as a chain of %0d flops, %s", delay, names[polarity]);
      end
    end
    return "no chain length or polarity fits its output";
  endfunction

  int seed = 1;
  int failures = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int t = 0; t < TOTAL; t++)
        stream[chain][t] = 1'($urandom);

    // Shift: inputs change and outputs are sampled while scan_clk is low
    for (int t = 0; t < TOTAL; t++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        scan_in[chain] = stream[chain][t];
      end
      for (int index = 0; index < PROBES; index++) begin
        probed[index][t] = probe[index];
        enabled[index][t] = probe_enable[index];
      end
      for (int index = 0; index < GATES; index++)
        if (!gate_enable[index])
          gate_closed[index]++;
      #(PERIOD / 4);
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
    end

    // Each chain: bit t at scan_out is bit t - LENGTH of its scan_in stream
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = 0;
      automatic string polarity = INVERTS[chain] ? "inverting" : "non-inverting";
      for (int t = LENGTH[chain]; t < TOTAL; t++)
        if (seen[chain][t] != (stream[chain][t - LENGTH[chain]] ^ INVERTS[chain]))
          errors++;
      if (errors == 0) begin
        $display("chain %0d: %0d flops, %s, %0d bits compared, all match", chain, LENGTH[chain],
                 polarity, TOTAL - LENGTH[chain]);
      end else begin
        $display("chain %0d: %0d of %0d bits differ from a chain of %0d flops, %s; it %s", chain,
                 errors, TOTAL - LENGTH[chain], LENGTH[chain], polarity, fit(chain));
        failures++;
      end
    end

    // Registers behind inferred clock gates: the flop at position p holds bit
    // t - 1 - p, and its gate's own enable shows how often only SE opened it
    for (int index = 0; index < PROBES; index++) begin
      automatic int errors = 0;
      automatic int closed = 0;
      automatic int chain = PROBE_CHAIN[index];
      automatic int position = PROBE_POSITION[index];
      for (int t = position + 1; t < TOTAL; t++)
        if (probed[index][t] != (stream[chain][t - 1 - position] ^ PROBE_INVERTS[index]))
          errors++;
      for (int t = 0; t < TOTAL; t++)
        if (!enabled[index][t])
          closed++;
      $display("chain %0d position %0d %s: %s, gate enable low on %0d of %0d edges", chain, position,
               PROBE_NAME[index], errors == 0 ? "shifted" : $sformatf("%0d of %0d bits wrong", errors,
               TOTAL - 1 - position), closed, TOTAL);
      if (errors != 0)
        failures++;
    end

    // Every gate whose enable was low on a shift edge was opened by SE there,
    // or its registers would have broken their chain
    begin
      automatic int shown = 0;
      automatic int listed = 0;
      automatic string open_names = "";
      for (int index = 0; index < GATES; index++)
        if (gate_closed[index] > 0) begin
          shown++;
        end else if (listed < 8) begin
          open_names = {open_names, " ", GATE_NAME[index]};
          listed++;
        end
      $display("%0d clock gates ahead of chain registers, %0d with their enable low on some shift edge%s%s",
               GATES, shown, shown < GATES ? "; enable high throughout:" : "", open_names);
    end

    // Trace of the netlist against the stitch report
    for (int index = 0; index < TRACE_ERRORS; index++) begin
      $display("netlist trace: %s", TRACE_MESSAGE[index]);
      failures++;
    end

    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
