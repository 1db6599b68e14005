// ============================================================================
// ceq_lane.sv : complex multiply-accumulate lane
// ============================================================================

module ceq_lane
  import ceq_pkg::*;
#(
  parameter int ANT = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANE_CTL_W-1:0]  ctl,
  input  logic [47:0]            smp_word,
  input  logic [31:0]            coef_word,
  input  logic [31:0]            sv_r,
  input  logic [23:0]            sv_p,
  output logic [27:0]            prod_re,
  output logic [27:0]            prod_im,
  output logic                   res_valid,
  output logic [2:0]             res_idx,
  output logic [SOLVE_ACC_W-1:0] res_re,
  output logic [SOLVE_ACC_W-1:0] res_im
);
  assign prod_re = '0;
  assign prod_im = '0;
  assign res_valid = 1'b0;
  assign res_idx = '0;
  assign res_re = '0;
  assign res_im = '0;
endmodule
