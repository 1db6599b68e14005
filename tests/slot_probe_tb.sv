// ============================================================================
// slot_probe_tb.sv : solver start slot and first chips per slot
// ============================================================================

module slot_probe_tb #(
  parameter int LANES = 14
);

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [11:0] CTRL      = 12'h004;
  localparam logic [11:0] STATUS    = 12'h008;
  localparam logic [11:0] SCRAM0    = 12'h010;
  localparam logic [11:0] SCRAM1    = 12'h014;
  localparam logic [11:0] COV_BATCH = 12'h020;

  localparam logic [31:0] ENABLE   = 32'h1;
  localparam logic [31:0] SOLVE_EN = 32'h2;

  localparam int SET_VALID    = 1;
  localparam int SOLVE_BUSY   = 3;
  localparam int CORE_READY   = 4;
  localparam int REGISTER     = 0;
  localparam int MIN_WORD_GAP = 20;
  localparam int SLOT_CHIPS   = 2560;
  localparam int SLOT_WORDS   = 2 * SLOT_CHIPS;
  localparam int MAX_SLOTS    = 14;
  localparam int FIRST_CHIP   = 2 * SLOT_CHIPS;
  localparam int LATENCY_MAX  = 11 + 2 * ((64 + LANES - 1) / LANES);
  localparam int COV_CHIP     = 28;
  localparam int POLL_IDLE    = 4;

  // Solver states as encoded in ceq_solve
  localparam logic [1:0] SOLVE_RUN = 2'd1;

  // --------------------------------------------------------------------------
  // Options
  // --------------------------------------------------------------------------

  // The spacing is kept in hundredths of a cycle, so 20.18 gives words 20 and
  // 21 cycles apart with a mean of 20.18.
  real         gap_value = MIN_WORD_GAP;
  longint      gap_centi;
  int          slots     = 2;
  logic [31:0] scram [2];
  bit          scram_set [2];

  initial begin
    void'($value$plusargs("gap=%f", gap_value));
    void'($value$plusargs("slots=%d", slots));
    scram_set[0] = $value$plusargs("scram0=%h", scram[0]);
    scram_set[1] = $value$plusargs("scram1=%h", scram[1]);
    gap_centi = longint'($rtoi(gap_value * 100.0 + 0.5));
  end

  function automatic string gap_text();
    return (gap_centi % 100 == 0) ? $sformatf("%0d", gap_centi / 100) :
                                    $sformatf("%0d.%02d", gap_centi / 100, gap_centi % 100);
  endfunction

  // Batch period P for each lane count
  function automatic int batch_period(input int lanes);
    case (lanes)
      6:       return 36;
      8:       return 37;
      10:      return 31;
      12:      return 25;
      default: return 20;
    endcase
  endfunction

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

  ceq #(
    .LANES (LANES)
  ) dut (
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
  // Port observations
  // --------------------------------------------------------------------------

  // A STATUS read is credited to the slot of the last word driven
  int     words_fed         = 0;
  int     cov_marks         = 0;
  int     cov_reads         = 0;
  int     cov_count   [MAX_SLOTS];
  int     status_reads[MAX_SLOTS];
  int     busy_reads  [MAX_SLOTS];
  longint valid_cycle       = -1;
  int     valid_drops       = 0;
  longint chip_first  [2]   = '{-1, -1};
  int     chips       [2]   = '{0, 0};

  initial begin
    for (int s = 0; s < MAX_SLOTS; s++) begin
      cov_count[s]    = -1;
      status_reads[s] = 0;
      busy_reads[s]   = 0;
    end
  end

  always @(negedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (chp_valid[c] === 1'b1) begin
        if (chip_first[c] < 0) begin
          chip_first[c] = cycle;
        end
        chips[c]++;
      end
    end
  end

  // COV_BATCH is read once a slot, at chip 28, so that two reads a slot apart
  // differ by the batches of one slot at any word spacing.
  task automatic poll();
    int slot_fed;
    forever begin
      if (cov_reads < cov_marks) begin
        u_ahb.transfer(1'b0, COV_BATCH, 32'h0, REGISTER);
        cov_count[cov_reads] = int'(u_ahb.rdata[15:0]);
        cov_reads++;
      end else begin
        u_ahb.transfer(1'b0, STATUS, 32'h0, REGISTER);
        slot_fed = (words_fed > 0) ? (words_fed - 1) / SLOT_WORDS : 0;
        if (slot_fed < MAX_SLOTS) begin
          status_reads[slot_fed]++;
          if (u_ahb.rdata[SOLVE_BUSY] === 1'b1) begin
            busy_reads[slot_fed]++;
          end
        end
        if (u_ahb.rdata[SET_VALID] === 1'b1 && valid_cycle < 0) begin
          valid_cycle = cycle;
        end else if (u_ahb.rdata[SET_VALID] !== 1'b1 && valid_cycle >= 0) begin
          valid_drops++;
        end
        repeat (POLL_IDLE) @(negedge hclk);
      end
    end
  endtask

  // Port checks, the first failure or an empty string
  function automatic string port_reason();
    longint odd_cycle;
    longint next_cycle;
    int chips_out;
    int expected;

    if (busy_reads[0] != 0) begin
      return $sformatf("STATUS.SOLVE_BUSY read 1 in slot 0, %0d of %0d reads", busy_reads[0],
                       status_reads[0]);
    end
    if (slots >= 2 && busy_reads[1] == 0) begin
      return $sformatf("STATUS.SOLVE_BUSY never read 1 in slot 1, %0d reads", status_reads[1]);
    end
    if (slots < 2) begin
      return "";
    end

    // Set and chips from the odd word of chip 5,120
    odd_cycle  = u_source.drives[2 * FIRST_CHIP + 1];
    next_cycle = u_source.drives[2 * FIRST_CHIP + 3];
    if (valid_cycle < 0) begin
      return "STATUS.SET_VALID never read 1";
    end
    if (valid_cycle < odd_cycle) begin
      return $sformatf("STATUS.SET_VALID read 1 at cycle %0d, before chip 5,120 at cycle %0d",
                       valid_cycle, odd_cycle);
    end
    if (valid_cycle > next_cycle) begin
      return $sformatf("STATUS.SET_VALID first read 1 at cycle %0d, after chip 5,121 at cycle %0d",
                       valid_cycle, next_cycle);
    end
    if (valid_drops != 0) begin
      return $sformatf("STATUS.SET_VALID read 0 again %0d times", valid_drops);
    end

    chips_out = slots * SLOT_CHIPS + 32 - FIRST_CHIP;
    for (int c = 0; c < 2; c++) begin
      if (chip_first[c] < 0) begin
        return $sformatf("chp%0d_valid never high", c);
      end
      if (chip_first[c] < odd_cycle || chip_first[c] > odd_cycle + LATENCY_MAX) begin
        return $sformatf("first chip on chp%0d at cycle %0d, expected %0d to %0d", c, chip_first[c],
                         odd_cycle, odd_cycle + LATENCY_MAX);
      end
      if (chips[c] != chips_out) begin
        return $sformatf("%0d chips on chp%0d, expected %0d", chips[c], c, chips_out);
      end
    end

    // Covariance batches of each whole slot
    expected = SLOT_CHIPS / batch_period(LANES);
    for (int s = 0; s < slots; s++) begin
      if (cov_count[s] < 0 || cov_count[s + 1] < 0) begin
        return $sformatf("COV_BATCH not read in slot %0d", cov_count[s] < 0 ? s : s + 1);
      end
      if (((cov_count[s + 1] - cov_count[s]) & 16'hFFFF) != expected) begin
        return $sformatf("COV_BATCH advanced %0d in slot %0d, expected %0d",
                         (cov_count[s + 1] - cov_count[s]) & 16'hFFFF, s, expected);
      end
    end
    return "";
  endfunction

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
    longint odd_cycle;

    $display("gap %s clk cycles per word, %0d slots fed, %0d lanes", gap_text(), slots, LANES);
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

    // Seen at the ports
    $display("slot  status_reads  solve_busy_1  cov_batch_chip28  batches");
    for (int s = 0; s <= slots && s < MAX_SLOTS; s++) begin
      $display("%4d  %12d  %12d  %16s  %7s", s, status_reads[s], busy_reads[s], number(cov_count[s]),
               (s == slots || cov_count[s] < 0 || cov_count[s + 1] < 0) ? "-" :
               $sformatf("%0d", (cov_count[s + 1] - cov_count[s]) & 16'hFFFF));
    end
    odd_cycle = (slots >= 2) ? u_source.drives[2 * FIRST_CHIP + 1] : -1;
    $display("chip 5,120 odd word at cycle %s, SET_VALID first read 1 at cycle %s",
             number(odd_cycle), number(valid_cycle));
    for (int c = 0; c < 2; c++) begin
      $display("chp%0d: %0d chips, first at cycle %s, latency %s (budget %0d)", c, chips[c],
               number(chip_first[c]),
               (chip_first[c] < 0 || odd_cycle < 0) ? "-" : $sformatf("%0d", chip_first[c] - odd_cycle),
               LATENCY_MAX);
    end

    // The first slot's pilots are solved in slot 1 and apply from slot 2,
    // checked at the ports first
    reason = port_reason();
    if (u_ahb.errors != 0) begin
      reason = u_ahb.first_error;
    end else if (reason == "") begin
      if (ready_cycle[0] < 0) begin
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
    end

    if (reason == "") begin
      verdict = $sformatf("PROBE PASS: gap %s, solve of slot 0 started in slot 1 and finished", gap_text());
    end else begin
      verdict = $sformatf("PROBE FAIL: gap %s, %s", gap_text(), reason);
    end
    $display("%s", verdict);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [95:0] data;
    longint spacing;

    // Wait for the options, which another initial block reads at time 0
    #0;
    if (gap_centi < 100 * MIN_WORD_GAP || slots < 1 || slots > MAX_SLOTS - 2) begin
      $display("PROBE FAIL: gap %s or slots %0d outside 20 or more and 1 to %0d", gap_text(), slots,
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

    // Scrambling codes, enable and solve
    do begin
      u_ahb.transfer(1'b0, STATUS, 32'h0, REGISTER);
    end while (u_ahb.rdata[CORE_READY] !== 1'b1 && !u_ahb.hung);
    if (scram_set[0]) begin
      u_ahb.transfer(1'b1, SCRAM0, scram[0], REGISTER);
    end
    if (scram_set[1]) begin
      u_ahb.transfer(1'b1, SCRAM1, scram[1], REGISTER);
    end
    u_ahb.transfer(1'b1, CTRL, ENABLE | SOLVE_EN, REGISTER);
    wait (dut.cfg_enable === 1'b1 && dut.cfg_solve_en === 1'b1);
    fork
      poll();
    join_none

    // Chip 0 of slot 0 with smp_sof, then the set spacing. The words run on
    // for 32 chips past the last slot to see that slot's ready pulse.
    data = {$urandom, $urandom, $urandom};
    u_source.drive_word(data, 1'b1);
    words_fed = 1;
    for (longint word = 1; word < slots * SLOT_WORDS + 64; word++) begin
      spacing = (word * gap_centi) / 100 - ((word - 1) * gap_centi) / 100;
      repeat (spacing - 2) @(negedge clk);
      data = {$urandom, $urandom, $urandom};
      u_source.drive_word(data, 1'b0);
      words_fed++;
      if (word % SLOT_WORDS == 2 * COV_CHIP) begin
        cov_marks++;
      end
    end
    repeat (200) @(negedge clk);

    report();
    $finish;
  end

endmodule
