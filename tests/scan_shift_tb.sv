// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;
`ifdef SCAN_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 2;
`endif
  localparam int PATTERN_BITS = 64;
  localparam real PERIOD = 10.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  int                invert [CHAINS];
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int                misses [CHAINS];
  int                longest;
  int                total_misses;

  // Run the netlist in shift mode, both clocks from the tester and the resets inactive
`ifdef SCAN_TOP
  muhabura_xpt dut (
    .core_clk   (clk),
    .hclk       (clk),
    .core_rst_n (1'b1),
    .hresetn    (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  xpt_partition dut (
    .core_clk  (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // Compare a chain output after a shift clock and count the misses
  task automatic expect_out(int chain, int clock, logic expected, string phase);
    if (scan_out[chain] !== expected) begin
      if (misses[chain] < 4)
        $display("FAIL chain %0d: %s clock %0d, scan_out is %b, expected %b", chain, phase, clock,
                 scan_out[chain], expected);
      misses[chain]++;
    end
  endtask

  initial begin
    logic [31:0] lfsr;
    int          given_length;
    int          given_invert;

    // Read the chain lengths and polarities that the tracer found
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), given_invert)) begin
        $display("SCAN SHIFT FAIL: no length or polarity given for chain %0d", chain);
        $finish;
      end
      length[chain] = given_length;
      invert[chain] = given_invert;
      if (length[chain] > longest)
        longest = length[chain];
      misses[chain] = 0;
    end

    // Build a walking one, a walking zero and a pseudo-random tail for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        if (bit_index < 8)
          pattern[chain][bit_index] = (bit_index == 0);
        else if (bit_index < 16)
          pattern[chain][bit_index] = (bit_index != 12);
        else
          pattern[chain][bit_index] = lfsr[0];
      end
    end

    // Flush zeros and expect each chain output unknown until its last flop is loaded
    $display("Flushing %0d chains with zeros for %0d clocks", CHAINS, longest + 2);
    for (int clock = 1; clock <= longest + 2; clock++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        expect_out(chain, clock, clock >= length[chain] ? 1'(invert[chain]) : 1'bx, "flush");
    end

    // Shift the pattern. Bit b leaves after clock b + length, inverted once for each inversion in the chain.
    $display("Shifting a %0d-bit pattern through every chain for %0d clocks", PATTERN_BITS,
             longest + PATTERN_BITS + 2);
    for (int clock = 1; clock <= longest + PATTERN_BITS + 2; clock++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = clock <= PATTERN_BITS ? pattern[chain][clock-1] : 1'b0;
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = clock - length[chain];
        expect_out(chain, clock,
                   1'(invert[chain]) ^ (position >= 0 && position < PATTERN_BITS ? pattern[chain][position] : 1'b0),
                   "pattern");
      end
    end

    // Report each chain
    total_misses = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_misses += misses[chain];
      $display("%s chain %0d: %0d flops, %0d misses, %0s", misses[chain] == 0 ? "PASS" : "FAIL", chain,
               length[chain], misses[chain], invert[chain] ? "inverting" : "not inverting");
    end
    if (total_misses == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD * 1000000);
    $display("SCAN SHIFT FAIL: watchdog");
    $finish;
  end
endmodule
