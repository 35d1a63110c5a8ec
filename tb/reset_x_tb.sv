// ============================================================================
// reset_x_tb.sv : no unknown output after each reset
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  `include "reset_x_harness.svh"

  int edges [CLOCKS];

  for (genvar k = 0; k < CLOCKS; k++) begin : g_edges
    initial edges[k] = 0;
    always @(posedge clock[k]) edges[k] = edges[k] + 1;
  end

  // Outputs are sampled every 100 ps, which sees every clock phase
  always #0.1 if (checking) check_outputs();

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Asserted at once, held for the minimum number of its clock's rising
  // edges and released a quarter period after the last of them
  task automatic pulse_reset(int index);
    int      clock_index;
    int      start;
    clock_index = reset_clock(index);
    reset_n[index] = 1'b0;
    start = edges[clock_index];
    while (edges[clock_index] < start + RESET_CYCLES) #0.01;
    #(0.25 * clock_period(clock_index));
    reset_n[index] = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    realtime last_edge [RESETS];
    bit      waiting;

    // Every reset together from an unknown state
    reset_n = '0;
    if (SKIPPED >= 0) reset_n[SKIPPED] = 1'b1;
    foreach (last_edge[index]) last_edge[index] = -1.0;
    waiting = 1'b1;
    while (waiting) begin
      #0.01;
      waiting = 1'b0;
      for (int index = 0; index < RESETS; index++) begin
        if (index == SKIPPED || reset_n[index]) continue;
        waiting = 1'b1;
        if (last_edge[index] < 0.0 && edges[reset_clock(index)] >= RESET_CYCLES) last_edge[index] = $realtime;
        if (last_edge[index] >= 0.0 && $realtime >= last_edge[index] + 0.25 * clock_period(reset_clock(index))) begin
          reset_n[index] = 1'b1;
        end
      end
    end
    checking = 1'b1;
    $display("RESET together, all released by %0.3f ns", $realtime);
    #400.0;

    // Each reset alone, at points spread over its clock
    for (int index = 0; index < RESETS; index++) begin
      if (index == SKIPPED) continue;
      #(37.0 + 1.13 * index);
      $display("RESET %s alone from %0.3f ns", reset_name(index), $realtime);
      pulse_reset(index);
      #400.0;
    end

    checking = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("OUTPUT %s %0d unknown samples, first at %0.3f ns, %0d while qualified, %0d rises",
               output_name(index), unknown_samples[index], first_unknown[index],
               unknown_while_qualified[index], rises[index]);
    end
    $display("RESET_X DONE at %0.3f ns", $realtime);
    $finish;
  end

endmodule
