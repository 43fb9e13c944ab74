// Unit testbench of vhub_arbiter
`timescale 1ns/1ps
module arbiter_tb;

  localparam int ENGINES = 8;
  localparam int CONTEXTS = 256;
  localparam int LOANS = 4;
  localparam int WAIT_BOUND = 255;

  logic               clk = 1'b0;
  logic               reset = 1'b1;
  logic               bus_step = 1'b0;
  logic               bus_down = 1'b0;
  logic               ready_we = 1'b0;
  logic [7:0]         ready_index = '0;
  logic               ready_value = 1'b0;
  logic               ready_loan = 1'b0;
  logic               busy_clear_valid = 1'b0;
  logic [7:0]         busy_clear_index = '0;
  logic               loan_return_valid = 1'b0;
  logic [ENGINES-1:0] engine_idle = '1;
  logic               grant_valid;
  logic [3:0]         grant_engine;
  logic [7:0]         grant_index;
  logic               grant_loan;

  vhub_arbiter #(.DMA_ENGINES(ENGINES)) dut (
    .clk(clk),
    .reset(reset),
    .bus_step(bus_step),
    .bus_down(bus_down),
    .ready_we(ready_we),
    .ready_index(ready_index),
    .ready_value(ready_value),
    .ready_loan(ready_loan),
    .busy_clear_valid(busy_clear_valid),
    .busy_clear_index(busy_clear_index),
    .loan_return_valid(loan_return_valid),
    .engine_idle(engine_idle),
    .grant_valid(grant_valid),
    .grant_engine(grant_engine),
    .grant_index(grant_index),
    .grant_loan(grant_loan)
  );

  always #0.5 clk = ~clk;

  // Bus phase as the clock unit gives it: 1 in the first core cycle of a bus cycle
  always @(posedge clk)
    bus_step <= reset ? 1'b0 : ~bus_step;

  // Environment knobs, set by each test
  int  write_percent = 0;
  int  write_span = CONTEXTS;
  int  loan_percent = 0;
  int  run_min = 1;
  int  run_max = 1;
  int  fail_percent = 0;
  int  return_percent = 0;
  int  clear_percent = 100;
  int  engines_enabled = ENGINES;
  bit  hold_finals = 1'b0;

  // Reference state
  bit [CONTEXTS-1:0] model_ready;
  bit [CONTEXTS-1:0] model_loan;
  bit [CONTEXTS-1:0] snap_ready;
  bit [CONTEXTS-1:0] snap_loan;
  bit [CONTEXTS-1:0] in_flight;
  int                wait_grants [CONTEXTS];
  int                last_write [CONTEXTS];
  int                loans_in_use;
  int                packet_loans;
  int                grants;
  int                max_wait;
  int                errors;
  int                cycle;
  bit                bus_in_reset;
  int                bus_reset_left;
  bit                bus_reset_request;
  bit                bus_down_seen;
  int                return_now;
  int                grant_log [$];

  // Engines of the bus domain
  typedef enum int {IDLE, RUN, FINAL, TAIL} engine_state_t;
  engine_state_t engine_state [ENGINES];
  int            engine_timer [ENGINES];
  int            engine_context [ENGINES];
  bit            engine_loan [ENGINES];
  bit            engine_fail [ENGINES];
  int            final_queue [$];

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  function automatic bit eligible(input int c);
    return model_ready[c] && !in_flight[c] && !(model_loan[c] && loans_in_use >= LOANS) && (cycle - last_write[c] > 4);
  endfunction

  task automatic reset_bus_model();
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_state[e] == RUN || engine_state[e] == FINAL) begin
        in_flight[engine_context[e]] = 1'b0;
        if (engine_loan[e])
          loans_in_use--;
      end
      engine_state[e] = IDLE;
    end
    final_queue.delete();
    foreach (wait_grants[c])
      wait_grants[c] = 0;
  endtask

  always @(posedge clk) begin
    bit bus_edge;
    bit returned;
    cycle++;
    bus_edge = !bus_step;
    if (reset) begin
      model_ready = '0;
      model_loan = '0;
      in_flight = '0;
      loans_in_use = 0;
      packet_loans = 0;
      bus_in_reset = 1'b0;
      for (int e = 0; e < ENGINES; e++)
        engine_state[e] = IDLE;
      foreach (wait_grants[c]) begin
        wait_grants[c] = 0;
        last_write[c] = -10;
      end
    end else begin
      // Loans against the design, in cycles with no grant between issue and
      // engine, and outside a bus reset, where the design returns one a cycle
      if (!grant_valid && !bus_down && !bus_down_seen && dut.loans_used != 3'(loans_in_use))
        fail($sformatf("loans in use %0d, expected %0d", dut.loans_used, loans_in_use));

      // The design issues at the end of phase 0, from the writes before it
      if (bus_step) begin
        snap_ready = model_ready;
        snap_loan = model_loan;
      end

      // Events of the cycle that just ended
      if (ready_we) begin
        model_ready[ready_index] = ready_value;
        model_loan[ready_index] = ready_loan;
        last_write[ready_index] = cycle;
      end
      if (busy_clear_valid)
        in_flight[busy_clear_index] = 1'b0;
      if (loan_return_valid)
        loans_in_use--;
      if (loans_in_use < 0)
        fail("loan returned with none in use");

      // Bus reset: the design returns the loans of engines in flight
      if (bus_down && !bus_down_seen)
        reset_bus_model();

      // Bus edge: engines take a grant and advance
      if (bus_edge) begin
        if (bus_in_reset) begin
          for (int e = 0; e < ENGINES; e++)
            engine_state[e] = IDLE;
        end else begin
          if (grant_valid)
            take_grant();
          for (int e = 0; e < ENGINES; e++) begin
            case (engine_state[e])
              RUN: begin
                engine_timer[e]--;
                if (engine_timer[e] <= 0) begin
                  engine_state[e] = FINAL;
                  final_queue.push_back(e);
                end
              end
              TAIL: begin
                engine_timer[e]--;
                if (engine_timer[e] <= 0)
                  engine_state[e] = IDLE;
              end
              default: ;
            endcase
          end
        end
        if (bus_reset_request && !bus_in_reset) begin
          bus_in_reset = 1'b1;
          bus_reset_left = 8;
          bus_reset_request = 1'b0;
        end else if (bus_in_reset) begin
          bus_reset_left--;
          if (bus_reset_left == 0)
            bus_in_reset = 1'b0;
        end
        for (int e = 0; e < ENGINES; e++)
          engine_idle[e] <= (engine_state[e] == IDLE) && !bus_in_reset && e < engines_enabled;
      end

      // Bus reset state seen by the core at the end of phase 0
      if (bus_step)
        bus_down <= bus_in_reset;
      bus_down_seen = bus_down;

      // Next cycle's final write-back, loan return and ready write
      busy_clear_valid <= 1'b0;
      loan_return_valid <= 1'b0;
      returned = 1'b0;
      if (final_queue.size() > 0 && !hold_finals && !bus_down && !bus_in_reset && $urandom_range(99) < clear_percent) begin
        int e;
        e = final_queue.pop_front();
        busy_clear_valid <= 1'b1;
        busy_clear_index <= 8'(engine_context[e]);
        if (engine_loan[e] && engine_fail[e]) begin
          loan_return_valid <= 1'b1;
          returned = 1'b1;
        end else if (engine_loan[e]) begin
          packet_loans++;
        end
        engine_state[e] = TAIL;
        engine_timer[e] = $urandom_range(3);
      end
      if (!returned && packet_loans > 0 && (return_now > 0 || $urandom_range(99) < return_percent)) begin
        loan_return_valid <= 1'b1;
        packet_loans--;
        if (return_now > 0)
          return_now--;
      end
      ready_we <= 1'b0;
      if ($urandom_range(99) < write_percent) begin
        ready_we <= 1'b1;
        ready_index <= 8'($urandom_range(write_span - 1));
        ready_value <= $urandom_range(99) < 80;
        ready_loan <= $urandom_range(99) < loan_percent;
      end
    end
  end

  task automatic take_grant();
    int c;
    int e;
    c = grant_index;
    e = grant_engine;
    grants++;
    grant_log.push_back(c);
    if (e >= ENGINES || engine_state[e] != IDLE || !engine_idle[e])
      fail($sformatf("grant of context %0d to engine %0d, which is not idle", c, e));
    if (in_flight[c])
      fail($sformatf("context %0d granted while its transfer runs", c));
    if (!snap_ready[c])
      fail($sformatf("context %0d granted while not ready", c));
    if (snap_loan[c] != grant_loan)
      fail($sformatf("context %0d granted with loan flag %0d, expected %0d", c, grant_loan, snap_loan[c]));
    if (grant_loan && loans_in_use >= LOANS)
      fail($sformatf("context %0d granted a loan with none free", c));
    if (wait_grants[c] > WAIT_BOUND)
      fail($sformatf("context %0d waited %0d grants", c, wait_grants[c]));
    if (wait_grants[c] > max_wait)
      max_wait = wait_grants[c];
    for (int i = 0; i < CONTEXTS; i++) begin
      if (i == c || !eligible(i))
        wait_grants[i] = 0;
      else
        wait_grants[i]++;
    end
    in_flight[c] = 1'b1;
    if (grant_loan)
      loans_in_use++;
    engine_state[e] = RUN;
    engine_context[e] = c;
    engine_loan[e] = grant_loan;
    engine_fail[e] = $urandom_range(99) < fail_percent;
    engine_timer[e] = $urandom_range(run_max, run_min);
  endtask

  // Grants reach the bus only from a register loaded at the end of phase 0
  logic       last_grant_valid;
  logic [7:0] last_grant_index;
  always @(posedge clk) begin
    if (!reset && bus_step && (grant_valid != last_grant_valid || grant_index != last_grant_index))
      fail("grant output changed outside the end of phase 0");
    last_grant_valid <= grant_valid;
    last_grant_index <= grant_index;
  end

  // Stimulus tasks
  task automatic step(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic write_ready(input int c, input bit value, input bit loan);
    @(posedge clk);
    ready_we <= 1'b1;
    ready_index <= 8'(c);
    ready_value <= value;
    ready_loan <= loan;
    @(posedge clk);
    ready_we <= 1'b0;
  endtask

  task automatic start(input int seed);
    void'($urandom(seed));
    reset <= 1'b1;
    write_percent = 0;
    write_span = CONTEXTS;
    loan_percent = 0;
    run_min = 1;
    run_max = 1;
    fail_percent = 0;
    return_percent = 0;
    clear_percent = 100;
    engines_enabled = ENGINES;
    hold_finals = 1'b0;
    grant_log.delete();
    step(4);
    reset <= 1'b0;
    step(4);
  endtask

  task automatic drain();
    write_percent = 0;
    hold_finals = 1'b0;
    clear_percent = 100;
    return_percent = 100;
    step(400);
  endtask

  function automatic int count_log(input int c);
    int n = 0;
    foreach (grant_log[i])
      if (grant_log[i] == c)
        n++;
    return n;
  endfunction

  // Round robin: every context ready, engines back at once
  task automatic test_round_robin();
    start(1);
    engines_enabled = 0;
    for (int c = CONTEXTS - 1; c >= 0; c--)
      write_ready(c, 1'b1, 1'b0);
    step(6);
    grant_log.delete();
    engines_enabled = ENGINES;
    step(2 * 2 * 600);
    if (grant_log.size() < 512)
      fail($sformatf("round robin: only %0d grants", grant_log.size()));
    for (int k = 0; k < 512 && k < grant_log.size(); k++) begin
      int expected;
      expected = (k % 16) * 16 + (k / 16) % 16;
      if (grant_log[k] != expected)
        fail($sformatf("round robin: grant %0d to context %0d, expected %0d", k, grant_log[k], expected));
    end
    $display("round robin: %0d grants in order", grant_log.size());
  endtask

  // Case A: eight contexts need a loan and one loan is left
  task automatic test_case_a();
    int first;
    start(2);
    run_min = 10;
    run_max = 10;
    grant_log.delete();
    for (int c = 0; c < 3; c++)
      write_ready(200 + c, 1'b1, 1'b1);
    for (int n = 0; n < 100 && grant_log.size() < 3; n++)
      step(1);
    for (int c = 0; c < 3; c++)
      write_ready(200 + c, 1'b0, 1'b0);
    step(40);
    if (loans_in_use != 3 || packet_loans != 3 || engine_idle != '1)
      fail($sformatf("case A: %0d loans in use, %0d on packets before the test", loans_in_use, packet_loans));
    run_min = 20;
    run_max = 20;
    grant_log.delete();
    for (int k = 0; k < 8; k++)
      write_ready(k * 17 + 3, 1'b1, 1'b1);
    step(100);
    if (grant_log.size() != 1)
      fail($sformatf("case A: %0d grants with one loan left", grant_log.size()));
    for (int k = 0; k < 8; k++) begin
      int c = k * 17 + 3;
      if (count_log(c) == 0 && dut.busy_bits[c])
        fail($sformatf("case A: context %0d busy without a grant", c));
    end
    // Each loan that comes back lets exactly one more through
    for (int r = 0; r < 7; r++) begin
      return_now = 1;
      step(100);
      $display("case A: return %0d, grants %0d, loans %0d (design %0d), on packets %0d, busy %0d", r, grant_log.size(), loans_in_use, dut.loans_used, packet_loans, $countones(dut.busy_bits));
      if (grant_log.size() != r + 2)
        fail($sformatf("case A: %0d grants after %0d loans returned", grant_log.size(), r + 1));
    end
    for (int k = 0; k < 8; k++)
      if (count_log(k * 17 + 3) != 1)
        fail($sformatf("case A: context %0d granted %0d times", k * 17 + 3, count_log(k * 17 + 3)));
    $display("case A: %0d grants, one per loan", grant_log.size());
  endtask

  // Case B: one ready context and two idle engines. Cycle by cycle, stage
  // one must not see context 5 while its grant is issued, and the busy bit
  // must read 1 from the next cycle.
  int case_b_faults;
  bit case_b_issue;
  always @(posedge clk) begin
    if (!reset) begin
      if (case_b_issue && !dut.busy_bits[5])
        case_b_faults++;
      if (dut.issue && dut.hold_index == 8'd5 && dut.eligible[5])
        case_b_faults++;
      if (dut.hold_issuable && dut.hold_index == 8'd5 && dut.busy_bits[5])
        case_b_faults++;
      case_b_issue <= dut.issue && dut.hold_index == 8'd5 && !bus_down;
    end
  end

  task automatic test_case_b();
    case_b_faults = 0;
    start(3);
    run_min = 200;
    run_max = 200;
    engines_enabled = 2;
    step(6);
    grant_log.delete();
    write_ready(5, 1'b1, 1'b0);
    step(150);
    if (count_log(5) != 1)
      fail($sformatf("case B: context 5 granted %0d times while busy", count_log(5)));
    step(400);
    if (count_log(5) != 2)
      fail($sformatf("case B: context 5 granted %0d times after its write-back", count_log(5)));
    if (case_b_faults != 0)
      fail($sformatf("case B: %0d cycles with context 5 eligible or in the grant register while busy", case_b_faults));
    $display("case B: context 5 granted once per transfer");
  endtask

  // Random traffic with loans, failures and bus resets
  task automatic test_random(input int seed, input int cycles);
    start(seed);
    write_percent = 30;
    write_span = 64;
    loan_percent = 30;
    run_min = 1;
    run_max = 40;
    fail_percent = 20;
    return_percent = 5;
    clear_percent = 60;
    for (int n = 0; n < cycles / 2000; n++) begin
      step(2000);
      bus_reset_request = (n % 3 == 2);
    end
    drain();
    $display("random %0d: %0d grants, longest wait %0d grants", seed, grants, max_wait);
  endtask

  initial begin
    int timeout;
    test_round_robin();
    test_case_a();
    test_case_b();
    test_random(11, 40000);
    test_random(12, 40000);
    write_span = CONTEXTS;
    test_random(13, 20000);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
