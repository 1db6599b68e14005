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
  input  logic                     in_realign,
  input  logic [3:0]               in_slot,
  input  logic [11:0]              in_chip_slot,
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
  assign rd_valid = 1'b0;
  assign rd_carrier = 1'b0;
  assign rd_chan = 1'b0;
  assign rd_buffer = 1'b0;
  assign rd_addr = '0;
  assign mac_valid = 1'b0;
  assign mac_r = '0;
  assign mac_p0 = '0;
  assign mac_p1 = '0;
  assign mac_en = '0;
  assign mac_acc0 = '0;
  assign mac_acc1 = '0;
  assign mac_first = '0;
  assign mac_last = '0;
  assign vec_men = 1'b0;
  assign vec_wen = 1'b0;
  assign vec_ren = 1'b0;
  assign vec_addr = '0;
  assign vec_din = '0;
  assign vec_bm = '0;
  assign wgt_valid = 1'b0;
  assign wgt_carrier = 1'b0;
  assign wgt_tap = '0;
  assign wgt_data = '0;
  assign wgt_shift = '0;
  assign wgt_done = 1'b0;
  assign busy = 1'b0;
endmodule
