// ============================================================================
// psa_scan_tb.sv : scan shift through every chain of one level
// ============================================================================

`timescale 1ns/1ps

module psa_scan_tb;

  `include "scan_chains.svh"

  // Zeros, ones, then a pseudo-random stream, each block longer than any
  // chain, so that every chain is flushed with both constants and every
  // random bit is seen at the far end.
  localparam int MARGIN = 64;
  localparam int BLOCK  = LONGEST + MARGIN;
  localparam int CYCLES = 3 * BLOCK + LONGEST;

  // --------------------------------------------------------------------------
  // Clocks and level
  // --------------------------------------------------------------------------

  logic                 clk     = 1'b0;
  logic                 reg_clk = 1'b0;
  logic                 scan_en = 1'b1;
  logic [SCAN_BITS-1:0] scan_in = '0;
  logic [SCAN_BITS-1:0] scan_out;

  always #2.5 clk     = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  scan_dut u_dut (
    .clk      (clk),
    .reg_clk  (reg_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  bit stream [CHAINS][CYCLES];

  function automatic bit [31:0] xorshift (bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit [31:0] state = 32'h9e37_79b9 ^ (chain + 1) * 32'h0101_0101;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = xorshift(state);
        if (cycle < BLOCK)
          stream[chain][cycle] = 1'b0;
        else if (cycle < 2 * BLOCK)
          stream[chain][cycle] = 1'b1;
        else
          stream[chain][cycle] = state[31];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  int mismatches [CHAINS];
  int unknowns   [CHAINS];
  int first_bad  [CHAINS];

  // Inputs change and outputs are sampled on the falling edge. A bit driven
  // before rising edge n leaves the last stage after edge n + length - 1.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      first_bad[chain] = -1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      // A line every 500 cycles shows how far a run that does not end got.
      if (cycle % 500 == 0)
        $display("shift cycle %0d of %0d", cycle, CYCLES);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!CHAIN_TRACED[chain])
          continue;
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic actual;
          logic expected;
          actual   = scan_out[CHAIN_OUT[chain]];
          expected = stream[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
          if ($isunknown(actual))
            unknowns[chain]++;
          else if (actual !== expected)
            mismatches[chain]++;
          if (actual !== expected && first_bad[chain] < 0)
            first_bad[chain] = cycle;
        end
        scan_in[CHAIN_IN[chain]] = stream[chain][cycle];
      end
    end

    report();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  function automatic string pad (string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  task automatic report ();
    int failed = 0;
    $display("%s%s%s flops  %sresult", pad("level", 14), pad("chain", 7), pad("clock", 9), pad("polarity", 10));
    for (int chain = 0; chain < CHAINS; chain++) begin
      string result;
      if (!CHAIN_TRACED[chain])
        result = {"FAIL (not traced: ", CHAIN_NOTE[chain], ")"};
      else if (mismatches[chain] || unknowns[chain])
        result = $sformatf("FAIL (%0d wrong, %0d unknown, first at cycle %0d)",
                           mismatches[chain], unknowns[chain], first_bad[chain]);
      else if (CHAIN_NOTE[chain] != "")
        result = {"PASS (", CHAIN_NOTE[chain], ")"};
      else
        result = "PASS";
      if (result.substr(0, 3) == "FAIL")
        failed++;
      $display("%s%s%s%6d  %s%s", pad(LEVEL, 14), pad($sformatf("%0d", CHAIN_IN[chain]), 7),
               pad(CHAIN_CLOCK[chain], 9), CHAIN_LENGTH[chain],
               pad(CHAIN_INVERTED[chain] ? "inverted" : "true", 10), result);
    end
    if (failed) begin
      $error("scan shift %s: FAIL (%0d of %0d chains, %0d cycles)", LEVEL, failed, CHAINS, CYCLES);
    end else begin
      $display("scan shift %s: PASS (%0d chains, %0d cycles)", LEVEL, CHAINS, CYCLES);
    end
  endtask

endmodule
