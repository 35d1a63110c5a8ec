// ============================================================================
// scan_shift_tb.sv : shifts patterns through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  logic [CLOCKS-1:0] clock   = '0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "scan_harness.svh"

  localparam int CYCLES = 3 * MAX_LENGTH + 134;

  bit          sent [CHAINS][CYCLES];
  bit          seen [CHAINS][CYCLES];
  int          failures = 0;
  int          seed     = 1;
  logic [63:0] random_state;

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  function automatic bit random_bit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[32];
  endfunction

  function automatic bit pattern_bit(bit walking, int longest, int t);
    if (walking && t < 2 * longest + 33) return t == longest + 16;
    return random_bit();
  endfunction

  // --------------------------------------------------------------------------
  // Diagnosis
  // --------------------------------------------------------------------------

  // The lag and inversion under which everything a chain gave back matches
  function automatic string best_fit(int chain, int cycles);
    int limit;
    int errors;
    limit = 2 * CHAIN_LENGTH[chain] + 64;
    for (int lag = 0; lag <= limit && lag < cycles; lag++) begin
      for (int invert = 0; invert < 2; invert++) begin
        errors = 0;
        for (int t = lag; t < cycles && errors == 0; t++) begin
          if (seen[chain][t] != (sent[chain][t - lag] ^ invert[0])) errors++;
        end
        if (errors == 0) begin
          return $sformatf("output fits a chain of %0d flops%s", lag, invert[0] ? ", inverted" : "");
        end
      end
    end
    return $sformatf("no chain length up to %0d fits the output", limit);
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // A flush of zeros, one walking 1 and a random tail, each longer than the
  // longest chain that shifts, so the 1 leaves every chain alone and the tail
  // fills it. Inputs change and outputs are strobed at 40% of the period.
  task automatic shift(bit walking, logic [CLOCKS-1:0] active);
    string phase;
    int    longest;
    int    cycles;

    phase   = walking ? "alone" : "together";
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (active[CHAIN_CLOCK[chain]] && CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    cycles = walking ? 3 * longest + 134 : longest + 101;
    for (int t = 0; t < cycles; t++) begin
      #1.6;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        sent[chain][t] = pattern_bit(walking, longest, t);
        scan_in[chain] = sent[chain][t];
      end
      #0.4 clock = '0;
      #2.0 clock = active;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int errors;
      int first;
      if (!active[CHAIN_CLOCK[chain]]) continue;
      length = CHAIN_LENGTH[chain];
      errors = 0;
      first  = -1;
      for (int t = length; t < cycles; t++) begin
        if (seen[chain][t] != (sent[chain][t - length] ^ length[0])) begin
          if (first < 0) first = t;
          errors++;
        end
      end
      if (errors == 0) begin
        $display("SHIFT %s chain %0d PASS %0d flops, %0d cycles checked", phase, chain, length, cycles - length);
      end else begin
        failures++;
        $display("SHIFT %s chain %0d FAIL %0d of %0d cycles differ from the first at cycle %0d; %s",
                 phase, chain, errors, cycles - length, first, best_fit(chain, cycles));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Each clock alone first, so that a flop of another clock in a chain stops
  // it, then every clock together as the tester runs them
  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);

    for (int index = 0; index < CLOCKS; index++) begin
      shift(1'b1, CLOCKS'(1) << index);
    end
    shift(1'b0, '1);

    $display("SHIFT DONE failures %0d", failures);
    $finish;
  end

endmodule
