// Port close timing: the constraints time the close to the pins over 2 core cycles for the
// bus handshakes and 4 for the link handshakes, so a change of the close that changes a pin
// must come at least that many core edges before the next edge of the port's clock. The
// handshakes have no meaning before 8 core edges into the first reset, so judging starts there.
module vhub_tb_close_probe (
  input logic clk_core,
  input logic rst_core_n,
  input logic clk_bus,
  input logic clk_link,
  input logic bus_close,
  input logic link_close,
  input logic bus_open,
  input logic link_open
);

  logic bus_close_seen;
  logic link_close_seen;
  logic bus_open_seen;
  logic link_open_seen;
  int   reset_edges = 0;
  int   bus_window = 0;
  int   link_window = 0;
  int   bus_changes = 0;
  int   link_changes = 0;
  int   too_soon = 0;

  // Core edges since the first one that samples the reset
  always @(posedge clk_core)
    if (reset_edges > 0 || rst_core_n === 1'b0)
      reset_edges++;

  // Sampled between core edges, so a change seen here was made by the last core edge
  always @(negedge clk_core) begin
    if (reset_edges < 8) begin
      bus_close_seen = bus_close;
      link_close_seen = link_close;
      bus_open_seen = bus_open;
      link_open_seen = link_open;
    end
    if (bus_close !== bus_close_seen && (bus_open === 1'b1 || bus_open_seen === 1'b1)) begin
      bus_changes++;
      bus_window = 2;
    end
    if (link_close !== link_close_seen && (link_open === 1'b1 || link_open_seen === 1'b1)) begin
      link_changes++;
      link_window = 4;
    end
    bus_close_seen = bus_close;
    link_close_seen = link_close;
    bus_open_seen = bus_open;
    link_open_seen = link_open;
  end

  always @(posedge clk_core) begin
    if (bus_window > 0)
      bus_window--;
    if (link_window > 0)
      link_window--;
  end

  always @(posedge clk_bus)
    if (bus_window > 0) begin
      too_soon++;
      $error("close probe: clk_bus edge %0d core edges after a close that changed a bus pin", 2 - bus_window);
    end

  always @(posedge clk_link)
    if (link_window > 0) begin
      too_soon++;
      $error("close probe: clk_link edge %0d core edges after a close that changed a link pin", 4 - link_window);
    end

  final
    $display("close probe: %0d bus and %0d link pin changes by the close, %0d divided edges too soon",
             bus_changes, link_changes, too_soon);

endmodule
