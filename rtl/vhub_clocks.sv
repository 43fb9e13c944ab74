// Clock unit: root test mux, the divide-by-2 and divide-by-4 registers and
// their test muxes, the reset synchronizers of the three domains and the
// divider hold that stops the divided clocks during a block reset. The core
// also gets copies of the dividers' phase and of the other domains' reset
// state, so it can time its crossings and clean up after a domain reset.
module vhub_clocks (
  input  logic       clk_core_pin,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       rst_core_n,
  input  logic       rst_bus_n,
  input  logic       rst_link_n,
  input  logic       hold_domains,
  input  logic       link_ready,
  output logic       clk_core,
  output logic       clk_bus,
  output logic       clk_link,
  output logic       clk_bus_out,
  output logic       clk_link_out,
  output logic       core_quiesce,
  output logic       core_reset,
  output logic       bus_quiesce,
  output logic       bus_reset,
  output logic       link_quiesce_next,
  output logic       link_quiesce,
  output logic       link_reset,
  output logic       bus_step,
  output logic [1:0] link_phase,
  output logic       bus_down,
  output logic       link_down,
  output logic       bus_close,
  output logic       link_close
);

  logic        bus_divider;
  logic        link_divider;
  logic        root_delayed_bus;
  logic        root_delayed_link;
  logic [31:0] reset_samples;
  logic        divider_hold;
  logic        divider_clear;
  logic [1:0]  hold_edges;
  logic        divider_stopped;
  logic        bus_phase;
  logic        link_phase_high;

  // Root
  vhub_clock_mux u_root_mux (
    .clk0(clk_core_pin),
    .clk1(scan_clk),
    .select(test_mode),
    .clk_out(clk_core)
  );

  // Dividers. The clear waits until clk_link is low, so that it falls only
  // with a clk_bus edge and no divided phase is cut short. Three edges into
  // the hold the dividers are low anyway, and from then on they are cleared
  // without reading their own state, which at power-up is unknown.
  assign divider_clear = divider_hold && (!link_divider || divider_stopped);

  always_ff @(posedge clk_core) begin
    if (divider_clear) begin
      bus_divider <= 1'b0;
      link_divider <= 1'b0;
    end else begin
      bus_divider <= ~bus_divider;
      if (!bus_divider)
        link_divider <= ~link_divider;
    end
  end

  // Divided trees, with the shift-mode input matched to the divider
  vhub_clock_delay u_bus_delay (
    .clk_in(clk_core),
    .clk_out(root_delayed_bus)
  );

  vhub_clock_mux u_bus_mux (
    .clk0(bus_divider),
    .clk1(root_delayed_bus),
    .select(test_mode),
    .clk_out(clk_bus)
  );

  vhub_clock_delay u_link_delay (
    .clk_in(clk_core),
    .clk_out(root_delayed_link)
  );

  vhub_clock_mux u_link_mux (
    .clk0(link_divider),
    .clk1(root_delayed_link),
    .select(test_mode),
    .clk_out(clk_link)
  );

  assign clk_bus_out = clk_bus;
  assign clk_link_out = clk_link;

  // Phase copies for the core's crossing logic
  always_ff @(posedge clk_core) begin
    if (divider_hold && (!link_phase_high || divider_stopped)) begin
      bus_phase <= 1'b0;
      link_phase_high <= 1'b0;
    end else begin
      bus_phase <= ~bus_phase;
      if (!bus_phase)
        link_phase_high <= ~link_phase_high;
    end
  end

  assign bus_step = bus_phase;
  assign link_phase = {~link_phase_high, ~bus_phase};

  // The bus and link domains follow the core reset, and stay in reset while the
  // core clears its context memory after it
  logic domain_hold;

  assign domain_hold = core_reset | hold_domains;

  // Reset synchronizers
  vhub_reset_sync u_core_sync (
    .clk(clk_core),
    .reset_in_n(rst_core_n),
    .reset_request(1'b0),
    .quiesce_next(),
    .quiesce(core_quiesce),
    .reset(core_reset)
  );

  vhub_reset_sync u_bus_sync (
    .clk(clk_bus),
    .reset_in_n(rst_bus_n),
    .reset_request(domain_hold),
    .quiesce_next(),
    .quiesce(bus_quiesce),
    .reset(bus_reset)
  );

  vhub_reset_sync u_link_sync (
    .clk(clk_link),
    .reset_in_n(rst_link_n),
    .reset_request(domain_hold),
    .quiesce_next(link_quiesce_next),
    .quiesce(link_quiesce),
    .reset(link_reset)
  );

  // Divider hold after 32 core edges in a row that sampled the core reset, so
  // the divided domains see it on at least two of their own edges before their
  // clocks stop. We keep the samples rather than a count, because a reset that
  // is asserted from power-up never clears a count, while the samples are all
  // its own by edge 35 whatever the power-up state.
  always_ff @(posedge clk_core) begin
    reset_samples <= {reset_samples[30:0], core_reset};
    divider_hold <= core_reset && (&reset_samples);
  end

  // The hold on its third edge
  always_ff @(posedge clk_core)
    hold_edges <= {hold_edges[0], divider_hold};

  assign divider_stopped = divider_hold && (&hold_edges);

  // Port close. A power-up state can set the hold before a divided domain has had an edge
  // of its own in the reset, and its handshake registers then keep their power-up values
  // until the clocks run again. We close the bus and link handshakes from the core while the
  // hold is set, and drop the close once the domain's own quiesce holds them closed under
  // the domain hold, so that dropping it never opens a port. The constraints time the close
  // to the pins over 2 clk_bus or 4 clk_link core cycles, because it changes a pin only while
  // the dividers are held for the reset. The close reads the hold and not the divider
  // registers, whose outputs are clock sources: a data path from them to a leaf register
  // took hold buffers in front of the link mux (run 28).
  logic bus_closed;
  logic link_closed;

  always_ff @(posedge clk_core) begin
    bus_closed <= domain_hold & bus_quiesce;
    link_closed <= domain_hold & link_quiesce & ~link_ready;
  end

  always_ff @(posedge clk_core) begin
    if (divider_hold) begin
      bus_close <= 1'b1;
      link_close <= 1'b1;
    end else begin
      if (domain_hold && bus_closed)
        bus_close <= 1'b0;
      if (domain_hold && link_closed)
        link_close <= 1'b0;
    end
  end

  // Domain reset state, sampled in phase 0 of each divided clock. We hold it
  // at 1 for the whole domain hold, which resets both domains anyway. In a
  // four-state simulation the divided clocks are unknown and then stopped
  // through a core reset, so the synchronizers are unknown until their second
  // edge after it, and a copy taken from them would be unknown for a while.
  always_ff @(posedge clk_core) begin
    if (domain_hold) begin
      bus_down <= 1'b1;
      link_down <= 1'b1;
    end else begin
      if (bus_step)
        bus_down <= bus_reset;
      if (link_phase == 2'd0)
        link_down <= link_reset;
    end
  end

endmodule
