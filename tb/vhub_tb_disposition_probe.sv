// Disposition latency probe, bound into the packet engine by make -C tb disposition only
module vhub_tb_disposition_probe (
  input logic        clk,
  input logic        reset,
  input logic        link_down,
  input logic        hdr_valid,
  input logic [63:0] hdr_word0,
  input logic [63:0] hdr_word1,
  input logic        disp_valid,
  input logic        lookup_valid,
  input logic [52:0] lookup_word0,
  input logic        lookup_disp_due,
  input logic        owed_blocks,
  input logic        owed_full,
  input logic [7:0]  lookup_index,
  input logic        take_header,
  input logic        take_eop,
  input logic        eop_valid
);

  longint trace_from = -1;
  longint trace_to = -1;

  initial begin
    if ($value$plusargs("hold_trace_from=%d", trace_from))
      ;
    if ($value$plusargs("hold_trace_to=%d", trace_to))
      ;
  end

  // Packet engine steps in the window of the hold probe's trace
  always @(posedge clk)
    if (!reset && now >= trace_from && now <= trace_to) begin
      if (hdr_valid)
        $display("disposition probe %0d: header %h length %0d", now, hdr_word0[52:0], hdr_word1[10:0]);
      if (lookup_valid && !take_header)
        $display("disposition probe %0d: header for index %0d waits%s%s", now, lookup_index,
                 owed_blocks ? " (owed update of its context)" : "", owed_full ? " (owed reports full)" : "");
      if (take_header)
        $display("disposition probe %0d: header for index %0d taken", now, lookup_index);
      if (take_eop)
        $display("disposition probe %0d: end of packet update taken", now);
      if (eop_valid)
        $display("disposition probe %0d: end of packet report", now);
      if (disp_valid)
        $display("disposition probe %0d: disposition", now);
    end

  longint now = 0;
  longint issued[$];
  logic [52:0] word0[$];
  bit waited[$];
  bit cut[$];
  int worst = 0;
  int worst_waiting = 0;
  int headers = 0;
  int waiting_headers = 0;
  int late = 0;

  // Headers that owe a disposition: a data packet header with a length, or with the
  // RX path's flag for payload after a length of 0
  always @(posedge clk) begin
    now = now + 1;
    if (reset) begin
      issued.delete();
      word0.delete();
      waited.delete();
      cut.delete();
    end else begin
      if (link_down)
        foreach (cut[i])
          cut[i] = 1;

      // A header held in the lookup register behind an owed update of its own context
      if (lookup_valid && lookup_disp_due && owed_blocks)
        foreach (word0[i])
          if (word0[i] == lookup_word0) begin
            waited[i] = 1;
            break;
          end

      if (disp_valid && issued.size() > 0) begin
        int latency;
        latency = int'(now - issued[0]);
        if (!cut[0]) begin
          headers++;
          if (latency > worst)
            worst = latency;
          if (latency > 29) begin
            late++;
            $display("disposition probe: header %h at core cycle %0d disposed %0d core cycles later", word0[0], issued[0],
                     latency);
          end
          if (waited[0]) begin
            waiting_headers++;
            if (latency > worst_waiting)
              worst_waiting = latency;
          end
        end
        void'(issued.pop_front());
        void'(word0.pop_front());
        void'(waited.pop_front());
        void'(cut.pop_front());
      end

      if (hdr_valid && hdr_word0[4:0] == 5'h08 && (hdr_word1[10:0] != 11'd0 || hdr_word1[11])) begin
        issued.push_back(now);
        word0.push_back(hdr_word0[52:0]);
        waited.push_back(0);
        cut.push_back(link_down);
      end
    end
  end

  final
    $display("disposition latency: at most %0d core cycles over %0d headers, %0d over the %0d that waited for an update of their own context, %0d later than 29",
             worst, headers, worst_waiting, waiting_headers, late);

endmodule
