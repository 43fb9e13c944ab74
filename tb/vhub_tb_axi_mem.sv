// AXI4 subordinate: DRAM model with fixed read latency and error regions
module vhub_tb_axi_mem
  import vhub_pkg::*;
  import vhub_ref_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  // The first R beat of a burst is valid READ_LATENCY edges after its AR handshake, and
  // bursts are served in AR order, one beat per cycle. B follows the last W beat of a burst
  // by WRITE_RESPONSE_LATENCY edges. Like vhub, the model works on the falling edge.

  typedef struct {
    logic [3:0]  id;
    logic [39:0] address;
    int          beats;
    longint      due;
    logic [1:0]  resp;
  } burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
  } beat_t;

  typedef struct {
    logic [3:0] id;
    logic [1:0] resp;
    longint     due;
    int         owner;
  } response_t;

  longint edge_count = 0;
  burst_t write_bursts[$];
  beat_t write_beats[$];
  int write_beat_index = 0;
  bit b_fire = 0;
  bit r_fire = 0;
  response_t responses[$];
  burst_t read_bursts[$];
  int read_beat_index = 0;
  bit checking = 0;
  int ready_percent = 100;
  int extra_latency = 0;
  int write_extra_latency = 0;

  // Ring reads to answer with an error once, by DRAM word
  logic [1:0] ring_errors[bit [35:0]];

  // Core cycle of the first R beat since it was last set to -1
  longint first_read_core = -1;

  // Address holds: while a channel has a list, each of its new valids is held for the
  // next length of the list, in turn, before ready rises. Channel 0 is AR, 1 is AW.
  localparam int AR = 0;
  localparam int AW = 1;
  int ar_holds[$];
  int aw_holds[$];
  int hold_next[2] = '{0, 0};
  int hold_left[2] = '{0, 0};
  bit hold_open[2] = '{0, 0};

  // Per-context ownership: one engine may have bursts outstanding on a context at a time
  int write_owner[256];
  int write_outstanding[256];
  int read_owner[256];
  int read_outstanding[256];

  // Contexts of the engine write bursts, in AW order
  bit log_writes = 0;
  int write_order[$];

  // Engines that issued bursts, one bit per ID, by the region of the burst address
  logic [15:0] read_engines[16];
  logic [15:0] write_engines[16];

  // Measurement
  bit measure = 0;
  longint read_first = -1;
  longint read_last = -1;
  longint read_beats = 0;
  longint write_first = -1;
  longint write_last = -1;
  longint write_beat_count = 0;
  longint total_read_beats = 0;
  longint total_write_beats = 0;

  // Previous handshake state for the stability checks
  bit aw_waiting = 0;
  bit w_waiting = 0;
  bit ar_waiting = 0;
  logic [55:0] aw_last = '0;
  logic [144:0] w_last = '0;
  logic [55:0] ar_last = '0;

  initial begin
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    bid = '0;
    bresp = '0;
    rvalid = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
    foreach (write_owner[c]) begin
      write_owner[c] = -1;
      write_outstanding[c] = 0;
      read_owner[c] = -1;
      read_outstanding[c] = 0;
    end
    clear_engines();
  end

  function automatic void clear_engines();
    foreach (read_engines[region]) begin
      read_engines[region] = '0;
      write_engines[region] = '0;
    end
  endfunction

  always @(posedge clk)
    edge_count = edge_count + 1;

  // Engine bursts under way on each side
  function automatic bit engine_read_open();
    foreach (read_bursts[i])
      if (read_bursts[i].id != FETCH_ID)
        return 1;
    return 0;
  endfunction

  function automatic bit engine_write_open();
    return write_bursts.size() > 0 || responses.size() > 0;
  endfunction

  function automatic logic [1:0] region_response(logic [39:0] address);
    if (address[39:36] == REGION_SLVERR)
      return 2'b10;
    if (address[39:36] == REGION_DECERR)
      return 2'b11;
    return 2'b00;
  endfunction

  function automatic void check_address(string channel, logic [3:0] id, logic [39:0] address, logic [7:0] length);
    logic [39:0] last_byte;
    last_byte = address + 40'((int'(length) + 1) * 16) - 40'd1;
    if (address[3:0] != 0)
      fail($sformatf("%s address %h not 16-byte aligned", channel, address));
    if (int'(length) > 63)
      fail($sformatf("%s burst of %0d beats", channel, int'(length) + 1));
    if (last_byte[39:12] != address[39:12])
      fail($sformatf("%s burst at %h of %0d beats crosses 4 KB", channel, address, int'(length) + 1));
    if (id == FETCH_ID) begin
      if (channel != "AR" || address[39:36] != REGION_RING || length != 0)
        fail($sformatf("%s with ID 15 at %h, %0d beats", channel, address, int'(length) + 1));
    end else begin
      if (int'(id) >= dma_engines)
        fail($sformatf("%s with ID %0d", channel, id));
      if (address[39:36] == REGION_RING)
        fail($sformatf("%s of engine %0d into a descriptor ring at %h", channel, id, address));
    end
  endfunction

  function automatic void fail_ring_read(int context_index, int slot, logic [1:0] resp);
    logic [39:0] address;
    address = {ring_base_of(context_index), 12'h0} + 40'(16 * (slot % 256));
    ring_errors[address[39:4]] = resp;
  endfunction

  function automatic void hold_reads(int lengths[$]);
    ar_holds = lengths;
    hold_next[AR] = 0;
  endfunction

  function automatic void hold_writes(int lengths[$]);
    aw_holds = lengths;
    hold_next[AW] = 0;
  endfunction

  // Ends the hold of the address now in the port register: ready rises at the next falling edge
  function automatic void open_hold(int channel);
    hold_left[channel] = 0;
  endfunction

  function automatic void release_holds();
    ar_holds.delete();
    aw_holds.delete();
  endfunction

  function automatic bit hold_ready(int channel, bit valid);
    bit ready;
    if (!valid) begin
      hold_open[channel] = 0;
      return 0;
    end
    if (!hold_open[channel]) begin
      hold_left[channel] = (channel == AR) ? ar_holds[hold_next[AR] % ar_holds.size()]
                                           : aw_holds[hold_next[AW] % aw_holds.size()];
      hold_next[channel]++;
    end
    ready = (hold_left[channel] == 0);
    hold_open[channel] = !ready;
    if (!ready)
      hold_left[channel]--;
    return ready;
  endfunction

  function automatic void flush();
    write_bursts.delete();
    write_beats.delete();
    write_beat_index = 0;
    responses.delete();
    read_bursts.delete();
    read_beat_index = 0;
    aw_waiting = 0;
    w_waiting = 0;
    ar_waiting = 0;
    hold_open = '{0, 0};
    engine_bursts.delete();
    foreach (write_owner[c]) begin
      write_owner[c] = -1;
      write_outstanding[c] = 0;
      read_owner[c] = -1;
      read_outstanding[c] = 0;
    end
  endfunction

  always @(negedge clk) begin
    longint next_edge;
    bit ready;
    next_edge = edge_count + 1;

    if (reset) begin
      flush();
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
      rlast <= 0;
      b_fire = 0;
      r_fire = 0;
    end else begin
      // Stability of the manager's channels
      if (checking && aw_waiting && (awvalid !== 1 || {awid, awaddr, awlen} !== aw_last))
        fail("AW changed or fell before its handshake");
      if (checking && w_waiting && (wvalid !== 1 || {wdata, wstrb, wlast} !== w_last))
        fail("W changed or fell before its handshake");
      if (checking && ar_waiting && (arvalid !== 1 || {arid, araddr, arlen} !== ar_last))
        fail("AR changed or fell before its handshake");

      // Write address
      if (aw_holds.size() > 0)
        ready = hold_ready(AW, awvalid === 1);
      else
        ready = (ready_percent >= 100) || ($urandom_range(99) < ready_percent);
      awready <= ready;
      aw_waiting = checking && awvalid === 1 && !ready;
      aw_last = {awid, awaddr, awlen};
      if (checking && awvalid === 1 && ready) begin
        burst_t burst;
        int owner;
        check_address("AW", awid, awaddr, awlen);
        burst.id = awid;
        burst.address = awaddr;
        burst.beats = int'(awlen) + 1;
        burst.due = 0;
        burst.resp = region_response(awaddr);
        write_bursts.push_back(burst);
        if (awid != FETCH_ID)
          write_engines[awaddr[39:36]][awid] = 1'b1;
        if (int'(awid) < dma_engines && awaddr[39:36] != REGION_RING)
          log_burst(1, awid, awaddr, awlen);
        owner = int'(awaddr[35:28]);
        if (awaddr[39:36] != REGION_RING) begin
          if (write_outstanding[owner] > 0 && write_owner[owner] != int'(awid))
            fail($sformatf("engines %0d and %0d write context %0d at once", write_owner[owner], awid, owner));
          write_owner[owner] = int'(awid);
          if (log_writes)
            write_order.push_back(owner);
          write_outstanding[owner]++;
        end
      end

      // Write data
      ready = (ready_percent >= 100) || ($urandom_range(99) < ready_percent);
      wready <= ready;
      w_waiting = checking && wvalid === 1 && !ready;
      w_last = {wdata, wstrb, wlast};
      if (checking && wvalid === 1 && ready) begin
        beat_t beat;
        beat.data = wdata;
        beat.strobe = wstrb;
        beat.last = wlast;
        write_beats.push_back(beat);
        total_write_beats++;
        if (measure) begin
          if (write_first < 0)
            write_first = next_edge;
          write_last = next_edge;
          write_beat_count++;
        end
      end

      // Apply write beats to their bursts
      while (write_bursts.size() > 0 && write_beats.size() > 0) begin
        beat_t beat;
        logic [39:0] address;
        bit [35:0] word;
        int burst_index;
        burst_index = -1;
        foreach (write_bursts[i])
          if (burst_index < 0 && write_bursts[i].due == 0)
            burst_index = i;
        if (burst_index < 0)
          break;
        beat = write_beats.pop_front();
        address = write_bursts[burst_index].address + 40'(16 * write_beat_index);
        word = address[39:4];
        if (region_response(write_bursts[burst_index].address) == 2'b00) begin
          logic [127:0] value;
          value = dram_read(word);
          for (int b = 0; b < 16; b++)
            if (beat.strobe[b])
              value[8 * b +: 8] = beat.data[8 * b +: 8];
          dram[word] = value;
          if (dram_writes.exists(word))
            dram_writes[word]++;
          else
            dram_writes[word] = 1;
        end
        write_beat_index++;
        if (beat.last != (write_beat_index == write_bursts[burst_index].beats))
          fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst", beat.last, write_beat_index,
                         write_bursts[burst_index].beats));
        if (write_beat_index == write_bursts[burst_index].beats) begin
          response_t response;
          response.id = write_bursts[burst_index].id;
          response.resp = region_response(write_bursts[burst_index].address);
          response.due = next_edge + WRITE_RESPONSE_LATENCY + write_extra_latency;
          response.owner = int'(write_bursts[burst_index].address[35:28]);
          responses.push_back(response);
          write_bursts.delete(burst_index);
          write_beat_index = 0;
        end
      end

      // Write response
      if (b_fire) begin
        response_t done;
        done = responses.pop_front();
        if (write_outstanding[done.owner] > 0)
          write_outstanding[done.owner]--;
      end
      if (responses.size() > 0 && responses[0].due <= next_edge) begin
        bvalid <= 1;
        bid <= responses[0].id;
        bresp <= responses[0].resp;
        b_fire = (bready === 1);
      end else begin
        bvalid <= 0;
        b_fire = 0;
      end

      // Read address
      if (ar_holds.size() > 0)
        ready = hold_ready(AR, arvalid === 1);
      else
        ready = (ready_percent >= 100) || ($urandom_range(99) < ready_percent);
      arready <= ready;
      ar_waiting = checking && arvalid === 1 && !ready;
      ar_last = {arid, araddr, arlen};
      if (checking && arvalid === 1 && ready) begin
        burst_t burst;
        check_address("AR", arid, araddr, arlen);
        burst.id = arid;
        burst.address = araddr;
        burst.beats = int'(arlen) + 1;
        burst.due = next_edge + READ_LATENCY + extra_latency;
        burst.resp = region_response(araddr);
        if (arid == FETCH_ID && ring_errors.exists(araddr[39:4])) begin
          burst.resp = ring_errors[araddr[39:4]];
          ring_errors.delete(araddr[39:4]);
        end
        read_bursts.push_back(burst);
        if (int'(arid) < dma_engines && araddr[39:36] != REGION_RING)
          log_burst(0, arid, araddr, arlen);
        if (arid != FETCH_ID) begin
          int owner;
          read_engines[araddr[39:36]][arid] = 1'b1;
          owner = int'(araddr[35:28]);
          if (read_outstanding[owner] > 0 && read_owner[owner] != int'(arid))
            fail($sformatf("engines %0d and %0d read context %0d at once", read_owner[owner], arid, owner));
          read_owner[owner] = int'(arid);
          read_outstanding[owner]++;
        end
      end

      // Read data, rvalid held until the beat moves
      if (r_fire) begin
        total_read_beats++;
        if (measure && read_bursts[0].id != FETCH_ID) begin
          if (read_first < 0)
            read_first = edge_count;
          read_last = edge_count;
          read_beats++;
        end
        read_beat_index++;
        if (read_beat_index == read_bursts[0].beats) begin
          if (read_bursts[0].id != FETCH_ID && read_outstanding[int'(read_bursts[0].address[35:28])] > 0)
            read_outstanding[int'(read_bursts[0].address[35:28])]--;
          void'(read_bursts.pop_front());
          read_beat_index = 0;
        end
      end
      if (read_bursts.size() > 0 && read_bursts[0].due <= next_edge) begin
        logic [39:0] address;
        address = read_bursts[0].address + 40'(16 * read_beat_index);
        rvalid <= 1;
        rid <= read_bursts[0].id;
        rdata <= (read_bursts[0].resp == 2'b00) ? dram_read(address[39:4]) : 128'h0;
        rresp <= read_bursts[0].resp;
        rlast <= (read_beat_index == read_bursts[0].beats - 1);
        r_fire = (rready === 1);
        // The beat moves on the next rising clk_bus edge, one core cycle on
        if (r_fire && first_read_core < 0)
          first_read_core = core_now + 1;
      end else begin
        rvalid <= 0;
        rlast <= 0;
        r_fire = 0;
      end
    end
  end

endmodule
