// Properties of vhub_arbiter, with the clock unit's bus phase and a bus
// domain around it
module arbiter_props #(
  parameter bit FAIRNESS = 1'b0,
  parameter bit PROGRESS = 1'b0,
  parameter bit WRITES = 1'b0,
  parameter bit VOIDS = 1'b0,
  parameter bit STEPS = 1'b1
) (
  input logic       clk,
  input logic       reset,
  input logic       bus_reset,
  input logic       ready_we,
  input logic [7:0] ready_index,
  input logic       ready_value,
  input logic       ready_loan,
  input logic       busy_clear_valid,
  input logic [7:0] busy_clear_index,
  input logic       loan_return_valid,
  input logic [7:0] engine_idle_next
);

  localparam int ENGINES = 8;
  localparam int LOANS = 4;

  logic               bus_step;
  logic               bus_down;
  logic [ENGINES-1:0] engine_idle;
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

  // Reset in the first cycle
  logic started = 1'b0;
  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (reset);

  // Bus phase, bus reset state and engine flags as the clock unit and the
  // bus domain give them
  always_ff @(posedge clk) begin
    if (reset)
      bus_step <= 1'b0;
    else
      bus_step <= ~bus_step;
  end

  // A bus reset lasts at least 8 bus cycles, well short of the specification's
  // minimum
  logic [3:0] down_count;
  always_ff @(posedge clk) begin
    if (reset) begin
      bus_down <= 1'b1;
      down_count <= 4'd8;
    end else if (bus_step) begin
      if (down_count != 4'd0) begin
        bus_down <= 1'b1;
        down_count <= down_count - 4'd1;
      end else begin
        bus_down <= bus_reset;
        if (bus_reset && !bus_down)
          down_count <= 4'd7;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!bus_step)
      engine_idle <= engine_idle_next;
  end

  // A new grant is seen by the bus in phase 1, the cycle after the issue
  logic grant_seen;
  assign grant_seen = grant_valid && !bus_step;

  // Watched context, any fixed index
  logic [7:0] watch;
  always_ff @(posedge clk)
    watch <= watch;

  // Case B: the watched context is busy from the grant that the bus sees
  // until the final write-back of its engine or a bus reset
  logic watch_busy;
  always_ff @(posedge clk) begin
    if (reset || bus_down)
      watch_busy <= 1'b0;
    else if (grant_seen && grant_index == watch)
      watch_busy <= 1'b1;
    else if (busy_clear_valid && busy_clear_index == watch)
      watch_busy <= 1'b0;
  end

  always_comb begin
    if (started && !reset && busy_clear_valid && busy_clear_index == watch)
      assume (watch_busy && !(grant_seen && grant_index == watch));
  end

  always_comb begin
    if (started && !reset && grant_seen && grant_index == watch)
      assert (!watch_busy);
  end

  // Steps of the argument, each an invariant: the watched context is busy in
  // the design whenever the bus holds its grant, and it reaches the grant
  // register only from a stage-one result taken while it was not busy
  logic [3:0] watch_group;
  logic [3:0] watch_member;
  assign watch_group = watch[7:4];
  assign watch_member = watch[3:0];

  always_comb begin
    if (STEPS && started && !reset) begin
      if (watch_busy)
        assert (dut.busy_bits[watch]);
      if (grant_valid && !bus_step && grant_index == watch)
        assert (dut.busy_bits[watch]);
      if (dut.ready_to_run[watch])
        assert (!dut.busy_bits[watch]);
      if (!bus_step && dut.stage_valid[watch_group] && dut.stage_member[watch_group] == watch_member)
        assert (!dut.busy_bits[watch]);
      if (dut.hold_issuable && dut.hold_index == watch)
        assert (!dut.busy_bits[watch] && !watch_busy);
    end
  end

  // Every context: never both runnable and busy, and neither a stage-one
  // result nor the grant register names a busy context
  always_comb begin
    if (STEPS && started && !reset) begin
      assert ((dut.ready_to_run & dut.busy_bits) == '0);
      for (int g = 0; g < 16; g++)
        if (dut.stage_valid[g])
          assert (!dut.busy_bits[{4'(g), dut.stage_member[g]}]);
      if (dut.hold_issuable)
        assert (!dut.busy_bits[dut.hold_index]);
    end
  end

  // Case A: loans. Only loans held by queued packets come back through
  // loan_return_valid, so one is returned only while some loan is not with
  // an engine in flight.
  logic [3:0] engine_loans;
  always_comb begin
    engine_loans = 4'd0;
    for (int e = 0; e < ENGINES; e++)
      engine_loans = engine_loans + 4'(dut.engine_loan[e]);
  end

  always_comb begin
    if (started && !reset && loan_return_valid)
      assume ({1'b0, dut.loans_used} > engine_loans);
  end

  always_comb begin
    if (started && !reset) begin
      assert (dut.loans_used <= 3'(LOANS));
      assert (dut.loans_full == (dut.loans_used == 3'(LOANS)));
      assert (engine_loans <= {1'b0, dut.loans_used});
      if (dut.issue && dut.hold_loan)
        assert (!dut.loans_full);
    end
  end

  // Loans under a bus reset: the engines still holding one never outnumber
  // the cycles that the reset has left, so every loan is back before it ends
  logic [4:0] down_left;
  assign down_left = {down_count, 1'b0} + (bus_step ? 5'd1 : 5'd2);

  always_comb begin
    if (STEPS && started && !reset) begin
      assert (down_count <= 4'd8);
      if (down_count != 4'd0)
        assert (bus_down);
      if (bus_down)
        assert (5'(engine_loans) + 5'(!dut.bus_down_held) <= down_left);
    end
  end

  // Fairness, checked in its own task. From the first cycle in which the
  // watched context is eligible, and as long as it stays eligible (and
  // unwritten, unless WRITES is set), it sees at most 255 grants of other
  // contexts before its own:
  // at most 15 from its own group, and at most 15 from other groups before
  // each grant of its group. The budget below counts the grants still allowed
  // by the pointers, and each other grant uses one. A grant that was already
  // in the stages when the count started can raise the budget, but to at most
  // 254 (another group) or 239 (the watched group), so the sum still holds.
  logic       watch_eligible;
  logic       watch_written;
  logic       watch_issued;
  logic       calm;
  logic [1:0] calm_age;
  logic [8:0] others_granted;

  assign watch_eligible = dut.ready_bits[watch] && !dut.busy_bits[watch] && !(dut.loan_bits[watch] && dut.loans_full);
  assign watch_written = ready_we && ready_index == watch;
  assign watch_issued = dut.issue && dut.hold_index == watch;
  assign calm = watch_eligible && !(watch_written && !WRITES) && !watch_issued && !bus_down;

  always_ff @(posedge clk) begin
    if (reset || !calm)
      calm_age <= 2'd0;
    else if (calm_age != 2'd3)
      calm_age <= calm_age + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (reset || !calm)
      others_granted <= 9'd0;
    else if (dut.issue && others_granted != 9'd511)
      others_granted <= others_granted + 9'd1;
  end

  always_comb begin
    if (FAIRNESS && started && !reset)
      assert (others_granted <= 9'd255);
  end

  logic [3:0] pointer_w;
  logic [3:0] last_group;
  logic [3:0] member_distance;
  logic [3:0] group_distance;
  logic [8:0] budget;

  assign pointer_w = dut.group_pointer[watch_group];
  assign last_group = 4'(15 - $countones(dut.later_groups));
  assign member_distance = watch_member - pointer_w;
  assign group_distance = watch_group - last_group - 4'd1;
  assign budget = {1'b0, member_distance, 4'd0} + 9'(group_distance);

  // Steps: the stage-one result of the watched group lies between its
  // pointer and the watched context once the context was calm in the cycle
  // before, the grant register lies ahead of it once calm for two cycles, and
  // each grant of another context uses up part of the budget.
  always_comb begin
    if (FAIRNESS && STEPS && started && !reset) begin
      assert (dut.later_groups == (~16'd0 << last_group << 1));
      assert (dut.ready_to_run[watch] == watch_eligible);
      if (dut.hold_issuable)
        assert (dut.hold_group_onehot == (16'd1 << dut.hold_group) && dut.hold_member_onehot == (16'd1 << dut.hold_member));
      if (calm)
        assert (others_granted + budget <= 9'd255);
      if (calm_age != 2'd0 && !bus_step)
        assert (dut.stage_valid[watch_group] && 4'(dut.stage_member[watch_group] - pointer_w) <= member_distance);
      if (calm_age >= 2'd2 && dut.hold_issuable && dut.hold_group == watch_group)
        assert (4'(dut.hold_member - pointer_w) <= member_distance);
      if (calm_age >= 2'd2 && dut.hold_issuable && dut.hold_group != watch_group)
        assert (4'(dut.hold_group - last_group - 4'd1) < group_distance);
    end
  end

  // Progress: with an eligible context, a free engine and no ready writes, a
  // grant is issued within 4 cycles
  logic       quiet;
  logic [3:0] quiet_cycles;

  assign quiet = (|dut.ready_to_run) && !ready_we && (|(dut.idle_sample & ~dut.engine_active)) && !bus_down && !dut.issue;

  always_ff @(posedge clk) begin
    if (reset || !quiet)
      quiet_cycles <= 4'd0;
    else if (quiet_cycles != 4'd15)
      quiet_cycles <= quiet_cycles + 4'd1;
  end

  always_comb begin
    if (PROGRESS && started && !reset)
      assert (quiet_cycles <= 4'd4);
  end

  // Progress under ready writes. A write voids a grant only if it names the
  // context that stage two picks at a load (phase 1) in the cycle of the
  // write or in one of the next two. We count each such write once, at the
  // first load it meets while a context waits for a free engine, and the wait
  // may grow by 4 cycles for each one.
  logic       waiting;
  logic       pick_valid;
  logic [7:0] pick_index;
  logic       write_1_valid;
  logic [7:0] write_1_index;
  logic       write_1_counted;
  logic       write_2_valid;
  logic [7:0] write_2_index;
  logic       write_2_counted;
  logic       hit_0;
  logic       hit_1;
  logic       hit_2;
  logic [6:0] waiting_cycles;
  logic [4:0] waiting_writes;

  assign waiting = (|dut.ready_to_run) && (|(dut.idle_sample & ~dut.engine_active)) && !bus_down && !dut.issue;
  assign pick_valid = !bus_step && (|dut.stage_valid);
  assign pick_index = {dut.picked_group, dut.picked_member};

  assign hit_0 = waiting && pick_valid && ready_we && ready_index == pick_index;
  assign hit_1 = waiting && pick_valid && write_1_valid && !write_1_counted && write_1_index == pick_index;
  assign hit_2 = waiting && pick_valid && write_2_valid && !write_2_counted && write_2_index == pick_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_1_valid <= 1'b0;
      write_2_valid <= 1'b0;
    end else begin
      write_1_valid <= ready_we;
      write_2_valid <= write_1_valid;
    end
    write_1_index <= ready_index;
    write_1_counted <= hit_0;
    write_2_index <= write_1_index;
    write_2_counted <= write_1_counted || hit_1;
  end

  always_ff @(posedge clk) begin
    if (reset || !waiting) begin
      waiting_cycles <= 7'd0;
      waiting_writes <= 5'd0;
    end else begin
      if (waiting_cycles != 7'd127)
        waiting_cycles <= waiting_cycles + 7'd1;
      if (waiting_writes < 5'd28)
        waiting_writes <= waiting_writes + 5'(hit_0) + 5'(hit_1) + 5'(hit_2);
    end
  end

  always_comb begin
    if (VOIDS && started && !reset && waiting_writes < 5'd16)
      assert ({2'b00, waiting_cycles} <= 9'd4 + {2'b00, waiting_writes, 2'b00});
  end

endmodule
