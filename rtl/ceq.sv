// ============================================================================
// ceq.sv : chip-level MMSE equalizer, top level
// ============================================================================

module ceq #(
  parameter int LANES = 14
) (
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Samples from the receive front end
  input  logic        smp_valid,
  input  logic        smp_sof,
  input  logic [95:0] smp_data,

  // Chips to the despreader, carrier 0
  output logic [23:0] chp0_data,
  output logic        chp0_valid,
  output logic        chp0_sof,
  input  logic        chp0_ready,

  // Chips to the despreader, carrier 1
  output logic [23:0] chp1_data,
  output logic        chp1_valid,
  output logic        chp1_sof,
  input  logic        chp1_ready,

  // AHB-Lite registers
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // TAP user data register
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tap_sel,
  input  logic        tap_capture,
  input  logic        tap_shift,
  input  logic        tap_update,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  // Scan
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import ceq_pkg::*;

  localparam int PAIRS = LANES / 2;
  localparam int WIN   = (SPAN_OFFSETS + PAIRS - 1) / PAIRS;
  localparam int SOLVE_PAIR = (PAIRS > 2) ? 2 : PAIRS - 1;

  // BIST fail bits: sample banks, coefficient banks, covariance, channel and
  // vector banks, with room for seven pairs at any lane count
  localparam int FAIL_PAIRS = (PAIRS > 7) ? PAIRS : 7;
  localparam int MEMORIES   = 2 * FAIL_PAIRS + 7;
  localparam int FAIL_COV   = 2 * FAIL_PAIRS;
  localparam int FAIL_CHAN  = FAIL_COV + 4;
  localparam int FAIL_VEC   = FAIL_CHAN + 2;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst_core_n;
  logic rst_tck_n;

  ceq_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  ceq_rst_sync u_trst_sync (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_tck_n)
  );

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Memory BIST broadcast and core state
  // --------------------------------------------------------------------------

  logic                core_ready;
  logic                sched_idle;
  logic                mb_func_en;
  logic                mb_bist_en;
  logic                mb_men;
  logic                mb_wen;
  logic                mb_ren;
  logic [7:0]          mb_addr;
  logic                mb_data;
  logic                mb_cmp;
  logic                mb_clr_fail;
  logic [MEMORIES-1:0] mem_fail;
  logic                bist_start_req;
  logic                bist_busy;
  logic                bist_done;

  // --------------------------------------------------------------------------
  // Register file outputs in the clk domain
  // --------------------------------------------------------------------------

  logic        cfg_enable;
  logic        cfg_solve_en;
  logic        cfg_sw_own;
  logic        cfg_sw_commit;
  logic        cfg_sw_commit_taken;
  logic [17:0] cfg_scram [2];
  logic [4:0]  cfg_wshift [2];

  logic        win_req;
  logic        win_write;
  logic        win_set;
  logic        win_carrier;
  logic [4:0]  win_tap;
  logic        win_ant;
  logic [31:0] win_wdata;
  logic        win_ack;
  logic [31:0] win_rdata;

  logic        st_aligned;
  logic        st_set_valid;
  logic        st_active_set;
  logic        st_solve_busy;
  logic        ev_solve_late;
  logic        ev_realign;
  logic [1:0]  ev_fifo_ovf;
  logic        ev_solve_dropped;
  logic        ev_smp_drop;
  logic [3:0]  st_slot;
  logic [11:0] st_chip_slot;

  // --------------------------------------------------------------------------
  // Input capture and counters
  // --------------------------------------------------------------------------

  logic        in_word_valid;
  logic [95:0] in_word;
  logic        in_phase;
  logic [15:0] in_chip;
  logic [3:0]  in_slot;
  logic [11:0] in_chip_slot;
  logic        in_realign;
  logic        in_slot_end;

  ceq_in u_in (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .core_ready   (core_ready),
    .cfg_enable   (cfg_enable),
    .smp_valid    (smp_valid),
    .smp_sof      (smp_sof),
    .smp_data     (smp_data),
    .word_valid   (in_word_valid),
    .word         (in_word),
    .phase        (in_phase),
    .chip         (in_chip),
    .slot         (in_slot),
    .chip_slot    (in_chip_slot),
    .aligned      (st_aligned),
    .realign      (in_realign),
    .slot_end     (in_slot_end),
    .drop         (ev_smp_drop)
  );

  assign ev_realign   = in_realign;
  assign st_slot      = in_slot;
  assign st_chip_slot = in_chip_slot;

  // --------------------------------------------------------------------------
  // Lane pairs with their sample and coefficient banks
  // --------------------------------------------------------------------------

  logic                  smp_men   [PAIRS];
  logic                  smp_wen   [PAIRS];
  logic                  smp_ren   [PAIRS];
  logic [7:0]            smp_addr  [PAIRS];
  logic [63:0]           smp_din   [PAIRS];
  logic [63:0]           smp_dout  [PAIRS];
  logic                  coef_men  [PAIRS];
  logic                  coef_wen  [PAIRS];
  logic                  coef_ren  [PAIRS];
  logic [5:0]            coef_addr [PAIRS];
  logic [63:0]           coef_din  [PAIRS];
  logic [63:0]           coef_bm   [PAIRS];
  logic [63:0]           coef_dout [PAIRS];

  logic [LANE_CTL_W-1:0] lane_ctl     [LANES];
  logic [23:0]           lane_cov_a   [LANES];
  logic [47:0]           lane_cov_b   [LANES];
  logic [PROD_W-1:0]     lane_prod_re [LANES];
  logic [PROD_W-1:0]     lane_prod_im [LANES];
  logic [RES_COUNT_W-1:0] lane_res_count [LANES];
  logic                  lane_res_pop [LANES];
  logic [COV_TAG_W-1:0]  lane_res_tag [LANES];
  logic [SOLVE_ACC_W-1:0] lane_res_re [LANES];
  logic [SOLVE_ACC_W-1:0] lane_res_im [LANES];
  logic                  lane_sres_valid [LANES];
  logic [1:0]            lane_sres_acc [LANES];
  logic [SOLVE_ACC_W-1:0] lane_sres_re [LANES];
  logic [SOLVE_ACC_W-1:0] lane_sres_im [LANES];

  logic [31:0]           sv_r;
  logic [23:0]           sv_p [2];

  for (genvar b = 0; b < PAIRS; b++) begin : g_pair

    ceq_sram #(.WORDS(256), .BITS(64)) u_smp_bank (
      .clk        (clk),
      .rst_n      (rst_core_n),
      .func_en    (mb_func_en),
      .men        (smp_men[b]),
      .wen        (smp_wen[b]),
      .ren        (smp_ren[b]),
      .addr       (smp_addr[b]),
      .din        (smp_din[b]),
      .bm         ({64{1'b1}}),
      .dout       (smp_dout[b]),
      .mb_bist_en (mb_bist_en),
      .mb_men     (mb_men),
      .mb_wen     (mb_wen),
      .mb_ren     (mb_ren),
      .mb_addr    (mb_addr),
      .mb_data    (mb_data),
      .mb_cmp     (mb_cmp),
      .mb_clr_fail(mb_clr_fail),
      .fail       (mem_fail[b])
    );

    ceq_sram #(.WORDS(64), .BITS(64)) u_coef_bank (
      .clk        (clk),
      .rst_n      (rst_core_n),
      .func_en    (mb_func_en),
      .men        (coef_men[b]),
      .wen        (coef_wen[b]),
      .ren        (coef_ren[b]),
      .addr       (coef_addr[b]),
      .din        (coef_din[b]),
      .bm         (coef_bm[b]),
      .dout       (coef_dout[b]),
      .mb_bist_en (mb_bist_en),
      .mb_men     (mb_men),
      .mb_wen     (mb_wen),
      .mb_ren     (mb_ren),
      .mb_addr    (mb_addr),
      .mb_data    (mb_data),
      .mb_cmp     (mb_cmp),
      .mb_clr_fail(mb_clr_fail),
      .fail       (mem_fail[FAIL_PAIRS + b])
    );

    for (genvar a = 0; a < 2; a++) begin : g_lane
      ceq_lane #(
        .ANT   (a),
        .ACC_W (b == SOLVE_PAIR ? SOLVE_ACC_W : COV_ACC_W)
      ) u_lane (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .scan_en    (scan_en),
        .ctl        (lane_ctl[2 * b + a]),
        .smp_word   (smp_dout[b][47:0]),
        .coef_word  (a == 0 ? coef_dout[b][63:32] : coef_dout[b][31:0]),
        .cov_a      (lane_cov_a[2 * b + a]),
        .cov_b      (lane_cov_b[2 * b + a]),
        .sv_r       (b == SOLVE_PAIR ? sv_r : 32'd0),
        .sv_p       (b == SOLVE_PAIR ? sv_p[a] : 24'd0),
        .prod_re    (lane_prod_re[2 * b + a]),
        .prod_im    (lane_prod_im[2 * b + a]),
        .res_count  (lane_res_count[2 * b + a]),
        .res_pop    (lane_res_pop[2 * b + a]),
        .res_tag    (lane_res_tag[2 * b + a]),
        .res_re     (lane_res_re[2 * b + a]),
        .res_im     (lane_res_im[2 * b + a]),
        .sres_valid (lane_sres_valid[2 * b + a]),
        .sres_acc   (lane_sres_acc[2 * b + a]),
        .sres_re    (lane_sres_re[2 * b + a]),
        .sres_im    (lane_sres_im[2 * b + a])
      );
    end

  end

  // Fail bits of pairs that this lane count does not build
  for (genvar b = PAIRS; b < FAIL_PAIRS; b++) begin : g_no_pair
    assign mem_fail[b]              = 1'b0;
    assign mem_fail[FAIL_PAIRS + b] = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Frame scheduler
  // --------------------------------------------------------------------------

  logic                  tree_tag_valid;
  logic                  tree_tag_carrier;
  logic                  tree_tag_first;
  logic                  tree_tag_last;
  logic                  tree_tag_sof;
  logic [TREE_W-1:0]     tree_sum_re;
  logic [TREE_W-1:0]     tree_sum_im;
  logic                  tree_out_valid;
  logic                  tree_out_carrier;
  logic                  tree_out_first;
  logic                  tree_out_last;
  logic                  tree_out_sof;

  logic                  cov_valid;
  logic                  cov_ready;
  logic                  cov_carrier;
  logic                  cov_buffer;
  logic [7:0]            cov_entry;
  logic [BANK_W-1:0]     cov_re;
  logic [BANK_W-1:0]     cov_im;
  logic                  cov_batch_done;
  logic [6:0]            cov_batch;

  logic                  mac_valid;
  logic                  mac_ready;
  logic [31:0]           mac_r;
  logic [23:0]           mac_p0;
  logic [23:0]           mac_p1;
  logic [1:0]            mac_en;
  logic [1:0]            mac_acc0;
  logic [1:0]            mac_acc1;
  logic [1:0]            mac_first;
  logic [1:0]            mac_last;
  logic [1:0]            res_valid;
  logic [1:0]            res_acc0;
  logic [1:0]            res_acc1;
  logic [2*SOLVE_ACC_W-1:0] res0;
  logic [2*SOLVE_ACC_W-1:0] res1;

  logic                  wgt_valid;
  logic                  wgt_ready;
  logic                  wgt_carrier;
  logic [4:0]            wgt_tap;
  logic [63:0]           wgt_data;
  logic [4:0]            wgt_shift;
  logic                  wgt_done;
  logic                  solve_owner_ok;

  logic [4:0]            set_shift [2];

  ceq_sched #(.LANES(LANES)) u_sched (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .cfg_enable       (cfg_enable),
    .cfg_sw_own       (cfg_sw_own),
    .cfg_sw_commit    (cfg_sw_commit),
    .cfg_sw_commit_taken (cfg_sw_commit_taken),
    .cfg_wshift       (cfg_wshift),
    .sched_idle       (sched_idle),
    // input words
    .in_word_valid    (in_word_valid),
    .in_word          (in_word),
    .in_phase         (in_phase),
    .in_chip          (in_chip),
    .in_chip_slot     (in_chip_slot),
    .in_slot          (in_slot),
    .in_aligned       (st_aligned),
    .in_realign       (in_realign),
    // banks
    .smp_men          (smp_men),
    .smp_wen          (smp_wen),
    .smp_ren          (smp_ren),
    .smp_addr         (smp_addr),
    .smp_din          (smp_din),
    .coef_men         (coef_men),
    .coef_wen         (coef_wen),
    .coef_ren         (coef_ren),
    .coef_addr        (coef_addr),
    .coef_din         (coef_din),
    .coef_bm          (coef_bm),
    .coef_dout        (coef_dout),
    .smp_dout         (smp_dout),
    // lanes and tree
    .lane_ctl         (lane_ctl),
    .lane_cov_a       (lane_cov_a),
    .lane_cov_b       (lane_cov_b),
    .lane_res_count   (lane_res_count),
    .lane_res_pop     (lane_res_pop),
    .lane_res_tag     (lane_res_tag),
    .lane_res_re      (lane_res_re),
    .lane_res_im      (lane_res_im),
    .lane_sres_valid  (lane_sres_valid[2 * SOLVE_PAIR +: 2]),
    .lane_sres_acc    (lane_sres_acc[2 * SOLVE_PAIR +: 2]),
    .lane_sres_re     (lane_sres_re[2 * SOLVE_PAIR +: 2]),
    .lane_sres_im     (lane_sres_im[2 * SOLVE_PAIR +: 2]),
    .tree_tag_valid   (tree_tag_valid),
    .tree_tag_carrier (tree_tag_carrier),
    .tree_tag_first   (tree_tag_first),
    .tree_tag_last    (tree_tag_last),
    .tree_tag_sof     (tree_tag_sof),
    // covariance sums to the estimator
    .cov_valid        (cov_valid),
    .cov_ready        (cov_ready),
    .cov_carrier      (cov_carrier),
    .cov_buffer       (cov_buffer),
    .cov_entry        (cov_entry),
    .cov_re           (cov_re),
    .cov_im           (cov_im),
    .cov_batch_done   (cov_batch_done),
    .cov_batch        (cov_batch),
    // solve MAC service
    .mac_valid        (mac_valid),
    .mac_ready        (mac_ready),
    .mac_r            (mac_r),
    .mac_p0           (mac_p0),
    .mac_p1           (mac_p1),
    .mac_en           (mac_en),
    .mac_acc0         (mac_acc0),
    .mac_acc1         (mac_acc1),
    .mac_first        (mac_first),
    .mac_last         (mac_last),
    .sv_r             (sv_r),
    .sv_p             (sv_p),
    .res_valid        (res_valid),
    .res_acc0         (res_acc0),
    .res_acc1         (res_acc1),
    .res0             (res0),
    .res1             (res1),
    // weight sets
    .wgt_valid        (wgt_valid),
    .wgt_ready        (wgt_ready),
    .wgt_carrier      (wgt_carrier),
    .wgt_tap          (wgt_tap),
    .wgt_data         (wgt_data),
    .wgt_shift        (wgt_shift),
    .wgt_done         (wgt_done),
    .solve_busy       (st_solve_busy),
    .solve_owner_ok   (solve_owner_ok),
    .set_valid        (st_set_valid),
    .active_set       (st_active_set),
    .set_shift        (set_shift),
    .ev_solve_late    (ev_solve_late),
    .ev_solve_dropped (ev_solve_dropped),
    // AHB window
    .win_req          (win_req),
    .win_write        (win_write),
    .win_set          (win_set),
    .win_carrier      (win_carrier),
    .win_tap          (win_tap),
    .win_ant          (win_ant),
    .win_wdata        (win_wdata),
    .win_ack          (win_ack),
    .win_rdata        (win_rdata)
  );

  // --------------------------------------------------------------------------
  // Adder tree and chip output
  // --------------------------------------------------------------------------

  ceq_tree #(.LANES(LANES)) u_tree (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .prod_re     (lane_prod_re),
    .prod_im     (lane_prod_im),
    .tag_valid   (tree_tag_valid),
    .tag_carrier (tree_tag_carrier),
    .tag_first   (tree_tag_first),
    .tag_last    (tree_tag_last),
    .tag_sof     (tree_tag_sof),
    .sum_re      (tree_sum_re),
    .sum_im      (tree_sum_im),
    .out_valid   (tree_out_valid),
    .out_carrier (tree_out_carrier),
    .out_first   (tree_out_first),
    .out_last    (tree_out_last),
    .out_sof     (tree_out_sof)
  );

  ceq_out u_out (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .core_ready  (core_ready),
    .aligned     (st_aligned),
    .set_valid   (st_set_valid),
    .set_shift   (set_shift),
    .sum_valid   (tree_out_valid),
    .sum_carrier (tree_out_carrier),
    .sum_first   (tree_out_first),
    .sum_last    (tree_out_last),
    .sum_sof     (tree_out_sof),
    .sum_re      (tree_sum_re),
    .sum_im      (tree_sum_im),
    .chp0_data   (chp0_data),
    .chp0_valid  (chp0_valid),
    .chp0_sof    (chp0_sof),
    .chp0_ready  (chp0_ready),
    .chp1_data   (chp1_data),
    .chp1_valid  (chp1_valid),
    .chp1_sof    (chp1_sof),
    .chp1_ready  (chp1_ready),
    .ev_fifo_ovf (ev_fifo_ovf)
  );

  // --------------------------------------------------------------------------
  // Estimator with covariance and channel banks
  // --------------------------------------------------------------------------

  logic        cov_men  [4];
  logic        cov_wen  [4];
  logic        cov_ren  [4];
  logic [7:0]  cov_addr [4];
  logic [47:0] cov_din  [4];
  logic [47:0] cov_dout [4];
  logic        chan_men  [2];
  logic        chan_wen  [2];
  logic        chan_ren  [2];
  logic [7:0]  chan_addr [2];
  logic [47:0] chan_din  [2];
  logic [47:0] chan_dout [2];

  logic        rd_valid;
  logic        rd_ready;
  logic        rd_carrier;
  logic        rd_chan;
  logic        rd_buffer;
  logic [7:0]  rd_addr;
  logic        rd_data_valid;
  logic [47:0] rd_data;
  logic        slot_ready;
  logic        slot_buffer;

  for (genvar k = 0; k < 4; k++) begin : g_cov
    ceq_sram #(.WORDS(256), .BITS(48)) u_cov_bank (
      .clk        (clk),
      .rst_n      (rst_core_n),
      .func_en    (mb_func_en),
      .men        (cov_men[k]),
      .wen        (cov_wen[k]),
      .ren        (cov_ren[k]),
      .addr       (cov_addr[k]),
      .din        (cov_din[k]),
      .bm         ({48{1'b1}}),
      .dout       (cov_dout[k]),
      .mb_bist_en (mb_bist_en),
      .mb_men     (mb_men),
      .mb_wen     (mb_wen),
      .mb_ren     (mb_ren),
      .mb_addr    (mb_addr),
      .mb_data    (mb_data),
      .mb_cmp     (mb_cmp),
      .mb_clr_fail(mb_clr_fail),
      .fail       (mem_fail[FAIL_COV + k])
    );
  end

  for (genvar c = 0; c < 2; c++) begin : g_chan
    ceq_sram #(.WORDS(256), .BITS(48)) u_chan_bank (
      .clk        (clk),
      .rst_n      (rst_core_n),
      .func_en    (mb_func_en),
      .men        (chan_men[c]),
      .wen        (chan_wen[c]),
      .ren        (chan_ren[c]),
      .addr       (chan_addr[c]),
      .din        (chan_din[c]),
      .bm         ({48{1'b1}}),
      .dout       (chan_dout[c]),
      .mb_bist_en (mb_bist_en),
      .mb_men     (mb_men),
      .mb_wen     (mb_wen),
      .mb_ren     (mb_ren),
      .mb_addr    (mb_addr),
      .mb_data    (mb_data),
      .mb_cmp     (mb_cmp),
      .mb_clr_fail(mb_clr_fail),
      .fail       (mem_fail[FAIL_CHAN + c])
    );
  end

  ceq_est #(
    .LANES (LANES)
  ) u_est (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .cfg_enable     (cfg_enable),
    .cfg_scram      (cfg_scram),
    .in_word_valid  (in_word_valid),
    .in_word        (in_word),
    .in_phase       (in_phase),
    .in_chip        (in_chip),
    .in_chip_slot   (in_chip_slot),
    .in_slot        (in_slot),
    .in_aligned     (st_aligned),
    .in_realign     (in_realign),
    .in_slot_end    (in_slot_end),
    .cov_valid      (cov_valid),
    .cov_ready      (cov_ready),
    .cov_carrier    (cov_carrier),
    .cov_buffer     (cov_buffer),
    .cov_entry      (cov_entry),
    .cov_re         (cov_re),
    .cov_im         (cov_im),
    .cov_batch_done (cov_batch_done),
    .cov_batch      (cov_batch),
    .cov_men        (cov_men),
    .cov_wen        (cov_wen),
    .cov_ren        (cov_ren),
    .cov_addr       (cov_addr),
    .cov_din        (cov_din),
    .cov_dout       (cov_dout),
    .chan_men       (chan_men),
    .chan_wen       (chan_wen),
    .chan_ren       (chan_ren),
    .chan_addr      (chan_addr),
    .chan_din       (chan_din),
    .chan_dout      (chan_dout),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_carrier     (rd_carrier),
    .rd_chan        (rd_chan),
    .rd_buffer      (rd_buffer),
    .rd_addr        (rd_addr),
    .rd_data_valid  (rd_data_valid),
    .rd_data        (rd_data),
    .slot_ready     (slot_ready),
    .slot_buffer    (slot_buffer)
  );

  // --------------------------------------------------------------------------
  // Solver with its vector bank
  // --------------------------------------------------------------------------

  logic        vec_men;
  logic        vec_wen;
  logic        vec_ren;
  logic [7:0]  vec_addr;
  logic [63:0] vec_din;
  logic [63:0] vec_bm;
  logic [63:0] vec_dout;

  ceq_sram #(.WORDS(256), .BITS(64)) u_vec_bank (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .func_en    (mb_func_en),
    .men        (vec_men),
    .wen        (vec_wen),
    .ren        (vec_ren),
    .addr       (vec_addr),
    .din        (vec_din),
    .bm         (vec_bm),
    .dout       (vec_dout),
    .mb_bist_en (mb_bist_en),
    .mb_men     (mb_men),
    .mb_wen     (mb_wen),
    .mb_ren     (mb_ren),
    .mb_addr    (mb_addr),
    .mb_data    (mb_data),
    .mb_cmp     (mb_cmp),
    .mb_clr_fail(mb_clr_fail),
    .fail       (mem_fail[FAIL_VEC])
  );

  ceq_solve u_solve (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .cfg_solve_en  (cfg_solve_en),
    .in_aligned    (st_aligned),
    .in_realign    (in_realign),
    .in_slot       (in_slot),
    .in_chip_slot  (in_chip_slot),
    .slot_ready    (slot_ready),
    .slot_buffer   (slot_buffer),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_carrier    (rd_carrier),
    .rd_chan       (rd_chan),
    .rd_buffer     (rd_buffer),
    .rd_addr       (rd_addr),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .mac_valid     (mac_valid),
    .mac_ready     (mac_ready),
    .mac_r         (mac_r),
    .mac_p0        (mac_p0),
    .mac_p1        (mac_p1),
    .mac_en        (mac_en),
    .mac_acc0      (mac_acc0),
    .mac_acc1      (mac_acc1),
    .mac_first     (mac_first),
    .mac_last      (mac_last),
    .res_valid     (res_valid),
    .res_acc0      (res_acc0),
    .res_acc1      (res_acc1),
    .res0          (res0),
    .res1          (res1),
    .vec_men       (vec_men),
    .vec_wen       (vec_wen),
    .vec_ren       (vec_ren),
    .vec_addr      (vec_addr),
    .vec_din       (vec_din),
    .vec_bm        (vec_bm),
    .vec_dout      (vec_dout),
    .wgt_valid     (wgt_valid),
    .wgt_ready     (wgt_ready),
    .wgt_carrier   (wgt_carrier),
    .wgt_tap       (wgt_tap),
    .wgt_data      (wgt_data),
    .wgt_shift     (wgt_shift),
    .wgt_done      (wgt_done),
    .owner_ok      (solve_owner_ok),
    .busy          (st_solve_busy)
  );

  // --------------------------------------------------------------------------
  // Registers, memory BIST and TAP user register
  // --------------------------------------------------------------------------

  ceq_regs #(.LANES(LANES)) u_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .clk             (clk),
    .rst_n           (rst_core_n),
    .core_ready      (core_ready),
    .cfg_enable      (cfg_enable),
    .cfg_solve_en    (cfg_solve_en),
    .cfg_sw_own      (cfg_sw_own),
    .cfg_sw_commit   (cfg_sw_commit),
    .cfg_sw_commit_taken (cfg_sw_commit_taken),
    .cfg_scram       (cfg_scram),
    .cfg_wshift      (cfg_wshift),
    .win_req         (win_req),
    .win_write       (win_write),
    .win_set         (win_set),
    .win_carrier     (win_carrier),
    .win_tap         (win_tap),
    .win_ant         (win_ant),
    .win_wdata       (win_wdata),
    .win_ack         (win_ack),
    .win_rdata       (win_rdata),
    .st_aligned      (st_aligned),
    .st_set_valid    (st_set_valid),
    .st_active_set   (st_active_set),
    .st_solve_busy   (st_solve_busy),
    .st_slot         (st_slot),
    .st_chip_slot    (st_chip_slot),
    .ev_solve_late   (ev_solve_late),
    .ev_realign      (ev_realign),
    .ev_fifo_ovf     (ev_fifo_ovf),
    .ev_solve_dropped(ev_solve_dropped),
    .ev_smp_drop     (ev_smp_drop),
    .ev_cov_batch    (cov_batch_done)
  );

  ceq_mbist u_mbist (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .bist_start_req (bist_start_req),
    .sched_idle     (sched_idle),
    .core_ready     (core_ready),
    .busy           (bist_busy),
    .done           (bist_done),
    .mb_func_en     (mb_func_en),
    .mb_bist_en     (mb_bist_en),
    .mb_men         (mb_men),
    .mb_wen         (mb_wen),
    .mb_ren         (mb_ren),
    .mb_addr        (mb_addr),
    .mb_data        (mb_data),
    .mb_cmp         (mb_cmp),
    .mb_clr_fail    (mb_clr_fail)
  );

  ceq_tapdr #(
    .MEMORIES (MEMORIES)
  ) u_tapdr (
    .tck            (tck),
    .rst_n          (rst_tck_n),
    .tap_sel        (tap_sel),
    .tap_capture    (tap_capture),
    .tap_shift      (tap_shift),
    .tap_update     (tap_update),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .bist_start_req (bist_start_req),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .mem_fail       (mem_fail)
  );

endmodule
