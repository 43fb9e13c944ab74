// Waits of the engine burst requests at the AXI manager, bound in by make -C tb disposition only
module vhub_tb_wait_probe #(
  parameter int ENGINES = 4
) (
  input logic               clk,
  input logic               reset,
  input logic [ENGINES-1:0] burst_valid,
  input logic [ENGINES-1:0] burst_ready,
  input logic [ENGINES-1:0] burst_write
);

  // Waits of 0 to 7 cycles each have a bin, longer ones share the last
  localparam int BINS = 9;

  // Index: engine, direction (0 IN, 1 OUT), request (0 first burst, 1 second burst)
  int count[ENGINES][2][2][BINS];
  int longest[ENGINES][2][2];
  bit open[ENGINES];
  bit second[ENGINES];
  int waited[ENGINES];
  bit valid_before[ENGINES];
  bit taken_before[ENGINES];

  initial
    for (int e = 0; e < ENGINES; e++) begin
      open[e] = 0;
      second[e] = 0;
      waited[e] = 0;
      valid_before[e] = 0;
      taken_before[e] = 0;
      for (int d = 0; d < 2; d++)
        for (int r = 0; r < 2; r++) begin
          longest[e][d][r] = 0;
          for (int b = 0; b < BINS; b++)
            count[e][d][r][b] = 0;
        end
    end

  // A request opens on a rising burst_valid, or on the cycle after a handshake that left
  // burst_valid high (the second burst at a 4 KB boundary)
  always @(posedge clk)
    for (int e = 0; e < ENGINES; e++) begin
      if (reset) begin
        open[e] = 0;
        valid_before[e] = 0;
        taken_before[e] = 0;
      end else begin
        if (burst_valid[e] && !open[e]) begin
          open[e] = 1;
          second[e] = valid_before[e] && taken_before[e];
          waited[e] = 0;
        end
        if (open[e]) begin
          if (burst_ready[e]) begin
            int direction;
            int request;
            direction = int'(burst_write[e]);
            request = int'(second[e]);
            count[e][direction][request][(waited[e] < BINS - 1) ? waited[e] : BINS - 1]++;
            if (waited[e] > longest[e][direction][request])
              longest[e][direction][request] = waited[e];
            open[e] = 0;
          end else begin
            waited[e]++;
          end
        end
        valid_before[e] = burst_valid[e];
        taken_before[e] = burst_ready[e];
      end
    end

  final begin
    string line;
    $display("burst waits: bus cycles from request to burst_ready, counts for 0 1 2 3 4 5 6 7 8+ cycles");
    for (int e = 0; e < ENGINES; e++)
      for (int d = 0; d < 2; d++)
        for (int r = 0; r < 2; r++) begin
          line = $sformatf("burst waits: engine %0d %s %s:", e, (d == 0) ? "IN " : "OUT", (r == 0) ? "first " : "second");
          for (int b = 0; b < BINS; b++)
            line = {line, $sformatf(" %0d", count[e][d][r][b])};
          $display("%s, longest %0d", line, longest[e][d][r]);
        end
  end

endmodule
