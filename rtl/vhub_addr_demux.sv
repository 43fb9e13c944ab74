// Address demultiplexer: device addresses, port connection and the hub's
// own address, with the combinational lookup for the packet engine and the
// reverse lookup that builds ERDY headers.
module vhub_addr_demux
  import vhub_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        bus_step,

  // Lookup
  input  logic [19:0] lookup_route,
  input  logic [6:0]  lookup_address,
  input  logic [3:0]  lookup_endpoint,
  input  logic        lookup_dir_in,
  output logic        lookup_device_hit,
  output logic        lookup_hub_hit,
  output logic [7:0]  lookup_index,

  // Reverse lookup
  input  logic [2:0]  reverse_device,
  output logic [19:0] reverse_route,
  output logic [6:0]  reverse_address,

  // Configuration bus, launched from the bus domain
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_type,
  input  logic [63:0] cfg_data0,

  // Writes from the hub
  input  logic        hub_set_address_valid,
  input  logic [6:0]  hub_set_address,
  input  logic        hub_port_reset_valid,
  input  logic [2:0]  hub_port_reset_device
);

  logic [6:0] device_address [DEVICES];
  logic [7:0] connected;
  logic [6:0] hub_address;
  logic       cfg_take;
  logic [2:0] cfg_device;
  logic [2:0] lookup_device;
  logic       lookup_port_valid;

  // Configuration writes, taken once per bus cycle
  assign cfg_take = cfg_valid & bus_step;
  assign cfg_device = cfg_data0[10:8];

  always_ff @(posedge clk) begin
    if (reset) begin
      connected <= 8'd0;
      hub_address <= 7'd0;
      for (int d = 0; d < DEVICES; d++)
        device_address[d] <= 7'd0;
    end else begin
      if (cfg_take & (cfg_type == MSG_PORT_CONNECT))
        connected[cfg_device] <= cfg_data0[16];
      for (int d = 0; d < DEVICES; d++) begin
        if (hub_port_reset_valid & (hub_port_reset_device == 3'(d)))
          device_address[d] <= 7'd0;
        else if (cfg_take & (cfg_type == MSG_SET_DEVICE_ADDRESS) & (cfg_device == 3'(d)))
          device_address[d] <= cfg_data0[22:16];
      end
      if (hub_set_address_valid)
        hub_address <= hub_set_address;
    end
  end

  // Lookup: devices sit on ports 1 to 8 of the first tier only
  assign lookup_device = lookup_route[2:0] - 3'd1;
  assign lookup_port_valid = (lookup_route[19:4] == 16'd0) & (lookup_route[3:0] != 4'd0)
                           & (lookup_route[3:0] <= 4'd8);
  assign lookup_device_hit = lookup_port_valid & connected[lookup_device]
                           & (device_address[lookup_device] == lookup_address);
  assign lookup_hub_hit = (lookup_route == 20'd0) & (hub_address == lookup_address);
  assign lookup_index = {lookup_device, lookup_endpoint, lookup_dir_in};

  // Reverse lookup
  assign reverse_route = {16'd0, {1'b0, reverse_device} + 4'd1};
  assign reverse_address = device_address[reverse_device];

endmodule
