module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MARGIN_CYCLES = 100;
  // a match over fewer cycles than this could be chance, so no length is claimed from it
  localparam int MIN_WINDOW = 64;

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // every clock runs at the 10 ns shift period, the test access port is held in reset
`ifdef SCAN_TOP
  uop_cache dut (
    .clk       (shift_clk),
    .rst_n     (1'b0),
    .hclk      (shift_clk),
    .hresetn   (1'b0),
    .tck       (shift_clk),
    .trst_n    (1'b0),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  uop_bank dut (
    .clk       (shift_clk),
    .rst_n     (1'b0),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  always #5 shift_clk = ~shift_clk;

  int                length [CHAINS];
  bit                invert [CHAINS];
  logic [CHAINS-1:0] driven [];
  logic [CHAINS-1:0] seen [];
  int                cycles;

  function automatic bit aligned(int chain, int delay, bit polarity);
    logic [CHAINS-1:0] output_word;
    logic [CHAINS-1:0] input_word;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      output_word = seen[cycle];
      input_word = driven[cycle - delay];
      if (output_word[chain] !== (input_word[chain] ^ polarity))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int          longest;
    int          failures;
    int          value;
    bit [31:0]   state;

    // expected length and polarity of each chain, from the structural trace
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      invert[chain] = 1'b0;
      if ($value$plusargs($sformatf("length_%0d=%%d", chain), value))
        length[chain] = value;
      if ($value$plusargs($sformatf("invert_%0d=%%d", chain), value))
        invert[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = 2 * longest + MARGIN_CYCLES;
    if (longest == 0)
      cycles = 1000;
    state = 32'h1F2E3D4C;
    if ($value$plusargs("seed=%d", value))
      state = value;

    // xorshift pattern, one bit per chain and cycle, sampled just before each rising edge
    driven = new[cycles];
    seen = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      driven[cycle] = state[CHAINS-1:0];
    end
    $display("shifting %0d cycles into %0d chains", cycles, CHAINS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      seen[cycle] = scan_out;
      scan_in = driven[cycle];
      @(posedge shift_clk);
      @(negedge shift_clk);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int                unknown;
      int                first_unknown;
      string             found;
      string             polarity;
      logic [CHAINS-1:0] output_word;

      unknown = 0;
      first_unknown = -1;
      for (int cycle = length[chain] < 0 ? 0 : length[chain]; cycle < cycles; cycle++) begin
        output_word = seen[cycle];
        if ($isunknown(output_word[chain])) begin
          if (first_unknown < 0)
            first_unknown = cycle;
          unknown++;
        end
      end

      polarity = "true";
      if (invert[chain])
        polarity = "inverted";
      if (length[chain] >= 0 && unknown == 0 && aligned(chain, length[chain], invert[chain])) begin
        $display("chain %0d: shifts through %0d flops, output %s, as traced: PASS", chain, length[chain], polarity);
        continue;
      end

      failures++;
      found = "its output matches the pattern at no length";
      for (int delay = 0; delay <= cycles - MIN_WINDOW; delay++) begin
        if (aligned(chain, delay, 1'b0)) begin
          found = $sformatf("its output matches the pattern true at length %0d", delay);
          break;
        end
        if (aligned(chain, delay, 1'b1)) begin
          found = $sformatf("its output matches the pattern inverted at length %0d", delay);
          break;
        end
      end
      if (length[chain] < 0)
        $display("chain %0d: no traced length, %s: FAIL", chain, found);
      else
        $display("chain %0d: traced as %0d flops, output %s, but %s: FAIL", chain, length[chain], polarity, found);
      if (unknown > 0)
        $display("chain %0d: scan_out[%0d] is unknown in %0d cycles, first in cycle %0d", chain, chain, unknown,
                 first_unknown);
    end

    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
