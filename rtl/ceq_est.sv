// ============================================================================
// ceq_est.sv : pilot despreader, covariance banks and slot buffers
// ============================================================================

module ceq_est
  import ceq_pkg::*;
#(
  parameter int LANES = 14
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              core_ready,
  input  logic              cfg_enable,
  input  logic [17:0]       cfg_scram [2],
  input  logic              in_word_valid,
  input  logic [95:0]       in_word,
  input  logic              in_phase,
  input  logic [15:0]       in_chip,
  input  logic [11:0]       in_chip_slot,
  input  logic [3:0]        in_slot,
  input  logic              in_aligned,
  input  logic              in_realign,
  input  logic              in_slot_end,
  input  logic              cov_valid,
  output logic              cov_ready,
  input  logic              cov_carrier,
  input  logic              cov_buffer,
  input  logic [7:0]        cov_entry,
  input  logic [BANK_W-1:0] cov_re,
  input  logic [BANK_W-1:0] cov_im,
  input  logic              cov_batch_done,
  input  logic [6:0]        cov_batch,
  output logic              cov_men  [4],
  output logic              cov_wen  [4],
  output logic              cov_ren  [4],
  output logic [7:0]        cov_addr [4],
  output logic [47:0]       cov_din  [4],
  input  logic [47:0]       cov_dout [4],
  output logic              chan_men  [2],
  output logic              chan_wen  [2],
  output logic              chan_ren  [2],
  output logic [7:0]        chan_addr [2],
  output logic [47:0]       chan_din  [2],
  input  logic [47:0]       chan_dout [2],
  input  logic              rd_valid,
  output logic              rd_ready,
  input  logic              rd_carrier,
  input  logic              rd_chan,
  input  logic              rd_buffer,
  input  logic [7:0]        rd_addr,
  output logic              rd_data_valid,
  output logic [47:0]       rd_data,
  output logic              slot_ready,
  output logic              slot_buffer
);

  // --------------------------------------------------------------------------
  // Sizes and code constants
  // --------------------------------------------------------------------------

  localparam int TAPS        = 16;
  localparam int FIFO_DEPTH  = 4;
  localparam int FIFO_AW     = $clog2(FIFO_DEPTH);
  localparam int COUNT_W     = 4;
  localparam logic [63:0] PLAN = batch_plan_of(LANES);
  localparam int LAST_BATCH  = SLOT_CHIPS / int'(PLAN[31:0]) - 1;
  localparam int LAST_ENTRY  = COV_ENTRIES - 1;
  localparam int JUMP_INDEX  = RADIO_CHIPS - DECISION_DELAY;

  localparam logic [BANK_W-1:0] BANK_MAX = {1'b0, {(BANK_W - 1){1'b1}}};
  localparam logic [BANK_W-1:0] BANK_MIN = {1'b1, {(BANK_W - 1){1'b0}}};

  // Q branch taps of the state window
  localparam logic [17:0] X_Q_MASK = 18'h08050;
  localparam logic [17:0] Y_Q_MASK = 18'h0ff60;

  // Generator state at index 38392: bit b of X_JUMP[k] selects SCRAMn bit b
  localparam logic [17:0] X_JUMP [18] = '{
    18'h37ddc, 18'h2fb39, 18'h1f6f3, 18'h3ede6, 18'h3db4d, 18'h3b61b,
    18'h36cb7, 18'h2d9ef, 18'h1b35f, 18'h366be, 18'h2cdfd, 18'h19b7b,
    18'h336f6, 18'h26d6d, 18'h0da5b, 18'h1b4b6, 18'h3696c, 18'h2d259
  };
  localparam logic [17:0] Y_JUMP = 18'h01748;

  function automatic logic [17:0] x_jump(input logic [17:0] x0);
    logic [17:0] state;
    for (int k = 0; k < 18; k++) begin
      state[k] = ^(X_JUMP[k] & x0);
    end
    return state;
  endfunction

  function automatic logic [BANK_W-1:0] add_sat(input logic [BANK_W-1:0] a, input logic [BANK_W-1:0] b);
    logic [BANK_W:0] sum;
    sum = {a[BANK_W-1], a} + {b[BANK_W-1], b};
    if (sum[BANK_W] != sum[BANK_W-1]) begin
      return sum[BANK_W] ? BANK_MIN : BANK_MAX;
    end
    return sum[BANK_W-1:0];
  endfunction

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        take_q;
  logic        phase_q;
  logic [15:0] chip_q;
  logic [11:0] chip_slot_q;
  logic        aligned_q;
  logic        aligned_last;
  logic        realign_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q       <= 1'b0;
      phase_q      <= 1'b0;
      chip_q       <= '0;
      chip_slot_q  <= '0;
      aligned_q    <= 1'b0;
      aligned_last <= 1'b0;
      realign_q    <= 1'b0;
    end else begin
      take_q       <= in_word_valid && core_ready && cfg_enable;
      phase_q      <= in_phase;
      chip_q       <= in_chip;
      chip_slot_q  <= in_chip_slot;
      aligned_q    <= in_aligned;
      aligned_last <= aligned_q;
      realign_q    <= in_realign;
    end
  end

  // --------------------------------------------------------------------------
  // Run control and slot parity
  // --------------------------------------------------------------------------

  logic running;
  logic discard;
  logic word_start;
  logic word_accept;
  logic slot_start;
  logic slot_parity;
  logic new_parity;

  assign discard     = !core_ready || !cfg_enable || realign_q || (aligned_last && !aligned_q);
  assign word_start  = take_q && (chip_q == '0) && !phase_q && (!running || realign_q);
  assign word_accept = word_start || (take_q && running && !realign_q);
  assign slot_start  = word_start || (word_accept && (chip_slot_q == '0) && !phase_q);
  assign new_parity  = word_start ? 1'b0 : !slot_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      slot_parity <= 1'b0;
    end else begin
      if (word_start) begin
        running <= 1'b1;
      end else if (discard) begin
        running <= 1'b0;
      end
      if (slot_start) begin
        slot_parity <= new_parity;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Words waiting for their pass, one register per phase
  // --------------------------------------------------------------------------

  logic [95:0] word_data    [2];
  logic        word_pending [2];
  logic        word_last    [2];
  logic        word_buffer  [2];
  logic        word_fill;
  logic        engine_start;
  logic        next_phase;

  // Same-phase words are at least 40 cycles apart, so a register is free again before its next word
  always_ff @(posedge clk) begin
    if (in_word_valid) begin
      word_data[in_phase] <= in_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pending <= '{default: 1'b0};
      word_last    <= '{default: 1'b0};
      word_buffer  <= '{default: 1'b0};
      word_fill    <= 1'b0;
    end else begin
      if (discard) begin
        word_pending <= '{default: 1'b0};
      end else if (engine_start) begin
        word_pending[next_phase] <= 1'b0;
      end
      if (word_accept) begin
        word_pending[phase_q] <= 1'b1;
        word_last[phase_q]    <= chip_slot_q == 12'(SLOT_CHIPS - 1);
        word_buffer[phase_q]  <= slot_start ? new_parity : slot_parity;
      end
      if (word_start) begin
        word_fill <= 1'b1;
      end else if (engine_start) begin
        word_fill <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Despreading engine
  // --------------------------------------------------------------------------

  // A pass rotates the four chains of one phase group by 16 positions, so that
  // every tap passes the head adder once.
  logic       engine_active;
  logic       engine_phase;
  logic [3:0] engine_step;
  logic       engine_last;
  logic       engine_fill;
  logic       engine_fresh;
  logic       engine_buffer;
  logic       engine_end;
  logic       group_fresh [2];

  logic       drain_active;
  logic       drain_group;
  logic       drain_buffer;
  logic [3:0] drain_step;
  logic       drain_end;
  logic [1:0] h_written;

  // A last pass writes the bank, so it waits for a drain to finish
  assign engine_start = !engine_active && word_pending[next_phase] && !discard &&
                        !(drain_active && ((drain_group == next_phase) || word_last[next_phase]));
  assign engine_end   = engine_active && (engine_step == 4'(TAPS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_active <= 1'b0;
      engine_phase  <= 1'b0;
      engine_step   <= '0;
      engine_last   <= 1'b0;
      engine_fill   <= 1'b0;
      engine_fresh  <= 1'b0;
      engine_buffer <= 1'b0;
      next_phase    <= 1'b0;
      group_fresh   <= '{default: 1'b1};
    end else begin
      if (discard) begin
        engine_active <= 1'b0;
      end else if (engine_start) begin
        engine_active <= 1'b1;
        engine_phase  <= next_phase;
        engine_step   <= '0;
        engine_last   <= word_last[next_phase];
        engine_fill   <= !next_phase && word_fill;
        engine_fresh  <= group_fresh[next_phase];
        engine_buffer <= word_buffer[next_phase];
        next_phase    <= !next_phase;
      end else if (engine_active) begin
        engine_step <= engine_step + 1'b1;
        if (engine_end) begin
          engine_active              <= 1'b0;
          group_fresh[engine_phase]  <= 1'b0;
        end
      end
      if (word_start) begin
        next_phase  <= 1'b0;
        group_fresh <= '{default: 1'b1};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drain of the antenna 1 chains at slot end
  // --------------------------------------------------------------------------

  // The last pass of a slot writes antenna 0 sums straight to the bank, and
  // antenna 1 chains shift out afterwards, 16 words per group and carrier.
  assign drain_end = drain_active && (drain_step == 4'(TAPS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_group  <= 1'b0;
      drain_buffer <= 1'b0;
      drain_step   <= '0;
    end else if (discard) begin
      drain_active <= 1'b0;
    end else if (engine_end && engine_last) begin
      drain_active <= 1'b1;
      drain_group  <= engine_phase;
      drain_buffer <= engine_buffer;
      drain_step   <= '0;
    end else if (drain_active) begin
      drain_step <= drain_step + 1'b1;
      if (drain_end) begin
        drain_active <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scrambling code generators and despreading window
  // --------------------------------------------------------------------------

  logic [17:0] gen_x [2];
  logic [17:0] gen_y;
  logic [15:0] gen_index;
  logic [1:0]  window [2][TAPS];
  logic [1:0]  gen_code [2];
  logic [1:0]  head_code [2];
  logic        gen_step;
  logic        gen_wrap;

  // The first pass after alignment fills the window as it runs, one code per step
  assign gen_step = (engine_active && engine_fill) || (engine_end && engine_phase && !engine_fill);
  assign gen_wrap = gen_index == 16'(RADIO_CHIPS - 1);

  for (genvar c = 0; c < 2; c++) begin : g_code
    assign gen_code[c][1] = gen_x[c][0] ^ gen_y[0];
    assign gen_code[c][0] = (^(gen_x[c] & X_Q_MASK)) ^ (^(gen_y & Y_Q_MASK));
    assign head_code[c]   = engine_fill ? gen_code[c] : window[c][engine_step];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_x     <= '{default: '0};
      gen_y     <= '0;
      gen_index <= '0;
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < TAPS; k++) begin
          window[c][k] <= 2'b00;
        end
      end
    end else if (word_start) begin
      for (int c = 0; c < 2; c++) begin
        gen_x[c] <= x_jump(cfg_scram[c]);
      end
      gen_y     <= Y_JUMP;
      gen_index <= 16'(JUMP_INDEX);
    end else if (gen_step && !discard) begin
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < TAPS - 1; k++) begin
          window[c][k] <= window[c][k + 1];
        end
        window[c][TAPS - 1] <= gen_code[c];
      end
      if (gen_wrap) begin
        for (int c = 0; c < 2; c++) begin
          gen_x[c] <= cfg_scram[c];
        end
        gen_y     <= '1;
        gen_index <= '0;
      end else begin
        for (int c = 0; c < 2; c++) begin
          gen_x[c] <= {gen_x[c][7] ^ gen_x[c][0], gen_x[c][17:1]};
        end
        gen_y     <= {gen_y[10] ^ gen_y[7] ^ gen_y[5] ^ gen_y[0], gen_y[17:1]};
        gen_index <= gen_index + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Channel sum chains
  // --------------------------------------------------------------------------

  logic [BANK_W-1:0] head_re  [2][2][2];
  logic [BANK_W-1:0] head_im  [2][2][2];
  logic [BANK_W-1:0] sum_re   [2][2];
  logic [BANK_W-1:0] sum_im   [2][2];

  // Head adders, shared by both phase groups
  for (genvar c = 0; c < 2; c++) begin : g_head
    for (genvar a = 0; a < 2; a++) begin : g_antenna
      localparam int TOP = 95 - 48 * c - 24 * a;

      logic [SMP_W-1:0]  smp_i;
      logic [SMP_W-1:0]  smp_q;
      logic              swap;
      logic              neg_re;
      logic              neg_im;
      logic [SMP_W-1:0]  op_re;
      logic [SMP_W-1:0]  op_im;
      logic [BANK_W-1:0] add_re;
      logic [BANK_W-1:0] add_im;
      logic [BANK_W-1:0] old_re;
      logic [BANK_W-1:0] old_im;

      assign smp_i = word_data[engine_phase][TOP -: SMP_W];
      assign smp_q = word_data[engine_phase][TOP - SMP_W -: SMP_W];

      // s * g with g in {1, -1, j, -j}: swap I and Q, then negate
      assign swap   = head_code[c][1] == head_code[c][0];
      assign neg_re = head_code[c][1];
      assign neg_im = !head_code[c][0];
      assign op_re  = swap ? smp_q : smp_i;
      assign op_im  = swap ? smp_i : smp_q;
      assign add_re = {{(BANK_W - SMP_W){op_re[SMP_W-1]}}, op_re} ^ {BANK_W{neg_re}};
      assign add_im = {{(BANK_W - SMP_W){op_im[SMP_W-1]}}, op_im} ^ {BANK_W{neg_im}};

      assign old_re = engine_fresh ? '0 : head_re[c][engine_phase][a];
      assign old_im = engine_fresh ? '0 : head_im[c][engine_phase][a];

      assign sum_re[c][a] = old_re + add_re + BANK_W'(neg_re);
      assign sum_im[c][a] = old_im + add_im + BANK_W'(neg_im);
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_carrier
    for (genvar p = 0; p < 2; p++) begin : g_group
      for (genvar a = 0; a < 2; a++) begin : g_chain
        logic [BANK_W-1:0] cell_re [TAPS];
        logic [BANK_W-1:0] cell_im [TAPS];
        logic chain_rotate;
        logic chain_drain;
        logic chain_enable;
        logic chain_clk;
        logic tail_zero;

        assign chain_rotate = engine_active && (engine_phase == p);
        assign chain_drain  = drain_active && (drain_group == p) && (a == 1);
        assign chain_enable = chain_rotate || chain_drain;
        assign tail_zero    = chain_drain || (engine_last && (a == 0));

        ceq_clkgate u_gate (
          .clk     (clk),
          .enable  (chain_enable),
          .test_en (scan_en),
          .gclk    (chain_clk)
        );

        always_ff @(posedge chain_clk) begin
          for (int j = 0; j < TAPS - 1; j++) begin
            cell_re[j] <= cell_re[j + 1];
            cell_im[j] <= cell_im[j + 1];
          end
          if (tail_zero) begin
            cell_re[TAPS - 1] <= '0;
            cell_im[TAPS - 1] <= '0;
          end else begin
            cell_re[TAPS - 1] <= sum_re[c][a];
            cell_im[TAPS - 1] <= sum_im[c][a];
          end
        end

        assign head_re[c][p][a] = cell_re[0];
        assign head_im[c][p][a] = cell_im[0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Covariance sum FIFOs, one per carrier
  // --------------------------------------------------------------------------

  // A sum takes two cycles of its bank (read, then write), so one carrier
  // alone drains at half rate. A single queue for both carriers locks into
  // that rate whenever its head has to wait for the other carrier's write,
  // so each carrier has its own queue and the issue alternates between them.
  logic                fifo_buffer [2][FIFO_DEPTH];
  logic [7:0]          fifo_entry  [2][FIFO_DEPTH];
  logic [BANK_W-1:0]   fifo_re     [2][FIFO_DEPTH];
  logic [BANK_W-1:0]   fifo_im     [2][FIFO_DEPTH];
  logic [FIFO_AW-1:0]  fifo_head   [2];
  logic [FIFO_AW-1:0]  fifo_tail   [2];
  logic [FIFO_AW:0]    fifo_count  [2];
  logic                fifo_full   [2];
  logic                fifo_push;
  logic                fifo_put    [2];
  logic                fifo_pop    [2];
  logic [1:0]          front_bank  [2];
  logic [7:0]          front_entry [2];
  logic                front_ok    [2];
  logic                issue_carrier;
  logic                last_carrier;
  logic [1:0]          head_bank;
  logic [7:0]          head_entry;

  assign cov_ready = !fifo_full[cov_carrier];
  assign fifo_push = cov_valid && cov_ready && !discard;

  for (genvar c = 0; c < 2; c++) begin : g_fifo
    logic [FIFO_AW:0] count_next;

    assign fifo_put[c]    = fifo_push && (cov_carrier == 1'(c));
    assign fifo_pop[c]    = rmw_issue && (issue_carrier == 1'(c));
    assign front_bank[c]  = {1'(c), fifo_buffer[c][fifo_head[c]]};
    assign front_entry[c] = fifo_entry[c][fifo_head[c]];

    always_comb begin
      count_next = fifo_count[c];
      if (fifo_put[c] && !fifo_pop[c]) begin
        count_next = fifo_count[c] + 1'b1;
      end else if (fifo_pop[c] && !fifo_put[c]) begin
        count_next = fifo_count[c] - 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_head[c]  <= '0;
        fifo_tail[c]  <= '0;
        fifo_count[c] <= '0;
        fifo_full[c]  <= 1'b0;
      end else if (discard) begin
        fifo_head[c]  <= '0;
        fifo_tail[c]  <= '0;
        fifo_count[c] <= '0;
        fifo_full[c]  <= 1'b0;
      end else begin
        if (fifo_put[c]) begin
          fifo_tail[c] <= fifo_tail[c] + 1'b1;
        end
        if (fifo_pop[c]) begin
          fifo_head[c] <= fifo_head[c] + 1'b1;
        end
        fifo_count[c] <= count_next;
        fifo_full[c]  <= count_next == (FIFO_AW + 1)'(FIFO_DEPTH);
      end
    end

    always_ff @(posedge clk) begin
      if (fifo_put[c]) begin
        fifo_buffer[c][fifo_tail[c]] <= cov_buffer;
        fifo_entry[c][fifo_tail[c]]  <= cov_entry;
        fifo_re[c][fifo_tail[c]]     <= cov_re;
        fifo_im[c][fifo_tail[c]]     <= cov_im;
      end
    end
  end

  assign head_bank  = front_bank[issue_carrier];
  assign head_entry = front_entry[issue_carrier];

  // --------------------------------------------------------------------------
  // Covariance update pipeline
  // --------------------------------------------------------------------------

  // Stage 1 reads the bank, stage 3 sees its data and writes the sum a cycle later
  logic              rmw_valid [1:3];
  logic [1:0]        rmw_bank  [1:3];
  logic [7:0]        rmw_entry [1:3];
  logic [BANK_W-1:0] rmw_re    [1:3];
  logic [BANK_W-1:0] rmw_im    [1:3];
  logic [47:0]       rmw_old;
  logic [47:0]       rmw_sum;
  logic              rmw_issue;

  assign rmw_old = cov_dout[rmw_bank[3]];
  assign rmw_sum = {add_sat(rmw_old[47:24], rmw_re[3]), add_sat(rmw_old[23:0], rmw_im[3])};


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_valid <= '{default: 1'b0};
    end else if (discard) begin
      rmw_valid <= '{default: 1'b0};
    end else begin
      rmw_valid[1] <= rmw_issue;
      rmw_valid[2] <= rmw_valid[1];
      rmw_valid[3] <= rmw_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    rmw_bank[1]  <= head_bank;
    rmw_entry[1] <= head_entry;
    rmw_re[1]    <= fifo_re[issue_carrier][fifo_head[issue_carrier]];
    rmw_im[1]    <= fifo_im[issue_carrier][fifo_head[issue_carrier]];
    for (int s = 2; s <= 3; s++) begin
      rmw_bank[s]  <= rmw_bank[s - 1];
      rmw_entry[s] <= rmw_entry[s - 1];
      rmw_re[s]    <= rmw_re[s - 1];
      rmw_im[s]    <= rmw_im[s - 1];
    end
  end

  // --------------------------------------------------------------------------
  // Covariance buffer clear at slot start
  // --------------------------------------------------------------------------

  logic       clear_active;
  logic       clear_buffer;
  logic [7:0] clear_addr;
  logic       clear_blocked;
  logic       clear_go;

  assign clear_blocked = (rmw_valid[1] && (rmw_bank[1][0] == clear_buffer)) ||
                         (rmw_valid[2] && (rmw_bank[2][0] == clear_buffer)) ||
                         (rmw_valid[3] && (rmw_bank[3][0] == clear_buffer));
  assign clear_go      = clear_active && !clear_blocked && !discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_buffer <= 1'b0;
      clear_addr   <= '0;
    end else if (slot_start) begin
      clear_active <= 1'b1;
      clear_buffer <= new_parity;
      clear_addr   <= '0;
    end else if (discard) begin
      clear_active <= 1'b0;
    end else if (clear_go) begin
      clear_addr <= clear_addr + 1'b1;
      if (clear_addr == 8'(LAST_ENTRY)) begin
        clear_active <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank arbitration
  // --------------------------------------------------------------------------

  logic [1:0] rd_bank;
  logic       rd_grant;
  logic [3:0] bank_write;
  logic [3:0] bank_clear;
  logic [3:0] bank_busy;
  logic [3:0] bank_rd;
  logic [3:0] bank_rmw;
  logic       pass_write;
  logic       chan_busy;

  assign rd_bank    = {rd_carrier, rd_buffer};
  assign pass_write = engine_active && engine_last;
  assign chan_busy  = pass_write || drain_active;

  for (genvar b = 0; b < 4; b++) begin : g_bank_state
    assign bank_write[b] = rmw_valid[3] && (rmw_bank[3] == 2'(b)) && !discard;
    assign bank_clear[b] = clear_go && (clear_buffer == 1'(b));
    assign bank_busy[b]  = bank_write[b] || (clear_active && (clear_buffer == 1'(b)));
    assign bank_rd[b]    = rd_grant && !rd_chan && (rd_bank == 2'(b));
    assign bank_rmw[b]   = rmw_issue && (head_bank == 2'(b));
  end

  assign rd_ready  = core_ready && (rd_chan ? !chan_busy : !bank_busy[rd_bank]);
  assign rd_grant  = rd_valid && rd_ready;

  // An update waits for its bank's write and for an earlier update of the
  // same entry that has been read but not yet written.
  for (genvar c = 0; c < 2; c++) begin : g_front
    logic hazard;

    assign hazard = (rmw_valid[1] && (rmw_bank[1] == front_bank[c]) && (rmw_entry[1] == front_entry[c])) ||
                    (rmw_valid[2] && (rmw_bank[2] == front_bank[c]) && (rmw_entry[2] == front_entry[c]));
    assign front_ok[c] = (fifo_count[c] != '0) && !bank_busy[front_bank[c]] && !hazard &&
                         !(rd_grant && !rd_chan && (rd_bank == front_bank[c]));
  end

  // Alternate carriers when both can go
  assign issue_carrier = (front_ok[0] && front_ok[1]) ? !last_carrier : front_ok[1];
  assign rmw_issue     = (front_ok[0] || front_ok[1]) && !discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_carrier <= 1'b0;
    end else if (rmw_issue) begin
      last_carrier <= issue_carrier;
    end
  end

  // --------------------------------------------------------------------------
  // Covariance bank commands
  // --------------------------------------------------------------------------

  logic        cov_men_q  [4];
  logic        cov_wen_q  [4];
  logic        cov_ren_q  [4];
  logic [7:0]  cov_addr_q [4];
  logic [47:0] cov_din_q  [4];

  for (genvar b = 0; b < 4; b++) begin : g_cov_cmd
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cov_men_q[b]  <= 1'b0;
        cov_wen_q[b]  <= 1'b0;
        cov_ren_q[b]  <= 1'b0;
        cov_addr_q[b] <= '0;
        cov_din_q[b]  <= '0;
      end else begin
        cov_men_q[b] <= core_ready && (bank_write[b] || bank_clear[b] || bank_rd[b] || bank_rmw[b]);
        cov_wen_q[b] <= core_ready && (bank_write[b] || bank_clear[b]);
        cov_ren_q[b] <= core_ready && (bank_rd[b] || bank_rmw[b]);
        if (bank_write[b]) begin
          cov_addr_q[b] <= rmw_entry[3];
          cov_din_q[b]  <= rmw_sum;
        end else if (bank_clear[b]) begin
          cov_addr_q[b] <= clear_addr;
          cov_din_q[b]  <= '0;
        end else if (bank_rd[b]) begin
          cov_addr_q[b] <= rd_addr;
        end else if (bank_rmw[b]) begin
          cov_addr_q[b] <= head_entry;
        end
      end
    end

    assign cov_men[b]  = cov_men_q[b];
    assign cov_wen[b]  = cov_wen_q[b];
    assign cov_ren[b]  = cov_ren_q[b];
    assign cov_addr[b] = cov_addr_q[b];
    assign cov_din[b]  = cov_din_q[b];
  end

  // --------------------------------------------------------------------------
  // Channel bank commands
  // --------------------------------------------------------------------------

  logic        chan_men_q  [2];
  logic        chan_wen_q  [2];
  logic        chan_ren_q  [2];
  logic [7:0]  chan_addr_q [2];
  logic [47:0] chan_din_q  [2];
  logic [7:0]  pass_addr;
  logic [7:0]  drain_addr;

  assign pass_addr  = {1'b0, engine_buffer, engine_step, engine_phase, 1'b0};
  assign drain_addr = {1'b0, drain_buffer, drain_step, drain_group, 1'b1};

  for (genvar c = 0; c < 2; c++) begin : g_chan_cmd
    logic chan_rd;

    assign chan_rd = rd_grant && rd_chan && (rd_carrier == 1'(c));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chan_men_q[c]  <= 1'b0;
        chan_wen_q[c]  <= 1'b0;
        chan_ren_q[c]  <= 1'b0;
        chan_addr_q[c] <= '0;
        chan_din_q[c]  <= '0;
      end else begin
        chan_men_q[c] <= core_ready && (chan_busy || chan_rd);
        chan_wen_q[c] <= core_ready && chan_busy;
        chan_ren_q[c] <= core_ready && !chan_busy && chan_rd;
        if (pass_write) begin
          chan_addr_q[c] <= pass_addr;
          chan_din_q[c]  <= {sum_re[c][0], sum_im[c][0]};
        end else if (drain_active) begin
          chan_addr_q[c] <= drain_addr;
          chan_din_q[c]  <= {head_re[c][drain_group][1], head_im[c][drain_group][1]};
        end else if (chan_rd) begin
          chan_addr_q[c] <= {1'b0, rd_buffer, rd_addr[5:0]};
        end
      end
    end

    assign chan_men[c]  = chan_men_q[c];
    assign chan_wen[c]  = chan_wen_q[c];
    assign chan_ren[c]  = chan_ren_q[c];
    assign chan_addr[c] = chan_addr_q[c];
    assign chan_din[c]  = chan_din_q[c];
  end

  // --------------------------------------------------------------------------
  // Solver read data
  // --------------------------------------------------------------------------

  logic       rd_stage_valid  [1:3];
  logic [2:0] rd_stage_source [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_stage_valid  <= '{default: 1'b0};
      rd_stage_source <= '{default: '0};
      rd_data_valid   <= 1'b0;
      rd_data         <= '0;
    end else begin
      rd_stage_valid[1]  <= rd_grant;
      rd_stage_source[1] <= {rd_chan, rd_carrier, rd_buffer};
      for (int s = 2; s <= 3; s++) begin
        rd_stage_valid[s]  <= rd_stage_valid[s - 1];
        rd_stage_source[s] <= rd_stage_source[s - 1];
      end
      rd_data_valid <= rd_stage_valid[3];
      if (rd_stage_valid[3]) begin
        if (rd_stage_source[3][2]) begin
          rd_data <= chan_dout[rd_stage_source[3][1]];
        end else begin
          rd_data <= cov_dout[rd_stage_source[3][1:0]];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot completion
  // --------------------------------------------------------------------------

  logic [COUNT_W-1:0] outstanding [2];
  logic [1:0]         last_batch;
  logic [1:0]         next_begun;
  logic [1:0]         complete;
  logic               boundary;

  // A slot is ready only once the next slot's first frame has begun. At slow
  // word spacing the last batch can end before that, and the solver would
  // take the old slot as its start slot and abandon the solve one slot early.
  assign boundary = word_accept && (chip_slot_q == '0) && phase_q;

  for (genvar b = 0; b < 2; b++) begin : g_slot
    assign complete[b] = h_written[b] && last_batch[b] && next_begun[b] && (outstanding[b] == '0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '{default: '0};
      last_batch  <= '0;
      next_begun  <= '0;
      h_written   <= '0;
      slot_ready  <= 1'b0;
      slot_buffer <= 1'b0;
    end else if (discard) begin
      outstanding <= '{default: '0};
      last_batch  <= '0;
      next_begun  <= '0;
      h_written   <= '0;
      slot_ready  <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        outstanding[b] <= outstanding[b]
                          + COUNT_W'(fifo_push && (cov_buffer == b[0]))
                          - COUNT_W'(rmw_valid[3] && (rmw_bank[3][0] == b[0]));
      end
      if (cov_batch_done && (cov_batch == 7'(LAST_BATCH))) begin
        last_batch[cov_buffer] <= 1'b1;
      end
      if (drain_end && drain_group) begin
        h_written[drain_buffer] <= 1'b1;
      end
      slot_ready  <= complete[0] || complete[1];
      slot_buffer <= !complete[0];
      if (complete[0]) begin
        last_batch[0] <= 1'b0;
        h_written[0]  <= 1'b0;
      end else if (complete[1]) begin
        last_batch[1] <= 1'b0;
        h_written[1]  <= 1'b0;
      end
      if (slot_start) begin
        last_batch[new_parity] <= 1'b0;
        next_begun[new_parity] <= 1'b0;
        h_written[new_parity]  <= 1'b0;
      end
      if (boundary) begin
        next_begun[!slot_parity] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Simulation checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (in_word_valid && running) begin
      assert (!word_pending[in_phase] && !(engine_active && (engine_phase == in_phase) && !engine_end))
        else $error("ceq_est: word arrived before the previous word of its phase was added");
    end
    if (in_word_valid) begin
      assert (32'(in_chip) == 32'(in_slot) * SLOT_CHIPS + 32'(in_chip_slot))
        else $error("ceq_est: chip and slot counts disagree");
      assert (in_slot_end == (in_phase && (in_chip_slot == 12'(SLOT_CHIPS - 1))))
        else $error("ceq_est: slot end marker misplaced");
    end
    if (word_accept && !word_start && !engine_active && !word_pending[0] && !word_pending[1]) begin
      assert (gen_index == 16'((32'(chip_q) + DECISION_DELAY) % RADIO_CHIPS))
        else $error("ceq_est: code generator out of step with the chip count");
    end
    if (rd_grant && rd_chan) begin
      assert (rd_addr[7:6] == 2'b00)
        else $error("ceq_est: channel read beyond one buffer");
    end
  end

endmodule
