// AXI4 subordinate model of DRAM for the bus-domain benches
`timescale 1ns/1ps
module bus_axi_memory #(
  parameter int READ_LATENCY = 24,
  parameter int WRITE_LATENCY = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         stall_enable,
  input  logic         interleave_enable,
  input  logic [3:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [3:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [3:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready
);

  // Error regions and a region that nothing may touch
  localparam logic [39:0] SLVERR_BASE = 40'h00_7000_0000;
  localparam logic [39:0] DECERR_BASE = 40'h00_7100_0000;
  localparam logic [39:0] FORBIDDEN_BASE = 40'h00_7200_0000;
  localparam logic [39:0] REGION_SIZE = 40'h00_0100_0000;

  logic [127:0] dram [longint];

  typedef struct {
    logic [3:0]  id;
    logic [39:0] address;
    int          length;
    int          beat;
    longint      due;
  } burst_t;

  burst_t read_queue [$];
  burst_t write_queue [$];
  burst_t response_queue [$];

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
  } beat_t;

  beat_t  write_beats [$];
  int     read_latency;
  longint cycle;
  int     read_current;
  int     write_beat;
  int     errors;

  // Beat counters for the throughput checks
  longint r_beats;
  longint w_beats;
  int     r_run;
  int     w_run;
  int     r_best_run;
  int     w_best_run;
  int     r_run_ids;
  int     w_run_ids;
  int     r_best_ids;
  int     w_best_ids;
  logic [15:0] r_run_id_set;
  logic [15:0] w_run_id_set;
  logic [3:0]  w_current_id;
  int     forbidden_touches;
  int     boundary_bursts;

  function automatic logic [127:0] pattern(input logic [39:0] address);
    logic [35:0] word;
    word = address[39:4];
    return {word[31:0] ^ 32'h5A5A_0F0F, ~word[31:0], word[31:0] * 32'd2654435761, word[31:0] + 32'h1234_5678};
  endfunction

  function automatic logic [127:0] peek(input logic [39:0] address);
    longint key;
    key = longint'(address >> 4);
    if (dram.exists(key))
      return dram[key];
    return pattern(address);
  endfunction

  function automatic void poke(input logic [39:0] address, input logic [127:0] data);
    dram[longint'(address >> 4)] = data;
  endfunction

  function automatic logic [1:0] region_response(input logic [39:0] address);
    if ((address >= SLVERR_BASE) && (address < SLVERR_BASE + REGION_SIZE))
      return 2'b10;
    if ((address >= DECERR_BASE) && (address < DECERR_BASE + REGION_SIZE))
      return 2'b11;
    return 2'b00;
  endfunction

  function automatic logic forbidden(input logic [39:0] address);
    return (address >= FORBIDDEN_BASE) && (address < FORBIDDEN_BASE + REGION_SIZE);
  endfunction

  function automatic void check_burst(input string kind, input logic [39:0] address, input int length);
    if (length > 63) begin
      $display("FAIL %s burst at %h has %0d beats", kind, address, length + 1);
      errors++;
    end
    if ((int'(address[11:0]) + (length + 1) * 16) > 4096) begin
      $display("FAIL %s burst at %h of %0d beats crosses 4 KB", kind, address, length + 1);
      errors++;
    end
    if (address[3:0] != 4'd0) begin
      $display("FAIL %s burst at %h not aligned", kind, address);
      errors++;
    end
    if (forbidden(address))
      forbidden_touches++;
    if ((int'(address[11:0]) + (length + 1) * 16) == 4096)
      boundary_bursts++;
  endfunction

  // Handshake stability of the manager's valid signals
  logic        ar_wait;
  logic [55:0] ar_held;
  logic        aw_wait;
  logic [55:0] aw_held;
  logic        w_wait;
  logic [144:0] w_held;

  always @(posedge clk) begin
    if (!reset) begin
      if (ar_wait && (!axi_arvalid || ({axi_arid, axi_araddr, axi_arlen} != ar_held[51:0]))) begin
        $display("FAIL AR changed before ready");
        errors++;
      end
      if (aw_wait && (!axi_awvalid || ({axi_awid, axi_awaddr, axi_awlen} != aw_held[51:0]))) begin
        $display("FAIL AW changed before ready");
        errors++;
      end
      if (w_wait && (!axi_wvalid || ({axi_wdata, axi_wstrb, axi_wlast} != w_held))) begin
        $display("FAIL W changed before ready");
        errors++;
      end
    end
    ar_wait <= !reset && axi_arvalid && !axi_arready;
    ar_held <= {4'd0, axi_arid, axi_araddr, axi_arlen};
    aw_wait <= !reset && axi_awvalid && !axi_awready;
    aw_held <= {4'd0, axi_awid, axi_awaddr, axi_awlen};
    w_wait <= !reset && axi_wvalid && !axi_wready;
    w_held <= {axi_wdata, axi_wstrb, axi_wlast};
  end

  always @(posedge clk) begin
    if (reset) begin
      cycle = 0;
      read_queue.delete();
      write_queue.delete();
      response_queue.delete();
      write_beats.delete();
      read_current = 0;
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_bvalid <= 1'b0;
      r_run = 0;
      w_run = 0;
      r_run_id_set = '0;
      w_run_id_set = '0;
    end else begin
      cycle++;

      // Read address
      if (axi_arvalid && axi_arready) begin
        burst_t burst;
        burst.id = axi_arid;
        burst.address = axi_araddr;
        burst.length = int'(axi_arlen);
        burst.beat = 0;
        burst.due = cycle + read_latency;
        check_burst("read", axi_araddr, int'(axi_arlen));
        read_queue.push_back(burst);
      end

      // Read data: bursts back to back, each ID in order; with interleaving on, every
      // beat comes from a random one of the oldest bursts of their IDs
      if (axi_rvalid && axi_rready) begin
        r_beats++;
        r_run++;
        r_run_id_set[axi_rid] = 1'b1;
        if (r_run > r_best_run) begin
          r_best_run = r_run;
          r_best_ids = $countones(r_run_id_set);
        end
        if (read_queue[read_current].beat == read_queue[read_current].length)
          read_queue.delete(read_current);
        else
          read_queue[read_current].beat++;
      end else begin
        r_run = 0;
        r_run_id_set = '0;
      end

      if (!(axi_rvalid && !axi_rready)) begin
        int eligible [$];
        logic [15:0] seen_ids;
        seen_ids = '0;
        eligible.delete();
        for (int i = 0; (i < read_queue.size()) && (i < 8); i++) begin
          if (!seen_ids[read_queue[i].id] && (read_queue[i].due <= cycle))
            eligible.push_back(i);
          seen_ids[read_queue[i].id] = 1'b1;
        end
        if ((eligible.size() != 0) && !(stall_enable && ($urandom_range(0, 3) == 0))) begin
          logic [39:0] address;
          read_current = interleave_enable ? eligible[$urandom_range(0, eligible.size() - 1)] : eligible[0];
          address = read_queue[read_current].address + 40'(read_queue[read_current].beat * 16);
          axi_rvalid <= 1'b1;
          axi_rid <= read_queue[read_current].id;
          axi_rdata <= peek(address);
          axi_rresp <= region_response(read_queue[read_current].address);
          axi_rlast <= (read_queue[read_current].beat == read_queue[read_current].length);
        end else begin
          axi_rvalid <= 1'b0;
          axi_rdata <= {4{$urandom}};
        end
      end

      // Write address and data
      if (axi_awvalid && axi_awready) begin
        burst_t burst;
        burst.id = axi_awid;
        burst.address = axi_awaddr;
        burst.length = int'(axi_awlen);
        burst.due = 0;
        check_burst("write", axi_awaddr, int'(axi_awlen));
        write_queue.push_back(burst);
      end

      if (axi_wvalid && axi_wready) begin
        beat_t beat;
        beat.data = axi_wdata;
        beat.strobe = axi_wstrb;
        beat.last = axi_wlast;
        write_beats.push_back(beat);
        w_beats++;
        w_run++;
        if (w_run > w_best_run) begin
          w_best_run = w_run;
          w_best_ids = $countones(w_run_id_set);
        end
      end else begin
        w_run = 0;
        w_run_id_set = '0;
      end

      while ((write_queue.size() != 0) && (write_beats.size() != 0)) begin
        beat_t beat;
        logic [39:0] address;
        logic [127:0] old;
        beat = write_beats.pop_front();
        address = write_queue[0].address + 40'(write_beat * 16);
        w_run_id_set[write_queue[0].id] = 1'b1;
        old = peek(address);
        for (int i = 0; i < 16; i++)
          if (beat.strobe[i])
            old[8 * i +: 8] = beat.data[8 * i +: 8];
        if (region_response(write_queue[0].address) == 2'b00)
          poke(address, old);
        if (beat.last != (write_beat == write_queue[0].length)) begin
          $display("FAIL wlast at beat %0d of a %0d-beat burst", write_beat, write_queue[0].length + 1);
          errors++;
        end
        if (write_beat == write_queue[0].length) begin
          burst_t done;
          done = write_queue.pop_front();
          done.due = cycle + WRITE_LATENCY;
          response_queue.push_back(done);
          write_beat = 0;
        end else begin
          write_beat++;
        end
      end

      // Write responses
      if (axi_bvalid && axi_bready)
        void'(response_queue.pop_front());
      if ((response_queue.size() != 0) && (response_queue[0].due <= cycle)) begin
        axi_bvalid <= 1'b1;
        axi_bid <= response_queue[0].id;
        axi_bresp <= region_response(response_queue[0].address);
      end else begin
        axi_bvalid <= 1'b0;
      end

      axi_arready <= !stall_enable || ($urandom_range(0, 3) != 0);
      axi_awready <= !stall_enable || ($urandom_range(0, 3) != 0);
      axi_wready <= !stall_enable || ($urandom_range(0, 3) != 0);
    end
  end

  initial begin
    read_latency = READ_LATENCY;
    if ($value$plusargs("read_latency=%d", read_latency))
      $display("memory read latency %0d bus cycles", read_latency);
    errors = 0;
    r_beats = 0;
    w_beats = 0;
    r_best_run = 0;
    w_best_run = 0;
    r_best_ids = 0;
    w_best_ids = 0;
    write_beat = 0;
    forbidden_touches = 0;
    boundary_bursts = 0;
  end

endmodule
