// ============================================================================
// scan_shift_tb.sv  Scan shift check of the routed netlist
// ============================================================================

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  CHAINS      = 16;
  localparam int  HCLK_CHAIN  = 15;
  localparam int  PERIOD_NS   = 10;
  localparam int  MARGIN      = 16;
  localparam int  MAX_CYCLES  = 4096;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  lipari_demap dut (
    .clk        (clk),
    .hclk       (hclk),
    .rst_n      (rst_n),
    .hresetn    (hresetn),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .hsel       (1'b0),
    .hready     (1'b1),
    .hwrite     (1'b0),
    .haddr      (12'd0),
    .hsize      (3'd0),
    .htrans     (2'd0),
    .hwdata     (32'd0),
    .hreadyout  (),
    .hresp      (),
    .hrdata     (),
    .sym_valid  (1'b0),
    .sym_sof    (1'b0),
    .sym_i      (12'd0),
    .sym_q      (12'd0),
    .sym_noise  (16'd0),
    .sym_modcod (8'd0),
    .llr_ready  (1'b1),
    .llr_valid  (),
    .llr_sof    (),
    .llr_eof    (),
    .llr_data   (),
    .llr_modcod ()
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks run in phase, so every chain shifts on the same edges. They
  // stop at the end, so the run ends without the simulator's own message.
  logic running;

  initial begin
    clk     = 1'b0;
    hclk    = 1'b0;
    running = 1'b1;
    while (running) begin
      #(PERIOD_NS / 2);
      clk  = ~clk;
      hclk = ~hclk;
    end
  end

  // ==========================================================================
  // Chain data
  // ==========================================================================

  int    reported  [CHAINS];
  int    found     [CHAINS];
  logic  inverting [CHAINS];
  logic  flush_ok  [CHAINS];
  logic  random_ok [CHAINS];
  int    cycles;

  logic [15:0] pattern [MAX_CYCLES];
  logic [15:0] seen    [MAX_CYCLES];

  // ==========================================================================
  // Shift
  // ==========================================================================

  // The output is sampled on the falling edge before new data is applied,
  // so sample k shows the bit applied chain-length cycles earlier.
  task automatic shift();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      scan_in     = pattern[cycle];
    end
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  logic [31:0] lfsr    [CHAINS];
  logic [15:0] zero_level;
  logic        expected;
  int          longest;
  int          failures;

  task automatic run_bench();
    rst_n     = 1'b1;
    hresetn   = 1'b1;
    scan_en   = 1'b1;
    scan_mode = 1'b1;
    scan_in   = '0;
    failures  = 0;

    // Reported chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), reported[chain])) begin
        $display("chain %0d: no length given", chain);
        reported[chain] = 0;
        failures++;
      end
      if (reported[chain] > longest) begin
        longest = reported[chain];
      end
      flush_ok[chain]  = 1'b1;
      random_ok[chain] = 1'b1;
      found[chain]     = -1;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES || longest == 0) begin
      $display("chain lengths out of range (longest %0d)", longest);
      $display("BENCH FAIL");
      return;
    end

    // Flush with zeros
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern[cycle] = '0;
    end
    shift();
    zero_level = seen[cycles - 1];
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = cycles - MARGIN; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] !== zero_level[chain]) begin
          flush_ok[chain] = 1'b0;
        end
      end
      inverting[chain] = zero_level[chain];
    end

    // Flush with ones and time the first change
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern[cycle] = '1;
    end
    shift();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (found[chain] < 0 && seen[cycle][chain] !== zero_level[chain]) begin
          found[chain] = cycle;
        end
        if (found[chain] >= 0 && seen[cycle][chain] !== ~zero_level[chain]) begin
          flush_ok[chain] = 1'b0;
        end
      end
      if (!flush_ok[chain]) begin
        found[chain] = -1;
      end
      if (found[chain] != reported[chain]) begin
        flush_ok[chain] = 1'b0;
      end
    end

    // Random pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[cycle][chain] = lfsr[chain][0];
      end
    end
    shift();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < reported[chain]) begin
          expected = 1'b1 ^ inverting[chain];
        end else begin
          expected = pattern[cycle - reported[chain]][chain] ^ inverting[chain];
        end
        if (seen[cycle][chain] !== expected) begin
          random_ok[chain] = 1'b0;
        end
      end
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %-4s  length %4s  report %4d  %-13s  flush %s  random %s  %s",
               chain, chain == HCLK_CHAIN ? "hclk" : "clk",
               found[chain] < 0 ? "none" : $sformatf("%0d", found[chain]), reported[chain],
               inverting[chain] ? "inverting" : "non-inverting",
               flush_ok[chain] ? "PASS" : "FAIL", random_ok[chain] ? "PASS" : "FAIL",
               flush_ok[chain] && random_ok[chain] ? "PASS" : "FAIL");
      if (!(flush_ok[chain] && random_ok[chain])) begin
        failures++;
      end
    end
    $display("%0d cycles a pattern, %0d of %0d chains failed", cycles, failures, CHAINS);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  endtask

  initial begin
    run_bench();
    running = 1'b0;
  end

endmodule
