// ============================================================================
// ceq_sched.sv : chip frame scheduler and bank owner
// ============================================================================

module ceq_sched
  import ceq_pkg::*;
#(
  parameter int LANES = 14,
  localparam int PAIRS = LANES / 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   core_ready,
  input  logic                   cfg_enable,
  input  logic                   cfg_sw_own,
  input  logic                   cfg_sw_commit,
  output logic                   cfg_sw_commit_taken,
  input  logic [4:0]             cfg_wshift [2],
  output logic                   sched_idle,
  // input words
  input  logic                   in_word_valid,
  input  logic [95:0]            in_word,
  input  logic                   in_phase,
  input  logic [15:0]            in_chip,
  input  logic [11:0]            in_chip_slot,
  input  logic [3:0]             in_slot,
  input  logic                   in_aligned,
  input  logic                   in_realign,
  // banks
  output logic                   smp_men   [PAIRS],
  output logic                   smp_wen   [PAIRS],
  output logic                   smp_ren   [PAIRS],
  output logic [7:0]             smp_addr  [PAIRS],
  output logic [63:0]            smp_din   [PAIRS],
  output logic                   coef_men  [PAIRS],
  output logic                   coef_wen  [PAIRS],
  output logic                   coef_ren  [PAIRS],
  output logic [5:0]             coef_addr [PAIRS],
  output logic [63:0]            coef_din  [PAIRS],
  output logic [63:0]            coef_bm   [PAIRS],
  input  logic [63:0]            coef_dout [PAIRS],
  // lanes and tree
  output logic [LANE_CTL_W-1:0]  lane_ctl       [LANES],
  input  logic                   lane_res_valid [LANES],
  input  logic [2:0]             lane_res_idx   [LANES],
  input  logic [SOLVE_ACC_W-1:0] lane_res_re    [LANES],
  input  logic [SOLVE_ACC_W-1:0] lane_res_im    [LANES],
  output logic                   tree_tag_valid,
  output logic                   tree_tag_carrier,
  output logic                   tree_tag_first,
  output logic                   tree_tag_last,
  output logic                   tree_tag_sof,
  // covariance sums to the estimator
  output logic                   cov_valid,
  input  logic                   cov_ready,
  output logic                   cov_carrier,
  output logic                   cov_buffer,
  output logic [7:0]             cov_entry,
  output logic [BANK_W-1:0]      cov_re,
  output logic [BANK_W-1:0]      cov_im,
  output logic                   cov_batch_done,
  output logic [6:0]             cov_batch,
  // solve MAC service
  input  logic                   mac_valid,
  output logic                   mac_ready,
  input  logic [31:0]            mac_r,
  input  logic [23:0]            mac_p0,
  input  logic [23:0]            mac_p1,
  input  logic [1:0]             mac_en,
  input  logic [1:0]             mac_acc0,
  input  logic [1:0]             mac_acc1,
  input  logic [1:0]             mac_first,
  input  logic [1:0]             mac_last,
  output logic [31:0]            sv_r,
  output logic [23:0]            sv_p [2],
  output logic [1:0]             res_valid,
  output logic [1:0]             res_acc0,
  output logic [1:0]             res_acc1,
  output logic [2*SOLVE_ACC_W-1:0] res0,
  output logic [2*SOLVE_ACC_W-1:0] res1,
  // weight sets
  input  logic                   wgt_valid,
  output logic                   wgt_ready,
  input  logic                   wgt_carrier,
  input  logic [4:0]             wgt_tap,
  input  logic [63:0]            wgt_data,
  input  logic [4:0]             wgt_shift,
  input  logic                   wgt_done,
  output logic                   solve_owner_ok,
  output logic                   set_valid,
  output logic                   active_set,
  output logic [4:0]             set_shift [2],
  output logic                   ev_solve_late,
  output logic                   ev_solve_dropped,
  // AHB window
  input  logic                   win_req,
  input  logic                   win_write,
  input  logic                   win_set,
  input  logic                   win_carrier,
  input  logic [4:0]             win_tap,
  input  logic                   win_ant,
  input  logic [31:0]            win_wdata,
  output logic                   win_ack,
  output logic [31:0]            win_rdata
);
  assign cfg_sw_commit_taken = 1'b0;
  assign sched_idle = 1'b1;
  for (genvar b = 0; b < PAIRS; b++) begin : g_tie
    assign smp_men[b] = 1'b0;
    assign smp_wen[b] = 1'b0;
    assign smp_ren[b] = 1'b0;
    assign smp_addr[b] = '0;
    assign smp_din[b] = '0;
    assign coef_men[b] = 1'b0;
    assign coef_wen[b] = 1'b0;
    assign coef_ren[b] = 1'b0;
    assign coef_addr[b] = '0;
    assign coef_din[b] = '0;
    assign coef_bm[b] = '0;
  end
  for (genvar l = 0; l < LANES; l++) begin : g_ctl
    assign lane_ctl[l] = '0;
  end
  assign tree_tag_valid = 1'b0;
  assign tree_tag_carrier = 1'b0;
  assign tree_tag_first = 1'b0;
  assign tree_tag_last = 1'b0;
  assign tree_tag_sof = 1'b0;
  assign cov_valid = 1'b0;
  assign cov_carrier = 1'b0;
  assign cov_buffer = 1'b0;
  assign cov_entry = '0;
  assign cov_re = '0;
  assign cov_im = '0;
  assign cov_batch_done = 1'b0;
  assign cov_batch = '0;
  assign mac_ready = 1'b0;
  assign sv_r = '0;
  assign sv_p[0] = '0;
  assign sv_p[1] = '0;
  assign res_valid = '0;
  assign res_acc0 = '0;
  assign res_acc1 = '0;
  assign res0 = '0;
  assign res1 = '0;
  assign wgt_ready = 1'b0;
  assign solve_owner_ok = 1'b0;
  assign set_valid = 1'b0;
  assign active_set = 1'b0;
  assign set_shift[0] = '0;
  assign set_shift[1] = '0;
  assign ev_solve_late = 1'b0;
  assign ev_solve_dropped = 1'b0;
  assign win_ack = 1'b0;
  assign win_rdata = '0;
endmodule
