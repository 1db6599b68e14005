// ============================================================================
// slot_probe_tb.sv : solver start slot at a constant word spacing
// ============================================================================

module slot_probe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [11:0] CTRL   = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;

  localparam logic [31:0] ENABLE   = 32'h1;
  localparam logic [31:0] SOLVE_EN = 32'h2;

  localparam int CORE_READY   = 4;
  localparam int REGISTER     = 0;
  localparam int MIN_WORD_GAP = 20;
  localparam int SLOT_CHIPS   = 2560;
  localparam int SLOT_WORDS   = 2 * SLOT_CHIPS;
  localparam int MAX_SLOTS    = 14;

  // Solver states as encoded in ceq_solve
  localparam logic [1:0] SOLVE_RUN = 2'd1;

  // --------------------------------------------------------------------------
  // Options
  // --------------------------------------------------------------------------

  int gap   = MIN_WORD_GAP;
  int slots = 2;

  initial begin
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("slots=%d", slots));
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real clk_period  = 6.4516;
  real hclk_period = 9.6154;
  real tck_period  = 50.0;

  logic   clk  = 1'b0;
  logic   hclk = 1'b0;
  logic   tck  = 1'b0;
  longint cycle = 0;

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

  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        rst_n   = 1'b0;
  logic        hresetn = 1'b0;
  logic        trst_n  = 1'b0;

  logic        smp_valid;
  logic        smp_sof;
  logic [95:0] smp_data;

  logic [23:0] chp_data  [2];
  logic        chp_valid [2];
  logic        chp_sof   [2];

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
  logic        tap_tdo;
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
    .chp0_ready  (1'b1),
    .chp1_data   (chp_data[1]),
    .chp1_valid  (chp_valid[1]),
    .chp1_sof    (chp_sof[1]),
    .chp1_ready  (1'b1),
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
    .tap_sel     (1'b0),
    .tap_capture (1'b0),
    .tap_shift   (1'b0),
    .tap_update  (1'b0),
    .tap_tdi     (1'b0),
    .tap_tdo     (tap_tdo),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  ceq_tb_source u_source (
    .clk       (clk),
    .cycle     (cycle),
    .smp_valid (smp_valid),
    .smp_sof   (smp_sof),
    .smp_data  (smp_data)
  );

  ceq_tb_ahb u_ahb (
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

  // --------------------------------------------------------------------------
  // Observations, one record per slot after alignment
  // --------------------------------------------------------------------------

  // A word's slot and chip are in the input register in the cycle after it
  // is taken, and the solver acts on the edge after the cycle sampled here,
  // so every signal is read at the falling edge.
  longint slot_first   [MAX_SLOTS];
  longint ready_cycle  [MAX_SLOTS];
  int     ready_slot   [MAX_SLOTS];
  int     ready_chip   [MAX_SLOTS];
  int     start_slot   [MAX_SLOTS];
  string  outcome      [MAX_SLOTS];
  longint end_cycle    [MAX_SLOTS];
  int     end_slot     [MAX_SLOTS];
  longint active_cycle [MAX_SLOTS];
  int     active_at    [MAX_SLOTS];

  int slots_seen     = 0;
  int readies        = 0;
  int solving        = -1;
  int late_events    = 0;
  bit set_valid_last = 1'b0;
  bit active_last    = 1'b0;

  initial begin
    for (int s = 0; s < MAX_SLOTS; s++) begin
      slot_first[s]   = -1;
      ready_cycle[s]  = -1;
      ready_slot[s]   = -1;
      ready_chip[s]   = -1;
      start_slot[s]   = -1;
      outcome[s]      = "none";
      end_cycle[s]    = -1;
      end_slot[s]     = -1;
      active_cycle[s] = -1;
      active_at[s]    = -1;
    end
  end

  always @(negedge clk) begin
    int slot_now;
    slot_now = int'(dut.u_in.slot);

    // Chip 0 of a slot taken
    if (dut.u_in.word_valid && dut.u_in.aligned && !dut.u_in.phase && dut.u_in.chip_slot == 0
        && slots_seen < MAX_SLOTS) begin
      slot_first[slots_seen] = cycle;
      slots_seen++;
    end

    // Estimator has the slot's sums
    if (dut.u_est.slot_ready && readies < MAX_SLOTS) begin
      ready_cycle[readies] = cycle;
      ready_slot[readies]  = slot_now;
      ready_chip[readies]  = int'(dut.u_in.chip_slot);
      if (dut.u_solve.begin_solve) begin
        start_slot[readies] = slot_now;
        outcome[readies]    = "running";
        solving             = readies;
      end else begin
        outcome[readies] = "not started";
      end
      readies++;
    end

    // Solve ends
    if (solving >= 0 && dut.u_solve.state == SOLVE_RUN) begin
      if (dut.u_solve.abandon) begin
        outcome[solving]   = dut.u_solve.in_realign ? "abandoned, realign" :
                             !dut.u_solve.cfg_solve_en ? "abandoned, SOLVE_EN" : "abandoned";
        end_cycle[solving] = cycle;
        end_slot[solving]  = slot_now;
        solving            = -1;
      end else if (dut.u_solve.finish) begin
        outcome[solving]   = "finished";
        end_cycle[solving] = cycle;
        end_slot[solving]  = slot_now;
        solving            = -1;
      end
    end

    // Set made active, credited to the last finished solve
    if (dut.st_set_valid && (!set_valid_last || dut.st_active_set != active_last)) begin
      for (int s = readies - 1; s >= 0; s--) begin
        if (outcome[s] == "finished" && active_cycle[s] < 0) begin
          active_cycle[s] = cycle;
          active_at[s]    = slot_now;
          break;
        end
      end
    end
    set_valid_last = dut.st_set_valid;
    active_last    = dut.st_active_set;

    if (dut.ev_solve_late) begin
      late_events++;
      $display("SOLVE_LATE at cycle %0d, slot %0d chip %0d", cycle, slot_now, dut.u_in.chip_slot);
    end
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  function automatic string number(input longint value);
    return value < 0 ? "-" : $sformatf("%0d", value);
  endfunction

  task automatic report();
    string verdict;
    string reason;
    longint next_first;

    $display("gap %0d clk cycles per word, %0d slots fed", gap, slots);
    $display("slot  chip0_cycle  ready_cycle  in_slot  chip  ready_lead  start_slot  end_cycle  end_slot  active_cycle  active_slot  outcome");
    for (int s = 0; s < slots; s++) begin
      next_first = slot_first[s + 1];
      $display("%4d  %11s  %11s  %7s  %4s  %10s  %10s  %9s  %8s  %12s  %11s  %s",
               s, number(slot_first[s]), number(ready_cycle[s]), number(ready_slot[s]),
               number(ready_chip[s]),
               (ready_cycle[s] < 0 || next_first < 0) ? "-" : $sformatf("%0d", next_first - ready_cycle[s]),
               number(start_slot[s]), number(end_cycle[s]), number(end_slot[s]),
               number(active_cycle[s]), number(active_at[s]), outcome[s]);
    end
    $display("SOLVE_LATE events: %0d", late_events);

    // The first slot's pilots are solved in slot 1 and apply from slot 2
    reason = "";
    if (u_ahb.errors != 0) begin
      reason = u_ahb.first_error;
    end else if (ready_cycle[0] < 0) begin
      reason = "slot 0 never became ready";
    end else if (start_slot[0] != 1) begin
      reason = $sformatf("solve of slot 0 started in slot %0d, expected slot 1, %s at cycle %s in slot %s",
                         start_slot[0], outcome[0], number(end_cycle[0]), number(end_slot[0]));
    end else if (outcome[0] != "finished") begin
      reason = $sformatf("solve of slot 0 %s at cycle %s in slot %s", outcome[0],
                         number(end_cycle[0]), number(end_slot[0]));
    end else if (slots >= 2 && active_at[0] != 2) begin
      reason = $sformatf("set of slot 0 active in slot %0d, expected slot 2", active_at[0]);
    end else if (late_events != 0) begin
      reason = $sformatf("SOLVE_LATE raised %0d times at a constant spacing", late_events);
    end

    if (reason == "") begin
      verdict = $sformatf("PROBE PASS: gap %0d, solve of slot 0 started in slot 1 and finished", gap);
    end else begin
      verdict = $sformatf("PROBE FAIL: gap %0d, %s", gap, reason);
    end
    $display("%s", verdict);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [95:0] data;

    if (gap < MIN_WORD_GAP || slots < 1 || slots > MAX_SLOTS - 2) begin
      $display("PROBE FAIL: gap %0d or slots %0d outside 20 or more and 1 to %0d", gap, slots,
               MAX_SLOTS - 2);
      $finish;
    end

    // Power on
    #400;
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Enable and solve
    do begin
      u_ahb.transfer(1'b0, STATUS, 32'h0, REGISTER);
    end while (u_ahb.rdata[CORE_READY] !== 1'b1 && !u_ahb.hung);
    u_ahb.transfer(1'b1, CTRL, ENABLE | SOLVE_EN, REGISTER);
    wait (dut.cfg_enable === 1'b1 && dut.cfg_solve_en === 1'b1);

    // Chip 0 of slot 0 with smp_sof, then constant spacing. The words run on
    // for 32 chips past the last slot to see that slot's ready pulse.
    data = {$urandom, $urandom, $urandom};
    u_source.drive_word(data, 1'b1);
    for (int word = 1; word < slots * SLOT_WORDS + 64; word++) begin
      repeat (gap - 2) @(negedge clk);
      data = {$urandom, $urandom, $urandom};
      u_source.drive_word(data, 1'b0);
    end
    repeat (200) @(negedge clk);

    report();
    $finish;
  end

endmodule
