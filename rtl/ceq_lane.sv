// ============================================================================
// ceq_lane.sv : complex multiply-accumulate lane
// ============================================================================

module ceq_lane
  import ceq_pkg::*;
#(
  parameter int ANT   = 0,
  parameter int ACC_W = COV_ACC_W
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANE_CTL_W-1:0]  ctl,
  input  logic [47:0]            smp_word,
  input  logic [31:0]            coef_word,
  input  logic [23:0]            cov_a,
  input  logic [47:0]            cov_b,
  input  logic [31:0]            sv_r,
  input  logic [23:0]            sv_p,
  output logic [PROD_W-1:0]      prod_re,
  output logic [PROD_W-1:0]      prod_im,
  output logic [RES_COUNT_W-1:0] res_count,
  input  logic                   res_pop,
  output logic [COV_TAG_W-1:0]   res_tag,
  output logic [SOLVE_ACC_W-1:0] res_re,
  output logic [SOLVE_ACC_W-1:0] res_im,
  output logic                   sres_valid,
  output logic [1:0]             sres_acc,
  output logic [SOLVE_ACC_W-1:0] sres_re,
  output logic [SOLVE_ACC_W-1:0] sres_im
);

  localparam int RES_PTR_W = $clog2(LANE_RESULTS);
  localparam bit SOLVE     = ACC_W > COV_ACC_W;

  localparam logic [1:0] CONJ_NONE = 2'd0;
  localparam logic [1:0] CONJ_B    = 2'd1;
  localparam logic [1:0] CONJ_W    = 2'd2;

  // --------------------------------------------------------------------------
  // Control register
  // --------------------------------------------------------------------------

  logic [LANE_CTL_W-1:0] ctl_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_q <= '0;
    end else begin
      ctl_q <= ctl;
    end
  end

  logic clear;
  logic do_filter;
  logic fetch_cov;
  logic fetch_solve;

  assign clear       = ctl_q[CTL_CLEAR];
  assign do_filter   = ctl_q[CTL_FILTER];
  assign fetch_cov   = ctl_q[CTL_COV] & ~clear;
  assign fetch_solve = ctl_q[CTL_SOLVE] & ~clear;

  // --------------------------------------------------------------------------
  // Operand fetch for the solve
  // --------------------------------------------------------------------------

  logic [31:0] solve_w;
  logic [23:0] solve_s;

  if (SOLVE) begin : g_solve_fetch
    always_ff @(posedge clk) begin
      if (fetch_solve) begin
        solve_w <= sv_r;
        solve_s <= sv_p;
      end
    end
  end else begin : g_no_solve_fetch
    logic unused_solve;
    assign unused_solve = ^{sv_r, sv_p};
    assign solve_w      = '0;
    assign solve_s      = '0;
  end

  logic                 ex_cov;
  logic                 ex_solve;
  logic                 ex_b_ant;
  logic [2:0]           ex_acc;
  logic                 ex_first;
  logic                 ex_last;
  logic                 ex_en;
  logic [COV_TAG_W-1:0] ex_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ex_cov   <= 1'b0;
      ex_solve <= 1'b0;
      ex_en    <= 1'b0;
    end else begin
      ex_cov   <= fetch_cov;
      ex_solve <= fetch_solve;
      ex_en    <= ctl_q[CTL_EN] & (fetch_cov | fetch_solve);
    end
  end

  // Operation fields travel beside ex_en and need no reset
  always_ff @(posedge clk) begin
    ex_b_ant <= ctl_q[CTL_B_ANT];
    ex_acc   <= ctl_q[CTL_ACC +: 3];
    ex_first <= ctl_q[CTL_FIRST];
    ex_last  <= ctl_q[CTL_LAST];
    ex_tag   <= ctl_q[CTL_TAG +: COV_TAG_W];
  end

  // --------------------------------------------------------------------------
  // Multiplier input
  // --------------------------------------------------------------------------

  logic signed [15:0] w_re;
  logic signed [15:0] w_im;
  logic signed [11:0] s_re;
  logic signed [11:0] s_im;
  logic [1:0]         conj;
  logic [23:0]        filter_sample;
  logic [23:0]        b_sample;

  // Covariance words are held by the pair, which loads them for this cycle
  assign filter_sample = (ANT == 0) ? smp_word[47:24] : smp_word[23:0];
  assign b_sample      = ex_b_ant ? cov_b[23:0] : cov_b[47:24];

  always_comb begin
    if (ex_cov) begin
      w_re = 16'(signed'(cov_a[23:12]));
      w_im = 16'(signed'(cov_a[11:0]));
      s_re = b_sample[23:12];
      s_im = b_sample[11:0];
      conj = CONJ_B;
    end else if (ex_solve) begin
      w_re = solve_w[31:16];
      w_im = solve_w[15:0];
      s_re = solve_s[23:12];
      s_im = solve_s[11:0];
      conj = (ANT == 0) ? CONJ_NONE : CONJ_W;
    end else begin
      w_re = coef_word[31:16];
      w_im = coef_word[15:0];
      s_re = filter_sample[23:12];
      s_im = filter_sample[11:0];
      conj = CONJ_NONE;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier stage 1: four real products
  // --------------------------------------------------------------------------

  logic signed [27:0]   p_rr;
  logic signed [27:0]   p_ii;
  logic signed [27:0]   p_ri;
  logic signed [27:0]   p_ir;
  logic                 s1_filter;
  logic                 s1_go;
  logic                 s1_cov;
  logic [1:0]           s1_conj;
  logic [2:0]           s1_acc;
  logic                 s1_first;
  logic                 s1_last;
  logic [COV_TAG_W-1:0] s1_tag;

  always_ff @(posedge clk) begin
    p_rr    <= w_re * s_re;
    p_ii    <= w_im * s_im;
    p_ri    <= w_re * s_im;
    p_ir    <= w_im * s_re;
    s1_conj <= conj;
    s1_acc  <= ex_acc;
    s1_first <= ex_first;
    s1_last <= ex_last;
    s1_tag  <= ex_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_filter <= 1'b0;
      s1_go     <= 1'b0;
      s1_cov    <= 1'b0;
    end else begin
      s1_filter <= do_filter;
      s1_go     <= ex_en & ~clear;
      s1_cov    <= ex_cov;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier stage 2: complex sum
  // --------------------------------------------------------------------------

  logic signed [PROD_W-1:0] prod_re_q;
  logic signed [PROD_W-1:0] prod_im_q;
  logic                     s2_filter;
  logic                     s2_go;
  logic                     s2_cov;
  logic [2:0]               s2_acc;
  logic                     s2_first;
  logic                     s2_last;
  logic [COV_TAG_W-1:0]     s2_tag;

  always_ff @(posedge clk) begin
    case (s1_conj)
      CONJ_B: begin
        prod_re_q <= PROD_W'(p_rr) + PROD_W'(p_ii);
        prod_im_q <= PROD_W'(p_ir) - PROD_W'(p_ri);
      end
      CONJ_W: begin
        prod_re_q <= PROD_W'(p_rr) + PROD_W'(p_ii);
        prod_im_q <= PROD_W'(p_ri) - PROD_W'(p_ir);
      end
      default: begin
        prod_re_q <= PROD_W'(p_rr) - PROD_W'(p_ii);
        prod_im_q <= PROD_W'(p_ri) + PROD_W'(p_ir);
      end
    endcase
    s2_acc   <= s1_acc;
    s2_first <= s1_first;
    s2_last  <= s1_last;
    s2_tag   <= s1_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_filter <= 1'b0;
      s2_go     <= 1'b0;
      s2_cov    <= 1'b0;
    end else begin
      s2_filter <= s1_filter;
      s2_go     <= s1_go & ~clear;
      s2_cov    <= s1_cov;
    end
  end

  // Tree sees zero unless the product is a filter tap
  assign prod_re = s2_filter ? prod_re_q : '0;
  assign prod_im = s2_filter ? prod_im_q : '0;

  // --------------------------------------------------------------------------
  // Rounding and accumulation
  // --------------------------------------------------------------------------

  logic signed [PROD_W-1:0] half;
  logic signed [PROD_W-1:0] round_re;
  logic signed [PROD_W-1:0] round_im;
  logic signed [ACC_W-1:0]  step_re;
  logic signed [ACC_W-1:0]  step_im;
  logic signed [ACC_W-1:0]  acc_re [8];
  logic signed [ACC_W-1:0]  acc_im [8];
  logic signed [ACC_W-1:0]  sum_re;
  logic signed [ACC_W-1:0]  sum_im;

  assign half     = s2_cov ? PROD_W'(1 << (COV_SHIFT - 1)) : PROD_W'(1 << (SOLVE_SHIFT - 1));
  assign round_re = s2_cov ? (prod_re_q + half) >>> COV_SHIFT : (prod_re_q + half) >>> SOLVE_SHIFT;
  assign round_im = s2_cov ? (prod_im_q + half) >>> COV_SHIFT : (prod_im_q + half) >>> SOLVE_SHIFT;
  assign step_re  = ACC_W'(round_re);
  assign step_im  = ACC_W'(round_im);

  // Covariance lanes keep only the bits a batch segment can reach
  logic unused_round;
  assign unused_round = ^{round_re, round_im};
  assign sum_re   = s2_first ? step_re : acc_re[s2_acc] + step_re;
  assign sum_im   = s2_first ? step_im : acc_im[s2_acc] + step_im;

  for (genvar k = 0; k < 8; k++) begin : g_acc
    logic acc_gclk;

    ceq_clkgate u_acc_gate (
      .clk     (clk),
      .enable  (s2_go && s2_acc == 3'(k)),
      .test_en (scan_en),
      .gclk    (acc_gclk)
    );

    // Accumulators 4 to 7 only ever hold covariance sums
    localparam int HELD_W = (k < 4) ? ACC_W : COV_ACC_W;

    logic signed [HELD_W-1:0] held_re;
    logic signed [HELD_W-1:0] held_im;

    always_ff @(posedge acc_gclk) begin
      held_re <= HELD_W'(sum_re);
      held_im <= HELD_W'(sum_im);
    end

    assign acc_re[k] = ACC_W'(held_re);
    assign acc_im[k] = ACC_W'(held_im);
  end

  // --------------------------------------------------------------------------
  // Covariance results
  // --------------------------------------------------------------------------

  logic                 res_push;
  logic [RES_PTR_W-1:0] res_wr;
  logic [RES_PTR_W-1:0] res_rd;
  logic [COV_TAG_W-1:0] res_tag_mem [LANE_RESULTS];
  logic [COV_ACC_W-1:0] res_re_mem  [LANE_RESULTS];
  logic [COV_ACC_W-1:0] res_im_mem  [LANE_RESULTS];

  assign res_push = s2_go & s2_cov & s2_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_wr    <= '0;
      res_rd    <= '0;
      res_count <= '0;
    end else if (clear) begin
      res_wr    <= '0;
      res_rd    <= '0;
      res_count <= '0;
    end else begin
      if (res_push) begin
        res_wr <= (res_wr == RES_PTR_W'(LANE_RESULTS - 1)) ? '0 : res_wr + 1'b1;
      end
      if (res_pop) begin
        res_rd <= (res_rd == RES_PTR_W'(LANE_RESULTS - 1)) ? '0 : res_rd + 1'b1;
      end
      res_count <= res_count + RES_COUNT_W'(res_push) - RES_COUNT_W'(res_pop);
    end
  end

  for (genvar k = 0; k < LANE_RESULTS; k++) begin : g_res
    logic res_gclk;

    ceq_clkgate u_res_gate (
      .clk     (clk),
      .enable  (res_push && res_wr == RES_PTR_W'(k)),
      .test_en (scan_en),
      .gclk    (res_gclk)
    );

    logic [COV_TAG_W-1:0] held_tag;
    logic [COV_ACC_W-1:0] held_re;
    logic [COV_ACC_W-1:0] held_im;

    always_ff @(posedge res_gclk) begin
      held_tag <= s2_tag;
      held_re  <= COV_ACC_W'(sum_re);
      held_im  <= COV_ACC_W'(sum_im);
    end

    assign res_tag_mem[k] = held_tag;
    assign res_re_mem[k]  = held_re;
    assign res_im_mem[k]  = held_im;
  end

  assign res_tag = res_tag_mem[res_rd];
  assign res_re  = SOLVE_ACC_W'(signed'(res_re_mem[res_rd]));
  assign res_im  = SOLVE_ACC_W'(signed'(res_im_mem[res_rd]));

  // --------------------------------------------------------------------------
  // Solve results
  // --------------------------------------------------------------------------

  if (SOLVE) begin : g_solve_result
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sres_valid <= 1'b0;
      end else begin
        sres_valid <= s2_go & ~s2_cov & s2_last & ~clear;
      end
    end

    always_ff @(posedge clk) begin
      sres_acc <= s2_acc[1:0];
      sres_re  <= SOLVE_ACC_W'(sum_re);
      sres_im  <= SOLVE_ACC_W'(sum_im);
    end
  end else begin : g_no_solve_result
    assign sres_valid = 1'b0;
    assign sres_acc   = '0;
    assign sres_re    = '0;
    assign sres_im    = '0;
  end

endmodule
