// ============================================================================
// lipari_demap_gates_tb.sv  Clock gates of the SRAM banks and tracker
// ============================================================================

module lipari_demap_gates_tb;

  // The delays below need picoseconds, which the simulator's default unit
  // would round away
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int          CLK_PERIOD_PS  = 1000;
  localparam int          HCLK_PERIOD_PS = 4000;

  // A frame symbol counts as in flight for twice the latency to the packer,
  // so that a stage added to the pipeline needs no change here
  localparam int          FLIGHT_CYCLES  = 40;

  localparam int          JUDGE_FROM     = 8;
  localparam int          RESET_SETTLE   = 8;
  localparam int          MAX_ERRORS     = 10;
  localparam int          FRAMES         = 2;
  localparam longint      TIMEOUT_CYCLES = 120000;
  localparam longint      WATCHDOG_CYCLES = 200000;

  localparam logic [7:0]  CODE_QPSK      = 8'd16;
  localparam logic [7:0]  CODE_256APSK   = 8'd204;
  localparam int          SYMBOLS_QPSK   = 32400;
  localparam int          SYMBOLS_256    = 8100;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic         sym_valid;
  logic         sym_sof;
  logic [11:0]  sym_i;
  logic [11:0]  sym_q;
  logic [7:0]   sym_modcod;
  logic [15:0]  sym_noise;
  logic         llr_valid;
  logic         llr_ready;
  logic [119:0] llr_data;
  logic         llr_sof;
  logic         llr_eof;
  logic [7:0]   llr_modcod;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  assign hready = hreadyout;

  lipari_demap dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .sym_valid  (sym_valid),
    .sym_sof    (sym_sof),
    .sym_i      (sym_i),
    .sym_q      (sym_q),
    .sym_modcod (sym_modcod),
    .sym_noise  (sym_noise),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr_data   (llr_data),
    .llr_sof    (llr_sof),
    .llr_eof    (llr_eof),
    .llr_modcod (llr_modcod),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_PS / 2 * 1ps) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(1300ps);
    forever #(HCLK_PERIOD_PS / 2 * 1ps) hclk = ~hclk;
  end

  // ==========================================================================
  // Run state
  // ==========================================================================

  int     errors            = 0;
  bit     judged            = 0;
  longint release_edge      = -1;
  longint last_symbol_edge  = -1000;
  bit     frame_symbol      = 0;
  int     frames_out        = 0;
  longint still_cycles      = 0;

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  function automatic longint edge_now();
    return (now_ps() - CLK_PERIOD_PS / 2) / CLK_PERIOD_PS;
  endfunction

  function automatic bit at_clk_rise();
    return clk === 1'b1 && now_ps() % CLK_PERIOD_PS == CLK_PERIOD_PS / 2;
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("%s (%0d ps, clk edge %0d)", message, now_ps(), edge_now());
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // The pipeline gates are judged once the core has left reset
  function automatic bit core_judged();
    return judged && release_edge >= 0 && edge_now() - release_edge > RESET_SETTLE;
  endfunction

  function automatic bit in_flight();
    return edge_now() - last_symbol_edge <= FLIGHT_CYCLES;
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b1 && release_edge < 0)
      release_edge = edge_now();
    if (rst_n === 1'b1 && sym_valid === 1'b1 && frame_symbol)
      last_symbol_edge = edge_now();
    if (llr_valid === 1'b1 && llr_ready === 1'b1 && llr_eof === 1'b1)
      frames_out++;
  end

  // ==========================================================================
  // SRAM bank clocks
  // ==========================================================================

  localparam int BANKS = 24;

  longint bank_enabled [BANKS];
  longint bank_idle [BANKS];

  function automatic string bank_name(int index);
    return $sformatf("band %0d bank %0d clock", index / 12, index % 12);
  endfunction

  // A bank is accessed at a clk edge where its macro's chip enable is high.
  // Its clock must rise at exactly those edges, and be low otherwise.
  for (genvar band = 0; band < 2; band++) begin : g_band
    for (genvar bank = 0; bank < 12; bank++) begin : g_bank

      localparam int INDEX = 12 * band + bank;

      wire   gated  = dut.u_buffers.g_band[band].g_bank[bank].u_bank.u_macro.clk;
      wire   access = dut.u_buffers.g_band[band].g_bank[bank].u_bank.u_macro.ce_in;
      string name;
      bit    accessed;

      initial begin
        name                = bank_name(INDEX);
        bank_enabled[INDEX] = 0;
        bank_idle[INDEX]    = 0;
      end

      always @(posedge gated)
        if (judged && !at_clk_rise())
          fail($sformatf("%s rises away from a rising edge of clk", name));

      always @(posedge clk) begin
        accessed = (access === 1'b1);
        #(CLK_PERIOD_PS / 4 * 1ps);
        if (judged) begin
          if (accessed && gated !== 1'b1)
            fail($sformatf("%s is %b in a cycle with an access", name, gated));
          else if (!accessed && gated !== 1'b0)
            fail($sformatf("%s is %b in a cycle without an access", name, gated));
          if (accessed)
            bank_enabled[INDEX]++;
          else
            bank_idle[INDEX]++;
        end
        #(CLK_PERIOD_PS / 2 * 1ps);
        if (judged && gated !== 1'b0)
          fail($sformatf("%s is %b while clk is low", name, gated));
      end

    end
  end

  // ==========================================================================
  // Tracker and candidate array clocks
  // ==========================================================================

  localparam int PIPELINE_CLOCKS = 3;

  wire [PIPELINE_CLOCKS-1:0] pipeline_clock = {
    dut.u_datapath.u_candidates.u_pipe_gate.gated_clk,
    dut.u_datapath.u_tracker.u_state_gate.gated_clk,
    dut.u_datapath.u_tracker.u_pipe_gate.gated_clk
  };

  string pipeline_name [PIPELINE_CLOCKS] = '{
    "tracker pipeline clock",
    "tracker state clock",
    "candidate array clock"
  };

  longint pipeline_pulses [PIPELINE_CLOCKS];

  for (genvar index = 0; index < PIPELINE_CLOCKS; index++) begin : g_pipeline

    initial pipeline_pulses[index] = 0;

    always @(posedge pipeline_clock[index]) begin
      if (judged && !at_clk_rise())
        fail($sformatf("%s rises away from a rising edge of clk", pipeline_name[index]));
      if (core_judged()) begin
        pipeline_pulses[index]++;
        if (!in_flight())
          fail($sformatf("%s pulses with no symbol in flight", pipeline_name[index]));
      end
    end

    always @(negedge clk)
      if (judged && pipeline_clock[index] !== 1'b0)
        fail($sformatf("%s is %b while clk is low", pipeline_name[index], pipeline_clock[index]));

  end

  always @(posedge clk) begin
    #(CLK_PERIOD_PS / 4 * 1ps);
    if (core_judged() && !in_flight()) begin
      still_cycles++;
      for (int index = 0; index < PIPELINE_CLOCKS; index++)
        if (pipeline_clock[index] !== 1'b0)
          fail($sformatf("%s is %b with no symbol in flight", pipeline_name[index], pipeline_clock[index]));
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int stall_left = 0;

  // llr_ready low in bursts of up to 64 cycles
  always @(negedge clk) begin
    if (stall_left == 0 && $urandom_range(99) < 3)
      stall_left = $urandom_range(1, 64);
    llr_ready = (stall_left == 0);
    if (stall_left > 0)
      stall_left--;
  end

  task automatic drive_idle(int count);
    repeat (count) begin
      @(negedge clk);
      sym_valid    = 1'b0;
      frame_symbol = 0;
      sym_sof      = 1'($urandom);
      sym_i        = 12'($urandom);
      sym_q        = 12'($urandom);
    end
  endtask

  task automatic drive_symbol(bit in_frame, bit sof, logic [7:0] code);
    @(negedge clk);
    sym_valid    = 1'b1;
    frame_symbol = in_frame;
    sym_sof      = sof;
    sym_i        = 12'($urandom);
    sym_q        = 12'($urandom);
    sym_modcod   = sof ? code : 8'($urandom);
    sym_noise    = sof ? 16'h1C80 : 16'($urandom);
  endtask

  // Symbols outside any frame, which the core ignores
  task automatic send_loose(int count);
    repeat (count) begin
      drive_symbol(0, 0, 8'd0);
      drive_idle($urandom_range(0, 3));
    end
  endtask

  // A frame of the given length with short gaps, and one gap in its middle
  // long enough for the pipeline to empty
  task automatic send_frame(logic [7:0] code, int symbols);
    for (int s = 0; s < symbols; s++) begin
      drive_symbol(1, s == 0, code);
      if (s == symbols / 2)
        drive_idle(2 * FLIGHT_CYCLES);
      else if ($urandom_range(99) < 2)
        drive_idle($urandom_range(1, 3));
    end
    drive_idle(1);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    longint limit;

    rst_n      = 1'b0;
    hresetn    = 1'b0;
    sym_valid  = 1'b0;
    sym_sof    = 1'b0;
    sym_i      = '0;
    sym_q      = '0;
    sym_modcod = '0;
    sym_noise  = '0;
    llr_ready  = 1'b1;
    hsel       = 1'b0;
    haddr      = '0;
    htrans     = 2'b00;
    hwrite     = 1'b0;
    hsize      = 3'd2;
    hwdata     = '0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;

    repeat (JUDGE_FROM) @(posedge clk);
    judged = 1;
    repeat (8) @(posedge hclk);
    #(1.1ns);
    hresetn = 1'b1;
    repeat (20) @(posedge clk);
    #(0.4ns);
    rst_n = 1'b1;
    repeat (100) @(posedge clk);

    send_loose(20);
    drive_idle(100);
    send_frame(CODE_256APSK, SYMBOLS_256);
    drive_idle(300);
    send_loose(10);
    send_frame(CODE_256APSK, 1000);
    send_frame(CODE_QPSK, SYMBOLS_QPSK);

    limit = edge_now() + TIMEOUT_CYCLES;
    while (frames_out < FRAMES && edge_now() < limit)
      @(posedge clk);
    drive_idle(200);

    // Every watched clock seen enabled and still
    if (frames_out != FRAMES)
      fail($sformatf("%0d of %0d frames left llr_", frames_out, FRAMES));
    if (still_cycles == 0)
      fail("no cycle without a symbol in flight was judged");
    for (int index = 0; index < PIPELINE_CLOCKS; index++)
      if (pipeline_pulses[index] == 0)
        fail($sformatf("%s never pulsed", pipeline_name[index]));
    for (int index = 0; index < BANKS; index++)
      if (bank_enabled[index] == 0 || bank_idle[index] == 0)
        fail($sformatf("%s: %0d cycles with an access, %0d without", bank_name(index),
                       bank_enabled[index], bank_idle[index]));

    $display("gates: %0d frames, %0d cycles judged with no symbol in flight", frames_out, still_cycles);
    for (int index = 0; index < PIPELINE_CLOCKS; index++)
      $display("gates: %s, %0d pulses", pipeline_name[index], pipeline_pulses[index]);
    $display("gates: %0d bank clocks, %0d to %0d cycles with an access, %0d to %0d without", BANKS,
             bank_enabled.min()[0], bank_enabled.max()[0], bank_idle.min()[0], bank_idle.max()[0]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail("watchdog: the run did not end");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
