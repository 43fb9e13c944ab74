// Management CPU mailbox: configuration messages in, events out
module vhub_tb_mailbox
  import vhub_pkg::*;
  import vhub_ref_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  output logic [63:0] in_data,
  output logic        in_last,
  output logic        in_valid,
  input  logic        in_ready,
  input  logic [63:0] out_data,
  input  logic        out_last,
  input  logic        out_valid,
  output logic        out_ready
);

  longint edge_count = 0;
  message send_queue[$];
  int word_index = 0;
  bit in_fire = 0;
  bit checking = 0;
  int ready_percent = 100;
  longint events = 0;
  longint delivered = 0;
  longint first_in_edge = -1;
  bit watch_first = 0;

  initial begin
    in_data = '0;
    in_last = 0;
    in_valid = 0;
    out_ready = 0;
  end

  always @(posedge clk)
    edge_count = edge_count + 1;

  function automatic void send(message m);
    send_queue.push_back(m);
  endfunction

  function automatic bit idle();
    return send_queue.size() == 0;
  endfunction

  // Messages do not survive a reset of the bus domain, as the fabric's rule requires
  function automatic void flush();
    foreach (send_queue[i])
      send_queue[i].lost = 1;
    send_queue.delete();
    word_index = 0;
    in_fire = 0;
  endfunction

  always @(negedge clk) begin
    bit ready;
    if (reset) begin
      flush();
      in_valid <= 0;
      in_last <= 0;
      out_ready <= 0;
    end else begin
      if (in_fire) begin
        message head;
        head = send_queue[0];
        if (watch_first) begin
          first_in_edge = edge_count;
          watch_first = 0;
        end
        if (word_index == head.words.size() - 1) begin
          head.delivered = 1;
          head.delivered_bus = edge_count;
          delivered++;
          void'(send_queue.pop_front());
          word_index = 0;
          if (model != null)
            model.message_delivered(head);
        end else
          word_index++;
      end
      if (send_queue.size() > 0) begin
        in_data <= send_queue[0].words[word_index];
        in_last <= (word_index == send_queue[0].words.size() - 1);
        in_valid <= 1;
        in_fire = (in_ready === 1);
      end else begin
        in_valid <= 0;
        in_last <= 0;
        in_fire = 0;
      end

      ready = (ready_percent >= 100) || ($urandom_range(99) < ready_percent);
      out_ready <= ready;
      if (checking && out_valid === 1 && ready) begin
        events++;
        if (out_last !== 1)
          fail($sformatf("event %h without msg_out_last", out_data));
        if (model != null)
          model.event_word(out_data);
      end
    end
  end

endmodule
