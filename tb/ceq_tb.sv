// ============================================================================
// ceq_tb.sv : self-checking top-level testbench of the equalizer
// ============================================================================

module ceq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ID        = 12'h000;
  localparam logic [11:0] CTRL      = 12'h004;
  localparam logic [11:0] STATUS    = 12'h008;
  localparam logic [11:0] SMP_DROP  = 12'h00C;
  localparam logic [11:0] SCRAM0    = 12'h010;
  localparam logic [11:0] SCRAM1    = 12'h014;
  localparam logic [11:0] WSHIFT    = 12'h018;
  localparam logic [11:0] SLOT      = 12'h01C;
  localparam logic [11:0] COV_BATCH = 12'h020;
  localparam logic [11:0] WINDOW    = 12'h800;

  localparam logic [31:0] ID_VALUE  = 32'h0CE0_0E01;

  localparam logic [31:0] ENABLE    = 32'h1;
  localparam logic [31:0] SOLVE_EN  = 32'h2;
  localparam logic [31:0] SW_OWN    = 32'h4;
  localparam logic [31:0] SW_COMMIT = 32'h8;

  localparam int ALIGNED       = 0;
  localparam int SET_VALID     = 1;
  localparam int ACTIVE_SET    = 2;
  localparam int SOLVE_BUSY    = 3;
  localparam int CORE_READY    = 4;
  localparam int SOLVE_LATE    = 8;
  localparam logic [31:0] STICKY = 32'h0000_1F00;

  // --------------------------------------------------------------------------
  // Bounds from the specification
  // --------------------------------------------------------------------------

  // hclk wait states of a register access, of a window access with up to two
  // configuration transfers queued ahead, before the first cycle of an ERROR
  // decided in clk behind the same queue, and the extra guard after hresetn
  localparam int REG_WAIT_MAX    = 0;
  localparam int WINDOW_WAIT_MAX = 41;
  localparam int ERROR_WAIT_MAX  = 38;
  localparam int HRESETN_GUARD   = 16;

  // An ERROR decided in the address phase (size, core in reset) has no wait
  // state before its first cycle
  localparam int EARLY = -ERROR_WAIT_MAX;

  // Minimum reset lengths in cycles of their own clock
  localparam int RST_N_MIN   = 2;
  localparam int HRESETN_MIN = 2;
  localparam int TRST_N_MIN  = 2;

  // clk cycles from rst_n high to CORE_READY, and for a whole BIST
  localparam int CLEAR_MAX   = 2000;
  localparam int BIST_MAX    = 20000;

  // Exact clear timing: clk edges from rst_n high to the synchronized
  // release, and from there to the edge that raises CORE_READY
  localparam int RST_N_SYNC  = 2;
  localparam int CLEAR_EDGES = 266;

  // Latency from the odd word to its chip, clk cycles at 14 lanes
  localparam int LATENCY_MAX [2] = '{16, 21};

  // clk period and hclk cycles of the hresetn sweep at a slow clk
  localparam real SLOW_CLK_NS = 40.0;
  localparam int  SLOW_SWEEP  = 32;

  // hclk cycles from the boundary of a commit to hresetn, swept. The reset_ahb
  // vectors hold one commit for each offset.
  localparam int HRESETN_EARLIEST = -4;
  localparam int HRESETN_LATEST   = 18;

  localparam int MEMORIES    = 21;
  localparam int SET_WORDS   = 129;
  localparam int MAX_SETS    = 8;
  localparam int SLOT_CHIPS  = 2560;
  localparam logic [31:0] NOT_CHECKED = 32'hFFFF_FFFF;

  // Meta words of a case
  localparam int META_CTRL       = 1;
  localparam int META_SCRAM0     = 2;
  localparam int META_SCRAM1     = 3;
  localparam int META_SMP_DROP   = 5;
  localparam int META_STICKY     = 6;
  localparam int META_SOLVER     = 7;
  localparam int META_ACTIVE_SET = 8;
  localparam int META_RESUME     = 9;
  localparam int META_DROP_MARK  = 10;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real clk_period  = 6.4516;
  real hclk_period = 9.6154;
  real tck_period  = 50.0;

  logic   clk  = 1'b0;
  logic   hclk = 1'b0;
  logic   tck  = 1'b0;
  longint clk_cycle  = 0;
  longint hclk_cycle = 0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      clk_period = period;
    end
  end

  initial begin
    #1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #2.3;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  initial begin
    #7.1;
    forever #(tck_period / 2.0) tck = ~tck;
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        rst_n;
  logic        hresetn;
  logic        trst_n;

  logic        smp_valid;
  logic        smp_sof;
  logic [95:0] smp_data;

  logic [23:0] chp_data  [2];
  logic        chp_valid [2];
  logic        chp_sof   [2];
  logic        chp_ready [2];

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic        tap_sel;
  logic        tap_capture;
  logic        tap_shift;
  logic        tap_update;
  logic        tap_tdi;
  logic        tap_tdo;

  logic        test_mode = 1'b0;
  logic [7:0]  scan_out;

  ceq dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_sof     (smp_sof),
    .smp_data    (smp_data),
    .chp0_data   (chp_data[0]),
    .chp0_valid  (chp_valid[0]),
    .chp0_sof    (chp_sof[0]),
    .chp0_ready  (chp_ready[0]),
    .chp1_data   (chp_data[1]),
    .chp1_valid  (chp_valid[1]),
    .chp1_sof    (chp_sof[1]),
    .chp1_ready  (chp_ready[1]),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .tck         (tck),
    .trst_n      (trst_n),
    .tap_sel     (tap_sel),
    .tap_capture (tap_capture),
    .tap_shift   (tap_shift),
    .tap_update  (tap_update),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench parts
  // --------------------------------------------------------------------------

  ceq_tb_source u_source (
    .clk       (clk),
    .cycle     (clk_cycle),
    .smp_valid (smp_valid),
    .smp_sof   (smp_sof),
    .smp_data  (smp_data)
  );

  ceq_tb_monitor #(.CARRIER(0)) u_chips0 (
    .clk   (clk),
    .cycle (clk_cycle),
    .data  (chp_data[0]),
    .valid (chp_valid[0]),
    .sof   (chp_sof[0]),
    .ready (chp_ready[0])
  );

  ceq_tb_monitor #(.CARRIER(1)) u_chips1 (
    .clk   (clk),
    .cycle (clk_cycle),
    .data  (chp_data[1]),
    .valid (chp_valid[1]),
    .sof   (chp_sof[1]),
    .ready (chp_ready[1])
  );

  ceq_tb_ahb #(
    .REG_WAIT_MAX    (REG_WAIT_MAX),
    .WINDOW_WAIT_MAX (WINDOW_WAIT_MAX),
    .ERROR_WAIT_MAX  (ERROR_WAIT_MAX)
  ) u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  ceq_tb_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tap_sel     (tap_sel),
    .tap_capture (tap_capture),
    .tap_shift   (tap_shift),
    .tap_update  (tap_update),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo)
  );

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  string test;
  int    errors = 0;
  string first_error = "";

  function automatic void fail(input string text);
    errors++;
    if (first_error == "") begin
      first_error = text;
    end
    if (errors <= 40) begin
      $display("ERROR at %0.1f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void figure(input string name, input real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  bit finished = 1'b0;

  task automatic finish_run();
    int total;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    total = errors + u_ahb.errors + u_chips0.errors + u_chips1.errors;
    $display("chips taken: carrier 0 %0d, carrier 1 %0d", u_chips0.taken, u_chips1.taken);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      if (first_error == "") begin
        first_error = u_ahb.errors > 0 ? u_ahb.first_error :
                      u_chips0.errors > 0 ? u_chips0.first_error : u_chips1.first_error;
      end
      $display("BENCH FAIL: %0d errors in test %s, first: %s", total, test, first_error);
    end
    $finish;
  endtask

  // Give up at once where nothing after could be judged
  task automatic stop(input string text);
    fail(text);
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [31:0] meta [16];
  logic [31:0] set_words [SET_WORDS * MAX_SETS];

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    for (int i = 0; i < 16; i++) begin
      meta[i] = '0;
    end
    $readmemh({base, "_meta.hex"}, meta);
    $readmemh({base, "_sets.hex"}, set_words);
    u_source.load({base, "_words.hex"});
    u_chips0.load({base, "_chips0.hex"});
    u_chips1.load({base, "_chips1.hex"});
    if (meta[0] == 0) begin
      stop($sformatf("no vectors for test %s in tests/cases", name));
    end
  endtask

  function automatic logic [31:0] set_word(input int set_index, input int carrier, input int tap,
                                           input int antenna);
    return set_words[set_index * SET_WORDS + (carrier * 32 + tap) * 2 + antenna];
  endfunction

  function automatic logic [11:0] window_address(input int weight_set, input int carrier, input int tap,
                                                 input int antenna);
    return WINDOW | 12'(weight_set << 9) | 12'(carrier << 8) | 12'(tap << 3) | 12'(antenna << 2);
  endfunction

  // --------------------------------------------------------------------------
  // AHB accesses
  // --------------------------------------------------------------------------

  localparam int REGISTER       = 0;
  localparam int OKAY           = 1;
  localparam int ERROR_RESPONSE = 2;
  localparam int EITHER         = 3;

  task automatic ahb_check();
    if (u_ahb.hung) begin
      stop("AHB transfer never completed");
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value, input bit now = 1'b0);
    u_ahb.transfer(1'b1, address, value, REGISTER, 3'd2, now);
    ahb_check();
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value, input bit now = 1'b0);
    u_ahb.transfer(1'b0, address, 32'h0, REGISTER, 3'd2, now);
    ahb_check();
    value = u_ahb.rdata;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value,
                            input logic [31:0] mask, input string what);
    u_ahb.transfer(1'b0, address, 32'h0, REGISTER, 3'd2, 1'b0, value, mask, what);
    ahb_check();
  endtask

  // Window access with its outcome and wait bound checked
  task automatic window(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        input bit expect_error, output logic [31:0] rdata,
                        input logic [2:0] size = 3'd2, input bit now = 1'b0, input int extra = 0);
    u_ahb.transfer(write, address, wdata, expect_error ? ERROR_RESPONSE : OKAY, size, now, '0, '0, "",
                   extra);
    ahb_check();
    rdata = u_ahb.rdata;
  endtask

  task automatic window_expect(input logic [11:0] address, input logic [31:0] value);
    u_ahb.transfer(1'b0, address, 32'h0, OKAY, 3'd2, 1'b0, value, 32'hFFFF_FFFF);
    ahb_check();
  endtask

  task automatic status_read(output logic [31:0] value);
    reg_read(STATUS, value);
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    longint start;
    start = clk_cycle;
    forever begin
      status_read(value);
      if (value[CORE_READY] === 1'b1) begin
        break;
      end
      if (clk_cycle - start > CLEAR_MAX) begin
        stop($sformatf("STATUS.CORE_READY not set %0d cycles after reset (STATUS %08h)", CLEAR_MAX,
                       value));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Weight sets over the window
  // --------------------------------------------------------------------------

  // Writes set set_index of the case into the next set; returns its number
  task automatic load_set(input int set_index, output int weight_set);
    logic [31:0] value;
    status_read(value);
    weight_set = value[ACTIVE_SET] ? 0 : 1;
    for (int carrier = 0; carrier < 2; carrier++) begin
      for (int tap = 0; tap < 32; tap++) begin
        for (int antenna = 0; antenna < 2; antenna++) begin
          window(1'b1, window_address(weight_set, carrier, tap, antenna),
                 set_word(set_index, carrier, tap, antenna), 1'b0, value);
        end
      end
    end
    reg_write(WSHIFT, set_words[set_index * SET_WORDS + 128]);
  endtask

  task automatic check_set(input int set_index, input int weight_set);
    for (int carrier = 0; carrier < 2; carrier++) begin
      for (int tap = 0; tap < 32; tap++) begin
        for (int antenna = 0; antenna < 2; antenna++) begin
          window_expect(window_address(weight_set, carrier, tap, antenna),
                        set_word(set_index, carrier, tap, antenna));
        end
      end
    end
  endtask

  // Registers as software sets them before samples flow
  task automatic bring_up(input int set_index, input bit check = 1'b0);
    int weight_set;
    wait_core_ready();
    reg_write(SCRAM0, meta[META_SCRAM0]);
    reg_write(SCRAM1, meta[META_SCRAM1]);
    reg_write(CTRL, meta[META_CTRL] | SW_OWN);
    load_set(set_index, weight_set);
    if (check) begin
      check_set(set_index, weight_set);
    end
    reg_write(CTRL, meta[META_CTRL] | SW_OWN | SW_COMMIT);
    reg_expect(CTRL, meta[META_CTRL] | SW_OWN | SW_COMMIT, 32'hF, "commit pending while unaligned");
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic power_on();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    trst_n  = 1'b0;
    #400;
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    u_chips0.armed = 1'b1;
    u_chips1.armed = 1'b1;
  endtask

  task automatic pulse_rst_n(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_hresetn(input int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    u_ahb.bus_idle();
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic pulse_trst_n(input int cycles);
    @(negedge tck);
    trst_n = 1'b0;
    u_tap.idle();
    repeat (cycles) @(negedge tck);
    trst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // End of traffic
  // --------------------------------------------------------------------------

  task automatic drain();
    u_source.wait_done();
    repeat (200) @(negedge clk);
  endtask

  task automatic end_checks();
    logic [31:0] value;
    drain();
    u_chips0.finish();
    u_chips1.finish();
    status_read(value);
    if (meta[META_STICKY] != NOT_CHECKED && (value & STICKY) !== (meta[META_STICKY] & STICKY)) begin
      fail($sformatf("STATUS sticky bits %08h, expected %08h", value & STICKY, meta[META_STICKY] & STICKY));
    end
    if (value[SET_VALID] !== meta[META_ACTIVE_SET][1]) begin
      fail($sformatf("STATUS.SET_VALID %b, expected %b", value[SET_VALID], meta[META_ACTIVE_SET][1]));
    end
    if (meta[META_SMP_DROP] != NOT_CHECKED) begin
      reg_expect(SMP_DROP, meta[META_SMP_DROP], 32'hFFFF, "SMP_DROP at the end");
    end
  endtask

  // Captures until BIST is done and no longer busy
  task automatic poll_bist(output logic [31:0] result);
    longint start;
    start = clk_cycle;
    forever begin
      u_tap.scan(32'h0, 1'b0, 1'b0);
      result = u_tap.captured;
      if (result[1] === 1'b1 && result[0] === 1'b0) begin
        break;
      end
      if (clk_cycle - start > BIST_MAX) begin
        fail($sformatf("BIST not done after %0d cycles, TAP register %08h", BIST_MAX, result));
        break;
      end
    end
  endtask

  // Captures until no BIST runs, after a start that a reset may have cut
  task automatic poll_idle();
    longint start;
    start = clk_cycle;
    forever begin
      u_tap.scan(32'h0, 1'b0, 1'b0);
      if (u_tap.captured[0] === 1'b0 && !$isunknown(u_tap.captured)) begin
        break;
      end
      if (clk_cycle - start > BIST_MAX) begin
        fail($sformatf("TAP register %08h: BIST still busy after a trst_n", u_tap.captured));
        break;
      end
    end
  endtask

  function automatic int passed_memories(input logic [31:0] result);
    int count = 0;
    if (result[1] !== 1'b1) begin
      return 0;
    end
    for (int i = 0; i < MEMORIES; i++) begin
      if (result[11 + i] === 1'b0) begin
        count++;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Filter with a software set, bit-exact chips
  // --------------------------------------------------------------------------

  task automatic run_filter();
    logic [31:0] value;
    bring_up(0, 1'b1);

    // Register writes while the commit waits for alignment must not cancel it
    repeat (20) @(negedge hclk);
    reg_write(CTRL, meta[META_CTRL] | SW_OWN | SW_COMMIT);
    reg_write(SCRAM0, meta[META_SCRAM0]);
    repeat (20) @(negedge hclk);
    reg_expect(CTRL, meta[META_CTRL] | SW_OWN | SW_COMMIT, 32'hF, "commit pending after a second commit write");

    u_source.resume();
    repeat (400) @(negedge clk);
    status_read(value);
    if (value[ALIGNED] !== 1'b1 || value[SET_VALID] !== 1'b1) begin
      fail($sformatf("STATUS %08h after the first chips: not aligned or no set", value));
    end
    check_set(0, value[ACTIVE_SET]);
    end_checks();
  endtask

  // --------------------------------------------------------------------------
  // Sustained workload: both carriers, solver, highest input rate
  // --------------------------------------------------------------------------

  task automatic run_workload();
    logic [31:0] value;
    logic [31:0] batches [2];
    longint mark_cycle [2];
    int count [2];
    real mcps;
    real share;
    int latency_max;

    bring_up(0);
    u_source.resume();
    for (int m = 0; m < 2; m++) begin
      u_source.wait_mark(m + 1);
      mark_cycle[m] = clk_cycle;
      reg_read(COV_BATCH, batches[m]);
      reg_read(SLOT, value);
      if (value[3:0] !== 4'(2 * m) || value[27:16] < 99 || value[27:16] > 101) begin
        fail($sformatf("SLOT %08h at chip 100 of slot %0d", value, 2 * m));
      end
      status_read(value);
      if (m == 0 && value[SOLVE_BUSY] !== 1'b0) begin
        fail("STATUS.SOLVE_BUSY set during the first slot");
      end
      if (m == 1 && meta[META_SOLVER] == 1) begin
        check_set(1, value[ACTIVE_SET]);
      end
    end
    end_checks();

    // Chips per microsecond between the marks, the slower carrier
    count[0] = u_chips0.taken_between(mark_cycle[0], mark_cycle[1]);
    count[1] = u_chips1.taken_between(mark_cycle[0], mark_cycle[1]);
    mcps = (count[0] < count[1] ? count[0] : count[1]) * 1000.0 /
           ((mark_cycle[1] - mark_cycle[0]) * clk_period);
    figure("mcps", mcps);

    latency_max = check_latency();
    figure("latency_cycles", latency_max);

    // 16 chips per batch over the 5120 chips between the marks
    share = 100.0 * 16.0 * (batches[1] - batches[0]) / (2.0 * SLOT_CHIPS);
    figure("cov_share_pct", share);
    if (share < 80.0) begin
      fail($sformatf("covariance share %0.1f%% below 80%% (COV_BATCH %0d then %0d)", share,
                     batches[0], batches[1]));
    end

    if (meta[META_SOLVER] == 0) begin
      fail("estimator or solver model missing: chips from slot 2 on were not compared");
    end

    // Clearing SOLVE_EN abandons the solve of slot 1 and keeps the active set
    reg_expect(STATUS, 32'h1 << SOLVE_BUSY, 32'h1 << SOLVE_BUSY, "SOLVE_BUSY with the solve of slot 1");
    reg_write(CTRL, ENABLE);
    repeat (100) @(negedge hclk);
    reg_expect(STATUS, 32'h1 << SET_VALID, 32'h1 << SOLVE_BUSY | 32'h1 << SET_VALID,
               "solve abandoned after SOLVE_EN is cleared");
  endtask

  // Fixed latency per carrier, within its bound
  function automatic int check_latency();
    int worst = 0;
    for (int carrier = 0; carrier < 2; carrier++) begin
      int first = -1;
      for (int i = 0; i < 8192; i++) begin
        bit hit;
        longint taken_at;
        longint word_at;
        int latency;
        hit = carrier == 0 ? u_chips0.matched[i] : u_chips1.matched[i];
        if (!hit) begin
          continue;
        end
        taken_at = carrier == 0 ? u_chips0.take_cycle[i] : u_chips1.take_cycle[i];
        word_at = u_source.word_cycle[carrier == 0 ? u_chips0.expected[i][59:40] : u_chips1.expected[i][59:40]];
        latency = int'(taken_at - word_at);
        if (first < 0) begin
          first = latency;
        end
        if (latency != first) begin
          fail($sformatf("carrier %0d latency %0d at chip record %0d, earlier %0d", carrier, latency, i, first));
          first = latency;
        end
        if (latency > LATENCY_MAX[carrier]) begin
          fail($sformatf("carrier %0d latency %0d above %0d", carrier, latency, LATENCY_MAX[carrier]));
        end
        if (latency > worst) begin
          worst = latency;
        end
      end
    end
    return worst;
  endfunction

  // --------------------------------------------------------------------------
  // Software takes the next set while the solver runs
  // --------------------------------------------------------------------------

  task automatic run_ownership();
    logic [31:0] value;
    int weight_set;
    bring_up(0);
    u_source.resume();
    u_source.wait_mark(1);
    status_read(value);
    if (value[SOLVE_BUSY] !== 1'b1) begin
      fail($sformatf("STATUS %08h: solver not busy in the middle of slot 1", value));
    end
    reg_write(CTRL, meta[META_CTRL] | SW_OWN);
    status_read(value);
    window(1'b1, window_address(value[ACTIVE_SET], 0, 3, 1), 32'h1234_5678, 1'b1, value);
    load_set(1, weight_set);
    reg_write(CTRL, meta[META_CTRL] | SW_OWN | SW_COMMIT);

    // The solver's set of slot 1 is complete before its boundary, then a realignment abandons it
    u_source.wait_paused();
    status_read(value);
    if (value[SOLVE_BUSY] !== 1'b0 || value[SOLVE_LATE] !== 1'b0 || value[SET_VALID] !== 1'b1 ||
        value[ACTIVE_SET] !== 1'(weight_set)) begin
      fail($sformatf("STATUS %08h late in slot 2: expected the solve done, no SOLVE_LATE and set %0d active",
                     value, weight_set));
    end
    check_set(2, 1 - weight_set);
    u_source.resume();
    end_checks();
    reg_expect(CTRL, meta[META_CTRL], 32'hF, "SW_OWN and SW_COMMIT clear after the commit");
    reg_expect(STATUS, 32'(weight_set) << ACTIVE_SET, 32'h1 << SOLVE_BUSY | 32'h1 << ACTIVE_SET,
               "solve abandoned and the set kept after the realignment");
    reg_write(STATUS, STICKY);
    reg_expect(STATUS, 32'h0, STICKY, "sticky bits after W1C");
  endtask

  // --------------------------------------------------------------------------
  // MBIST through the TAP, started mid-traffic
  // --------------------------------------------------------------------------

  task automatic run_mbist();
    logic [31:0] value;
    logic [31:0] result;
    longint update_cycle;
    longint pause_cycle;
    int lo;
    int hi;

    bring_up(0);
    u_source.resume();
    u_source.wait_mark(1);
    u_tap.scan(32'h1, 1'b1, 1'b0);
    update_cycle = clk_cycle;

    // Window access while BIST holds the core
    repeat (40) @(negedge clk);
    window(1'b0, window_address(0, 0, 0, 0), 32'h0, 1'b1, value, 3'd2, 1'b0, EARLY);

    u_source.wait_paused();
    pause_cycle = clk_cycle;
    poll_bist(result);
    figure("mbist_memories", passed_memories(result));
    if (result[2] !== 1'b1 || result[31:11] !== '0) begin
      fail($sformatf("BIST result %08h: pass %b, fail bits %06h", result, result[2], result[31:11]));
    end

    // Words after Update-DR are dropped and counted, give or take the crossing
    lo = u_source.words_between(update_cycle + 20, pause_cycle + 1);
    hi = u_source.words_between(update_cycle - 10, pause_cycle + 1);
    reg_read(SMP_DROP, value);
    if (value[15:0] < lo || value[15:0] > hi) begin
      fail($sformatf("SMP_DROP %0d after BIST, expected %0d to %0d", value[15:0], lo, hi));
    end
    wait_core_ready();
    status_read(value);
    if (value[ALIGNED] !== 1'b0 || value[SET_VALID] !== 1'b0) begin
      fail($sformatf("STATUS %08h after BIST: still aligned or a set valid", value));
    end

    config_kept_in_clk();
    reg_write(SMP_DROP, 32'h0);
    bring_up(1);
    u_source.resume();
    end_checks();
  endtask

  // No register is written from rst_n to the last STATUS check. After rst_n
  // alone CORE_READY rising resends the configuration to clk. After hresetn
  // the hclk registers hold their reset values, so BIST must leave the clk
  // copy alone. Both times the next smp_sof must align the block again.
  task automatic config_kept_in_clk();
    logic [31:0] result;

    // rst_n alone, words paused
    pulse_rst_n(RST_N_MIN);
    wait_core_ready();
    repeat (40) @(negedge hclk);
    u_source.resume();
    u_source.wait_mark(2);
    reg_expect(STATUS, 32'h1 << CORE_READY | 32'h1 << ALIGNED, 32'h13,
               "aligned again after rst_n without a register write");

    // hresetn, then BIST while the words run
    pulse_hresetn(HRESETN_MIN);
    repeat (40) @(negedge hclk);
    u_tap.scan(32'h1, 1'b1, 1'b0);
    poll_bist(result);
    if (passed_memories(result) != MEMORIES) begin
      fail($sformatf("BIST after hresetn: %08h", result));
    end
    wait_core_ready();
    repeat (40) @(negedge hclk);
    u_source.wait_paused();
    u_source.resume();
    u_source.wait_paused();
    reg_expect(STATUS, 32'h1 << CORE_READY | 32'h1 << ALIGNED, 32'h13,
               "aligned again after hresetn and then BIST without a register write");
  endtask

  // --------------------------------------------------------------------------
  // Registers and the coefficient window
  // --------------------------------------------------------------------------

  task automatic run_ahb();
    logic [31:0] value;
    int weight_set;

    // Reset values
    wait_core_ready();
    reg_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after reset");
    reg_expect(STATUS, 32'h10, 32'hFFFF_FFFF, "STATUS after reset");
    reg_expect(SMP_DROP, 32'h0, 32'hFFFF_FFFF, "SMP_DROP after reset");
    reg_expect(SCRAM0, 32'h1, 32'hFFFF_FFFF, "SCRAM0 after reset");
    reg_expect(SCRAM1, 32'h1, 32'hFFFF_FFFF, "SCRAM1 after reset");
    reg_expect(WSHIFT, 32'h0, 32'hFFFF_FFFF, "WSHIFT after reset");
    reg_expect(SLOT, 32'h0, 32'hFFFF_FFFF, "SLOT after reset");

    // Field widths
    reg_write(SCRAM0, 32'hFFFF_FFFF);
    reg_expect(SCRAM0, 32'h0003_FFFF, 32'hFFFF_FFFF, "SCRAM0 width");
    reg_write(SCRAM1, 32'hFFFF_FFFF);
    reg_expect(SCRAM1, 32'h0003_FFFF, 32'hFFFF_FFFF, "SCRAM1 width");
    reg_write(WSHIFT, 32'hFFFF_FFFF);
    reg_expect(WSHIFT, 32'h0000_1F1F, 32'hFFFF_FFFF, "WSHIFT width");
    reg_write(CTRL, 32'hFFFF_FFF7);
    reg_expect(CTRL, 32'h7, 32'hFFFF_FFFF, "CTRL width");
    reg_write(WSHIFT, 32'h0);
    u_ahb.transfer(1'b1, WSHIFT + 12'd1, 32'h0000_1500, REGISTER, 3'd0);
    reg_expect(WSHIFT, 32'h0000_1500, 32'hFFFF_FFFF, "WSHIFT after a byte write to lane 1");
    reg_write(SCRAM1, 32'h0000_1234);
    u_ahb.transfer(1'b1, SCRAM1 + 12'd2, 32'hFFFE_ABCD, REGISTER, 3'd1);
    reg_expect(SCRAM1, 32'h0002_1234, 32'hFFFF_FFFF, "SCRAM1 after a halfword write to the upper half");
    u_ahb.transfer(1'b1, SCRAM1, 32'hFFFD_5678, REGISTER, 3'd1);
    reg_expect(SCRAM1, 32'h0002_5678, 32'hFFFF_FFFF, "SCRAM1 after a halfword write to the lower half");
    u_ahb.transfer(1'b1, CTRL, 32'h1, ERROR_RESPONSE, 3'd3, 1'b0, '0, '0, "", EARLY);
    reg_expect(CTRL, 32'h7, 32'hFFFF_FFFF, "CTRL after a refused 64-bit write");
    reg_write(ID, 32'h0);
    reg_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, 32'h10, 32'hFFFF_FFFF, "STATUS after W1C of nothing");
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      address = i == 0 ? 12'h040 : i == 1 ? 12'h7FC : i == 2 ? 12'h400 : 12'h024;
      reg_write(address, 32'hA5A5_A5A5);
      reg_expect(address, 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end

    // Window without samples
    reg_write(CTRL, 32'h0);
    window(1'b1, window_address(1, 0, 0, 0), 32'h1111_2222, 1'b1, value);
    window(1'b0, window_address(0, 1, 31, 1), 32'h0, 1'b0, value);
    if (value !== 32'h0) begin
      fail($sformatf("cleared coefficient bank reads %08h", value));
    end
    reg_write(CTRL, SW_OWN);
    status_read(value);
    weight_set = value[ACTIVE_SET] ? 0 : 1;
    window(1'b1, window_address(1 - weight_set, 0, 4, 0), 32'h3333_4444, 1'b1, value);
    window(1'b1, window_address(weight_set, 0, 4, 0), 32'h3333_4444, 1'b1, value, 3'd0, 1'b0, EARLY);
    window(1'b0, window_address(weight_set, 0, 4, 0), 32'h0, 1'b1, value, 3'd1, 1'b0, EARLY);
    window(1'b1, window_address(weight_set, 1, 7, 1), 32'h8000_7FFF, 1'b0, value);
    window(1'b0, window_address(weight_set, 1, 7, 1), 32'h0, 1'b0, value);
    if (value !== 32'h8000_7FFF) begin
      fail($sformatf("window read back %08h, expected 80007fff", value));
    end

    // Window with samples flowing
    bring_up(0, 1'b1);
    u_source.resume();
    repeat (300) @(negedge clk);
    status_read(value);
    check_set(0, value[ACTIVE_SET]);
    reg_write(CTRL, meta[META_CTRL] | SW_OWN);
    status_read(value);
    weight_set = value[ACTIVE_SET] ? 0 : 1;
    window(1'b1, window_address(1 - weight_set, 1, 9, 0), 32'h0, 1'b1, value);
    for (int i = 0; i < 64; i++) begin
      logic [31:0] pattern;
      pattern = {16'(i * 977), 16'(~i * 313)};
      window(1'b1, window_address(weight_set, i % 2, i / 2, i % 2), pattern, 1'b0, value);
      window(1'b0, window_address(weight_set, i % 2, i / 2, i % 2), 32'h0, 1'b0, value);
      if (value !== pattern) begin
        fail($sformatf("next set read back %08h, expected %08h", value, pattern));
      end
    end
    wshift_after_commit();
    end_checks();

    // rst_n held low: the window refuses, the registers answer
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    window(1'b0, window_address(0, 0, 0, 0), 32'h0, 1'b1, value, 3'd2, 1'b0, EARLY);
    window(1'b1, window_address(weight_set, 0, 0, 0), 32'h0, 1'b1, value, 3'd2, 1'b0, EARLY);
    reg_write(WSHIFT, 32'h0000_0102);
    reg_expect(WSHIFT, 32'h0000_0102, 32'hFFFF_FFFF, "WSHIFT while rst_n is low");
    reg_expect(STATUS, 32'h0, 32'h1 << CORE_READY, "CORE_READY while rst_n is low");
    u_source.drive_word(96'h123, 1'b1);
    repeat (100) @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    reg_expect(SMP_DROP, 32'h0, 32'hFFFF, "SMP_DROP after a word during rst_n");
  endtask

  // The committed set keeps the shifts that WSHIFT held when SW_COMMIT was
  // written. Both commits are taken at a realigning smp_sof.
  task automatic wshift_after_commit();
    logic [31:0] shifts;
    int weight_set;

    // Rewritten in the next transfer, words paused
    u_source.wait_paused();
    load_set(1, weight_set);
    shifts = set_words[SET_WORDS + 128];
    reg_write(CTRL, meta[META_CTRL] | SW_OWN | SW_COMMIT);
    reg_write(WSHIFT, shifts ^ 32'h0707, 1'b1);
    reg_expect(CTRL, meta[META_CTRL] | SW_OWN | SW_COMMIT, 32'hF, "commit pending after a WSHIFT write");
    u_source.resume();

    // Rewritten some 500 clk cycles after the commit, words flowing
    u_source.wait_paused();
    reg_expect(STATUS, 32'(weight_set) << ACTIVE_SET | 32'h3, 32'h7, "the first commit taken");
    shifts = set_words[128];
    reg_write(CTRL, meta[META_CTRL] | SW_OWN);
    reg_write(WSHIFT, shifts);
    reg_write(CTRL, meta[META_CTRL] | SW_OWN | SW_COMMIT);
    u_source.resume();
    u_source.wait_mark(1);
    reg_write(WSHIFT, shifts ^ 32'h0707);
  endtask

  // --------------------------------------------------------------------------
  // Backpressure and the FIFO overflow policy
  // --------------------------------------------------------------------------

  task automatic set_ready(input int carrier, input int mode);
    if (carrier == 0) begin
      u_chips0.ready_mode = mode;
    end else begin
      u_chips1.ready_mode = mode;
    end
  endtask

  task automatic run_backpressure();
    logic [31:0] value;
    bring_up(0);
    set_ready(0, 2);
    set_ready(1, 2);
    u_source.resume();

    u_source.wait_mark(1);
    set_ready(0, 0);
    set_ready(1, 0);

    // Exactly eight chips wait on carrier 0, none is lost
    u_source.wait_mark(2);
    repeat (30) @(negedge clk);
    set_ready(0, 1);
    u_source.wait_mark(3);
    repeat (30) @(negedge clk);
    set_ready(0, 0);
    status_read(value);
    if ((value & STICKY) !== 0) begin
      fail($sformatf("STATUS %08h after a full FIFO without overflow", value));
    end

    // Both carriers overflow, carrier 1 longer
    u_source.wait_mark(4);
    repeat (30) @(negedge clk);
    set_ready(0, 1);
    set_ready(1, 1);
    u_source.wait_mark(5);
    repeat (30) @(negedge clk);
    set_ready(0, 0);
    u_source.wait_mark(6);
    repeat (30) @(negedge clk);
    set_ready(1, 0);

    end_checks();
    reg_write(STATUS, STICKY);
    reg_expect(STATUS, 32'h0, STICKY, "sticky bits after W1C");
  endtask

  // --------------------------------------------------------------------------
  // Words closer than 20 cycles
  // --------------------------------------------------------------------------

  task automatic run_drops();
    bring_up(0);
    u_source.resume();
    u_source.wait_mark(1);
    reg_expect(SMP_DROP, meta[META_DROP_MARK], 32'hFFFF, "SMP_DROP before the burst");
    end_checks();
    reg_write(SMP_DROP, 32'h0);
    reg_expect(SMP_DROP, 32'h0, 32'hFFFF, "SMP_DROP after a write");
  endtask

  // --------------------------------------------------------------------------
  // smp_sof out of place
  // --------------------------------------------------------------------------

  task automatic run_sof();
    bring_up(0);
    u_source.resume();
    end_checks();
    reg_expect(STATUS, 32'h3, 32'h3, "aligned with a set after realignments");
  endtask

  // --------------------------------------------------------------------------
  // rst_n alone
  // --------------------------------------------------------------------------

  task automatic run_reset_clk();
    logic [31:0] value;
    longint release_cycle;
    bit on_time;

    bring_up(0);
    u_source.resume();
    reg_write(SMP_DROP, 32'h0);

    // Mid-traffic, at the minimum length, with an access in the first cycle after
    u_source.wait_mark(1);
    pulse_rst_n(RST_N_MIN);
    release_cycle = clk_cycle;
    fork
      begin
        window(1'b0, window_address(0, 0, 0, 0), 32'h0, 1'b1, value, 3'd2, 1'b0, EARLY);
        reg_expect(STATUS, 32'h0, 32'h1 << CORE_READY, "CORE_READY just after rst_n");
      end

      // Words while the banks clear are dropped and counted
      begin
        for (int i = 0; i < 3; i++) begin
          repeat (20) @(negedge clk);
          u_source.drive_word(96'(i + 7), 1'b1);
        end
        if (clk_cycle - release_cycle > 200) begin
          fail("bench: words after rst_n came later than 200 cycles");
        end

        // The word at the edge that raises CORE_READY still meets the clear and
        // is counted, the word at the next edge is ignored
        u_source.drive_words_at(96'h5A, release_cycle + RST_N_SYNC + CLEAR_EDGES, 2, on_time);
        if (!on_time) begin
          fail("bench: words at the end of the clear came late");
        end
      end
    join
    wait_core_ready();

    // The last drop comes with the rise of CORE_READY and takes up to 18 hclk
    // cycles to reach the count, like a sticky event
    repeat (18) @(negedge hclk);
    reg_expect(SMP_DROP, 32'h4, 32'hFFFF, "SMP_DROP for words during the clear");
    reg_expect(STATUS, 32'h10, 32'h17, "STATUS after rst_n");
    bring_up(1);
    u_source.resume();

    // rst_n in each clk cycle of a window read crossing to clk and back
    u_source.wait_paused();
    repeat (100) @(negedge clk);
    for (int k = 0; k < 24; k++) begin
      fork
        window_any(window_address(0, 1, 2, 1));
        begin
          repeat (k) @(negedge clk);
          pulse_rst_n(RST_N_MIN);
        end
      join
      wait_core_ready();
    end
    bring_up(2);
    u_source.resume();
    end_checks();

    // test_mode takes rst_n past its synchronizer
    test_mode = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    reg_expect(STATUS, 32'h0, 32'h1 << CORE_READY, "CORE_READY while rst_n is low in test_mode");
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    test_mode = 1'b0;
    wait_core_ready();
    reg_expect(STATUS, 32'h10, 32'h17, "STATUS after rst_n in test_mode");
  endtask

  // A window read that may end either way, within its bound
  task automatic window_any(input logic [11:0] address);
    u_ahb.transfer(1'b0, address, 32'h0, EITHER);
    ahb_check();
  endtask

  // --------------------------------------------------------------------------
  // hresetn alone
  // --------------------------------------------------------------------------

  task automatic run_reset_ahb();
    logic [31:0] value;
    logic [11:0] probe;
    logic [31:0] probe_value;

    bring_up(0);
    u_source.resume();

    // Mid-traffic; the first access after it is a write that must take
    u_source.wait_mark(1);
    pulse_hresetn(HRESETN_MIN);
    reg_write(CTRL, ENABLE, 1'b1);
    reg_expect(CTRL, ENABLE, 32'hF, "CTRL written in the first cycle after hresetn");
    reg_expect(SMP_DROP, 32'h0, 32'hFFFF, "SMP_DROP after hresetn");
    status_read(value);
    if (value[SET_VALID] !== 1'b1 || (value & STICKY) !== 0) begin
      fail($sformatf("STATUS %08h after hresetn: the set must stay and sticky bits clear", value));
    end
    u_source.wait_paused();
    u_source.resume();

    // hresetn in each hclk cycle of a window read
    u_source.wait_paused();
    repeat (100) @(negedge clk);
    status_read(value);
    probe = window_address(value[ACTIVE_SET], 1, 30, 0);
    probe_value = set_word(0, 1, 30, 0);
    for (int k = 0; k < 16; k++) begin
      fork
        window_any(probe);
        begin
          repeat (k) @(negedge hclk);
          pulse_hresetn(HRESETN_MIN);
          u_ahb.transfer(1'b0, probe, 32'h0, OKAY, 3'd2, 1'b1, probe_value, 32'hFFFF_FFFF,
                         "the first cycle after hresetn", HRESETN_GUARD);
          ahb_check();
        end
      join
    end
    reg_write(CTRL, ENABLE);
    u_source.resume();
    hresetn_commit();
    end_checks();
    hresetn_slow_clock();
  endtask

  // A commit pending in clk must survive hresetn and be taken at the next
  // boundary, and the block must then run on with the new set. No register
  // is written between hresetn and the STATUS check.
  task automatic hresetn_commit();
    logic [31:0] value;
    int weight_set;
    int set_index;
    realtime boundary;

    // hresetn while the words pause, long before the boundary
    u_source.wait_paused();
    reg_write(CTRL, ENABLE | SW_OWN);
    load_set(1, weight_set);
    reg_write(CTRL, ENABLE | SW_OWN | SW_COMMIT);
    repeat (40) @(negedge hclk);
    pulse_hresetn(HRESETN_MIN);
    repeat (40) @(negedge hclk);
    u_source.resume();
    repeat (200) @(negedge hclk);
    check_commit_kept(weight_set, "words paused at hresetn");

    // hresetn from 4 hclk cycles before the realigning boundary to 18 after,
    // while the commit's acknowledge can be on its way to hclk. The earliest
    // offset comes last, so that the sticky bits at the end are exact.
    for (int offset = HRESETN_LATEST; offset >= HRESETN_EARLIEST; offset--) begin
      u_source.wait_paused();
      set_index = (HRESETN_LATEST - offset) % 2;
      status_read(value);
      weight_set = value[ACTIVE_SET] ? 0 : 1;
      reg_write(CTRL, ENABLE | SW_OWN);
      reg_write(WSHIFT, set_words[set_index * SET_WORDS + 128]);
      reg_write(CTRL, ENABLE | SW_OWN | SW_COMMIT);
      repeat (40) @(negedge hclk);

      // The smp_sof word is taken resume_gap clk cycles after the resume
      @(negedge clk);
      boundary = $realtime + (u_source.resume_gap + 0.5) * clk_period;
      u_source.resume();
      #(boundary + offset * hclk_period - $realtime);
      pulse_hresetn(HRESETN_MIN);
      repeat (60) @(negedge hclk);
      check_commit_kept(weight_set, $sformatf("hresetn at %0d hclk cycles from the boundary", offset));
    end
  endtask

  task automatic check_commit_kept(input int weight_set, input string what);
    logic [31:0] value;
    status_read(value);
    if (value[2:0] !== {1'(weight_set), 2'b11}) begin
      fail($sformatf("STATUS %08h after a commit across hresetn, %s: expected aligned with set %0d active",
                     value, what, weight_set));
    end
  endtask

  // clk runs at 40 ns, the shift-mode rate, so that the 16-cycle guard can
  // end while clk still serves the withdrawn read. The access after hresetn
  // reads another word and must return that word.
  task automatic hresetn_slow_clock();
    logic [31:0] value;
    logic [11:0] withdrawn;
    logic [11:0] probe;
    logic [31:0] probe_value;
    real nominal;
    int bound;
    int extra;

    status_read(value);
    withdrawn   = window_address(value[ACTIVE_SET], 1, 30, 0);
    probe       = window_address(value[ACTIVE_SET], 0, 3, 1);
    probe_value = set_word(0, 0, 3, 1);
    if (probe_value === set_word(0, 1, 30, 0)) begin
      fail("bench: the two words of the slow-clock sweep are equal");
    end

    // Window wait with no frame running (S = 3) at the slow clk
    nominal = clk_period;
    @(negedge clk);
    clk_period = SLOW_CLK_NS;
    repeat (4) @(negedge clk);
    bound = 1 + int'($ceil((3 + 7) * SLOW_CLK_NS / hclk_period)) + 4;
    extra = bound - WINDOW_WAIT_MAX;

    for (int k = 0; k < SLOW_SWEEP; k++) begin
      fork
        u_ahb.transfer(1'b0, withdrawn, 32'h0, EITHER, 3'd2, 1'b0, '0, '0, "", extra);
        begin
          repeat (k) @(negedge hclk);
          pulse_hresetn(HRESETN_MIN);
          u_ahb.transfer(1'b0, probe, 32'h0, OKAY, 3'd2, 1'b1, probe_value, 32'hFFFF_FFFF,
                         "the first cycle after hresetn, clk at 40 ns", HRESETN_GUARD + extra);
          ahb_check();
        end
      join
    end

    @(negedge clk);
    clk_period = nominal;
  endtask

  // --------------------------------------------------------------------------
  // trst_n alone
  // --------------------------------------------------------------------------

  task automatic run_reset_tck();
    logic [31:0] result;

    bring_up(0);
    u_source.resume();

    // Mid-traffic, then a capture in the first tck cycle after
    u_source.wait_mark(1);
    pulse_trst_n(TRST_N_MIN);
    u_tap.scan(32'h0, 1'b0, 1'b1);
    if ($isunknown(u_tap.captured) || u_tap.captured[0] !== 1'b0) begin
      fail($sformatf("TAP register %08h right after trst_n", u_tap.captured));
    end

    // trst_n in each tck cycle around the Update-DR that starts BIST
    u_source.wait_paused();
    repeat (200) @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      fork
        u_tap.scan(32'h1, 1'b1, 1'b0);
        begin
          @(posedge tap_update);
          repeat (k) @(posedge tck);
          #1;
          trst_n = 1'b0;
          u_tap.idle();
          repeat (TRST_N_MIN) @(negedge tck);
          trst_n = 1'b1;
        end
      join
      poll_idle();
    end

    // trst_n during a run and after it
    u_tap.scan(32'h1, 1'b1, 1'b0);
    repeat (10) @(negedge tck);
    capture_after_trst_n(32'h0000_0001, "BIST running");
    poll_bist(result);
    if (passed_memories(result) != MEMORIES) begin
      fail($sformatf("BIST after the trst_n tests: %08h", result));
    end
    capture_after_trst_n(result, "BIST done");
    bring_up(1);
    u_source.resume();
    end_checks();
  endtask

  // The TAP controller needs Test-Logic-Reset, Run-Test/Idle and
  // Select-DR-Scan, so its first Capture-DR ends at the 4th rising tck edge
  // after the release
  task automatic capture_after_trst_n(input logic [31:0] expected, input string what);
    for (int edge_count = 4; edge_count <= 6; edge_count++) begin
      pulse_trst_n(TRST_N_MIN);
      repeat (edge_count - 1) @(negedge tck);
      u_tap.scan(32'h0, 1'b0, 1'b1);
      if (u_tap.captured !== expected) begin
        fail($sformatf("TAP register %08h at the rising tck edge %0d after trst_n, %s, expected %08h",
                       u_tap.captured, edge_count, what, expected));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // All resets together from a random point of traffic
  // --------------------------------------------------------------------------

  task automatic run_resets();
    int delay;
    bit quiet;
    realtime skew [3];

    bring_up(0);
    u_source.resume();
    delay = $urandom_range(200, 6000);
    quiet = 1'b0;
    fork
      begin
        repeat (delay) @(negedge clk);
        quiet = 1'b1;
      end
      begin
        repeat ($urandom_range(10, 300)) @(negedge hclk);
        while (!quiet) begin
          window_any(window_address($urandom_range(0, 1), $urandom_range(0, 1), $urandom_range(0, 31),
                                    $urandom_range(0, 1)));
        end
      end
    join
    for (int i = 0; i < 3; i++) begin
      skew[i] = $urandom_range(0, 10000) / 1000.0;
    end
    fork
      begin #(skew[0]); rst_n = 1'b0; end
      begin #(skew[1]); hresetn = 1'b0; u_ahb.bus_idle(); end
      begin #(skew[2]); trst_n = 1'b0; u_tap.idle(); end
    join
    u_source.skip(int'(meta[META_RESUME]));
    repeat (RST_N_MIN + 2) @(negedge tck);
    fork
      begin @(negedge clk); #($urandom_range(0, 20)); rst_n = 1'b1; end
      begin @(negedge hclk); hresetn = 1'b1; end
      begin @(negedge tck); trst_n = 1'b1; end
    join
    wait_core_ready();
    reg_expect(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after the resets");
    reg_expect(STATUS, 32'h10, 32'hFFFF_FFFF, "STATUS after the resets");
    bring_up(1);
    u_source.resume();
    end_checks();
  endtask

  // ==========================================================================
  // Test selection and watchdog
  // ==========================================================================

  real  limit_us = 0.0;
  bit   ready_to_play = 1'b0;
  event loaded;

  initial begin
    int seed;

    smp_valid = 1'b0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "filter";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    load_case(test);
    limit_us = (test == "workload" || test == "ownership") ? 2500.0 : 1200.0;
    ready_to_play = 1'b1;
    -> loaded;

    power_on();
    case (test)
      "filter":       run_filter();
      "workload":     run_workload();
      "ownership":    run_ownership();
      "mbist":        run_mbist();
      "ahb":          run_ahb();
      "backpressure": run_backpressure();
      "drops":        run_drops();
      "sof":          run_sof();
      "reset_clk":    run_reset_clk();
      "reset_ahb":    run_reset_ahb();
      "reset_tck":    run_reset_tck();
      "resets":       run_resets();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // Vectors are read at time zero, maybe after this block has started
  initial begin
    if (!ready_to_play) begin
      @(loaded);
    end
    fork
      u_source.play();
    join_none
    #(limit_us * 1000.0);
    stop($sformatf("watchdog: test %s still running after %0.0f us", test, limit_us));
  end

endmodule
