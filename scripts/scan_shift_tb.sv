// Scan shift bench: shifts a pattern through every chain of a netlist and checks each scan output.
module scan_shift_tb;

  import scan_shift_setup::*;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0]       state = SEED;
  int                failures = 0;

  scan_shift_dut dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // Offset at which a chain's output follows its pattern, or -1
  function automatic int follows(int chain, int offset, logic invert);
    for (int cycle = offset; cycle < CYCLES; cycle++) begin
      if (seen[cycle][chain] !== (pattern[cycle - offset][chain] ^ invert)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    // PATTERN
    // Alternating bits for half the longest chain, then xorshift bits, so
    // that no shift of the pattern but the right one matches it.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < LONGEST / 2) begin
          pattern[cycle][chain] = (cycle + chain) % 2;
        end else begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          pattern[cycle][chain] = state[0];
        end
      end
    end

    // SHIFT
    // The input changes and the output is sampled on the falling edge.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      seen[cycle] = scan_out;
      scan_in = pattern[cycle];
      @(negedge clk);
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int unknown;
      int first_wrong;
      wrong = 0;
      unknown = 0;
      first_wrong = -1;
      for (int cycle = LENGTHS[chain]; cycle < CYCLES; cycle++) begin
        if ($isunknown(seen[cycle][chain])) begin
          unknown++;
        end
        if (seen[cycle][chain] !== (pattern[cycle - LENGTHS[chain]][chain] ^ INVERTS[chain])) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = cycle;
          end
        end
      end
      if (wrong == 0) begin
        $display("scan chain %0d: PASS, %0d bits out after %0d cycles, %s", chain,
                 CYCLES - LENGTHS[chain], LENGTHS[chain], INVERTS[chain] ? "inverted" : "true");
      end else begin
        int found;
        logic found_invert;
        found = -1;
        found_invert = 1'b0;
        for (int offset = 0; offset < CYCLES - 64 && found < 0; offset++) begin
          for (int invert = 0; invert < 2 && found < 0; invert++) begin
            if (follows(chain, offset, invert[0])) begin
              found = offset;
              found_invert = invert[0];
            end
          end
        end
        failures++;
        if (found >= 0) begin
          $display("scan chain %0d: FAIL, %0d wrong and %0d unknown bits from cycle %0d; the output follows the %s pattern after %0d cycles, expected %0d %s",
                   chain, wrong, unknown, first_wrong, found_invert ? "inverted" : "true", found,
                   LENGTHS[chain], INVERTS[chain] ? "inverted" : "true");
        end else begin
          $display("scan chain %0d: FAIL, %0d wrong and %0d unknown bits from cycle %0d; the output follows no shift of the pattern",
                   chain, wrong, unknown, first_wrong);
        end
      end
    end

    if (failures) begin
      $fatal(1, "scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $display("scan shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
