// ============================================================================
// scan_shift_tb.sv : pattern shift through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS       = 16;
  parameter int PATTERN_BITS = 64;

  localparam real PERIOD_NS     = 5.0;
  localparam int  WARMUP_CYCLES = 4;
  localparam int  EXTRA_CYCLES  = 64;
  localparam int  PASSES        = 2;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic              core_clk       = 1'b0;
  logic              cfg_clk        = 1'b0;
  logic              core_rst_n     = 1'b1;
  logic              cfg_rst_n      = 1'b1;
  logic [191:0]      s_axis_tdata   = '0;
  logic [25:0]       s_axis_tuser   = '0;
  logic              s_axis_tvalid  = 1'b0;
  logic              s_axis_tready;
  logic [63:0]       upd_data;
  logic              upd_valid;
  logic              upd_ready      = 1'b0;
  logic [16:0]       s_axil_awaddr  = '0;
  logic              s_axil_awvalid = 1'b0;
  logic              s_axil_awready;
  logic [31:0]       s_axil_wdata   = '0;
  logic [3:0]        s_axil_wstrb   = '0;
  logic              s_axil_wvalid  = 1'b0;
  logic              s_axil_wready;
  logic [1:0]        s_axil_bresp;
  logic              s_axil_bvalid;
  logic              s_axil_bready  = 1'b0;
  logic [16:0]       s_axil_araddr  = '0;
  logic              s_axil_arvalid = 1'b0;
  logic              s_axil_arready;
  logic [31:0]       s_axil_rdata;
  logic [1:0]        s_axil_rresp;
  logic              s_axil_rvalid;
  logic              s_axil_rready  = 1'b0;
  logic              scan_en        = 1'b1;
  logic [CHAINS-1:0] scan_in        = '0;
  logic [CHAINS-1:0] scan_out;

  imb dut (.*);

  // Both clock pins toggle in one statement, as the tester drives them in
  // phase during shift. A continuous assign would put cfg_clk one delta
  // behind core_clk.
  always #(PERIOD_NS / 2) begin
    core_clk = !core_clk;
    cfg_clk  = core_clk;
  end

  // ==========================================================================
  // Expected chains
  // ==========================================================================

  int             expected_length [CHAINS];
  int             expected_invert [CHAINS];
  int             longest;
  int unsigned    seed;
  bit [63:0]      state;
  bit             pattern [PASSES][CHAINS][PATTERN_BITS];
  logic           stream  [CHAINS][];
  int             failures;

  function automatic bit next_bit();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[0];
  endfunction

  // Pattern bits that scan_out misses when the chain has the given length
  // and polarity
  function automatic int misses(int chain, int pass, int length, bit invert);
    int count = 0;
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++)
      if (stream[chain][bit_index + length - 1] !== (pattern[pass][chain][bit_index] ^ invert))
        count++;
    return count;
  endfunction

  function automatic string padded(string text);
    while (text.len() < 14)
      text = {text, " "};
    return text;
  endfunction

  function automatic int unknowns(int chain, int length);
    int count = 0;
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++)
      if ($isunknown(stream[chain][bit_index + length - 1]))
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  task automatic shift(int pass, int cycles);
    foreach (stream[chain])
      stream[chain] = new[cycles];
    @(negedge core_clk);
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[pass][chain][0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle + 1 < PATTERN_BITS ? pattern[pass][chain][cycle + 1] : 1'b0;
      end
    end
  endtask

  task automatic judge(int pass, int cycles, string label);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length = expected_length[chain];
      bit    invert = expected_invert[chain];
      string expected;
      string seen = "pattern not seen";
      bit    pass_chain;

      expected = length < 0 ? "no prediction" :
                 $sformatf("%0d %s", length, invert ? "inverted" : "true");
      pass_chain = length > 0 && length + PATTERN_BITS - 1 <= cycles
                   && misses(chain, pass, length, invert) == 0;

      // Where the pattern did arrive, for the report
      if (pass_chain)
        seen = expected;
      for (int seen_length = 1; !pass_chain && seen_length + PATTERN_BITS - 1 <= cycles; seen_length++)
        for (int seen_invert = 0; seen_invert < 2; seen_invert++)
          if (seen == "pattern not seen" && misses(chain, pass, seen_length, seen_invert) == 0)
            seen = $sformatf("%0d %s", seen_length, seen_invert ? "inverted" : "true");
      if (seen == "pattern not seen" && length > 0 && length + PATTERN_BITS - 1 <= cycles)
        seen = $sformatf("pattern not seen, %0d of %0d bits wrong at %0d, %0d unknown",
                         misses(chain, pass, length, invert), PATTERN_BITS, length,
                         unknowns(chain, length));

      $display("chain %2d  %s  expected %s  seen %s  %s",
               chain, padded(label), padded(expected), padded(seen), pass_chain ? "PASS" : "FAIL");
      if (!pass_chain)
        failures++;
    end
  endtask

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), expected_length[chain]))
        expected_length[chain] = -1;
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), expected_invert[chain]))
        expected_invert[chain] = 1'b0;
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // A distinct pseudo-random pattern for every chain and pass, so that a
    // chain offset by a cycle, inverted or fed from another chain shows.
    state = {32'h9e3779b9, seed} | 64'h1;
    for (int pass = 0; pass < PASSES; pass++)
      for (int chain = 0; chain < CHAINS; chain++)
        for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++)
          pattern[pass][chain][bit_index] = next_bit();

    failures = 0;
    if (longest == 0) begin
      $display("error: no chain length given");
      failures++;
    end else begin
      $display("shift at %.1f ns, %0d chains, %0d pattern bits, longest chain %0d",
               PERIOD_NS, CHAINS, PATTERN_BITS, longest);
      repeat (WARMUP_CYCLES) @(posedge core_clk);

      // Resets released first, so that the clock gates run on their test
      // enable alone, then asserted, because shift must not depend on them.
      for (int pass = 0; pass < PASSES; pass++) begin
        @(negedge core_clk);
        core_rst_n = pass == 0;
        cfg_rst_n  = pass == 0;
        shift(pass, longest + PATTERN_BITS + EXTRA_CYCLES);
        judge(pass, longest + PATTERN_BITS + EXTRA_CYCLES, pass == 0 ? "resets high" : "resets low");
      end
    end

    $display("cycles %0d, time %.1f us", int'($time / PERIOD_NS), $time / 1000.0);
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL");
      $error("%0d chain checks failed", failures);
    end else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
