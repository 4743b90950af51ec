`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS  = 2;
  parameter int LONGEST = 2048;
  parameter int EXTRA   = 16;
  parameter int SEED    = 1;

  localparam int CYCLES = 2 * LONGEST + EXTRA + 4;
  localparam realtime PERIOD = 10.0;

  logic              clk = 1'b0;
  logic              hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift clocks at 100 MHz, in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) hclk = ~hclk;

  scan_shift_dut u_dut (
    .clk      (clk),
    .hclk     (hclk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // CHAIN SETTINGS
  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];

  // PATTERN
  // A xorshift generator for each chain; bits past length + EXTRA stay random too
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state;
      state = 32'h9E37_79B9 ^ (32'(SEED) * 32'h0101_0101) ^ (32'(chain + 1) << 16);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[7];
      end
    end
  endfunction

  // The first lag at which the output repeats the pattern, or 0
  function automatic int found_lag(int chain, bit inverted);
    for (int lag = 1; lag + length[chain] + EXTRA <= CYCLES; lag++) begin
      bit match;
      match = 1'b1;
      for (int bit_index = 0; bit_index < length[chain] + EXTRA && match; bit_index++) begin
        match = (seen[chain][bit_index + lag] == (pattern[chain][bit_index] ^ inverted));
      end
      if (match) begin
        return lag;
      end
    end
    return 0;
  endfunction

  initial begin
    int failed;
    failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "no +invert%0d", chain);
      end
      if (length[chain] > LONGEST) begin
        $fatal(1, "chain %0d: length %0d over LONGEST %0d", chain, length[chain], LONGEST);
      end
    end
    make_patterns();

    // SHIFT
    // Inputs change and outputs are read at the falling edge, half a period from either capture
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // CHECK
    // Bit n enters before edge n and leaves the last flop after edge n + length - 1, so it is read
    // at the falling edge of cycle n + length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first_wrong;
      int lag;
      int other_lag;
      wrong = 0;
      first_wrong = -1;
      for (int bit_index = 0; bit_index < length[chain] + EXTRA; bit_index++) begin
        if (seen[chain][bit_index + length[chain]] != (pattern[chain][bit_index] ^ invert[chain])) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = bit_index;
          end
        end
      end
      if (wrong == 0) begin
        $display("SCAN chain %0d PASS: %0d bits after %0d cycles, %0s", chain, length[chain] + EXTRA,
                 length[chain], invert[chain] ? "inverted" : "not inverted");
      end else begin
        failed++;
        lag = found_lag(chain, invert[chain]);
        other_lag = found_lag(chain, !invert[chain]);
        $display("SCAN chain %0d FAIL: %0d of %0d bits wrong (first at bit %0d) for length %0d; pattern seen %0s",
                 chain, wrong, length[chain] + EXTRA, first_wrong, length[chain],
                 lag > 0 ? $sformatf("after %0d cycles with the expected polarity", lag)
                         : (other_lag > 0 ? $sformatf("after %0d cycles with the other polarity", other_lag)
                                          : "at no lag"));
      end
    end

    if (failed > 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule
