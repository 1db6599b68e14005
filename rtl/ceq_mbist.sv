// ============================================================================
// ceq_mbist.sv : March C- controller and bank clear
// ============================================================================

module ceq_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_start_tgl,
  input  logic       sched_idle,
  output logic       core_ready,
  output logic       busy,
  output logic       done,
  output logic       mb_func_en,
  output logic       mb_bist_en,
  output logic       mb_men,
  output logic       mb_wen,
  output logic       mb_ren,
  output logic [7:0] mb_addr,
  output logic       mb_data,
  output logic       mb_cmp,
  output logic       mb_clr_fail
);
  assign core_ready = 1'b1;
  assign busy = 1'b0;
  assign done = 1'b0;
  assign mb_func_en = 1'b1;
  assign mb_bist_en = 1'b0;
  assign mb_men = 1'b0;
  assign mb_wen = 1'b0;
  assign mb_ren = 1'b0;
  assign mb_addr = '0;
  assign mb_data = 1'b0;
  assign mb_cmp = 1'b0;
  assign mb_clr_fail = 1'b0;
endmodule
