// Shifts a random pattern into every scan chain and compares what leaves each chain's end
module scan_shifter #(
  parameter int CHAINS = 8
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  string check;
  int chains;
  int pattern_bits;
  int length [CHAINS];
  int invert [CHAINS];
  logic pattern [CHAINS][];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  // Expectations from the chain trace
  initial begin
    if (!$value$plusargs("check=%s", check))
      $fatal(1, "scan_shifter: no +check");
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "%s FAIL the trace gives %0d chains, the testbench has %0d", check, chains, CHAINS);
    if (!$value$plusargs("pattern_bits=%d", pattern_bits))
      $fatal(1, "%s FAIL no +pattern_bits", check);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        $fatal(1, "%s FAIL no length or inversion for chain %0d", check, chain);
      if (length[chain] < 1 || length[chain] >= pattern_bits)
        $fatal(1, "%s FAIL chain %0d of %0d flops against %0d pattern bits", check, chain, length[chain],
               pattern_bits);
      pattern[chain] = new[pattern_bits];
      for (int position = 0; position < pattern_bits; position++)
        pattern[chain][position] = $urandom_range(1);
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
  end

  // Shift
  // A bit driven at the falling edge of cycle n is taken by the first flop at the next rising edge, so
  // it is seen at scan_out at the falling edge of cycle n + length.
  initial begin
    int longest;
    int shortest;
    int index;
    logic expected;
    scan_in = '0;
    #1;
    longest = 0;
    shortest = pattern_bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      shortest = (length[chain] < shortest) ? length[chain] : shortest;
    end
    for (int cycle = 0; cycle < pattern_bits + longest; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle - length[chain];
        if (index >= 0 && index < pattern_bits) begin
          expected = pattern[chain][index] ^ invert[chain][0];
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0)
              first_wrong[chain] = index;
            wrong[chain]++;
          end
        end
        scan_in[chain] = (cycle < pattern_bits) ? pattern[chain][cycle] : 1'b0;
      end
    end

    // Verdict
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (wrong[chain] != 0) begin
          $display("chain %0d: %0d of %0d bits wrong, the first at bit %0d", chain, wrong[chain], pattern_bits,
                   first_wrong[chain]);
          failed++;
        end
      end
      if (failed == 0) begin
        $display("%s PASS %0d chains of %0d to %0d flops, %0d pattern bits each", check, CHAINS, shortest, longest,
                 pattern_bits);
      end else begin
        $display("%s FAIL %0d of %0d chains lose pattern bits", check, failed, CHAINS);
        $error("scan shift failed");
      end
    end
    $finish;
  end

endmodule
