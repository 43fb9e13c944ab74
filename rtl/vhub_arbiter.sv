// Two-stage round-robin arbiter over the 256 context ready bits. Stage one
// finds the first eligible context at or after a pointer in each group of 16,
// and stage two picks the first group after the last granted one. The grant
// register is loaded at the end of bus phase 1 and its candidate is issued to
// the lowest idle engine in phase 0, or dropped, and only an issue moves the
// pointers, sets a busy bit or takes a loan. Stage one masks the context being
// issued until its busy bit is set. Ready writes are registered on entry, so
// a grant reflects every write up to the cycle before it, and a write to a
// context on its way through the stages voids its grant.
module vhub_arbiter #(
  parameter int DMA_ENGINES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   bus_step,
  input  logic                   bus_down,
  input  logic                   ready_we,
  input  logic [7:0]             ready_index,
  input  logic                   ready_value,
  input  logic                   ready_loan,
  input  logic                   busy_clear_valid,
  input  logic [7:0]             busy_clear_index,
  input  logic                   loan_return_valid,
  input  logic [DMA_ENGINES-1:0] engine_idle,
  output logic                   grant_valid,
  output logic [3:0]             grant_engine,
  output logic [7:0]             grant_index,
  output logic                   grant_loan
);

  localparam int GROUPS = 16;
  localparam int MEMBERS = 16;
  localparam int CONTEXTS = GROUPS * MEMBERS;

  // Context state
  logic [CONTEXTS-1:0] ready_bits;
  logic [CONTEXTS-1:0] loan_bits;
  logic [CONTEXTS-1:0] busy_bits;
  logic [CONTEXTS-1:0] write_mask;
  logic [CONTEXTS-1:0] ready_next;
  logic [CONTEXTS-1:0] loan_next;
  logic [CONTEXTS-1:0] busy_next;
  logic                full_next;
  logic [CONTEXTS-1:0] ready_to_run;
  logic [2:0]          loans_used;
  logic                loans_full;

  // Stage one
  logic [GROUPS-1:0]             issue_group;
  logic [CONTEXTS-1:0]           issue_mask;
  logic [CONTEXTS-1:0]           eligible;
  logic [GROUPS-1:0][3:0]        group_pointer;
  logic [GROUPS-1:0][3:0]        search_pointer;
  logic [GROUPS-1:0]             group_found;
  logic [GROUPS-1:0][3:0]        group_member;
  logic [GROUPS-1:0]             group_loan;
  logic [GROUPS-1:0]             stage_valid;
  logic [GROUPS-1:0][3:0]        stage_member;
  logic [GROUPS-1:0]             stage_loan;
  logic                          write_valid;
  logic [7:0]                    write_index;
  logic                          write_value;
  logic                          write_loan;
  logic                          older_valid;
  logic [7:0]                    older_index;

  // Stage two
  logic [GROUPS-1:0] later_groups;
  logic [3:0]        picked_group;
  logic [3:0]        picked_member;
  logic [GROUPS-1:0] stage_written;
  logic              picked_void;
  logic              picked_loan;

  // Grant register
  logic              hold_issuable;
  logic [3:0]        hold_group;
  logic [3:0]        hold_member;
  logic [GROUPS-1:0] hold_group_onehot;
  logic [MEMBERS-1:0] hold_member_onehot;
  logic [7:0]        hold_index;
  logic              hold_loan;

  // Issue
  logic [DMA_ENGINES-1:0] engine_active;
  logic [DMA_ENGINES-1:0] engine_loan;
  logic [DMA_ENGINES-1:0][7:0] engine_context;
  logic [DMA_ENGINES-1:0] idle_sample;
  logic [DMA_ENGINES-1:0] engine_free;
  logic [DMA_ENGINES-1:0] engine_lowest;
  logic [DMA_ENGINES-1:0] engine_pick;
  logic [3:0]             engine_number;
  logic                   issue;
  logic [CONTEXTS-1:0]    clear_mask;
  logic [DMA_ENGINES-1:0] engine_done;
  logic                   bus_down_held;
  logic                   returning;
  logic [DMA_ENGINES-1:0] engine_return;
  logic [3:0]             loans_kept;
  logic [3:0]             loans_next;

  // Lowest set bit of 16 as a binary tree of four merge levels, returning
  // {found, position, payload of that bit}. The payload rides through the same
  // muxes as the position, so nothing is decoded after the search.
  function automatic logic [10:0] lowest16(input logic [15:0] bits, input logic [15:0][5:0] payload);
    logic [15:0]      found;
    logic [15:0][3:0] position;
    logic [15:0][5:0] carried;
    found = bits;
    position = '0;
    carried = payload;
    for (int level = 0; level < 4; level++) begin
      for (int node = 0; node < (8 >> level); node++) begin
        if (found[2 * node]) begin
          position[node] = position[2 * node];
          carried[node] = carried[2 * node];
        end else begin
          position[node] = position[2 * node + 1] | 4'(1 << level);
          carried[node] = carried[2 * node + 1];
        end
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    lowest16 = {found[0], position[0], carried[0]};
  endfunction

  // Bits at or above a position
  function automatic logic [15:0] from_position(input logic [3:0] position);
    for (int i = 0; i < 16; i++)
      from_position[i] = (4'(i) >= position);
  endfunction

  function automatic logic [15:0] decode16(input logic [3:0] value);
    decode16 = 16'd1 << value;
  endfunction

  // Ready and loan flags from the context pipeline, registered on entry and
  // kept one more cycle for the void check of stage two
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      write_valid <= ready_we;
      older_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= ready_index;
    write_value <= ready_value;
    write_loan <= ready_loan;
    older_index <= write_index;
  end

  always_comb begin
    write_mask = '0;
    if (write_valid)
      write_mask[write_index] = 1'b1;
  end

  assign ready_next = (ready_bits & ~write_mask) | (write_mask & {CONTEXTS{write_value}});
  assign loan_next = (loan_bits & ~write_mask) | (write_mask & {CONTEXTS{write_loan}});

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_bits <= '0;
      loan_bits <= '0;
    end else begin
      ready_bits <= ready_next;
      loan_bits <= loan_next;
    end
  end

  // Ready, not busy and not waiting for a loan, registered from the next
  // state of each so that stage one starts from one flop per context
  always_ff @(posedge clk) begin
    if (reset)
      ready_to_run <= '0;
    else
      ready_to_run <= ready_next & ~busy_next & ~(loan_next & {CONTEXTS{full_next}});
  end

  // Stage one: eligible vector. The mask comes straight from the grant
  // register and gates one group at a time to keep its fanout at 16.
  assign issue_group = hold_group_onehot & {GROUPS{hold_issuable}};

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      for (int m = 0; m < MEMBERS; m++)
        issue_mask[g * MEMBERS + m] = issue_group[g] & hold_member_onehot[m];
  end

  assign eligible = ready_to_run & ~issue_mask;

  // Stage one: first eligible member at or after each group pointer. The group
  // being issued searches from its pointer as it will be after the issue, so a
  // context that became eligible behind the issued one cannot pull the
  // pointer back.
  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      search_pointer[g] = issue_group[g] ? hold_member + 4'd1 : group_pointer[g];
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [15:0]      members;
      logic [15:0][5:0] loans;
      logic [10:0]      upper;
      logic [10:0]      any;
      members = eligible[g * MEMBERS +: MEMBERS];
      for (int m = 0; m < MEMBERS; m++)
        loans[m] = 6'(loan_bits[g * MEMBERS + m]);
      upper = lowest16(members & from_position(search_pointer[g]), loans);
      any = lowest16(members, loans);
      group_found[g] = any[10];
      group_member[g] = upper[10] ? upper[9:6] : any[9:6];
      group_loan[g] = upper[10] ? upper[0] : any[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || bus_down)
      stage_valid <= '0;
    else
      stage_valid <= group_found;
  end

  always_ff @(posedge clk) begin
    stage_member <= group_member;
    stage_loan <= group_loan;
  end

  // Ready writes that stage one did not see: the one in the write register,
  // the one before it and the one arriving now
  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      stage_written[g] = (older_valid && older_index == {4'(g), stage_member[g]})
                         || (write_valid && write_index == {4'(g), stage_member[g]})
                         || (ready_we && ready_index == {4'(g), stage_member[g]});
  end

  // Stage two: first group after the last granted group
  always_comb begin
    logic [15:0][5:0] entries;
    logic [10:0]      upper;
    logic [10:0]      any;
    for (int g = 0; g < GROUPS; g++) begin
      entries[g] = {stage_member[g], stage_loan[g], stage_written[g]};
    end
    upper = lowest16(stage_valid & later_groups, entries);
    any = lowest16(stage_valid, entries);
    picked_group = upper[10] ? upper[9:6] : any[9:6];
    {picked_member, picked_loan, picked_void} = upper[10] ? upper[5:0] : any[5:0];
  end

  // Grant register, loaded at the end of bus phase 1 and valid in phase 0. It
  // is issuable when the candidate was not written since stage one, an engine
  // is free and a loan is left if it needs one. None of this can change
  // between the end of phase 1 and the issue.
  always_ff @(posedge clk) begin
    if (reset || bus_down || bus_step)
      hold_issuable <= 1'b0;
    else
      hold_issuable <= (|stage_valid) & ~picked_void & (|engine_free) & ~(picked_loan & full_next);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_group_onehot <= '0;
      hold_member_onehot <= '0;
    end else if (!bus_step) begin
      hold_group_onehot <= decode16(picked_group);
      hold_member_onehot <= decode16(picked_member);
    end
  end

  always_ff @(posedge clk) begin
    if (!bus_step) begin
      hold_group <= picked_group;
      hold_member <= picked_member;
      hold_loan <= picked_loan;
    end
  end

  assign hold_index = {hold_group, hold_member};

  // Engine for the next phase 0. Idle flags are sampled at the end of phase 0
  // and the pick is registered in phase 1, so the issue starts from registers.
  // An engine leaves idle only by taking one of our grants, which the engine
  // table already holds, so a sample one bus cycle old is safe.
  always_ff @(posedge clk) begin
    if (reset || bus_down)
      idle_sample <= '0;
    else if (bus_step)
      idle_sample <= engine_idle;
  end

  assign engine_free = idle_sample & ~engine_active;
  assign engine_lowest = engine_free & ~(engine_free - DMA_ENGINES'(1));

  always_ff @(posedge clk) begin
    if (reset || bus_down)
      engine_pick <= '0;
    else if (!bus_step)
      engine_pick <= engine_lowest;
  end

  always_comb begin
    engine_number = 4'd0;
    for (int e = 0; e < DMA_ENGINES; e++)
      if (engine_pick[e])
        engine_number = engine_number | 4'(e);
  end

  assign issue = hold_issuable & ~bus_down;

  // Pointers move past an issued grant only. Stage two keeps its pointer as
  // the mask of groups after the last granted one.
  always_ff @(posedge clk) begin
    if (reset) begin
      group_pointer <= '0;
      later_groups <= '0;
    end else if (issue) begin
      group_pointer[hold_group] <= hold_member + 4'd1;
      later_groups <= from_position(hold_group) & ~hold_group_onehot;
    end
  end

  // Busy vector
  always_comb begin
    clear_mask = '0;
    if (busy_clear_valid)
      clear_mask[busy_clear_index] = 1'b1;
  end

  assign busy_next = bus_down ? '0 : (busy_bits & ~clear_mask) | (issue_mask & {CONTEXTS{issue}});

  always_ff @(posedge clk) begin
    if (reset)
      busy_bits <= '0;
    else
      busy_bits <= busy_next;
  end

  // Engines in flight, each with the loan it holds until its final write-back
  always_comb begin
    for (int e = 0; e < DMA_ENGINES; e++)
      engine_done[e] = busy_clear_valid & engine_active[e] & (engine_context[e] == busy_clear_index);
  end

  // Under a bus reset the table is emptied from the second cycle on, one
  // loan a cycle, so a final write-back that meets the first cycle still
  // hands its loan to the queued packet.
  always_ff @(posedge clk) begin
    if (reset)
      bus_down_held <= 1'b0;
    else
      bus_down_held <= bus_down;
  end

  assign returning = bus_down & bus_down_held & (|engine_loan);
  assign engine_return = engine_loan & ~(engine_loan - DMA_ENGINES'(1));

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_active <= '0;
      engine_loan <= '0;
    end else if (bus_down && bus_down_held) begin
      engine_active <= '0;
      engine_loan <= engine_loan & ~engine_return;
    end else begin
      for (int e = 0; e < DMA_ENGINES; e++) begin
        if (issue && engine_pick[e]) begin
          engine_active[e] <= 1'b1;
          engine_loan[e] <= hold_loan;
        end else if (engine_done[e]) begin
          engine_active[e] <= 1'b0;
          engine_loan[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DMA_ENGINES; e++)
      if (issue && engine_pick[e])
        engine_context[e] <= hold_index;
  end

  // Loans: taken at the issue, returned by the context pipeline or by a bus
  // reset. The issue comes late, so it only picks between two precomputed
  // counts.
  assign loans_kept = {1'b0, loans_used} - 4'(loan_return_valid) - 4'(returning);

  assign loans_next = (issue && hold_loan) ? loans_kept + 4'd1 : loans_kept;
  assign full_next = (issue && hold_loan) ? (loans_kept == 4'(vhub_pkg::IN_LOANS - 1)) : (loans_kept == 4'(vhub_pkg::IN_LOANS));

  always_ff @(posedge clk) begin
    if (reset) begin
      loans_used <= 3'd0;
      loans_full <= 1'b0;
    end else begin
      loans_used <= loans_next[2:0];
      loans_full <= full_next;
    end
  end

  // Grant to the bus domain, loaded at the end of phase 0 only, also under a
  // bus reset (the issue is off then)
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
      grant_engine <= 4'd0;
      grant_index <= 8'd0;
      grant_loan <= 1'b0;
    end else if (bus_step) begin
      grant_valid <= issue;
      grant_engine <= engine_number;
      grant_index <= hold_index;
      grant_loan <= hold_loan;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      if (issue)
        assert (!busy_bits[hold_index]) else $error("arbiter: grant of busy context %0d", hold_index);
      if (hold_issuable)
        assert (bus_step) else $error("arbiter: grant register valid outside bus phase 0");
      if (issue && hold_loan)
        assert (!loans_full) else $error("arbiter: loan taken with none free");
      assert (loans_used <= 3'(vhub_pkg::IN_LOANS)) else $error("arbiter: %0d loans in use", loans_used);
      assert (!loans_next[3]) else $error("arbiter: loan returned with none in use");
      if (bus_down_held && !bus_down)
        assert (engine_loan == '0) else $error("arbiter: bus reset ended before the engine loans were returned");
    end
  end

endmodule
