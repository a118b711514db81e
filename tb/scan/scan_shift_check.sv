// ============================================================================
// scan_shift_check.sv
// Drives and checks a pattern through every scan chain
// ============================================================================

module scan_shift_check #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  int unsigned pattern_bits;
  int unsigned output_index [CHAINS];
  int unsigned chain_length [CHAINS];
  int unsigned invert [CHAINS];
  int unsigned errors [CHAINS];
  int unsigned first_error [CHAINS];
  int unsigned longest;
  int unsigned failed;
  bit          pattern [];

  initial begin
    scan_in = '0;

    // Chain table from +pattern, +outC, +lengthC and +invertC
    if (!$value$plusargs("pattern=%d", pattern_bits)) begin
      $fatal(1, "SCAN FAIL no +pattern");
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("out%0d=%%d", chain), output_index[chain])
          || !$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])
          || output_index[chain] >= CHAINS) begin
        $fatal(1, "SCAN FAIL chain %0d has no valid +out, +length and +invert", chain);
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
      errors[chain] = 0;
    end

    // One xorshift sequence per chain
    pattern = new[CHAINS * pattern_bits];
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9e37_79b9 * (chain + 1);
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain * pattern_bits + bit_index] = state[0];
      end
    end

    // Shift
    for (int cycle = 0; cycle < pattern_bits + longest; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < pattern_bits) ? pattern[chain * pattern_bits + cycle] : 1'b0;
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        logic expected;
        bit_index = cycle - int'(chain_length[chain]);
        if (bit_index >= 0 && bit_index < int'(pattern_bits)) begin
          expected = pattern[chain * pattern_bits + bit_index] ^ invert[chain][0];
          if (scan_out[output_index[chain]] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = bit_index;
            end
            errors[chain]++;
          end
        end
      end
    end

    // Verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits differ at output %0d, first bit %0d",
                 chain, errors[chain], pattern_bits, output_index[chain], first_error[chain]);
        failed++;
      end else begin
        $display("SCAN chain %0d: %0d bits back at output %0d after %0d cycles, invert %0d",
                 chain, pattern_bits, output_index[chain], chain_length[chain], invert[chain]);
      end
    end
    if (failed != 0) begin
      $fatal(1, "SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
