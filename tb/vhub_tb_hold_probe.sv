// Lock holds per bus requester and waits of port P reads, bound in by make -C tb disposition only
module vhub_tb_hold_probe (
  input logic        clk,
  input logic        reset,
  input logic        bus_down,
  input logic        bus_issue,
  input logic        pick_write,
  input logic [3:0]  pick_number,
  input logic        p_valid_q,
  input logic        p_write_q,
  input logic        p_issue,
  input logic        p_blocked,
  input logic        read_room,
  input logic [7:0]  ctx_address
);

  longint now = 0;
  longint read_at[16];
  logic [7:0] read_index[16];
  int longest[16];
  int holds[16];
  int p_wait = 0;
  int p_longest = 0;
  int p_blocked_cycles = 0;
  int p_room_cycles = 0;
  int p_bus_cycles = 0;
  longint trace_from = -1;
  longint trace_to = -1;

  // A window of issues at the SRAM port, for tracing one case by hand
  initial begin
    if ($value$plusargs("hold_trace_from=%d", trace_from))
      ;
    if ($value$plusargs("hold_trace_to=%d", trace_to))
      ;
  end

  always @(posedge clk)
    if (!reset && now >= trace_from && now <= trace_to && (bus_issue || p_issue || (p_valid_q && !p_write_q)))
      $display("hold probe %0d: %s %s index %0d%s", now,
               bus_issue ? $sformatf("requester %0d", pick_number) : "port P",
               bus_issue ? (pick_write ? "write" : "read") : (p_issue ? (p_write_q ? "write" : "read") : "read waits"),
               ctx_address, (p_valid_q && !p_write_q && !p_issue) ? (p_blocked ? " (locked)" : !read_room ? " (no room)" : " (bus issue)") : "");

  initial
    for (int k = 0; k < 16; k++) begin
      read_at[k] = -1;
      longest[k] = 0;
      holds[k] = 0;
    end

  always @(posedge clk) begin
    now = now + 1;
    if (reset || bus_down) begin
      for (int k = 0; k < 16; k++)
        read_at[k] = -1;
    end else if (bus_issue) begin
      if (!pick_write) begin
        read_at[pick_number] = now;
        read_index[pick_number] = ctx_address;
      end else if (read_at[pick_number] >= 0) begin
        int hold;
        hold = int'(now - read_at[pick_number]);
        holds[pick_number]++;
        if (hold > 16)
          $display("hold probe: requester %0d held index %0d for %0d core cycles from core cycle %0d", pick_number,
                   read_index[pick_number], hold, read_at[pick_number]);
        if (hold > longest[pick_number])
          longest[pick_number] = hold;
        read_at[pick_number] = -1;
      end
    end

    // A read waiting in the port P register, and why it is not issued
    if (!reset && p_valid_q && !p_write_q && !p_issue) begin
      p_wait++;
      if (p_blocked)
        p_blocked_cycles++;
      else if (!read_room)
        p_room_cycles++;
      else
        p_bus_cycles++;
      if (p_wait > p_longest)
        p_longest = p_wait;
    end else
      p_wait = 0;
  end

  final begin
    string line;
    line = "";
    for (int k = 0; k < 16; k++)
      if (holds[k] > 0)
        line = {line, $sformatf(" %0d:%0d", k, longest[k])};
    $display("bus lock hold (requester:longest core cycles):%s", line);
    $display("port P read wait: longest %0d core cycles; waiting cycles %0d on a lock, %0d on free queue room, %0d on a bus issue",
             p_longest, p_blocked_cycles, p_room_cycles, p_bus_cycles);
  end

endmodule
