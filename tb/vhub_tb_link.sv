// Link-layer neighbor, host side
module vhub_tb_link
  import vhub_pkg::*;
  import vhub_ref_pkg::*;
(
  input  logic        clk,
  input  logic        domain_reset,
  output logic [63:0] rx_data,
  output logic [7:0]  rx_keep,
  output logic        rx_sop,
  output logic        rx_eop,
  output logic        rx_error,
  output logic        rx_valid,
  input  logic        rx_ready,
  input  logic [63:0] tx_data,
  input  logic [7:0]  tx_keep,
  input  logic        tx_sop,
  input  logic        tx_eop,
  input  logic        tx_error,
  input  logic        tx_valid,
  output logic        tx_ready
);

  // Both directions run on the falling edge: inputs of vhub change there, and its outputs,
  // launched at the rising edge, are read there as the values the next rising edge samples.

  longint edge_count = 0;
  request send_queue[$];
  int word_index = 0;
  bit rx_fire = 0;
  bit tx_fire = 0;
  bit hold = 0;
  int tx_ready_percent = 100;
  longint rx_words = 0;
  longint tx_words = 0;
  longint first_rx_edge = -1;
  bit watch_first = 0;
  bit checking = 0;

  rx_packet assembly;
  bit assembling = 0;
  bit discarding = 0;
  bit sop_waiting = 0;
  longint first_valid_edge = 0;
  logic [63:0] last_tx_data = '0;
  logic [7:0] last_tx_keep = '0;
  logic last_tx_sop = 0;
  logic last_tx_eop = 0;
  bit last_tx_waiting = 0;

  initial begin
    rx_data = '0;
    rx_keep = '0;
    rx_sop = 0;
    rx_eop = 0;
    rx_error = 0;
    rx_valid = 0;
    tx_ready = 0;
  end

  always @(posedge clk)
    edge_count = edge_count + 1;

  function automatic int words_of(request r);
    return 2 + (r.payload.size() + 7) / 8;
  endfunction

  function automatic logic [63:0] word_of(request r, int i);
    logic [63:0] word;
    if (i == 0)
      return r.word0;
    if (i == 1)
      return r.word1;
    word = '0;
    for (int b = 0; b < 8; b++)
      if (8 * (i - 2) + b < r.payload.size())
        word[8 * b +: 8] = r.payload[8 * (i - 2) + b];
    return word;
  endfunction

  function automatic void send(request r);
    r.queued = 1;
    send_queue.push_back(r);
  endfunction

  function automatic int queued_words();
    int count;
    count = 0;
    foreach (send_queue[i])
      count += words_of(send_queue[i]);
    return count - word_index;
  endfunction

  function automatic void flush();
    foreach (send_queue[i])
      send_queue[i].dropped = 1;
    send_queue.delete();
    word_index = 0;
  endfunction

  // Host to device
  always @(negedge clk) begin
    request head;
    if (rx_fire && send_queue.size() > 0) begin
      head = send_queue[0];
      rx_words++;
      if (watch_first) begin
        first_rx_edge = edge_count;
        watch_first = 0;
      end
      head.started = 1;
      if (word_index == 0 && model != null)
        model.header_moved(head);
      if (word_index == words_of(head) - 1) begin
        head.delivered = 1;
        head.delivered_edge = edge_count;
        head.delivered_core = core_now;
        void'(send_queue.pop_front());
        word_index = 0;
        if (model != null)
          model.deliver(head);
      end else
        word_index++;
    end

    // A packet cut by a reset is given up, so no headless tail follows it
    if (domain_reset && !rx_ready && word_index != 0 && send_queue.size() > 0) begin
      send_queue[0].dropped = 1;
      void'(send_queue.pop_front());
      word_index = 0;
    end

    if (send_queue.size() > 0 && (!hold || word_index != 0)) begin
      int last;
      head = send_queue[0];
      last = words_of(head) - 1;
      rx_data <= word_of(head, word_index);
      rx_sop <= (word_index == 0);
      rx_eop <= (word_index == last);
      rx_error <= (word_index == last) && head.error;
      if (word_index == last && head.payload.size() > 0)
        rx_keep <= 8'((16'h1 << (((head.payload.size() - 1) % 8) + 1)) - 1);
      else
        rx_keep <= 8'hFF;
      rx_valid <= 1;
      rx_fire = rx_ready;
    end else begin
      rx_valid <= 0;
      rx_sop <= 0;
      rx_eop <= 0;
      rx_error <= 0;
      rx_fire = 0;
    end
  end

  // Device to host
  always @(negedge clk) begin
    logic ready;
    if (domain_reset) begin
      assembling = 0;
      discarding = 1;
      last_tx_waiting = 0;
    end
    ready = (tx_ready_percent >= 100) || ($urandom_range(99) < tx_ready_percent);
    tx_ready <= ready;
    if (checking && last_tx_waiting && tx_valid !== 1)
      fail("link_tx_valid fell before its word moved");
    if (checking && last_tx_waiting && tx_valid === 1 &&
        (tx_data !== last_tx_data || tx_keep !== last_tx_keep || tx_sop !== last_tx_sop || tx_eop !== last_tx_eop))
      fail("link_tx word changed before it moved");
    tx_fire = checking && tx_valid === 1 && ready;
    last_tx_waiting = checking && tx_valid === 1 && !ready && !domain_reset;
    last_tx_data = tx_data;
    last_tx_keep = tx_keep;
    last_tx_sop = tx_sop;
    last_tx_eop = tx_eop;

    // The latency counts from the first edge that samples the header word as valid
    if (checking && tx_valid === 1 && tx_sop === 1 && !assembling) begin
      if (!sop_waiting)
        first_valid_edge = edge_count + 1;
      sop_waiting = !ready;
    end

    if (tx_fire) begin
      tx_words++;
      if (tx_error !== 0)
        fail("link_tx_error is 1");
      if (tx_sop === 1) begin
        if (assembling)
          fail("link_tx packet cut short by a new sop");
        assembly = new();
        assembly.valid_edge = first_valid_edge;
        assembling = 1;
        discarding = 0;
      end else if (!assembling && !discarding)
        fail($sformatf("link_tx word %h without sop", tx_data));
      if (assembling) begin
        if (tx_eop !== 1 && tx_keep !== 8'hFF)
          fail($sformatf("link_tx keep %b before the last word", tx_keep));
        assembly.words.push_back(tx_data);
        if (tx_eop === 1) begin
          assembly.keep = tx_keep;
          assembling = 0;
          if (model != null)
            model.response(assembly);
        end
      end
    end

  end

endmodule
