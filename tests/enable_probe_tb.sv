// ============================================================================
// enable_probe_tb.sv : ENABLE cleared during a solve, then realigned
// ============================================================================

module enable_probe_tb #(
  parameter int LANES = 14
);

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [11:0] CTRL   = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] SCRAM0 = 12'h010;
  localparam logic [11:0] SCRAM1 = 12'h014;
  localparam logic [11:0] WINDOW = 12'h800;

  localparam logic [31:0] ENABLE   = 32'h1;
  localparam logic [31:0] SOLVE_EN = 32'h2;

  localparam int SET_VALID  = 1;
  localparam int ACTIVE_SET = 2;
  localparam int SOLVE_BUSY = 3;
  localparam int CORE_READY = 4;
  localparam int SOLVE_LATE = 8;
  localparam int REGISTER   = 0;
  localparam int OKAY       = 1;

  localparam int WORD_GAP    = 20;
  localparam int SLOT_CHIPS  = 2560;
  localparam int PRODUCTS    = 16;
  localparam int TAKES       = 2048;
  localparam int ROWS        = 32;
  localparam int SET_WORDS   = 128;
  localparam int COV_ENTRIES = 250;
  localparam int CHAN_TAPS   = 64;
  localparam int POLL_IDLE   = 4;
  localparam int MAX_EVENTS  = 16;
  localparam int SOLVE_PAIR  = (LANES / 2 > 2) ? 2 : LANES / 2 - 1;

  // Solver states as encoded in ceq_solve
  localparam logic [1:0] SOLVE_RUN = 2'd1;

  // --------------------------------------------------------------------------
  // Options
  // --------------------------------------------------------------------------

  // +clear=N clears ENABLE N clk cycles after the solve of slot 14 starts,
  // and without it the run is the control. +off=N is the time ENABLE stays 0.
  longint      clear_after = -1;
  longint      off_cycles  = 2000;
  string       dump_prefix = "enable_probe";
  string       model       = "";
  logic [31:0] scram [2];
  bit          scram_set [2];

  initial begin
    void'($value$plusargs("clear=%d", clear_after));
    void'($value$plusargs("off=%d", off_cycles));
    void'($value$plusargs("dump=%s", dump_prefix));
    void'($value$plusargs("model=%s", model));
    scram_set[0] = $value$plusargs("scram0=%h", scram[0]);
    scram_set[1] = $value$plusargs("scram1=%h", scram[1]);
  end

  function automatic string scenario();
    return clear_after < 0 ? "control" : $sformatf("clear %0d off %0d", clear_after, off_cycles);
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
  // Bank contents
  // --------------------------------------------------------------------------

  // Covariance bank {carrier, buffer}, entry e at address e
  function automatic logic [47:0] cov_word(input int bank, input int address);
    case (bank)
      0:       return dut.g_cov[0].u_cov_bank.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      1:       return dut.g_cov[1].u_cov_bank.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      2:       return dut.g_cov[2].u_cov_bank.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: return dut.g_cov[3].u_cov_bank.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  // Channel bank of a carrier, {buffer, k, u}
  function automatic logic [47:0] chan_word(input int carrier, input int address);
    if (carrier == 0) begin
      return dut.g_chan[0].u_chan_bank.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    end
    return dut.g_chan[1].u_chan_bank.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
  endfunction

  // --------------------------------------------------------------------------
  // Reference set from the model
  // --------------------------------------------------------------------------

  logic [31:0] expected [SET_WORDS + 2];
  int          model_status = -1;

  // R and h of both carriers as the solve starts, then the model's set
  task automatic reference(input logic buffer);
    int    file;
    string rh_file;
    string set_file;
    rh_file  = {dump_prefix, "_rh.hex"};
    set_file = {dump_prefix, "_set.hex"};
    file = $fopen(rh_file, "w");
    if (file == 0) begin
      $display("cannot write %s", rh_file);
      return;
    end
    for (int c = 0; c < 2; c++) begin
      for (int e = 0; e < COV_ENTRIES; e++) begin
        $fdisplay(file, "%012h", cov_word(2 * c + int'(buffer), e));
      end
      for (int i = 0; i < CHAN_TAPS; i++) begin
        $fdisplay(file, "%012h", chan_word(c, CHAN_TAPS * int'(buffer) + i));
      end
    end
    $fclose(file);
    if (model == "") begin
      $display("no model script given (+model=)");
      return;
    end
    for (int i = 0; i < SET_WORDS + 2; i++) begin
      expected[i] = 'x;
    end
    model_status = $system($sformatf("python3 %s %s %s", model, rh_file, set_file));
    if (model_status == 0) begin
      $readmemh(set_file, expected);
    end
  endtask

  // --------------------------------------------------------------------------
  // Observations at the falling edge
  // --------------------------------------------------------------------------

  // Target solve: the first that starts in slot 0, on the pilots of slot 14
  longint     target_start  = -1;
  logic       target_buffer = 1'b0;
  bit         capture_due   = 1'b0;
  bit         tracking      = 1'b0;
  string      outcome       = "none";
  longint     outcome_cycle = -1;
  string      outcome_where = "";
  longint     enable_fall   = -1;
  longint     enable_rise   = -1;
  longint     unaligned     = -1;
  longint     align_cycle   = -1;
  string      fall_stage    = "";
  string      align_stage   = "";
  bit         fall_running  = 1'b0;
  logic [7:0] take_history  = '0;
  logic [7:0] fall_takes    = '0;
  longint     cov_cleared   = -1;
  longint     cov_written   = -1;

  // Products of the target solve: takes, lane sums and row results
  int     product = -1;
  longint product_start [PRODUCTS];
  longint product_done  [PRODUCTS];
  int     takes         [PRODUCTS];
  int     summed        [2][PRODUCTS];
  int     results       [2][PRODUCTS];

  // Boundaries and set changes after the target solve starts
  longint boundary_cycle [MAX_EVENTS];
  int     boundary_slot  [MAX_EVENTS];
  bit     boundary_after [MAX_EVENTS];
  int     boundaries      = 0;
  longint late_cycle     [MAX_EVENTS];
  int     late_boundary  [MAX_EVENTS];
  int     lates           = 0;
  longint switch_cycle   [MAX_EVENTS];
  int     switch_boundary[MAX_EVENTS];
  int     switch_set     [MAX_EVENTS];
  bit     switch_own     [MAX_EVENTS];
  int     switches        = 0;
  int     owns            = 0;
  logic [4:0] switch_shift [2];
  bit     shift_due       = 1'b0;
  bit     valid_last      = 1'b0;
  bit     active_last     = 1'b0;
  bit     enable_last     = 1'b0;
  bit     aligned_last    = 1'b0;
  bit     stop            = 1'b0;

  initial begin
    for (int p = 0; p < PRODUCTS; p++) begin
      product_start[p] = -1;
      product_done[p]  = -1;
      takes[p] = 0;
      for (int a = 0; a < 2; a++) begin
        summed[a][p]  = 0;
        results[a][p] = 0;
      end
    end
  end

  function automatic string vstate_name(input int value);
    case (value)
      0:       return "idle";
      1:       return "scan";
      2:       return "h write";
      3:       return "rho0";
      4:       return "wait for product";
      5:       return "sigma";
      6:       return "alpha division";
      7:       return "x update";
      8:       return "r update";
      9:       return "rho";
      10:      return "beta division";
      11:      return "p update";
      12:      return "gamma";
      13:      return "gain division";
      default: return "weights";
    endcase
  endfunction

  function automatic string stage_text();
    string text;
    text = $sformatf("%s, carrier %0d, %0d products done, sets of carriers %02b complete",
                     vstate_name(int'(dut.u_solve.vstate)), dut.u_solve.ve_carrier,
                     dut.u_solve.mv_all ? PRODUCTS : int'(dut.u_solve.mv_count), dut.u_solve.solved);
    if (dut.u_solve.mv_busy && product >= 0 && product < PRODUCTS) begin
      text = {text, $sformatf(", product %0d on the lanes with %0d of %0d taken", product, takes[product], TAKES)};
    end
    return text;
  endfunction

  always @(negedge clk) begin
    int slot_now;
    slot_now = int'(dut.u_in.slot);

    // Start of the target solve, banks read one cycle later
    if (capture_due) begin
      capture_due   = 1'b0;
      target_buffer = dut.u_solve.buffer_q;
      reference(target_buffer);
    end
    if (target_start < 0 && dut.u_solve.begin_solve && slot_now == 0) begin
      target_start = cycle;
      capture_due  = 1'b1;
      tracking     = 1'b1;
      outcome      = "running";
    end

    // Products on the solve pair
    if (tracking) begin
      if (dut.u_solve.fe_start) begin
        product++;
        if (product < PRODUCTS) begin
          product_start[product] = cycle;
        end
      end
      if (dut.u_solve.fe_done && product >= 0 && product < PRODUCTS) begin
        product_done[product] = cycle;
      end
      if (product >= 0 && product < PRODUCTS) begin
        takes[product] += int'(dut.u_sched.solve_take);
        summed[0][product]  += int'(dut.g_pair[SOLVE_PAIR].g_lane[0].u_lane.s2_go
                                    && !dut.g_pair[SOLVE_PAIR].g_lane[0].u_lane.s2_cov);
        summed[1][product]  += int'(dut.g_pair[SOLVE_PAIR].g_lane[1].u_lane.s2_go
                                    && !dut.g_pair[SOLVE_PAIR].g_lane[1].u_lane.s2_cov);
        results[0][product] += int'(dut.g_pair[SOLVE_PAIR].g_lane[0].u_lane.sres_valid);
        results[1][product] += int'(dut.g_pair[SOLVE_PAIR].g_lane[1].u_lane.sres_valid);
      end
    end

    // ENABLE and alignment
    if (target_start >= 0 && enable_last && !dut.cfg_enable && enable_fall < 0) begin
      enable_fall  = cycle;
      fall_stage   = stage_text();
      fall_running = dut.u_solve.state == SOLVE_RUN;
    end
    if (enable_fall >= 0 && !enable_last && dut.cfg_enable && enable_rise < 0) begin
      enable_rise = cycle;
    end
    if (enable_fall >= 0 && aligned_last && !dut.u_in.aligned && unaligned < 0) begin
      unaligned  = cycle;
      fall_takes = take_history;
    end
    if (unaligned >= 0 && !aligned_last && dut.u_in.aligned && align_cycle < 0) begin
      align_cycle = cycle;
      align_stage = tracking ? stage_text() : outcome;
    end
    enable_last  = dut.cfg_enable;
    aligned_last = dut.u_in.aligned;
    take_history = {take_history[6:0], dut.u_sched.solve_take};

    // Estimator work on the solve's buffer while it runs
    if (tracking && dut.u_solve.state == SOLVE_RUN && capture_due == 1'b0) begin
      if (cov_cleared < 0 && dut.u_est.clear_go && dut.u_est.clear_buffer == target_buffer) begin
        cov_cleared = cycle;
      end
      for (int b = 0; b < 4; b++) begin
        if (cov_written < 0 && dut.u_est.bank_write[b] && b[0] == target_buffer) begin
          cov_written = cycle;
        end
      end
    end

    // End of the target solve
    if (tracking && dut.u_solve.state == SOLVE_RUN) begin
      if (dut.u_solve.abandon || dut.u_solve.finish) begin
        outcome       = dut.u_solve.finish ? "finished" :
                        dut.u_solve.in_realign ? "abandoned, realign" :
                        !dut.st_aligned ? "abandoned, unaligned" :
                        !dut.u_solve.cfg_solve_en ? "abandoned, SOLVE_EN" : "abandoned, slot change";
        outcome_cycle = cycle;
        outcome_where = where_text();
        tracking      = 1'b0;
      end
    end

    // Boundaries, SOLVE_LATE and set changes
    if (shift_due) begin
      shift_due       = 1'b0;
      switch_shift[0] = dut.set_shift[0];
      switch_shift[1] = dut.set_shift[1];
    end
    if (target_start >= 0 && dut.u_sched.slot_start && boundaries < MAX_EVENTS) begin
      boundary_cycle[boundaries] = cycle;
      boundary_slot[boundaries]  = slot_now;
      boundary_after[boundaries] = align_cycle >= 0;
      boundaries++;
      if (slot_now == 2) begin
        stop = 1'b1;
      end
    end
    if (target_start >= 0 && dut.ev_solve_late && lates < MAX_EVENTS) begin
      late_cycle[lates]    = cycle;
      late_boundary[lates] = boundaries - 1;
      lates++;
    end
    if (target_start >= 0 && dut.st_set_valid && (!valid_last || dut.st_active_set != active_last)
        && switches < MAX_EVENTS) begin
      switch_cycle[switches]    = cycle;
      switch_boundary[switches] = boundaries - 1;
      switch_set[switches]      = int'(dut.st_active_set);
      switch_own[switches]      = outcome_cycle < 0 || boundaries_since(outcome_cycle) <= 1;
      if (switch_own[switches]) begin
        if (owns == 0) begin
          shift_due = 1'b1;
        end
        owns++;
      end
      switches++;
    end
    valid_last  = dut.st_set_valid;
    active_last = dut.st_active_set;
  end

  // A set change belongs to the target solve up to the first boundary after
  // its end, and a later one to the next solve
  function automatic int boundaries_since(input longint from);
    int count;
    count = 0;
    for (int b = 0; b < boundaries; b++) begin
      count += int'(boundary_cycle[b] > from);
    end
    return count;
  endfunction

  function automatic string after_text(input bit after);
    string text;
    text = after ? " after the realignment" : "";
    return text;
  endfunction

  // Position in the current alignment
  function automatic string where_text();
    if (!dut.u_in.aligned) begin
      return "unaligned";
    end
    return $sformatf("slot %0d chip %0d%s", dut.u_in.slot, dut.u_in.chip_slot, after_text(align_cycle >= 0));
  endfunction

  // Covariance reads after their history was overwritten, the scheduler's
  // own check, counted here so that the run goes on to its verdict
  int     history_errors = 0;
  longint history_first  = -1;
  int     history_pair   = -1;

  for (genvar b = 0; b < LANES / 2; b++) begin : g_history
    always @(posedge clk) begin
      if (dut.u_sched.g_pair[b].cmd_exec && !dut.u_sched.engine_reset
          && dut.u_sched.history_lost[dut.u_sched.g_pair[b].cmd_slot]) begin
        if (history_errors == 0) begin
          history_first = cycle;
          history_pair  = b;
        end
        history_errors++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Host: register writes, STATUS polls and the set read
  // --------------------------------------------------------------------------

  // One process owns the bus, and the test posts its requests here
  bit          ctrl_due   = 1'b0;
  logic [31:0] ctrl_value;
  bit          set_due    = 1'b0;
  int          set_number = 0;
  bit          set_read   = 1'b0;
  logic [31:0] readback [SET_WORDS];

  logic [31:0] clear_status = 'x;
  longint      busy_low_port  = -1;
  longint      switch_port    = -1;
  longint      late_port      = -1;
  int          status_reads   = 0;
  logic [31:0] last_status    = 'x;

  function automatic logic [11:0] window_address(input int weight_set, input int carrier, input int tap,
                                                 input int antenna);
    return WINDOW | 12'(weight_set << 9) | 12'(carrier << 8) | 12'(tap << 3) | 12'(antenna << 2);
  endfunction

  task automatic host();
    bit set_seen;
    bit active_seen;
    bit busy_seen;
    set_seen  = 1'b0;
    busy_seen = 1'b0;
    forever begin
      if (ctrl_due) begin
        if (ctrl_value[0] == 1'b0) begin
          u_ahb.transfer(1'b0, STATUS, 32'h0, REGISTER);
          clear_status = u_ahb.rdata;
        end
        u_ahb.transfer(1'b1, CTRL, ctrl_value, REGISTER);
        ctrl_due = 1'b0;
      end else if (set_due) begin
        for (int c = 0; c < 2; c++) begin
          for (int t = 0; t < 32; t++) begin
            for (int a = 0; a < 2; a++) begin
              u_ahb.transfer(1'b0, window_address(set_number, c, t, a), 32'h0, OKAY);
              readback[(c * 32 + t) * 2 + a] = u_ahb.rdata;
            end
          end
        end
        set_due  = 1'b0;
        set_read = 1'b1;
      end else begin
        u_ahb.transfer(1'b0, STATUS, 32'h0, REGISTER);
        last_status = u_ahb.rdata;
        status_reads++;
        if (target_start >= 0) begin
          if (!set_seen) begin
            active_seen = u_ahb.rdata[ACTIVE_SET];
            set_seen    = 1'b1;
          end else if (switch_port < 0 && u_ahb.rdata[ACTIVE_SET] !== active_seen) begin
            switch_port = cycle;
          end
          if (u_ahb.rdata[SOLVE_BUSY] === 1'b1) begin
            busy_seen = 1'b1;
          end else if (busy_seen && busy_low_port < 0) begin
            busy_low_port = cycle;
          end
          if (late_port < 0 && u_ahb.rdata[SOLVE_LATE] === 1'b1) begin
            late_port = cycle;
          end
        end
        repeat (POLL_IDLE) @(negedge hclk);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  function automatic string number(input longint value);
    return value < 0 ? "-" : $sformatf("%0d", value);
  endfunction

  function automatic string since_start(input longint value);
    return value < 0 ? "-" : $sformatf("%0d (solve + %0d)", value, value - target_start);
  endfunction

  function automatic int signed16(input logic [15:0] value);
    return int'(signed'(value));
  endfunction

  // First difference between the set read back and the model's, or ""
  function automatic string weight_reason();
    int differ;
    int first;
    int worst;
    int delta;
    string text;
    differ = 0;
    first  = -1;
    worst  = 0;
    for (int i = 0; i < SET_WORDS; i++) begin
      if (readback[i] !== expected[i]) begin
        differ++;
        if (first < 0) begin
          first = i;
        end
        delta = signed16(readback[i][31:16]) - signed16(expected[i][31:16]);
        worst = (delta < 0 ? -delta : delta) > worst ? (delta < 0 ? -delta : delta) : worst;
        delta = signed16(readback[i][15:0]) - signed16(expected[i][15:0]);
        worst = (delta < 0 ? -delta : delta) > worst ? (delta < 0 ? -delta : delta) : worst;
      end
    end
    if (differ != 0) begin
      text = $sformatf("set %0d differs from the model in %0d of %0d words, largest part difference %0d",
                       set_number, differ, SET_WORDS, worst);
      return {text, $sformatf(", first carrier %0d tap %0d antenna %0d reads %08h (I %0d Q %0d), model %08h (I %0d Q %0d)",
                              first / 64, (first % 64) / 2, first % 2, readback[first],
                              signed16(readback[first][31:16]), signed16(readback[first][15:0]), expected[first],
                              signed16(expected[first][31:16]), signed16(expected[first][15:0]))};
    end
    for (int c = 0; c < 2; c++) begin
      if (32'(switch_shift[c]) !== expected[SET_WORDS + c]) begin
        return $sformatf("carrier %0d output shift %0d, model %0d", c, switch_shift[c],
                         expected[SET_WORDS + c]);
      end
    end
    return "";
  endfunction

  function automatic string verdict_reason();
    int expect_at;
    if (u_ahb.errors != 0) begin
      return u_ahb.first_error;
    end
    if (target_start < 0) begin
      return "no solve started in slot 0 of the second radio frame";
    end
    if (model_status != 0) begin
      return $sformatf("the reference model did not run (status %0d)", model_status);
    end

    // Control: finished in slot 0, active from slot 1, the model's weights
    if (clear_after < 0) begin
      if (outcome != "finished") begin
        return $sformatf("control solve %s at cycle %s", outcome, number(outcome_cycle));
      end
      if (owns == 0 || boundary_slot[switch_boundary[0]] != 1) begin
        return "control set not made active at the start of slot 1";
      end
      return weight_reason();
    end

    // ENABLE cleared inside the solve
    if (enable_fall < 0 || align_cycle < 0) begin
      return $sformatf("ENABLE fell at cycle %s, realigned at cycle %s", number(enable_fall),
                       number(align_cycle));
    end
    if (!fall_running && outcome == "finished" && outcome_cycle < enable_fall) begin
      $display("solve finished before ENABLE fell");
    end else if (clear_status[SOLVE_BUSY] !== 1'b1 || !fall_running) begin
      return $sformatf("clear point outside the solve: STATUS %08h before the write, solver %s",
                       clear_status, fall_running ? "running" : "not running");
    end
    if (outcome == "running") begin
      return $sformatf("SOLVE_BUSY never fell: solve still running at cycle %0d, %s", cycle, stage_text());
    end
    if (outcome != "finished") begin
      if (owns != 0) begin
        return $sformatf("solve %s at cycle %0d, yet set %0d made active at cycle %0d", outcome,
                         outcome_cycle, switch_set[0], switch_cycle[0]);
      end
      return "";
    end

    // A finished set is active from the first boundary after it finished,
    // which is the first frame after alignment if it finished before
    expect_at = -1;
    for (int b = 0; b < boundaries; b++) begin
      if (boundary_after[b] && boundary_cycle[b] > outcome_cycle) begin
        expect_at = b;
        break;
      end
    end
    if (owns == 0) begin
      return $sformatf("solve finished at cycle %0d, no set made active", outcome_cycle);
    end
    if (switch_boundary[0] != expect_at) begin
      return $sformatf("solve finished at cycle %0d, set made active at cycle %0d, expected at boundary %0d",
                       outcome_cycle, switch_cycle[0], expect_at);
    end
    return weight_reason();
  endfunction

  // Differences by carrier, with the model's largest part for scale
  task automatic compare_set();
    int differ;
    int worst;
    int largest;
    int parts [4];
    for (int c = 0; c < 2; c++) begin
      differ  = 0;
      worst   = 0;
      largest = 0;
      for (int i = 64 * c; i < 64 * (c + 1); i++) begin
        parts[0] = signed16(readback[i][31:16]);
        parts[1] = signed16(readback[i][15:0]);
        parts[2] = signed16(expected[i][31:16]);
        parts[3] = signed16(expected[i][15:0]);
        for (int k = 2; k < 4; k++) begin
          largest = (parts[k] < 0 ? -parts[k] : parts[k]) > largest ? (parts[k] < 0 ? -parts[k] : parts[k]) : largest;
        end
        if (readback[i] !== expected[i]) begin
          differ++;
          for (int k = 0; k < 2; k++) begin
            if ((parts[k] - parts[k + 2] < 0 ? parts[k + 2] - parts[k] : parts[k] - parts[k + 2]) > worst) begin
              worst = parts[k] - parts[k + 2] < 0 ? parts[k + 2] - parts[k] : parts[k] - parts[k + 2];
            end
          end
          $display("- carrier %0d tap %2d antenna %0d: read I %6d Q %6d, model I %6d Q %6d", c, (i % 64) / 2,
                   i % 2, parts[0], parts[1], parts[2], parts[3]);
        end
      end
      $display("carrier %0d: %0d of 64 weights differ, largest part difference %0d, model's largest part %0d", c,
               differ, worst, largest);
    end
  endtask

  task automatic report();
    string reason;
    int    odd;

    $display("scenario %s, %0d lanes, words every %0d clk cycles", scenario(), LANES, WORD_GAP);
    $display("solve of slot 14 starts           cycle %s in slot 0, covariance buffer %0d", number(target_start),
             target_buffer);
    if (clear_after >= 0) begin
      $display("STATUS before the clear           %08h (SOLVE_BUSY %0d)", clear_status, clear_status[SOLVE_BUSY]);
      $display("ENABLE falls in clk               cycle %s, %s", since_start(enable_fall), fall_stage);
      $display("solve takes before unaligned      %08b (bit n: n + 1 cycles before, cycle %s)", fall_takes,
               number(unaligned));
      $display("ENABLE rises in clk               cycle %s", since_start(enable_rise));
      $display("aligned by smp_sof                cycle %s, solver %s", since_start(align_cycle), align_stage);
      $display("solve buffer cleared by estimator cycle %s, written cycle %s", since_start(cov_cleared),
               since_start(cov_written));
    end
    $display("solve outcome                     %s at cycle %s, %s", outcome, since_start(outcome_cycle),
             outcome_where);
    $display("SOLVE_BUSY first read 0           cycle %s", since_start(busy_low_port));
    for (int b = 0; b < boundaries; b++) begin
      $display("boundary %0d                        cycle %s, slot %0d%s", b, since_start(boundary_cycle[b]),
               boundary_slot[b], after_text(boundary_after[b]));
    end
    for (int l = 0; l < lates; l++) begin
      $display("SOLVE_LATE                        cycle %s, boundary %0d", since_start(late_cycle[l]),
               late_boundary[l]);
    end
    for (int s = 0; s < switches; s++) begin
      $display("set %0d made active                cycle %s, boundary %0d, %s", switch_set[s],
               since_start(switch_cycle[s]), switch_boundary[s], switch_own[s] ? "this solve" : "next solve");
    end
    $display("ACTIVE_SET change read            cycle %s, SOLVE_LATE read cycle %s", since_start(switch_port),
             since_start(late_port));
    $display("last STATUS                       %08h", last_status);

    // Products of the solve, any with missing work listed
    odd = 0;
    for (int p = 0; p <= product && p < PRODUCTS; p++) begin
      if (takes[p] != TAKES || summed[0][p] != TAKES || summed[1][p] != TAKES
          || results[0][p] != ROWS || results[1][p] != ROWS) begin
        $display("product %2d (carrier %0d): %0d taken, lane sums %0d %0d, row results %0d %0d", p, p % 2,
                 takes[p], summed[0][p], summed[1][p], results[0][p], results[1][p]);
        odd++;
      end
    end
    $display("products started %0d, %0d with work missing", product + 1, odd);
    for (int p = 0; p <= product && p < PRODUCTS; p++) begin
      $display("- product %2d: solve + %0d to %s", p, product_start[p] - target_start,
               product_done[p] < 0 ? "-" : $sformatf("%0d", product_done[p] - target_start));
    end

    if (owns != 0 && set_read) begin
      $display("set %0d read back, shifts %0d %0d, model shifts %0d %0d", set_number, switch_shift[0],
               switch_shift[1], expected[SET_WORDS], expected[SET_WORDS + 1]);
      compare_set();
    end

    $display("covariance reads after their history was lost: %0d, first cycle %s pair %0d", history_errors,
             since_start(history_first), history_pair);

    reason = verdict_reason();
    if (reason == "" && history_errors != 0) begin
      reason = $sformatf("solve %s with no set made active, but %0d covariance reads after their history was overwritten, first at cycle %0d by pair %0d",
                         outcome, history_errors, history_first, history_pair);
    end
    if (reason == "") begin
      if (owns != 0) begin
        $display("PROBE PASS: %s, solve %s, set %0d active at cycle %0d equals the model", scenario(),
                 outcome, set_number, switch_cycle[0]);
      end else begin
        $display("PROBE PASS: %s, solve %s, no set made active", scenario(), outcome);
      end
    end else begin
      $display("PROBE FAIL: %s, %s", scenario(), reason);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  bit sof_due = 1'b0;

  // ENABLE cleared inside the solve, set again after off_cycles, smp_sof on
  // the next word
  task automatic disturb();
    wait (target_start >= 0);
    if (clear_after < 0) begin
      return;
    end
    while (cycle < target_start + clear_after) begin
      @(negedge clk);
    end
    ctrl_value = SOLVE_EN;
    ctrl_due   = 1'b1;
    wait (enable_fall >= 0);
    while (cycle < enable_fall + off_cycles) begin
      @(negedge clk);
    end
    ctrl_value = ENABLE | SOLVE_EN;
    ctrl_due   = 1'b1;
    wait (enable_rise >= 0);
    sof_due = 1'b1;
  endtask

  // The first set change after the solve started is read back
  task automatic read_set();
    wait (owns != 0);
    set_number = switch_set[0];
    set_due    = 1'b1;
    wait (set_read);
  endtask

  initial begin
    logic [95:0] data;
    logic        sof;
    longint      limit;

    #0;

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
      host();
      disturb();
      read_set();
    join_none

    // Chip 0 with smp_sof, then a word every WORD_GAP cycles until slot 2
    // after the target solve, or a limit well past it
    data = {$urandom, $urandom, $urandom};
    u_source.drive_word(data, 1'b1);
    limit = 0;
    while (!stop) begin
      repeat (WORD_GAP - 2) @(negedge clk);
      data = {$urandom, $urandom, $urandom};
      sof     = sof_due;
      sof_due = 1'b0;
      u_source.drive_word(data, sof);
      if (target_start >= 0 && limit == 0) begin
        limit = target_start + (clear_after < 0 ? 0 : clear_after + off_cycles) + 4 * SLOT_CHIPS * 2 * WORD_GAP;
      end
      if (limit != 0 && cycle > limit) begin
        break;
      end
    end

    // A set made active must be read back before the report
    if (owns != 0) begin
      wait (set_read);
    end
    repeat (200) @(negedge clk);

    report();
    $finish;
  end

endmodule
