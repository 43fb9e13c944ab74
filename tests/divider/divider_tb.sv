// Divider phase of the vhub netlist around core resets
`timescale 1ns/1ps

module divider_tb;

  // Core edges from the first edge that samples rst_core_n. After release the
  // synchronizer, the reset register and the divider hold pass it on, and the
  // dividers rise together on the fifth edge. After assertion the synchronizer,
  // quiesce and reset take four edges, the hold count 32 more, and the hold
  // register clears the dividers on the edge after it.
  localparam int START = 4;
  localparam int STOP = 37;
  localparam int EDGES = 200000;

  // Release and assertion offsets from a core rising edge, in ns: before,
  // just before, at and just after it, after it, at and after the falling edge
  localparam int OFFSETS = 7;
  localparam real OFFSET [OFFSETS] = '{-0.2, -0.001, 0.0, 0.001, 0.2, 0.5, 0.7};

  // Reset lengths in core cycles: the specification's minimum and the three
  // after it, and pulses too short for it (around the divider hold and inside
  // one link period) as a stress
  localparam int LENGTHS = 4;
  localparam int LENGTH [LENGTHS] = '{64, 65, 66, 67};
  localparam int SHORTS = 12;
  localparam int SHORT [SHORTS] = '{8, 9, 10, 11, 34, 35, 36, 37, 38, 39, 40, 41};

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  wire  clk_bus_out;
  wire  clk_link_out;

  vhub dut (
    .clk_core(clk_core),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(),
    .rst_core_n(rst_core_n),
    .rst_bus_n(1'b1),
    .rst_link_n(1'b1),
    .clk_bus_out(clk_bus_out),
    .clk_link_out(clk_link_out),
    .link_rx_data(64'd0),
    .link_rx_keep(8'd0),
    .link_rx_sop(1'b0),
    .link_rx_eop(1'b0),
    .link_rx_error(1'b0),
    .link_rx_valid(1'b0),
    .link_tx_ready(1'b1),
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
    .msg_out_ready(1'b1)
  );

  // Each divided clock at its mux, at a register of its tree and at its pin
  wire [2:0] bus_copy = {dut.\u_clocks.u_bus_mux.u_mux .Y, dut.\u_clocks.u_bus_sync.u_stage1 .CLK, clk_bus_out};
  wire [2:0] link_copy = {dut.\u_clocks.u_link_mux.u_mux .Y, dut.\u_clocks.u_link_sync.u_stage1 .CLK, clk_link_out};
  wire core_leaf = dut.\u_clocks.u_core_sync.u_stage1 .CLK;

  // Expected state at the first divided edge after release: {bus, link}.
  // +link_lag=1 expects the link clock a bus cycle late, which must fail.
  int link_lag = 0;

  // Core rising edge k at k ns
  initial begin
    #1;
    forever begin
      clk_core = 1'b1;
      #0.5;
      clk_core = 1'b0;
      #0.5;
    end
  end

  // {bus, link} a quarter cycle after each core rising edge
  bit [1:0] state [EDGES];
  int last_edge = 0;
  int errors = 0;

  task automatic error(string message);
    if (errors < 20)
      $display("error at %.3f ns: %s", $realtime, message);
    errors++;
  endtask

  initial begin
    #1.25;
    forever begin
      automatic int k = $rtoi($realtime);
      if (bus_copy != 3'b000 && bus_copy != 3'b111)
        error($sformatf("clk_bus copies differ (mux, tree, pin %b)", bus_copy));
      if (link_copy != 3'b000 && link_copy != 3'b111)
        error($sformatf("clk_link copies differ (mux, tree, pin %b)", link_copy));
      if (core_leaf !== clk_core)
        error("clk_core tree differs from its pin");
      if (k < EDGES)
        state[k] = {bus_copy[0], link_copy[0]};
      last_edge = k;
      #0.5;
      if (k < EDGES && state[k] != {bus_copy[0], link_copy[0]})
        error("a divided clock changed on a falling core edge");
      #0.5;
    end
  end

  // Divided edges only on core rising edges
  always @(bus_copy or link_copy)
    if ($realtime != $floor($realtime))
      error("a divided clock changed between core edges");

  // A link clock that never starts again would stall the stimulus
  real last_link_edge = 0.0;

  always @(posedge clk_link_out)
    last_link_edge = $realtime;

  initial
    forever begin
      #1000;
      if ($realtime - last_link_edge > 1000.0) begin
        $display("no clk_link edge since %.3f ns", last_link_edge);
        $display("FAIL");
        $finish;
      end
    end

  // Cases: when rst_core_n fell and rose, and for how many cycles
  typedef struct {
    real fall;
    real rise;
    int  sync;
    int  cycles;
    bit  short_pulse;
  } reset_case_t;

  reset_case_t cases [$];

  task automatic pulse(int phase, real fall_offset, int cycles, real rise_offset, bit short_pulse);
    reset_case_t item;
    real sync;
    @(posedge clk_link_out);
    sync = $realtime;
    #(4.0 + phase + fall_offset);
    rst_core_n = 1'b0;
    item.fall = $realtime;
    #(cycles - fall_offset + rise_offset);
    rst_core_n = 1'b1;
    item.rise = $realtime;
    item.sync = $rtoi(sync);
    item.cycles = cycles;
    item.short_pulse = short_pulse;
    cases.push_back(item);
    #(START + 12);
  endtask

  // The first core edges that may sample a change at time t
  function automatic int first_edge(real t);
    return (t == $floor(t)) ? $rtoi(t) : $rtoi($floor(t)) + 1;
  endfunction

  function automatic bit running_step(bit [1:0] from, bit [1:0] to);
    case (from)
      2'b00: return to == 2'b11;
      2'b11: return to == 2'b01;
      2'b01: return to == 2'b10;
      2'b10: return to == 2'b00;
    endcase
    return 1'b0;
  endfunction

  // A case in a window of core edges, for one choice of sampling edges: the
  // clocks run until the clear, stay low, then both rise on the start edge
  function automatic string check_case(int from, int to, int assert_edge, int release_edge);
    int clear = assert_edge + STOP;
    int start = release_edge + START;
    bit [1:0] first = link_lag == 0 ? 2'b11 : 2'b10;
    for (int k = from + 1; k < to; k++) begin
      if (k < clear || k > start) begin
        if (!running_step(state[k - 1], state[k]))
          return $sformatf("edge %0d: {bus, link} went %b to %b while running", k, state[k - 1], state[k]);
      end else if (k < start) begin
        if (state[k] != 2'b00)
          return $sformatf("edge %0d: {bus, link} %b while cleared (clear at %0d, start at %0d)", k, state[k],
                           clear, start);
      end else if (state[k] != first) begin
        return $sformatf("edge %0d: {bus, link} %b at the start, expected %b", k, state[k], first);
      end
    end
    return "";
  endfunction

  // A pulse below the minimum: every step runs or clears, and a restart
  // brings both clocks up together. A pulse of less than 16 cycles ends long
  // before the divider hold, so the clocks must not stop at all.
  function automatic string check_short(int from, int to, bit keep_running);
    for (int k = from + 1; k < to; k++)
      if (!running_step(state[k - 1], state[k]) && (keep_running || state[k] != 2'b00))
        return $sformatf("edge %0d: {bus, link} went %b to %b", k, state[k - 1], state[k]);
    return "";
  endfunction

  initial begin
    int failures = 0;
    int checked = 0;
    int stopped = 0;
    int cleared_from [4] = '{0, 0, 0, 0};
    void'($value$plusargs("link_lag=%d", link_lag));

    // Power-up reset, then the whole start-up sequence
    #100.3;
    rst_core_n = 1'b1;
    #400;

    for (int phase = 0; phase < 4; phase++)
      for (int fall = 0; fall < OFFSETS; fall++)
        for (int length = 0; length < LENGTHS; length++)
          for (int rise = 0; rise < OFFSETS; rise++)
            pulse(phase, OFFSET[fall], LENGTH[length], OFFSET[rise], 1'b0);
    for (int phase = 0; phase < 4; phase++)
      for (int fall = 0; fall < OFFSETS; fall++)
        for (int length = 0; length < SHORTS; length++)
          pulse(phase, OFFSET[fall], SHORT[length], OFFSET[(phase + length) % OFFSETS], 1'b1);
    @(posedge clk_link_out);
    #20;

    if (last_edge >= EDGES) begin
      $display("run of %0d core edges is over the record of %0d", last_edge, EDGES);
      failures++;
    end

    // Each case from the link edge it started on to the next case's
    for (int index = 0; index < cases.size(); index++) begin
      automatic int from = cases[index].sync;
      automatic int to = index + 1 < cases.size() ? cases[index + 1].sync : last_edge;
      automatic string result;
      if (cases[index].short_pulse) begin
        result = check_short(from, to, cases[index].cycles < 16);
        for (int k = from + 1; k < to; k++)
          if (state[k - 1] == 2'b00 && state[k] == 2'b00) begin
            stopped++;
            break;
          end
      end else begin
        // At an exact edge either edge may sample the change
        automatic int assert_edge = first_edge(cases[index].fall);
        automatic int release_edge = first_edge(cases[index].rise);
        automatic bit assert_either = cases[index].fall == $floor(cases[index].fall);
        automatic bit release_either = cases[index].rise == $floor(cases[index].rise);
        result = "?";
        for (int a = 0; a <= int'(assert_either) && result != ""; a++)
          for (int r = 0; r <= int'(release_either) && result != ""; r++) begin
            automatic string attempt = check_case(from, to, assert_edge + a, release_edge + r);
            if (a == 0 && r == 0 || attempt == "")
              result = attempt;
            if (attempt == "")
              cleared_from[state[assert_edge + a + STOP - 1]]++;
          end
      end
      checked++;
      if (result != "") begin
        automatic string kind = cases[index].short_pulse ? "short pulse" : "reset";
        if (failures < 10)
          $display("%s low %.3f to %.3f ns: %s", kind, cases[index].fall, cases[index].rise, result);
        failures++;
      end
    end

    $display("%0d resets at spec length, %0d short pulses (%0d of them stopped the clocks), %0d core edges",
             LENGTHS * OFFSETS * OFFSETS * 4, SHORTS * OFFSETS * 4, stopped, last_edge);
    $display("{bus, link} before the clear: 00 in %0d, 11 in %0d, 01 in %0d, 10 in %0d resets",
             cleared_from[0], cleared_from[3], cleared_from[1], cleared_from[2]);
    $display("%0d of %0d cases failed, %0d clock errors", failures, checked, errors);
    if (failures == 0 && errors == 0 && checked > 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
