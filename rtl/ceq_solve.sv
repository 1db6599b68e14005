// ============================================================================
// ceq_solve.sv : conjugate-gradient weight solver
// ============================================================================

module ceq_solve
  import ceq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     core_ready,
  input  logic                     cfg_solve_en,
  input  logic                     in_aligned,
  input  logic                     in_realign,
  input  logic [3:0]               in_slot,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]              in_chip_slot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                     slot_ready,
  input  logic                     slot_buffer,
  output logic                     rd_valid,
  input  logic                     rd_ready,
  output logic                     rd_carrier,
  output logic                     rd_chan,
  output logic                     rd_buffer,
  output logic [7:0]               rd_addr,
  input  logic                     rd_data_valid,
  input  logic [47:0]              rd_data,
  output logic                     mac_valid,
  input  logic                     mac_ready,
  output logic [31:0]              mac_r,
  output logic [23:0]              mac_p0,
  output logic [23:0]              mac_p1,
  output logic [1:0]               mac_en,
  output logic [1:0]               mac_acc0,
  output logic [1:0]               mac_acc1,
  output logic [1:0]               mac_first,
  output logic [1:0]               mac_last,
  input  logic [1:0]               res_valid,
  input  logic [1:0]               res_acc0,
  input  logic [1:0]               res_acc1,
  input  logic [2*SOLVE_ACC_W-1:0] res0,
  input  logic [2*SOLVE_ACC_W-1:0] res1,
  output logic                     vec_men,
  output logic                     vec_wen,
  output logic                     vec_ren,
  output logic [7:0]               vec_addr,
  output logic [63:0]              vec_din,
  output logic [63:0]              vec_bm,
  input  logic [63:0]              vec_dout,
  output logic                     wgt_valid,
  input  logic                     wgt_ready,
  output logic                     wgt_carrier,
  output logic [4:0]               wgt_tap,
  output logic [63:0]              wgt_data,
  output logic [4:0]               wgt_shift,
  output logic                     wgt_done,
  input  logic                     owner_ok,
  output logic                     busy
);

  localparam int ITERATIONS = 8;
  localparam int EXP_W      = 12;
  localparam int DRAIN      = 63;

  // Pilot gain 128 times the 2560 chips of a slot
  localparam logic signed [47:0] GAIN_NUMERATOR = 48'sd327680;

  localparam logic [3:0] M_SCAN    = 4'd0;
  localparam logic [3:0] M_HWRITE  = 4'd1;
  localparam logic [3:0] M_SIGMA   = 4'd2;
  localparam logic [3:0] M_XUPD    = 4'd3;
  localparam logic [3:0] M_RUPD    = 4'd4;
  localparam logic [3:0] M_RHO     = 4'd5;
  localparam logic [3:0] M_PUPD    = 4'd6;
  localparam logic [3:0] M_GAMMA   = 4'd7;
  localparam logic [3:0] M_WEIGHTS = 4'd8;

  typedef logic signed [EXP_W-1:0] exp_t;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    S_IDLE,
    S_RUN,
    S_DRAIN
  } state_t;

  state_t state;
  logic   gclk;
  logic   gate_en;

  // Every solver register is on the gated clock. It runs for a solve, its
  // drain and a synchronous reset, and slot_ready opens it for the start.
  assign gate_en = (state != S_IDLE) || slot_ready || !core_ready;

  ceq_clkgate u_gate (
    .clk     (clk),
    .enable  (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Solve control
  // --------------------------------------------------------------------------

  logic       buffer_q;
  logic [3:0] slot_q;
  logic       abandon;
  logic       finish;
  logic [5:0] drain_count;
  logic [5:0] est_pending;
  logic       clear;
  logic       begin_solve;

  assign begin_solve = (state == S_IDLE) && slot_ready && cfg_solve_en && core_ready;
  // The lanes drop their work and the covariance buffer is reused once alignment is lost
  assign abandon     = (state == S_RUN) && (!in_aligned || in_realign || !cfg_solve_en || (in_slot != slot_q));
  assign clear       = !core_ready || abandon || begin_solve;
  assign busy        = (state == S_RUN);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= S_IDLE;
      buffer_q    <= 1'b0;
      slot_q      <= '0;
      drain_count <= '0;
    end else if (!core_ready) begin
      state       <= S_IDLE;
      drain_count <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if (begin_solve) begin
            state    <= S_RUN;
            buffer_q <= slot_buffer;
            slot_q   <= in_slot;
          end
        end
        S_RUN: begin
          if (abandon) begin
            state       <= S_DRAIN;
            drain_count <= 6'(DRAIN);
          end else if (finish) begin
            state <= S_IDLE;
          end
        end
        default: begin
          if (drain_count != '0) begin
            drain_count <= drain_count - 1'b1;
          end else if (est_pending == '0) begin
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Estimator read port, shared by the request fetch and the vector passes
  // --------------------------------------------------------------------------

  logic        fe_est_req;
  logic [7:0]  fe_est_addr;
  logic        ve_est_req;
  logic        ve_est_chan;
  logic [7:0]  ve_est_addr;
  logic        fe_est_gnt;
  logic        ve_est_gnt;
  logic        fe_est_ret;
  logic        ve_est_ret;
  logic        mv_carrier;
  logic        ve_carrier;
  logic [31:0] est_owner;
  logic        est_grant;
  logic        est_head;
  logic        est_return;

  assign rd_valid   = (state == S_RUN) && (fe_est_req || ve_est_req) && (est_pending < 6'd31);
  assign rd_carrier = fe_est_req ? mv_carrier : ve_carrier;
  assign rd_chan    = fe_est_req ? 1'b0 : ve_est_chan;
  assign rd_buffer  = buffer_q;
  assign rd_addr    = fe_est_req ? fe_est_addr : ve_est_addr;
  assign est_grant  = rd_valid && rd_ready;
  assign fe_est_gnt = est_grant && fe_est_req;
  assign ve_est_gnt = est_grant && !fe_est_req;

  // Returns come back in order, so one bit per read names its owner. A return
  // with no read of ours pending (one granted before a reset) is dropped.
  assign est_return = rd_data_valid && (est_pending != '0);
  assign est_head   = est_owner[0];
  assign fe_est_ret = est_return && (state == S_RUN) && !est_head;
  assign ve_est_ret = est_return && (state == S_RUN) && est_head;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      est_owner   <= '0;
      est_pending <= '0;
    end else if (!core_ready || begin_solve) begin
      est_owner   <= '0;
      est_pending <= '0;
    end else begin
      case ({est_grant, est_return})
        2'b10: begin
          est_owner[est_pending[4:0]] <= !fe_est_req;
          est_pending <= est_pending + 1'b1;
        end
        2'b01: begin
          est_owner   <= {1'b0, est_owner[31:1]};
          est_pending <= est_pending - 1'b1;
        end
        2'b11: begin
          est_owner <= {1'b0, est_owner[31:1]};
          est_owner[est_pending[4:0] - 1'b1] <= !fe_est_req;
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Vector bank: result writes, then direction reads, then vector passes
  // --------------------------------------------------------------------------

  logic        fe_rd_req;
  logic [7:0]  fe_rd_addr;
  logic        fe_rd_gnt;
  logic        fe_wr_req;
  logic [7:0]  fe_wr_addr;
  logic [63:0] fe_wr_data;
  logic [63:0] fe_wr_mask;
  logic        fe_wr_gnt;
  logic        ve_bank_req;
  logic        ve_bank_we;
  logic [7:0]  ve_bank_addr;
  logic [63:0] ve_bank_din;
  logic        ve_bank_gnt;

  assign fe_wr_gnt   = fe_wr_req;
  assign fe_rd_gnt   = fe_rd_req && !fe_wr_req;
  assign ve_bank_gnt = ve_bank_req && !fe_wr_req && !fe_rd_req;

  assign vec_men  = (state == S_RUN) && (fe_wr_req || fe_rd_req || ve_bank_req);
  assign vec_wen  = fe_wr_req || (!fe_rd_req && ve_bank_req && ve_bank_we);
  assign vec_ren  = !vec_wen;
  assign vec_addr = fe_wr_req ? fe_wr_addr : (fe_rd_req ? fe_rd_addr : ve_bank_addr);
  assign vec_din  = fe_wr_req ? fe_wr_data : ve_bank_din;
  assign vec_bm   = fe_wr_req ? fe_wr_mask : {64{1'b1}};

  // --------------------------------------------------------------------------
  // Per-carrier exponents and lengths
  // --------------------------------------------------------------------------

  logic signed [5:0]  cov_shift [2];
  logic signed [5:0]  h_shift   [2];
  exp_t               x_exp     [2];
  exp_t               r_exp     [2];
  exp_t               p_exp     [2];
  logic [3:0]         x_len     [2];
  logic [3:0]         r_len     [2];
  logic [3:0]         p_len     [2];
  logic [4:0]         q_len     [2];
  logic signed [47:0] rho       [2];
  exp_t               rho_exp   [2];
  logic [2:0]         iter      [2];

  // --------------------------------------------------------------------------
  // Matrix-vector products, carriers alternating
  // --------------------------------------------------------------------------

  logic       fe_start;
  logic       fe_done;
  logic [4:0] fe_q_len;
  logic [1:0] mv_ready;
  logic [1:0] mv_done;
  logic       mv_busy;
  logic       mv_all;
  logic [3:0] mv_count;

  assign fe_start = (state == S_RUN) && !clear && !mv_busy && !mv_all && mv_ready[mv_carrier];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mv_busy    <= 1'b0;
      mv_carrier <= 1'b0;
      mv_count   <= '0;
      mv_all     <= 1'b0;
    end else if (clear) begin
      mv_busy    <= 1'b0;
      mv_carrier <= 1'b0;
      mv_count   <= '0;
      mv_all     <= 1'b0;
    end else begin
      if (fe_start) begin
        mv_busy <= 1'b1;
      end else if (fe_done) begin
        mv_busy    <= 1'b0;
        mv_carrier <= ~mv_carrier;
        mv_count   <= mv_count + 1'b1;
        if (mv_count == 4'(2 * ITERATIONS - 1)) begin
          mv_all <= 1'b1;
        end
      end
    end
  end

  ceq_solve_fetch u_fetch (
    .clk          (gclk),
    .rst_n        (rst_n),
    .clear        (clear),
    .start        (fe_start),
    .carrier      (mv_carrier),
    .p_len        (p_len[mv_carrier]),
    .cov_shift    (cov_shift[mv_carrier]),
    .done         (fe_done),
    .q_len        (fe_q_len),
    .est_req      (fe_est_req),
    .est_addr     (fe_est_addr),
    .est_gnt      (fe_est_gnt),
    .est_ret      (fe_est_ret),
    .est_data     (rd_data),
    .bank_rd_req  (fe_rd_req),
    .bank_rd_addr (fe_rd_addr),
    .bank_rd_gnt  (fe_rd_gnt),
    .bank_wr_req  (fe_wr_req),
    .bank_wr_addr (fe_wr_addr),
    .bank_wr_data (fe_wr_data),
    .bank_wr_mask (fe_wr_mask),
    .bank_wr_gnt  (fe_wr_gnt),
    .bank_dout    (vec_dout),
    .mac_valid    (mac_valid),
    .mac_ready    (mac_ready),
    .mac_r        (mac_r),
    .mac_p0       (mac_p0),
    .mac_p1       (mac_p1),
    .mac_en       (mac_en),
    .mac_acc0     (mac_acc0),
    .mac_acc1     (mac_acc1),
    .mac_first    (mac_first),
    .mac_last     (mac_last),
    .res_valid    (res_valid),
    .res_acc0     (res_acc0),
    .res_acc1     (res_acc1),
    .res0         (res0),
    .res1         (res1)
  );

  // --------------------------------------------------------------------------
  // Vector passes and step sizes
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    V_IDLE,
    V_SCAN,
    V_HWRITE,
    V_RHO0,
    V_WAIT,
    V_SIGMA,
    V_DIV_ALPHA,
    V_XUPD,
    V_RUPD,
    V_RHO,
    V_DIV_BETA,
    V_PUPD,
    V_GAMMA,
    V_DIV_GAIN,
    V_WEIGHTS
  } vstate_t;

  vstate_t            vstate;
  logic               launch;
  logic               ve_start;
  logic [3:0]         ve_mode;
  logic [14:0]        ve_mant;
  logic signed [5:0]  ve_shift_a;
  logic [5:0]         ve_shift_b;
  logic               ve_a_zero;
  exp_t               ve_res_exp;
  logic               ve_done;
  logic signed [47:0] ve_dot;
  logic [3:0]         ve_out_len;
  logic [4:0]         ve_cov_len;
  logic [4:0]         ve_h_len;
  logic               ve_wgt_valid;
  logic [1:0]         solved;

  logic               div_start;
  logic signed [47:0] div_num;
  logic signed [47:0] div_den;
  logic               div_done;
  logic [14:0]        div_mant;
  logic signed [7:0]  div_adj;
  exp_t               div_exp;
  exp_t               div_base;

  logic [14:0]        step_mant;
  exp_t               step_exp;
  logic signed [47:0] rho_next;
  logic [4:0]         shift_out;
  logic               out_carrier;

  // Exponents of the current carrier
  exp_t       p12_exp;
  exp_t       q_exp;
  exp_t       top_a;
  exp_t       top_b;
  exp_t       res_exp;
  exp_t       a_exp;
  exp_t       b_exp;
  logic       top_a_valid;
  logic       top_b_valid;
  logic [3:0] a_len;
  logic [3:0] upd_mode;
  exp_t       gain_shift_wide;
  logic [4:0] gain_shift;

  // Registered because every use comes several cycles after a change
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      p12_exp <= '0;
      q_exp   <= '0;
    end else begin
      p12_exp <= p_exp[ve_carrier] + exp_t'(p_len[ve_carrier]) - exp_t'(11);
      q_exp   <= exp_t'(cov_shift[ve_carrier]) + p_exp[ve_carrier] + exp_t'(p_len[ve_carrier])
                 - exp_t'(11) + exp_t'(SOLVE_SHIFT);
    end
  end
  assign div_exp = div_base + exp_t'(div_adj);

  function automatic logic signed [5:0] clamp_signed(input exp_t value);
    if (value > exp_t'(31)) begin
      clamp_signed = 6'sd31;
    end else if (value < -exp_t'(32)) begin
      clamp_signed = -6'sd32;
    end else begin
      clamp_signed = value[5:0];
    end
  endfunction

  function automatic logic [5:0] clamp_unsigned(input exp_t value);
    if (value > exp_t'(63)) begin
      clamp_unsigned = 6'd63;
    end else if (value < exp_t'(0)) begin
      clamp_unsigned = '0;
    end else begin
      clamp_unsigned = value[5:0];
    end
  endfunction

  // Update terms: x + alpha p, r - alpha q, r + beta p
  always_comb begin
    upd_mode = M_XUPD;
    a_exp    = x_exp[ve_carrier];
    a_len    = x_len[ve_carrier];
    b_exp    = step_exp + p12_exp;
    top_b    = b_exp + exp_t'(26);
    case (vstate)
      V_RUPD: begin
        upd_mode = M_RUPD;
        a_exp    = r_exp[ve_carrier];
        a_len    = r_len[ve_carrier];
        b_exp    = step_exp + q_exp;
        top_b    = b_exp + exp_t'(15) + exp_t'(q_len[ve_carrier]);
      end
      V_PUPD: begin
        upd_mode = M_PUPD;
        a_exp    = r_exp[ve_carrier];
        a_len    = r_len[ve_carrier];
      end
      default: begin
      end
    endcase
    top_a       = a_exp + exp_t'(a_len);
    top_a_valid = a_len != '0;
    top_b_valid = step_mant != '0;
  end

  // Result exponent leaves one bit above the larger term
  always_comb begin
    if (top_a_valid && (!top_b_valid || (top_a >= top_b))) begin
      res_exp = top_a - exp_t'(14);
    end else if (top_b_valid) begin
      res_exp = top_b - exp_t'(14);
    end else begin
      res_exp = a_exp;
    end
  end

  // Output shift puts the top weight bit at 15 within the output stage range
  assign gain_shift_wide = exp_t'(h_shift[ve_carrier]) - step_exp - exp_t'(x_len[ve_carrier]);
  assign gain_shift      = (gain_shift_wide < exp_t'(0)) ? 5'd0
                         : ((gain_shift_wide > exp_t'(31)) ? 5'd31 : gain_shift_wide[4:0]);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      vstate     <= V_IDLE;
      launch     <= 1'b0;
      ve_carrier <= 1'b0;
      ve_start   <= 1'b0;
      ve_mode    <= M_SCAN;
      ve_mant    <= '0;
      ve_shift_a <= '0;
      ve_shift_b <= '0;
      ve_a_zero  <= 1'b0;
      ve_res_exp <= '0;
      div_start  <= 1'b0;
      div_num    <= '0;
      div_den    <= '0;
      div_base   <= '0;
      step_mant  <= '0;
      step_exp   <= '0;
      rho_next   <= '0;
      shift_out  <= '0;
      out_carrier <= 1'b0;
      solved     <= '0;
      mv_ready   <= '0;
      mv_done    <= '0;
      wgt_done   <= 1'b0;
      cov_shift  <= '{default: '0};
      h_shift    <= '{default: '0};
      x_exp      <= '{default: '0};
      r_exp      <= '{default: '0};
      p_exp      <= '{default: '0};
      x_len      <= '{default: '0};
      r_len      <= '{default: '0};
      p_len      <= '{default: '0};
      q_len      <= '{default: '0};
      rho        <= '{default: '0};
      rho_exp    <= '{default: '0};
      iter       <= '{default: '0};
    end else if (clear) begin
      vstate     <= begin_solve ? V_SCAN : V_IDLE;
      launch     <= 1'b1;
      ve_carrier <= 1'b0;
      ve_start   <= 1'b0;
      div_start  <= 1'b0;
      solved     <= '0;
      mv_ready   <= '0;
      mv_done    <= '0;
      wgt_done   <= 1'b0;
      iter       <= '{default: '0};
    end else begin
      ve_start  <= 1'b0;
      div_start <= 1'b0;
      wgt_done  <= 1'b0;
      launch    <= 1'b0;
      if (fe_done) begin
        mv_done[mv_carrier] <= 1'b1;
        q_len[mv_carrier]   <= fe_q_len;
      end
      if (fe_start) begin
        mv_ready[mv_carrier] <= 1'b0;
      end

      // pass or division launch on entry to a state
      if (launch) begin
        ve_a_zero <= 1'b0;
        case (vstate)
          V_SCAN: begin
            ve_mode  <= M_SCAN;
            ve_start <= 1'b1;
          end
          V_HWRITE: begin
            ve_mode    <= M_HWRITE;
            ve_mant    <= 15'd16384;
            ve_shift_b <= 6'd14;
            ve_a_zero  <= 1'b1;
            ve_start   <= 1'b1;
          end
          V_RHO0, V_RHO: begin
            ve_mode  <= M_RHO;
            ve_start <= 1'b1;
          end
          V_SIGMA: begin
            ve_mode  <= M_SIGMA;
            ve_start <= 1'b1;
          end
          V_XUPD, V_RUPD, V_PUPD: begin
            ve_mode    <= upd_mode;
            ve_mant    <= step_mant;
            ve_shift_a <= clamp_signed(res_exp - a_exp);
            ve_shift_b <= clamp_unsigned(res_exp - b_exp);
            ve_a_zero  <= !top_a_valid;
            ve_res_exp <= res_exp;
            ve_start   <= 1'b1;
          end
          V_GAMMA: begin
            ve_mode  <= M_GAMMA;
            ve_start <= 1'b1;
          end
          V_WEIGHTS: begin
            ve_mode     <= M_WEIGHTS;
            ve_a_zero   <= 1'b1;
            ve_start    <= 1'b1;
            out_carrier <= ve_carrier;
            if ((step_mant == '0) || (x_len[ve_carrier] == '0)) begin
              ve_mant    <= '0;
              ve_shift_b <= '0;
              shift_out  <= '0;
            end else begin
              ve_mant    <= step_mant;
              ve_shift_b <= clamp_unsigned(exp_t'(h_shift[ve_carrier]) - step_exp - exp_t'(gain_shift));
              shift_out  <= gain_shift;
            end
          end
          V_DIV_ALPHA, V_DIV_BETA, V_DIV_GAIN: begin
            div_start <= 1'b1;
          end
          default: begin
          end
        endcase
      end

      case (vstate)
        // initial normalization: scan, then r = p = h, then rho
        V_SCAN: begin
          if (ve_done) begin
            cov_shift[ve_carrier] <= 6'(signed'({1'b0, ve_cov_len})) - 6'sd15;
            h_shift[ve_carrier]   <= 6'(signed'({1'b0, ve_h_len})) - 6'sd15;
            vstate <= V_HWRITE;
            launch <= 1'b1;
          end
        end

        V_HWRITE: begin
          if (ve_done) begin
            r_exp[ve_carrier]    <= exp_t'(h_shift[ve_carrier]);
            p_exp[ve_carrier]    <= exp_t'(h_shift[ve_carrier]);
            r_len[ve_carrier]    <= ve_out_len;
            p_len[ve_carrier]    <= ve_out_len;
            x_exp[ve_carrier]    <= '0;
            x_len[ve_carrier]    <= '0;
            mv_ready[ve_carrier] <= 1'b1;
            vstate <= V_RHO0;
            launch <= 1'b1;
          end
        end

        V_RHO0: begin
          if (ve_done) begin
            rho[ve_carrier]     <= ve_dot;
            rho_exp[ve_carrier] <= exp_t'(2) * r_exp[ve_carrier];
            ve_carrier          <= ~ve_carrier;
            vstate              <= ve_carrier ? V_WAIT : V_SCAN;
            launch              <= 1'b1;
          end
        end

        // wait for this carrier's product
        V_WAIT: begin
          if (mv_done[ve_carrier]) begin
            mv_done[ve_carrier] <= 1'b0;
            vstate <= V_SIGMA;
            launch <= 1'b1;
          end
        end

        V_SIGMA: begin
          if (ve_done) begin
            div_num  <= rho[ve_carrier];
            div_den  <= ve_dot;
            div_base <= rho_exp[ve_carrier] - (p12_exp + q_exp);
            vstate   <= V_DIV_ALPHA;
            launch   <= 1'b1;
          end
        end

        V_DIV_ALPHA: begin
          if (div_done) begin
            step_mant <= div_mant;
            step_exp  <= div_exp;
            vstate    <= V_XUPD;
            launch    <= 1'b1;
          end
        end

        V_XUPD: begin
          if (ve_done) begin
            x_exp[ve_carrier] <= ve_res_exp;
            x_len[ve_carrier] <= ve_out_len;
            vstate <= (iter[ve_carrier] == 3'(ITERATIONS - 1)) ? V_GAMMA : V_RUPD;
            launch <= 1'b1;
          end
        end

        V_RUPD: begin
          if (ve_done) begin
            r_exp[ve_carrier] <= ve_res_exp;
            r_len[ve_carrier] <= ve_out_len;
            vstate <= V_RHO;
            launch <= 1'b1;
          end
        end

        V_RHO: begin
          if (ve_done) begin
            rho_next <= ve_dot;
            div_num  <= ve_dot;
            div_den  <= rho[ve_carrier];
            div_base <= exp_t'(2) * r_exp[ve_carrier] - rho_exp[ve_carrier];
            vstate   <= V_DIV_BETA;
            launch   <= 1'b1;
          end
        end

        V_DIV_BETA: begin
          if (div_done) begin
            step_mant           <= div_mant;
            step_exp            <= div_exp;
            rho[ve_carrier]     <= rho_next;
            rho_exp[ve_carrier] <= exp_t'(2) * r_exp[ve_carrier];
            vstate              <= V_PUPD;
            launch              <= 1'b1;
          end
        end

        V_PUPD: begin
          if (ve_done) begin
            p_exp[ve_carrier]    <= ve_res_exp;
            p_len[ve_carrier]    <= ve_out_len;
            iter[ve_carrier]     <= iter[ve_carrier] + 1'b1;
            mv_ready[ve_carrier] <= 1'b1;
            ve_carrier           <= ~ve_carrier;
            vstate               <= V_WAIT;
          end
        end

        // output gain and weights
        V_GAMMA: begin
          if (ve_done) begin
            div_num  <= GAIN_NUMERATOR;
            div_den  <= ve_dot;
            div_base <= '0;
            vstate   <= V_DIV_GAIN;
            launch   <= 1'b1;
          end
        end

        V_DIV_GAIN: begin
          if (div_done) begin
            step_mant <= div_mant;
            step_exp  <= div_exp;
            vstate    <= V_WEIGHTS;
            launch    <= 1'b1;
          end
        end

        V_WEIGHTS: begin
          if (ve_done) begin
            wgt_done           <= 1'b1;
            solved[ve_carrier] <= 1'b1;
            ve_carrier         <= ~ve_carrier;
            vstate             <= V_WAIT;
          end
        end

        default: begin
          vstate <= V_IDLE;
        end
      endcase
    end
  end

  assign finish = (solved == 2'b11);

  ceq_solve_vec u_vec (
    .clk       (gclk),
    .rst_n     (rst_n),
    .clear     (clear),
    .start     (ve_start),
    .mode      (ve_mode),
    .carrier   (ve_carrier),
    .mant      (ve_mant),
    .shift_a   (ve_shift_a),
    .shift_b   (ve_shift_b),
    .a_zero    (ve_a_zero),
    .p_len     (p_len[ve_carrier]),
    .h_shift   (h_shift[ve_carrier]),
    .done      (ve_done),
    .dot       (ve_dot),
    .out_len   (ve_out_len),
    .cov_len   (ve_cov_len),
    .h_len     (ve_h_len),
    .est_req   (ve_est_req),
    .est_chan  (ve_est_chan),
    .est_addr  (ve_est_addr),
    .est_gnt   (ve_est_gnt),
    .est_ret   (ve_est_ret),
    .est_data  (rd_data),
    .bank_req  (ve_bank_req),
    .bank_we   (ve_bank_we),
    .bank_addr (ve_bank_addr),
    .bank_din  (ve_bank_din),
    .bank_gnt  (ve_bank_gnt),
    .bank_dout (vec_dout),
    .wgt_valid (ve_wgt_valid),
    .wgt_ready (wgt_ready),
    .wgt_tap   (wgt_tap),
    .wgt_data  (wgt_data),
    .owner_ok  (owner_ok)
  );

  ceq_divider #(
    .IN_W   (48),
    .NORM_W (24),
    .MANT_W (15),
    .EXP_W  (8)
  ) u_divider (
    .clk     (gclk),
    .rst_n   (rst_n),
    .clear   (clear),
    .start   (div_start),
    .num     (div_num),
    .den     (div_den),
    .done    (div_done),
    .mant    (div_mant),
    .exp_adj (div_adj)
  );

  assign wgt_valid   = ve_wgt_valid && (state == S_RUN);
  assign wgt_carrier = out_carrier;
  assign wgt_shift   = shift_out;

endmodule
