// Grants of one context dropped by its own ready writes, bound in by make -C tb disposition only
module vhub_tb_grant_probe #(
  parameter int WATCHED = 0
) (
  input logic         clk,
  input logic         reset,
  input logic         bus_step,
  input logic         bus_down,
  input logic         stage_found,
  input logic [7:0]   picked_index,
  input logic         picked_void,
  input logic         picked_loan,
  input logic         full_next,
  input logic         engine_free,
  input logic         issue,
  input logic [7:0]   hold_index,
  input logic         ready_we,
  input logic [7:0]   ready_index,
  input logic [255:0] ready_to_run
);

  longint now = 0;
  longint since = -1;
  bit trace = 0;
  int waits = 0;
  int voided = 0;
  int wait_voids = 0;
  int most_wait_voids = 0;
  int others = 0;
  int most_others = 0;
  longint longest_wait = 0;
  int dropped_all = 0;
  int dropped_kept = 0;

  // Dropped grants, judged two cycles on, when every write of the void window has reached
  // ready_to_run: the context either stayed eligible (a grant lost) or left
  bit [1:0] pending = '0;
  bit [1:0] watched_pending = '0;
  logic [1:0][7:0] pending_index;

  wire dropped = !bus_step && !bus_down && stage_found && picked_void && engine_free
               && !(picked_loan && full_next);
  wire watched_pick = !bus_step && !bus_down && stage_found && picked_index == 8'(WATCHED) && engine_free
                    && !(picked_loan && full_next);
  wire eligible = ready_to_run[WATCHED];

  initial
    trace = $test$plusargs("grant_trace");

  always @(posedge clk) begin
    now = now + 1;
    if (reset || bus_down) begin
      since = -1;
      pending = '0;
      watched_pending = '0;
    end else begin
      if (pending[1]) begin
        dropped_all++;
        if (ready_to_run[pending_index[1]])
          dropped_kept++;
      end
      pending = {pending[0], dropped};
      pending_index = {pending_index[0], picked_index};

      if (trace && ready_we && ready_index == 8'(WATCHED))
        $display("grant probe %0d: ready write to %0d", now, WATCHED);
      if (trace && issue)
        $display("grant probe %0d: grant of %0d", now, hold_index);

      if (trace && watched_pick)
        $display("grant probe %0d: load with %0d picked%s", now, WATCHED, picked_void ? ", void" : "");
      if (watched_pending[1] && eligible && since >= 0) begin
        voided++;
        wait_voids++;
      end
      watched_pending = {watched_pending[0], watched_pick && picked_void && since >= 0};

      if (issue && since >= 0) begin
        if (hold_index == 8'(WATCHED)) begin
          waits++;
          if (now - since > longest_wait)
            longest_wait = now - since;
          if (others > most_others)
            most_others = others;
          if (wait_voids > most_wait_voids)
            most_wait_voids = wait_voids;
          since = -1;
        end else
          others++;
      end

      // A wait runs from eligible to grant, and ends without one if the context leaves
      if (eligible && since < 0 && !(issue && hold_index == 8'(WATCHED))) begin
        since = now;
        others = 0;
        wait_voids = 0;
      end else if (!eligible && since >= 0) begin
        since = -1;
      end
    end
  end

  final begin
    $display("grant probe: context %0d granted after %0d waits, %0d grants dropped for a ready write while eligible (at most %0d in one wait), at most %0d other grants and %0d core cycles from eligible to grant",
             WATCHED, waits, voided, most_wait_voids, most_others, longest_wait);
    $display("grant probe: %0d grants dropped for a ready write on all contexts, %0d of them with the context still eligible",
             dropped_all, dropped_kept);
  end

endmodule
